==========================================
Trochus-FEC slice: integration notes
==========================================

What chip integration needs to place eight slices in the framer. Port behaviour is in
"Trochus-FEC slice: interface"; figures in the README name the run they come from.

.. contents::
   :local:

Hand-off views
==============

The delivered release is release 1.4. ``make eco14-layout`` writes its views under
``build/eco14/views/`` from release 1.4's routed ECO layout and reads each back once, as a user
reads it (``check.rpt``): the netlist links against the kit's slow views and the macros', and each
mode's SDC applies to it; the LEF abstract and each Liberty model load, and a top with one instance
of the slice links against the model and times through its arcs. A warning or an error in any
read-back stops the target; an SDC that names a missing cell is seen to stop it. Each mode's SDC
is the mode's constraint file followed by the ECO constraints of releases 1.2 and 1.3 (the
DEG_THRESH crossings and the 400 ps bound on the four ring-to-core synchronisers that one ring edge
launches together), as the release's sign-off reads them. ``make views`` writes release 1.1's views
under ``build/flow/views/`` the same way.

==========================  ==================================================  ======================================
view                        models                                              leaves out
==========================  ==================================================  ======================================
``tfec_slice.gds``          layout: cells, wires, vias, pins, filler cells in   the SRAM macros' insides (black boxes:
                            every row                                           the kit has no layout of them); metal fill
``tfec_slice.lef``          abstract: outline, pins, obstructions on the        inner wiring
                            routing layers
``tfec_slice_SS.lib``       timing at SS (0.63 V, 100 C): arcs from the clocks  the ring/core crossings' exceptions
                            to the outputs and setup and hold of the inputs     (inside the slice); power
``tfec_slice_FF.lib``       the same at FF                                      the same
``tfec_slice.v``            gate-level netlist, scan chains stitched            taps and fill, which have no function
``tfec_slice.spef``         parasitics of the routed wires; one set of RC       coupling to wires outside the slice
                            rules serves every corner
``tfec_slice.func.sdc``     functional constraints, ps and fF, with the ECO     -
                            constraints
``tfec_slice.shift.sdc``    scan-shift constraints, with the ECO constraints    -
==========================  ==================================================  ======================================

- The timing models come from an SDC without ``set_driving_cell``, so the clock port's driver is not
  counted twice. Each is written in a session with its corner alone loaded.
- Path exceptions that use ``-through`` or ``-to`` (the ring/core crossings) are not in the models;
  they lie wholly inside the slice.
- Timing into and out of the SRAM macros rests on their typical-only views, derated 10% at every
  corner: the arcs of the models that pass through the macros are estimates. No port arc passes
  through a macro.

Outline and pins
================

- Rectangle, core 1.6:1; die and core sizes are in the README. The outline is fixed at RTL freeze.
- West edge, M4: ``line_*``, centred between the macros, facing the line aligner.
- East edge, M4: ``client_*``, between the south macro row and the north-east macro pair.
- North edge, M5, centred: ``core_clk``, ``rst_n``, ``ring_*``, ``alarm_*``, ``scan_*``.
- South edge: no pins. The slice can abut another block or the die edge there.
- Pins are 0.48 um apart; bus bits run from the highest bit down.

Power
=====

- Supplies ``VDD`` and ``VSS``; block pins on M9. The grid uses M1 and M2 rails, M5 to M7 straps
  and an M8/M9 mesh; signals route on M1 to M7 only.
- The top's grid joins the M9 pins. Static IR drop inside the slice is within 2% per rail at the
  workload's power with the macros at 2.0 mW (256x256) and 1.2 mW (64x256).
- The nine SRAMs are single-port fakeram macros with typical views only; their power and timing are
  estimates, derated 10% at every corner.

Clocks and timing
=================

- ``core_clk``: 930 ps. Port budgets count from the mean clock arrival at the slice's registers:
  line inputs 420 ps, client outputs 465 ps, alarm outputs 510 ps.
- ``ring_clk``: 6.4 ns, asynchronous to ``core_clk``; ring inputs and outputs 2.6 ns.
- The clock trees are inside the slice; the insertion delay at SS is in the README. The SRAM clock
  pins lead the register tree by about 50 ps to meet the macros' input hold.
- Every output comes from a flip-flop; the line inputs go straight into flip-flops.

Port timing and the chip's clock tree
-------------------------------------

The port budgets count from the mean clock arrival at the slice's registers, at every corner, and
not from the ``core_clk`` pin. The chip's clock tree must therefore clock the registers on the far
side of the line, client and alarm paths at the slice's mean register arrival, which is the latency
to the slice's ``core_clk`` pin plus the slice's own insertion delay. Sign-off holds every port
register close to that mean (its clocks check).

Mean register arrival after the ``core_clk`` pin, release 1.4's routed ECO layout, from its whole
sign-off run with the release bars (main checkout at ``8fc4f55``,
``runs/signoff-eco14-release-8fc4f55.txt``; read by ``scripts/port_slack.py`` from that run's timing
reports, equal to those of the record run at ``cb8bc73``):

======  ==============
corner  mean arrival
======  ==============
SS      242.5 ps
TT      178.0 ps
FF      142.9 ps
======  ==============

Port slack against the budgets in the same run. A far-side register clocked x ps before the
slice's mean arrival takes x from the output setup slack and from the input hold slack; clocked
x ps after it, x from the output hold slack and from the input setup slack.

=================  ==============  ==============  ==============
ports              slack           SS              FF
=================  ==============  ==============  ==============
``line_*``         input setup     135.7 ps        316.9 ps
``line_*``         input hold      37.6 ps         8.3 ps
``client_*``       output setup    189.3 ps        326.7 ps
``client_*``       output hold     137.7 ps        57.9 ps
``alarm_*``        output setup    96.2 ps         265.7 ps
``alarm_*``        output hold     228.5 ps        99.1 ps
=================  ==============  ==============  ==============

The aligner's registers may be clocked at most 8 ps before the slice's mean arrival at FF (8.3 ps
of input hold). A tree that clocked the deframer and the alarm block at the slice's pin time,
242.5 ps early at SS, would miss the client outputs' setup by about 53 ps and the alarm outputs'
by about 146 ps.

Reset
=====

- ``rst_n``: active low, asynchronous at the pin, at least 4 cycles of each running clock. Each
  domain synchronises it with two flip-flops; a domain leaves reset two edges of its clock after
  ``rst_n`` rises.
- ``ring_clk`` may stop while ``rst_n`` is low and start late. The core keeps the port disabled
  until the ring domain has run and acknowledged the core's reset ("Trochus-FEC slice:
  interface", section "Reset").
- In scan mode the pin drives the internal resets directly.

Scan
====

- 16 chains: ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 hold the ``core_clk`` flops (about
  500 each), chain 15 the ``ring_clk`` flops (70). The flops have only an inverted output, so
  each chain inverts at every flop: the tester's patterns count the inversions.
- Shift mode: ``scan_en`` = 1, ``scan_mode`` = 1, both clocks at 10 ns. ``scan_mode`` holds the SRAM
  chip enables low, so shift never writes the arrays.
- Clock gates open on ``scan_en``, so every flop shifts.

Ring
====

- The slice is one node of the framer's daisy-chained register ring. The framer addresses a slice
  by hop count: the first slice after the framer is hop 0.
- Each node adds one ``ring_clk`` cycle of delay.

Power modes
===========

- Port disabled (CTRL bit 0 = 0): once the blocks in flight are delivered, every unit but the
  registers, the ring node and the lock state machine is clock-gated.
- Port enabled and no lock: the intake stays closed.
