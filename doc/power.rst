==========================================
Trochus-FEC slice: power report
==========================================

Standard-cell power of the routed slice at idle, on a clean line and at full load, for chip
integration. The limits are those of the specification, section "Power".

.. contents::
   :local:

Method
======

- Layout: the routed netlist of commit acae0d6 (``build/flow/final``), with the parasitics that
  the final stage extracts (``tfec_slice.spef``). The release run of commit 55c8a42 rebuilt the same
  layout from a clean clone and gave the same figures.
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
  class.

Results
=======

==========================================  ==========  ============  ==========
figure                                      result      limit         verdict
==========================================  ==========  ============  ==========
idle, standard cells                        0.836 mW    -             -
clean line, standard cells                  6.336 mW    -             -
full load, standard cells                   10.904 mW   -             -
idle / full                                 7.7%        at most 15%   met
clean / full                                58.1%       at most 45%   **missed**
flops behind a clock gate                   99.3%       at least 90%  met
annotated pins, least of the three runs     100.0%      at least 95%  met
==========================================  ==========  ============  ==========

- The clean-line ratio misses its limit. Three attempts after RTL freeze took it from 61.9% to
  58.0%, and the final layout reads 58.1% ("Trochus-FEC slice: layout runs", records "Clean-line
  power, attempt 1" to "attempt 3" and "Clock slew at the channel registers").
  The attribution puts the floor of this architecture near 4.0 mW clean, about 47% of full: the
  syndromes of every bit, the flops the data flow must clock and the SRAM buses run at any error
  rate ("Trochus-FEC slice: specification and plan", section "Power plan after RTL freeze").
- Gated-flop share: 7,426 of 7,480 flip-flops (``make gated`` on the routed netlist). The 54
  others clock every cycle: 31 in the ring node, 13 in the registers, 6 in the front end and the
  four reset-synchroniser flops.

Per unit
========

Standard-cell power by unit (mW). Cells outside the units (clock trunk, repair and port buffers)
stand as "(top)".

================  =======  =======  =======  ===========
unit              idle     clean    full     clean/full
================  =======  =======  =======  ===========
(top)             0.731    2.276    3.738    60.9%
``u_ichien``      0.004    0.010    2.240    0.4%
``u_ibuf``        0.011    0.857    0.882    97.1%
``u_isyn``        0.003    0.831    0.832    99.9%
``u_osyn``        0.002    0.809    0.811    99.7%
``u_dintl``       0.012    0.509    0.509    100.0%
``u_obuf``        0.006    0.444    0.445    99.9%
``u_ochien``      0.003    0.003    0.418    0.8%
``u_out``         0.008    0.317    0.324    97.8%
``u_ikes``        0.001    0.002    0.304    0.7%
``u_front``       0.022    0.176    0.176    100.0%
``u_oera``        0.001    0.058    0.131    44.2%
``u_okes``        0.002    0.005    0.056    9.5%
``u_regs``        0.019    0.028    0.028    98.4%
``u_ring``        0.009    0.009    0.009    100.3%
``u_rst_core``    0.003    0.003    0.003    100.0%
``u_rst_ring``    0.000    0.000    0.000    100.0%
================  =======  =======  =======  ===========

By class
========

Clean line and full load by class (mW), from ``make power-attribution``:

======================================  ========  =========
class                                   clean     full
======================================  ========  =========
flops (internal and output switching)   2.104     3.167
logic                                   1.822     4.011
repair, tree-side and hold buffers      1.032     1.796
clock tree and clock gates              1.359     1.912
leakage, RVT / LVT / SLVT               0.020     0.018
all                                     6.336     10.904
======================================  ========  =========

On a clean line 929.5 of the 7,480 flip-flops are clocked in an average cycle, against 1,034 of
7,506 at RTL freeze.

SRAM macros
===========

The macros' power comes from their typical-only Liberty and is an estimate: 27.19 mW idle, 27.38 mW on a clean line and at full load. It is not
part of the standard-cell figures or their ratios. For the grid, the specification takes 2.0 mW
for each 256x256 macro and 1.2 mW for each 64x256.
