==========================================
Trochus-FEC slice: implementation flow
==========================================

The slice is built by make from the RTL in ``rtl/`` and the constraints in ``constraints/``.
Each stage is one script, reads the database of the stage before it and writes its own under
``build/flow/STAGE/``. A stage runs again only when the content of one of its inputs or settings
changes: ``scripts/flow_hash.py`` keeps a SHA-256 stamp of them, and make compares the stamp with
the stage's outputs. ``make place`` builds the placed layout, ``make all`` adds the pictures and
reports, and ``make early`` runs the sign-off command's early checks on the placed DEF.

Stages
======

=========  ===========================  ==========================================  ======================
target     step                         script                                      database
=========  ===========================  ==========================================  ======================
synth      synthesis at the SS corner   ``flow/synth.tcl``                          ``tfec_slice.v``
floorplan  outline, rows, macros        ``flow/floorplan.py``                       ``floorplan.def``
pins       pin placement                ``flow/pins.py``                            ``pins.def``
scan       scan flops swapped in        ``flow/scan_swap.tcl``                      ``scan.odb``
grid       taps and power grid          ``flow/grid.tcl``                           ``grid.odb``
gpl        global placement             ``flow/global_place.tcl``                   ``gpl.odb``
stitch     scan chains by location      ``flow/scan_stitch.tcl``                    ``stitch.odb``
place      repair and legalisation      ``flow/place.tcl``                          ``place.odb``, ``.def``
picture    layout and congestion        ``flow/picture.tcl``                        ``place.png``
reports    timing, congestion, units    ``flow/reports.tcl``,                       ``summary.rpt``
                                        ``scripts/flow_unit_cells.py``
=========  ===========================  ==========================================  ======================

