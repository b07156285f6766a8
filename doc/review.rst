===================================
Trochus-FEC slice: review table
===================================

One row per finding of the plan's design review (DR-1 to DR-11) and of the project's own reviews
(PR-n). Each names the test or run that shows it and its state. States: **shown** (the named
test or run passes and shows the fix), **open** (not shown yet), **miss** (the test runs and fails).

Design review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 36 46 8

   * - id
     - finding
     - test or run
     - state
   * - DR-1
     - inner error record overwritten during read-back
     - bench ``limits`` (back-to-back erroneous words, alternating clean and erroneous words) and ``workload``: every word's correction and flag checked through the client stream and counters
     - shown
   * - DR-2
     - outer decision known only after the codeword left
     - bench ``limits`` (9 outer errors): every beat of the flagged codeword flagged and carrying the received symbols
     - shown
   * - DR-3
     - root clock gates stop the drain
     - bench ``ring`` and ``lock`` (port disable and lock loss mid-block: received blocks delivered, partial block absent, outputs low after)
     - shown
   * - DR-4
     - synchronous reset does not reach gated flops
     - bench ``reset`` (client_valid low from reset release to the first block); gate-level runs from all-ones and random starts (sign-off gatesim)
     - shown
   * - DR-5
     - intake opens at the wrong beat
     - bench ``lock`` (first block after lock decoded with no inner flag) and ``ring`` (re-enable mid-block waits for the next start)
     - shown
   * - DR-6
     - 2t + e = 17 miscorrected without a flag
     - bench ``limits`` (13 + 2 flagged, 12 + 2 corrected); 15 + 1, 14 + 1 and 16 + 0 in the u_okes unit bench and the model tests (from the line a flagged word erases 6, 7, 12 or 13 positions of a codeword, so e is 0, 6, 7, 12, 13 or over 16)
     - shown
   * - DR-7
     - ``line_valid`` held low: no lock loss
     - bench ``gaps`` (short gaps decoded; a gap over 64 beats drops the partial block, sets ``alarm_lol``, held blocks delivered)
     - shown
   * - DR-8
     - planned units exceed 50,000 cells
     - run: cell count per unit at the first synthesis against the budget (report excerpt of the placement; CHIEN_P set to 42)
     - shown
   * - DR-9
     - inner Chien root recorder does not fit one cycle
     - bench ``limits`` (8 errors in one search group of 42 positions); unit bench of u_ichien; placed timing with no recorder path over the period
     - shown
   * - DR-10
     - hold on 2,400 SRAM inputs
     - run: hold-buffer count after the clock tree and its repair (180 on the first routed layout, 83 with the balanced tree)
     - shown
   * - DR-11
     - north-east macro stack does not fit
     - run: first floorplan picture and global-route congestion map
     - shown

Project reviews
===============

.. list-table::
   :header-rows: 1
   :widths: 6 36 46 8

   * - id
     - finding
     - test or run
     - state
   * - PR-1
     - a zero-syndrome word two words after an erroneous one would overwrite its record while it is read back (zero records are written 1 cycle after the last beat)
     - design: the inner buffer copies each record at the start of the word's read-back; bench ``limits`` alternating words
     - shown
   * - PR-2
     - a dropped block's parity must not take the deinterleaver group still being read
     - design: block parity counts completed blocks; bench ``lock`` and ``ring`` (drop then next block decoded)
     - shown
   * - PR-3
     - an outer errata set could be rewritten while the output still reads it
     - design: the output copies each list at the codeword's start; bench ``workload``
     - shown
   * - PR-4
     - clean-line power above 45% of full load: the data path handles every bit at the same cost clean as at full load
     - run: ``make power`` on the routed netlist. Three attempts: (1) register-group gating in the data-path units, 64.3% to 61.9%, adopted; (2) clock-tree skew bound 20 to 25 ps, tree buffers 477 to 275, 61.4% on a private routed build, not adopted because one register clock pin then breaks the 60 ps clock-slew limit at TT; (3) timing-driven global placement without its own repair, no gain (placement repair adds the same 2,300 buffers back). Limit: the clock tree, the syndromes of every bit and the line-rate data registers draw about 52% of full load at any error rate, and the cells outside the units are 2.4 mW of the 7.1 mW clean, so no layout change reaches 45%; the target needs fewer line-rate register stages in the RTL
     - miss

Surviving mutants
=================

Sign-off's mutant check, default draw: 29 of 30 caught over all modules and 18 of 20 in control
logic. Each survivor of the first draw got a better test where a port can show it.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - kind
     - change
     - answer
   * - all
     - ``u_isyn.is_zero`` stuck at 0
     - caught: latency bound for a block without inner errors (interface, "Output")
   * - all
     - reset synchroniser bypassed in ``u_rst_ring``
     - caught: ``ring_out`` checked low through the second ``ring_clk`` edge after ``rst_n`` rises
   * - all
     - ``u_dintl`` ``chunk_take`` stuck at 1 in ``chunk_take & ib_first``
     - no port shows it: ``ib_first`` comes only with ``ib_valid`` and never with ``ib_abort``, so the term equals ``ib_first``
   * - control
     - ``u_ichien`` ``v3`` reset value inverted
     - no port shows it: a record in the first cycle after reset finds every inner-buffer slot free and is released at once
   * - control
     - ``u_ibuf`` ``wstart0`` stuck at 1
     - no port shows it: it re-marks word 83's slot, already being written, with the same values; an internal assertion sees it, and sign-off drops assertions
