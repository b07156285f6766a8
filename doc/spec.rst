==========================================
Trochus-FEC slice: specification and plan
==========================================

One RS-BCH super-FEC decoder slice, ``tfec_slice``, for one OTU3 line port of an OTN framer,
hardened flat in ASAP7 at 930 ps. The framer has eight line ports and one slice each, so the
slice's area counts eight times.

Companion documents: "Trochus-FEC slice: interface" (ports, line format, decoding rules, lock,
output, ring protocol, registers) and "Trochus-FEC slice: unit interfaces" (the contract between
the units). The design review
is "Trochus-FEC slice: design review".

.. contents::
   :local:

Function
========

- In: 40-bit line stream with valid and block start from the line aligner, no back-pressure.
  An inner word arrives every 51.2 cycles and an outer codeword about every 267.
- Inner decoder: BCH(2047,1959), t = 8, GF(2^11) with x^11 + x^2 + 1. Syndromes take 40 bits a
  cycle; the Chien search covers ``CHIEN_P`` positions a cycle. Words in flight sit in one
  64x256 SRAM. Every uncorrectable word is flagged.
- Deinterleaver: two blocks of 16 outer codewords in six 256x256 SRAMs, symbols dealt round-robin.
  One block is read by codeword while the next is written. 168 inner-word flags (84 a block, in
  flops) become erasure positions.
- Outer decoder: RS(1023,1007), GF(2^10) with x^10 + x^3 + 1, generator roots β^0 to β^15.
  Errors and erasures while 2ν + e ≤ 16, four symbols a cycle. Codewords in flight sit in two
  64x256 SRAMs.
- Out: 40-bit corrected payload with valid, block start and an uncorrectable flag.
- Ring node on the framer's register ring: port enable, correction counters, snapshot.
  Lock-loss and uncorrectable alarms on pins.

Sizing parameter
================

- ``CHIEN_P``: inner Chien positions a cycle. Planned 48, accepted 42 to 64. The line rate holds
  while ceil(2047 / ``CHIEN_P``) ≤ 51 cycles; the top asserts the range at elaboration.
- It is the parameter that moves the cell count (about 200 cells a position as built: the Chien
  unit has 9,678 cells at 42, 10,892 at 48 and 14,026 at 64, synthesised alone).
- Set to 42, the value within 42 to 64 that comes nearest 50,000 placed cells: at 48 the first
  placement held 56,120 cells; 42 removes about 1,200. The search then takes 49 cycles a word,
  within the 51 that the line rate allows.

Pipeline and rates
==================

=============  ==========================================  =====================================
unit           does                                        rate and budget
=============  ==========================================  =====================================
``u_front``    input flops, lock, counters, word framing   40 bits a cycle
``u_isyn``     S1, S3, ..., S15, word realigned to bit 0   word done 2 cycles after its last beat
``u_ikes``     inversionless BM, two cycles an iteration   17 cycles a word
``u_ichien``   ``CHIEN_P`` positions a cycle, 4-stage      ceil(2047/``CHIEN_P``) + 4 cycles
               root recorder, two record sets
``u_ibuf``     row assembly, read-back, correction         one write and one read per 6.4 cycles
``u_dintl``    staging, row writes, read by codeword       4 symbols a cycle out
``u_osyn``     S0 to S15, 4 symbols a cycle                256 cycles a codeword
``u_oera``     erasure locator Γ, 2 multipliers            within the codeword's read
``u_okes``     erasure-aware RiBM, one iteration a cycle   at most 40 cycles
``u_ochien``   4 positions a cycle, Forney, two sets       at most 276 cycles a codeword
``u_obuf``     128 rows x 24 symbols, two macros           one write and one read per 6 cycles
``u_out``      errata, packing, client pins                4028 beats per 4301 cycles
``u_regs``     counters, snapshot, alarms                  -
``u_ring``     ring node (``ring_clk``)                    156.25 MHz
=============  ==========================================  =====================================

- Block period: 4301 cycles. The deinterleaver reads 16 codewords in 16 x 256 = 4096 cycles with
  no gap, a margin of 4.8%. Each outer stage takes at most 276 cycles a codeword and keeps the
  256-cycle cadence; the output copies each errata list at the codeword's start, so a stage that
  runs long adds latency, not loss.
- A word or codeword with all-zero syndromes skips the key equation and Chien stages, which stay
  clock-gated. Its outcome (no correction, flag 0) comes from the syndrome unit.
- Latency from a block's first beat in to its first beat out: about 1.2 block periods.

Clocks and modes
================

==========  ===========  =========  ===========================  ================================
clock       port         period     uncertainty (hold, setup)    notes
==========  ===========  =========  ===========================  ================================
core_clk    core_clk     0.930 ns   8 ps, 28 ps                  OTU3 line rate over 40 bits
ring_clk    ring_clk     6.4 ns     8 ps, 190 ps                 asynchronous to core_clk
==========  ===========  =========  ===========================  ================================

- Modes: ``func`` (scan_en = 0, scan_mode = 0) and ``shift`` (scan_en = 1, scan_mode = 1; both
  clock ports carry 10 ns clocks of the same names).
- Corners: setup at SS (0.63 V, 100 C) with 5% on-chip variation; hold at SS and FF.
- The SRAM views are typical only: 10% derate at every corner.

Resets
======

- ``rst_n``: active low, asynchronous at the pin. One two-flop synchroniser per domain
  (``u_rst_core``, ``u_rst_ring``); the resets then act synchronously, active high.
