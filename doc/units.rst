=====================================
Trochus-FEC slice: unit interfaces
=====================================

The contract between the units of ``tfec_slice``. The wiring is in ``rtl/tfec_slice.sv``.
What the ports and registers show is in the interface specification; the decoding rules
are there too.

.. contents::
   :local:

Common rules
============

- One module per file, ``rtl/<module>.sv``. Instance names as in the top: ``u_front``, ``u_isyn``,
  ``u_ikes``, ``u_ichien``, ``u_ibuf`` (with ``u_ibuf_ram``), ``u_dintl`` (with ``u_dram0`` to
  ``u_dram5``), ``u_osyn``, ``u_oera``, ``u_okes``, ``u_ochien``, ``u_obuf`` (with ``u_obuf_ram0``,
  ``u_obuf_ram1``), ``u_out``, ``u_regs``, ``u_ring``.
- ``clk`` is ``core_clk`` in every unit but ``u_ring`` (``ring_clk``). ``rst`` is the domain's
  synchronised reset, active high; it acts synchronously.
- Only control and state flops take the reset (state machines, counters, pointers, valid bits,
  record and decision flags, registers). Data flops have no reset and are qualified by valid bits.
- Clock gating: each register group is clocked by a ``tfec_cg`` instance whose enable is
  ``rst | <the group has work>``, with ``te`` tied to ``scan_en``. A group's enable is high while
  the group must capture: its input's valid, its own busy state, or the reset. Flops that must run
  every cycle are few (the lock state machine, the registers).
- Operand isolation: where a combinational block's inputs keep toggling while its result is unused,
  an AND with the valid bit holds them (for example the line bus into the front end while the
  intake is closed). None on SRAM read data and none on the outer key-equation broadcast.
- SRAMs only through ``tfec_sram_64x256`` and ``tfec_sram_256x256``; clock gates only through
  ``tfec_cg``; synchronisers only through ``tfec_sync2``.
- No back-pressure anywhere except ``ob_ready``. A unit that could be given work while busy
  asserts that it is not (``assert property`` or an immediate assertion in ``always_ff``); the
  line rate guarantees it.
- Packed arrays: element i at bits ``[W*i +: W]``. GF(2^m) elements: bit k is the coefficient of
  α^k (inner, GF(2^11), x^11 + x^2 + 1) or β^k (outer, GF(2^10), x^10 + x^3 + 1).
- A ``*_valid`` is a one-cycle pulse unless stated otherwise. Fields beside a valid are
  meaningful only with it.
- Pipelining: logic between flops fits about 740 ps at the SS corner (about 25 gate levels
  of two-input cells). Wide XOR trees, popcounts and priority encoders are pipelined.

Front end (``u_front``)
=======================

Inputs: ``line_data``, ``line_valid``, ``line_sob`` (pins, registered first), ``port_en``
(synchronised level from ``u_regs``).

=================  ====  ======================================================================
signal             bits  meaning
=================  ====  ======================================================================
``fe_valid``       1     a beat accepted into the intake (one pulse a valid line beat)
``fe_data``        40    the beat; bit 39 first on the line
``fe_beat``        13    beat index in the block, 0 to 4300
``fe_word``        7     the word that owns bit 39 of the beat, 0 to 83
``fe_wslot``       3     that word's inner-buffer slot: running count of words started, mod 8
``fe_wend``        1     a word's last bit (its fill bit) lies in this beat
``fe_wend_n``      6     bits of the ending word in this beat, counted from bit 39:
                         8, 16, 24, 32 or 40; the next word (slot ``fe_wslot + 1``) starts at
                         bit ``39 - fe_wend_n``, unless ``fe_last``
``fe_last``        1     beat 4300: word 83 ends with 32 bits; bits 7:0 are block fill
``fe_blk``         1     block parity: number of completed blocks since reset, mod 2; a dropped
                         block's parity is used again by the next block
