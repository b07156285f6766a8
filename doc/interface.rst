=====================================
Trochus-FEC slice: interface
=====================================

What is seen at the ports and registers of ``tfec_slice``, fully enough to verify from.
Cycle counts are ``core_clk`` cycles unless a ``ring_clk`` cycle is named.

.. contents::
   :local:

Ports
=====

=========  =======================  =====  ==================================================  ===========================
edge       port                     dir    meaning                                             timed against
=========  =======================  =====  ==================================================  ===========================
north      ``core_clk``             in     core clock, 930 ps (1.0755 GHz)                     -
north      ``rst_n``                in     reset, active low, asynchronous at the pin          -
west       ``line_data[39:0]``      in     line beat; bit 39 is first on the line              core_clk, input 420 ps
west       ``line_valid``           in     the beat on ``line_data`` is valid                  core_clk, input 420 ps
west       ``line_sob``             in     the valid beat is a block's first beat              core_clk, input 420 ps
east       ``client_data[39:0]``    out    four payload symbols; bits 39:30 first              core_clk, output 465 ps
east       ``client_valid``         out    the beat on ``client_data`` is valid                core_clk, output 465 ps
east       ``client_sob``           out    the beat is a delivered block's first beat          core_clk, output 465 ps
east       ``client_uncorr``        out    the beat holds a symbol of an uncorrectable         core_clk, output 465 ps
                                           outer codeword
north      ``ring_clk``             in     ring clock, 6.4 ns (156.25 MHz), asynchronous       -
north      ``ring_in_data[7:0]``    in     ring byte from the previous node                    ring_clk, input 2.6 ns
north      ``ring_in_frame``        in     the byte is a packet's first byte                   ring_clk, input 2.6 ns
north      ``ring_out_data[7:0]``   out    ring byte to the next node                          ring_clk, output 2.6 ns
north      ``ring_out_frame``       out    frame bit to the next node                          ring_clk, output 2.6 ns
north      ``alarm_lol``            out    loss of lock: port enabled and not LOCKED           core_clk, output 510 ps
north      ``alarm_uncorr``         out    the last delivered block held an uncorrectable      core_clk, output 510 ps
                                           outer codeword
north      ``scan_en``              in     scan shift enable                                   shift: 10 ns
north      ``scan_mode``            in     scan mode: bypasses reset synchronisers, holds      shift: 10 ns
                                           SRAM chip enables low
north      ``scan_in[15:0]``        in     scan chain inputs, stitched in the layout           shift: 10 ns
north      ``scan_out[15:0]``       out    scan chain outputs; tied low in the RTL             shift: 10 ns
=========  =======================  =====  ==================================================  ===========================

Every output comes from a flip-flop. ``client_valid``, ``client_sob`` and ``client_uncorr``
are low in every cycle without a beat; ``client_data`` is then undefined.

Reset
=====

- ``rst_n`` low for at least 4 cycles of each running clock resets the slice. Each clock domain
  synchronises it with two flip-flops; the reset then acts synchronously.
- Reset latency: a domain's outputs are low from the third edge of its clock after ``rst_n``
  falls. After ``rst_n`` rises, the domain stays in reset for two more edges of its clock: the
  ring node's outputs stay low through the second ``ring_clk`` edge, and the ring byte sampled at
  the third edge is the first to pass.
- After reset: the port is disabled, the lock state is HUNT, the counters are zero,
  all outputs are low, and ``client_valid`` stays low until the first complete block is delivered.
- In scan mode (``scan_mode`` = 1) the reset pin drives the internal resets directly.
- Edge counts after ``rst_n`` changes hold when it changes outside a synchroniser's setup window;
  a change inside it may be taken one edge later, and every count from it then grows by one edge
  (design review, row HS-7). At power-up the outputs hold their power-up values until the third
  edge of their clock with ``rst_n`` low (design review, row HS-9).

One domain in reset
-------------------

The two domains enter and leave reset at different times. After ``rst_n`` falls, the core domain
is in reset within 2 ``core_clk`` edges (1.86 ns) and the ring domain within 2 ``ring_clk`` edges
(12.8 ns). After ``rst_n`` rises, the core domain leaves reset first and the ring domain up to
12.8 ns later. In these windows one domain runs while the other is in reset.

