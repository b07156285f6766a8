=====================================
Trochus-FEC slice: layout runs
=====================================

The slice ``tfec_slice`` is laid out flat in ASAP7 with a 930 ps core clock. The RTL freeze is
commit 3a01919. The layout of that commit in ``build/flow`` passed the whole sign-off. The private
builds ``build/pw``, ``build/pw2``, ``build/pw3``, ``build/skew`` and ``build/alt`` tried changes
for clean-line power and for the clock tree. Layouts whose build folder was later overwritten are
named by their commit. Every figure below comes from a build log, a build report, a commit
message or a report excerpt committed with a commit, and the source is named with it. A figure
that no source gives is written as "not recorded".

Conventions
===========

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - mark
     - meaning
     - source
   * - so
     - Sign-off timing in the functional mode at the named corner.
     - ``build/signoff/tfec_slice/report.json``, or its excerpt in the named commit
   * - lt
     - The layout tool's last report in the final stage, after the final extraction. The SS and
       FF corners are loaded together, and the log does not name the corner of the worst path.
       TNS is the "total" of the last extracted repair round (RCX-0910 or RCX-0911).
     - ``build/RUN/final/final.log``
   * - gp
     - The global placer's last timing-driven iteration, on ideal clocks, before placement repair.
     - ``build/RUN/gpl/gpl.log``
   * - placed
     - Standard cells in the layout, without taps, fill and macros.
     - layout or placement report
   * - um2
     - Movable standard-cell area at the last legalisation of the run (DPL-0007), or the global
       placer's final placement area (GPL-1014) where no legalisation ran.
     - stage log

Global-route overflow is the overflow of the final congestion report of the global route. DRC is
the count of router markers after the last detailed-route iteration. The run name is the build
folder, or the commit where no folder holds the run.

Runs
====