The Python stages run in OpenROAD's Python and hand over DEF. The layout stages pass their own
database on and also write a DEF. Every tool runs with 8 threads, and global placement with a fixed
seed, so runs repeat exactly. ``design.json`` is written by ``scripts/flow_design_json.py`` from
``rtl/*.sv`` and the bench runs listed in ``doc/bench-runs.txt``.

Synthesis
=========

- Libraries: RVT, LVT and SLVT at SS (0.63 V, 100 C), the two SRAM views last. SLVT counts 25% larger
  than its twin, so it is chosen only where a path needs it (28% of cells at most).
- Registers keep their names and are neither merged nor dropped, so that the sign-off register check
  can pair them with the RTL.
- The units stay apart, so every cell name begins with its unit's instance. The deinterleaver's
  read-select slices stay apart too, for the channel placement below.
- Barred cells: the smallest drives (``*x1p*``), flops and latches without a scan twin (``DFFHQx4``,
  ``DFFLQx4``, ``DFFASRHQN*``, ``DHLx*``, ``DLLx*``), the scan flops until the swap, and the clock
  gates with a duty-cycle corrector. The clock gates of the RTL's wrapper are kept.

Floorplan
=========

- Outline: width = 1.6 x height. The core area is the standard-cell area of the synthesised
  netlist, with every plain flop counted as its scan twin, plus the macro area, over 56%.
  The core sits 2.2 um inside the die on each side.
- The six 256x256 macros stand in one row along the south edge as three facing pairs, macro i
  mirrored (pins east) and macro i + 3 unmirrored (pins west), with a channel between them. The
  pairs stand back to back, flush with the west and east edges, when the space between pairs would
  be under 14 um of rows.
- The 64x256 macros stand along the north edge: the inner buffer at the north-west with its pins
  east, and the outer buffer pair at the north-east, facing, with a channel as wide as those of the
  south row.
- Macros are found by query (block masters) and assigned by the unit that holds them.
- Rows stop 2.16 um short of each macro. Row pieces under 14 um are removed, since they get no tap.
  Each channel is therefore at least 14 um plus two halos wide.

Pins
====

=====  =====================================================  =====  ==========================
edge   ports                                                  layer  place
=====  =====================================================  =====  ==========================
west   ``line_*``                                             M4     centred between the macros
east   ``client_*``                                           M4     centred between the macros
north  ``scan_in``, ``scan_en``, ``scan_mode``, ``ring_in_*``,  M5     centred on the die,
       ``ring_clk``, ``rst_n``, ``core_clk``, ``alarm_*``,           between the macros
       ``ring_out_*``, ``scan_out``
south  none                                                   -      -
=====  =====================================================  =====  ==========================

Pins are 0.48 um apart. Bus bits run from the highest bit down.

Scan
====

- After the floorplan every ``DFFHQNx*`` becomes ``SDFHx*`` of the same drive and threshold
  (``DFFLQNx*`` becomes ``SDFLx*``). Both have only QN, so the chains invert at every flop. SE joins
  ``scan_en``.
- After global placement the flops are stitched into 16 chains: chain 15 holds the ``ring_clk``
  flops, chains 0 to 14 split the ``core_clk`` flops into vertical stripes of equal count. Each
  chain runs down the west half of its stripe and up the east half, so both ends lie near the
  north pins.
- A synchroniser's first stage is stitched just ahead of its second stage, so its output feeds only
  that flop and no chain ends on it. The stitch stops with an error if a chain would.
- The constant drivers of ``scan_out`` in the netlist are removed.
- Placement repair buffers ``scan_en`` as a tree.

Power grid
==========

======  ==========  ========  ========  =============================
layer   direction   width um  pitch um  use
======  ==========  ========  ========  =============================
M1, M2  horizontal  0.018     0.54      rails under the rows
M5      vertical    0.12      5.4       straps; join the SRAMs' M4 pins
M6      horizontal  0.288     10.8      straps
M7      vertical    0.544     21.6      straps
M8      horizontal  1.6       32.4      mesh
M9      vertical    1.6       32.4      mesh and block supply pins
======  ==========  ========  ========  =============================

Vias between M6 and M7 are cut at a 0.078 um pitch and between M8 and M9 at 0.114 um, since the
default arrays break the cut spacing rules. Taps stand every 25 um along each row, with a tap at
each row end.

Placement
=========

- Global placement is timing-driven at SS and routability-driven, at a target density of 0.60.
- Each south channel is a placement region for the read-select slices of its two macros, so that
  30 bits a macro leave the row. The write-data slices stay free: all three read the same two
  staging rows, and beside the staging registers they send 240 wires to each pair, where in the
  channels they would draw all 480 into each.
- Placement repair buffers every port, repairs slew, capacitance and fanout, legalises, and repairs
  setup on ideal clocks at SS.

Constraints
===========

Both modes time ``core_clk`` and ``ring_clk`` as the specification's limits state, from
``constraints/tfec_slice.func.sdc`` and ``constraints/tfec_slice.shift.sdc`` (ps and fF). Port
delays count from the mean clock arrival at the registers. The ``ring_clk`` domain's scan ports
are chain 15's. Every crossing between the clocks is bounded by ``set_max_delay
-ignore_clock_latency`` with its hold check removed:

================================  ===========================  ========
crossing                          into                         bound ps
================================  ===========================  ========
port enable, snapshot request     two-flop synchronisers       930
snapshot done, status bits        two-flop synchronisers       930
counter shadows                   ring read data               3200
``rst_n`` (functional mode)       reset synchronisers          930
``rst_n`` (shift mode)            every reset flop             5000
================================  ===========================  ========

The counter shadows are read only after the done toggle has passed its synchroniser, two ring
cycles after the shadows load. Cell names inside a unit use a dot in the netlist; synthesis, which
keeps the units apart, sets ``unit_separator`` to a slash before it reads the SDC.

Reports
=======

- ``summary.rpt``: outline, core, placed cells, SLVT share, cell and macro area, utilisation,
  worst setup slack and total negative slack at SS in the functional mode, and the global route's
  overflow, tightest area, wirelength and usage by layer.
- ``timing.rpt``: the ten worst setup paths, one an endpoint.
- ``electrical.rpt``: slew, capacitance and fanout violators.
- ``units.rpt``: each unit's cells, area and the box around them.
- ``unit_cells.rpt``: cells and flops per unit in the synthesised netlist against the cell budget
  in the specification and plan, section "Cell budget".

Timing at placement uses ideal clocks and placement wire estimates. Nothing after placement
(clock tree, hold repair, routing, extraction, the FF corner) is in this flow yet.