- The synchronisers between the domains take no reset: port enable, snapshot request toggle,
  snapshot done toggle, the status bits (five from release 1.2), the DEG_THRESH load toggle (from
  release 1.2), core up and the ring's acknowledgement (an echo from release 1.3, section "Reset
  handshake"). Each passes its source's level while either domain is in reset.
- Port enable: the ring reset clears CTRL, and the core sees the port disabled 3 to 5 ``core_clk``
  edges after that ``ring_clk`` edge, its 930 ps path included, as it sees a CTRL write. While the ring domain is in reset, the core domain runs with the port disabled:
  the intake stays closed, the lock state counts starts and the counters count.
- The core reset clears core up. While the ring sees core up low, it holds CTRL and SNAP cleared
  as its own reset does, and a write to either has no effect. A port enable written before or
  during the core reset is lost: after a reset only a new write of CTRL enables the port.
- Snapshot: the ring reset and core up low clear the request toggle, busy and done in the ring;
  the core reset clears the done toggle. A snapshot request pending when the core reset begins is
  dropped, and busy falls when the ring sees core up low.
- Status bits: the core reset clears them, and STATUS reads 0 two ``ring_clk`` edges later, or three with a late first stage. The
  ring's status synchronisers keep sampling through the ring reset, so STATUS shows the core from
  the first ring cycle after it.
- Counter shadows: the core reset clears them, so a counter snapshot read while the core domain is
  in reset returns 0.
- DEG_THRESH (from release 1.2) follows CTRL: the ring reset and core up low clear it, and a write
  while the ring sees core up low has no effect. The ring clears the register and the load toggle
  in the same edge. The core's copy follows the snapshot request toggle: the core reset clears it,
  and while core up is low it is held at 0 and the load toggle is ignored. Every ring-side clear
  comes with a core reset, so while the ring clears, the core either holds the copy at 0 or loads
  the cleared 0. After each case below, DEG_THRESH reads 0 until written, the copy is 0 and STATUS
  bit 4 is low.
- Degrade state (from release 1.2): the core reset clears it, and it stays low while core up is low.

Reset handshake
---------------

The core reset reaches CTRL, SNAP and DEG_THRESH through a handshake, so that it acts on them
whether or not ``ring_clk`` runs during the reset. Both flags cross in a two-flop synchroniser.
From release 1.3 the ring's acknowledgement is an echo, and core up waits for it to change
(design review, row DR-19).

- Core up: a core-domain flag, low in the core reset. In each cycle of the core reset the core
  holds the echo that its synchroniser shows. Core up rises in the ``core_clk`` cycle after the
  synchroniser shows the other value; the extra cycle covers the skew between the synchronisers.
  Once high, it stays high until the next core reset.
- Echo: a ring-domain flag that changes only in ``ring_clk`` cycles that clear CTRL, SNAP and
  DEG_THRESH. The ring reset sets it to 0. Each cycle in which the ring sees core up low, outside
  its reset, inverts it. It holds otherwise. It powers up in either state.
- Core up therefore rises only after the ring has run and cleared since the core reset began. An
  echo change made before the core reset reaches the synchroniser within 3 core edges, inside the
  core reset of at least 4 cycles, and so is held. A powered-up or stale echo does not change while
  ``ring_clk`` is stopped, so core up stays low.
- Releases 1.1 and 1.2 raised core up in the cycle after the synchroniser showed the acknowledgement
  low, and the acknowledgement was low in each cycle that cleared. At power-up with ``ring_clk``
  not running, an acknowledgement that powered up low raised core up, and the port enable followed
  the CTRL that had powered up (section "Cases").
- While core up is low, the core domain runs with the port disabled (intake closed,
  ``alarm_lol`` and ``alarm_uncorr`` low), ignores the snapshot request toggle, and holds the
  DEG_THRESH copy at 0. The lock state and the counters run.