Rows stand in the order of their build files and commits. The run time of the last row is not
recorded.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 11 9 7 7 10 14

   * - run
     - what it tried
     - stage reached
     - WNS / TNS, SS setup (ps)
     - worst hold (ps, corner)
     - global-route overflow
     - DRC (router markers)
     - cells or area
     - source
   * - 3005e49
     - Flow through placement at CHIEN_P = 48.
     - placement
     - +45 / not recorded (ideal clocks)
     - not recorded
     - not recorded
     - not recorded
     - 56,120 placed
     - commits 3005e49 and 42f3475
   * - 3d34570
     - First routed layout at CHIEN_P = 42. Clock trees with the SRAM clock pins about 50 ps early,
       repair at SS and FF, global and detailed route, ECO stage, fill, GDS.
     - sign-off (FAIL)
     - +67.9 (so) / not recorded
     - +1.6 (so, FF)
     - 0
     - 0
     - 55,240 placed, 7,114 um2
     - commits 3d34570 and e9d4088 (report excerpts)
   * - ``build/alt``
     - Not recorded. Synthesis to scan stitching of an RTL with 7,502 registers (49,986 cells).
     - global placement and scan stitching. Placement repair not run.
     - -39.0 / -54 (gp)
     - not recorded
     - not recorded
     - not recorded
     - 6,829 um2
     - ``build/alt/synth/synth.log``, ``build/alt/gpl/gpl.log``
   * - ``build/pw``, first pass
     - Register-group gating, placed and measured for power on placement wires. The placed DEF
       (sha256 2c519f…) is no longer in the folder.
     - placement
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 58,709 DEF components with taps and macros
     - ``build/pw/power_place/power.rpt``, ``build/pw/power_place/netlist.log``
   * - ``build/skew``
     - Clock tree with extraction rules read first, SRAM clock buffers at the nearest tree pin and
       branch balancing (15 ps window). Placed DEF sha256 9ab9c5d6…, the RTL before the gating.
     - detailed route, ECO and fill, clock reports
     - +55.07 / 0.000 (lt)
     - +2.36 (lt)
     - 0
     - 0
     - 7,019.41 um2
     - ``build/skew/clocks/SS.rpt``, ``build/skew/route/route.log``, ``build/skew/final/final.log``,
       commit c27d566
   * - ``build/pw``
     - Register-group gating with the balanced clock tree. The final DEF is byte-identical to the
       freeze layout's (sha256 117cdb31…).
     - detailed route, ECO and fill, power
     - +61.07 / 0.000 (lt)
     - +2.26 (lt)
     - 0
     - 0
     - 7,069.86 um2
     - ``build/pw/final/final.log``, ``build/pw/route/route.log``,
       ``build/pw/power_final/power.rpt``
   * - ``build/pw2``
     - Not recorded. A different synthesised netlist, 50,323 cells and 7,506 registers against
       50,196 and 7,506 in ``build/pw``.
     - detailed route, ECO and fill, power
     - +77.16 / 0.000 (lt)
     - +3.03 (lt)
     - 0
     - 0
     - 7,097.69 um2
     - ``build/pw2/synth/synth.log``, ``build/pw2/route/route.log``,
       ``build/pw2/final/final.log``, ``build/pw2/power_final/power.rpt``
   * - ``build/flow``
     - The RTL freeze (3a01919) with the register-group gating and the balanced clock tree.
     - sign-off (PASS)
     - +70.0 (so) / 0.000 (lt)
     - +1.1 (so, FF)
     - 0
     - 0
     - 55,171 placed, 7,069.86 um2
     - ``build/signoff/tfec_slice/report.json``, ``build/flow/layout/layout.rpt``,
       ``build/flow/final/final.log``, commit 1238c4b
   * - ``build/pw3``
     - Clock-tree skew bound 25 ps instead of 20 ps, on the freeze placement.
     - detailed route, ECO and fill, layout and clock reports, power
     - +57.54 / 0.000 (lt)
     - +2.20 (lt)
     - 0
     - 0
     - 54,988 placed, 7,089 um2
     - ``build/pw3/make.log``, ``build/pw3/layout/layout.rpt``,
       ``build/pw3/power_final/power.rpt``, commit 92b6397
   * - no folder (92b6397)
     - Timing-driven global placement without the global placer's own repair.
     - placement. Later stages not recorded.
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - commit 92b6397, design review PR-4
   * - ``/var/cache/tfec/b_leak``
     - The freeze's routed layout through the leakage-recovery ECO stage.
     - detailed route, ECO and fill, layout report, power
     - +25.07 / 0.000 (lt)
     - +2.26 (lt)
     - 0
     - 0
     - 55,171 placed, 7,070 um2
     - ``final/final.log``, ``layout/layout.rpt``, ``/var/cache/tfec/power_leak/power.rpt``, commit 482cb7d
   * - ``/var/cache/tfec/wt_p1``
     - Root clock gates on the five units that idle on a clean line.
     - detailed route, ECO and fill, layout report, power
     - +25.05 / 0.000 (lt)
     - +2.83 (lt)
     - 0
     - 0
     - 55,379 placed, 7,104 um2
     - ``build/flow/final/final.log``, ``build/flow/layout/layout.rpt``, ``/var/cache/tfec/power_p1/power.rpt``, commit 482cb7d
   * - ``/var/cache/tfec/wt_p3``
     - Line-rate data path: shared realignment, isolation, event gates, accumulator slots.
     - detailed route, ECO and fill, layout report, power
     - +25.01 / 0.000 (lt)
     - +2.08 (lt)
     - 0
     - 0
     - 56,809 placed, 7,168 um2
     - ``build/flow/final/final.log``, ``build/flow/layout/layout.rpt``, ``/var/cache/tfec/power_p3/power.rpt``, commit e7c7192
   * - ``build/flow`` (f9df269)
     - Integration of the power work, the reset handshake and the leakage stage.
     - detailed route, ECO and fill, views, clock reports, power, whole sign-off
     - +30.4 / 0.000 (so)
     - +2.8 (so, FF)
     - 0
     - 0
     - 56,288 placed, 7,144 um2
     - ``/var/cache/tfec/report_f9df269.json`` (whole sign-off: FAIL on clock slew at TT), commit f9df269
   * - ``build/flow`` (acae0d6)
     - Slow leaf buffers moved among their registers, inside their placement region.
     - detailed route, ECO and fill, views, clock reports, power, sign-off timing, clocks, placement, routing, power, exceptions
     - +27.7 / 0.000 (so)
     - +3.1 (so, FF)
     - 0
     - 0
     - 56,477 placed, 7,151 um2
     - ``runs/signoff-timing-acae0d6.txt``, ``runs/layout-summary.txt``, ``runs/checks-summary.txt``, commit acae0d6
   * - ``/var/cache/tfec/b_ibuf``
     - R3 alone: inner-buffer line-rate registers, from the flow of release 1.0.
     - detailed route, ECO and fill, layout report, clock reports, power
     - +25.02 / 0.000 (lt)
     - +2.08 (lt)
     - 0
     - 0
     - 56,282 placed, 7,115 um2
     - ``flow/final/final.log``, ``flow/layout/layout.rpt``, ``power/final/power.rpt``
   * - ``/var/cache/tfec/b_dintl`` (first)
     - R1 alone: deinterleaver write assembly in the pair channels.
     - detailed route, ECO and fill, layout report, clock reports, power
     - +25.05 / 0.000 (lt)
     - +2.11 (lt)
     - 0
     - 0
     - 56,135 placed, 7,168 um2
     - ``flow/final/final.log``, ``flow/layout/layout.rpt``, ``power/final/power.rpt``
   * - ``/var/cache/tfec/b_clk``
     - R2 alone: clock tree.
     - detailed route, ECO and fill, layout report, clock reports, power
     - +25.03 / 0.000 (lt)
     - +4.69 (lt)
     - 0
     - 0
     - 56,452 placed, 7,128 um2
     - ``flow/final/final.log``, ``flow/layout/layout.rpt``, ``power/final/power.rpt``
   * - ``/var/cache/tfec/b_osyn``
     - R4 alone: outer syndromes two beats a step (not adopted).
     - detailed route, ECO and fill, layout report, clock reports, power
     - +25.03 / 0.000 (lt)
     - +2.17 (lt)
     - 0
     - 0
     - 58,085 placed, 7,327 um2
     - ``flow/final/final.log``, ``flow/layout/layout.rpt``, ``power/final/power.rpt``
   * - ``build/flow`` (eab2f68)
     - Release 1.1: R1, R2, R3 and the leakage stop at 70 ps.
     - detailed route, ECO and fill, views, clock reports, power, whole sign-off
     - +57.7 / 0.000 (so)
     - +1.3 (so, FF)
     - 0
     - 0
     - 55,917 placed, 7,146 um2
     - ``build/signoff/tfec_slice/report.json`` (whole sign-off: all pass but the record, renewed after), ``build/flow/layout/layout.rpt``, ``build/power/final/power.rpt``
   * - ``/var/cache/tfec/b_dintl`` (pair gate)
     - Release 1.1 with a pair-level clock gate above each pair's six chunk gates (not adopted).
     - detailed route, ECO and fill, clock reports, power
     - +47.97 / 0.000 (lt)
     - +3.19 (lt)
     - 0
     - 0
     - not recorded
     - ``flow/final/final.log``, ``power/final/power.rpt``
   * - ``/work/rel11`` (801ef89)
     - Release 1.1 run from a clean clone beside the locked copy.
     - synthesis to GDS, views, clock reports, whole sign-off, own checks, release run
     - +57.7 / 0.000 (so)
     - +1.3 (so, FF)
     - 0
     - 0
     - 55,917 placed, 7,146 um2
     - ``build/signoff/tfec_slice/report.json``, ``build/signoff/release/report.json``, ``runs/signoff-summary.txt``

Records
=======

Placement at CHIEN_P = 48
-------------------------

The first placement had 56,120 placed cells at CHIEN_P = 48 (commit 3005e49). The target is
about 50,000 cells ("Trochus-FEC decoder slice", section "Targets and results"). Commit 42f3475
set CHIEN_P to 42, the setting within 42 to 64 nearest to 50,000 placed cells. The slice bench
passed its nine runs at 42. No placed count at 42 is recorded in that commit.

The placement excerpt committed with e9d4088 is labelled commit 3d34570. Its cell count equals
the count in 3005e49, and its outline differs from the routed layout's 287.820 x 181.440 um.

::

   outline (die)      288.252 x 181.710 um
   placed cells       56120 (taps excluded), SLVT 4.1%
   setup WNS, TNS     45.2 ps, 0.0 ps (SS, func, ideal clocks, placement wires)

Unchecked. The placed counts at the other CHIEN_P settings are not recorded. An early sign-off
report in ``build/signoff/tfec_slice.early/report.json`` read a placed DEF (sha256 38661223…) with
verdict PARTIAL. Five checks passed and 29 were not run. Its DEF cannot be tied to a commit.

First routed layout
-------------------

