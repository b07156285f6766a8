include = "signoff/tfec_slice.limits.toml"
design = "build/eco14/src/design.json"

[files]
synth = "build/eco14/synth/tfec_slice.v"
def = "build/eco14/final/tfec_slice.def"
gds = "build/eco14/final/tfec_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/tfec_slice.func.sdc", "build/eco14/src/constraints/tfec_slice.eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tfec_slice.shift.sdc", "build/eco14/src/constraints/tfec_slice.eco.sdc"]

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

# release 1.4 starts from release 1.3's routed ECO layout (its final DEF) and keeps its ports, pins,
# pin order, outline and placement: no start cell moves or is removed but the ones that the change
# list removes
[frozen]
start = "build/eco13/final/tfec_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["rebuffer8600", "rebuffer8721", "rebuffer8722", "u_front._438_", "u_ibuf._4966_",
  "u_ibuf._6005_", "u_ibuf._6006_", "u_ibuf._6032_", "u_ibuf._6035_", "u_ibuf._6037_",
  "u_ibuf._6364_", "u_ibuf._6365_", "u_ibuf._6367_", "u_ibuf._6368_", "u_ibuf._6369_",
  "u_ibuf._6370_", "u_ibuf._6386_", "u_ibuf._6387_", "u_ibuf._6388_", "u_ibuf._6389_",
  "u_ibuf._6390_", "u_ibuf._6391_", "u_ibuf._6392_", "u_ibuf._6393_", "u_ibuf._6394_",
  "u_ibuf._6395_", "u_ibuf._6402_", "u_ibuf._6403_", "u_ibuf._6407_", "u_ibuf._6408_",
  "u_ibuf._6409_", "u_ibuf._6410_", "u_ibuf._7147_", "u_ibuf._7148_", "u_ibuf._7154_",
  "u_ibuf._7157_"]
reason = "the 36 cells that the change list removes (make eco14-derive, derive.rpt): the old next-state gates of w1_valid, pack_fill, prev_size and ib_abort, the old enables of the fill, output-flag and line-data clock gates, and the buffers that fed only them"

# the ECO's own goals: the ceilings are twice the estimate made before the first run
# (specification, section "Release 1.4: intake errata")
[[goal]]
figure = "cells_added"
max = 130

[[goal]]
figure = "cells_removed"
max = 72

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400

# faults on the release 1.4 logic, each built into the patched copy; the bench run named must fail
[[fault]]
patch = "tests/eco14/faults/data_due_enable.diff"
fails = "bench:run/test=lock"

[[fault]]
patch = "tests/eco14/faults/window_not_held.diff"
fails = "bench:run/test=drain"

[[fault]]
patch = "tests/eco14/faults/abort_passed_on.diff"
fails = "bench:run/test=drain"