``fe_drop``        1     pulse, never with ``fe_valid``: the block in progress (accepted beats,
                         last beat not) is dropped; its words' slots are void
``intake_en``      1     level: the intake is open
``locked``         1     level: lock state LOCKED
``lock_loss``      1     pulse: LOCKED to HUNT (misses or a gap; not port disable)
=================  ====  ======================================================================

- Word w ends in beat floor((2048w + 2047) / 40) with ``fe_wend_n`` = 8(w+1) mod 40, or 40.
- The slot counter advances for every word started, also in a dropped block.

Inner syndromes (``u_isyn``)
============================

Inputs: the ``fe_*`` beat stream. One accumulator: each word is first realigned to start at bit 0,
so no beat feeds two words; the word's last 7 code bits are added one cycle after its last beat.

=================  ====  ======================================================================
``is_step``        1     combinational, in the beat's cycle: ``is_win`` holds 40 bits of the word;
                         ``fe_valid`` but for a word-end beat that holds only the word's last 8 bits
``is_win``         40    combinational: the beat realigned to the word, word bits 40i to 40i+39
``is_valid``       1     a word's syndromes, at most 2 cycles after the beat that ended it
``is_syn``         88    S1 at [10:0], S3 at [21:11], ..., S15 at [87:77]; S_k = r(α^k) with
                         r(x) = sum of line bit n of the word times x^(2046-n), n = 0 to 2046
``is_zero``        1     all eight syndromes zero
``is_slot``        3     the word's slot
``is_word``        7     the word's index in its block
``is_blk``         1     the word's block parity
=================  ====  ======================================================================

- ``fe_drop`` clears the word in progress; no ``is_valid`` is given for it.
- The slice's only word realignment (32-bit ``prev``, shift code, 5:1 window) is here; ``u_ibuf``
  takes ``is_win`` and ``is_step`` from it.
- The closing multiplier sees ``acc`` only in the cycle after a word's last beat (operand
  isolation), so it does not toggle between word ends.

Inner key equation (``u_ikes``)
===============================

Takes ``is_valid & ~is_zero``. Inversionless Berlekamp-Massey for binary BCH, t = 8, two cycles an
iteration, eight iterations.

=================  ====  ======================================================================
``ik_valid``       1     the locator, 17 cycles after ``is_valid`` (fixed)
``ik_lambda``      99    Λ0 at [10:0] to Λ8 at [98:88]; any nonzero scale
``ik_deg``         4     deg Λ (meaningful when not ``ik_fail``)
``ik_fail``        1     the locator's length exceeds 8: the word is uncorrectable
``ik_slot``        3     the word's slot
=================  ====  ======================================================================

- At most one word each 51 cycles.

Clock: the root gate ``u_cg_root`` on ``clk`` drives the unit's three register gates. Its enable is
``rst | start | busy | done``, with ``start`` = ``is_valid & ~is_zero``: open from a word with
nonzero syndromes through its ``ik_valid`` cycle, closed for zero-syndrome words.

Inner Chien (``u_ichien``)
==========================

Takes ``ik_valid``. Searches the 2047 code positions, ``CHIEN_P`` a cycle, in
ceil(2047/``CHIEN_P``) cycles, then ranks and records the roots in four pipeline stages (group
counts; group offsets with the running count; in-group ranks with slot select; position write).
Writes the error record into set r = ``ik_slot[0]``.

=================  ====  ======================================================================
``rec_valid``      2     level per set: the record is complete; cleared by ``rec_free``
``rec_slot``       6     set r's slot at [3r +: 3]
``rec_pos``        176   set r entry i at [88r + 11i +: 11]: line bit index n (0 to 2046) of
                         an error in the word, for i < count, in increasing n
``rec_cnt``        8     set r's error count at [4r +: 4] (0 when flagged)
``rec_flag``       2     set r: uncorrectable (``ik_fail``, deg Λ > 8, or roots ≠ deg Λ)
``rec_free``       2     input, pulse: ``u_ibuf`` has taken set r
=================  ====  ======================================================================