- The ring sees core up high at most 3 ``ring_clk`` edges after it rises.
- A write of CTRL, SNAP or DEG_THRESH lands with byte 5 of its packet, 5 ``ring_clk`` cycles after
  byte 0. Call e3 the first edge at which the ring clears with core up low seen, outside its reset.
  In every case below the ring samples the first packet byte 0 that it serves at e3 or later, or
  at e1 or e2 when the ring takes no reset. The echo changes at e3 at the latest. It reaches the
  core's synchroniser within 0.93 ns (its bound is 400 ps from release 1.3), which shows it within
  3 core edges (2.79 ns, one edge for a late first stage included): by e3 + 3.72 ns. Core up is the
  first register after that synchroniser, with no further stage on its crossing: it rises by
  e3 + 4.65 ns and reaches the ring's synchroniser within 930 ps more, by e3 + 5.58 ns, 0.82 ns
  before e4 (e3 + 6.4 ns). The ring takes it at e4 and shows it from e5, and e5 is the last edge
  that clears. Byte 5 of the first packet served is sampled at e6 or later, so its write takes
  effect, with no ring cycle to spare when byte 0 is sampled at e1. The core-up crossing is bounded
  at 930 ps in the constraints for this reason.
- The four ring-to-core synchronisers that one ring edge can change together (the echo, CTRL bit 0,
  the snapshot request toggle and the DEG_THRESH load toggle) are bounded at 400 ps from release
  1.3, so their arrivals lie less than a core cycle apart, less the first stage's aperture: each two
  show one ring edge's changes at most one core cycle apart. Core up rises one cycle after the echo
  shows its change, so from then on the core sees CTRL and the toggles as the ring cleared them
  (design review, row HS-1).
- When the echo changes in the ring reset (it held 1), core up rises earlier and the ring stops
  clearing earlier, but never before the ring reset ends: the ring reset clears by itself.

Cases
-----

``ring_clk`` may stop while ``rst_n`` is low, also from before ``rst_n`` falls, and start again at
any time after the core domain has left reset. It does not stop after ``rst_n`` has risen until the
next reset. A start between ``rst_n`` rising and the core domain leaving reset acts as a start after
it. "At least 4 cycles of each running clock" counts the cycles of a clock that runs through the
whole low pulse; a clock that stops or starts during the pulse is one of the cases below.

- Both clocks run through the reset: the ring reset clears CTRL, SNAP and DEG_THRESH and sets the
  echo to 0, which the core holds in its reset. The core domain leaves reset first with core up
  low. The ring leaves reset, sees core up low at its third edge after ``rst_n`` rises (e3),
  clears and inverts the echo there, and the core sets core up. The port stays disabled, since
  CTRL holds 0. Releases 1.1 and 1.2 set core up in the core's first cycle after reset.
- ``ring_clk`` stops after the ring domain has entered reset (its third edge with ``rst_n`` low):
  the ring domain stays in reset with CTRL, SNAP and DEG_THRESH cleared and the echo at 0. The core
  domain leaves reset and runs with core up low and the port disabled. When ``ring_clk`` starts,
  the ring domain leaves reset at its second edge, as after ``rst_n`` rises, and inverts the echo
  at its third, and the core sets core up. When the ring reset's first edge sets an echo of 1 to 0
  within about 3 core cycles of the core leaving reset, the core holds the old echo and sets core
  up during the stop; the ring reset has cleared CTRL, SNAP and DEG_THRESH by then, so the port
  stays disabled (design review, row HS-3). Releases 1.1 and 1.2 set core up during the stop; the
  port was disabled in both, since CTRL holds 0.
- ``ring_clk`` stops after one or two edges with ``rst_n`` low, before the ring domain has entered
  reset: its reset synchroniser holds the reset partly taken. The core domain leaves reset with
  core up low, as in the next case. When ``ring_clk`` starts, the ring domain is in reset at the
  second edge (the first too after two edges), clears CTRL, SNAP and DEG_THRESH there, and leaves
  reset after it. After a stop of two edges, a packet whose byte 0 arrives at the first edge is
  abandoned, and the byte sampled at the third edge is the first to pass. After a stop of one edge,
  the node is not yet in reset at the first edge and handles the byte sampled there as outside
  reset, since a synchronous reset cannot tell that edge from the second edge of a normal reset
  entry (design review, row DR-22). A packet byte 0 for this node leaves with done set, and the
  reset at the second edge abandons the packet, so its write has no effect and its bytes from the
  third edge pass unchanged. The outputs are low after the second edge, and the byte sampled at
  the third edge is the next to pass. A controller that starts ``ring_clk`` sends no packet byte 0
  at its first two edges, so no packet starts at the first edge (design review, row EC-4).
