===================================
Trochus-FEC slice: review table
===================================

One row per finding of the plan's design review (DR-1 to DR-11) and of the project's own reviews
(PR-n). Each names the test or run that shows it and its state. States: **shown** (the named
test or run passes and shows the fix), **open** (not shown yet), **miss** (the test runs and fails).

Design review
=============

=====  ===========================================  ==============================================  ==========
id     finding                                      test or run                                     state
=====  ===========================================  ==============================================  ==========
DR-1   inner error record overwritten during        bench ``limits`` (back-to-back erroneous words, shown
       read-back                                    alternating clean and erroneous words) and
                                                    ``workload``: every word's correction and flag
                                                    checked through the client stream and counters
DR-2   outer decision known only after the          bench ``limits`` (9 outer errors): every beat   shown
       codeword left                                of the flagged codeword flagged and carrying
                                                    the received symbols
DR-3   root clock gates stop the drain              bench ``ring`` and ``lock`` (port disable and    shown
                                                    lock loss mid-block: received blocks delivered,
                                                    partial block absent, outputs low after)
DR-4   synchronous reset does not reach gated       bench ``reset`` (client_valid low from reset     shown
       flops                                        release to the first block); gate-level runs
                                                    from all-ones and random starts (sign-off
                                                    gatesim)
DR-5   intake opens at the wrong beat               bench ``lock`` (first block after lock decoded  shown
                                                    with no inner flag) and ``ring`` (re-enable
                                                    mid-block waits for the next start)
DR-6   2t + e = 17 miscorrected without a flag      bench ``limits`` (13 + 2 flagged, 12 + 2        shown
                                                    corrected); 15 + 1, 14 + 1 and 16 + 0 in the
                                                    u_okes unit bench and the model tests (from the
                                                    line a flagged word erases 6, 7, 12 or 13
                                                    positions of a codeword, so e is 0, 6, 7, 12,
                                                    13 or over 16)
DR-7   ``line_valid`` held low: no lock loss        bench ``gaps`` (short gaps decoded; a gap over  shown
                                                    64 beats drops the partial block, sets
                                                    ``alarm_lol``, held blocks delivered)
DR-8   planned units exceed 50,000 cells            run: cell count per unit at the first           shown
                                                    synthesis against the budget (report excerpt
                                                    of the placement; CHIEN_P set to 42)
DR-9   inner Chien root recorder does not fit one   bench ``limits`` (8 errors in one search group  shown
       cycle                                        of 42 positions); unit bench of u_ichien; placed timing
                                                    with no recorder path over the period
DR-10  hold on 2,400 SRAM inputs                    run: hold-buffer count after the clock tree     shown
                                                    and its repair (180 on the first routed
                                                    layout, 83 with the balanced tree)
DR-11  north-east macro stack does not fit          run: first floorplan picture and global-route   shown
                                                    congestion map
=====  ===========================================  ==============================================  ==========

Project reviews
===============

=====  ===========================================  ==============================================  ==========
id     finding                                      test or run                                     state
=====  ===========================================  ==============================================  ==========
PR-1   a zero-syndrome word two words after an      design: the inner buffer copies each record at  shown
       erroneous one would overwrite its record     the start of the word's read-back; bench
       while it is read back (zero records are      ``limits`` alternating words
       written 1 cycle after the last beat)
PR-2   a dropped block's parity must not take the   design: block parity counts completed blocks;   shown
       deinterleaver group still being read         bench ``lock`` and ``ring`` (drop then next
                                                    block decoded)
PR-3   an outer errata set could be rewritten       design: the output copies each list at the      shown
       while the output still reads it              codeword's start; bench ``workload``
PR-4   clean-line power above 45% of full load:     run: ``make power`` on the routed netlist       miss
       the data path handles every bit at the       (61.9% after register-group gating; floor of
       same cost clean as at full load              about 52% from the clock tree, the syndromes
                                                    of every bit and the line-rate registers)
=====  ===========================================  ==============================================  ==========

Surviving mutants
=================

Sign-off's mutant check, default draw: 29 of 30 caught over all modules and 18 of 20 in control
logic. Each survivor of the first draw got a better test where a port can show it.

=======  ===============================================  =============================================
kind     change                                           answer
=======  ===============================================  =============================================
all      ``u_isyn.is_zero`` stuck at 0                    caught: latency bound for a block without
                                                          inner errors (interface, "Output")
all      reset synchroniser bypassed in ``u_rst_ring``    caught: ``ring_out`` checked low through the
                                                          second ``ring_clk`` edge after ``rst_n`` rises
all      ``u_dintl`` ``chunk_take`` stuck at 1 in         no port shows it: ``ib_first`` comes only with
         ``chunk_take & ib_first``                        ``ib_valid`` and never with ``ib_abort``, so the
                                                          term equals ``ib_first``
control  ``u_ichien`` ``v3`` reset value inverted         no port shows it: a record in the first cycle
                                                          after reset finds every inner-buffer slot free
                                                          and is released at once
control  ``u_ibuf`` ``wstart0`` stuck at 1                no port shows it: it re-marks word 83's slot,
                                                          already being written, with the same values; an
                                                          internal assertion sees it, and sign-off drops
                                                          assertions
=======  ===============================================  =============================================