- Only control and state flops take the reset (about 1,000): state machines, counters, pointers,
  valid bits, record and decision flags, registers. Data flops have none and are qualified by
  valid bits.
- Each domain's synchronised reset is ORed into every clock-gate enable, so reset reaches gated
  flops (design review DR-4).

Crossings
=========

========================  =============  ============================================================
signal                    direction      scheme
========================  =============  ============================================================
port enable               ring to core   level, ``tfec_sync2``
snapshot request          ring to core   toggle, ``tfec_sync2``, edge detected in the core
snapshot done             core to ring   toggle, ``tfec_sync2``, edge detected in the ring node
STATUS bits 0 to 3        core to ring   levels, ``tfec_sync2`` each
core up                   core to ring   level, ``tfec_sync2``. Low from the core reset until the
                                         cycle after the synchronised echo differs from the value
                                         held in the core reset (``ack_seen``). The ring clears CTRL,
                                         SNAP and DEG_THRESH while it sees core up low.
ring's acknowledgement    ring to core   level, ``tfec_sync2``. An echo that changes only in a ring
                                         cycle that clears CTRL, SNAP and DEG_THRESH. The ring reset
                                         sets it to 0, and each clearing cycle outside the ring reset
                                         inverts it.
counter shadows           core to ring   held stable between snapshots; read only while no snapshot is
                                         busy (qualified by the synchronised done toggle)
``rst_n``                 pin            ``tfec_rstsync`` per domain
========================  =============  ============================================================

- The DEG_THRESH load toggle, DEG_THRESH and the degrade state (STATUS bit 4) cross as section
  "Crossings of release 1.2" states.
- Each crossing is bounded in the constraints by ``set_max_delay -ignore_clock_latency`` with
  ``set_false_path -hold``, the four ring-to-core synchronisers that one ring edge can change
  together (the echo, port enable, snapshot request toggle and DEG_THRESH load toggle) at 400 ps.

Scan
====

- Full scan: every flop a scan flop (ASAP7 SDFH, QN only: chains invert).
- 16 chains by clock domain, stitched by location after global placement; none ends on a
  synchroniser's first stage. ``scan_en`` is buffered as a tree.
- ``scan_mode`` bypasses the reset synchronisers and holds the SRAM chip enables low.
- The scan ports stand in the RTL with the outputs tied low; the layout stitches them.
- Clock gates: ``ICGx*_ASAP7_75t_R`` behind ``tfec_cg``, test enable on ``scan_en``.

Memories
========

Nine kit macros, single port, none shrunk or replaced. Pins all on the left edge on M4.

=========================  ====================  ===============  ============================
instance                   macro                 size (um)        holds
=========================  ====================  ===============  ============================
``u_ibuf/u_ibuf_ram``      fakeram7_64x256       33.25 x 46.8     inner words in flight
``u_dintl/u_dram0..5``     fakeram7_256x256      33.25 x 84.0     two deinterleaver blocks
``u_obuf/u_obuf_ram0..1``  fakeram7_64x256       33.25 x 46.8     outer codewords in flight
=========================  ====================  ===============  ============================

- The project writes the models of both macros from the Liberty's pins (the kit ships no usable
  model for fakeram7_64x256): an access is a rising edge with ``ce_in`` high; a read's data is on
  ``rd_out`` after the edge and held until the next access.
- Read clock-to-output: 218 ps typical, plus the 10% derate. Input setup and hold: 50 ps, plus
  10% (55 ps hold at every corner).

Power
=====

- Workloads from the bench: idle (port enabled, random line data, no block start: no lock),
  clean (pre-FEC BER 1e-6), full (random errors at BER 1.5e-3).
- Standard-cell power = total minus macro power, on the routed netlist with extracted parasitics,
  at sign-off's power corner, over each run's steady-state window.
- Targets: idle at most 15% and clean at most 45% of full. At least 90% of flops behind a clock gate.
- Means: the intake opens only for accepted blocks; every unit gates its register groups on its
  own work (input valid, busy, reset); zero-syndrome words and codewords leave the key-equation and
  Chien stages gated; the line bus into the front end is isolated while the intake is closed.
- IR: 2.0 mW for each 256x256 macro and 1.2 mW for each 64x256; at most 2% static drop per rail.

Power plan after RTL freeze
---------------------------

Standard-cell power of the routed layout of the RTL freeze (``make power``, TT, extracted
parasitics, zero-delay activity): idle 1.07 mW, clean 7.10 mW, full 11.47 mW. Clean is 61.9% of
full. The attribution is in "Trochus-FEC slice: layout runs", record "Clean-line power
attribution".

- The error-dependent logic costs 4.37 mW (full minus clean). A saving in logic that runs at any
  error rate lowers clean and full alike. With the increment unchanged, 45% needs clean power at
  most 3.57 mW and 42% at most 3.16 mW: savings of 3.53 and 3.94 mW.
- Leakage of the standard cells is 0.035 mW at TT. The 1.16 mW leakage of sign-off's power figure
  is the macros', which the standard-cell figure leaves out.
- Clean power by class: flops 2.48 mW (1,034 of 7,506 flops clocked in an average cycle), logic
  1.98 mW, repair buffers 0.95 mW, clock tree and clock gates 1.65 mW.

Measures, each with its saving estimated from the attribution (mW, clean / full):