- ``ring_clk`` stops before ``rst_n`` falls and starts after the core domain has left reset: the
  ring domain takes no reset, and its echo holds. The core domain leaves reset with core up low
  and keeps it low while ``ring_clk`` is stopped. When ``ring_clk`` starts, the ring sees core up
  low at the second edge and clears CTRL, SNAP and DEG_THRESH and inverts the echo at the third,
  as its reset would; a snapshot request pending at the stop is dropped. The ring
  node passes bytes from the first edge; its packet state takes no reset, and the packet whose
  byte 0 is the first byte after the start is served. A read of CTRL, SNAP, STATUS or DEG_THRESH in
  a packet whose byte 0 arrives at the first or second edge may return the value from before the
  stop. A write in such a packet takes effect, since its byte 5 comes at the sixth edge or later,
  when the ring sees core up high again, as section "Reset handshake" derives.
- Power-up with ``ring_clk`` not running (from release 1.3; design review, row DR-19): the
  ring's flops take no reset and hold their power-up state, CTRL, the echo, the snapshot request
  toggle and the DEG_THRESH load toggle included. The core domain leaves reset with core up low,
  since the echo does not change: the port stays disabled (intake closed, ``alarm_lol`` and
  ``alarm_uncorr`` low, no client beat), the snapshot request toggle is ignored, and the DEG_THRESH
  copy stays 0. When ``ring_clk`` starts while ``rst_n`` is still low, the first case applies.
  When it starts after the core domain has left reset, the ring domain takes no reset, as in the
  previous case: the ring sees core up low by its second edge and clears CTRL, SNAP and
  DEG_THRESH and inverts the echo at the third at the latest, and the core sets core up. From the
  packet whose byte 0 is sampled at the third edge, CTRL, SNAP and DEG_THRESH read 0 until
  written, and a new write of CTRL enables the port. Releases 1.1 and 1.2 miss this case: when
  the acknowledgement powered up low, core up rose in the core's first cycle after reset, the
  port enable followed the CTRL that had powered up, and the ring, seeing core up high, never
  cleared CTRL; a powered-up snapshot or DEG_THRESH load toggle acted likewise.
- Power-up with ``ring_clk`` starting after ``rst_n`` has risen also leaves the ring node's own
  state unreset: its reset synchroniser may hold a reset partly taken, as after a stop of one or
  two edges, and its packet state is its power-up state until the first frame bit that reaches it.
  A packet state that powered up inside a write that this node serves may complete a write from
  the bytes that pass after the clear; on a ring of several nodes the first frame bit reaches the
  later nodes one edge later each, so no controller timing protects every node. A read so served
  may change up to four passing bytes; a byte with the frame bit is never changed but for its done
  bit and hop count, as at every node (section "Packet"). The slice therefore needs a ring reset
  before the ring carries packets: at power-up ``ring_clk`` runs for at least 4 cycles while
  ``rst_n`` is low, or, when it starts later, ``rst_n`` is applied again once it runs (design
  review, row HS-4). The port stays disabled in either order, as this case states.
- ``ring_clk`` runs and only the core domain is reset: this cannot happen. ``rst_n`` is the one
  reset pin, and it is low for at least 4 cycles of each running clock.
- After ``ring_clk`` starts, in every case above, in the packet whose byte 0 is sampled at the
  third edge and in every later one, CTRL, SNAP, DEG_THRESH and the counter snapshots read 0 until they are written, and
  STATUS shows the core's state. A port enable written then takes effect as after any reset: the intake opens at the next
  predicted block start. A DEG_THRESH write in that packet loads the core's copy as any later
  write does.

No transfer in reset
--------------------

No port accepts a transfer while the logic behind it is in reset.

- Line intake: the front end's input flops hold "no beat" while the core domain is in reset, so no
  beat or start sampled then counts. The beat sampled at the third ``core_clk`` edge after
  ``rst_n`` rises is the first that the lock state sees; a start there is the first start (HUNT
  to PRE1).