- A root α^-i of Λ locates x^i, which is line bit n = 2046 - i.
- The record is complete at most ceil(2047/``CHIEN_P``) + 8 cycles after ``ik_valid``.
- A set is free before its next word arrives (the inner buffer takes it within 2 cycles of
  ``rec_valid``); an assertion checks this.

Clock: the root gate ``u_cg_root`` on ``clk`` drives the unit's 23 register gates. Its enable is
``rst | ik_valid | busy | v0 | v1 | v2 | v3 | rec_free[0] | rec_free[1]``: open from ``ik_valid``
through the search and the four record stages, and in each ``rec_free`` cycle, which clears
``rec_valid``.

Inner buffer (``u_ibuf``)
=========================

One ``tfec_sram_64x256`` (instance ``u_ibuf_ram``) holds only the information part of each word,
as word-aligned 40-bit windows (word bits 40i to 40i+39, i = 0 to 48; for word 83 of a block,
i = 0 to 27), six windows a row, in a circular buffer of 64 rows; each block starts on a row
boundary. Writes have priority over reads. Word-aligned rows of 256 bits would need a row
assembler at a varying bit position (about 1,000 multiplexers) and an extra read a word.

- Write side: takes the word-aligned windows of ``u_isyn`` (``is_win`` with ``is_step``) and
  assembles them into rows. Each held window sees ``is_win`` only while it captures, and the
  window slice of the macro write data moves only at a row write (operand isolation).
- Slot status: on ``is_valid & is_zero`` the slot's outcome is known (no correction, flag 0,
  count 0). Otherwise the outcome is the record in set ``slot[0]`` with ``rec_slot == slot``;
  at the start of the word's read-back the record is copied into the buffer's own registers and
  ``rec_free`` is pulsed. A record for a void slot (dropped block) is freed at once.
- Read-back in word order: reads the 8 rows, inverts the recorded bits (none when flagged),
  drops parity and fill bits, and streams the information bits.
- Read-back registers: windows 0 to 4 of the row held (200 bits), and window 5 in one of two
  registers by row parity, so that window 5 of the row before stays when the next row loads
  before it is taken. Two 40-bit window registers take the windows in turn; a chunk is the
  left-over bits of the window before and the head of the window taken last, in one 80-to-40
  shift. A window writes one register and a chunk one ``ib_data``; the window size, fill and
  output flags are clocked only when they change.

=================  ====  ======================================================================
``ib_valid``       1     a chunk of the block's information stream
``ib_data``        40    chunk k: stream bits 40k to 40k+39, bit 40k at [39]; so stream symbols
                         4k to 4k+3 at [39:30], [29:20], [19:10], [9:0]
``ib_first``       1     chunk 0 of a block
``ib_blk``         1     the block's parity (``fe_blk`` of its beats)
``ib_abort``       1     pulse: the block being streamed was dropped; no more of its chunks
``ib_flag_valid``  1     a word's flag, given before the word's first chunk
``ib_flag``        1     the word is flagged uncorrectable
``ib_flag_word``   7     the word's index; index 0 opens the flags of the next block streamed
``ib_stat_valid``  1     a word's outcome, for the counters (same cycle as its flag)
``ib_stat_flag``   1     flagged
``ib_stat_cnt``    4     corrected bits (0 when flagged)
=================  ====  ======================================================================

- Exactly 4092 chunks a block (16,368 symbols); the last 876 information bits are not sent.
- At most one chunk a cycle; the stream keeps up with the line (1959 bits a word in at most
  51 cycles).
- ``fe_drop``: the dropped block's slots become void, its words are not read back, and if its
  stream had started ``ib_abort`` is given. Words of the block before it are still read back.

Deinterleaver (``u_dintl``)
===========================

Six ``tfec_sram_256x256`` (``u_dram0`` to ``u_dram5``): group A (0 to 2) holds blocks of parity 0,
group B (3 to 5) parity 1.