Commit 3d34570 carried the flow from placement to GDS. The whole sign-off on it failed. The
structure check found 16 ``scan_out`` nets with a second, dead driver. The record check found no
row in the sign-off record. The clock report failed its 40 ps register-skew limit at SS.

Fixes. Commit 1c2c0dc makes scan stitching remove the constant scan outputs' tie cell and port
buffers with their nets. Commit c27d566 changes the clock-tree stage (record "Balanced clock tree").

Quoted from the report excerpts of commit e9d4088, layout and sign-off summaries.

::

   core_clk registers  7432  insertion min 202.1 mean 226.9 max 247.2 ps  skew 45.2 ps
   hold buffers 180
   FAIL core_clk register skew 45.2 ps breaks $value <= 40
   verdict: FAIL
   fail     structure    5 of 6 items passed
            fail drivers: 16 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 11 more

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - value
     - source
   * - setup WNS, func, SS
     - +67.9 ps
     - commit 3d34570
   * - hold WNS, func, FF
     - +1.6 ps
     - commit 3d34570
   * - hold buffers
     - 180
     - commit 3d34570
   * - register skew at SS, TT, FF
     - 45.2, 36.4, 31.5 ps
     - commit e9d4088, layout summary
   * - clock slew at a register pin (sign-off)
     - 40.649 ps
     - commit e9d4088, sign-off summary
   * - clean / full standard-cell power
     - 64.3% (8.054 of 12.536 mW)
     - ``build/power/final.run.log``
   * - placed cells, cell area
     - 55,240, 7,114 um2
     - commit e9d4088, layout summary
   * - first-route overflow, final overflow
     - 205 tracks on 192 gcell edges, 0
     - commit e9d4088, layout summary

Unchecked. "Trochus-FEC decoder slice" at commit e9d4088, section "Status", records that the
stitching fix was not yet run through the whole flow. The layout tool's logs of this run are
overwritten. TNS is not recorded.

Balanced clock tree
-------------------

Cause. "Trochus-FEC slice: implementation flow", section "Clock tree", gives the reasons for the
three changes of commit c27d566. Wire estimates without the kit's extraction rules were 18 ps late
on average and up to 36 ps late behind long leaf wires. The wire to an SRAM macro, hung on the
tree, slowed a clock gate's input edge and its 65 registers by about 24 ps. The tree builder
balances gated against free branches coarsely.

Fix. The clock-tree stage reads the extraction rules before the tree. Each SRAM clock buffer
stands beside the tree net's nearest pin. A balancing step moves each cell that drives register
clock pins whose registers lie more than 15 ps from the registers' mean at SS.

The private build ``build/skew`` starts from a copy of the placement in ``build/flow`` before the
gating. Its placement log records the write of ``build/flow/place/place.def`` with sha256
9ab9c5d6…, the DEF that the placement power run named in ``build/power/place/inputs.txt`` read.
Commit c27d566 records the result.

Quoted from ``build/skew/cts/cts.log`` and ``build/skew/clocks/SS.rpt``.

::

   cts: clkbuf_leaf_3_u_dintl__2312_ clocked behind clkdly_59055 (BUFx6f_ASAP7_75t_L): its 16 registers 5.8 ps outside the window, now 0.0
   cts: 1 branches moved; core_clk registers' mean 254.0 ps before, 254.0 after
   core_clk registers  7432  insertion min 231.2 mean 242.1 max 251.1 ps  skew 19.9 ps
   hold buffers 83

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - first routed layout (3d34570)
     - ``build/skew``
     - ``build/flow`` (freeze)
     - source of the last two
   * - register skew at SS
     - 45.2 ps
     - 19.9 ps
     - 17.4 ps
     - ``build/skew/clocks/SS.rpt``, ``build/flow/clocks/SS.rpt``
   * - register skew at FF
     - 31.5 ps
     - 25.8 ps
     - 16.3 ps
     - ``build/skew/clocks/FF.rpt``, ``build/flow/clocks/FF.rpt``
   * - hold buffers
     - 180
     - 83
     - 55
     - clock reports of each build
   * - core_clk registers
     - 7,432
     - 7,432
     - 7,436
     - clock reports of each build
   * - clock-tree buffers (CTS-0018)
     - not recorded
     - 311 (291 + 20)
     - 477 (461 + 16)
     - ``build/skew/cts/cts.log``, ``build/flow/cts/cts.log``

The logs of the freeze layout show 24 hold buffers from the clock-tree stage, 28 from the route
stage and 3 from the final stage, which make the 55 of its clock report. The route stage also
inserted 3 and 10 in a repair that it took back because it cost hold slack (RSZ-9930 in
``build/flow/route/route.log``).

Unchecked. ``build/skew`` has no GDS and no sign-off. Its tree builder reported a largest slew at a
register of 105.4 ps at SS before balancing (CTS-0901). No clock-slew check at TT ran on it. The
files of ``build/skew/cts`` are newer than the route stage and the clock reports that read them, so
the clock-tree log may belong to a later repeat of that stage. The 83 and the 55 come from
different RTL (7,432 and 7,436 core_clk registers) and different placements.

Register-group gating
---------------------