.. list-table::
   :header-rows: 1
   :widths: 6 64 14 16

   * - id
     - measure
     - saving
     - attempt
   * - P1
     - root clock gate on ``u_ikes``, ``u_ichien``, ``u_okes``, ``u_oera``, ``u_ochien``: reset OR every enable of the gates below it OR each pulse flop's own output
     - 0.26 / 0.10
     - clock network
   * - P2
     - SRAM clock gated by reset OR its chip enable (mean access duty 23%)
     - 0.12 / 0.12
     - clock network
   * - P3
     - one word realignment for ``u_isyn`` and ``u_ibuf`` (today the same 32-bit ``prev`` and 5:1 window twice)
     - 0.12 / 0.12
     - line-rate path
   * - P4
     - slot-addressed banks see their data only while they capture (``u_dintl`` staging, ``u_obuf`` slots, ``u_ibuf`` windows)
     - 0.11 / 0.11
     - line-rate path
   * - P5
     - per-word and per-codeword fields off per-cycle gates (62 flops a cycle in six units), each enable taken from every assignment to the field (reset, drop, abort)
     - 0.10 / 0.10
     - line-rate path
   * - P6
     - ``u_isyn`` closing multiplier fed only at a word's end
     - 0.08 / 0.08
     - line-rate path
   * - P7
     - ``u_out`` loads only the accumulator slots in use
     - 0.05 / 0.05
     - line-rate path
   * - P8
     - ``u_ibuf`` macro write data and ``u_obuf`` read select held while unused
     - 0.05 / 0.05
     - line-rate path
   * - P9
     - cells with setup slack swapped to RVT after routing
     - 0.01 / 0.01
     - leakage

Budget per unit, clean line (mW): the measured figure, the plan after P1 to P9 (P2 counted in
the units that own the macros), and the share
that 42% of full would leave if every unit gave up the same fraction of its clean power.

=====================  ========  =========  ==========
unit                   measured  plan       42% share
=====================  ========  =========  ==========
``u_dintl``            1.46      1.28       0.65
``u_ibuf``             1.33      1.13       0.59
``u_osyn``             1.00      1.00       0.44
``u_isyn``             0.97      0.88       0.43
``u_obuf``             0.63      0.54       0.28
``u_out``              0.44      0.37       0.20
clock trunk            0.36      0.36       0.16
``u_front``            0.24      0.22       0.11
``u_ochien``           0.24      0.04       0.11
others                 0.44      0.37       0.19
all                    7.10      6.19       3.16
=====================  ========  =========  ==========

- With P1 to P9 clean falls to about 6.2 mW and full to about 10.7 mW: about 58%. The plan does
  not reach 45%. P1 saves more clean than full, so the increment rises to about 4.5 mW and the
  limits become about 3.7 mW clean for 45% and 3.3 mW for 42%. The identified measures cover about
  a quarter of the saving needed.
- Cells: P4 adds up to 920 two-input gates and P6 about 300; about 1,200 cells in all.
- Floor of this architecture, from the attribution: the inner and outer syndrome networks
  (0.99 mW less P6), the flops the data flow must clock (about 760 a cycle, about 1.3 mW), the SRAM
  data and address buses (about 0.5 mW), and a root clock tree that reaches every clock gate of
  the line-rate units (about 0.4 mW) draw about 3.2 mW before any control, pipeline or repair
  buffer. Clean power near 4.0 mW is the estimated floor, about 47% of full. Reaching 45% needs an
  architecture that handles fewer bits per cycle in registers (a narrower internal rate, or
  syndromes computed on a slower, wider path), which the outline and the RTL freeze rule out for
  this release.
- Higher-risk line-rate measures, not in the plan: ``u_ibuf`` without its ``w1`` stage (0.15 mW,
  about +10 to +80 ps of slack left), ``u_obuf`` read straight from the macro's held read data
  (0.11 mW), ``u_osyn`` with two beats a Horner step (0.10 mW, 1,000 to 1,500 more cells).

Power plan of release 1.1
-------------------------

Release 1.0 (routed layout of commit acae0d6) draws 6.336 mW clean and 10.904 mW at full load,
58.1% (TT, extracted parasitics, bench activity). The error-dependent increment is 4.568 mW and
no measure here changes it, so 45% needs clean power of at most 3.74 mW and 42% at most 3.31 mW.
The causes are in "Trochus-FEC slice: layout runs", record "Power down to causes".

Bits the function must register in a clean cycle, per unit, against the flops clocked in an
average clean cycle in release 1.0 and 1.1. A bit counts where the data flow must hold it across
a cycle edge; a word carries 1,959 information bits of 2,047, so an information stream is 38.3
bits a cycle.

=============  ======  ======  =====  ==================================================================
unit           1.0     1.1     must   what must be registered
=============  ======  ======  =====  ==================================================================
``u_front``    59.9    59.9    53     the 40-bit line word, the 13-bit beat count
``u_isyn``     122.0   122.0   88     eight 11-bit syndrome accumulators
``u_ibuf``     249.9   183.6   87     one write-assembly slice (38.3), one read slice (38.3), pointers
``u_dintl``    119.3   116.5   87     one staging slice (38.3), the 40-bit read beat, beat counters
``u_osyn``     153.7   153.7   100    16 10-bit accumulators every second beat (80), a held beat (20)
``u_obuf``     98.9    98.9    86     one write-assembly slice, one read slice, pointers
``u_out``      72.2    72.2    50     the 40-bit client word, the beat count
others         53.6    53.6    20     ring, register file and alarm counters
all            929.5   860.4   571
=============  ======  ======  =====  ==================================================================

