# Listed miss of the ring stop bench (tests/eco/tfec_ring_stop_tb.sv): the failing checks it gives on
# the patched RTL, one row each as "[check] sub-case". make eco-ring-stop passes only while the bench
# fails with exactly these rows in both of its runs; a row that no longer fails, or a failure not
# listed, fails the target.
# Reason: after a stop of one edge with rst_n low, the ring reset synchroniser's second stage is
# still low at restart edge 1, so the node takes byte 0 sampled there as a packet start and sends it
# on with done set (c0 for a write, 80 for a read) before the ring reset at edge 2 clears it; the
# interface, section "Cases", third bullet, states that the byte sampled at edge 3 is the first to
# pass. The packet's write has no effect. The same reset synchroniser and packet logic are in
# release 1.1 (frozen RTL), unchanged by the ECO patch. Design review, row EC-4.
[first-pass] stop after 1 edge, abandon
[first-pass] stop after 1 edge, ctrl
[first-pass] stop after 1 edge, deg
[first-pass] stop after 1 edge, read
[no-response] stop after 1 edge, abandon
