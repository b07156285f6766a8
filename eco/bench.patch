--- a/tb/tfec_tb.sv
+++ b/tb/tfec_tb.sv
@@ -8,6 +8,7 @@
   localparam bit [7:0] A_CTRL = 8'h01;
   localparam bit [7:0] A_SNAP = 8'h02;
   localparam bit [7:0] A_STATUS = 8'h03;
+  localparam bit [7:0] A_DEG_THRESH = 8'h04;
   localparam bit [7:0] A_COUNT = 8'h10;
   localparam bit [31:0] ID_VALUE = 32'h5446_4543;
 
@@ -99,6 +100,13 @@
   int lat_max;
   int lat_blocks;
 
+  // degrade: DEG_THRESH as written, STATUS bit 4 for check_status, cycle of the last
+  // DEG_THRESH write's byte 5, CTRL writes
+  bit [15:0] deg_thresh_tb;
+  bit deg_status;
+  longint deg_b5_cycle;
+  int port_writes;
+
   // the case of a run with several, named in each failure
   string run_case;
 
@@ -310,6 +318,7 @@
             fail("client_sob with no complete block expected");
           end else begin
             sb_cur = sb_q.pop_front();
+            sb_cur.sob_cycle = cycle;
             sb_beat = 0;
             check_latency(sb_cur);
             if (sb_sobs == 0) sob_first_ns = $realtime;
@@ -504,6 +513,7 @@
           else rm_capture = 1'b1;
         end
         if (rm_serve && rm_pos == 5) rm_complete = 1'b1;
+        if (rm_serve && rm_pos == 5 && rm_hdr[6] && rm_addr == A_DEG_THRESH) deg_b5_cycle = cycle;
       end else begin
         rm_pos = 6;
       end
@@ -561,6 +571,7 @@
 
   task automatic port_enable(bit enable);
     unc_quiet_until = cycle + 1000000;