- Ring input: the node serves no byte sampled while the ring domain is in reset. A packet cut by
  the reset is abandoned; its later bytes pass unchanged. A packet whose byte 0 is the first byte
  to pass after the reset is served.
- Client output: blocks in flight at the reset, whether being received, decoded or delivered, are
  lost. No client beat or ``client_sob`` of them follows the reset.

Line format
===========

Inner word
----------

- 2048 bits on the line: 1959 information bits, 88 parity bits, 1 fill bit (zero, last).
- The first bit on the line is the coefficient of x^2046 of the BCH(2047,1959) codeword.
- BCH(2047,1959): GF(2^11) with x^11 + x^2 + 1, primitive element α a root of it,
  eight-error-correcting, generator g(x) = lcm of the minimal polynomials of α^1, α^3, ..., α^15
  (degree 88). Systematic: codeword c(x) = i(x) x^88 + (i(x) x^88 mod g(x)).

Block
-----

- A block is 84 inner words (172,032 bits) followed by 8 fill bits: 172,040 bits = 4301 valid beats.
- Beat b carries block bits 40b to 40b+39, with block bit 40b on ``line_data[39]``.
- Inner word w occupies block bits 2048w to 2048w+2047. Words therefore start at bit offsets
  0, 8, 16, 24 and 32 of a beat.
- ``line_sob`` marks the block's first valid beat. ``line_sob`` without ``line_valid`` is ignored.
- ``line_valid`` low is a gap: the beat is not part of any block. Block counts are in valid beats.

Outer mapping
-------------

- The block's information bits, 84 x 1959 = 164,556, are taken in line order as one stream.
  Stream symbol s (0 to 16,367) is information bits 10s to 10s+9; information bit 10s is the
  symbol's bit 9 (most significant). The last 876 information bits are fill (zero).
- Stream symbol s belongs to outer codeword c = s mod 16, at position j = s div 16.
  Position j = 0 is sent first and is the coefficient of x^1022. Positions 0 to 1006 are
  information; 1007 to 1022 are parity.
- RS(1023,1007): GF(2^10) with x^10 + x^3 + 1, primitive element β a root of it;
  generator G(x) = (x - β^0)(x - β^1)...(x - β^15); systematic, parity = remainder of
  information(x) x^16 mod G(x).
- A symbol's bit k is the coefficient of β^k.
- Payload order: outer codeword 0's 1007 information symbols, then codeword 1's, ..., codeword 15's
  (16,112 symbols).

Decoding
========

Inner decoder
-------------

- Syndromes S1, S3, ..., S15 of the 2047 code bits (the fill bit is not part of the codeword).
- All syndromes zero: the word is passed unchanged, with 0 corrected bits and flag 0.
- Otherwise the error locator Λ(x) is found by the Berlekamp-Massey algorithm for binary BCH codes.
  The word is flagged uncorrectable when deg Λ > 8, or when the number of distinct roots of Λ among
  the 2047 code positions differs from deg Λ. A flagged word passes unchanged.
- Otherwise the bits at the roots' positions are inverted: a root α^-i locates the
  coefficient of x^i, which is line bit 2046 - i of the word.
- Parity and fill bits are removed; the 1959 information bits go on to the deinterleaver.
- Flagged words become erasures for the outer decoder.

Erasures
--------

- A stream symbol is erased when any of its 10 bits lies in a flagged inner word of the same block.
- One flagged word erases 6 to 13 positions of each outer codeword.

Outer decoder
-------------

Per codeword, with e erasures (e as counted above):

- e > 16: the erasures are ignored and the codeword is decoded for errors alone (e = 0).
- All 16 syndromes zero: the codeword is passed unchanged, flag 0, no corrected symbols.
- Otherwise the errata locator Ψ(x) = Γ(x) Λ(x) (Γ the erasure locator) and the errata evaluator
  Ω(x) are found with the erasures known. With ν = deg Ψ - e:
  the codeword is flagged uncorrectable when e + 2ν > 16, when deg Ψ differs from the
  Berlekamp-Massey register length, or when the number of distinct roots of Ψ among the 1023
  positions differs from deg Ψ. Otherwise each root position gets its errata value
  by Forney's formula (generator roots β^0 to β^15), and the values are added.
