==========================================
Trochus-FEC slice: implementation flow
==========================================

The slice is built by make from the RTL in ``rtl/`` and the constraints in ``constraints/``.
Each stage is one script, reads the database of the stage before it and writes its own under
``build/flow/STAGE/``. A stage runs again only when the content of one of its inputs or settings
changes: ``scripts/flow_hash.py`` keeps a SHA-256 stamp of them, and make compares the stamp with
the stage's outputs. ``make place`` builds the placed layout, ``make all`` adds the pictures and
reports, and ``make early`` runs the sign-off command's early checks on the placed DEF. ``make final``
builds the routed layout, ``make gds`` streams it, ``make views`` writes the hand-off views, and
``make clocks`` and ``make layout`` report on it.

Stages
======

=========  ===========================  ==========================================  ======================
target     step                         script                                      database
=========  ===========================  ==========================================  ======================
synth      synthesis at the SS corner   ``tools/synth.tcl``                         ``tfec_slice.v``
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
cts        clock trees, SRAM clocks,    ``flow/cts.tcl``                            ``cts.odb``, ``.def``
           repair at SS and FF
route      global and detailed route    ``flow/route.tcl``                          ``route.odb``, ``.def``
final      ECO on extracted wires,      ``flow/final.tcl``                          ``tfec_slice.odb``,
           fill, netlist, SPEF                                                      ``.def``, ``.v``, ``.spef``
gds        stream to GDS                ``flow/gds.py``                             ``tfec_slice.gds``
clocks     skew, insertion, SRAM lead   ``flow/clock_report.tcl``                   ``SS.rpt``, ``TT.rpt``,
                                                                                    ``FF.rpt``
views      LEF, Liberty, netlist,       ``flow/views.tcl``                          ``build/flow/views/``
           SPEF, SDC, GDS
layout     figures and picture          ``scripts/flow_layout_report.py``,          ``layout.rpt``,
                                        ``scripts/flow_vt_share.py``,               ``layout.png``
                                        ``flow/layout_picture.tcl``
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
  be under 14 um of rows. Back to back they keep four sites (0.216 um) apart, because their
  obstructions fill M1 to M4 and need those layers' spacing.
- The 64x256 macros stand along the north edge: the inner buffer at the north-west with its pins
  east, and the outer buffer pair at the north-east, facing, with a channel as wide as those of the
  south row.
- Macros are found by query (block masters) and assigned by the unit that holds them.
- Rows stop 2.16 um short of each macro. Row pieces under 14 um are removed, since they get no tap.
  Each channel is therefore at least 14 um plus two halos wide.

Pins
====

=====  ========================================================  =====  ==========================
edge   ports                                                     layer  place
=====  ========================================================  =====  ==========================
west   ``line_*``                                                M4     centred between the macros
east   ``client_*``                                              M4     centred between the macros
north  ``scan_in``, ``scan_en``, ``scan_mode``, ``ring_in_*``,   M5     centred on the die,
       ``ring_clk``, ``rst_n``, ``core_clk``, ``alarm_*``,              between the macros
       ``ring_out_*``, ``scan_out``
south  none                                                      -      -
=====  ========================================================  =====  ==========================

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
default arrays break the cut spacing rules. Straps of M8 and M9 stand 1.0 um apart, the spacing
that the technology LEF asks between wires over 1 um wide. Taps stand every 25 um along each row, with a tap at
each row end.

Placement
=========

- Global placement is timing-driven at SS and routability-driven, at a target density of 0.60.
- Each south channel is a placement region for the read-select slices of its two macros, so that
  30 bits a macro leave the row, and for the pair's write-data slice (240 chunk registers), so
  that only the pair's 40-bit branch of the chunk stream reaches the channel.
- The deinterleaver's stream split is a placement region 5 um high across the top of channel 0,
  where the stream from the inner buffer in the north-west reaches the south row.
- Placement repair buffers every port, repairs slew, capacitance and fanout, legalises, and repairs
  setup on ideal clocks at SS.

Constraints
===========

