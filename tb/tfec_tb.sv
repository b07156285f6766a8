`timescale 1ns/1ps

module tfec_tb;

  import tfec_tb_pkg::*;

  localparam bit [7:0] A_ID = 8'h00;
  localparam bit [7:0] A_CTRL = 8'h01;
  localparam bit [7:0] A_SNAP = 8'h02;
  localparam bit [7:0] A_STATUS = 8'h03;
  localparam bit [7:0] A_COUNT = 8'h10;
  localparam bit [31:0] ID_VALUE = 32'h5446_4543;

  // interface, Output: latency bound for a block without inner bit errors, in core_clk cycles
  // from its last line beat to its first client beat
  localparam int LATENCY_MAX = 620;

  // counters in register order
  localparam int C_IN_CORR = 0;
  localparam int C_IN_UNCORR = 1;
  localparam int C_OUT_CORR = 2;
  localparam int C_OUT_UNCORR = 3;
  localparam int C_BLOCKS = 4;
  localparam int C_LOCK_LOSS = 5;

  logic        core_clk;
  logic        ring_clk;
  logic        rst_n;
  logic [39:0] line_data;
  logic        line_valid;
  logic        line_sob;
  logic [39:0] client_data;
  logic        client_valid;
  logic        client_sob;
  logic        client_uncorr;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        alarm_lol;
  logic        alarm_uncorr;
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  tfec_slice dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .line_data      (line_data),
    .line_valid     (line_valid),
    .line_sob       (line_sob),
    .client_data    (client_data),
    .client_valid   (client_valid),
    .client_sob     (client_sob),
    .client_uncorr  (client_uncorr),
    .ring_clk       (ring_clk),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .alarm_lol      (alarm_lol),
    .alarm_uncorr   (alarm_uncorr),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run control
  string test;
  int seed;
  real period_ns;
  longint cycle;
  longint watchdog_cycles;
  int errors;
  tb_rng rng;
  tb_rng noise;
  int next_id;
  int none [$];

  // scoreboard state
  tfec_block sb_q [$];
  tfec_block sb_cur;
  int sb_beat;
  int sb_blocks;
  int sb_sobs;
  real sob_first_ns;
  real sob_last_ns;
  int sb_mismatch;
  bit out_chk;
  bit last_unc;
  bit unc_known;
  bit port_en_tb;
  longint unc_quiet_until;
  longint exp_min [6];
  longint exp_max [6];
  longint snap_sum [6];
  int lat_max;
  int lat_blocks;

  // the case of a run with several, named in each failure
  string run_case;

  function automatic void fail(string text);
    errors++;
    if (run_case.len() > 0) text = {run_case, ": ", text};
    if (errors <= 40) $display("BENCH FAIL at %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  // clocks: the ring clock's phase drifts against the core clock
  initial begin
    core_clk = 1'b0;
    period_ns = 0.93;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.93;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // ring_stop holds ring_clk low from its next falling edge; cleared, the clock starts again
  // on its 3.2 ns grid
  bit ring_stop;

  initial begin
    ring_clk = 1'b0;
    #(1.37);
    forever begin
      #(3.2);
      if (ring_clk || !ring_stop) ring_clk = ~ring_clk;
    end
  end

  initial begin
    cycle = 0;
    watchdog_cycles = 200000;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle));
      finish_run();
    end
  end

  // reset: both domains start their stimulus exactly in the first cycle after
  // the two-flop synchronisers release the domain's reset
  int core_released;
  int ring_released;

  always @(posedge core_clk) begin
    if (!rst_n) core_released <= 0;
    else if (core_released < 1000) core_released <= core_released + 1;
  end

  always @(posedge ring_clk) begin
    if (!rst_n) ring_released <= 0;
    else if (ring_released < 1000) ring_released <= ring_released + 1;
  end

  // what each domain samples in its first cycle after reset: the line beat at the third
  // core_clk edge after rst_n rises, the ring byte at the third ring_clk edge
  bit first_line_sob;
  bit first_ring_frame;

  always @(posedge core_clk) begin
    if (rst_n && core_released == 2) first_line_sob = line_valid && line_sob;
  end

  always @(posedge ring_clk) begin
    if (rst_n && ring_released == 2) first_ring_frame = ring_in_frame;
  end

  // line driver
  line_item line_q [$];
  line_item line_cur;
  int line_pos;
  int line_gap_left;
  int line_gap_index;
  int line_seq;
  int line_cur_seq;
  int line_cur_beat;
  real last_block_beat_ns;

  function automatic int push_item(line_item item);
    line_q.push_back(item);
    line_seq++;
    return line_seq;
  endfunction

  function automatic bit line_idle();
    return (line_q.size() == 0) && (line_cur == null);
  endfunction

  always @(posedge core_clk) begin
    if (!rst_n || core_released < 1) begin
      // stale plan is void, and its items count as passed; the line keeps toggling while
      // the core is in reset
      if (!rst_n) begin
        line_q.delete();
        line_cur = null;
        line_cur_seq = line_seq;
      end
      line_valid <= 1'b1;
      line_data <= noise.beat();
      line_sob <= noise.below(64) == 0;
    end else begin
      if (line_cur == null && line_q.size() > 0) begin
        line_cur = line_q.pop_front();
        line_cur_seq++;
        line_pos = 0;
        line_gap_index = 0;
        line_gap_left = 0;
        if (line_cur.kind == L_BLOCK) begin
          if (line_cur.blk.deliver) sb_q.push_back(line_cur.blk);
          if (line_cur.blk.partial) begin
            exp_max[C_IN_CORR] += line_cur.blk.in_corr;
            exp_max[C_IN_UNCORR] += line_cur.blk.in_unc;
          end
        end
      end
      if (line_cur == null) begin
        drive_gap();
      end else if (line_cur.kind == L_GAP) begin
        drive_gap();
        line_pos++;
        line_cur_beat = line_pos;
        if (line_pos >= line_cur.len) line_cur = null;
      end else if (line_cur.kind == L_RAW) begin
        line_valid <= 1'b1;
        line_data <= noise.beat();
        line_sob <= 1'b0;
        foreach (line_cur.sobs[i]) if (line_cur.sobs[i] == line_pos) line_sob <= 1'b1;
        line_cur_beat = line_pos;
        line_pos++;
        if (line_pos >= line_cur.len) line_cur = null;
      end else begin
        if (line_gap_left == 0 && line_gap_index < line_cur.blk.gap_at.size()
            && line_cur.blk.gap_at[line_gap_index] == line_pos) begin
          line_gap_left = line_cur.blk.gap_len[line_gap_index];
          line_gap_index++;
        end
        if (line_gap_left > 0) begin
          drive_gap();
          line_gap_left--;
        end else begin
          line_valid <= 1'b1;
          line_data <= line_cur.blk.line[line_pos];
          line_sob <= (line_pos == line_cur.blk.sob_at) || (line_pos == line_cur.blk.extra_sob_at);
          line_cur_beat = line_pos;
          line_pos++;
          if (line_pos >= BEATS) begin
            last_block_beat_ns = $realtime;
            line_cur.blk.last_beat_cycle = cycle;
            line_cur = null;
          end
        end
      end
    end
  end

  // a start without a valid beat must be ignored, so gaps carry some
  function automatic void drive_gap();
    line_valid <= 1'b0;
    line_data <= noise.beat();
    line_sob <= noise.below(8) == 0;
  endfunction

  task automatic wait_item(int seq, int beat);
    while (!(line_cur_seq > seq || (line_cur_seq == seq && line_cur_beat >= beat))) @(posedge core_clk);
  endtask

  task automatic wait_line_idle();
    while (!line_idle()) @(posedge core_clk);
  endtask

  // latency bound (interface, Output), in cycles from the edge that samples the block's last
  // line beat (one after the edge that drives it) to the edge that samples client_sob
  function automatic void check_latency(tfec_block blk);
    longint latency;
    if (blk.last_beat_cycle < 0) return;
    latency = cycle - blk.last_beat_cycle - 1;
    if (!blk.inner_clean()) return;
    lat_blocks++;
    if (latency > lat_max) lat_max = int'(latency);
    if (latency > LATENCY_MAX)
      fail($sformatf("block %0d without inner bit errors: first client beat %0d cycles after its last line beat, bound %0d",
                     blk.id, latency, LATENCY_MAX));
  endfunction

  // scoreboard: every client beat of every delivered block

  always @(posedge core_clk) begin
    if (!rst_n) begin
      sb_q.delete();
      sb_cur = null;
    end
    if (out_chk) begin
      if (!client_valid) begin
        if (client_sob) fail("client_sob without client_valid");
        if (client_uncorr) fail("client_uncorr without client_valid");
      end else begin
        if (client_sob) begin
          if (sb_cur != null) fail($sformatf("block %0d cut after %0d beats by a new client_sob", sb_cur.id, sb_beat));
          sb_cur = null;
          if (sb_q.size() == 0) begin
            fail("client_sob with no complete block expected");
          end else begin
            sb_cur = sb_q.pop_front();
            sb_beat = 0;
            check_latency(sb_cur);
            if (sb_sobs == 0) sob_first_ns = $realtime;
            sob_last_ns = $realtime;
            sb_sobs++;
          end
        end else if (sb_cur == null) begin
          fail("client beat outside a delivered block");
        end
        if (sb_cur != null) begin
          if (client_data !== sb_cur.exp_data[sb_beat] || client_uncorr !== sb_cur.exp_unc[sb_beat]) begin
            if (sb_cur.mismatches == 0) note(sb_cur.detail());
            sb_cur.mismatches++;
            sb_mismatch++;
            fail($sformatf("block %0d beat %0d: data %h uncorr %0b, expected %h uncorr %0b (codeword %0d)",
                           sb_cur.id, sb_beat, client_data, client_uncorr,
                           sb_cur.exp_data[sb_beat], sb_cur.exp_unc[sb_beat], (4 * sb_beat) / CW_INFO));
          end
          sb_beat++;
          if (sb_beat == OUT_BEATS) begin
            sb_blocks++;
            exp_min[C_IN_CORR] += sb_cur.in_corr;
            exp_max[C_IN_CORR] += sb_cur.in_corr;
            exp_min[C_IN_UNCORR] += sb_cur.in_unc;
            exp_max[C_IN_UNCORR] += sb_cur.in_unc;
            exp_min[C_OUT_CORR] += sb_cur.out_corr;
            exp_max[C_OUT_CORR] += sb_cur.out_corr;
            exp_min[C_OUT_UNCORR] += sb_cur.out_unc;
            exp_max[C_OUT_UNCORR] += sb_cur.out_unc;
            exp_min[C_BLOCKS] += 1;
            exp_max[C_BLOCKS] += 1;
            last_unc = sb_cur.any_unc;
            unc_known = 1'b1;
            // the alarm takes the block's outcome in the cycle after its last beat
            unc_quiet_until = cycle;
            note($sformatf("delivered %s", sb_cur.summary()));
            sb_cur = null;
          end
        end
      end
    end
  end

  // outputs after reset, and alarm_uncorr against the last delivered block
  always @(posedge core_clk) begin
    if (out_chk && !rst_n) begin
      if (client_valid) fail("client_valid high in reset");
      if (alarm_lol) fail("alarm_lol high in reset");
      if (alarm_uncorr) fail("alarm_uncorr high in reset");
    end
    if (out_chk && rst_n && unc_known && cycle > unc_quiet_until) begin
      if (alarm_uncorr !== (port_en_tb & last_unc))
        fail($sformatf("alarm_uncorr %0b, expected %0b", alarm_uncorr, port_en_tb & last_unc));
    end
  end

  // interface rules, apart from the scoreboard: no flag without a beat, 4028 beats a block,
  // a block start only where the previous block is complete
  int rule_beats;

  always @(posedge core_clk) begin
    if (!rst_n) rule_beats = 0;
    if (out_chk && rst_n) begin
      a_sob_beat: assert (client_valid || !client_sob)
        else fail("rule: client_sob without a beat");
      a_uncorr_beat: assert (client_valid || !client_uncorr)
        else fail("rule: client_uncorr without a beat");
      if (client_valid && client_sob) begin
        a_block_length: assert (rule_beats == 0 || rule_beats == OUT_BEATS)
          else fail($sformatf("rule: block start after %0d beats of the previous block", rule_beats));
        rule_beats = 1;
      end else if (client_valid) begin
        a_block_start: assert (rule_beats > 0 && rule_beats < OUT_BEATS)
          else fail($sformatf("rule: beat %0d of a block without a start", rule_beats));
        rule_beats++;
      end
    end
  end

  task automatic wait_delivered(int max_cycles);
    int waited;
    waited = 0;
    while ((sb_q.size() > 0 || sb_cur != null || !line_idle()) && waited < max_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (sb_q.size() > 0 || sb_cur != null)
      fail($sformatf("%0d blocks not delivered within %0d cycles", sb_q.size() + (sb_cur != null), max_cycles));
  endtask

  task automatic check_lol(bit expected, string where);
    if (alarm_lol !== expected) fail($sformatf("alarm_lol %0b, expected %0b (%s)", alarm_lol, expected, where));
  endtask

  // ring driver and monitor
  logic [8:0] ring_tx_q [$];
  bit ring_live;
  int ring_tickets;
  int ring_answers;
  bit [31:0] ring_answer_data [int];
  bit [7:0] ring_answer_addr [int];
  bit [7:0] ring_answer_hdr [int];

  always @(posedge ring_clk) begin
    if (!rst_n) ring_tx_q.delete();
    if (!rst_n || ring_released < 1 || ring_tx_q.size() == 0) begin
      // bytes sampled in reset are never zero, so a node that passes them shows it
      ring_in_frame <= (!rst_n) ? (noise.below(4) == 0) : 1'b0;
      ring_in_data <= 8'(noise.next()) | {7'd0, !rst_n || ring_released < 1};
    end else begin
      {ring_in_frame, ring_in_data} <= ring_tx_q.pop_front();
    end
  end

  // ring node in reset (interface, Reset): outputs low from the third ring_clk edge after
  // rst_n falls, and through the second edge after it rises (two synchroniser flops).
  // ring_released counts the edges since the rise; at an edge the port shows the value of
  // the edge before.
  int ring_low_edges;

  always @(posedge ring_clk) begin
    if (!rst_n) begin
      if (ring_low_edges >= 3 && (ring_out_data !== 8'd0 || ring_out_frame !== 1'b0))
        fail($sformatf("ring_out %0b %h in reset, expected low", ring_out_frame, ring_out_data));
      if (ring_low_edges < 1000) ring_low_edges <= ring_low_edges + 1;
    end else if (ring_released < 3) begin
      if (ring_low_edges >= 4 && (ring_out_data !== 8'd0 || ring_out_frame !== 1'b0))
        fail($sformatf("ring_out %0b %h after ring_clk edge %0d since rst_n rose, expected low until edge 3",
                       ring_out_frame, ring_out_data, ring_released));
    end else begin
      ring_low_edges <= 0;
    end
  end

  // node model: what ring_out must show one cycle after each byte
  int rm_pos;
  bit rm_serve;
  bit rm_fwd;
  bit [7:0] rm_hdr;
  bit [7:0] rm_addr;
  bit [31:0] rm_data;
  bit rm_check;
  bit rm_capture;
  bit rm_complete;
  bit [7:0] rm_exp_data;
  bit rm_exp_frame;

  initial begin
    rm_pos = 6;
    rm_check = 1'b0;
  end

  always @(posedge ring_clk) begin
    // answer to the byte of the previous cycle
    if (rm_check) begin
      if (ring_out_frame !== rm_exp_frame)
        fail($sformatf("ring_out_frame %0b, expected %0b", ring_out_frame, rm_exp_frame));
      if (rm_capture) begin
        rm_data = {rm_data[23:0], ring_out_data};
      end else if (ring_out_data !== rm_exp_data) begin
        fail($sformatf("ring_out_data %h, expected %h (packet byte %0d)", ring_out_data, rm_exp_data, rm_pos));
      end
      if (rm_complete) begin
        ring_answer_hdr[ring_answers] = rm_hdr;
        ring_answer_addr[ring_answers] = rm_addr;
        ring_answer_data[ring_answers] = rm_data;
        ring_answers++;
      end
    end

    // the byte captured now
    rm_capture = 1'b0;
    rm_complete = 1'b0;
    rm_check = ring_live && rst_n && ring_released >= 2;
    if (!rm_check) begin
      rm_pos = 6;
    end else begin
      rm_exp_frame = ring_in_frame;
      rm_exp_data = ring_in_data;
      if (ring_in_frame) begin
        rm_pos = 0;
        rm_hdr = ring_in_data;
        rm_serve = !ring_in_data[7] && ring_in_data[5:0] == 6'd0;
        rm_fwd = !ring_in_data[7] && ring_in_data[5:0] != 6'd0;
        if (rm_serve) rm_exp_data = ring_in_data | 8'h80;
        if (rm_fwd) rm_exp_data = {ring_in_data[7:6], ring_in_data[5:0] - 6'd1};
      end else if (rm_pos < 5) begin
        rm_pos++;
        if (rm_pos == 1) rm_addr = ring_in_data;
        if (rm_serve && rm_pos >= 2) begin
          if (rm_hdr[6]) rm_data = {rm_data[23:0], ring_in_data};
          else rm_capture = 1'b1;
        end
        if (rm_serve && rm_pos == 5) rm_complete = 1'b1;
      end else begin
        rm_pos = 6;
      end
    end
  end

  function automatic void ring_push(bit [7:0] hdr, bit [7:0] addr, bit [31:0] data, int bytes);
    bit [7:0] b [6];
    b[0] = hdr;
    b[1] = addr;
    b[2] = data[31:24];
    b[3] = data[23:16];
    b[4] = data[15:8];
    b[5] = data[7:0];
    for (int i = 0; i < bytes; i++) ring_tx_q.push_back({(i == 0), b[i]});
  endfunction

  task automatic ring_access(bit write, bit [7:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
    int ticket;
    int waited;
    ticket = ring_tickets;
    ring_tickets++;
    ring_push({1'b0, write, 6'd0}, addr, wdata, 6);
    waited = 0;
    while (ring_answers <= ticket && waited < 400) begin
      @(posedge ring_clk);
      waited++;
    end
    rdata = 32'hdead_beef;
    if (ring_answers <= ticket) begin
      fail($sformatf("ring: no answer to the packet for address %h", addr));
    end else begin
      rdata = ring_answer_data[ticket];
      if (ring_answer_addr[ticket] != addr)
        fail($sformatf("ring: answer for address %h, expected %h", ring_answer_addr[ticket], addr));
      if (write && rdata != wdata)
        fail($sformatf("ring: write data changed to %h from %h", rdata, wdata));
    end
  endtask

  task automatic ring_write(bit [7:0] addr, bit [31:0] data);
    bit [31:0] unused;
    ring_access(1'b1, addr, data, unused);
  endtask

  task automatic ring_read(bit [7:0] addr, output bit [31:0] data);
    ring_access(1'b0, addr, 32'h0, data);
  endtask

  task automatic ring_expect(bit [7:0] addr, bit [31:0] expected, string what);
    bit [31:0] data;
    ring_read(addr, data);
    if (data != expected) fail($sformatf("ring read %s (%h): %h, expected %h", what, addr, data, expected));
  endtask

  task automatic port_enable(bit enable);
    unc_quiet_until = cycle + 1000000;
    ring_write(A_CTRL, {31'd0, enable});
    repeat (20) @(posedge core_clk);
    port_en_tb = enable;
    // low while disabled, and after an enable until the next delivered block ends
    last_unc = 1'b0;
    unc_quiet_until = cycle + 8;
  endtask

  // STATUS: bit 0 LOCKED, bit 1 alarm_lol, bit 2 alarm_uncorr, bit 3 intake open
  task automatic check_status(bit locked, bit lol, bit open, string where);
    bit [31:0] data;
    ring_read(A_STATUS, data);
    if (data[0] != locked || data[1] != lol || data[3] != open || data[31:4] != 0)
      fail($sformatf("STATUS %h, expected LOCKED %0b lol %0b open %0b (%s)", data, locked, lol, open, where));
  endtask

  int snap_parity;

  task automatic snapshot();
    bit [31:0] data;
    int tries;
    ring_write(A_SNAP, 32'h1);
    tries = 0;
    data = 32'h1;
    while (data[0] && tries < 20) begin
      ring_read(A_SNAP, data);
      tries++;
    end
    if (data[0]) fail("snapshot still busy after 20 reads");
    snap_parity ^= 1;
    if (data[1] != snap_parity[0]) fail($sformatf("SNAP done parity %0b, expected %0b", data[1], snap_parity[0]));
    for (int i = 0; i < 6; i++) begin
      ring_read(A_COUNT + 8'(i), data);
      snap_sum[i] += data;
    end
  endtask

  task automatic check_counters();
    string names [6];
    names = '{"IN_CORR", "IN_UNCORR", "OUT_CORR", "OUT_UNCORR", "BLOCKS", "LOCK_LOSS"};
    snapshot();
    for (int i = 0; i < 6; i++) begin
      if (snap_sum[i] < exp_min[i] || snap_sum[i] > exp_max[i])
        fail($sformatf("counter %s: %0d, expected %0d to %0d", names[i], snap_sum[i], exp_min[i], exp_max[i]));
    end
    note($sformatf("counters: in_corr %0d in_uncorr %0d out_corr %0d out_uncorr %0d blocks %0d lock_loss %0d",
                   snap_sum[0], snap_sum[1], snap_sum[2], snap_sum[3], snap_sum[4], snap_sum[5]));
  endtask

  // reset in mid-traffic; the packet and the block start that follow it land in the
  // first cycle after each domain's synchronised reset ends
  task automatic do_reset(int core_cycles);
    reset_pulse(core_cycles);
    fork
      ring_expect(A_ID, ID_VALUE, "ID in the first cycle after reset");
    join_none
  endtask

  // rst_n low for core_cycles; returns right after it rises, with no ring packet queued
  task automatic reset_pulse(int core_cycles);
    rst_n = 1'b0;
    out_chk = 1'b0;
    ring_live = 1'b0;
    ring_answers = ring_tickets;
    port_en_tb = 1'b0;
    last_unc = 1'b0;
    unc_known = 1'b1;
    snap_parity = 0;
    for (int i = 0; i < 6; i++) begin
      exp_min[i] = 0;
      exp_max[i] = 0;
      snap_sum[i] = 0;
    end
    repeat (8) @(posedge core_clk);
    out_chk = 1'b1;
    repeat (core_cycles - 8) @(posedge core_clk);
    #(0.2);
    rst_n = 1'b1;
    ring_live = 1'b1;
  endtask

  // stimulus helpers
  function automatic tfec_block new_block();
    tfec_block blk;
    blk = new(next_id);
    next_id++;
    blk.make_payload(rng);
    return blk;
  endfunction

  function automatic int send(tfec_block blk);
    line_item item;
    if (blk.deliver || blk.partial) begin
      blk.expect_outcome();
      if (blk.undetermined != 0)
        fail($sformatf("stimulus: block %0d has %0d codewords whose outcome the rules leave open", blk.id, blk.undetermined));
    end
    item = new(L_BLOCK, BEATS);
    item.blk = blk;
    return push_item(item);
  endfunction

  function automatic int send_raw(int len, int sobs [$]);
    line_item item;
    item = new(L_RAW, len);
    item.sobs = sobs;
    return push_item(item);
  endfunction

  function automatic int send_gap(int len);
    line_item item;
    item = new(L_GAP, len);
    return push_item(item);
  endfunction

  // two starts 4301 valid beats apart: the next start locks
  function automatic int acquire();
    int seq;
    seq = send_raw(2 * BEATS, '{0, BEATS});
    return seq;
  endfunction

  // a clean block with random bit errors
  function automatic tfec_block ber_block(real ber);
    tfec_block blk;
    blk = new_block();
    blk.make_line();
    if (ber > 0.0) blk.random_errors(rng, ber);
    return blk;
  endfunction

  // symbols of codeword c that touch none of the listed words
  function automatic bit touches(int c, int j, int words [$]);
    int s;
    s = 16 * j + c;
    foreach (words[i]) begin
      if ((10 * s) / INFO_BITS == words[i] || (10 * s + 9) / INFO_BITS == words[i]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void outer_errors(tfec_block blk, int c, int n, int avoid [$]);
    int picked [$];
    int j;
    bit fresh;
    while (picked.size() < n) begin
      j = rng.below(CW_LEN);
      fresh = !touches(c, j, avoid);
      foreach (picked[i]) if (picked[i] == j) fresh = 1'b0;
      if (fresh) begin
        picked.push_back(j);
        blk.symbol_error(c, j, 10'(rng.below(1023) + 1));
      end
    end
  endfunction

  // Outer errors are kept within e + 2 nu <= 17 where e <= 16. Beyond that the decoder sees
  // fewer errors than there are, and a short locator often has all its roots, so the
  // specification does not fix the outcome.

  // a block that decodes only if no inner word of it is flagged: 8 outer errors a codeword
  function automatic tfec_block canary_block();
    tfec_block blk;
    blk = new_block();
    for (int c = 0; c < CWS; c++) outer_errors(blk, c, 8, none);
    blk.make_line();
    return blk;
  endfunction

  // the encoder against the code definitions: every syndrome zero
  function automatic void self_test();
    tfec_block blk;
    int bad;
    blk = new_block();
    blk.make_line();
    bad = 0;
    for (int k = 1; k <= 15; k += 2) begin
      if (bch_syndrome(blk, 0, k) != 0) bad++;
      if (bch_syndrome(blk, 83, k) != 0) bad++;
    end
    for (int i = 0; i < 16; i++) begin
      if (rs_syndrome(blk, 0, i) != 0) bad++;
      if (rs_syndrome(blk, 15, i) != 0) bad++;
    end
    if (bad != 0) fail($sformatf("encoder: %0d nonzero syndromes", bad));
    blk.expect_outcome();
    if (blk.in_unc != 0 || blk.out_unc != 0 || blk.in_corr != 0 || blk.out_corr != 0)
      fail("encoder: a clean block does not decode to itself");
    blk.flip_word(5, 100);
    blk.word_errors(rng, 9, 9);
    blk.expect_outcome();
    if (blk.in_corr != 1 || blk.in_unc != 1 || blk.wflag != (84'd1 << 9))
      fail("channel: inner error counts wrong");
  endfunction

  // runs
  real window_from_ns;
  real window_to_ns;
  bit print_window;
  bit print_rate;

  task automatic start_run(int reset_cycles);
    rst_n = 1'b0;
    out_chk = 1'b0;
    do_reset(reset_cycles);
  endtask

  task automatic end_run(bit locked_at_end);
    void'(send_gap(200));
    if (locked_at_end) begin
      exp_min[C_LOCK_LOSS] += 1;
      exp_max[C_LOCK_LOSS] += 1;
    end
    wait_line_idle();
    wait_delivered(3 * BEATS);
    repeat (300) @(posedge core_clk);
    if (port_en_tb) check_lol(1'b1, "after the line stops");
    check_counters();
  endtask

  task automatic run_workload(real ber, int blocks, bit rate);
    tfec_block blk;
    int first;
    port_enable(1'b1);
    first = acquire();
    for (int i = 0; i < blocks; i++) begin
      blk = ber_block(ber);
      void'(send(blk));
    end
    wait_item(first + 1, 2000);
    check_lol(1'b0, "locked");
    check_status(1'b1, 1'b0, 1'b1, "locked");
    end_run(1'b1);
    window_from_ns = sob_first_ns;
    window_to_ns = last_block_beat_ns;
    print_window = 1'b1;
    print_rate = rate;
  endtask

  task automatic run_idle();
    int seq;
    port_enable(1'b1);
    seq = send_raw(7000, none);
    wait_item(seq, 800);
    window_from_ns = $realtime;
    check_lol(1'b1, "idle");
    check_status(1'b0, 1'b1, 1'b0, "idle");
    wait_line_idle();
    window_to_ns = $realtime;
    print_window = 1'b1;
    repeat (100) @(posedge core_clk);
    check_counters();
  endtask

  task automatic run_lock();
    tfec_block blk;
    int seq;
    int acq;
    port_enable(1'b1);
    // misplaced starts in PRE1 and PRE2, then a third start that fails: that block is dropped
    acq = send_raw(24302, '{0, 700, 5001, 7000, 11301, 15700, 20001});
    // locked: the first block decodes with no inner flag
    blk = canary_block();
    void'(send(blk));
    // miss, a start that clears it, then three misses
    blk = ber_block(2e-4);
    blk.sob_at = -1;
    void'(send(blk));
    blk = ber_block(2e-4);
    blk.extra_sob_at = 3000;
    void'(send(blk));
    blk = ber_block(2e-4);
    blk.sob_at = -1;
    seq = send(blk);
    blk = ber_block(2e-4);
    blk.sob_at = 2000;
    void'(send(blk));
    blk = new_block();
    blk.make_line();
    blk.sob_at = -1;
    blk.deliver = 1'b0;
    blk.partial = 1'b1;
    void'(send(blk));
    exp_min[C_LOCK_LOSS] += 1;
    exp_max[C_LOCK_LOSS] += 1;
    // relock at another phase while the last blocks drain
    void'(send_raw(1234, none));
    void'(send_raw(2 * BEATS, '{0, BEATS}));
    blk = canary_block();
    void'(send(blk));

    wait_item(acq, 3000);
    check_lol(1'b1, "PRE1");
    check_status(1'b0, 1'b1, 1'b0, "PRE1");
    wait_item(acq, 16500);
    check_lol(1'b1, "after the failed third start");
    wait_item(seq, 100);
    check_lol(1'b0, "locked with one miss");
    check_status(1'b1, 1'b0, 1'b1, "locked with one miss");
    wait_item(seq + 2, 500);
    check_lol(1'b1, "after three misses");
    end_run(1'b1);
  endtask

  task automatic run_limits();
    tfec_block blk;
    int w83 [$];
    int w40 [$];
    w83 = '{83};
    w40 = '{40};
    port_enable(1'b1);
    void'(acquire());

    // no erasures: 8 and 9 outer errors; 8 inner errors, also inside one search group;
    // back-to-back and alternating erroneous words
    blk = new_block();
    outer_errors(blk, 0, 8, none);
    outer_errors(blk, 1, 9, none);
    for (int k = 0; k < 8; k++) blk.symbol_error(2, 1007 + 2 * k, 10'h3ff);
    blk.symbol_error(3, 0, 10'h200);
    for (int k = 0; k < 8; k++) blk.symbol_error(5, 1000 + k, 10'h001);
    outer_errors(blk, 9, 9, none);
    blk.make_line();
    blk.word_errors(rng, 3, 8);
    // bits 1008 to 1015 lie in one search group of 42 or 48 positions, counted from either end
    for (int k = 0; k < 8; k++) blk.flip_word(4, 1008 + k);
    for (int k = 0; k < 8; k++) blk.flip_word(6, k);
    for (int k = 0; k < 8; k++) blk.flip_word(7, 2039 + k);
    for (int w = 10; w < 31; w++) blk.word_errors(rng, w, 1 + rng.below(8));
    for (int w = 32; w < 72; w += 2) blk.word_errors(rng, w, 1 + rng.below(8));
    void'(send(blk));

    // word 83 flagged by 9 errors: 6 or 7 erasures a codeword
    blk = new_block();
    outer_errors(blk, 0, 5, w83);
    outer_errors(blk, 3, 5, w83);
    outer_errors(blk, 4, 4, w83);
    outer_errors(blk, 10, 5, w83);
    blk.make_line();
    blk.word_errors(rng, 83, 9);
    for (int w = 0; w < 83; w++) blk.word_errors(rng, w, rng.below(9));
    void'(send(blk));

    // word 40 flagged: 12 or 13 erasures a codeword
    blk = new_block();
    outer_errors(blk, 0, 2, w40);
    outer_errors(blk, 12, 2, w40);
    outer_errors(blk, 13, 1, w40);
    outer_errors(blk, 14, 1, w40);
    blk.make_line();
    blk.word_errors(rng, 40, 20);
    void'(send(blk));

    // no inner error; 8 outer errors at the end of every codeword: the longest decode of
    // codeword 0, so the latency bound's worst case
    blk = new_block();
    for (int c = 0; c < CWS; c++)
      for (int k = 0; k < 8; k++) blk.symbol_error(c, CW_LEN - 8 + k, 10'(rng.below(1023) + 1));
    blk.make_line();
    void'(send(blk));
    end_run(1'b1);
  endtask

  task automatic run_erasures();
    tfec_block blk;
    int two [$];
    int w83 [$];
    int w0 [$];
    w0 = '{0};
    two = '{10, 50};
    w83 = '{83};
    port_enable(1'b1);
    void'(acquire());

    // one flagged word whose erased symbols are nearly all wrong: only erasures decode it
    blk = new_block();
    outer_errors(blk, 3, 1, w0);
    blk.make_line();
    for (int k = 0; k < INFO_BITS; k += 13) blk.flip_word(0, k);
    void'(send(blk));

    // two flagged words: more than 16 erasures, errors alone decide
    blk = new_block();
    outer_errors(blk, 5, 3, two);
    outer_errors(blk, 6, 9, two);
    outer_errors(blk, 7, 6, two);
    blk.make_line();
    blk.word_errors(rng, 10, 12);
    blk.word_errors(rng, 50, 12);
    void'(send(blk));

    // every sixth word flagged, light random errors elsewhere
    blk = new_block();
    outer_errors(blk, 1, 2, none);
    blk.make_line();
    for (int w = 0; w < WORDS; w += 6) blk.word_errors(rng, w, 10);
    blk.random_errors(rng, 1e-4);
    void'(send(blk));

    // word 83 flagged by errors in its parity bits alone: erased symbols that are right
    blk = new_block();
    outer_errors(blk, 2, 5, w83);
    blk.make_line();
    for (int k = 0; k < 10; k++) blk.flip_word(83, INFO_BITS + 8 * k);
    void'(send(blk));
    end_run(1'b1);
  endtask

  task automatic run_ring();
    tfec_block blk;
    bit [31:0] data;
    int seq;

    // registers
    ring_expect(A_ID, ID_VALUE, "ID");
    ring_expect(A_CTRL, 32'h0, "CTRL after reset");
    ring_expect(A_SNAP, 32'h0, "SNAP after reset");
    check_status(1'b0, 1'b0, 1'b0, "port disabled");
    ring_expect(8'h04, 32'h0, "unknown address");
    ring_expect(8'h0f, 32'h0, "unknown address");
    ring_expect(8'h16, 32'h0, "unknown address");
    ring_expect(8'h3f, 32'h0, "unknown address");
    ring_expect(8'h80, 32'h0, "unknown address");
    ring_expect(8'hff, 32'h0, "unknown address");
    ring_write(8'h05, 32'hffff_ffff);
    ring_write(8'h81, 32'hffff_ffff);
    ring_write(A_ID, 32'h1234_5678);
    ring_write(A_STATUS, 32'hffff_ffff);
    ring_write(A_COUNT, 32'h0000_00ff);
    ring_write(A_COUNT + 8'd5, 32'h0000_00ff);
    ring_expect(A_ID, ID_VALUE, "ID after a write");
    ring_expect(A_CTRL, 32'h0, "CTRL after writes elsewhere");
    ring_expect(8'h05, 32'h0, "unknown address after a write");
    ring_expect(A_COUNT, 32'h0, "IN_CORR after a write");
    ring_expect(A_COUNT + 8'd5, 32'h0, "LOCK_LOSS after a write");
    ring_write(A_SNAP, 32'h0);
    ring_expect(A_SNAP, 32'h0, "SNAP after writing 0");

    // packets for other nodes, answered packets, an abandoned packet
    ring_push({2'b00, 6'd1}, A_ID, 32'h0102_0304, 6);
    ring_push({2'b01, 6'd2}, A_CTRL, 32'h0000_0001, 6);
    ring_push({2'b00, 6'd63}, A_CTRL, 32'hffff_ffff, 6);
    ring_push({2'b10, 6'd0}, A_ID, 32'h1111_1111, 6);
    ring_push({2'b11, 6'd0}, A_CTRL, 32'h0000_0001, 6);
    ring_push({2'b10, 6'd7}, A_ID, 32'h2222_2222, 6);
    ring_push({2'b01, 6'd0}, A_CTRL, 32'h0000_0001, 3);
    ring_push({2'b00, 6'd0}, A_ID, 32'h0, 2);
    ring_expect(A_ID, ID_VALUE, "ID after an abandoned packet");
    ring_expect(A_CTRL, 32'h0, "CTRL after an abandoned write");

    // snapshot requests back to back, with the counters at zero
    ring_write(A_SNAP, 32'h1);
    ring_write(A_SNAP, 32'h1);
    repeat (10) @(posedge ring_clk);
    ring_read(A_SNAP, data);
    snap_parity = data[1];
    if (data[0]) fail("SNAP busy long after two requests");
    for (int i = 0; i < 6; i++) ring_expect(A_COUNT + 8'(i), 32'h0, "counter after reset");

    port_enable(1'b1);
    ring_expect(A_CTRL, 32'h1, "CTRL");
    check_status(1'b0, 1'b1, 1'b0, "enabled, not locked");
    check_lol(1'b1, "enabled, not locked");
    void'(acquire());

    blk = ber_block(1e-4);
    blk.word_errors(rng, 5, 11);
    void'(send(blk));
    blk = new_block();
    outer_errors(blk, 7, 9, none);
    outer_errors(blk, 8, 3, none);
    blk.make_line();
    blk.random_errors(rng, 1e-3);
    seq = send(blk);
    blk = ber_block(0.0);
    void'(send(blk));
    blk = ber_block(5e-4);
    blk.deliver = 1'b0;
    blk.partial = 1'b1;
    void'(send(blk));
    blk = new_block();
    blk.make_line();
    blk.deliver = 1'b0;
    void'(send(blk));
    blk = canary_block();
    void'(send(blk));

    // a snapshot in mid-traffic
    wait_item(seq, 2000);
    snapshot();
    wait_item(seq + 1, 1500);
    check_status(1'b1, 1'b0, 1'b1, "locked");
    while (sb_blocks < 2) @(posedge core_clk);
    repeat (20) @(posedge core_clk);
    if (alarm_uncorr !== 1'b1) fail("alarm_uncorr low after a block with a flagged codeword");
    ring_read(A_STATUS, data);
    if (data[2] !== 1'b1) fail("STATUS alarm_uncorr low after a block with a flagged codeword");

    // disable in mid-block: the partial block is dropped, the rest drains
    wait_item(seq + 2, 2000);
    port_enable(1'b0);
    check_lol(1'b0, "port disabled");
    wait_item(seq + 3, 1000);
    check_status(1'b1, 1'b0, 1'b0, "port disabled, locked");
    // enable in mid-block: the intake waits for the next start
    wait_item(seq + 3, 2000);
    port_enable(1'b1);
    end_run(1'b1);
  endtask

  task automatic run_gaps();
    tfec_block blk;
    int seq;
    port_enable(1'b1);
    void'(acquire());

    // short gaps where words end, and before the block's first beat
    blk = ber_block(5e-4);
    blk.gap_at.push_back(0);
    blk.gap_len.push_back(3);
    for (int w = 0; w < 40; w++) begin
      blk.gap_at.push_back((2048 * w + 2047) / 40 + (w % 2));
      blk.gap_len.push_back(1 + (w % 4));
    end
    void'(send(blk));
    // 64 invalid cycles between blocks: no loss
    void'(send_gap(64));
    blk = ber_block(5e-4);
    for (int b = 1; b < BEATS; b += 37 + rng.below(40)) begin
      blk.gap_at.push_back(b);
      blk.gap_len.push_back(1 + rng.below(10));
    end
    blk.gap_at.push_back(4299);
    blk.gap_len.push_back(64);
    void'(send(blk));
    // more than 64: lock lost, the partial block dropped, the held ones delivered
    blk = ber_block(5e-4);
    blk.gap_at.push_back(1500);
    blk.gap_len.push_back(65);
    blk.deliver = 1'b0;
    blk.partial = 1'b1;
    seq = send(blk);
    exp_min[C_LOCK_LOSS] += 1;
    exp_max[C_LOCK_LOSS] += 1;
    void'(send_raw(2 * BEATS, '{0, BEATS}));
    blk = canary_block();
    void'(send(blk));

    wait_item(seq, 1600);
    check_lol(1'b1, "after a gap of 65 cycles");
    end_run(1'b1);
  endtask

  // a reset while one block leaves and the next arrives: both are lost, and the port is
  // disabled after it
  task automatic reset_mid_traffic();
    tfec_block blk;
    int seq;
    port_enable(1'b1);
    void'(acquire());
    blk = ber_block(1e-3);
    void'(send(blk));
    blk = ber_block(1e-3);
    blk.deliver = 1'b0;
    seq = send(blk);
    wait_item(seq, 2500);
    // the first block is leaving now; everything in flight is lost
    do_reset(48);
    void'(acquire());
    blk = canary_block();
    void'(send(blk));
    blk = ber_block(1e-3);
    void'(send(blk));
    check_lol(1'b0, "port disabled by reset");
    port_enable(1'b1);
    check_lol(1'b1, "enabled after reset");
    end_run(1'b1);
  endtask

  // a block whose last words carry inner errors, so they are still being decoded when the
  // intake closes after its last beat; word 82 is flagged
  function automatic tfec_block tail_block();
    tfec_block blk;
    blk = new_block();
    outer_errors(blk, 4, 2, none);
    blk.make_line();
    for (int w = 76; w < WORDS; w++) blk.word_errors(rng, w, (w == 82) ? 9 : 8);
    return blk;
  endfunction

  // alarm_uncorr after the n-th delivered block of the run
  task automatic check_alarm_after(int blocks, bit expected, string where);
    while (sb_blocks < blocks) @(posedge core_clk);
    repeat (10) @(posedge core_clk);
    if (alarm_uncorr !== expected)
      fail($sformatf("alarm_uncorr %0b, expected %0b (%s)", alarm_uncorr, expected, where));
  endtask

  // records in use: a clean word or codeword must not take the record set that an earlier
  // one of the same parity is still using
  task automatic run_records();
    tfec_block blk;
    int late [$];
    int w80 [$];
    w80 = '{80};
    late = '{0, 1, 4, 5, 8, 9};
    port_enable(1'b1);
    void'(acquire());

    // outer: a wrong symbol late in codeword k, codewords k + 2 and k + 3 clean, for both
    // errata sets; codeword 12 flagged with codeword 14 clean after it
    blk = new_block();
    foreach (late[i]) blk.symbol_error(late[i], 985, 10'(rng.below(1023) + 1));
    blk.symbol_error(1, 1006, 10'h155);
    blk.symbol_error(5, 1006, 10'h2aa);
    outer_errors(blk, 12, 9, none);
    blk.symbol_error(13, 1000, 10'h001);
    blk.symbol_error(13, 1003, 10'h3ff);
    blk.symbol_error(13, 1006, 10'h100);
    blk.make_line();
    void'(send(blk));

    // inner: words k and k + 1 with 8 errors in their last rows, words k + 2 and k + 3
    // clean. Word 80 is flagged and words 82 and 83 are clean; with one outer error a
    // codeword, only the erasures of word 80 decode the block.
    blk = new_block();
    for (int c = 0; c < CWS; c++) outer_errors(blk, c, 1, w80);
    blk.make_line();
    for (int w = 0; w < WORDS; w++) begin
      if (w == 80) begin
        for (int k = 0; k < INFO_BITS; k += 13) blk.flip_word(w, k);
      end else if (w % 4 < 2) begin
        for (int k = 0; k < 8; k++) blk.flip_word(w, 1880 + 9 * k);
      end
    end
    void'(send(blk));

    // inner: one erroneous word in three
    blk = new_block();
    blk.make_line();
    for (int w = 0; w < WORDS; w += 3) blk.word_errors(rng, w, 8);
    void'(send(blk));
    end_run(1'b1);
  endtask

  // drain: every block whose last beat was accepted is delivered, however the intake closes
  // while its last words are still in the inner decoder
  task automatic run_drain();
    tfec_block blk;
    tfec_block held;
    int seq;
    int gap_block;
    port_enable(1'b1);
    void'(acquire());

    // a gap of 65 cycles right after the block's last beat: lock lost at its 65th cycle
    blk = tail_block();
    void'(send(blk));
    void'(send_gap(70));
    exp_min[C_LOCK_LOSS] += 1;
    exp_max[C_LOCK_LOSS] += 1;

    // three missing starts, the third at the beat after a block's last beat
    void'(acquire());
    blk = tail_block();
    void'(send(blk));
    blk = tail_block();
    blk.sob_at = -1;
    void'(send(blk));
    blk = tail_block();
    blk.sob_at = -1;
    void'(send(blk));
    blk = new_block();
    blk.make_line();
    blk.sob_at = -1;
    blk.deliver = 1'b0;
    blk.partial = 1'b1;
    void'(send(blk));
    exp_min[C_LOCK_LOSS] += 1;
    exp_max[C_LOCK_LOSS] += 1;

    // port disabled in a gap of 64 cycles right after a block's last beat; the next
    // block is not taken, and the intake reopens at the start after the enable
    void'(acquire());
    held = tail_block();
    seq = send(held);
    void'(send_gap(64));
    blk = ber_block(5e-4);
    blk.deliver = 1'b0;
    blk.partial = 1'b1;
    void'(send(blk));
    blk = canary_block();
    void'(send(blk));

    // one-cycle gaps every 7 beats; then one-cycle gaps on both sides of every word's end
    blk = ber_block(5e-4);
    for (int b = 1; b < BEATS; b += 7) begin
      blk.gap_at.push_back(b);
      blk.gap_len.push_back(1);
    end
    gap_block = send(blk);
    blk = ber_block(5e-4);
    for (int w = 0; w < WORDS; w++) begin
      blk.gap_at.push_back((WORD_BITS * w + WORD_BITS - 1) / 40);
      blk.gap_len.push_back(1);
      blk.gap_at.push_back((WORD_BITS * w + WORD_BITS - 1) / 40 + 1);
      blk.gap_len.push_back(1);
    end
    void'(send(blk));

    wait_item(seq, BEATS - 1);
    port_enable(1'b0);
    note($sformatf("port disabled in the cycles up to %0d after the held block's last beat",
                   cycle - held.last_beat_cycle));
    wait_item(seq + 2, 1000);
    port_enable(1'b1);
    wait_item(gap_block, 10);
    check_lol(1'b0, "locked after the port enable");
    end_run(1'b1);
  endtask

  // alarm_uncorr: a level set by a block with a flagged codeword and kept until the next
  // delivered block's end; low while the port is disabled and after the enable
  task automatic run_alarm();
    tfec_block blk;
    bit [31:0] data;
    int seq;
    int w30 [$];
    w30 = '{30};
    port_enable(1'b1);
    void'(acquire());

    blk = ber_block(0.0);
    void'(send(blk));
    blk = new_block();
    outer_errors(blk, 7, 9, none);
    blk.make_line();
    void'(send(blk));
    // a flagged inner word that the outer code repairs
    blk = new_block();
    outer_errors(blk, 2, 1, w30);
    blk.make_line();
    blk.word_errors(rng, 30, 20);
    void'(send(blk));
    blk = ber_block(1e-4);
    void'(send(blk));
    blk = new_block();
    outer_errors(blk, 0, 9, none);
    outer_errors(blk, 15, 9, none);
    blk.make_line();
    void'(send(blk));
    blk = new_block();
    outer_errors(blk, 3, 9, none);
    blk.make_line();
    void'(send(blk));
    // the port is disabled in the middle of the next block, which is dropped, and enabled
    // in the middle of the one after, which waits for the next start
    blk = ber_block(0.0);
    blk.deliver = 1'b0;
    blk.partial = 1'b1;
    seq = send(blk);
    blk = ber_block(0.0);
    blk.deliver = 1'b0;
    void'(send(blk));
    blk = ber_block(0.0);
    void'(send(blk));
    blk = new_block();
    outer_errors(blk, 9, 9, none);
    blk.make_line();
    void'(send(blk));

    // the port is switched at line positions, apart from the checks at the client side
    fork
      begin
        check_alarm_after(1, 1'b0, "after a clean block");
        check_alarm_after(2, 1'b1, "after a block with a flagged codeword");
        snapshot();
        if (alarm_uncorr !== 1'b1) fail("alarm_uncorr cleared by a snapshot");
        ring_read(A_STATUS, data);
        if (data[2] !== 1'b1) fail("STATUS alarm_uncorr low after a block with a flagged codeword");
        check_alarm_after(3, 1'b0, "after a flagged inner word that the outer code repaired");
        check_alarm_after(4, 1'b0, "after a block with inner corrections only");
        check_alarm_after(5, 1'b1, "after a block with two flagged codewords");
      end
    join_none
    wait_item(seq, 1500);
    if (sb_blocks != 5) fail($sformatf("%0d blocks delivered before the port disable, expected 5", sb_blocks));
    port_enable(1'b0);
    if (alarm_uncorr !== 1'b0) fail("alarm_uncorr high with the port disabled");
    check_alarm_after(6, 1'b0, "after a block with a flagged codeword delivered with the port disabled");
    wait_item(seq + 1, 2000);
    port_enable(1'b1);
    if (alarm_uncorr !== 1'b0) fail("alarm_uncorr high after the port enable, before the next block");
    check_alarm_after(7, 1'b0, "after a clean block");
    check_alarm_after(8, 1'b1, "after a block with a flagged codeword");
    end_run(1'b1);
  endtask

  // ring_clk stopped through a reset in mid-traffic and started again long after the core
  // domain has left reset (interface, Reset). before_reset = 0: it stops at its fifth edge
  // with rst_n low, so the ring domain is in reset while stopped; before_reset = 1: it stops
  // before rst_n falls, right after a snapshot request and before the done toggle returns,
  // and sees none of the reset; the core then counts a lock loss while ring_clk is stopped.
  // Returns in the middle of the second block delivered after the port enable.
  // ring_clk stays stopped 9000 core cycles after the core reset, or after the lock loss:
  // past the third start (8602 valid beats), so the block there meets the disabled port.
  localparam int RING_STOP_CYCLES = 9000;
  // acquire, one block and a gap of 100 beats: locked at the third start, lost in the gap
  localparam int LOCK_LOSS_CYCLES = 3 * BEATS + 100;

  task automatic ring_stop_phase(bit before_reset, string phase);
    tfec_block blk;
    int acq;
    int seq;
    longint released;
    if (sb_cur == null) fail($sformatf("stimulus: %s: no block in delivery at the reset", phase));
    if (before_reset) begin
      ring_write(A_SNAP, 32'h1);
      ring_stop = 1'b1;
      repeat (8) @(posedge core_clk);
    end else begin
      fork
        begin
          repeat (5) @(posedge ring_clk);
          ring_stop = 1'b1;
        end
      join_none
    end
    reset_pulse(64);
    released = cycle;

    // a lock loss while ring_clk is stopped counts once: the core takes no snapshot before
    // the ring has seen its reset, so the stale request toggle clears no counter
    if (before_reset) begin
      void'(acquire());
      blk = ber_block(1e-4);
      blk.deliver = 1'b0;
      void'(send(blk));
      void'(send_gap(100));
      exp_min[C_LOCK_LOSS] += 1;
      exp_max[C_LOCK_LOSS] += 1;
      released += LOCK_LOSS_CYCLES;
    end

    // the core domain runs with the port disabled while ring_clk is stopped; the lock state
    // reaches LOCKED at the third start, and the block there is not taken
    acq = acquire();
    blk = ber_block(1e-4);
    blk.deliver = 1'b0;
    void'(send(blk));
    blk = ber_block(1e-4);
    seq = send(blk);
    blk = ber_block(1e-4);
    void'(send(blk));
    repeat (100) @(posedge core_clk);
    check_lol(1'b0, $sformatf("%s: core out of reset, ring_clk stopped", phase));
    wait_item(acq, BEATS + 100);
    check_lol(1'b0, $sformatf("%s: PRE2, ring_clk stopped", phase));
    while (cycle < released + RING_STOP_CYCLES) @(posedge core_clk);

    // ring_clk starts; the first packet's byte 0 is the byte sampled at its third edge
    ring_released = 0;
    first_ring_frame = 1'b0;
    ring_stop = 1'b0;
    ring_expect(A_ID, ID_VALUE, $sformatf("%s: ID in the first ring cycle after ring_clk starts", phase));
    if (!first_ring_frame) fail($sformatf("stimulus: %s: no packet in the first ring cycle after ring_clk starts", phase));
    ring_expect(A_CTRL, 32'h0, $sformatf("%s: CTRL after ring_clk starts", phase));
    ring_expect(A_SNAP, 32'h0, $sformatf("%s: SNAP (busy, done) after ring_clk starts", phase));
    check_status(1'b1, 1'b0, 1'b0, $sformatf("%s: locked, port disabled", phase));
    for (int i = 0; i < 6; i++) ring_expect(A_COUNT + 8'(i), 32'h0, $sformatf("%s: counter after ring_clk starts", phase));

    // the port enable by the ring takes effect at the next start
    port_enable(1'b1);
    wait_item(seq, 200);
    check_status(1'b1, 1'b0, 1'b1, $sformatf("%s: port enabled after ring_clk starts", phase));
    wait_item(seq + 1, 2000);
  endtask

  task automatic reset_ring_stop();
    tfec_block blk;
    int seq;
    port_enable(1'b1);
    void'(acquire());
    blk = ber_block(1e-4);
    void'(send(blk));
    blk = ber_block(1e-4);
    seq = send(blk);
    blk = ber_block(1e-4);
    blk.deliver = 1'b0;
    void'(send(blk));
    wait_item(seq, 2000);
    ring_stop_phase(1'b0, "ring_clk stopped in reset");
    blk = ber_block(1e-4);
    blk.deliver = 1'b0;
    void'(send(blk));
    ring_stop_phase(1'b1, "ring_clk stopped before reset");
    end_run(1'b1);
  endtask

  // a block start in the first core cycle after the core reset ends counts as the first start
  // (HUNT to PRE1): the third start locks and opens the intake
  task automatic reset_first_sob();
    tfec_block blk;
    int seq;
    int acq;
    port_enable(1'b1);
    void'(acquire());
    blk = ber_block(1e-4);
    void'(send(blk));
    blk = ber_block(1e-4);
    blk.deliver = 1'b0;
    seq = send(blk);
    wait_item(seq, 1000);
    first_line_sob = 1'b0;
    do_reset(48);
    acq = acquire();
    blk = ber_block(1e-4);
    void'(send(blk));
    blk = ber_block(1e-4);
    void'(send(blk));
    port_enable(1'b1);
    if (!first_line_sob) fail("stimulus: no block start in the first core cycle after reset");
    wait_item(acq, 2000);
    check_lol(1'b1, "PRE1 after the first start");
    check_status(1'b0, 1'b1, 1'b0, "PRE1 after the first start");
    wait_item(acq, BEATS + 2000);
    check_lol(1'b1, "PRE2 after the second start");
    wait_item(acq + 1, 200);
    check_lol(1'b0, "LOCKED at the third start after reset");
    check_status(1'b1, 1'b0, 1'b1, "LOCKED at the third start after reset");
    end_run(1'b1);
  endtask

  // a packet whose first byte arrives in the first ring cycle after the ring reset ends is
  // served: a write of CTRL, then after a second reset a read of CTRL
  task automatic reset_first_ring();
    tfec_block blk;
    bit [31:0] data;
    int seq;
    port_enable(1'b1);
    void'(acquire());
    blk = ber_block(1e-4);
    void'(send(blk));
    blk = ber_block(1e-4);
    blk.deliver = 1'b0;
    seq = send(blk);
    wait_item(seq, 1000);

    first_ring_frame = 1'b0;
    reset_pulse(48);
    port_enable(1'b1);
    if (!first_ring_frame) fail("stimulus: no packet in the first ring cycle after reset");
    ring_expect(A_CTRL, 32'h1, "CTRL written by the first packet after reset");
    check_lol(1'b1, "port enabled by the first packet after reset");
    void'(acquire());
    blk = ber_block(1e-4);
    void'(send(blk));
    blk = ber_block(1e-4);
    blk.deliver = 1'b0;
    seq = send(blk);
    wait_item(seq, 1000);

    first_ring_frame = 1'b0;
    reset_pulse(48);
    ring_read(A_CTRL, data);
    if (!first_ring_frame) fail("stimulus: no packet in the first ring cycle after reset");
    if (data != 32'h0) fail($sformatf("CTRL read by the first packet after reset: %h, expected 0", data));
    ring_expect(A_ID, ID_VALUE, "ID after the first packet after reset");
    port_enable(1'b1);
    void'(acquire());
    blk = ber_block(1e-4);
    void'(send(blk));
    end_run(1'b1);
  endtask

  // a reset while blocks drain (intake closed by a port disable, one block in delivery and
  // one in the decoder): no client beat after it, counters zero, later blocks decode
  task automatic reset_drain();
    tfec_block blk;
    int seq;
    string names [6];
    names = '{"IN_CORR", "IN_UNCORR", "OUT_CORR", "OUT_UNCORR", "BLOCKS", "LOCK_LOSS"};
    port_enable(1'b1);
    void'(acquire());
    blk = ber_block(1e-4);
    void'(send(blk));
    blk = tail_block();
    seq = send(blk);
    blk = ber_block(1e-4);
    blk.deliver = 1'b0;
    blk.partial = 1'b1;
    void'(send(blk));
    wait_item(seq, BEATS - 1);
    port_enable(1'b0);
    check_status(1'b1, 1'b0, 1'b0, "intake closed, blocks draining");
    if (sb_cur == null || sb_q.size() == 0)
      fail("stimulus: no block in delivery and none in the decoder at the reset");
    do_reset(48);

    // longer than the held blocks would take to leave
    repeat (2 * BEATS) @(posedge core_clk);
    snapshot();
    for (int i = 0; i < 6; i++) begin
      if (snap_sum[i] != 0) fail($sformatf("counter %s: %0d after the reset, expected 0", names[i], snap_sum[i]));
    end

    port_enable(1'b1);
    void'(acquire());
    blk = ber_block(1e-4);
    void'(send(blk));
    blk = canary_block();
    void'(send(blk));
    end_run(1'b1);
  endtask

  // reset (interface, Reset): the cases one after another; each enables the port, locks,
  // resets and ends with end_run and its counter check. ring_clk stops in the last.
  task automatic reset_case(string name);
    run_case = name;
    note($sformatf("case %s", name));
  endtask

  task automatic run_reset();
    reset_case("mid-traffic");
    reset_mid_traffic();
    reset_case("first start");
    reset_first_sob();
    reset_case("first ring packet");
    reset_first_ring();
    reset_case("drain");
    reset_drain();
    reset_case("ring_clk stopped");
    reset_ring_stop();
    run_case = "";
  endtask

  task automatic finish_run();
    if (print_rate) begin
      if (sb_sobs >= 2)
        $display("FIGURE client_gbps %0.3f", real'((sb_sobs - 1) * PAYLOAD_BITS) / (sob_last_ns - sob_first_ns));
      else
        fail("fewer than two client blocks: no throughput figure");
    end
    if (print_window) begin
      $display("FIGURE power_from_ns %0.1f", window_from_ns);
      $display("FIGURE power_to_ns %0.1f", window_to_ns);
    end
    $display("FIGURE cycles %0d", cycle);
    $display("run %s: %0d blocks delivered, %0d mismatched beats, %0d errors", test, sb_blocks, sb_mismatch, errors);
    if (lat_blocks > 0)
      $display("latency of %0d blocks without inner bit errors: at most %0d cycles, bound %0d", lat_blocks, lat_max, LATENCY_MAX);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    rst_n = 1'b0;
    line_valid = 1'b0;
    line_sob = 1'b0;
    line_data = '0;
    ring_in_data = '0;
    ring_in_frame = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    errors = 0;
    next_id = 0;
    sb_blocks = 0;
    sb_sobs = 0;
    sb_mismatch = 0;
    sb_beat = 0;
    sb_cur = null;
    line_cur = null;
    line_seq = 0;
    line_cur_seq = 0;
    line_cur_beat = 0;
    line_pos = 0;
    rule_beats = 0;
    core_released = 0;
    ring_released = 0;
    ring_low_edges = 0;
    lat_max = 0;
    lat_blocks = 0;
    ring_live = 1'b0;
    ring_tickets = 0;
    ring_answers = 0;
    out_chk = 1'b0;
    print_window = 1'b0;
    print_rate = 1'b0;
    sob_first_ns = 0.0;
    sob_last_ns = 0.0;
    last_block_beat_ns = 0.0;
    unc_quiet_until = 0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = new(64'(seed) * 64'd1000003 + 64'(test.len()));
    noise = new(64'(seed) + 64'd77);
    build_tables();
    self_test();

    start_run(48);
    case (test)
      "workload": begin
        watchdog_cycles = 60000;
        run_workload(1.5e-3, 6, 1'b1);
      end
      "clean": begin
        watchdog_cycles = 50000;
        run_workload(1e-6, 4, 1'b0);
      end
      "idle": begin
        watchdog_cycles = 12000;
        run_idle();
      end
      "lock": begin
        watchdog_cycles = 90000;
        run_lock();
      end
      "limits": begin
        watchdog_cycles = 45000;
        run_limits();
      end
      "erasures": begin
        watchdog_cycles = 50000;
        run_erasures();
      end
      "ring": begin
        watchdog_cycles = 60000;
        run_ring();
      end
      "gaps": begin
        watchdog_cycles = 60000;
        run_gaps();
      end
      "reset": begin
        watchdog_cycles = 360000;
        run_reset();
      end
      "records": begin
        watchdog_cycles = 45000;
        run_records();
      end
      "drain": begin
        watchdog_cycles = 110000;
        run_drain();
      end
      "alarm": begin
        watchdog_cycles = 80000;
        run_alarm();
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