- A flagged codeword goes out uncorrected (its symbols as received after the inner decoder),
  with ``client_uncorr`` high on each beat that holds one of its information symbols.
- Corrected symbols counted: errata values that are not zero, in codewords not flagged.

Block lock
==========

The front end keeps a lock state: HUNT, PRE1, PRE2, LOCKED. A "start" is a beat with
``line_sob`` and ``line_valid`` high. Position counts are in valid beats.

- The lock state runs whether the port is enabled or not. After reset it is HUNT.
- HUNT: a start goes to PRE1 and starts the beat count.
- PRE1: a start exactly 4301 valid beats after the previous start goes to PRE2; a start elsewhere
  restarts PRE1 at the new start.
- PRE2: a start exactly 4301 valid beats after the previous one goes to LOCKED. A start elsewhere,
  or no start at the expected beat, goes back to PRE1 (from a start) or HUNT.
- LOCKED: the slice counts blocks itself. At each expected block start a missing ``line_sob``
  (or a start at another beat) is a miss; 3 consecutive misses go to HUNT (a lock loss). A start at
  the expected beat clears the miss count. Starts at other beats are ignored.
- LOCKED: more than 64 consecutive cycles with ``line_valid`` low is a lock loss (to HUNT).
- ``alarm_lol`` = port enabled and state not LOCKED (registered).

Intake and drain
================

- The intake (front end, inner syndromes, inner buffer writes, deinterleaver staging and writes)
  opens only at a block start that the lock state predicts: in PRE2 at the beat 4301 valid beats
  after the previous start (the third start), or in LOCKED at each expected block start, while
  the port is enabled. The block's beat and word counts start at that beat.
- A block accepted in PRE2 is dropped if the third start fails (no start at the expected beat).
- The intake closes on leaving LOCKED, or when the port is disabled. The block whose last beat has
  not been received is then dropped; blocks already received are decoded and delivered (the drain).
- The drain covers every word whose last beat was accepted. Inner decoding, read-back and
  deinterleaver staging and writes run on core cycles, whatever ``line_valid``, the lock state and
  the port enable do. A drop clears only the dropped block's inner slots, staging and write
  pointer, so a block received up to the cycle before the drop is delivered whole.
- A port enabled in the middle of a block waits for the next predicted block start.
- Delivery of a block starts with ``client_sob``. Only complete blocks are delivered; a dropped
  block produces no client beat.

Output
======

- Each delivered block is 4028 beats (16,112 information symbols, four a beat) in payload order.
  Beat k carries payload symbols 4k to 4k+3 in bits 39:30, 29:20, 19:10, 9:0.
- Beats may have gaps (``client_valid`` low) within and between blocks.
- ``client_sob`` is high on the block's first beat only.
- ``client_uncorr`` is high on a beat when any of its four symbols belongs to a flagged codeword.
- ``alarm_uncorr`` is a level. In the cycle after a delivered block's last beat it takes that
  block's outcome: high if any outer codeword of the block was flagged (the beats carrying
  ``client_uncorr``), low otherwise. It holds the value until the next delivered block's last beat,
  so a set alarm stays high for at least one block of 4028 beats.
- An inner word that is flagged while every codeword of its block decodes does not set
  ``alarm_uncorr``. It shows only in the inner uncorrectable-word counter.
- A snapshot does not change ``alarm_uncorr``.
- ``alarm_uncorr`` is low after reset and while the port is disabled, also when a block of the
  drain ends then. After the port is enabled it stays low until the next delivered block ends.
  A disable in the cycle in which a block ends wins, so the alarm goes low.
- Latency: a block's first beat leaves about 1.2 block periods after the block's first beat arrives.
- Latency bound: for a block whose 84 BCH codewords arrive without bit errors (errors in fill bits
  do not count), the first beat leaves at most 620 cycles after the block's last beat arrives.
  Worst case measured in the slice bench: 602 cycles, with 8 outer errors at the end of codeword 0
  (the longest decode of codeword 0); the margin is 3%. A BCH codeword with bit errors adds about
  70 cycles of key equation and Chien search, so the bound excludes such blocks.
- Throughput: 4028 beats per 4301 cycles; 40.28 Gb/s of information at 930 ps.

