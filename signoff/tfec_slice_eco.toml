include = "signoff/tfec_slice.limits.toml"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/tfec_slice.v"
def = "build/eco/final/tfec_slice.def"
gds = "build/eco/final/tfec_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/tfec_slice.func.sdc", "build/eco/src/constraints/tfec_slice.eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tfec_slice.shift.sdc", "build/eco/src/constraints/tfec_slice.eco.sdc"]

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

# the ECO starts from the routed release 1.1 database and keeps its ports, pins, pin order, outline
# and placement: no start cell moves or is removed but the ones that the change list removes
[frozen]
start = "build/flow/final/tfec_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["u_ring._355_", "u_ring._491_", "u_ring._492_", "u_ring._493_", "u_ring._494_", "u_ring._495_",
  "u_ring._496_", "u_ring._497_", "u_ring._498_", "u_ring._609_", "u_ring._611_", "u_ring._614_"]
reason = "the twelve cells that the change list removes (make eco-derive, derive.rpt): the next-state gates of port_en_q, snap_busy and rg_snap_tgl and the gates and buffers that fed only them, since a write cut at byte 5 no longer takes effect"

# the ECO's own goals: the ceilings are twice the estimate made before the first run
# (specification, section "Release 1.2: degrade indication")
[[goal]]
figure = "cells_added"
max = 480

[[goal]]
figure = "cells_removed"
max = 120

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 700

# faults on the release 1.2 logic, each built into the patched copy; the bench run named must fail
[[fault]]
patch = "eco/faults/deg_compare_ge.diff"
fails = "bench:run/test=limits"

[[fault]]
patch = "eco/faults/deg_count_adds.diff"
fails = "bench:run/test=gaps"

[[fault]]
patch = "eco/faults/deg_copy_kept.diff"
fails = "bench:run/test=reset"

[[fault]]
patch = "eco/faults/deg_flag_weight.diff"
fails = "bench:run/test=limits"

[[fault]]
patch = "eco/faults/deg_port_kept.diff"
fails = "bench:run/test=alarm"

[[fault]]
patch = "eco/faults/deg_word83_left.diff"
fails = "bench:run/test=erasures"

[[fault]]
patch = "eco/faults/deg_ring_kept.diff"
fails = "bench:run/test=reset"