Lower bound from the function alone, clean (mW): the flops that must be clocked (571 a cycle at
2.26 uW, and 0.68 uW for their gated clock leaves: 1.68), the syndrome networks (0.85, the 0.97
measured less the realignment), the SRAM clock pins and a trunk to the clock gates (0.45), the
remaining data-path logic (0.50), the 40-bit streams between units and into the macros (0.35)
and leakage (0.02): 3.85 mW, 45.7% of full; 3.70 mW, 44.8%, with the macro clocks gated by chip
enable. The floor of the built design, from release 1.1's own attribution, is given below.

Measures of release 1.1, each derived from the attribution (saving clean = saving full, mW):

.. list-table::
   :header-rows: 1
   :widths: 6 60 12 22

   * - id
     - measure
     - saving
     - cause removed
   * - R1
     - ``u_dintl`` write assembly in the pair channels: the 40-bit stream runs along the row, and each pair holds six 40-bit chunk registers beside its macros that drive their write data directly. Chunk 4p + r of staging t goes to pair t mod 3 (r = 0, 1: lower row) or pair (t + 2) mod 3 (r = 2, 3: upper row), into register 2p + (r mod 2). Both rows are written in the cycle after chunk 11; chunk 0 of the next staging may arrive in that cycle and goes to another register set. The stream's branch to each pair is held at a constant outside that pair's takes, so it toggles only for that pair's chunks
     - 0.23
     - 0.296 mW of repair buffers on 719 write-data nets (83 mm) of macros 3 to 5, the zero masking that toggles each written one twice, 0.056 mW of staging broadcast
   * - R2
     - clock network: clock gates at the branch points near the trunk, so that a seldom-enabled gate's leaf wiring hangs below it; the trunk sized to its load
     - 0.17
     - 0.733 mW toggled every cycle: 48 trunk buffers 0.353, SRAM clock buffers 0.196, leaves 0.139 (0.107 of them driving gates), gate clock pins 0.044; 24% of the ungated wire serves gates open in under 10% of cycles
   * - R3
     - ``u_ibuf`` without its excess line-rate registers: the read window goes from the row register through the correction to the packing without the ``w1`` copy; window 5 of each row is held in one of two registers by row parity instead of a spare copy of the row's tail; per-window fields (window byte, size, first) are clocked only when they change
     - 0.25
     - 250 flops clocked a cycle against 87 needed; about 195 stay
   * - R4
     - ``u_osyn`` two beats a Horner step: in the cycle of an even beat (a codeword's beats 2p, p = 0 to 127) the pair register takes that beat and the next one from ``u_dintl``'s output stage input; in the odd beat's cycle the accumulators take an eight-symbol step, so ``os_valid`` and ``os_syn`` keep their cycle. The two beats of a pair are consecutive (the read-out does not stall inside a codeword)
     - 0.09
     - 160 accumulator flops clocked every cycle
   * - R5
     - ``u_obuf`` read slice from the macro's held read data, if the write deferral can be bounded without a change at the ports
     - not counted
     - ``row_q``, 240 flops, 0.092 mW
   * - R6
     - leakage swaps stop at 70 ps of setup slack (was 25 ps)
     - -0.002
     - setup margin at SS

The R1 saving counts the new 40-bit branches (0.11 mW) and its hold cells; R5 is not counted,
because the ``u_obuf`` slots allow no write delay. The two macros of a pair hold opposite block
parities: a block is written into its own parity's macros while the other block's are read, and
``a_row_overrun`` stops a write into a parity still being read. R1 adds 240 flops, R4 80 flops and
about 1,300 cells; no measure adds SRAM accesses. With the reviewed savings the plan gives 5.60 mW
clean, 55.1% of full.

Result of release 1.1, each measure built alone from release 1.0 and measured on its routed
layout, then together (routed layout of commit eab2f68); clean / full (mW), clean/full:

==========================================  ===============  =======
layout                                      clean / full     ratio
==========================================  ===============  =======
release 1.0                                 6.336 / 10.904   58.1%
R3 alone                                    6.067 / 10.601   57.2%
R1 alone                                    6.113 / 10.726   57.0%
R2 alone                                    6.182 / 10.733   57.6%
R4 alone (not adopted)                      6.279 / 10.792   58.2%
R1, R2, R3 and R6 (release 1.1)             6.022 / 10.607   56.8%
==========================================  ===============  =======

The measures alone saved 0.65 mW clean, together 0.31 mW. Layout-to-layout variation is about
0.1 mW in a unit the change does not touch, and the new channel registers lengthened the clock
trunk (0.273 to 0.322 mW). A pair-level clock gate above each pair's six chunk gates saved a further
0.074 mW clean and 0.182 mW at full load (57.1%), so it was not adopted.

Budget by class, clean (mW): release 1.0, the plan with the reviewed savings, release 1.1, and
the floor of release 1.1.

===================================  =======  ========  =======  =======
class                                1.0      plan      1.1      floor
===================================  =======  ========  =======  =======
flops                                2.104    1.85      2.018    1.34
logic                                1.822    1.78      1.796    1.52
repair, hold and tree-side buffers   1.032    0.82      0.858    0.46
clock tree and clock gates           1.359    1.12      1.326    0.83
leakage                              0.020    0.02      0.024    0.02
all                                  6.336    5.60      6.022    4.17
clean / full                         58.1%    55.1%     56.8%    47.6%
===================================  =======  ========  =======  =======

Floor of release 1.1, from its own attribution (clean, mW): the 571 flops that must be clocked at
the layout's 2.35 uW a flop clocked (1.34) and 0.69 uW of gated clock each (0.40); the clock that
toggles every cycle without the 41% of its wire that serves gates open in under 10% of cycles
(0.43); the syndrome networks as measured (0.97), since the two-beat step gave no cheaper form;
the remaining data-path logic scaled to the must-register flow (0.55); the repair buffers of the
streams that cross the floorplan (0.46: the branches into the pair channels 0.27, the ``dr_sym``
bus 0.11, the other buses between units and from the ports 0.09); leakage (0.02). That is
4.17 mW against an increment of 4.585 mW: 47.6% of full, 46.9% with the macro clocks gated.
45% lies below it.

Budget by unit, clean (mW): release 1.0, release 1.1, and the share that 45% of full would leave
if every unit gave up the same fraction of its clean power.

=====================  =======  ======  ==========
unit                   1.0      1.1     45% share
=====================  =======  ======  ==========
``u_dintl``            1.388    1.299   0.82
``u_ibuf``             1.137    0.970   0.67
``u_isyn``             0.979    0.942   0.58
``u_osyn``             0.950    0.963   0.56
``u_obuf``             0.661    0.611   0.39
``u_out``              0.399    0.399   0.24
clock trunk            0.273    0.322   0.16
``u_front``            0.217    0.226   0.13
others                 0.333    0.290   0.20
all                    6.336    6.022   3.74
=====================  =======  ======  ==========

With the increment of release 1.1, 45% needs clean power of at most 3.75 mW: release 1.1 misses
it by 2.27 mW. Its registers clock 860.4 flops a cycle against the 571 that the function needs.


Floorplan
=========

- Rectangle, width = 1.6 x height, fixed at RTL freeze. Utilisation = (synthesised standard-cell
  area with scan flops + macro area) / core area = 56% at the start.
- Macro area: 6 x 33.25 x 84.0 + 3 x 33.25 x 46.8 = 21,426 um2.
- Data flow west to east. Line pins mid-west, client pins east between the south macro row and the
  north-east macro pair, ring, alarm, clock, reset and scan pins at the north centre. No south pins.
- The six 256x256 macros in one row along the south edge, as three facing pairs (MY pins east,
  channel, R0 pins west). Each channel holds the pair's write-data branch and first read-mux level.
- The three 64x256 macros along the north edge: ``u_ibuf_ram`` north-west (pins east, onto the
  inner logic), ``u_obuf_ram0`` (MY) and ``u_obuf_ram1`` (R0) as a facing pair at the north-east.
- Logic in data-flow order above the macro row: front end and inner syndromes (west), inner Chien
  and key equation, deinterleaver staging and read select (centre), outer units and output (east).
  ``u_okes`` placed as one compact cluster.
- Signals route on M1 to M7; the grid uses M8 and M9.

Timing plan
===========

- Budget a cycle at SS: 930 ps less 28 ps uncertainty and 5% derate leaves about 840 ps for
  clock-to-output, logic, wire and setup.
- Critical: the outer key equation's discrepancy broadcast (register, fan-out, GF(2^10) multiplier,
  adder, select, register): discrepancy from a register, duplicated per processing-element group,
  compact cluster, LVT or SLVT cells, no isolation gate on it.