Degrade indication
==================

From release 1.2. A level in the core domain that shows whether the last received block needed
more inner corrections than DEG_THRESH allows, so that a line card sees a link degrading before
outer codewords fail. It is read as STATUS bit 4.

- Block degrade count: the corrected bits of the block's 84 inner words, a flagged word counting
  9 (t + 1). At most 756, so 10 bits. A word is counted at its read-back with its correction, the
  event that IN_CORR and IN_UNCORR count.
- The count loads, and does not add, at the read-back of each block's word 0. A block dropped
  part-way, or ended by a lock loss, therefore leaves nothing in the next block's count.
- Degrade state: taken once per received block, in the core cycle after the read-back of its
  word 83. It goes high if the core's copy of DEG_THRESH is not 0 and the count exceeds it, and
  low otherwise. It then holds until the next received block's word 83.
- A dropped block (one whose last beat was not accepted, section "Intake and drain") leaves the
  state unchanged.
- The state is low after the core reset and while the port is disabled or core up is low, as
  ``alarm_uncorr`` is, and a disable in the cycle of a word 83's read-back wins. In every other
  cycle of a word 83's read-back the state is taken, also for a block of the drain: after the port
  is enabled again the state stays low until the next word 83 is read back, which may belong to a
  block received before the disable.
- DEG_THRESH = 0 turns the indication off: the state stays low at any error rate.
- STATUS bit 4 shows the state through a two-flop synchroniser, as bits 0 to 3 show theirs.

At the ports:

- A block's word 83 is read back after the block's last beat arrives and before its first beat
  leaves (``client_sob``). While the port stays enabled, STATUS bit 4 shows the block's state in
  every read whose byte 1 arrives at least 3 ``ring_clk`` cycles after that ``client_sob`` and
  before the next block's last beat; a read between the block's last beat and that point may show
  the state before or after the block.
- The core sees a CTRL write 3 to 5 ``core_clk`` edges after the ``ring_clk`` edge that sampled its
  byte 5, as it sees the DEG_THRESH toggle. After a write that disables the port, STATUS bit 4 reads
  0 in every read whose byte 1 arrives at least 4 ``ring_clk`` cycles after that byte 5; an earlier
  read may show either value.
- A port enable and a drained block (its last beat came before the disable, so the enable comes
  after it): an enable whose byte 5 arrives after the block's ``client_sob`` leaves the state low
  for that block; an earlier one may or may not have the block's state taken.
- A lock loss without a disable leaves the state as the last received block set it, however long
  the line stays down, as ``alarm_uncorr`` holds.

Threshold copy
--------------

- The core compares with a 16-bit copy of DEG_THRESH. A write of DEG_THRESH lands with byte 5 of
  its packet and flips a load toggle in the same ``ring_clk`` edge. The toggle passes a two-flop
  synchroniser, and the core loads the copy in the next cycle: 3 to 5 ``core_clk`` edges after the
  ``ring_clk`` edge that sampled byte 5, at most 4.65 ns.
- Writes to this node are at least 6 ``ring_clk`` cycles (38.4 ns) apart, so the register holds
  each value for at least 8 times the load time and the copy never mixes old and new bits.
- A block's state uses the copy held in the cycle of its word 83's read-back. A write whose byte 5
  arrives at least one ``ring_clk`` cycle (6.4 ns) before the block's last beat is used for that
  block: the copy is loaded within 4.65 ns, and the two clock trees' insertion differs by less
  than 0.3 ns. A write whose byte 5 arrives after the block's ``client_sob`` is not used; in
  between, either copy may be used.
- While core up is low the copy is held at 0 and the toggle is ignored; its edge reference follows
  the synchroniser. A toggle edge that reaches the core after core up rises loads the register,
  which the ring cleared in the same edge as the toggle, so the copy stays 0.

Ring node
=========

Physical
--------

- 8-bit data with a frame bit, on ``ring_clk``. Every byte passes the node with a fixed delay of
  one ``ring_clk`` cycle: ``ring_out`` in cycle t+1 is ``ring_in`` of cycle t, changed only where
  stated below.
- ``ring_out_frame`` is always ``ring_in_frame`` delayed by one cycle.

Packet
------

