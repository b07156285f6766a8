====================================
Trochus-FEC slice: design review
====================================

One row per fault found in the plan (DR-n) and per fault found in the project's own work (PR-n),
with the failing case, its severity, the fix and the test or run that shows the fix. States:
**shown** (the named test or run passes and shows the fix), **open** (not shown yet), **miss**
(the test runs and fails). Severity: **high** where the slice would deliver wrong or unflagged
data, lose or repeat blocks, or not fit or time; **medium** where a target or a figure is missed.

Where a test is said to catch a fault, sign-off's fault check builds the fault (a patch in
``tests/faults``) into a copy of the project and requires the named bench run to fail on it.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 27 6 27 29 6

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - DR-1
     - Word k+1's Chien search rewrites word k's error record during k's read-back; a zero-syndrome word inherits a stale record and flag.
     - high
     - An error record per word in two sets by slot parity; a zero-syndrome word is marked clean by the syndrome unit.
     - bench ``limits`` (back-to-back and alternating erroneous words) and ``workload``: every word's correction and flag checked through the client stream and the counters
     - shown
   * - DR-2
     - A codeword with 9 errors is decided only at position 1022, after its beats left unflagged and with Forney values applied.
     - high
     - A fourth outer stage: the output reads a codeword only after its decision; the outer buffer frees row by row.
     - bench ``limits`` (9 outer errors): every beat of the flagged codeword flagged and carrying the received symbols
     - shown
   * - DR-3
     - Root clock gates close on lock loss or port disable and stop the drain; ``client_valid`` stays high behind a closed gate.
     - high
     - Separate intake and drain enables; the output drives its flags low in every cycle without a beat.
     - bench ``ring`` and ``lock`` (port disable and lock loss in mid-block: received blocks delivered, the partial block absent, outputs low after)
     - shown
   * - DR-4
     - Gates closed during reset keep gated control flops at their power-up values.
     - high
     - Each domain's synchronised reset is ORed into every clock-gate enable.
     - bench ``reset`` (``client_valid`` low from reset release to the first block); gate-level runs from all-ones and random starts (sign-off gatesim)
     - shown
   * - DR-5
     - The intake opens two beats into the first locked block, or at an arbitrary beat after a re-enable.
     - high
     - The intake opens only at a block start that the lock state predicts; a re-enable waits for the next start.
     - bench ``lock`` (first block after lock decoded with no inner flag) and ``ring`` (re-enable in mid-block waits for the next start)
     - shown
   * - DR-6
     - 15 erasures and 1 error give a degree-16 locator with all its roots: miscorrected without a flag.
     - high
     - The outer key equation flags a codeword when e + 2ν > 16.
     - bench ``limits`` (13 + 2 flagged, 12 + 2 corrected); 15 + 1, 14 + 1 and 16 + 0 in the u_okes unit bench and the model tests (from the line a flagged word erases 6, 7, 12 or 13 positions of a codeword, so e is 0, 6, 7, 12, 13 or over 16)
     - shown
   * - DR-7
     - ``line_valid`` held low: no lock loss is seen and the received block waits inside.
     - medium
     - Only the intake pauses on ``line_valid``; more than 64 invalid beats in LOCKED are a lock loss.
     - bench ``gaps`` (short gaps decoded; a gap over 64 beats drops the partial block, sets ``alarm_lol``, held blocks delivered)
     - shown
   * - DR-8
     - The planned units exceed 50,000 cells before sharing.
     - medium
     - A cell budget per unit, resets on control flops only, a serial erasure locator, a folded inner key equation.
     - run: cell count per unit at the first synthesis against the budget (specification, "Cell budget"; ``CHIEN_P`` set to 42)
     - shown
   * - DR-9
     - Ranking 48 root flags into 8 slots takes 1.3 to 1.6 ns.
     - high
     - The root recorder and the root count are pipelined; record sets let the tail overlap the next search.
     - bench ``limits`` (8 errors in one search group); unit bench of u_ichien; placed timing with no recorder path over the period
     - shown
   * - DR-10
     - Hold repair on 2,400 SRAM inputs adds 5,000 to 12,000 buffers.
     - medium
     - SRAM clock pins hang on the register tree about 50 ps early.
     - run: hold-buffer count after the clock tree and its repair (180 on the first routed layout, 83 with the balanced tree)
     - shown
   * - DR-11
     - Two 64x256 macros stacked over the south row do not fit the core height.
     - high
     - The three 64x256 macros along the north edge; client pins between the row and the north-east pair.
     - run: first floorplan picture and global-route congestion map
     - shown
   * - DR-12
     - A clean word or codeword writes its empty record over the set that the word or codeword two ahead of it still uses. Outer: codeword 6's syndromes end before codeword 4's symbol 985 leaves, which then goes out uncorrected and unflagged. Inner: word w+2's empty record lands before word w's last row is read back.
     - high
     - A zero-syndrome word or codeword writes no record. Its inner-buffer slot or its entry in the output's decision queue carries the zero mark. The inner buffer and the output copy a record at the start of its read-out and free the set then.
     - bench ``records`` (a late error in codewords 0, 1, 4, 5, 8, 9 and 13 with clean codewords two after them, codeword 12 flagged with codeword 14 clean; erroneous inner words with their errors in the last rows followed by clean ones; word 80 flagged with 82 and 83 clean, decoded only through its erasures); faults ``outer_record`` and ``inner_record`` caught by it
     - shown
   * - DR-13
     - The intake closes at a third missing start or a port disable right after a block's last beat, and with it deinterleaver staging and writes, while the block's last words are still in the inner decoder. Its tail is lost. A one-cycle ``line_valid`` gap likewise pauses staging while read-back goes on.
     - high
     - Only the front end, the inner syndromes and the inner-buffer writes follow ``line_valid`` and the intake. Read-back, staging and deinterleaver writes run on core cycles. Slots, read-back and staging carry the block parity, and a drop clears only the dropped block's.
     - bench ``drain`` (lock lost by a gap at the 65th cycle after a block's last beat and by a third missing start at the next beat; port disabled within 76 cycles of a block's last beat; one-cycle gaps every 7 beats and on both sides of every word end); fault ``drain`` caught by it
     - shown
   * - DR-14
     - ``alarm_uncorr`` has no rule: a pulse is missed by an alarm block that samples a level, and a held level counts once.
     - medium
     - Interface, "Output": a level set by a block with a flagged outer codeword, held to the next delivered block's end, low while the port is disabled; a flagged inner word that the outer code repairs does not set it.
     - bench ``alarm`` (set, hold through a snapshot, clear by a clean block, no set by a repaired inner word, low with the port disabled and after the enable); model test of the rule; fault ``alarm_pulse`` caught by it
     - shown