- Next: the inner Chien evaluation (Λ registers duplicated per position group), the root recorder
  (three stages), the SRAM read through both mux levels, the GF(2^10) inverse (pipelined).
- Port budgets: line input 420 ps, client output 465 ps, alarm output 510 ps, ring in and out
  2.6 ns against ``ring_clk``.
- SLVT cells: at most 28% of cells.

Cell budget
===========

Synthesised cells per unit: the plan's line at ``CHIEN_P`` = 48, the corrected line, and the
count of the frozen RTL at ``CHIEN_P`` = 42 (report excerpt of the placement). A unit more than 20%
over the plan's line has its line corrected here with the reason.

================  ======  =========  ======  ===============================================================
unit              plan    corrected  built   reason for a corrected line
================  ======  =========  ======  ===============================================================
``u_front``       600     600        312     -
``u_isyn``        3,500   3,500      2,056   -
``u_ikes``        2,500   4,800      4,809   two cycles an iteration need 13 GF(2^11) multipliers of about
                                             214 cells each; 431 flops hold the syndrome ring and the
                                             locator pair
``u_ichien``      15,000  13,200     9,682   42 positions at about 230 cells each
``u_ibuf``        1,800   4,200      4,145   890 flops: a 240-bit row register (the macro's read data is not
                                             held across a write), 200 flops of write assembly, the record
                                             copy; eight parallel correction decoders
``u_dintl``       4,000   4,000      4,011   -
``u_osyn``        1,800   1,800      1,612   -
``u_oera``        800     1,300      1,263   the 170-bit locator register and two GF(2^10) multipliers are
                                             about 680 cells; each QN-only flop needs an inverter
``u_okes``        11,000  11,000     8,892   -
``u_ochien``      5,500   7,600      7,590   two errata-list sets of 320 flops, a 24-entry root queue (504
                                             flops and about 700 cells of selection), the pipelined inverse
``u_obuf``        1,500   1,500      1,369   -
``u_out``         800     2,500      2,435   the errata list copied at each codeword's start (320 flops and
                                             its set select), four errata a beat without a stall, a
                                             7-symbol packing window
``u_regs``,       2,000   2,000      1,888   -
``u_ring``
top-level cells   -       -          123     -
clock gates,      3,000   3,000      4,984   placed cells beyond the synthesised ones: clock tree, repair,
scan, repair                                 hold and port buffers
================  ======  =========  ======  ===============================================================