Both modes time ``core_clk`` and ``ring_clk`` as the specification's limits state, from
``constraints/tfec_slice.func.sdc`` and ``constraints/tfec_slice.shift.sdc`` (ps and fF). Port
delays count from the mean clock arrival at the registers. The ``ring_clk`` domain's scan ports
are chain 15's. Every crossing between the clocks is bounded by ``set_max_delay
-ignore_clock_latency`` with its hold check removed. Each row is a ``set_max_delay
-ignore_clock_latency`` and its ``set_false_path -hold`` on the same points, so it counts as two of
sign-off's 28 exceptions; the other four are the case analysis of ``scan_en`` and ``scan_mode`` in
each mode. The endpoints are those that sign-off's exception audit lists for each line (4,684 in
all on the routed layout of commit eab2f68; each endpoint counted once for the bound and once for
the removed hold check):

================================  =======================================  ========  ====  =====
crossing                          endpoints                                bound ps  func  shift
================================  =======================================  ========  ====  =====
port enable, snapshot request     ``u_regs.u_sync_port_en.meta``,          930       2     2
                                  ``u_regs.u_sync_snap.meta``
snapshot done, status bits        ``u_ring.u_sync_done.meta`` and the      930       5     5
                                  four ``u_sync_status.meta``
reset handshake: core up          ``u_ring.u_sync_core_up.meta``           930       1     1
reset handshake: acknowledgement  ``u_regs.u_sync_ring_ack.meta``          930       1     1
counter shadows                   ``u_ring.rdata[31:0]``                   3200      32    32
``rst_n`` (functional mode)       the two reset synchronisers' first       930       3     -
                                  stages, and the scan-mode bypass input
                                  of the reset select, where the case
                                  analysis of ``scan_mode`` stops it
``rst_n`` (shift mode)            the D pins of the reset flops and the    5000      -     2257
                                  enables of the 230 clock gates, through
                                  the bypass
================================  =======================================  ========  ====  =====

Each exception covers only the points its reason names. The shift-mode bound on ``rst_n`` is wide
because scan mode makes ``rst_n`` the reset of every control flop; it keeps that wire within half
a shift cycle.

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

Timing at placement uses ideal clocks and placement wire estimates.

Clock tree
==========

- ``core_clk`` and ``ring_clk`` get trees of LVT buffers (``BUFx4`` to ``BUFx12f``, ``BUFx16f`` at
  the root). Clock wires are routed on M4 to M7. The tree builder is bounded to 20 ps of skew and
  55 ps of slew at the register pins, at the slow corner.
- The stage reads the kit's extraction rules, so that its estimates foretell the extracted wires:
  register arrivals at SS within 3.3 ps of the extracted ones, where ``set_wire_rc`` alone was 18 ps
  late on average and up to 36 ps late behind long leaf wires, which the router takes to M7.
- A leaf buffer that drives register clock pins alone and leaves one of them over the 55 ps bound
  at SS moves to the centre of its registers, so that its parent drives the long wire. The tree
  builder had left the leaf of 17 read-select registers in a macro channel far from them: 84.7 ps
  at SS, 74.2 ps at TT against sign-off's 60 ps. Where most of its registers lie in a placement
  region (a channel), the buffer goes inside the region and joins its group, since the legaliser
  keeps other cells out of the region: moved to the centroid alone, it was legalised back to the
  channel's top, 78 um away. After the move the worst register clock pin has 45.4 ps of slew at TT.
- The tree builder's ungated ``core_clk`` tree is then thinned, since everything on it switches in
  every cycle:

  - A buffer whose only load is a clock gate's clock pin goes below that gate, between the gate's
    output and its registers, and the gate takes the buffer's place, where the tree branched to it.
    The buffer then switches only in the cycles that the gate passes. On the routed layout of
    acae0d6 the builder had left 19 such delay buffers above gates (0.080 mW of the 1.359 mW clock
    power of the clean run), 14 of them above gates that pass fewer than a fifth of the clean run's
    cycles. Left beside the gate, a moved buffer drew the ungated net out to the gate (50 um more
    wire on the root net), which made the output unit's gates 9 ps later at SS.
  - Chains of two buffers that hang side by side on one net and end on a few registers each are
    joined into one chain, whose last buffer stands at the centre of the registers in the smallest
    size that keeps their clock slew at SS within 45 ps. The 16 ungated registers of the register
    file and the core reset synchroniser had six chains of two buffers (0.038 mW of the clean run).

  On the placement of acae0d6 the ungated tree has 33 buffers and 52 nets in place of 63 and 73,
  and 1,994 um of routed wire in place of 2,480 um (SRAM clock wires included).