- Staging: 3 symbol rounds x 16 codewords (48 symbols, 12 chunks). Each full staging writes two
  rows: codewords 0 to 7 and codewords 8 to 15, each row holding positions 3t, 3t+1, 3t+2 of
  eight codewords (240 of 256 bits).
- Row R of a group (R = 341h + t, h the codeword half, t = 0 to 340) lies in macro R mod 3 at
  address R div 3.
- The 40-bit stream splits where it enters the unit into one branch a pair (``u_wsplit``); a
  branch carries ``ib_data`` only while its pair takes a chunk and is zero otherwise, so each chunk
  toggles one branch.
- Write data: each pair holds, in its channel, six 40-bit chunk registers for the row it writes
  next (720 flops in all) and drives its 240 write-data pins directly from them, so a pin toggles
  only where the pair's next row differs from its last. Chunks 4p and 4p + 1 of a staging go to
  the lower row's pair (t mod 3), chunks 4p + 2 and 4p + 3 to the upper row's pair ((t + 2) mod 3).
  A register's D pins see the branch only while the register takes a chunk.
- Flags: 84 a block, two sets by parity, in flops. ``ib_abort`` clears the staging, the write
  pointer and the flags of the block being written.
- Read side: a block is read once all its 4092 chunks are written; codewords 0 to 15 in order,
  four symbols a cycle, 256 cycles a codeword with no gap (4096 cycles a block).
- Pairs: ``u_dram0`` and ``u_dram3``, ``u_dram1`` and ``u_dram4``, ``u_dram2`` and ``u_dram5`` face each
  other and share one write-data branch, since only one group is written at a time.
- Flag timing: a block's flags are held until its read ends, about 4099 cycles after its last chunk;
  the next block of the same parity gives its word-0 flag at least 182 cycles later at the line's
  block period (measured in the unit bench). An assertion checks it.

=================  ====  ======================================================================
``dr_valid``       1     a beat of a codeword
``dr_sym``         40    beat 0: [39:30] = 0 (a pad), then r_0, r_1, r_2; beat k (1 to 255):
                         r_(4k-1), r_(4k), r_(4k+1), r_(4k+2); r_j is position j
``dr_first``       1     beat 0
``dr_last``        1     beat 255
``dr_cw``          4     codeword index
``dr_blk``         1     block parity
``dr_flags``       84    the read block's flags, bit w = word w; stable from codeword 0's
                         first beat to codeword 15's last
=================  ====  ======================================================================

- A codeword's 256 beats take at most 260 cycles; codewords follow with at most 10 cycles between
  them. A block's 16 codewords take at most 4256 cycles.

Outer syndromes (``u_osyn``)
============================

=================  ====  ======================================================================
``os_valid``       1     a codeword's syndromes, at most 2 cycles after ``dr_last``
``os_syn``         160   S_i at [10i +: 10], S_i = r(β^i), r(x) = sum of r_j x^(1022-j), i = 0 to 15
``os_zero``        1     all sixteen zero
``os_cw``          4     the codeword's index
``os_blk``         1     the codeword's block parity
=================  ====  ======================================================================

Outer erasures (``u_oera``)
===========================

Starts at ``dr_valid & dr_first`` for codeword ``dr_cw``, from ``dr_flags``. Symbol s = 16j + c is
erased when a bit 10s to 10s+9 lies in a flagged word (word of information bit b: floor(b / 1959)).
Builds Γ(x) = product over erased j of (1 + β^(1022-j) x) serially, with two GF(2^10) multipliers.

=================  ====  ======================================================================
``oe_valid``       1     Γ of the codeword, no later than its ``dr_last`` plus 2 cycles
``oe_gamma``       170   Γ_i at [10i +: 10], Γ_0 = 1
``oe_cnt``         5     e, 0 to 16 (0 when more than 16)
``oe_over``        1     more than 16 erasures: Γ = 1, decode errors alone
=================  ====  ======================================================================