Project reviews
===============

.. list-table::
   :header-rows: 1
   :widths: 5 27 6 27 29 6

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - PR-1
     - A zero-syndrome word two words after an erroneous one would overwrite its record while it is read back (zero records are written 1 cycle after the last beat).
     - high
     - The inner buffer copies each record at the start of the word's read-back.
     - bench ``limits`` alternating words and ``records``
     - shown
   * - PR-2
     - A dropped block's parity must not take the deinterleaver group still being read.
     - high
     - Block parity counts completed blocks.
     - bench ``lock`` and ``ring`` (drop, then the next block decoded)
     - shown
   * - PR-3
     - An outer errata set could be rewritten while the output still reads it.
     - high
     - The output copies each list at the codeword's start.
     - bench ``workload`` and ``records``
     - shown
   * - PR-4
     - Clean-line power is above 45% of full load: the data path handles every bit at the same cost clean as at full load.
     - medium
     - Before freeze, three attempts: (1) register-group gating in the data-path units, 64.3% to 61.9%, adopted; (2) clock-tree skew bound 20 to 25 ps, 61.4% on a private build, not adopted (one clock pin breaks the 60 ps clock-slew limit at TT); (3) placement without its own repair, no gain. After freeze, from the attribution and the reviewed power plan: (4) leakage recovery after routing, 61.94% to 61.93% (leakage is 0.5% of clean power at TT), adopted; (5) root clock gates on the five idle units, to 59.96%, adopted, and SRAM clock gates, not adopted; (6) the line-rate data path (shared realignment, isolation, event gates), to 58.04%. Final layout of commit acae0d6: 58.1%. The attribution puts the floor of this architecture near 4.0 mW clean, about 47% of full; 45% needs an architecture with fewer bits per cycle in registers.
     - run: ``make power`` on the routed netlist; runs, "Clean-line power, attempt 1" to "attempt 3"
     - miss
   * - PR-5
     - Sign-off's RTL check proves all but 3 of 24,891 compare points of the routed netlist and leaves 3 to 20,000 random cycles; which 3 varies between runs (``u_ichien.flag0[26]``, ``[27]``, ``[41]`` on commit f9df269; ``u_ichien.flag0[27]``, ``[41]`` and ``u_isyn.acc[55]`` on the release commit; ``flag0[27]`` alone at the freeze).
     - low
     - None in the design. Each such point ends a wide XOR network with constant multiples (the zero test of the error locator at one position over its 88 bits, or one bit of a syndrome's Horner step over 40 line bits), which synthesis restructures and the check's proof does not settle within its budget. ``make equivalence`` (the equivalence checker) proves the synthesised and the routed netlist equal to the RTL at every output and macro pin with a checked certificate, and the bench checks every decoded word.
     - ``make equivalence`` on commit acae0d6: synth and routed EQUIVALENT, the inverted-buffer copy NOT-EQUIVALENT; sign-off ``rtl`` passes with the note
     - shown
   * - PR-6
     - With ``ring_clk`` stopped before ``rst_n`` falls and started after the core has left reset, the ring domain is never reset (its synchroniser needs clock edges): CTRL keeps the port enabled, the core opens the intake after its own reset and delivers a block while the ring is stopped.
     - high
     - The core propagates its reset to the ring's control state through a synchronised level (``rg_core_up``) and keeps the port disabled and snapshots off until the ring's echo (``rg_ring_ack``) shows the ring has cleared CTRL and its snapshot state. No flop takes an asynchronous reset.
     - bench ``reset``, case ``ring_clk`` stopped (both orders); fault ``reset_ring_stop`` caught by it; sign-off ``crossings`` with the two new synchronisers
     - shown


Power plan review
=================

The power plan after RTL freeze ("Trochus-FEC slice: specification and plan", section "Power plan
after RTL freeze") was reviewed from the specification, the plan and the power attribution only.

.. list-table::
   :header-rows: 1
   :widths: 5 27 6 27 29 6

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - PF-1
     - A root clock gate opened only by the unit's work loses the record and errata-set free pulses that arrive while the unit is idle: the set stays in use, and a later word or codeword takes a stale record and flips the wrong bits.
     - high
     - Each root enable is reset OR every enable of the gates below it, ``rec_free`` and ``el_free`` among them.
     - assertion in each unit that every register-gate enable implies the root enable; fault ``root_free`` (root enables without the free pulses) caught by bench ``records``
     - shown
   * - PF-2
     - A one-cycle valid flag (``ik_valid``, ``oe_valid``, ``ok_valid``, the recorder stage valids) gets no edge to fall when the work term ends with it; the next stage restarts every cycle.
     - high
     - The root enable holds each pulse flop's own output (``done``, ``v0`` to ``v3``, ``ok_valid``, ``oe_valid``).
     - the same assertions; bench ``workload`` and ``erasures``
     - shown
   * - PF-3
     - ``u_okes`` and ``u_oera`` must take the erasure result and the syndrome strobe of every codeword, decoded or not; a gate opened only for nonzero syndromes loses ``oe_valid`` and pairs the wrong erasure set.
     - high
     - ``u_okes`` root enable holds ``os_valid``, ``oe_valid`` and its pending state; ``u_oera`` holds its scan start and every state but HOLD.
     - the same assertions; bench ``erasures`` and ``limits``
     - shown
   * - PF-4
     - A root enable without reset leaves an idle unit's decision or record valid through a reset; the first block after it takes corrections from before the reset.
     - high
     - Reset is ORed into every root enable, as into every clock-gate enable.
     - bench ``reset`` and ``drain``; four-state reset simulation (``make reset-sim``)
     - shown
   * - PF-5
     - A field moved to an event gate loses the writes of its other events: ``u_ibuf`` ``wshift`` without ``fe_drop`` misaligns word 0 of the next block after a disable in mid-word by 8 bits.
     - medium
     - Each new enable holds the condition of every assignment to the field in the frozen RTL (reset, drop, abort, lock loss).
     - every port of ``u_front``, ``u_isyn``, ``u_ibuf``, ``u_dintl``, ``u_obuf`` and ``u_out`` traced each cycle in all twelve bench runs, equal to the freeze RTLs (``wshift`` left with the shared realignment); bench ``drain``, ``lock`` and ``gaps``
     - shown
   * - PF-6
     - The bank isolation's saving left out the toggles of the slot enables on the new gates: 0.11 mW, not 0.13.
     - low
     - Plan corrected.
     - ``make power`` on commit e7c7192 (runs, "Clean-line power, attempt 3")
     - shown
   * - PF-7
     - The plan stated no cell cost; bank isolation and closing isolation add about 1,200 cells a slice.
     - low
     - Plan states the cells; the synthesis report gives the count.
     - placed cells 55,171 to 56,809 on commit e7c7192 (layout report)
     - shown
   * - PF-8
     - Threshold recovery cannot save 0.02 mW: standard-cell leakage at TT is 0.035 mW, most of it on critical paths.
     - low
     - Plan corrected to at most 0.01 mW.
     - ``make power`` on the ECO layout: standard-cell leakage at TT 0.035 to 0.022 mW (runs, "Clean-line power, attempt 1")
     - shown
   * - PF-9
     - An SRAM clock gate enabled by the chip enable alone breaks the rule that reset is in every clock-gate enable.
     - low
     - The SRAM clock gates were not adopted, so no gate in the design lacks the reset. A gate built later takes enable = reset OR chip enable.
     - the routed netlist has no clock gate on an SRAM clock (runs, "Clean-line power, attempt 2")
     - shown
   * - PF-10
     - Budget arithmetic: a field counted in two measures; 0.03 mW assigned to no unit; the root gates raise the error-dependent increment to about 4.5 mW; the floor is about 4.0 mW (47%), not 4.3 mW (50%).
     - low
     - Plan corrected.
     - ``make power`` on commit e7c7192: clean 6.369, full 10.973 mW
     - shown

Power plan review of release 1.1
================================

The power plan of release 1.1 ("Trochus-FEC slice: specification and plan", section "Power plan
of release 1.1") was reviewed from the requirements, the specification and the power attribution
of release 1.0 only.

.. list-table::
   :header-rows: 1
   :widths: 5 27 6 27 29 6

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - RV-1
     - R4's pair register takes the odd beat from the input of ``u_dintl``'s output register, the end of the macro read path, and that path then crosses the bus to ``u_osyn`` within one 930 ps cycle.
     - high
     - R4 was built with the pair taken from the next beat: placement slack from the macros to the pair register 82.8 ps at SS, the same as to ``dr_sym``. R4 was not adopted, for its power (58.18% of full).
     - placement timing of the R4 build; bench runs ``workload`` and ``clean`` and the ``u_osyn`` assertions on consecutive beats passed on it
     - shown
   * - RV-2
     - The floor counts the nine macro clocks as toggling every cycle (0.196 mW), though macros are accessed in 23% of cycles; with the macro clocks gated by chip enable the floor falls to 3.70 mW, 44.8%.
     - medium
     - The floor is stated with and without macro clock gating. Macro clock gating was built and measured in release 1.0 (61.85% against 61.94%, tree and hold buffers grew, two clock-gate exceptions) and is not repeated.
     - the floor in the specification, section "Power plan of release 1.1"
     - shown
   * - RV-3
     - R2 can remove at most the 24.1% of the ungated clock wire that serves seldom-enabled gates, about 0.17 mW, not 0.25.
     - medium
     - R2 is budgeted at 0.17 mW.
     - R2 alone: clock 1.359 to 1.288 mW clean (0.071), slice 6.336 to 6.182 mW (runs, record "Release 1.1 attempts")
     - shown
   * - RV-4
     - R1's 40-bit stream along the row toggles on every chunk (7.4 to 11.2 mm of wire, 0.11 to 0.17 mW), which R1's saving left out.
     - medium
     - Each pair's branch of the stream is isolated at its source; R1 is budgeted at 0.23 mW net.
     - R1 alone: branch buses 0.257 to 0.403 mW, SRAM-input nets 0.331 to 0.078 mW, slice 6.336 to 6.113 mW
     - shown
   * - RV-5
     - R1's chunk registers drive macro write data directly; the macro's 55 ps hold needed one hold cell a bit on the same structure in ``u_obuf``: 720 to 1,440 cells not counted.
     - medium
     - Hold cells counted in R1's cells and power.
     - R1 alone: hold buffers 663 to 194; release 1.1: 325, none on a chunk-register-to-macro path (power causes, section 1a); hold at FF +1.3 ps at sign-off
     - shown
   * - RV-6
     - R3's parts add to at most 0.25 mW; about 195 flops a cycle stay in ``u_ibuf``, not 87.
     - medium
     - R3 is budgeted at 0.25 mW.
     - R3 alone: slice 6.336 to 6.067 mW; release 1.1: ``u_ibuf`` 1.137 to 0.970 mW, 183.6 flops clocked a cycle
     - shown
   * - RV-7
     - R3 adds the choice of window 5 between two row-parity registers on the read path that had +10 to +80 ps of slack without ``w1``.
     - medium
     - R3 is adopted only with its timing at placement.
     - placement of R3 at SS: window registers +161.5 ps, ``ib_data`` +178.6 ps, fill +331.6 ps
     - shown
   * - RV-8
     - R5 is counted though it is conditional: the ``u_obuf`` slots allow no write delay, so a write during a held-row read-out destroys the held data.
     - medium
     - R5 leaves the budget.
     - the budget
     - shown
   * - RV-9
     - Clock gates moved towards the trunk lose one or two leaf-buffer delays of enable setup and gain enable wire.
     - medium
     - Enable paths are read after the tree.
     - sign-off setup in both modes at every corner, clock-gate enables included: +57.7 ps worst at SS (release 1.1)
     - shown
   * - RV-10
     - R1 and R4 add about 2,200 to 3,400 cells with no utilisation figure inside the frozen outline.
     - medium
     - Cells and utilisation are given per measure and checked against the floorplan's bound.
     - release 1.1: 55,917 placed cells, routed utilisation 56.9%; the floorplan check passes 8 of 8
     - shown
   * - RV-11
     - R1 does not say which macro of a pair takes a row, nor how the write cycle avoids a read of the same single-port macro.
     - medium
     - The write takes the macro of the block being written; the read-out reads the other block's macro, and ``a_row_overrun`` stops a write into a group still being read.
     - ``u_dintl`` assertion ``a_row_overrun``; bench runs ``gaps`` and ``workload``
     - shown
   * - RV-12
     - Figures: 719 nets, not 720; 0.139 mW includes 0.032 mW of register-only leaves; the class column summed to 5.21; the 0.85 mW syndrome figure had no derivation.
     - low
     - Corrected in the plan.
     - the plan
     - shown
   * - RV-13
     - R2 saves less at full load than clean (40 against 44 seldom-enabled gates), so the increment moves.
     - low
     - The ratio is taken from the measured runs.
     - routed power
     - shown

Release 1.2 review
==================

The degrade indication of release 1.2 ("Trochus-FEC slice: interface", sections "Degrade
indication" and "Reset"; specification, section "Release 1.2: degrade indication") was reviewed
twice: DR-15 to DR-18 from the plan, and EC-1 to EC-9 by a reviewer who saw only the requirements
and those two documents. EC-10 was found by the ECO bench. The bench runs named are those of the
ECO bench, the locked bench with ``eco/bench.patch``; each fault is a ``[[fault]]`` of the ECO's
sign-off configuration. EC-4 has a bench of its own, which shows a miss.

.. list-table::
   :header-rows: 1
   :widths: 5 27 6 27 29 6

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - DR-15
     - DEG_THRESH written twice to 10 (toggle back at 0), then ``rst_n`` with both clocks running: the ring reset clears the register, nothing toggles, and a core copy that kept 10 sets STATUS bit 4 on a block of 20 corrected bits while DEG_THRESH reads 0. The same after ``ring_clk`` stops and restarts.
     - high
     - The copy is handled as the snapshot request toggle: cleared by the core reset, held at 0 with the toggle ignored and its reference following the synchroniser while core up is low.
     - run ``reset``: the three reset cases with DEG_THRESH written twice to 10 before each, then DEG_THRESH reads 0, a block of 191 errors leaves bit 4 low, and a write in the first packet after the reset takes effect; fault ``deg_copy_kept`` fails it. Four-state reset simulation of the patched RTL and the ECO netlist.
     - shown
   * - DR-16
     - The frozen constraints bound only the release's crossings: DEG_THRESH's 16 bits, the load toggle and the degrade state into STATUS are timed as synchronous and fail setup, and nothing bounds the data against the toggle.
     - high
     - An ECO constraint file, read after each mode's own, bounds the three crossings at one core cycle with their reasons; three ``[[crossing]]`` entries (two synchronisers, qualified data).
     - ECO sign-off of 322c1c2 (``/work/rel12``) and its release run of 3eda31a: crossings 12 of 12, exceptions, constrained and sdc pass
     - shown
   * - DR-17
     - DEG_THRESH 100, block N read back to word 39 with 2 corrected bits a word (count 80), port disabled and N dropped; block M with 30 corrected bits then reads 110 and sets the state. A partial count can also wrap past 1023.
     - medium
     - The count loads at each block's word 0.
     - runs ``gaps`` (a lock loss part-way through a block with errors, then a clean block: low) and ``alarm`` (a drop by port disable part-way, then a clean block: low); fault ``deg_count_adds`` fails both
     - shown
   * - DR-18
     - A new cell in a free site whose pins conflict with a start net's wires: the net is not rerouted and DRC reports a short.
     - low
     - The route stage takes the wires off every start net that crosses a new cell's pins or body and routes them again; they count in ``nets_rerouted``.
     - ECO route stage (216 start nets in the way, found geometrically); ECO sign-off of 322c1c2: drc 3 of 3, routing 6 of 6, 688 nets rerouted within the goal of 700
     - shown
   * - EC-1
     - A block drains after a disable and a new enable reaches the core before its word 83 is read back: "taken for blocks of the drain only while the port is enabled" and "low after an enable until the next received block's word 83" give different outcomes.
     - high
     - One rule: the state is taken at every word 83 read back while the port is enabled, also for a block of the drain; at the ports, an enable after the block's ``client_sob`` leaves it low and an earlier one may or may not have it taken.
     - interface, section "Degrade indication"; the bench treats the window as free (the ports cannot place the enable inside it)
     - shown
   * - EC-2
     - A write whose byte 5 arrives just before a block's last beat, with a metastable first stage, loads the copy 4 core cycles later; the documents did not show that word 83 is read back later than that.
     - medium
     - The window's lower edge is one ``ring_clk`` cycle (6.4 ns) before the last beat: the copy is loaded within 4.65 ns and the two trees' insertion differs by less than 0.3 ns.
     - run ``erasures``: byte 5 14 to 21 core cycles before the last beat uses the new value; after the last beat either; after ``client_sob`` the old
     - shown
   * - EC-3
     - A STATUS read right after a disabling CTRL write may show bit 4 either way; the documents gave no bound, and no rule for an enable meeting word 83.
     - medium
     - The interface bounds it at the ports: bit 4 reads 0 from byte 1 at least 4 ``ring_clk`` cycles after the disabling byte 5; an enable in the cycle of word 83's read-back takes the state.
     - run ``alarm``: bit 4 low while the port is disabled and after the re-enable until the next block ends
     - shown
   * - EC-4
     - ``ring_clk`` stops one or two edges after ``rst_n`` falls: on restart the ring takes a reset of one cycle at the second edge and abandons a packet started at the first, which the documented case 3 served.
     - medium
     - The case is described in the interface, section "Cases".
     - bench ``tests/eco/tfec_ring_stop_tb.sv`` (``make eco-ring-stop``, run by ``ci-eco``): ``ring_clk`` stopped after one and after two edges with ``rst_n`` low, CTRL and DEG_THRESH written before; fault ``ring_stop_keep`` fails it. On the patched RTL of 3eda31a the case after two edges passes; after one edge byte 0 of the packet at restart edge 1 leaves the node with done set (``ring_out_frame`` 1, ``ring_out_data`` c0 for a write, 80 for a read) in the cycle before the ring reset at edge 2, against "the byte sampled at the third edge is the first to pass"; its write has no effect. The ring reset synchroniser's second stage is still low at that edge; release 1.1 has the same synchroniser and packet logic. The bench stays in, held to these five failing rows (``tests/eco/ring_stop.miss``): CI fails if a row stops failing or another fails.
     - miss
   * - EC-5
     - After a restart of ``ring_clk`` that took no reset, a read of DEG_THRESH at the first or second edge returns the value before the stop, which the documents did not list.
     - medium
     - DEG_THRESH joins the reads that may return the old value; registers read 0 after a restart until they are written.
     - run ``reset``, case ``ring_clk`` stopped before ``rst_n`` falls: DEG_THRESH reads 0 from the third edge, a first-packet write reads back
     - shown
   * - EC-6
     - The specification did not say how the 57 new flops are scanned, which chains they join or how the chain rule holds for the two new synchronisers.
     - medium
     - New flops are scan flops stitched into the nearest chain of their domain (ring flops on chain 15); no chain ends on a first stage; the scan flush covers every chain.
     - ECO scan stage; on the ECO layout of 322c1c2, ``make eco-scan-flush`` 16 of 16 chains (7,774 flops) and ``make eco-floorplan`` 8 of 8
     - shown
   * - EC-7
     - The documents gave the new clock-gate enables without the reset term that DR-4 requires, so bit 4 could clear one cycle after bits 0 to 3.
     - low
     - Each new gate's enable takes its domain's reset, as the RTL had it; the specification now says so.
     - four-state reset simulation of the patched RTL and the ECO netlist
     - shown
   * - EC-8
     - "The toggle's clear is never taken as a write" is false: a clear that reaches the core after core up rises is taken as a load, of the cleared 0; the data also changes without a toggle edge at a clear.
     - low
     - The interface and the crossing table state the actual guarantee.
     - run ``reset`` (copy 0 after each case)
     - shown
   * - EC-9
     - The first-packet write after a ``ring_clk`` restart rests on an underived margin of 0.82 ns.
     - low
     - The interface derives it (core up one register after the acknowledgement's synchroniser, both crossings bounded at 930 ps).
     - run ``reset``: a write in the first packet after each reset case takes effect
     - shown
   * - EC-10
     - A write packet cut by a frame bit where byte 5 was due took effect with the new packet's byte 0 as data (CTRL and SNAP in release 1.1, DEG_THRESH in the first build of 1.2), against the interface ("Packet").
     - medium
     - The ring node drops the cut write (``do_write`` needs no frame bit at byte 5).
     - run ``ring``: an abandoned DEG_THRESH write leaves the register unchanged
     - shown

Release 1.3 review
==================

The first draft of the specification's section "Release 1.3: reset handshake" fixed EC-4 with an
asynchronous-assert, synchronous-deassert ring reset synchroniser. Its review broke that draft
(DR-20 to DR-23) and found a fault of releases 1.1 and 1.2 (DR-19), which release 1.3 fixes. A
reviewer who saw only the requirements, the interface and the specification then tried to break
the change (HS-1 to HS-9). The power-up bench is ``tests/eco13/tfec_powerup_tb.sv``; its faults are
in ``tests/eco13/faults``.

.. list-table::
   :header-rows: 1
   :widths: 5 27 6 27 29 6

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - DR-19
     - Power-up with ``ring_clk`` not running: the ring's flops power up with the acknowledgement at 0 and CTRL at 1 (1 power-up in 4). The core leaves reset, sees the acknowledgement low, raises core up in its first cycle, and the port enable follows the unreset CTRL: ``alarm_lol`` rises and the intake opens at the next predicted block start without a write. When ``ring_clk`` starts, the ring sees core up high and never clears CTRL. A powered-up snapshot or DEG_THRESH load toggle acts likewise.
     - high
     - The acknowledgement becomes an echo that changes only in a cycle that clears CTRL, SNAP and DEG_THRESH (0 in the ring reset, inverted in each later clearing cycle); the core holds the synchronised echo in its reset and raises core up only after it changes (specification, section "Release 1.3: reset handshake").
     - Power-up bench (``make eco13-powerup``): the ring's flops started in each of the 16 states of echo, CTRL, the snapshot request toggle and the DEG_THRESH load toggle, ``ring_clk`` starting in reset, 5.1 ns and 2 us after the core leaves reset (the last two also with the ring's synchronisers powered up out of reset), six first packets, flops otherwise at 0 and at random: 1,152 runs pass on 1.3's copy. On 1.2's copy (``make eco13-powerup-before``) exactly the 192 runs with the echo at 0 and ``ring_clk`` starting after the reset fail each way, in the expected checks: core up rises before any clear, the port enables itself with CTRL at 1, a snapshot is taken with the toggle at 1, and with the synchronisers out of reset the ring never clears (DEG_THRESH keeps its power-up value). A powered-up DEG_THRESH load toggle does not load 1.2's copy, since the copy's edge reference follows its synchroniser in the first cycle after reset. Four faults (``make eco13-powerup-faults``): ``ack_seen_no_load`` and ``core_up_level`` fail core-up, ``echo_free`` port-off, ``echo_held`` handshake. Four-state reset simulation with ``ring_clk`` stopped through and after the reset, the echo held at 0 and at 1 (``tools/reset_sim.sh --ring-stopped``, run by ``make eco13-reset-sim``): passes on 1.3's RTL and netlist; on 1.2's RTL and ECO netlist the runs with the echo at 0 fail with ``alarm_lol`` and the port enable unknown (``make eco13-reset-before``).
     - shown
   * - DR-20
     - The ring stop bench encodes the synchronous synchroniser: with an asynchronous clear, edge 1 of a one-edge stop clears the acknowledgement, so core up rises during the stop; the bench's [core-up] rows fail in all 8 sub-cases and [ring-reset] in the 4 one-edge sub-cases.
     - high (first draft)
     - The synchroniser stays as released.
     - ``make eco13-ring-stop``: the locked ring stop bench on 1.3's copy fails with exactly its five listed rows (``tests/eco/ring_stop.miss``) in both runs, and its fault ``ring_stop_keep`` is caught
     - shown
   * - DR-21
     - ``rst_n`` falls 0.2 ns before the last ``ring_clk`` edge ahead of a stop; the asynchronous assertion path (clear to output, reset mux, reset tree, about 0.3 to 0.5 ns at SS) misses that edge, the node serves byte 0 there, and the next node samples it at restart edge 1. A full false path on that path also fails sign-off's constrained check.
     - medium (first draft)
     - Not adopted (DR-22).
     - none: the first draft is not built
     - closed
   * - DR-22
     - Two DFFASRHQNx1 flops without scan twins and with asynchronous clears, against "Full scan, synchronous resets" (requirements, "Clocks and modes"); the scan flush and the floorplan and scan checks report them.
     - medium (first draft)
     - The asynchronous synchroniser is dropped. EC-4 stays a listed miss, with the interface's controller rule: no packet byte 0 at the first two edges of a restarted ``ring_clk``.
     - scan flush and floorplan and scan checks of the 1.3 layout (``make eco13-checks``): 7,775 scan flops, all on the 16 chains and flushed, none without a scan twin; floorplan and scan targets 8 of 8
     - shown
   * - DR-23
     - The release's dont-use list bars the kit's only asynchronous-clear flop, the edit stage maps every new register to a scan twin, and the change derivation pairs registers by D and clock and reads no clear pin, so a kept register would lose its clear with the derivation's check still passing.
     - medium (first draft)
     - Moot with DR-22. A later change to a register's set or clear pins needs the derivation to compare them.
     - none: 1.3 changes no set or clear pin
     - closed
   * - HS-1
     - A snapshot request toggle and the echo change in one ring edge (a clear after a power-up with the toggle at 1, or after a stop that followed an odd number of SNAP writes). With the echo's path short and the toggle's near 930 ps, and the toggle's first stage resolving late, the toggle's synchroniser shows the clear two core cycles after the echo's; core up, one register after the echo's, is then high one cycle while the old toggle shows, and the core takes a snapshot nobody requested. The same holds for CTRL bit 0 (a port enable for one cycle).
     - high
     - The four ring-to-core synchronisers that one ring edge can change together are bounded at 400 ps, so their arrivals lie less than a core cycle apart less the aperture, and each two show one edge's changes at most one cycle apart, which core up's register covers (constraint patch ``eco13/constraints.patch``; interface, section "Reset handshake"). The design is unchanged. In release 1.2's layout the four paths take 32 to 89 ps at SS (spread 56 ps) and 14 to 40 ps at FF.
     - ``make eco13-crossings`` (``eco13/crossings.tcl``) on the 1.2 and 1.3 layouts at SS and FF: in 1.3, 47 to 89 ps at SS (spread 42 ps) and 21 to 40 ps at FF, each under its 400 ps bound; the release 1.3 sign-off's exceptions (36, each with its reason, none matching no path), constrained (every path between clocks timed or bounded) and slack checks pass with the bounds in both modes
     - shown
   * - HS-2
     - The first-packet derivation said core up rises by e3 + 5.58 ns and then crosses within 930 ps, which lands after e4 (e3 + 6.4 ns) and would lose the write at e6.
     - medium
     - The derivation is corrected: the echo's synchroniser shows the change by e3 + 3.72 ns, core up rises by e3 + 4.65 ns and reaches the ring's synchroniser by e3 + 5.58 ns, 0.82 ns before e4; core up is the first register after the echo's synchroniser and its crossing has no further stage.
     - power-up bench: a write in the first packet served takes effect in every start, state and first packet, the start 5.1 ns after the reset with byte 0 at the first edge included
     - shown
   * - HS-3
     - ``ring_clk`` stops right after the ring reset's first edge sets an echo of 1 to 0, within about 3 core cycles of the core leaving reset: the core holds the old echo and sets core up during the stop, against "the core domain runs with core up low".
     - medium
     - The interface states it: core up may rise then, after the ring reset has cleared CTRL, SNAP and DEG_THRESH, so the port stays disabled. The specification says that core up waits for the other value than the one ``ack_seen`` held.
     - interface, section "Cases"; every echo change is a clear (power-up bench, check handshake)
     - shown
   * - HS-4
     - A ring of several nodes at power-up with ``ring_clk`` starting after ``rst_n`` has risen: a node whose packet state powered up inside a write that it serves completes it from the bytes that pass after its clear; the first frame bit reaches later nodes one edge later each, so no controller timing protects every node, and a port can enable without a write.
     - high
     - Not fixed in the design: abandoning the packet in every clearing cycle would lose the first-packet write after a restart without a reset, which the interface keeps. The interface states the effect and the rule: the slice needs a ring reset before the ring carries packets (``ring_clk`` runs at least 4 cycles with ``rst_n`` low at power-up, or ``rst_n`` is applied again once it runs). Releases 1.1 and 1.2 have the same packet logic.
     - interface, section "Cases"; no bench: the case needs a system of several nodes
     - miss
   * - HS-5
     - A powered-up read served at power-up replaces passing bytes; if it replaced the controller's byte 0, the frame byte would become a write with an arbitrary hop count.
     - low
     - The node never replaces a byte with the frame bit: its output takes read data only for bytes without it, and changes a frame byte's done bit and hop count only, as for every packet. The interface states it.
     - read in ``u_ring``'s output multiplexer (``out_nx``): read data replaces only bytes without the frame bit
     - shown
   * - HS-6
     - The documents did not decide a ``ring_clk`` start between ``rst_n`` rising and the core leaving reset, a stop after ``rst_n`` has risen, or how a clock that starts or stops in the reset pulse counts toward its 4 cycles.
     - low
     - The interface decides them: such a start acts as a start after reset, no stop after ``rst_n`` rises until the next reset, and the 4 cycles count a clock that runs through the whole pulse.
     - interface, section "Cases"
     - shown
   * - HS-7
     - Exact edge counts after ``rst_n`` changes are one edge longer when the change falls in a synchroniser's setup window; "the core sees the port disabled 2 edges later" disagreed with "3 to 5 edges" for the same CTRL crossing.
     - low
     - The interface states the extra edge and gives the CTRL crossing one figure, 3 to 5 core edges.
     - interface, sections "Reset" and "One domain in reset"
     - shown
   * - HS-8
     - The specification said the four-state simulations resolve the echo; with ``ring_clk`` stopped through the reset the echo stays unknown, and core up's next state with it.
     - low
     - The specification states that the stopped-clock runs hold the echo at 0 and at 1 in turn; the four-state run with both clocks running resolves it through the ring reset.
     - ``make eco13-reset-sim``: both-clocks run and the four stopped-clock runs on the 1.3 RTL and netlist
     - shown
   * - HS-9
     - At power-up the outputs hold their power-up values until the core's reset synchroniser asserts the reset, up to 2.79 ns.
     - low
     - The interface states that outputs are defined from the third edge of their clock with ``rst_n`` low.
     - interface, section "Reset"; four-state reset simulation checks from the third core edge
     - shown

Surviving mutants
=================

Sign-off's mutant check, default draw: 29 of 30 caught over all modules and 18 of 20 in control
logic. Each survivor of the first draw got a better test where a port can show it. The answers
on ``chunk_take`` and ``v3`` come from the RTL of release 1.1, commit 801ef89 ("Trochus-FEC slice:
layout runs", section "Surviving mutants of release 1.1").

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
     - proved equal: ``make mutant-proofs`` (the equivalence checker, mode reset, 4 threads) on
       ``u_ibuf`` and ``u_dintl`` joined as in the slice, every other input free, every output of
       both compared: EQUIVALENT, exit 0, 6,057 points, 184 s. The same job on a mutant that bench
       run records catches (the restart term of ``wr_rem_next`` stuck at 1): NOT-EQUIVALENT, exit
       1, 6 s. Assumed: one ``core_clk`` tick of reset before the run, ``scan_en`` and
       ``scan_mode`` at 0, the SRAMs compared at their pins, x of elaboration as 0 (x as 1 proved
       equal, 2 s). The whole slice ends undecided (exit 2, 900 s budget spent)
   * - control
     - ``u_ichien`` ``v3`` reset value inverted
     - caught at the ports of ``u_ichien``: unit bench ``tests/unit/run_ichien_reset.sh``
       (66 s). A reset of 1 to 4 cycles in the last cycles of a search releases the dropped
       word's record: 8 of 288 resets fail on the mutant, none on the RTL. At the slice's ports
       it is judged invisible, not proved: every inner-buffer slot is free after the reset, so
       the record is freed at once. On ``u_ichien`` and ``u_ibuf`` with free inputs the equivalence checker finds
       a difference at ``ib_flag_valid`` (exit 1, 481 s); free inputs can take a slot to pending
       within two cycles of a reset, the slice's front end cannot
   * - control
     - ``u_ibuf`` ``wstart0`` stuck at 1
     - no port shows it: it re-marks word 83's slot, already being written, with the same values; an internal assertion sees it, and sign-off drops assertions