Cause. The data path handles every bit at the same cost clean as at full load ("Trochus-FEC
slice: design review", section "Project reviews", PR-4). Clean-line power was 64.3% of full load
on the first routed layout, against the 45% limit.

Fix. Commit 3a01919 gates register groups on their own events. The groups are the deinterleaver
read selects, write pointer and codeword state, the inner-buffer slot, read and row groups, the
output and outer-buffer pointers, and the syndrome and front-end fields. Deinterleaver write data
is held at zero outside a pair's write. Unused correction operands are isolated. The change was
adopted and is part of the RTL freeze.

Quoted from ``build/power/final.run.log`` (before) and ``build/pw/power_final/power.rpt`` (after).

::

   clean / full standard-cell power  64.3 % (at most 45 %): FAIL
   run                   window ns   total mW   macro mW   cells mW         annotated pins
   idle           870.0 -   6635.1     28.259     27.192      1.067   209319 of 209319 100.0 %
   clean        12402.9 -  24123.7     34.483     27.379      7.104   209319 of 209319 100.0 %
   workload     12468.0 -  32123.6     38.848     27.378     11.470   209319 of 209319 100.0 %
   clean / full standard-cell power  61.9 % (at most 45 %): FAIL

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - before
     - after
     - layout
   * - clean / full, routed, extracted wires
     - 64.3%
     - 61.9%
     - first routed layout, then ``build/pw``
   * - clean standard-cell power
     - 8.054 mW
     - 7.104 mW
     - same
   * - full-load standard-cell power
     - 12.536 mW
     - 11.470 mW
     - same
   * - idle / full
     - 9.2%
     - 9.3%
     - same
   * - clean / full, placement wires
     - 62.1%
     - 60.3%
     - ``build/power/place``, then ``build/pw`` first pass
   * - clock-tree power, sign-off, full load
     - 2.551 mW
     - 2.023 mW
     - sign-off of 3d34570 (commit e9d4088), then ``build/signoff/tfec_slice/report.json``

Unchecked. The 64.3% baseline is the first routed layout, built before the clock-tree change of
c27d566. No routed build separates the gain of the gating from the gain of the clock-tree change.
The result still fails the 45% limit. The power runs have no cell delays, so glitch power is not
counted. The SRAM power comes from the typical-only fakeram Liberty ("Trochus-FEC slice:
implementation flow", section "Power").

RTL freeze layout
-----------------

The layout of commit 3a01919 in ``build/flow`` passed the whole sign-off (commit 1238c4b). 28
checks passed in both modes at SS, TT and FF. The sign-off read the DEF, GDS and synthesised
netlist whose sha256 figures ``build/flow`` still holds (117cdb31…, e2e9f79d…, 5a2953ee…).
Commit 4f34c57 moved the synthesis script and rewrote ``build/flow/synth`` with a byte-identical
netlist, so no layout stage ran again.

Quoted from ``build/signoff/tfec_slice/report.json`` and ``build/flow/clocks/SS.rpt``.

::

   "verdict": "PASS",
   "text": "0.069997 ns (at least 0), u_dintl.dr_first$_DFF_P_/QN to u_osyn.zero[10]$_DFF_P_/D"
   "text": "0.001083 ns (at least 0), u_ochien.g_qbank[1].g_qrow[2].q[3]$_DFF_P_/QN to u_ochien.om_q[85]$_DFF_P_/SI"
   "text": "56.832 ps (at most 60), u_dintl.g_macro[0].u_rdsel.sel[0]$_DFF_P_/CLK; 0 of 7506 pins over"
   core_clk registers  7436  insertion min 209.6 mean 215.2 max 227.0 ps  skew 17.4 ps
   hold buffers 55

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - figure
     - value
     - source
   * - setup WNS, func, SS (sign-off)
     - +70.0 ps
     - ``build/signoff/tfec_slice/report.json``
   * - setup WNS, final stage (layout tool)
     - +61.07 ps
     - ``build/flow/final/final.log``
   * - hold WNS, func, FF and SS (sign-off)
     - +1.1 ps, +15.9 ps
     - ``build/signoff/tfec_slice/report.json``
   * - clock slew at a register pin, TT, limit 60 ps
     - 56.832 ps
     - ``build/signoff/tfec_slice/report.json``
   * - register skew at SS, TT, FF
     - 17.4, 14.9, 16.3 ps
     - ``build/flow/clocks/*.rpt``
   * - first-route overflow, final overflow
     - 149 tracks on 147 gcell edges, 0
     - ``build/flow/route/route.log``
   * - detailed-route markers, first and last iteration
     - 3,625, 0
     - ``build/flow/route/route.log``
   * - placed cells at placement, routed
     - 54,551, 55,171
     - ``build/flow/reports/summary.rpt``, ``build/flow/layout/layout.rpt``
   * - clean / full standard-cell power
     - 61.9%
     - ``build/power/final/power.rpt``

Unchecked. The DRC deck ran on 111 of the die's 551 windows. 47,446 markers in 13 rules that stock
blocks also break were not judged. The kit has no antenna rules and no LVS deck, so LVS traced
metal to pins without device extraction. Equivalence compared only with ``scan_en`` = 0, and 1 of
24,969 compare points rests on 20,000 random cycles. Paths through the SRAM macros are estimates,
because their timing views are typical only. Clean-line power misses its 45% limit. The
sign-off's power items check annotation, total power and clock periods, not that ratio.

Clock-tree skew bound 25 ps
---------------------------

Cause. A looser clock-tree skew bound was tried as a clean-line power measure (commit 92b6397).
With it the tree builder placed 275 clock buffers instead of 477.

Change. ``build/pw3`` rebuilt the freeze RTL with ``FLOW_CTS_MAX_SKEW=25`` in place of 20. Its
placement is the freeze placement (the same sha256 f09749fc… in ``build/pw3/place/place.log``).
The change was not adopted. The design review records that one register clock pin then breaks the
60 ps clock-slew limit at TT ("Trochus-FEC slice: design review", section "Project reviews",
PR-4).

Quoted from ``build/pw3/make.log``, ``build/pw3/cts/cts.log`` and
``build/pw3/power_final/power.rpt``.

::

     FLOW_CTS_MAX_SKEW=25 FLOW_CTS_MAX_SLEW=55 FLOW_CTS_BRANCH_WINDOW=15 \
   [INFO CTS-0018]     Created 263 clock buffers.
   [INFO CTS-0901]  Latency 186.4 - 199.4 ps, skew 13.1 ps, largest slew at a register 70.1 ps, wire 12384 um
   [INFO DPL-9534] Registers went too far for their clock tree (slew 70.1 to 70.1 ps, skew +1.5 ps). The cells move anew, and registers go less far.
   clean / full standard-cell power  61.4 % (at most 45 %): FAIL

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - ``build/flow`` (20 ps)
     - ``build/pw3`` (25 ps)
     - source
   * - clock-tree buffers (CTS-0018)
     - 477 (461 + 16)
     - 275 (263 + 12)
     - ``cts/cts.log``
   * - largest slew at a register, tree builder, SS
     - 51.2 ps
     - 70.1 ps
     - ``cts/cts.log``
   * - register skew at SS, TT, FF
     - 17.4, 14.9, 16.3 ps
     - 15.5, 19.7, 23.5 ps
     - ``clocks/*.rpt``
   * - hold buffers
     - 55
     - 100
     - ``clocks/SS.rpt``
   * - setup WNS, final stage (lt)
     - +61.07 ps
     - +57.54 ps
     - ``final/final.log``
   * - clean standard-cell power
     - 7.104 mW
     - 6.984 mW
     - ``power_final/power.rpt``
   * - clean / full standard-cell power
     - 61.9%
     - 61.4%
     - ``power_final/power.rpt``

Unchecked. No sign-off ran on ``build/pw3``, and no GDS was written. The clock slew at TT and the
pin that breaks 60 ps are not in any build log. The design review is the only source of that
miss.

Placement without its own timing repair
---------------------------------------

Cause. The global placer repairs the design during timing-driven placement. In the freeze layout
that repair adds 301.46 um2 (+4.61%) of cells (GPL-1013 in ``build/flow/gpl/gpl.log``). The
attempt ran timing-driven global placement without that repair, as a clean-line power measure
(commit 92b6397).

Result. No gain. The placement repair added the same 2,300 buffers back ("Trochus-FEC slice:
design review", section "Project reviews", PR-4, and commit 92b6397). The change was not adopted.

Unchecked. No build folder holds this run and no report of it survives, so no line is quoted. Its
timing, routing and power figures are not recorded. The design review puts the floor of clean-line
power at about 52% of full load for this architecture. The clock tree, the syndromes of every bit
and the line-rate data registers draw that share at any error rate. The review concludes that the
45% target needs fewer line-rate register stages in the RTL.

Clean-line power attribution
----------------------------

Purpose. Find where clean-line power goes before any RTL change after freeze. The layout of commit
494ab7c was rebuilt from a clean folder (synthesised netlist, 55,171 placed cells and routed result
equal to the freeze's; setup +61.07 ps and hold +2.26 ps in the final stage's log). ``make power``
with ``POWER_KEEP_VCD=1`` gave idle 1.067, clean 7.104 and full 11.470 mW, clean 61.94% of full,
as at the freeze. ``scripts/power_attribution.py`` splits the clean and full runs by unit and
class; the excerpt is ``runs/power-attribution-494ab7c.txt``.

Result, clean line (mW):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - class
     - clean
     - full
     - note
   * - flops (internal and output switching)
     - 2.480
     - 3.533
     - 1,034 of 7,506 flops clocked in an average clean cycle
   * - logic
     - 1.984
     - 4.131
     - syndrome networks 0.98 clean
   * - repair buffers
     - 0.954
     - 1.736
     - deinterleaver SRAM write data 0.32, its other buses 0.24
   * - clock tree and clock gates
     - 1.650
     - 2.039
     - trunk 0.358; ``u_ochien`` 0.235 while idle
   * - leakage, all threshold voltages
     - 0.035
     - 0.029
     - TT; RVT 0.005, LVT 0.006, SLVT 0.024

Flops clocked in an average clean cycle against the least the data flow needs (bits that must be
stored per cycle, from the register-group tables of each unit): ``u_ibuf`` 291 / 193,
``u_osyn`` 154 / 153, ``u_dintl`` 133 / 113, ``u_isyn`` 128 / 122 (90 with one realignment shared
with ``u_ibuf``), ``u_obuf`` 107 / 56, ``u_out`` 101 / 62, ``u_front`` 70 / 59. The seven line-rate
units clock 984 a cycle; the data flow needs about 758. At about 1.7 uW per flop clocked each cycle
(clock pin, leaf buffers and gate), the difference is worth about 0.38 mW.

Diagnosis. The line-rate units and the clock trunk draw 6.4 of the 7.1 mW, the same clean as at
full load. The error-dependent increment is 4.37 mW, nearly all in ``u_ichien``, ``u_ikes``,
``u_ochien`` and ``u_oera``. Leakage at TT is 0.5% of clean power, so threshold-voltage recovery
can move the ratio by at most that. The plan ("Trochus-FEC slice: specification and plan",
section "Power plan after RTL freeze") lists the measures and their estimated savings: about
0.9 mW, which leaves clean near 58% of full.

Clean-line power, attempt 1: leakage recovery
----------------------------------------------

Cause. The attribution puts standard-cell leakage at 0.035 mW at TT, most of it in SLVT and LVT
cells that synthesis and repair chose on paths that now have +61 ps of setup slack in the layout
tool (+70 ps at sign-off).

Fix. The ECO stage swaps LVT and SLVT cells to RVT, most slack first, and keeps a swap only while
SS setup stays at 25 ps and FF hold at its value (``flow/leakage.tcl``, commit 482cb7d). The
freeze's routed layout went through the stage in a private build ``/var/cache/tfec/b_leak``.

Result. 6,728 of 8,718 candidate cells moved to RVT; 684 clock-tree cells and gates stayed. Flow
setup +61.07 to +25.07 ps at SS, hold +2.26 ps at FF unchanged. Standard-cell leakage at SS 0.204 to
0.140 mW, at TT 0.035 to 0.022 mW. Power (``runs/power-attempts.txt``): clean 7.104 to 7.042 mW,
full 11.470 to 11.371 mW, clean/full 61.94% to 61.93%. The RVT cells also switch with less internal
power, so the whole slice gained 0.06 mW clean, but the ratio does not move: leakage is 0.5% of
clean power at TT. ``repair_timing -recover_power`` after the swaps gained nothing and stays out.
Adopted for its leakage at SS.

Clean-line power, attempt 2: clock network
------------------------------------------

Cause. On a clean line ``u_ochien``, ``u_ichien``, ``u_okes``, ``u_oera`` and ``u_ikes`` are idle,
yet the tree toggled down to their 130 register clock gates: 0.32 mW of clock class, 0.235 mW of it
in ``u_ochien``.

Fix. A root clock gate per unit, above its register gates (commit d2399f8): reset OR every enable
of the gates below OR the unit's pulse flops and free inputs (design review PF-1 to PF-4).
Assertions in each unit check that every register-gate enable implies the root enable; each fired
on a root enable with one term removed.

Result, commit 482cb7d (private build ``/var/cache/tfec/wt_p1``): clock class clean 1.650 to
1.444 mW (``u_ochien`` 0.235 to 0.001, ``u_ichien`` 0.044 to 0.007, trunk 0.358 to 0.290 mW).
Clean 7.042 to 6.856 mW, full 11.371 to 11.434 mW, clean/full 61.93% to 59.96%, idle 9.25% to
7.07%. Full load rose by 0.06 mW: the busy units pay the extra gate level, and the netlist was
synthesised again. Adopted.

SRAM clock gates (P2), on the freeze RTL in a private build (``/var/cache/tfec/wt_sram``, not
committed): a clock gate per macro enabled by its chip enable, hung on the tree where the macro pin
stays 45 to 65 ps ahead of the registers' mean at SS. The nine SRAM branches fell from 0.171 to
0.057 mW clean (access shares 0.16 to 0.32). The tree builder then built 597 buffers instead of 477
on the new placement (+0.30 mW), hold buffers rose from 55 to 114, and standard-cell power came to
1.194 / 7.364 / 11.905 mW (idle / clean / full), clean/full 61.85%. Sign-off timing passed (setup
+79.3 ps at SS, hold +2.0 ps at FF). Not adopted: the branch saving (0.11 mW) is smaller than the
tree's spread between placements, and the gate needs ``scan_mode`` as its test enable and no reset
in its enable, two exceptions to the clock-gate rules of the specification.

Clean-line power, attempt 3: line-rate data path
------------------------------------------------

Cause. The seven line-rate units clocked 984 flops a cycle against about 758 that the data flow
needs, and several wide buses toggled into registers that did not take them.

Fix. Commits e2771dd (front end, inner syndromes, inner buffer) and 5bdc451 (deinterleaver, outer
buffer, output): one word realignment shared by ``u_isyn`` and ``u_ibuf``; the closing multiplier
fed only at a word's end; per-word and per-codeword fields on gates of their own events; staging,
beat-slot and window registers see their data only when they take it; the output loads only the
accumulator slots in use; the outer buffer's read select held from the read issue. Every port of
the changed units was traced each cycle in all twelve bench runs and equals the freeze's.

Result, commit e7c7192 (private build ``/var/cache/tfec/wt_p3``): flops clocked in an average
clean cycle 1,034 to 926; placed cells 55,379 to 56,809. Clean 6.856 to 6.369 mW, full 11.434 to
10.973 mW, clean/full 59.96% to 58.04%, idle 8.26%. Flow setup +25.01 ps at SS, hold +2.08 ps at
FF; no overflow. Not done: ``u_ibuf`` without its ``w1`` stage (paths 164 to 197 ps short at
synthesis), ``u_obuf`` read from the held macro output (its write deferral has no bound without
changing the ports' timing), ``u_osyn`` two beats a step (not tried).

Unchecked. The three builds are private; their sign-off is the final layout's.

Clock slew at the channel registers
-----------------------------------

Cause. The whole sign-off on commit f9df269 (layout of the power work) failed one check: clock
slew at TT, 74.2 ps against 60 ps at ``u_dintl.g_macro[1].u_rdsel.sel[0]``, 16 pins over. The
gate of the read-select and per-codeword fields (``u_dintl`` ``u_cg_sel``) now clocks registers in
two channels; the tree builder put their leaf at the top of channel 0, 78 um from most of them.
Every other check passed (28 of 29 judged, faults 9 of 9; ``build/signoff/tfec_slice`` of that
run, copied to ``/var/cache/tfec/report_f9df269.json``).

Fix 1 (commit d56c43c). A leaf whose register clock pins exceed the tree's 55 ps bound at SS moves
to the centre of its registers. Sign-off still read 73.9 ps: the centre lay in the channel, a
placement region, and the legaliser put the buffer back at the channel's top (``cts.def``).

Fix 2 (commit acae0d6). Where most of the leaf's registers lie in a placement region, the buffer
goes inside it and joins its group. The leaf now stands at (59.3, 8.6) um among its registers; the
worst register clock pin has 45.4 ps of slew at TT (layout tool, extracted). Register skew at SS is
32.3 ps (limit 40), mean insertion 271.8 ps, 663 hold buffers.

Release 1.0 run
---------------

Purpose. The release run of commit 55c8a42. A clean clone in ``/var/cache/tfec/release`` ran
``make signoff`` (71 minutes), then ``signoff run signoff/tfec_slice.toml --release --out
build/signoff/release`` on the same build.

Result.

- ``make signoff`` rebuilt synthesis to GDS, the views (each read back, the unmatched-SDC case
  failing as it must) and the clock reports. Its DEF, SPEF and netlist equal those of
  ``build/flow`` at commit acae0d6 byte for byte.
- Whole sign-off: **SIGNOFF PASS**, 29 checks passed; lock, frozen, antenna, rebuilt and levels not
  applicable (the clone has no locked copy beside it to compare, the configuration freezes nothing,
  the kit has no antenna rules, no view is listed, no hardened block). Excerpt:
  ``runs/signoff-summary.txt``.
- The project's own checks: floorplan and scan targets 8 of 8, reset simulation (RTL and routed
  netlist, 0 unknown; the fault caught), scan flush 16 of 16 chains, gated flops 99.3%. Power:
  idle 7.67%, clean 58.11% of full: the clean-line ratio fails its 45% limit, so ``make signoff``
  ended non-zero, as it must while that row stands in ``signoff/pending``.
- Release run: **SIGNOFF PASS**, 29 checks passed, record 20 of 20 figures within 2% of
  ``runs/signoff.csv``; the same checks not applicable. Excerpt:
  ``runs/signoff-release-55c8a42.txt``.

Figures (release run): setup +27.7 ps (func, SS), hold +3.1 ps (FF), clock slew 49.3 ps at TT,
56,477 placed cells, wire 444,027 um, 0 router markers, IR drop within its limit, faults 9 of 9,
mutants and coverage at their bars.

Unchecked. The clean-line power target is not met; the slice is not signed off at that target.

Power down to causes
--------------------

Purpose. Split the clean-line power of release 1.0 (routed layout of commit acae0d6) down to
causes before the release 1.1 plan. ``scripts/power_causes.py`` reads the power folder of the
routed layout with its dumps and the flow's databases; the excerpt is
``runs/power-causes-acae0d6.txt``.

Result, clean / full (mW) of 6.336 / 10.904:

- Hold buffers: 663 cells, 0.044 / 0.044. 250 sit on the write data of ``u_obuf_ram0``, whose
  clock led the slot registers by only 17 to 19 ps at FF; 361 on scan inputs.
- Repair buffers: 5,098 cells, 0.997 / 1.764. The write data of ``u_dintl`` macros 3 to 5 take
  0.296 mW on 719 nets (83 mm of wire); macros 0 to 2 take none. The ``dr_sym`` bus to ``u_osyn``
  takes 0.106.
- Clock: 0.733 mW toggles every cycle (48 trunk buffers 0.353, nine SRAM clock buffers 0.196,
  leaves above the gates 0.139, the gates' clock pins 0.044); 0.632 / 1.186 below the gates.
  Of the 2,625 um of ungated clock wire, 24% serves gates open in under 10% of clean cycles.
- Flops: 929.5 of 7,480 clocked in an average clean cycle, 0.990 mW of their 2.106 mW in the
  clock pins. ``u_ibuf`` clocks 249.9 a cycle.
- SRAM accesses: 2.070 a cycle, 0.478 of them writes, the same in both runs.

The specification's "Power plan of release 1.1" derives from these the bits each unit must
register (571 a cycle) and the floor.

Release 1.1 attempts
--------------------

Each measure was built alone from the flow of release 1.0 (4 threads) and measured on its routed
layout with its parasitics. Per-unit and per-class tables: ``runs/power-attempts-1.1.txt``.
Clean / full (mW) and ratio, against 6.336 / 10.904 (58.11%):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 10 32

   * - measure
     - clean
     - full
     - ratio
     - result
   * - R3, ``u_ibuf`` line-rate registers
     - 6.067
     - 10.601
     - 57.23%
     - adopted; flops clocked 929.5 to 863.2 a cycle
   * - R1, ``u_dintl`` write assembly in the channels
     - 6.113
     - 10.726
     - 56.99%
     - adopted; SRAM-input nets 0.331 to 0.078, branch buses 0.257 to 0.403
   * - R2, clock tree
     - 6.182
     - 10.733
     - 57.60%
     - adopted; clock 1.359 to 1.288, skew at SS 32.3 to 20.2 ps
   * - R4, ``u_osyn`` two beats a step
     - 6.279
     - 10.792
     - 58.18%
     - not adopted; worse at placement (+0.052), logic +0.065, repair +0.042

R3. ``u_ibuf`` dropped its ``pack`` copy and the spare row tail, and two window registers taken
in turn feed one 80-to-40 shift; per-window fields are clocked only when they change. The
outputs and SRAM enables equal those of release 1.0 cycle for cycle in 14 unit runs. Placement
slack at SS 71.9 ps (83.7 before), the worst path in ``u_ichien``.

R1. Each pair's six chunk registers sit in its channel and drive the macros' write data. The new
40-bit branches, 180 um to pair 2, cost about 0.15 mW of buffers, so the saving is 0.22 mW of the
0.33 planned. Hold buffers 663 to 194. Timing-driven placement leaves about 720 buffers on the
register-to-pin nets (0.041 mW), which are not needed for slew.

R2. A tree buffer whose only load is a clock gate moves below the gate (20 moved), ungated
register chains join, and each SRAM clock gets a buffer beside its pin. Hold buffers 663 to 557:
none on SRAM inputs, 138 more on scan paths between root-gated units, which the derates on the
clock path split at the root leave a few ps short. Moving gates to their drivers would save at
most 0.044 mW, so it was not built.

R4. An 80-bit pair register loaded on even beats from ``u_dintl``'s next beat, and an
eight-symbol step. Flops clocked in ``u_osyn`` fell from 153.7 to 117.0 a cycle, but the pair
register's D pins see both beats every cycle and the doubled network added wire and repair
buffers: ``u_osyn`` 0.950 to 0.983 mW. A 40-bit hold with the live odd beat was estimated at
+0.166 mW of logic for 0.156 mW of flops and not built. ``u_isyn`` was not built: a word is 51
windows, so pairs break at every word end.

Leakage swap margin
-------------------

Purpose. Finding of the release 1.0 review: the leakage swaps took setup slack at SS from +70.0
to +27.7 ps at sign-off for 0.01 points of the ratio. ``make leakage`` (``flow/leakage_report.tcl``)
reports standard-cell leakage by threshold class at SS, TT and FF. The swap step ran on the routed
database of acae0d6 (before its swaps) at each stop margin.

=========  =======  ==============  ========  ========  ========
margin ps  swapped  SS setup (lt)   SS mW     TT mW     FF mW
=========  =======  ==============  ========  ========  ========
none       0        72.92           0.18030   0.02183   0.01421
80         3,601    72.93           0.14516   0.01671   0.01113
70         3,672    70.01           0.14419   0.01656   0.01103
55         4,043    55.01           0.13873   0.01568   0.01047
40         4,347    40.03           0.13454   0.01505   0.01009
25         4,589    25.05           0.13068   0.01445   0.00972
10         4,760    10.02           0.12641   0.01377   0.00929
=========  =======  ==============  ========  ========  ========

Result. Swaps that cost no slack save 0.035 of the 0.050 mW that a 25 ps stop saves at SS. The
kit's FF corner is cold (0.77 V, 0 C), so SS carries the leakage. The flow now stops at 70 ps.
Hold at FF is 4.25 ps at every margin (lt).

Release 1.1 integration
-----------------------

Purpose. R1, R2 and R3 together, with the leakage swaps stopping at 70 ps, in ``build/flow`` at
commit eab2f68 (8 threads, 8 minutes from synthesis to the clock reports).

Result, clean / full (mW): 6.022 / 10.607, 56.78% (release 1.0: 6.336 / 10.904, 58.11%); idle
0.848 mW, 8.0%. By class, clean: flops 2.018 (860.4 flops clocked a cycle), logic 1.796, repair
buffers 0.858, clock 1.326, leakage 0.024. Excerpt of the causes: ``runs/power-causes-eab2f68.txt``.

Diagnosis. The measures alone saved 0.65 mW; together 0.31 mW. The new channel registers put 18
clock gates in the south row's channels, so the ungated tree reaches them: leaves driving gates
0.107 to 0.207 mW, clock trunk 0.273 to 0.322 mW. Their write-data feed costs 0.27 mW of branch
buffers ("other, within u_dintl" in the causes excerpt).

Sign-off (whole run, ``build/signoff/tfec_slice``): every check passed but the record, whose
figures the power work moved (setup +57.7 ps against +27.7, wire 390,140 um against 444,027,
excepted endpoints 4,684 against 3,304); ``--record`` renewed ``runs/signoff.csv``.

Hold at FF is +1.3 ps at sign-off, with 325 hold buffers.

Pair-level clock gate
---------------------

Cause. The integration's 18 chunk-register gates in the channels hang on the ungated tree.

Change. One gate for each pair above its six chunk gates, so that the ungated tree reaches three
gates in the channels (``/var/cache/tfec/b_dintl``, not committed).

Result, against the integration: clean 6.022 to 5.948 mW, full 10.607 to 10.425 mW, 57.06%;
clock 1.326 to 1.242, ``u_dintl`` 1.299 to 1.233. Full load fell by 0.182 mW, 0.149 of it in
repair buffers of the error path that the change does not touch. Not adopted: the ratio rose by
0.28 points.

Release 1.1 run
---------------

Purpose. The release run of commit 801ef89. A clean clone beside the locked copy, in
``/work/rel11``, ran ``make signoff`` (90 minutes; its last 30 beside the release run and a CI
run), then ``signoff run signoff/tfec_slice.toml --release --out build/signoff/release`` on the
same build.

Result.

- ``make signoff`` rebuilt synthesis to GDS (about 10 minutes), the views (each read back) and the
  clock reports. Its synthesised netlist, DEF, SPEF and routed netlist equal those of
  ``build/flow`` at commit eab2f68 byte for byte.
- Whole sign-off: **SIGNOFF PASS**, 30 checks passed, the lock check among them (3 of 3: the
  locked files compared); frozen, antenna, rebuilt and levels not applicable. Faults 9 of 9,
  record 20 of 20. Excerpt: ``runs/signoff-summary.txt``.
- The project's own checks: floorplan and scan targets 8 of 8, reset simulation (RTL and routed
  netlist, 0 unknown; the fault caught), scan flush 16 of 16 chains, gated flops 99.3%. Power:
  idle 8.00%, clean 56.78% of full: the clean-line ratio fails its 45% limit, so ``make signoff``
  ended non-zero, as it must while that row stands in ``signoff/pending``.
- Release run (55 minutes): **SIGNOFF PASS**, 30 checks passed, record 20 of 20 figures within 2%
  of ``runs/signoff.csv``; the same checks not applicable. Excerpt:
  ``runs/signoff-release-801ef89.txt``.

Figures (whole sign-off): setup +57.7 ps (func, SS), hold +1.3 ps (FF) and +17.3 ps (SS), clock
slew 44.6 ps at TT, port skew 9.0 ps, 55,917 placed cells, 50,555 synthesised, wire 390,144 um,
0 router markers, IR drop 1.64%, coverage 99.7% of lines and 97.2% of branches, mutants 96.7% and
95.0%.

CI. ``.ci/run`` on a clean clone of 801ef89 with an empty HOME passed its 7 stages in 1,819 s
(30.3 minutes), run beside the release run and the power runs of ``make signoff``; alone, after the
release run, a second clean clone passed in 1,373 s (22.9 minutes), 2.9 minutes over the 20 it aims at.

Unchecked. The clean-line power target is not met; the slice is not signed off at that target.

Surviving mutants of release 1.1
--------------------------------

Purpose. Answer the two survivors of sign-off's mutant check on the RTL of release 1.1 (commit
801ef89) with a proof or a killing test (design review, "Surviving mutants"). Patches in
``tests/mutants``; builds in ``build/mutant_proofs`` and ``build/ichien_reset`` of a clone of
68a5dd9.

Command. ``make mutant-proofs THREADS=4``: the equivalence checker, mode reset, one tick of ``rst`` before
the run, ``scan_en`` and ``scan_mode`` at 0, ``budget_wall_s`` 1,800, on the scope of ``u_ibuf``
and ``u_dintl`` joined as in the slice (25,575 Yosys cells, 7 SRAMs compared at their pins).

Result (211 s in all).

- x resolution, the design with x as 0 against x as 1, registers paired: EQUIVALENT, exit 0, 2 s.
- ``u_dintl`` ``chunk_take`` stuck at 1 in ``chunk_take & ib_first``: EQUIVALENT, exit 0, 6,057
  points (193 outputs, 1,867 macro pins), 184 s.
- Bad input: the restart term of ``wr_rem_next`` stuck at 1, which bench run records catches:
  NOT-EQUIVALENT, exit 1, 6 s; first difference at a write-data pin of ``u_dintl``'s first SRAM,
  frame 88.

``u_ichien`` ``v3`` reset value inverted: ``bash tests/unit/run_ichien_reset.sh``, 66 s. The RTL
passes 288 resets of 1 to 8 cycles from 8 cycles before to 8 cycles after a search's last cycle;
the mutant fails 8, each a reset of 1 to 4 cycles that releases the dropped word's record.

Attempts that did not prove. The whole slice with ``chunk_take`` stuck at 1 (332,069 Yosys cells,
reset 4 ticks of ``rst_n``, 900 s budget): INCONCLUSIVE, exit 2, after 828 s. The scope of
``u_ichien`` and ``u_ibuf`` with ``v3`` inverted (``tools/mutant_proofs.py --proofs
ichien_v3_reset``, 1,800 s budget, ``build/mutant_proofs_ichien``): NOT-EQUIVALENT, exit 1,
481 s, at ``ib_flag_valid`` in frame 8; its free inputs can take a slot to pending within two
cycles of a reset, which the slice's front end cannot.

Unchecked. No proof covers ``v3`` at the slice's ports.

Figures not recorded
====================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - figures that no log, report or commit message gives
   * - 3005e49
     - TNS, hold, global-route overflow, router markers and cell area, outside the unattributed
       excerpt of commit e9d4088. Placed counts at CHIEN_P other than 48.
   * - 3d34570
     - TNS. The layout tool's logs. Clock-tree buffer count.
   * - ``build/alt``
     - Purpose. Placement repair, routing, hold and power figures.
   * - ``build/pw``, first pass
     - Timing, routing and placed-cell figures. Its placed DEF.
   * - ``build/pw2``
     - Purpose. Placed-cell count, clock reports, GDS, sign-off.
   * - ``build/skew``
     - Power. Clock slew at TT. GDS and sign-off.
   * - ``build/pw3``
     - Clock slew at TT and the failing pin. GDS and sign-off.
   * - 92b6397 attempt
     - Every figure except "no gain" and the 2,300 buffers.

Discrepancies between sources
=============================

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - one source
     - other source
   * - synthesised cells of the freeze
     - 50,196 (``build/flow/synth/synth.log``, commit d23e74e)
     - 50,187 (sign-off figure ``synth_cells``, "Trochus-FEC decoder slice", section "Targets and
       results")
   * - placed cells of the freeze
     - 54,551 at placement (``build/flow/reports/summary.rpt``, commit d23e74e)
     - 55,171 routed (``build/flow/layout/layout.rpt``, sign-off)
   * - cells outside the units, clean
     - 2.498 mW (``build/power/final/power.rpt``)
     - 2.4 mW (design review, PR-4)
   * - setup WNS of the freeze
     - +61.07 ps, layout tool (``build/flow/final/final.log``)
     - +70.0 ps, sign-off at SS (``build/signoff/tfec_slice/report.json``)
   * - placement excerpt of commit e9d4088
     - labelled commit 3d34570
     - outline 288.252 x 181.710 um and 56,120 cells, the count of commit 3005e49