- The SRAM clock pins are taken off the clock net before the tree is built, since the tree builder
  would put the macros on a tree of their own. Afterwards each macro gets two ``BUFx6f``: one beside
  the net of the ungated ``core_clk`` tree that puts the pin about 50 ps ahead of the registers' mean
  arrival (``SRAM_CLOCK_OFFSET``), at that net's nearest pin, and one 3 um from the macro's clock
  pin, which drives the pin. The first drives the long wire between them, so that the wire loads
  neither the tree (on the tree it slowed a clock gate's input edge, and its 65 registers, by about
  24 ps) nor ends on the macro's 25 fF pin: with one buffer at the tree end, wires of up to 150 um
  took 54 ps at every corner and 124 ps of slew at the pin on the routed layout of acae0d6, so a lead
  of 57 ps at SS fell to 19 ps at FF and the 250 write-data inputs of the output buffer's first macro
  took hold buffers. With the second buffer the leads lie between 43 and 50 ps at SS and between 27
  and 32 ps at FF, and no macro input takes a hold buffer. The early clock covers the macros' 55 ps
  input hold (typical view plus 10%) at every corner without strings of hold buffers, and gives the
  read paths time. The write paths into the macros lose those 50 ps and have the slack. The choice
  is made twice, because each buffer loads the tree and moves the mean.
- Branches are then balanced, since the tree builder balances gated against free branches coarsely.
  A clock gate with few registers and no buffer below it hangs on a leaf like a register, so its
  registers come a gate delay late (20 ps). Leaves of registers in a placement region stand at its
  edge, since the legaliser keeps other cells out, and drive up to 84 um of wire. Each cell that
  drives register clock pins (a leaf buffer or a clock gate) whose registers reach more than 15 ps
  (``CTS_BRANCH_WINDOW``) from the registers' mean at SS is moved as a whole: its clock input goes to
  another tree net with the same clock gates above it, or behind a ``BUFx2`` to ``BUFx6f``, whichever
  brings its registers furthest inside, the nearest net among equals. 15 ps is half the report's
  40 ps limit less 5 ps for routing. The rule reads the clock network, not instance names.
- ``set ::clock_tree_built 1`` and the functional SDC is read again, so that the port budgets count
  from the built tree. Setup and then hold are repaired at SS and FF together, with the SRAM views
  in both corners, and the cells are legalised.
- Hold repair runs with a margin just under zero (``HOLD_MARGIN``), so that it mends only the ends
  that miss and does not pad those that meet. The margin against the extracted wires is kept in the
  final stage.
- The hold buffers of the routed layout of acae0d6 (663 at FF) sat on 250 write-data inputs of
  the output buffer's first macro, whose clock lead had fallen to 19 ps at FF (see the SRAM clocks
  above), on 371 scan inputs, 40 line-data inputs of the front end and 2 other ends. The scan inputs
  are mostly scan hops between branches that part at the clock root: from below ``u_ochien``'s root
  gate into ``u_out``'s errata list (138), and from below ``u_okes``'s root gate into ``u_oera``'s
  (89). Their registers arrive within 1 to 7 ps of each other at FF without derates, but the 5%
  derates on about 120 ps of unshared clock path, the 8 ps hold uncertainty and the scan input's
  hold time leave a clock-to-QN path with no logic a few ps short. The same hops then miss in both directions
  once the two branches arrive together. On the placement of acae0d6 the stage now leaves 557 hold
  buffers at FF: none on macro inputs, 509 on scan inputs and 48 on data inputs, with 4.7 ps of hold
  margin at FF and a register skew of 20.2 ps at SS (32.3 ps before).

Routing
=======

- Global route on M2 to M7 (clocks on M4 to M7) stops on any overflow. Setup and hold are repaired
  at both corners on its wires, and the routes of the changed nets follow incrementally.
- The kit's technology LEF has no antenna rules, so the antenna check counts nothing. Repair runs
  only if it ever does.
- Detailed route on M2 to M7, with M1 for pin access. M8 and M9 hold only the grid.

ECO, fill and hand-off files
============================

- The final stage extracts the routed wires and repairs the last setup and hold misses at SS and FF
  in rounds that route the changed nets again and keep only a round that gains. Setup aims at
  10 ps (``SETUP_MARGIN``) and hold at 2 ps (``ECO_HOLD_MARGIN``). Only ends that miss the hold
  margin get buffers.