- One ``oe_valid`` for every codeword, zero syndromes or not.

Clock: the root gate ``u_cg_root`` on ``clk`` drives the unit's three register gates. Its enable is
``rst | (dr_valid & dr_first) | (state != HOLD) | oe_valid``: open from a codeword's first beat
through its ``oe_valid`` cycle.

Outer key equation (``u_okes``)
===============================

Pairs each ``os_valid`` with the ``oe_valid`` of the same codeword (both come once a codeword, in
order). A codeword with ``os_zero`` is not decoded here (its ``oe`` is discarded). Erasure-aware
reformulated inversionless Berlekamp-Massey: one iteration a cycle, 16 iterations, the discrepancy
from a register.

=================  ====  ======================================================================
``ok_valid``       1     at most 40 cycles after ``os_valid``
``ok_psi``         170   errata locator Ψ_i at [10i +: 10], i = 0 to 16
``ok_omega``       160   errata evaluator Ω_i at [10i +: 10], i = 0 to 15: Ω(x) = S(x)Ψ(x) mod x^16,
                         S(x) = sum of S_i x^i; Ψ and Ω may share one nonzero scale factor
``ok_deg``         5     deg Ψ
``ok_fail``        1     e + 2(deg Ψ - e) > 16, or deg Ψ differs from the algorithm's register
                         length: uncorrectable
``ok_cw``          4     the codeword's index
``ok_blk``         1     the codeword's block parity
=================  ====  ======================================================================

Clock: the root gate ``u_cg_root`` on ``clk`` drives the unit's five register gates. Its enable is
``rst | os_valid | oe_valid | busy | start | ok_valid`` (``busy``: state not IDLE; ``start``: both
halves pending and the array idle): open in each valid-in cycle, since the pairing flags change for
zero-syndrome codewords too, and from the start through the ``ok_valid`` cycle.

Outer Chien and Forney (``u_ochien``)
=====================================

Takes ``ok_valid``. Searches positions j = 0 to 1022, four a cycle (256 cycles). Position j is a
root when Ψ(X^-1) = 0 with X = β^(1022-j); its errata value is Y = X Ω(X^-1) / Ψ'(X^-1).
The codeword is flagged when ``ok_fail`` or the root count differs from ``ok_deg``. Writes the list
into set r = ``ok_cw[0]``.

=================  ====  ======================================================================
``el_valid``       2     level per set: the decision is complete; cleared by ``el_free``
``el_cw``          8     set r codeword at [4r +: 4]
``el_blk``         2     set r block parity
``el_flag``        2     set r flagged
``el_cnt``         10    set r entries at [5r +: 5], 0 to 16 (0 when flagged)
``el_pos``         320   set r entry i position j at [160r + 10i +: 10], increasing j
``el_val``         320   set r entry i value Y at [160r + 10i +: 10]
``el_free``        2     input, pulse: ``u_out`` has taken set r
=================  ====  ======================================================================

- Complete at most 276 cycles after ``ok_valid`` (16 roots in the last four groups share one
  pipelined inverter, one root a cycle). ``ok_valid`` comes at least 256 cycles apart (asserted).

Clock: the root gate ``u_cg_root`` on ``clk`` drives the unit's 96 register gates. Its enable is
``rst | ok_valid | busy[0] | busy[1] | el_free[0] | el_free[1]``: a set is busy from its
``ok_valid`` until its last errata value is written, which covers the search, the root queue and
the divider, and ``el_free`` clears ``el_valid``. Zero-syndrome codewords leave it closed.

Outer buffer (``u_obuf``)
=========================

