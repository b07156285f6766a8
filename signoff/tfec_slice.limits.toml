# Trochus-FEC decoder slice: the specification's limits for sign-off.
# Paths and lists that follow the implementation stay in signoff/tfec_slice.toml.

kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the estimate of about 50,000 placed cells

[limits]
ir_drop_pct = 2                # static IR drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # the grid may use M8 and M9

[power]
macro_mw.fakeram7_256x256 = 2.0    # IR: per 256x256 macro
macro_mw.fakeram7_64x256 = 1.2     # IR: per 64x256 macro

# Clocks. The first entry that matches binds, so every entry names its modes.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.930              # 1.0755 GHz, the OTU3 line rate over 40 bits
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 6.4                # 156.25 MHz, asynchronous to the core
uncertainty_ns = [0.008, 0.190]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# Port budgets, functional mode. Named entries come ahead of the catch-all.
[[timing.port]]
name = ["line_*"]
modes = ["func"]
input_ns = [0.0, 0.420]        # the aligner abuts
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["client_*"]
modes = ["func"]
output_ns = [0.0, 0.465]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["alarm_*"]
modes = ["func"]
output_ns = [0.0, 0.510]       # the alarm block is across the die
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.465]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan shift: every port against the 10 ns shift clocks.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput: information bits delivered per ns at the signed-off period, from the bench's workload run.
[[goal]]
figure = "bench_client_gbps"
min = 40.0

# Outline, fixed at RTL freeze: core 283.392 x 177.120 um, die 287.820 x 181.440 um (56% utilisation, 1.6:1).
[[goal]]
figure = "die_area_um2"
max = 52222.1

[[goal]]
figure = "core_aspect"
value = "core_width_um / core_height_um"
min = 1.59
max = 1.61