Six bytes. Byte 0 has the frame bit high; bytes 1 to 5 follow in the next five cycles with the
frame bit low. A frame bit inside a packet starts a new packet (the old one is abandoned).

=====  ============================================================================
byte   content
=====  ============================================================================
0      bit 7: done; bit 6: write (1) or read (0); bits 5:0: hop count
1      register address
2      data bits 31:24
3      data bits 23:16
4      data bits 15:8
5      data bits 7:0
=====  ============================================================================

- Hop-count addressing: a node that receives a packet with done = 0 and hop count 0 serves it:
  it sets done = 1 in byte 0 and, for a read, replaces bytes 2 to 5 with the register's value
  (for a write, the data bytes pass unchanged). A node that receives done = 0 and hop count
  greater than 0 forwards it with the hop count less one. A packet with done = 1 passes unchanged.
- A write takes effect after byte 5 has been received. A read returns the value at byte 1's
  arrival (bytes 2 to 5 are taken from one copy).
- An address not in the map reads 0; a write to it, or to a read-only register, does nothing.

Registers
---------

All registers are 32 bits, in the ring clock domain.

=======  ===========  =====  =========================================================
addr     name         type   content
=======  ===========  =====  =========================================================
0x00     ID           RO     0x54464543 ("TFEC")
0x01     CTRL         RW     bit 0: port enable (reset 0)
0x02     SNAP         WO/RO  write 1 to bit 0: request a snapshot. Read: bit 0 busy
                             (requested, not yet done), bit 1 done count parity
0x03     STATUS       RO     bit 0: LOCKED; bit 1: ``alarm_lol``; bit 2: ``alarm_uncorr``;
                             bit 3: intake open; bit 4: degrade state (from release 1.2)
                             (each synchronised from the core, 2 flops)
0x04     DEG_THRESH   RW     bits 15:0: degrade threshold, 0 turns the indication off
                             (from release 1.2; reset 0)
0x10     IN_CORR      RO     snapshot: inner corrected bits
0x11     IN_UNCORR    RO     snapshot: inner uncorrectable words
0x12     OUT_CORR     RO     snapshot: outer corrected symbols
0x13     OUT_UNCORR   RO     snapshot: outer uncorrectable codewords
0x14     BLOCKS       RO     snapshot: blocks delivered
0x15     LOCK_LOSS    RO     snapshot: lock losses
=======  ===========  =====  =========================================================

- Bits that the table does not list read 0, and writes to them are ignored.
- CTRL and DEG_THRESH clear at the ring reset and while the ring sees core up low, as section
  "Reset" states; a write to them then has no effect.
- Counters count in the core domain, saturate at 2^32 - 1, and clear at reset.
- Snapshot-and-clear: a snapshot request copies every counter into its shadow and clears the
  counter in the same core cycle (an event in that cycle counts after the clear). Busy falls when
  the core's done toggle has been synchronised back; the shadows are then stable until the next request.
- A request while busy is ignored.
- A counter snapshot (0x10 to 0x15) read while a snapshot is busy returns 0, because the core may
  be writing the shadows.
- Counted events: inner words read back with their correction (corrected bits add the record's
  count; a flagged word adds 1 to IN_UNCORR); outer codewords delivered (OUT_CORR adds the corrected
  symbols; a flagged codeword adds 1 to OUT_UNCORR); blocks whose last beat is sent (BLOCKS);
  lock losses (LOCK_LOSS: leaving LOCKED for HUNT, by misses or by a gap, not by port disable).

Requests that meet
------------------

- Two packets to this node cannot overlap: bytes arrive one a cycle.
- A snapshot request and a counted event in the same core cycle: the event counts after the clear.
- Port disable and an expected block start in the same core cycle: the intake stays closed.
- A DEG_THRESH write and a block end: the block uses the copy held in the cycle of its word 83's
  read-back, as section "Threshold copy" bounds it at the ports.
- Port disable and a word 83's read-back in the same core cycle: the degrade state goes low.
- Port enable and a word 83's read-back in the same core cycle (the first cycle in which the core
  sees the port enabled): the state is taken. At the ports this is the window of section
  "Degrade indication".
- A DEG_THRESH write in the first packet served after a reset: it takes effect, as a CTRL write does.