Two ``tfec_sram_64x256`` (``u_obuf_ram0``, ``u_obuf_ram1``): a circular buffer of 128 rows, rows
alternating between the two macros (row r in macro r[0] at address r[6:1]), each row freed once
read. A row holds six beats of one codeword (24 symbols) and a header (codeword, block parity,
first and last flags); a codeword takes 43 rows. Rows of 25 symbols would let a beat straddle two
rows and need a symbol rotator on each side (about 750 cells). Stores every ``dr`` beat of every
codeword and gives them back in order.

- Each of the six beat slots takes ``dr_sym`` ANDed with its own capture enable.
- The read mux selects the macro that the last read addressed, from a flop set at the read. The
  250-bit read row therefore changes once a read, not again when the read pointer moves at load.

=================  ====  ======================================================================
``ob_valid``       1     a beat is offered (same format as ``dr_sym``)
``ob_ready``       1     input: ``u_out`` takes the beat
``ob_sym``         40    the beat
``ob_first``       1     as ``dr_first``
``ob_last``        1     as ``dr_last``
``ob_cw``          4     as ``dr_cw``
``ob_blk``         1     as ``dr_blk``
=================  ====  ======================================================================

- Never full in operation (peak 98 rows in the unit bench); an assertion checks it.

Output (``u_out``)
==================

- Decision order: every ``os_valid`` enters a queue (codeword order). A codeword with ``os_zero``
  has no errata and flag 0. Otherwise it waits for ``el_valid`` of set ``cw[0]`` with matching
  ``el_cw`` and ``el_blk``, copies the list into its own registers and pulses ``el_free``.
- Then reads the codeword from ``u_obuf`` (``ob_ready``), adds the errata values, and packs the
  information symbols (j = 0 to 1006) four a client beat, continuous over the block.
- ``client_sob`` on the first beat of codeword 0; ``client_uncorr`` on each beat holding a symbol
  of a flagged codeword.
- Up to three symbols wait for the next client beat, one in each ``acc`` slot. Slot i is loaded
  only when more than i symbols wait after the beat, since only those slots are read;
  ``client_data`` is loaded only on a client beat.

=====================  ====  ==================================================================
``out_stat_valid``     1     a codeword's decision, for the counters
``out_stat_flag``      1     flagged
``out_stat_cnt``       5     corrected symbols: nonzero errata values (0 when flagged)
``out_blk_done``       1     with the block's last client beat
``out_blk_uncorr``     1     with ``out_blk_done``: a codeword of the block was flagged
=====================  ====  ==================================================================

Registers (``u_regs``) and ring node (``u_ring``)
=================================================

=======================  ====  =============================================================
``rg_port_en``           1     ring domain, level: CTRL bit 0
``rg_snap_tgl``          1     ring domain: toggles once a snapshot request
``rg_snap_done_tgl``     1     core domain: toggles once a snapshot is taken
``rg_status``            4     core domain: {intake open, ``alarm_uncorr``, ``alarm_lol``, LOCKED}
``rg_shadow``            192   core domain, stable between snapshots: IN_CORR [31:0],
                               IN_UNCORR [63:32], OUT_CORR [95:64], OUT_UNCORR [127:96],
                               BLOCKS [159:128], LOCK_LOSS [191:160]
``rg_core_up``           1     core domain, level: low from the core reset until the ring's
                               acknowledgement reads low, then high
``rg_ring_ack``          1     ring domain, level: low in each cycle that clears CTRL's port
                               enable and the snapshot state, high otherwise
=======================  ====  =============================================================

- ``u_regs`` synchronises ``rg_port_en``, ``rg_snap_tgl`` and ``rg_ring_ack`` (``tfec_sync2``),
  keeps the counters and shadows, takes the port enable and snapshot requests only while
  ``rg_core_up`` is high, and drives ``alarm_lol`` and ``alarm_uncorr`` from flops.
- ``u_ring`` synchronises ``rg_snap_done_tgl``, each ``rg_status`` bit and ``rg_core_up``
  (``tfec_sync2``), clears CTRL's port enable and the snapshot state while ``rg_core_up`` reads
  low, and reads ``rg_shadow`` only while no snapshot is busy.
