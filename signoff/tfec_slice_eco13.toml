include = "signoff/tfec_slice.limits.toml"
design = "build/eco13/src/design.json"

[files]
synth = "build/eco13/synth/tfec_slice.v"
def = "build/eco13/final/tfec_slice.def"
gds = "build/eco13/final/tfec_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/tfec_slice.func.sdc", "build/eco13/src/constraints/tfec_slice.eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tfec_slice.shift.sdc", "build/eco13/src/constraints/tfec_slice.eco.sdc"]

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
reason = "core to ring: the core's reset state (a level, low from the core reset until the ring's echo changes after it), the handshake's request, through a two-flop synchroniser in u_ring"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.rg_ring_ack*"]
reason = "ring to core: the handshake's echo (a level that changes only in a ring cycle that clears CTRL, SNAP and DEG_THRESH; release 1.3) through a two-flop synchroniser in u_regs"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rg_shadow*"]
reason = "counter shadows, loaded at a snapshot and then held until the next request; the ring reads them only once the done toggle has passed its synchroniser"

# crossings of release 1.2
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.rg_deg_tgl*"]
reason = "ring to core: DEG_THRESH load toggle, flipped with each write, through a two-flop synchroniser in u_deg"

[[crossing]]
scheme = "qualified"
from = ["u_ring.rg_deg_thresh*"]
reason = "ring to core: DEG_THRESH, written in the ring edge that flips the load toggle and then held for at least 6 ring cycles; the core copy loads it only once the toggle has passed its synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_deg.rg_degrade*"]
reason = "core to ring: the degrade state (a level) through a two-flop synchroniser in u_ring"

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

# release 1.3 starts from release 1.2's routed ECO layout (its final DEF) and keeps its ports, pins,
# pin order, outline and placement: no start cell moves or is removed but the ones that the change
# list removes
[frozen]
start = "build/eco/final/tfec_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["u_regs._2024_", "rebuffer6771"]
reason = "the two cells that the change list removes (make eco13-derive, derive.rpt): the next-state gate of core up, which release 1.3 derives from the echo's change, and the buffer that fed only that gate"

# the ECO's own goals: the ceilings are twice the estimate made before the first run
# (specification, section "Release 1.3: reset handshake")
[[goal]]
figure = "cells_added"
max = 16

[[goal]]
figure = "cells_removed"
max = 4

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

# faults on the release 1.3 logic, each built into the patched copy; the run named must fail
# (design review, row DR-19); the power-up bench (make eco13-powerup) must fail on each
[[fault]]
patch = "tests/eco13/faults/ack_seen_no_load.diff"
command = "bash tests/eco13/run_powerup.sh"
says = "UNIT FAIL"

[[fault]]
patch = "tests/eco13/faults/core_up_level.diff"
command = "bash tests/eco13/run_powerup.sh"
says = "UNIT FAIL"

[[fault]]
patch = "tests/eco13/faults/echo_free.diff"
command = "bash tests/eco13/run_powerup.sh"
says = "UNIT FAIL"

[[fault]]
patch = "tests/eco13/faults/echo_held.diff"
command = "bash tests/eco13/run_powerup.sh"
says = "UNIT FAIL"