+    port_writes++;
     ring_write(A_CTRL, {31'd0, enable});
     repeat (20) @(posedge core_clk);
     port_en_tb = enable;
@@ -569,12 +580,106 @@
     unc_quiet_until = cycle + 8;
   endtask
 
-  // STATUS: bit 0 LOCKED, bit 1 alarm_lol, bit 2 alarm_uncorr, bit 3 intake open
+  // STATUS: bit 0 LOCKED, bit 1 alarm_lol, bit 2 alarm_uncorr, bit 3 intake open, bit 4 degrade
   task automatic check_status(bit locked, bit lol, bit open, string where);
     bit [31:0] data;
     ring_read(A_STATUS, data);
-    if (data[0] != locked || data[1] != lol || data[3] != open || data[31:4] != 0)
-      fail($sformatf("STATUS %h, expected LOCKED %0b lol %0b open %0b (%s)", data, locked, lol, open, where));
+    if (data[0] != locked || data[1] != lol || data[3] != open || data[4] != deg_status || data[31:5] != 0)
+      fail($sformatf("STATUS %h, expected LOCKED %0b lol %0b open %0b degrade %0b (%s)",
+                     data, locked, lol, open, deg_status, where));
+  endtask
+
+  // degrade indication (interface, Degrade indication, Threshold copy)
+  task automatic deg_write(bit [31:0] value);
+    ring_write(A_DEG_THRESH, value);
+    deg_thresh_tb = value[15:0];
+  endtask
+
+  task automatic deg_expect_reg(string where);
+    ring_expect(A_DEG_THRESH, {16'd0, deg_thresh_tb}, $sformatf("DEG_THRESH (%s)", where));
+  endtask
+
+  function automatic bit deg_taken(tfec_block blk, bit [15:0] thresh);
+    return thresh != 0 && blk.deg_count() > int'(thresh);
+  endfunction
+
+  // STATUS bit 4 now
+  task automatic check_deg_level(bit expected, string where);
+    bit [31:0] data;
+    repeat (3) @(posedge ring_clk);
+    ring_read(A_STATUS, data);
+    if (data[4] !== expected) fail($sformatf("STATUS bit 4 (degrade) %0b, expected %0b (%s)", data[4], expected, where));
+    if (data[31:5] != 0) fail($sformatf("STATUS %h: bits 31:5 not 0 (%s)", data, where));
+    deg_status = expected;
+  endtask
+
+  // byte 1 at 3 to 4 ring_clk cycles after client_sob, the earliest allowed
+  task automatic status_after_sob(tfec_block blk, output bit [31:0] data);
+    while (blk.sob_cycle < 0) @(posedge core_clk);
+    @(posedge ring_clk);
+    #(0.1);
+    ring_read(A_STATUS, data);
+  endtask
+
+  // a block's state, read before the next block's last beat
+  task automatic check_deg(tfec_block blk, tfec_block next, bit [15:0] thresh, string where);
+    bit [31:0] data;
+    int writes;
+    bit expected;
+    writes = port_writes;
+    status_after_sob(blk, data);
+    expected = port_en_tb && deg_taken(blk, thresh);
+    if (data[4] !== expected)
+      fail($sformatf("STATUS bit 4 (degrade) %0b, expected %0b (block %0d, count %0d, DEG_THRESH %0d: %s)",
+                     data[4], expected, blk.id, blk.deg_count(), thresh, where));
+    if (data[31:5] != 0) fail($sformatf("STATUS %h: bits 31:5 not 0 (block %0d: %s)", data, blk.id, where));
+    deg_status = expected;
+    if (next != null && next.last_beat_cycle >= 0)
+      fail($sformatf("stimulus: block %0d's last beat sent before the STATUS read of block %0d", next.id, blk.id));
+    if (port_writes != writes) fail($sformatf("stimulus: CTRL written around the STATUS read of block %0d", blk.id));
+  endtask
+
+  // a DEG_THRESH write against a block end: byte 5 at least one ring_clk cycle (7 core cycles)
+  // before the last beat, the new value; after client_sob, the old; in between, either
+  localparam int W_BEFORE = 0;
+  localparam int W_BETWEEN = 1;
+  localparam int W_AFTER = 2;
+
+  task automatic check_deg_window(tfec_block blk, tfec_block next, bit [15:0] old_thresh, bit [15:0] new_thresh,
+                                  int place_wanted, string where);
+    bit [31:0] data;
+    bit by_old;
+    bit by_new;
+    int place;
+    string text;
+    while (blk.sob_cycle < 0) @(posedge core_clk);
+    by_old = deg_taken(blk, old_thresh);
+    by_new = deg_taken(blk, new_thresh);
+    if (by_old == by_new) fail($sformatf("stimulus: block %0d: DEG_THRESH %0d and %0d give the same state", blk.id, old_thresh, new_thresh));
+    if (deg_b5_cycle <= blk.last_beat_cycle - 7) place = W_BEFORE;
+    else if (deg_b5_cycle >= blk.sob_cycle + 2) place = W_AFTER;
+    else place = W_BETWEEN;
+    if (place != place_wanted)
+      fail($sformatf("stimulus: block %0d: DEG_THRESH write's byte 5 in cycle %0d, last beat %0d, client_sob %0d: not where intended",
+                     blk.id, deg_b5_cycle, blk.last_beat_cycle, blk.sob_cycle));
+    repeat (3) @(posedge ring_clk);
+    ring_read(A_STATUS, data);
+    text = $sformatf("block %0d, count %0d, DEG_THRESH %0d to %0d, byte 5 %0d cycles after the last beat, %0d before client_sob: %s",
+                     blk.id, blk.deg_count(), old_thresh, new_thresh, deg_b5_cycle - blk.last_beat_cycle,
+                     blk.sob_cycle - deg_b5_cycle, where);
+    if (place == W_BEFORE && data[4] !== by_new) fail($sformatf("STATUS bit 4 (degrade) %0b, expected %0b by the new value (%s)", data[4], by_new, text));
+    if (place == W_AFTER && data[4] !== by_old) fail($sformatf("STATUS bit 4 (degrade) %0b, expected %0b by the old value (%s)", data[4], by_old, text));
+    note($sformatf("degrade state %0b, by the %s value (%s)", data[4], (data[4] == by_new) ? "new" : "old", text));
+    if (next != null && next.last_beat_cycle >= 0)
+      fail($sformatf("stimulus: block %0d's last beat sent before the STATUS read of block %0d", next.id, blk.id));
+    deg_status = data[4];
+  endtask
+
+  // a DEG_THRESH write that the block must use
+  task automatic deg_write_before(bit [31:0] value, tfec_block blk);
+    deg_write(value);
+    if (blk.last_beat_cycle >= 0 && deg_b5_cycle > blk.last_beat_cycle)
+      fail($sformatf("stimulus: DEG_THRESH write after block %0d's last beat", blk.id));
   endtask
 
   int snap_parity;
@@ -629,6 +734,8 @@
     last_unc = 1'b0;
     unc_known = 1'b1;
     snap_parity = 0;
+    deg_thresh_tb = '0;
+    deg_status = 1'b0;
     for (int i = 0; i < 6; i++) begin
       exp_min[i] = 0;
       exp_max[i] = 0;
@@ -781,18 +888,29 @@
     check_counters();
   endtask
 
-  task automatic run_workload(real ber, int blocks, bit rate);
+  // deg_off: DEG_THRESH ffff0000 reads 0, indication off
+  task automatic run_workload(real ber, int blocks, bit rate, bit deg_off);
     tfec_block blk;
+    tfec_block sent [$];
     int first;
     port_enable(1'b1);
     first = acquire();
     for (int i = 0; i < blocks; i++) begin
       blk = ber_block(ber);
+      sent.push_back(blk);
       void'(send(blk));
     end
+    if (deg_off) begin
+      deg_write(32'hffff_0000);
+      deg_expect_reg("written ffff0000");
+    end
     wait_item(first + 1, 2000);
     check_lol(1'b0, "locked");
     check_status(1'b1, 1'b0, 1'b1, "locked");
+    if (deg_off) begin
+      foreach (sent[i])
+        check_deg(sent[i], (i + 1 < sent.size()) ? sent[i + 1] : null, deg_thresh_tb, "indication off at full load");
+    end
     end_run(1'b1);
     window_from_ns = sob_first_ns;
     window_to_ns = last_block_beat_ns;
@@ -867,6 +985,7 @@
 
   task automatic run_limits();
     tfec_block blk;
+    tfec_block sent [$];
     int w83 [$];
     int w40 [$];
     w83 = '{83};
@@ -891,6 +1010,7 @@
     for (int k = 0; k < 8; k++) blk.flip_word(7, 2039 + k);
     for (int w = 10; w < 31; w++) blk.word_errors(rng, w, 1 + rng.below(8));
     for (int w = 32; w < 72; w += 2) blk.word_errors(rng, w, 1 + rng.below(8));
+    sent.push_back(blk);
     void'(send(blk));
 
     // word 83 flagged by 9 errors: 6 or 7 erasures a codeword
@@ -902,6 +1022,7 @@
     blk.make_line();
     blk.word_errors(rng, 83, 9);
     for (int w = 0; w < 83; w++) blk.word_errors(rng, w, rng.below(9));
+    sent.push_back(blk);
     void'(send(blk));
 
     // word 40 flagged: 12 or 13 erasures a codeword
@@ -912,6 +1033,7 @@
     outer_errors(blk, 14, 1, w40);
     blk.make_line();
     blk.word_errors(rng, 40, 20);
+    sent.push_back(blk);
     void'(send(blk));
 
     // no inner error; 8 outer errors at the end of every codeword: the longest decode of
@@ -920,12 +1042,28 @@
     for (int c = 0; c < CWS; c++)
       for (int k = 0; k < 8; k++) blk.symbol_error(c, CW_LEN - 8 + k, 10'(rng.below(1023) + 1));
     blk.make_line();
+    sent.push_back(blk);
     void'(send(blk));
+
+    // degrade: threshold one below the count, equal (word 83 flagged), 8 against a flagged word
+    if (sent[0].deg_count() < 2 || sent[1].wflag[83] != 1'b1 || sent[2].deg_count() != 9)
+      fail("stimulus: limits blocks' degrade counts");
+    deg_write(32'(sent[0].deg_count() - 1));
+    deg_expect_reg("one below the first block's count");
+    check_deg(sent[0], sent[1], deg_thresh_tb, "threshold one below the count");
+    deg_write_before(32'(sent[1].deg_count()), sent[1]);
+    check_deg(sent[1], sent[2], deg_thresh_tb, "threshold equal to the count, word 83 flagged");
+    deg_write_before(32'hffff_0008, sent[2]);
+    deg_expect_reg("written ffff0008");
+    check_deg(sent[2], sent[3], deg_thresh_tb, "one flagged word counting 9");
+    check_deg(sent[3], null, deg_thresh_tb, "no inner error");
     end_run(1'b1);
   endtask
 
   task automatic run_erasures();
     tfec_block blk;
+    tfec_block sent [$];
+    int seqs [$];
     int two [$];
     int w83 [$];
     int w0 [$];
@@ -940,7 +1078,8 @@
     outer_errors(blk, 3, 1, w0);
     blk.make_line();
     for (int k = 0; k < INFO_BITS; k += 13) blk.flip_word(0, k);
-    void'(send(blk));
+    sent.push_back(blk);
+    seqs.push_back(send(blk));
 
     // two flagged words: more than 16 erasures, errors alone decide
     blk = new_block();
@@ -950,7 +1089,8 @@
     blk.make_line();
     blk.word_errors(rng, 10, 12);
     blk.word_errors(rng, 50, 12);
-    void'(send(blk));
+    sent.push_back(blk);
+    seqs.push_back(send(blk));
 
     // every sixth word flagged, light random errors elsewhere
     blk = new_block();
@@ -958,14 +1098,34 @@
     blk.make_line();
     for (int w = 0; w < WORDS; w += 6) blk.word_errors(rng, w, 10);
     blk.random_errors(rng, 1e-4);
-    void'(send(blk));
+    sent.push_back(blk);
+    seqs.push_back(send(blk));
 
     // word 83 flagged by errors in its parity bits alone: erased symbols that are right
     blk = new_block();
     outer_errors(blk, 2, 5, w83);
     blk.make_line();
     for (int k = 0; k < 10; k++) blk.flip_word(83, INFO_BITS + 8 * k);
-    void'(send(blk));
+    sent.push_back(blk);
+    seqs.push_back(send(blk));
+
+    // degrade: DEG_THRESH writes before a last beat, after one, and after a client_sob
+    if (sent[0].deg_count() != 9 || sent[1].deg_count() != 18 || sent[2].deg_count() <= 18 || sent[3].deg_count() != 9)
+      fail("stimulus: erasure blocks' degrade counts not 9, 18, above 18 and 9");
+    deg_write(32'd100);
+    // byte 5 sampled 7 ring_clk edges after the push: 14 to 21 cycles before the last beat
+    wait_item(seqs[0], BEATS - 70);
+    @(posedge ring_clk);
+    #(0.1);
+    deg_write(32'd8);
+    check_deg_window(sent[0], sent[1], 16'd100, 16'd8, W_BEFORE, "write just before the last beat");
+    while (sent[1].last_beat_cycle < 0) @(posedge core_clk);
+    deg_write(32'(sent[2].deg_count()));
+    check_deg_window(sent[1], sent[2], 16'd8, deg_thresh_tb, W_BETWEEN, "write after the last beat");
+    while (sent[2].sob_cycle < 0) @(posedge core_clk);
+    deg_write(32'd8);
+    check_deg_window(sent[2], sent[3], 16'(sent[2].deg_count()), 16'd8, W_AFTER, "write after client_sob, the block before used the new value");
+    check_deg(sent[3], null, deg_thresh_tb, "the block after a write after client_sob uses the new value");
     end_run(1'b1);
   endtask
 
@@ -979,7 +1139,7 @@
     ring_expect(A_CTRL, 32'h0, "CTRL after reset");
     ring_expect(A_SNAP, 32'h0, "SNAP after reset");
     check_status(1'b0, 1'b0, 1'b0, "port disabled");
-    ring_expect(8'h04, 32'h0, "unknown address");
+    deg_expect_reg("after reset");
     ring_expect(8'h0f, 32'h0, "unknown address");
     ring_expect(8'h16, 32'h0, "unknown address");
     ring_expect(8'h3f, 32'h0, "unknown address");
@@ -987,18 +1147,33 @@
     ring_expect(8'hff, 32'h0, "unknown address");
     ring_write(8'h05, 32'hffff_ffff);
     ring_write(8'h81, 32'hffff_ffff);
+    ring_write(8'h84, 32'hffff_ffff);
     ring_write(A_ID, 32'h1234_5678);
     ring_write(A_STATUS, 32'hffff_ffff);
     ring_write(A_COUNT, 32'h0000_00ff);
     ring_write(A_COUNT + 8'd5, 32'h0000_00ff);
     ring_expect(A_ID, ID_VALUE, "ID after a write");
     ring_expect(A_CTRL, 32'h0, "CTRL after writes elsewhere");
+    deg_expect_reg("after writes elsewhere");
+    ring_expect(8'h84, 32'h0, "unknown address after a write");
     ring_expect(8'h05, 32'h0, "unknown address after a write");
     ring_expect(A_COUNT, 32'h0, "IN_CORR after a write");
     ring_expect(A_COUNT + 8'd5, 32'h0, "LOCK_LOSS after a write");
     ring_write(A_SNAP, 32'h0);
     ring_expect(A_SNAP, 32'h0, "SNAP after writing 0");
 
+    // DEG_THRESH: bits 31:16 read 0; a cut write does nothing
+    deg_write(32'hffff_ffff);
+    deg_expect_reg("written ffffffff");
+    ring_push({2'b01, 6'd0}, A_DEG_THRESH, 32'h0000_1234, 5);
+    ring_expect(A_ID, ID_VALUE, "ID after an abandoned DEG_THRESH write");
+    deg_expect_reg("after an abandoned write");
+    deg_write(32'h5a5a_a5a5);
+    deg_expect_reg("written 5a5aa5a5");
+    ring_expect(A_CTRL, 32'h0, "CTRL after DEG_THRESH writes");
+    deg_write(32'h1234_0000);
+    deg_expect_reg("written 12340000");
+
     // packets for other nodes, answered packets, an abandoned packet
     ring_push({2'b00, 6'd1}, A_ID, 32'h0102_0304, 6);
     ring_push({2'b01, 6'd2}, A_CTRL, 32'h0000_0001, 6);
@@ -1073,12 +1248,14 @@
 
   task automatic run_gaps();
     tfec_block blk;
+    tfec_block sent [$];
     int seq;
     port_enable(1'b1);
     void'(acquire());
 
     // short gaps where words end, and before the block's first beat
     blk = ber_block(5e-4);
+    sent.push_back(blk);
     blk.gap_at.push_back(0);
     blk.gap_len.push_back(3);
     for (int w = 0; w < 40; w++) begin
@@ -1089,6 +1266,7 @@
     // 64 invalid cycles between blocks: no loss
     void'(send_gap(64));
     blk = ber_block(5e-4);
+    sent.push_back(blk);
     for (int b = 1; b < BEATS; b += 37 + rng.below(40)) begin
       blk.gap_at.push_back(b);
       blk.gap_len.push_back(1 + rng.below(10));
@@ -1098,6 +1276,8 @@
     void'(send(blk));
     // more than 64: lock lost, the partial block dropped, the held ones delivered
     blk = ber_block(5e-4);
+    for (int w = 0; w < 10; w++) blk.word_errors(rng, w, 4);
+    sent.push_back(blk);
     blk.gap_at.push_back(1500);
     blk.gap_len.push_back(65);
     blk.deliver = 1'b0;
@@ -1107,36 +1287,64 @@
     exp_max[C_LOCK_LOSS] += 1;
     void'(send_raw(2 * BEATS, '{0, BEATS}));
     blk = canary_block();
+    sent.push_back(blk);
     void'(send(blk));
 
+    // degrade: a lock loss in a block leaves the state, and nothing in the next count
+    if (!deg_taken(sent[1], 16'd20) || deg_taken(sent[3], 16'd20)) fail("stimulus: gaps blocks' degrade counts");
+    deg_write(32'd20);
+    check_deg(sent[0], sent[1], deg_thresh_tb, "gaps where words end");
+    check_deg(sent[1], sent[2], deg_thresh_tb, "gaps every 37 to 76 beats");
     wait_item(seq, 1600);
     check_lol(1'b1, "after a gap of 65 cycles");
+    check_deg_level(deg_taken(sent[1], deg_thresh_tb), "after a lock loss in a block with errors, as before it");
+    check_deg(sent[3], null, deg_thresh_tb, "no inner error after a block dropped by a lock loss");
     end_run(1'b1);
   endtask
 
+  // DEG_THRESH before a reset, written twice (design review DR-15), and by the first packet
+  localparam bit [15:0] DEG_BEFORE_RESET = 16'd10;
+  localparam bit [15:0] DEG_FIRST = 16'd5;
+
+  task automatic deg_before_reset();
+    repeat (2) deg_write(32'(DEG_BEFORE_RESET));
+  endtask
+
+  function automatic void deg_many(tfec_block blk, string where);
+    if (blk.deg_count() <= int'(DEG_BEFORE_RESET) || blk.deg_count() <= int'(DEG_FIRST))
+      fail($sformatf("stimulus: %s: block %0d's degrade count %0d too low", where, blk.id, blk.deg_count()));
+  endfunction
+
   // a reset while one block leaves and the next arrives: both are lost, and the port is
-  // disabled after it
+  // disabled after it; DEG_THRESH reads 0 and its copy is 0
   task automatic reset_mid_traffic();
     tfec_block blk;
+    tfec_block first;
     int seq;
     port_enable(1'b1);
     void'(acquire());
     blk = ber_block(1e-3);
+    first = blk;
     void'(send(blk));
     blk = ber_block(1e-3);
     blk.deliver = 1'b0;
     seq = send(blk);
+    deg_before_reset();
+    check_deg(first, blk, deg_thresh_tb, "before the reset");
     wait_item(seq, 2500);
     // the first block is leaving now; everything in flight is lost
     do_reset(48);
+    deg_expect_reg("after the reset");
     void'(acquire());
     blk = canary_block();
     void'(send(blk));
     blk = ber_block(1e-3);
     void'(send(blk));
+    deg_many(blk, "after the reset");
     check_lol(1'b0, "port disabled by reset");
     port_enable(1'b1);
     check_lol(1'b1, "enabled after reset");
+    check_deg(blk, null, deg_thresh_tb, "DEG_THRESH set before the reset, none written after it");
     end_run(1'b1);
   endtask
 
@@ -1286,6 +1494,7 @@
   // delivered block's end; low while the port is disabled and after the enable
   task automatic run_alarm();
     tfec_block blk;
+    tfec_block sent [$];
     bit [31:0] data;
     int seq;
     int w30 [$];
@@ -1294,44 +1503,67 @@
     void'(acquire());
 
     blk = ber_block(0.0);
+    sent.push_back(blk);
     void'(send(blk));
     blk = new_block();
     outer_errors(blk, 7, 9, none);
     blk.make_line();
+    sent.push_back(blk);
     void'(send(blk));
     // a flagged inner word that the outer code repairs
     blk = new_block();
     outer_errors(blk, 2, 1, w30);
     blk.make_line();
     blk.word_errors(rng, 30, 20);
+    sent.push_back(blk);
     void'(send(blk));
     blk = ber_block(1e-4);
+    sent.push_back(blk);
     void'(send(blk));
     blk = new_block();
     outer_errors(blk, 0, 9, none);
     outer_errors(blk, 15, 9, none);
     blk.make_line();
+    sent.push_back(blk);
     void'(send(blk));
     blk = new_block();
     outer_errors(blk, 3, 9, none);
     blk.make_line();
+    for (int w = 0; w < 5; w++) blk.word_errors(rng, w, 4);
+    sent.push_back(blk);
     void'(send(blk));
     // the port is disabled in the middle of the next block, which is dropped, and enabled
     // in the middle of the one after, which waits for the next start
     blk = ber_block(0.0);
+    for (int w = 0; w < 10; w++) blk.word_errors(rng, w, 4);
     blk.deliver = 1'b0;
     blk.partial = 1'b1;
+    sent.push_back(blk);
     seq = send(blk);
     blk = ber_block(0.0);
     blk.deliver = 1'b0;
+    sent.push_back(blk);
     void'(send(blk));
     blk = ber_block(0.0);
+    sent.push_back(blk);
     void'(send(blk));
     blk = new_block();
     outer_errors(blk, 9, 9, none);
     blk.make_line();
+    for (int w = 60; w < 63; w++) blk.word_errors(rng, w, 5);
+    sent.push_back(blk);
     void'(send(blk));
 
+    // degrade, as alarm_uncorr
+    if (sent[2].deg_count() != 9 || !deg_taken(sent[5], 16'd8) || deg_taken(sent[8], 16'd8) || !deg_taken(sent[9], 16'd8))
+      fail("stimulus: alarm blocks' degrade counts");
+    deg_write(32'd8);
+    fork
+      begin
+        for (int i = 0; i < 6; i++) check_deg(sent[i], sent[i + 1], deg_thresh_tb, "port enabled");
+      end
+    join_none
+
     // the port is switched at line positions, apart from the checks at the client side
     fork
       begin
@@ -1350,11 +1582,16 @@
     if (sb_blocks != 5) fail($sformatf("%0d blocks delivered before the port disable, expected 5", sb_blocks));
     port_enable(1'b0);
     if (alarm_uncorr !== 1'b0) fail("alarm_uncorr high with the port disabled");
+    check_deg_level(1'b0, "port disabled");
     check_alarm_after(6, 1'b0, "after a block with a flagged codeword delivered with the port disabled");
+    check_deg_level(1'b0, "port disabled, a block delivered since");
     wait_item(seq + 1, 2000);
     port_enable(1'b1);
     if (alarm_uncorr !== 1'b0) fail("alarm_uncorr high after the port enable, before the next block");
+    check_deg_level(1'b0, "after the port enable, before the next block ends");
+    check_deg(sent[8], sent[9], deg_thresh_tb, "no inner error after a block dropped by a port disable");
     check_alarm_after(7, 1'b0, "after a clean block");
+    check_deg(sent[9], null, deg_thresh_tb, "second block after the enable");
     check_alarm_after(8, 1'b1, "after a block with a flagged codeword");
     end_run(1'b1);
   endtask
@@ -1365,18 +1602,21 @@
   // before rst_n falls, right after a snapshot request and before the done toggle returns,
   // and sees none of the reset; the core then counts a lock loss while ring_clk is stopped.
   // Returns in the middle of the second block delivered after the port enable.
+  // deg_first: the first packet writes DEG_THRESH, else it reads 0 and its copy is 0
   // ring_clk stays stopped 9000 core cycles after the core reset, or after the lock loss:
   // past the third start (8602 valid beats), so the block there meets the disabled port.
   localparam int RING_STOP_CYCLES = 9000;
   // acquire, one block and a gap of 100 beats: locked at the third start, lost in the gap
   localparam int LOCK_LOSS_CYCLES = 3 * BEATS + 100;
 
-  task automatic ring_stop_phase(bit before_reset, string phase);
+  task automatic ring_stop_phase(bit before_reset, bit deg_first, string phase);
     tfec_block blk;
+    tfec_block counted;
     int acq;
     int seq;
     longint released;
     if (sb_cur == null) fail($sformatf("stimulus: %s: no block in delivery at the reset", phase));
+    deg_before_reset();
     if (before_reset) begin
       ring_write(A_SNAP, 32'h1);
       ring_stop = 1'b1;
@@ -1411,8 +1651,10 @@
     blk = ber_block(1e-4);
     blk.deliver = 1'b0;
     void'(send(blk));
-    blk = ber_block(1e-4);
+    blk = ber_block(1e-3);
+    counted = blk;
     seq = send(blk);
+    deg_many(blk, phase);
     blk = ber_block(1e-4);
     void'(send(blk));
     repeat (100) @(posedge core_clk);
@@ -1425,8 +1667,16 @@
     ring_released = 0;
     first_ring_frame = 1'b0;
     ring_stop = 1'b0;
-    ring_expect(A_ID, ID_VALUE, $sformatf("%s: ID in the first ring cycle after ring_clk starts", phase));
-    if (!first_ring_frame) fail($sformatf("stimulus: %s: no packet in the first ring cycle after ring_clk starts", phase));
+    if (deg_first) begin
+      deg_write(32'(DEG_FIRST));
+      if (!first_ring_frame) fail($sformatf("stimulus: %s: no packet in the first ring cycle after ring_clk starts", phase));
+      deg_expect_reg($sformatf("%s: written by the first packet after ring_clk starts", phase));
+      ring_expect(A_ID, ID_VALUE, $sformatf("%s: ID after ring_clk starts", phase));
+    end else begin
+      ring_expect(A_ID, ID_VALUE, $sformatf("%s: ID in the first ring cycle after ring_clk starts", phase));
+      if (!first_ring_frame) fail($sformatf("stimulus: %s: no packet in the first ring cycle after ring_clk starts", phase));
+      deg_expect_reg($sformatf("%s: after ring_clk starts", phase));
+    end
     ring_expect(A_CTRL, 32'h0, $sformatf("%s: CTRL after ring_clk starts", phase));
     ring_expect(A_SNAP, 32'h0, $sformatf("%s: SNAP (busy, done) after ring_clk starts", phase));
     check_status(1'b1, 1'b0, 1'b0, $sformatf("%s: locked, port disabled", phase));
@@ -1437,11 +1687,15 @@
     wait_item(seq, 200);
     check_status(1'b1, 1'b0, 1'b1, $sformatf("%s: port enabled after ring_clk starts", phase));
     wait_item(seq + 1, 2000);
+    check_deg(counted, blk, deg_thresh_tb, $sformatf("%s: first block after the port enable", phase));
   endtask
 
   task automatic reset_ring_stop();
     tfec_block blk;
     int seq;
+    string phases [4];
+    phases = '{"ring_clk stopped in reset", "ring_clk stopped in reset, DEG_THRESH first",
+               "ring_clk stopped before reset", "ring_clk stopped before reset, DEG_THRESH first"};
     port_enable(1'b1);
     void'(acquire());
     blk = ber_block(1e-4);
@@ -1452,18 +1706,24 @@
     blk.deliver = 1'b0;
     void'(send(blk));
     wait_item(seq, 2000);
-    ring_stop_phase(1'b0, "ring_clk stopped in reset");
-    blk = ber_block(1e-4);
-    blk.deliver = 1'b0;
-    void'(send(blk));
-    ring_stop_phase(1'b1, "ring_clk stopped before reset");
+    // one call site: the simulator inlines tasks
+    for (int k = 0; k < 4; k++) begin
+      if (k > 0) begin
+        blk = ber_block(1e-4);
+        blk.deliver = 1'b0;
+        void'(send(blk));
+      end
+      ring_stop_phase(k >= 2, k % 2 == 1, phases[k]);
+    end
     end_run(1'b1);
   endtask
 
   // a block start in the first core cycle after the core reset ends counts as the first start
-  // (HUNT to PRE1): the third start locks and opens the intake
+  // (HUNT to PRE1): the third start locks and opens the intake; the first ring packet writes
+  // DEG_THRESH
   task automatic reset_first_sob();
     tfec_block blk;
+    tfec_block after [$];
     int seq;
     int acq;
     port_enable(1'b1);
@@ -1473,16 +1733,28 @@
     blk = ber_block(1e-4);
     blk.deliver = 1'b0;
     seq = send(blk);
+    deg_before_reset();
     wait_item(seq, 1000);
     first_line_sob = 1'b0;
-    do_reset(48);
+    first_ring_frame = 1'b0;
+    reset_pulse(48);
+    fork
+      deg_write(32'(DEG_FIRST));
+    join_none
     acq = acquire();
-    blk = ber_block(1e-4);
+    blk = ber_block(1e-3);
+    after.push_back(blk);
     void'(send(blk));
+    deg_many(blk, "first packet after reset");
     blk = ber_block(1e-4);
+    after.push_back(blk);
     void'(send(blk));
+    // the DEG_THRESH packet first
+    @(posedge core_clk);
     port_enable(1'b1);
     if (!first_line_sob) fail("stimulus: no block start in the first core cycle after reset");
+    if (!first_ring_frame) fail("stimulus: no packet in the first ring cycle after reset");
+    deg_expect_reg("written by the first packet after reset");
     wait_item(acq, 2000);
     check_lol(1'b1, "PRE1 after the first start");
     check_status(1'b0, 1'b1, 1'b0, "PRE1 after the first start");
@@ -1491,6 +1763,8 @@
     wait_item(acq + 1, 200);
     check_lol(1'b0, "LOCKED at the third start after reset");
     check_status(1'b1, 1'b0, 1'b1, "LOCKED at the third start after reset");
+    check_deg(after[0], after[1], deg_thresh_tb, "DEG_THRESH written by the first packet after reset");
+    check_deg(after[1], null, deg_thresh_tb, "DEG_THRESH written by the first packet after reset");
     end_run(1'b1);
   endtask
 
@@ -1655,6 +1929,10 @@
     sob_last_ns = 0.0;
     last_block_beat_ns = 0.0;
     unc_quiet_until = 0;
+    deg_thresh_tb = '0;
+    deg_status = 1'b0;
+    deg_b5_cycle = -1;
+    port_writes = 0;
     if (!$value$plusargs("test=%s", test)) test = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     rng = new(64'(seed) * 64'd1000003 + 64'(test.len()));
@@ -1666,11 +1944,11 @@
     case (test)
       "workload": begin
         watchdog_cycles = 60000;
-        run_workload(1.5e-3, 6, 1'b1);
+        run_workload(1.5e-3, 6, 1'b1, 1'b1);
       end
       "clean": begin
         watchdog_cycles = 50000;
-        run_workload(1e-6, 4, 1'b0);
+        run_workload(1e-6, 4, 1'b0, 1'b0);
       end
       "idle": begin
         watchdog_cycles = 12000;
--- a/tb/tfec_tb_pkg.sv
+++ b/tb/tfec_tb_pkg.sv
@@ -15,6 +15,9 @@
   localparam int OUT_BEATS = 4028;
   localparam int PAYLOAD_BITS = 161120;
 
+  // degrade indication: a flagged word counts t + 1
+  localparam int DEG_FLAG_WEIGHT = 9;
+
   // field tables
   int gf10_exp [2046];
   int gf10_log [1024];
@@ -124,8 +127,10 @@
     int mismatches;
     int undetermined;
 
-    // timing: cycle in which the block's last beat is driven
+    // timing: cycle in which the block's last beat is driven, and in which its client_sob is
+    // sampled
     longint last_beat_cycle;
+    longint sob_cycle;
 
     function new(int id_value);
       id = id_value;
@@ -142,6 +147,7 @@
       undetermined = 0;
       wflag = '0;
       last_beat_cycle = -1;
+      sob_cycle = -1;
     endfunction
 
     // payload and outer encoding
@@ -330,6 +336,14 @@
       return 1'b1;
     endfunction
 
+    // block degrade count: corrected bits of the 84 words, a flagged word counting 9
+    function int deg_count();
+      int count;
+      count = 0;
+      for (int w = 0; w < WORDS; w++) count += wflag[w] ? DEG_FLAG_WEIGHT : wbits[w];
+      return count;
+    endfunction
+
     function string summary();
       string text;
       int flagged;