- Every row is filled with ``FILLER`` and ``FILLERxp5`` cells of the three threshold voltages. Taps
  stay. Decaps are left out, since after routing they can break spacing to the wires.
- ``global_connect`` joins the new cells to the supplies. The database and DEF are written before
  the final extraction, which drops the router's patches, then the netlist and SPEF.
- The GDS is streamed by KLayout with the platform's layer map from the technology file. The LEF
  files are named in full, since the technology file's paths count from the DEF's folder and vias
  would be lost. Standard cells stay instances of the kit's layouts. The kit has no layout of the
  fakeram macros, so they stay empty cells, which the sign-off command treats as black boxes.

Views
=====

``make views`` writes under ``build/flow/views/``: Liberty timing models at SS and FF, the LEF
abstract, the netlist without taps and fill, the SDC of both modes, and copies of the final SPEF
and GDS. Each Liberty model is written in a session of its own with one corner loaded, since with
several the fast model takes the slow clock-to-output. The SDC for the models is the functional
one without ``set_driving_cell``, whose driver would otherwise count into every arc.
``flow/views_check.tcl`` then reads each view back in a session of its own and ``check.rpt`` lists
the results; any warning or error stops the target.

Reports of the routed layout
============================

- ``clocks/SS.rpt``, ``TT.rpt``, ``FF.rpt``: at each corner, one a session, on the extracted wires
  and without derates, the ``core_clk`` register skew (latest less earliest arrival at a register
  clock pin), the mean insertion delay, each SRAM clock pin's lead on the registers' mean, and the
  count of hold buffers. The report fails when the skew exceeds 40 ps at any corner
  (``CLOCK_MAX_SKEW``), the mean insertion exceeds 400 ps (``CLOCK_MAX_INSERTION``) or an SRAM lead
  lies outside 30 to 70 ps at SS (``SRAM_LEAD``).
- ``layout/layout.rpt``: die and core, utilisation by the plan's definition and as routed, placed
  cells, macros, signal wire length and vias by layer, the global route's overflow and the SLVT
  share. ``layout/layout.png`` is a picture of the routed layout.
- ``scripts/flow_vt_share.py`` counts the SLVT cells of a DEF or netlist among the standard cells
  (taps, fill and decaps aside) and fails over 28% (``SLVT_MAX``).

Scan flush
==========

The sign-off command does not trace scan chains. ``make scan-flush`` runs ``scripts/scan_flush.py``
on the placed netlist, or on the netlist that ``SCAN_NETLIST`` names; that netlist must exist.

- Trace: each chain is followed from ``scan_out[i]`` back through buffers and inverters to a scan
  flop's QN, then from that flop's SI to the flop before it, until ``scan_in[i]``. Any other driver,
  an open pin, a loop or another chain's port fails the chain.
- Each chain's report: length, clock port of its flops (through buffers, inverters and clock gates)
  and polarity. A chain fails on more than one clock, on a falling edge, or when it ends on a
  synchroniser's first stage (``meta`` in a ``tfec_sync2`` or ``u_sync*`` instance). The netlist
  fails if a sequential cell has no scan twin or a scan flop is on no chain.
- Flush: Icarus Verilog runs ``tests/scan/scan_flush_tb.sv`` in shift mode: ``scan_en`` = 1,
  ``scan_mode`` = 1, both clocks at 10 ns in phase, ``rst_n`` = 1, so no flop is reset. Each chain
  takes a walking 1 and then a random pattern 64 bits longer than the longest chain. ``scan_out``
  is checked on every cycle from the chain's length on, inverted once for each flop and inverter.
- Models: the kit's cell models and the SRAM models in ``sim/``. The kit's models name only RVT
  cells, so run-time copies for each threshold voltage go to ``build/scan/cells``. The copies give
  each flop 50 ps from clock to output, so that a flop behind more zero-delay clock buffers than its
  predecessor cannot take the predecessor's new value.
- Result: one line per chain with PASS or FAIL; exit status 1 on any failure, 2 when the check
  cannot run. ``build/scan/chains.txt`` lists each chain's flops from the ``scan_in`` end.
- ``--break cut``, ``swap`` or ``se`` checks a copy with one SI pin open, two chains' SI nets
  exchanged, or one SE pin tied low; each fails. ``tests/scan/test_scan_flush.py`` checks a
  two-chain netlist and seven faults in it (pytest, about 6 s).
