include = "signoff/tfec_slice.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/tfec_slice.v"
def = "build/flow/final/tfec_slice.def"
gds = "build/flow/final/tfec_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/tfec_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tfec_slice.shift.sdc"]

# the kit ships no usable model for the 64x256 macro, so both macros use the project's models
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after global placement; the RTL ties the scan outputs low"

# clock-domain crossings between core_clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.port_en_q*", "u_ring.rg_snap_tgl*"]
reason = "ring to core: port enable (a level) and snapshot request (a toggle), each through a two-flop synchroniser in u_regs"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.rg_snap_done_tgl*", "u_regs.rg_status*"]
reason = "core to ring: snapshot done (a toggle) and the four status bits, each through a two-flop synchroniser in u_ring"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.rg_core_up*"]
reason = "core to ring: the core's reset state (a level, low from the core reset until the ring acknowledges it) through a two-flop synchroniser in u_ring"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.rg_ring_ack*"]
reason = "ring to core: the ring's acknowledgement (a level, the echo of the core's reset state) through a two-flop synchroniser in u_regs"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rg_shadow*"]
reason = "counter shadows, loaded at a snapshot and then held until the next request; the ring reads them only once the done toggle has passed its synchroniser"

# reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, synchronised by two flops in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan mode the reset pin drives the internal resets directly, past the synchronisers, so the tester controls them"

# power from the bench's workload run, over its steady-state window
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# faults of the plan, each built into a copy of the RTL; the bench run written for it must fail
[[fault]]
patch = "tests/faults/outer_record.diff"
fails = "bench:run/test=records"

[[fault]]
patch = "tests/faults/inner_record.diff"
fails = "bench:run/test=records"

[[fault]]
patch = "tests/faults/drain.diff"
fails = "bench:run/test=drain"

[[fault]]
patch = "tests/faults/alarm_pulse.diff"
fails = "bench:run/test=alarm"

[[fault]]
patch = "tests/faults/reset_ring_stop.diff"
fails = "bench:run/test=reset"

[[fault]]
patch = "tests/faults/reset_first_sob.diff"
fails = "bench:run/test=reset"

[[fault]]
patch = "tests/faults/reset_first_ring.diff"
fails = "bench:run/test=reset"

[[fault]]
patch = "tests/faults/reset_drain.diff"
fails = "bench:run/test=reset"

[[fault]]
patch = "tests/faults/root_free.diff"
fails = "bench:run/test=records"