Total at RTL freeze: 50,187 synthesised and 55,171 placed, against about 50,000 planned. The
planned size is corrected to about 55,000 placed cells. After the power work (commit acae0d6):
50,968 synthesised and 56,477 placed; the isolation gates, event gates and root clock gates add
about 800 cells, and placement, the tree and hold repair the rest. ``CHIEN_P`` stays at 42, the
lowest accepted setting: the attribution gives no reason to change it, since the inner Chien
search draws power only at full load. The rest is the corrected lines above.

Verification
============

- A bit-accurate Python model (``model``) with encoder, channel and decoder; pytest tests.
- The slice bench (``tb/tfec_tb.sv``) encodes, adds errors and checks every client beat by rule.
  Runs: workload, clean, idle, lock, limits, erasures, ring, gaps, reset, records, drain, alarm.
  The reset run takes its cases one after another: a reset in mid-traffic, a block start and a
  ring packet in the first cycle after reset, a reset while blocks drain, and ``ring_clk``
  stopped through a reset.
  Throughput figure ``client_gbps``: at least 40.0 (40.28 in theory).
- Faults of the plan, kept as patches in ``tests/faults``: sign-off's fault check builds each
  into a copy of the project, and the bench run named for it must fail.
- Unit benches under ``tests/unit`` check each unit against vectors from its own reference script.
- Coverage: 90% of lines and branches over the bench's runs. Mutants: as the sign-off bars.

Release 1.2: degrade indication
===============================

Release 1.2 adds a pre-FEC degrade indication, read over the ring as STATUS bit 4 against a new
register DEG_THRESH (0x04). Its behaviour at the ports and registers is in "Trochus-FEC slice:
interface", sections "Degrade indication" and "Reset". There is no port, pin, macro, outline or
power-grid change.

The change is made as an ECO on the routed database of release 1.1 (commit 801ef89, layout of
commit eab2f68). The frozen RTL, constraints, flow scripts and synthesis script stay as they are,
so that make still rebuilds that database byte for byte. The RTL, model, bench and constraint
changes are patches in ``eco/``, which make applies to a copy under ``build/eco``.

Units
-----

=============  ==========================================================  ===========================
unit           does                                                        clock
=============  ==========================================================  ===========================
``u_deg``      threshold copy, block degrade count, degrade state           core_clk
``u_ring``     DEG_THRESH register and its load toggle, STATUS bit 4        ring_clk
               synchroniser, read of 0x04
=============  ==========================================================  ===========================

- ``u_ring`` also drops a write whose packet is cut by a frame bit where byte 5 was due. Release
  1.1 wrote CTRL or SNAP there with the new packet's byte 0 as data, against the interface
  ("Packet": a frame bit inside a packet abandons it); the bench of release 1.2 found it.
- ``u_deg`` (``tfec_degrade``) is instantiated in the top. It takes the inner buffer's read-back
  event (``ib_stat_valid``, ``ib_stat_flag``, ``ib_stat_cnt``) and the word number of that
  read-back (``ib_flag_word``), which the release already registers once a word, and the core's
  ``port_en`` and core up from ``u_regs``. No frozen unit but ``u_ring`` changes.
- The block count adds the word's weight (its corrected bits, 9 for a flagged word) to 0 at word 0
  and to the count otherwise. The state takes the comparison of that sum for word 83 with the copy,
  so it needs no extra pipeline stage: a 10-bit add and a 16-bit compare from registers within one
  930 ps cycle.
- Clock gates: the copy is clocked at a load and while core up is low, the count at each
  read-back, the state at word 83 and while the port is disabled, the ring register at a write and
  at a clear. Each enable also takes its domain's reset, as every gate does (design review DR-4).
  Only the two new synchronisers run ungated.
- Scan: the new flops are scan flops (SDFH) like every other, and their clock gates take
  ``scan_en`` as test enable. Each joins the chain of its own domain that runs nearest to it (the
  ring flops chain 15), stitched in locally between two neighbouring flops of that chain, so the
  chain lengths change and no chain ends on a synchroniser's first stage. The scan-shift
  simulation flushes every chain of the ECO layout.

Crossings of release 1.2
------------------------

========================  =============  ============================================================
signal                    direction      scheme
========================  =============  ============================================================
DEG_THRESH load toggle    ring to core   toggle, ``tfec_sync2`` in ``u_deg``, edge detected in the core
DEG_THRESH (16 bits)      ring to core   held data: changes only in the edge that flips the toggle or
                                         clears both, then holds for at least 6 ring cycles; loaded by
                                         the synchronised toggle
degrade state             core to ring   level, ``tfec_sync2`` in ``u_ring``
========================  =============  ============================================================

The constraints of these crossings stand in an ECO constraint file, which each mode reads after
its own: the two synchronisers bounded at one core cycle as the release's are, and the held data
at one core cycle, since the copy takes it at least two core edges after the toggle reaches its
synchroniser.

Size and ECO limits
-------------------