- Run time: about 4.5 minutes on one thread for 7,502 flops and 1,079 shift cycles.
- Not covered: timing (zero-delay simulation), capture, the clocks' relative phase, ``rst_n`` low
  during shift, and lockup latches (a chain through one cannot be traced).

Power
=====

``make power`` gives the standard-cell power of the bench's three power runs on one layout, at
the typical corner (TT, 0.7 V, 25 C) that the sign-off power check uses:

=====  ====================  ========================================  ================
run    bench plusargs        activity                                  limit
=====  ====================  ========================================  ================
idle   ``+test=idle``        port enabled, random line data, no lock   15% of full load
clean  ``+test=clean``       pre-FEC BER 1e-6                          45% of full load
full   ``+test=workload``    random errors at BER 1.5e-3               -
=====  ====================  ========================================  ================

- Layout: ``POWER_DEF`` (default ``build/flow/place/place.def``) with ``POWER_SPEF`` when given.
  Without a SPEF the wires are estimated from the placement with the kit's layer values.
  ``scripts/power_runs.sh`` copies both first, so a stage that is rebuilt meanwhile cannot mix
  two layouts. Results go to ``build/power/STAGE/``.
- Netlist: ``scripts/power_netlist.tcl`` writes it from the copied layout, without taps, fill and
  decaps. Simulation and power therefore read one database.
- Cell models: the kit's Verilog models use UDPs, which Verilator does not run.
  ``scripts/power_cell_models.py`` writes a functional model of every cell that the netlist uses
  from the Liberty ``function`` and ``ff`` attributes. The clock gate's model is written by hand in
  the generator: its latch is open while CLK is low and GCLK is CLK and the latched ENA or SE. A
  cell that it cannot model stops the run. The SRAMs use the project's models in ``sim/``.
- Simulation: ``tests/power/tfec_power_tb.sv`` instantiates the bench unchanged and dumps every
  signal as VCD from time zero. The bench runs at ``+period_ns=0.93`` and must end with
  BENCH PASS on the netlist. Verilator's data-flow optimisation is turned off (``-fno-dfg``),
  because it removes the ports of about 5,000 cells from the dump.
- Window: each run prints ``FIGURE power_from_ns`` and ``FIGURE power_to_ns``. ``flow/power.tcl``
  reads only that part of the dump, as toggle counts and time high for every cell pin.
- Standard-cell power is the total of ``report_power`` less its macro group. The SRAM power comes
  from the kit's fakeram Liberty, which is typical only, so the macro figure is an estimate.
- ``scripts/power_report.py`` prints the three figures, idle / full and clean / full, and the share
  of pins whose activity comes from the dump. It fails on a ratio over its limit or on fewer
  than 95% of pins annotated, and stops with an error on a missing report, window or group line.
  It also lists each unit's standard-cell power, by the first part of the instance names, and
  stops when the units do not add up to the group figures within 1%.

The simulation has no delays, so glitches are not counted. On the routed layout the gate-level
bench takes about 7 minutes to build, which is repeated only when the netlist or the bench
changes, and the three runs with their power about 5 minutes more. ``POWER_KEEP_VCD=1`` keeps the
dumps (1.3 GB on the routed layout).

``scripts/power_gates.py`` lists, from the kept dumps, each clock gate with the flops behind it,
the share of cycles it is open, the share of its flops that change per clock edge, and its power.
It finds register groups clocked more often than their data changes.

