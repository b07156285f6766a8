==========================================
Trochus-FEC slice: power report
==========================================

Standard-cell power of the routed slice at idle, on a clean line and at full load, for chip
integration. The limits are those of the specification, section "Power".

.. contents::
   :local:

Method
======

- Layout: the routed netlist of commit eab2f68, release 1.1 (``build/flow/final``), with the
  parasitics that the final stage extracts (``tfec_slice.spef``). Release 1.0 (layout of commit
  acae0d6) is given beside it; the method is the same.
- Corner: TT (0.7 V, 25 C), the kit's NLDM Liberty for every threshold voltage; SRAM macros from
  their typical-only Liberty.
- Activity: the slice bench (``tests/power/tfec_power_tb.sv`` around ``tb/tfec_tb.sv``) runs on
  the gate-level netlist in Verilator without cell delays and dumps every net. Glitch power is
  therefore not counted.
- Runs and windows (each run prints its window as ``FIGURE power_from_ns`` and
  ``power_to_ns``):

  ==========  ==============================================  ===================
  run         load                                            window ns
  ==========  ==============================================  ===================
  idle        port enabled, random line data, no block start  870.0 to 6,635.1
  clean       pre-FEC BER 1e-6, port enabled, locked           12,402.9 to 24,123.7
  full        random errors at BER 1.5e-3 (``workload``)       12,468.0 to 32,123.6
  ==========  ==============================================  ===================

- Power: ``report_power`` of the layout tool over each window
  (``flow/power.tcl``); standard-cell power is the total less the macros'.
- Gated-flop share: flip-flops whose clock passes a clock gate, over all flip-flops of the routed
  netlist (``scripts/gated_flops.py``).
- Commands: ``make power POWER_DEF=build/flow/final/tfec_slice.def
  POWER_SPEF=build/flow/final/tfec_slice.spef`` and ``make gated
  GATED_NETLIST=build/flow/final/tfec_slice.v``; ``make power-attribution`` splits the runs by
  class, and ``make power-causes`` down to causes (both need ``POWER_KEEP_VCD=1``).

Results
=======

==========================================  ==========  ==========  ============  ==========
figure                                      1.1         1.0         limit         verdict
==========================================  ==========  ==========  ============  ==========
idle, standard cells                        0.848 mW    0.836 mW    -             -
clean line, standard cells                  6.022 mW    6.336 mW    -             -
full load, standard cells                   10.607 mW   10.904 mW   -             -
idle / full                                 8.0%        7.7%        at most 15%   met
clean / full                                56.8%       58.1%       at most 45%   **missed**
flops behind a clock gate                   99.3%       99.3%       at least 90%  met
annotated pins, least of the three runs     100.0%      100.0%      at least 95%  met
==========================================  ==========  ==========  ============  ==========

- The clean-line ratio misses its limit. Release 1.0 read 58.1%; release 1.1 reads 56.8% after
  three measures at the causes of 1.0 ("Trochus-FEC slice: layout runs", records "Release 1.1
  attempts" and "Release 1.1 integration"). The floor recomputed from release 1.1's own
  attribution is 4.17 mW clean, 47.6% of full: the registers the function must clock, the
  syndrome networks, the clock to the gates and the streams that cross the floorplan
  ("Trochus-FEC slice: specification and plan", section "Power plan of release 1.1").
- Gated-flop share: 7,663 of 7,717 flip-flops (``make gated`` on the routed netlist). The 54
  others clock every cycle: 31 in the ring node, 13 in the registers, 6 in the front end and the
  four reset-synchroniser flops.

Per unit
========

Standard-cell power by unit in release 1.1 (mW). Cells outside the units (clock trunk, repair and
port buffers) stand as "(top)".

================  =======  =======  =======  ===========
unit              idle     clean    full     clean/full
================  =======  =======  =======  ===========
(top)             0.726    2.037    3.435    59.3%
``u_ichien``      0.005    0.011    2.278    0.5%
``u_ibuf``        0.014    0.782    0.846    92.5%
``u_osyn``        0.001    0.819    0.821    99.7%
``u_isyn``        0.003    0.817    0.818    99.8%
``u_dintl``       0.020    0.492    0.492    99.9%
``u_obuf``        0.008    0.468    0.468    99.9%
``u_ochien``      0.005    0.005    0.427    1.1%
``u_out``         0.009    0.316    0.321    98.3%
``u_ikes``        0.002    0.002    0.305    0.8%
``u_front``       0.021    0.174    0.174    100.0%
``u_oera``        0.001    0.056    0.127    43.6%
``u_okes``        0.002    0.004    0.054    8.0%
``u_regs``        0.019    0.027    0.027    98.4%
``u_ring``        0.009    0.009    0.009    100.4%
``u_rst_core``    0.003    0.003    0.003    100.0%
``u_rst_ring``    0.000    0.000    0.000    100.0%
================  =======  =======  =======  ===========

By class
========

Clean line and full load by class (mW), from ``make power-attribution``:

======================================  ========  =========  ==========  ==========
class                                   clean     full       clean 1.0   full 1.0
======================================  ========  =========  ==========  ==========
flops (internal and output switching)   2.018     3.094      2.104       3.167
logic                                   1.796     3.901      1.822       4.011
repair, tree-side and hold buffers      0.858     1.709      1.032       1.796
clock tree and clock gates              1.326     1.881      1.359       1.912
leakage, RVT / LVT / SLVT               0.024     0.022      0.020       0.018
all                                     6.022     10.607     6.336       10.904
======================================  ========  =========  ==========  ==========

On a clean line 860.4 of the 7,717 flip-flops are clocked in an average cycle, against 929.5 of
7,480 in release 1.0. SRAM accesses are 2.070 a cycle (0.478 writes) in both releases.

SRAM macros
===========

The macros' power comes from their typical-only Liberty and is an estimate: 27.19 mW idle, 27.38 mW on a clean line and at full load. It is not
part of the standard-cell figures or their ratios. For the grid, the specification takes 2.0 mW
for each 256x256 macro and 1.2 mW for each 64x256.