Estimate before the first ECO run, from the resynthesis of the patched RTL: 57 flops (16 and a
toggle in ``u_ring``, 8 write-data flops that release synthesis removed as unread and DEG_THRESH
now reads, 2 synchroniser flops in each domain, and in ``u_deg`` 16 for the copy, 10 for the
count, the state and the toggle's reference), 5 clock gates and about 150 logic gates, with about
30 buffers for hold and slew: 240 cells added. The ECO's ceiling on cells added is twice that,
480. Cells removed: about 60 (the read multiplexer cones in ``u_ring`` that the new register and
status bit change), ceiling 120. Nets rerouted: about 350 (new nets, changed nets, the scan nets
that the new flops split, and start nets in conflict with new cells), ceiling 700. Cells moved: 0.

Result (ECO sign-off's figures on the ECO layout of commit 322c1c2 and later): 280 cells added
(57 flops, 5 clock gates, 183 gates, 31 buffers for setup and slew, 4 hold delay cells), 12
removed, 0 moved, 688 nets rerouted. The gates are 183 against about 150: the derivation keeps each
``rdata`` register's release cone and repairs it with one gate, and the ring fix rebuilds the
next-state gates of three ring registers. The nets rerouted are 688 against about 350: 216 start
nets lay over a new cell's pins, and the router moved 51 more.

Release 1.3: reset handshake
============================

Release 1.3 is an errata ECO on the routed database of release 1.2 (release commit 3eda31a). It
fixes a fault of the reset handshake of releases 1.1 and 1.2 (design review, row DR-19): at
power-up with ``ring_clk`` not running, a ring acknowledgement that powered up low raised core up,
and the port enable followed the CTRL that had powered up. The behaviour at the ports and
registers is in "Trochus-FEC slice: interface", sections "Reset handshake" and "Cases". There is
no port, pin, macro, outline, power-grid or register change.

Releases 1.1 and 1.2 stay buildable byte for byte. Release 1.3's RTL and constraint changes are
patches in ``eco13/`` (``rtl.patch``, ``constraints.patch``), which make applies after release 1.2's
to a copy under ``build/eco13``. Release 1.3 has no model or slice bench patch: the bit-accurate
model has no reset handshake, and the slice bench resets both domains with both clocks running,
where releases 1.2 and 1.3 behave alike. The power-up case is a bench of its own
(``tests/eco13/tfec_powerup_tb.sv``), which runs the patched ``tfec_regs`` and ``tfec_ring``.

Fault
-----

- The ring's flops take no reset and power up in any state. Releases 1.1 and 1.2 raise core up in
  the cycle after the core's synchroniser shows the acknowledgement low, which the ring drives low
  in each cycle that clears CTRL and SNAP. A powered-up low acknowledgement is not told apart from
  a clear.
- With CTRL at 1 the port enables itself without a write: ``alarm_lol`` rises and the intake opens
  at the next predicted block start. When ``ring_clk`` starts, the ring sees core up high and never
  clears CTRL. A powered-up snapshot request toggle or DEG_THRESH load toggle acts likewise.

Fix
---

- The acknowledgement becomes an echo that changes only in a cycle that clears CTRL, SNAP and
  DEG_THRESH: the ring reset sets it to 0, each later clearing cycle inverts it, and it holds
  otherwise. The ring reset's 0 makes it known after a ring reset, so the four-state reset
  simulation with both clocks running resolves it. With ``ring_clk`` stopped through and after the
  reset it stays unknown in four states; those runs hold it at 0 and at 1 in turn.
- The core holds the synchronised echo in each cycle of its reset (``ack_seen``) and raises core up
  in the cycle after the synchronised echo differs from it. The value that core up waits for is
  the other value than the one that ``ack_seen`` held in the last cycle of the core reset. A stale
  or powered-up echo never changes while ``ring_clk`` is stopped.
- The request is core up low itself, which the ring already synchronises, and the echo reuses the
  acknowledgement's flop and synchroniser. The ring stop bench (``tests/eco/tfec_ring_stop_tb.sv``)
  wires ``tfec_regs`` and ``tfec_ring`` by their ports and runs unchanged, so neither unit gains a
  port. There is no new crossing: core up and the echo keep their two-flop synchronisers and their
  entries in the sign-off configuration.
- The four ring-to-core synchronisers that one ring edge can change together (the echo, CTRL bit 0,
  the snapshot request toggle and the DEG_THRESH load toggle) are bounded at 400 ps in place of
  930 ps, in a constraint patch of release 1.3 (``eco13/constraints.patch``). Their arrivals then
  lie less than a core cycle apart, less the first stage's aperture, so each two show one ring
  edge's changes at most one core cycle apart, which the register of core up after the echo's
  synchroniser covers (design review, row HS-1). The 930 ps bounds allowed two cycles with a late
  first stage. At SS these paths take 32 to 89 ps in the layout of release 1.2 and 47 to 89 ps in
  that of release 1.3 (``make eco13-crossings``).
- The write in the first packet that the node serves after a reset or a restart still takes
  effect: the echo changes at the first clearing edge outside the ring reset (e3) at the latest,
  as the acknowledgement fell there in release 1.2 ("Trochus-FEC slice: interface", section
  "Reset handshake").
- ``ack_seen`` loads in reset only. It is clocked by the clock gate of ``u_regs``'s shadow group,
  which the reset enables, so the new flop is gated as every register of its group is.
- The ring node's packet state and reset synchroniser take no reset at a power-up with ``ring_clk``
  starting after ``rst_n`` has risen. The interface states the effect and the rule that follows:
  a ring reset before the ring carries packets. A node that abandons its packet in every clearing
  cycle would remove the effect, but would lose the write of the first packet served after a
  restart that took no reset, which the interface keeps (design review, row HS-4).
- EC-4 stays a listed miss. Its one fix, an asynchronous assertion in the ring's reset
  synchroniser, is ruled out by "Full scan, synchronous resets" (requirements, "Clocks and modes";
  design review, row DR-22).

Size and ECO limits
-------------------

The change derived against release 1.2's ECO netlist (``make eco13-derive``, scope ``u_ring`` and
``u_regs``): 1 flop (``ack_seen``) and 4 gates added, 2 cells removed (the next-state gate of core
up and a buffer that fed only it), 2 reconnections (the D pins of core up and of the echo).

Estimate before the first ECO run: 8 cells added (1 scan flop, 4 gates and about 3 buffers or
delay cells for hold and slew), ceiling 16; 2 cells removed, ceiling 4; 0 cells moved. Nets
rerouted: about 30, ceiling 60. The count follows release 1.2's record, in which 280 added cells
rerouted 688 nets: 421 new or changed nets (1.5 a cell), 216 start nets over a new cell's pins
(0.8 a cell) and 51 that the router moved (8%). Here the 5 derived cells and about 3 buffers give
about 20 new or changed nets (the 5 new nets, the nets that gain or lose a load, the clock leaf
and scan-enable nets of the new flop and the two scan nets that it splits), about 7 start nets
over the new cells' pins and a few that the router moves.

Outcome (sign-off's goals in the record run of c279936 and the release run of 9f0ddbf): 9 cells
added (1 scan flop, 4 gates, 4 buffers for setup, one buffer more than estimated), 2 removed, 0
moved; 36 nets rerouted, 6 over the estimate and within the ceiling of 60. The layout tool counts
25 start nets rerouted (14 with changed pins, 11 in the way of new cells); the count by which
sign-off reaches 36 is its own and was not broken down here.

Release 1.4: intake errata
==========================

Release 1.4 is an errata ECO on the routed database of release 1.3 (release commit 9f0ddbf). It
fixes two faults of the intake that releases 1.1 to 1.3 share, in ``u_front`` and ``u_ibuf``.
The rules at the ports are unchanged ("Trochus-FEC slice: interface", section "Intake and drain"):
a block is taken from its first beat or not at all, and a drop clears only the dropped block's
data. There is no port, pin, macro, outline, power-grid, register or constraint change.

Releases 1.1 to 1.3 stay buildable byte for byte. Release 1.4's RTL change and its slice bench
runs are patches in ``eco14/`` (``rtl.patch``, ``bench.patch``), which make applies after release
1.3's to a copy under ``build/eco14``.

Faults
------

- Port enable seen just before a predicted start. The front end clocked its line data register
  for a predicted start with the port enable of the cycle before (``data_due``) and took the start
  with the enable of its own cycle (``accept_start``). An enable that rose between the two took
  the block with the register's old content as beat 0. Inner word 0 was then flagged, and its 12
  or 13 erasures reached every codeword of the block.
- Drop seen just after a received block's last window. A drop that met an open read-back of the
  dropped block aborted the packer of ``u_ibuf`` and, one cycle later, the chunk in flight, the
  staging slot, the write strobe, the write pointer and the flag set being written in ``u_dintl``,
  whichever block their data belonged to. A drop in the cycle in which the packer's window stage
  held the previous block's last window lost that block's last chunk. The block never became
  full, and the deinterleaver was left inside a block.

Fix
---

- ``data_due`` leaves the port enable out. The line data register is clocked at every predicted
  start in PRE2 and LOCKED, so a start is taken on its own cycle's enable alone. With the port
  disabled and the line locked this clocks the register at each block's last beat and in each
  cycle of its expected start, 2 cycles a block without line gaps.
- A drop that meets a window of the block before it in the packer's window stage (``hold``)
  keeps that window there one cycle longer and packs it in the cycle after the drop, when the
  abort has passed. Only that case can occur: the read-back is in order, so the dropped block's
  read-back is open only once the block before it has sent its last window. The packer clears its
  held bits at a drop only without such a window. A received block leaves no bits in the packer,
  since its 163,680 information bits are 4092 chunks exactly, so bits held then are the dropped
  block's. The chunk register, its enable and its valid flag keep release 1.3's logic.
- ``u_ibuf`` passes the abort to ``u_dintl`` only once the dropped block has sent a chunk
  (``chunk_sent``: set by a block's first chunk, cleared by its last chunk and by the abort). The
  write side of ``u_dintl`` then holds the dropped block, and no chunk is in flight. Two
  assertions in ``tfec_dintl`` check both (``a_abort_outside``, ``a_abort_with_chunk``).
- The read-back of the dropped block stops and its inner slots are voided as before. A word start
  of a received block that meets a drop waits one cycle, as before, and moves no data.

Size and ECO limits
-------------------

The change derived against release 1.3's ECO netlist (``make eco14-derive``, scope ``u_front`` and
``u_ibuf``): 1 flop (``chunk_sent``) and 54 gates added, 36 cells removed, 13 reconnections (the D
pins of ``w1_valid``, the six ``pack_fill`` bits, the two ``prev_size`` bits and ``ib_abort``, and
the enables of the clock gates of the line data register, the fill and the output flags).

Estimate before the first ECO run, from that derivation: 65 cells added (the 55 derived cells and
about 10 buffers for setup, hold and slew), ceiling 130; 36 cells removed, ceiling 72; 0 cells
moved. Nets rerouted: about 200 (about 70 new nets, about 50 nets that lose or gain a pin, about 50
start nets over a new cell's pins at release 1.2's 0.8 a cell, and some that the router moves),
ceiling 400.

Outcome (sign-off's goals in the record run of cb8bc73): 108 cells added (1 scan flop, 54 gates and
53 setup buffers, 43 more than estimated), 36 removed, 0 moved; 318 nets rerouted, 118 over the
estimate and within the ceiling of 400. The layout tool counts 174 start nets rerouted (77 with
changed pins, 61 in the way of new cells, 36 moved by the router). Before repair the routed change
missed setup at SS by up to 101.6 ps at the enables of the output-flag and fill clock gates, and by
up to 30.2 ps at the chunk register bits, whose nets the new gates load. The setup buffers repair
them up to the 60 ps margin that keeps release 1.3's worst setup slack.