``make clock-power`` estimates the clock network's power at TT of a stage database
(``CLOCK_POWER_DB``, default the clock-tree stage's), so that a clock tree can be judged without a
power run. ``flow/clock_survey.tcl`` lists the ``core_clk`` network of that database, with the
clock-tree stage's wire estimates, and of the layout of a routed power folder whose dumps were kept
(``CLOCK_POWER_REF``, default ``build/power/final``), with its SPEF. ``scripts/clock_power.py`` takes
each clock gate's duty from that folder's clean and full dumps (GCLK rising edges per cycle in the
power window) and each clock cell's internal power from its cells reports, and adds, per net, pin
and wire capacitance times V^2 f times the duty of the gate above it, the driver's internal power at
that duty, and the clock gates' internal power. On the routed layout of acae0d6 it gives 1.350 mW
clean and 1.903 mW full against the power runs' 1.359 and 1.912 mW of clock class, and 1.350 mW
clean on that layout's clock-tree database. A power run on the clock-tree stage's DEF
(``make power POWER_DEF=build/flow/cts/cts.def``) estimates wires with the kit's layer values
instead of the extraction rules and read 1.107 mW of clock class clean there.

``make gated`` runs ``scripts/gated_flops.py`` on ``GATED_NETLIST`` (default the placed netlist).
It follows each flip-flop's clock pin back through buffers and inverters only, by their Liberty
functions. A flip-flop counts as gated when that path ends on a clock gate's GCLK. The script
lists the ungated flip-flops by clock source and unit, and fails under 90%.

Floorplan and scan check
========================

``scripts/check_floorplan.py`` holds the placed DEF and the flow's settings to the floorplan and
scan targets of the specification. CI runs it after placement (``make ci-floorplan``).

- Outline: core width over height 1.6 within 1%; the core is the rows' bounding box.
- Utilisation by the specification's definition, from the synthesised netlist with each flop
  counted as its scan replacement: 56% within 1 point (55.9%).
- Macros: six fakeram7_256x256 in one south row as three MY and R0 pairs with their pins facing
  the channel, ``u_ibuf_ram`` MY at the north-west, ``u_obuf_ram0`` MY and ``u_obuf_ram1`` R0 at
  the north-east, all fixed in the core.
- Keep-outs: no standard cell and no row in a macro halo; read-select cells inside their channel;
  no row under 14 um beside a macro.
- Pins: ``line_*`` west, ``client_*`` east, the rest north, none south, on the 0.48 um pitch.
- Taps: a tap in every row, every cell within 25 um of a tap in its row (24.95 um at worst).
- Scan: 16 chains traced from ``scan_in`` to ``scan_out``, every scan flop on one chain, no chain
  ending on a synchroniser's first stage, lengths within 10% in a clock domain.
- Routing layers: no stage sets a signal layer above M7.

``tests/floorplan`` runs it on the real DEF and on edited copies (a line pin on the south edge,
``u_obuf_ram1`` flipped to MY, a cell in a halo, a stage script routing signals on M8), each of
which must fail.

Equivalence
===========

``make equivalence`` proves that the synthesised and the routed netlists compute what the RTL
computes, with scan held off. How the checker is driven is in "Trochus-FEC slice: tools",
section "Equivalence".

- Reference: the RTL with the libraries of synthesis. The nine SRAM macros are Liberty cells
  without a function, so they stay black boxes and their 2,397 input pins are compared. The routed
  job's reference has no ``scan_out``, since the layout rewires those outputs to the chains.
- Netlists: the synthesised netlist as written, and a copy of the routed netlist without the
  ``scan_out`` port and without the fill and tap cells, which have no pins and no Liberty model.
- Clocks and modes: ``core_clk`` and ``ring_clk`` are both clocks; ``scan_en`` and ``scan_mode``
  are held at 0; registers are paired freely; values where the RTL gives x (``tfec_obuf`` reads
  ``row_q`` past entry 249) are don't-care.
- Fault: a third job turns the output buffer of ``ring_out_data[0]`` into an inverter in a copy of
  the routed netlist and must end not equivalent. That port's register loads from ``ring_in_data``
  every ``ring_clk`` cycle, so the difference shows in the second frame.
- Result: 3,052 points for the synthesised netlist (70 outputs) and 3,036 for the routed one
  (54 outputs), about 25 s each; the fault job ends not equivalent in 80 to 130 s, on 8 threads.
- Files: ``build/eq/JOB/`` holds each job's inputs, job file and report; ``build/eq/summary.txt``
  holds one line a job.
- Exit status: 0 only when both netlists are equivalent and the fault is found; 1 on a difference or
  an unseen fault; 2 when a job cannot run, ends undecided or exceeds its budget of 1,800 s.
- Not covered: glitches and clock-domain crossings (with two clocks the checker leaves them out),
  scan shift and capture (``make scan-flush`` covers the chains), the macros' contents, values where
  the RTL gives x, the RTL's power-up state (any state that serves), and timing. A fault that shows
  only after a decoded codeword, such as an inverted ``client_data[0]``, ended undecided after 16
  minutes (exit 2).

Reset simulation
================

``make reset-sim`` runs ``tests/reset/tfec_reset_tb.sv`` in the four-state simulator, with every
flip-flop unset at the start, on the RTL and on the routed netlist (``build/flow/final/tfec_slice.v``
with the kit's RVT cell models, without timing; LVT and SLVT cells wrap their RVT twins). The line
toggles with random data through reset and after, and the port stays disabled.

- Pass: the seven control outputs (``client_valid``, ``client_sob``, ``client_uncorr``,
  ``alarm_uncorr``, ``alarm_lol``, ``ring_out_frame``, ``ring_out_data``) are known from the third
  edge of their clock after ``rst_n`` rises through 2,000 core cycles; ``client_valid``,
  ``client_sob``, ``client_uncorr`` and ``alarm_uncorr`` also from the third ``core_clk`` edge
  after ``rst_n`` falls.
- Fault: the second call applies ``tests/reset/fault_no_reset.diff`` (``client_valid`` without
  reset) to a copy of the RTL and must fail.
- Result: RTL and routed netlist pass in 0.2 s and 1.8 s; the fault run fails with 76 unknown
  samples, the first in reset. Logs stand in ``build/reset/``.

ECO of release 1.2
==================

Release 1.2 is made on the routed database of release 1.1, which make still rebuilds byte for byte
from the frozen RTL, constraints and scripts. Every ECO step reads committed files and writes under
``build/eco``; ``make eco-layout`` runs them all, and each stage runs again only when the content of
an input changes.

================  ===============================================  ==================================
target            step                                             output
================  ===============================================  ==================================
``eco-src``       the patches of ``eco/`` applied to a copy of      ``build/eco/src``
                  the RTL, constraints, bench, model and design
                  description
``eco-synth``     the patched RTL with the release synthesis       ``build/eco/synth/tfec_slice.v``
                  script; the ECO constraints after the frozen
``eco-derive``    the change in ``u_ring``, ``u_deg`` and the top  ``build/eco/derive/change.json``
``eco-prove``     the patched layout netlist against the           ``build/eco/derive/eq``
                  resynthesis; ``eco-prove-bad`` must fail
``eco-layout``    edit, place, scan, route, timing, final, GDS,    ``build/eco/STAGE``, ``build/eco/views``
                  clock reports and views
================  ===============================================  ==================================

``make eco-ring-stop`` runs the bench of the reset case with ``ring_clk`` stopped after one or two
edges with ``rst_n`` low ("Trochus-FEC slice: interface", section "Cases") on the patched RTL, and
on a copy with the deliberate fault ``tests/eco/faults/ring_stop_keep.diff``, which must fail it;
``ci-eco`` runs it after ``eco-src``. The bench fails on the patched RTL after a stop of one edge, a
listed miss (design review, row EC-4): the target holds it to the five rows of
``tests/eco/ring_stop.miss`` and fails when a row stops failing or another check fails.

Change
------

Synthesis is timing-driven over the whole slice, so the resynthesis differs from the release's in
every unit (register name suffixes too), although only ``u_ring`` and the top changed. The change
is therefore derived in those units alone (``eco/derive.py``), against the routed netlist.

- Leaves are register states by base name (the part before ``$``), input ports and macro outputs.
  Each leaf takes the same random patterns in both netlists: eight blocks of 1,024 bits with
  densities between 1/32 and 31/32, so that wide decodes toggle. ``scan_en`` is held at 0.
- A net of the resynthesis reuses a routed net of equal signature, or of the complement through an
  inverter, among the nets of its unit, the leaves and the nets that cross a unit boundary. Each
  match is settled by simulating both cones on every pattern of their leaves (27 leaves at most).
  Random patterns alone once took the release's ``ctrl_clr`` for the new ``ctrl_clr | deg_write``,
  which the proof then refused.
- A register whose next state differs keeps its release cone where one added gate repairs it
  (``old | AND(...)`` or ``old & OR(...)``); otherwise its new cone is copied gate by gate.
- New registers and clock gates keep their synthesised names. Cells whose outputs lose all loads
  are removed, each with its reason in ``build/eco/derive/derive.rpt``.
- The patched netlist is proved equal to the resynthesis by the equivalence checker (scan held
  off, registers free); a copy with one pin moved back must fail.

Layout stages
-------------

- edit: the release's final DEF (the layout tool's database is of a newer schema than OpenROAD
  reads) with the listed cells removed and added; new flops as their scan twins with SE on the
  nearest ``scan_en`` net; a new clock gate's clock on the nearest leaf that feeds clock gates, an
  ungated flop's on the nearest leaf that feeds registers.
- place: each new cell at the centroid of the cells it connects, then legalised with every start
  cell locked; fill gives way where a new cell lands.
- scan: each new flop joins the nearest link of a chain of its domain (ring flops on chain 15); a
  new synchroniser's first stage goes in just ahead of its second, so no chain ends on it.
- route: the nets whose pins changed, and every start net with wires over a new cell's pins or
  body, lose their wires and are routed incrementally with the release's layers and settings.
- timing: one corner a session, SS and FF, func and shift, the ECO constraint file after each
  mode's; repair only on the ECO's cells and nets (buffers, sizing, hold delay cells on ECO
  endpoints), every start cell and untouched net held. New clock gates are sized so that their
  registers arrive at the release registers' mean. The ECO's setup margin is 40 ps at SS, to keep
  its paths near the release's worst slack.
- final: fill, supplies, DRC, DEF, netlist, SPEF of each corner, the abstract compared pin by pin
  with release 1.1's, GDS with ``flow/gds.py``; the views with ``flow/views.tcl``.

ECO of release 1.3
==================

Release 1.3 is made on the routed ECO layout of release 1.2 with the same rules and stages. ``make
eco13-NAME`` runs ``eco-NAME`` in a second make with the 1.3 folder ``build/eco13``, the patches of
both releases (release 1.2's, then ``eco13/rtl.patch`` and ``eco13/constraints.patch``), the scope
``u_ring`` and ``u_regs``, and release 1.2's final DEF, netlist, synthesis and LEF as the base.
Release 1.2's ECO must be built first (``make eco-layout``).

- Names: the derivation takes new cell and net names that the base netlist does not hold, since
  release 1.2's ECO already used ``eco_net_N`` and ``eco_u_ring_N``.
- A new register behind a clock gate that the layout already has gets the gate's output net as a
  gated-clock reference; the edit stage puts its clock pin on the nearest leaf of the tree below
  that gate, as an ungated flop goes on the nearest leaf of its domain. The first 1.3 run connected
  ``ack_seen`` to the gate's output itself, ahead of the tree: the flow's clock report at SS gave a
  core register skew of 63.9 ps against its limit of 40 ps (runs, record "Release 1.3 ECO").
- Both changes leave release 1.2's change list and edited database byte for byte as they were.
- ``make eco13-crossings`` reports the four ring-to-core synchroniser paths that one ring edge can
  launch together, at SS and FF on each corner's SPEF, for the layouts of 1.2 and 1.3 (design
  review, row HS-1).
- ``make releases-check`` compares the rebuilt files of releases 1.1 and 1.2 with
  ``runs/releases.sha256``, which ``make releases-record`` writes.

ECO of release 1.4
==================

Release 1.4 is made on the routed ECO layout of release 1.3 in the same way. ``make eco14-NAME``
runs ``eco-NAME`` in a third make with the folder ``build/eco14``, the patches of the three
releases and ``eco14/rtl.patch`` and ``eco14/bench.patch``, the scope ``u_front`` and ``u_ibuf``,
and release 1.3's final DEF, netlist, synthesis and LEF as the base. Release 1.3's ECO must be built
first (``make eco13-layout``).

- The derivation runs with ``--local-first``: a new gate reuses first the copy of a signal that
  its own unit's cells read. Without it, ten new gates of ``u_ibuf`` read the copy of the core
  reset that ``u_ochien`` drives, 80 um east, and the edit stage placed them between the two
  (runs, record "Release 1.4 ECO"). Releases 1.2 and 1.3 derive without it, so their change lists
  stay as they were.
- The setup repair margin is 60 ps (``ECO_SETUP_MARGIN_PS``), above release 1.3's worst setup slack
  at SS in the layout tool (59.47 ps). A release path that the ECO's nets slow is then repaired
  too; with 40 ps the repair left ``u_ibuf.read_byte[6]`` at 52.96 ps.
- The timing stage keeps the routed DEF of the last round when a repair round changes nothing.
  That round's DEF can lack the wires of nets that the repair looked at.
- The ECO views carry each mode's SDC (the mode's file, then the ECO constraint file) and are read
  back as release 1.1's are (``check.rpt``), for releases 1.2, 1.3 and 1.4 alike.
