module tfec_out_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #465 clk = ~clk;

  // deinterleaver and decision inputs
  logic         dr_valid = 1'b0;
  logic [39:0]  dr_sym = '0;
  logic         dr_first = 1'b0;
  logic         dr_last = 1'b0;
  logic [3:0]   dr_cw = '0;
  logic         dr_blk = 1'b0;
  logic         os_valid = 1'b0;
  logic         os_zero = 1'b0;
  logic [3:0]   os_cw = '0;
  logic         os_blk = 1'b0;
  logic [1:0]   el_valid = '0;
  logic [7:0]   el_cw = '0;
  logic [1:0]   el_blk = '0;
  logic [1:0]   el_flag = '0;
  logic [9:0]   el_cnt = '0;
  logic [319:0] el_pos = '0;
  logic [319:0] el_val = '0;
  logic [1:0]   el_free;

  logic        ob_valid;
  logic        ob_ready;
  logic [39:0] ob_sym;
  logic        ob_first;
  logic        ob_last;
  logic [3:0]  ob_cw;
  logic        ob_blk;
  logic [39:0] client_data;
  logic        client_valid;
  logic        client_sob;
  logic        client_uncorr;
  logic        out_stat_valid;
  logic        out_stat_flag;
  logic [4:0]  out_stat_cnt;
  logic        out_blk_done;
  logic        out_blk_uncorr;

  tfec_obuf u_obuf (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .dr_valid  (dr_valid),
    .dr_sym    (dr_sym),
    .dr_first  (dr_first),
    .dr_last   (dr_last),
    .dr_cw     (dr_cw),
    .dr_blk    (dr_blk),
    .ob_valid  (ob_valid),
    .ob_ready  (ob_ready),
    .ob_sym    (ob_sym),
    .ob_first  (ob_first),
    .ob_last   (ob_last),
    .ob_cw     (ob_cw),
    .ob_blk    (ob_blk)
  );

  tfec_out u_out (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .os_valid       (os_valid),
    .os_zero        (os_zero),
    .os_cw          (os_cw),
    .os_blk         (os_blk),
    .el_valid       (el_valid),
    .el_cw          (el_cw),
    .el_blk         (el_blk),
    .el_flag        (el_flag),
    .el_cnt         (el_cnt),
    .el_pos         (el_pos),
    .el_val         (el_val),
    .el_free        (el_free),
    .ob_valid       (ob_valid),
    .ob_ready       (ob_ready),
    .ob_sym         (ob_sym),
    .ob_first       (ob_first),
    .ob_last        (ob_last),
    .ob_cw          (ob_cw),
    .ob_blk         (ob_blk),
    .client_data    (client_data),
    .client_valid   (client_valid),
    .client_sob     (client_sob),
    .client_uncorr  (client_uncorr),
    .out_stat_valid (out_stat_valid),
    .out_stat_flag  (out_stat_flag),
    .out_stat_cnt   (out_stat_cnt),
    .out_blk_done   (out_blk_done),
    .out_blk_uncorr (out_blk_uncorr)
  );

  localparam int BLOCK_PERIOD = 4301;
  localparam int MAXBLK = 8;

  // ---------------------------------------------------------------------------
  // stimulus: received symbols and decisions of every codeword
  logic [9:0] rsym [MAXBLK][16][1023];
  bit         dzero [MAXBLK][16];
  bit         dflag [MAXBLK][16];
  int         dcnt [MAXBLK][16];
  int         dpos [MAXBLK][16][16];
  int         dval [MAXBLK][16][16];

  int  seed = 1;
  int  nblk = 3;
  int  errors = 0;
  longint cycle = 0;

  // the reset has been seen by a clock edge
  bit rst_edge = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_edge <= rst;
  end

  task automatic make_codeword(int b, int c);
    int kind;
    int n;
    int j;
    for (int p = 0; p < 1023; p++) begin
      rsym[b][c][p] = 10'($urandom);
    end
    kind = int'($urandom_range(0, 99));
    dzero[b][c] = (kind < 20);
    dflag[b][c] = (kind >= 20 && kind < 32);
    dcnt[b][c] = 0;
    if (dzero[b][c]) begin
      return;
    end
    n = int'($urandom_range(0, 16));
    if (kind >= 90) begin
      // a run of consecutive positions, as an erased inner word gives
      n = 16;
      j = int'($urandom_range(0, 1023 - 16));
      for (int i = 0; i < n; i++) begin
        dpos[b][c][i] = j + i;
      end
    end else if (kind >= 85) begin
      // the first and last positions
      n = 8;
      for (int i = 0; i < 4; i++) begin
        dpos[b][c][i] = i;
        dpos[b][c][i + 4] = 1019 + i;
      end
    end else begin
      j = -1;
      for (int i = 0; i < n; i++) begin
        j = j + 1 + int'($urandom_range(0, (1022 - j - (n - i)) / (n - i)));
        dpos[b][c][i] = j;
      end
    end
    for (int i = 0; i < 16; i++) begin
      dval[b][c][i] = ($urandom_range(0, 9) == 0) ? 0 : int'($urandom_range(1, 1023));
      if (i >= n) begin
        dpos[b][c][i] = int'($urandom_range(0, 1022));
      end
    end
    dcnt[b][c] = n;
  endtask

  // expected client symbols of block b
  function automatic logic [9:0] payload(int b, int s);
    int c;
    int j;
    logic [9:0] v;
    c = s / 1007;
    j = s % 1007;
    v = rsym[b][c][j];
    if (!dzero[b][c] && !dflag[b][c]) begin
      for (int i = 0; i < dcnt[b][c]; i++) begin
        if (dpos[b][c][i] == j) begin
          v = v ^ 10'(dval[b][c][i]);
        end
      end
    end
    return v;
  endfunction

  // ---------------------------------------------------------------------------
  // decisions after each codeword's last beat: syndromes 2 cycles later, the
  // errata list after the key equation and the search
  longint os_time [$];
  int     os_b [$];
  int     os_c [$];
  longint el_time [$];
  int     el_b [$];
  int     el_c [$];
  int     el_latency = 2 + 40 + 276;

  bit     set_busy [2];
  int     set_b [2];
  int     set_c [2];

  // block index of each parity after the last reset
  int     blk_of_parity [2];

  always @(negedge clk) begin
    os_valid = 1'b0;
    if (!rst) begin
      if (os_time.size() != 0 && os_time[0] <= cycle) begin
        int b;
        int c;
        b = os_b.pop_front();
        c = os_c.pop_front();
        void'(os_time.pop_front());
        os_valid = 1'b1;
        os_zero = dzero[b][c];
        os_cw = 4'(c);
        os_blk = 1'(b);
      end
      for (int s = 0; s < 2; s++) begin
        if (el_free[s]) begin
          if (!set_busy[s]) begin
            $display("%0d: el_free of set %0d, which holds no list", cycle, s);
            errors++;
          end
          set_busy[s] = 1'b0;
          el_valid[s] = 1'b0;
        end
      end
      if (el_time.size() != 0 && el_time[0] <= cycle) begin
        int b;
        int c;
        int s;
        b = el_b[0];
        c = el_c[0];
        s = c % 2;
        if (set_busy[s]) begin
          if (el_time[0] == cycle) begin
            $display("%0d: errata set %0d still held for block %0d codeword %0d when codeword %0d is complete",
                     cycle, s, set_b[s], set_c[s], c);
            errors++;
          end
        end else begin
          void'(el_b.pop_front());
          void'(el_c.pop_front());
          void'(el_time.pop_front());
          set_busy[s] = 1'b1;
          set_b[s] = b;
          set_c[s] = c;
          el_valid[s] = 1'b1;
          el_cw[4*s +: 4] = 4'(c);
          el_blk[s] = 1'(b);
          el_flag[s] = dflag[b][c];
          el_cnt[5*s +: 5] = dflag[b][c] ? 5'd0 : 5'(dcnt[b][c]);
          for (int i = 0; i < 16; i++) begin
            el_pos[160*s + 10*i +: 10] = 10'(dpos[b][c][i]);
            el_val[160*s + 10*i +: 10] = 10'(dval[b][c][i]);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // deinterleaver beats: 256 a codeword, up to 4 gaps inside, up to 10 between,
  // blocks 4301 cycles apart; back_to_back drops the gaps
  task automatic send_block(int b, bit back_to_back);
    longint block_start;
    block_start = cycle;
    for (int c = 0; c < 16; c++) begin
      int gaps;
      gaps = back_to_back ? 0 : int'($urandom_range(0, 4));
      make_codeword(b, c);
      for (int k = 0; k < 256; k++) begin
        if (gaps != 0 && $urandom_range(0, 63) == 0) begin
          dr_valid = 1'b0;
          dr_sym = 40'($urandom);
          gaps--;
          @(negedge clk);
        end
        dr_valid = 1'b1;
        dr_first = (k == 0);
        dr_last = (k == 255);
        dr_cw = 4'(c);
        dr_blk = 1'(b);
        if (k == 0) begin
          dr_sym = {10'd0, rsym[b][c][0], rsym[b][c][1], rsym[b][c][2]};
        end else begin
          dr_sym = {rsym[b][c][4*k-1], rsym[b][c][4*k], rsym[b][c][4*k+1], rsym[b][c][4*k+2]};
        end
        @(negedge clk);
      end
      dr_valid = 1'b0;
      dr_first = 1'b0;
      dr_last = 1'b0;
      dr_sym = 'x;
      os_time.push_back(cycle + 1);
      os_b.push_back(b);
      os_c.push_back(c);
      if (!dzero[b][c]) begin
        el_time.push_back(cycle + longint'(el_latency - 1) - longint'($urandom_range(0, 20)));
        el_b.push_back(b);
        el_c.push_back(c);
      end
      if (!back_to_back) begin
        repeat ($urandom_range(0, 10)) @(negedge clk);
      end
    end
    while (cycle < block_start + BLOCK_PERIOD) begin
      @(negedge clk);
    end
  endtask

  // ---------------------------------------------------------------------------
  // client monitor
  int     out_blk;
  int     out_beat;
  int     blocks_done;
  int     stat_b;
  int     stat_c;
  longint sob_time;
  int     max_block_cycles;
  int     sobs;
  int     peak_rows;

  always @(negedge clk) begin
    if (rst || rst_edge) begin
      if (rst_edge && (client_valid || client_sob || client_uncorr || out_stat_valid || out_blk_done)) begin
        $display("%0d: output active in reset", cycle);
        errors++;
      end
    end else begin
      if (int'(u_obuf.used) > peak_rows) begin
        peak_rows = int'(u_obuf.used);
      end
      if (!client_valid && (client_sob || client_uncorr)) begin
        $display("%0d: client_sob or client_uncorr without client_valid", cycle);
        errors++;
      end
      if (client_valid) begin
        logic [39:0] want;
        bit want_uncorr;
        if (client_sob) begin
          if (out_beat != 0) begin
            $display("%0d: client_sob at beat %0d of block %0d", cycle, out_beat, out_blk);
            errors++;
          end
          out_beat = 0;
          sob_time = cycle;
          sobs++;
        end else if (out_beat == 0) begin
          $display("%0d: block %0d starts without client_sob", cycle, out_blk);
          errors++;
        end
        want_uncorr = 1'b0;
        for (int t = 0; t < 4; t++) begin
          int s;
          s = 4 * out_beat + t;
          want[39 - 10*t -: 10] = payload(out_blk, s);
          if (dflag[out_blk][s / 1007]) begin
            want_uncorr = 1'b1;
          end
        end
        if (client_data !== want || client_uncorr !== want_uncorr) begin
          if (errors < 20) begin
            $display("%0d: block %0d beat %0d: %010h uncorr %0d, expected %010h uncorr %0d", cycle,
                     out_blk, out_beat, client_data, client_uncorr, want, want_uncorr);
          end
          errors++;
        end
        if (out_blk_done != (out_beat == 4027)) begin
          $display("%0d: out_blk_done %0d at beat %0d", cycle, out_blk_done, out_beat);
          errors++;
        end
        if (out_beat == 4027) begin
          bit any_flag;
          any_flag = 1'b0;
          for (int c = 0; c < 16; c++) begin
            any_flag |= dflag[out_blk][c];
          end
          if (out_blk_uncorr != any_flag) begin
            $display("%0d: block %0d out_blk_uncorr %0d, expected %0d", cycle, out_blk, out_blk_uncorr, any_flag);
            errors++;
          end
          if (int'(cycle - sob_time) > max_block_cycles) begin
            max_block_cycles = int'(cycle - sob_time);
          end
          out_beat = 0;
          out_blk++;
          blocks_done++;
        end else begin
          out_beat++;
        end
      end else if (out_blk_done) begin
        $display("%0d: out_blk_done without a beat", cycle);
        errors++;
      end
      if (out_stat_valid) begin
        int want_cnt;
        want_cnt = 0;
        if (!dzero[stat_b][stat_c] && !dflag[stat_b][stat_c]) begin
          for (int i = 0; i < dcnt[stat_b][stat_c]; i++) begin
            want_cnt += (dval[stat_b][stat_c][i] != 0) ? 1 : 0;
          end
        end
        if (out_stat_flag != dflag[stat_b][stat_c] || int'(out_stat_cnt) != want_cnt) begin
          $display("%0d: block %0d codeword %0d stat flag %0d count %0d, expected %0d %0d", cycle, stat_b, stat_c,
                   out_stat_flag, out_stat_cnt, dflag[stat_b][stat_c], want_cnt);
          errors++;
        end
        stat_c++;
        if (stat_c == 16) begin
          stat_c = 0;
          stat_b++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  task automatic clear_models();
    os_time.delete();
    os_b.delete();
    os_c.delete();
    el_time.delete();
    el_b.delete();
    el_c.delete();
    set_busy[0] = 1'b0;
    set_busy[1] = 1'b0;
    el_valid = '0;
    out_beat = 0;
    stat_c = 0;
  endtask

  initial begin
    int first_blocks;
    // blocks before the reset, at least 2
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("blocks=%d", nblk));
    void'($urandom(seed));
    if (nblk < 2 || nblk > MAXBLK - 2) begin
      $fatal(1, "blocks must be 2 to %0d", MAXBLK - 2);
    end
    clear_models();
    out_blk = 0;
    stat_b = 0;
    blocks_done = 0;
    sobs = 0;
    max_block_cycles = 0;
    peak_rows = 0;

    repeat (5) @(negedge clk);
    rst = 1'b0;

    // blocks with gaps, then one at the highest rate
    for (int b = 0; b < nblk; b++) begin
      send_block(b, b == nblk - 1);
    end
    repeat (2 * BLOCK_PERIOD) @(negedge clk);
    if (blocks_done != nblk) begin
      $display("%0d of %0d blocks delivered", blocks_done, nblk);
      errors++;
    end
    $display("FIGURE obuf_peak_rows %0d", peak_rows);
    $display("FIGURE out_block_cycles %0d", max_block_cycles);
    first_blocks = blocks_done;

    // reset in mid-traffic: a block is being delivered; the next block's first beat
    // comes in the first cycle after the reset
    fork
      send_block(nblk, 1'b0);
      begin
        wait (out_beat == 1000);
        @(negedge clk);
        rst = 1'b1;
      end
    join_any
    disable fork;
    dr_valid = 1'b0;
    os_valid = 1'b0;
    repeat (4) @(negedge clk);
    clear_models();
    for (int b = 0; b < 2; b++) begin
      for (int c = 0; c < 16; c++) begin
        dzero[b][c] = 1'b0;
      end
    end
    out_blk = nblk + 1;
    stat_b = nblk + 1;
    rst = 1'b0;
    // block parities restart at 0 after reset: use two fresh blocks of parity 0 and 1
    send_block_after_reset();
    repeat (2 * BLOCK_PERIOD) @(negedge clk);
    if (blocks_done != first_blocks + 2) begin
      $display("%0d of 2 blocks delivered after the reset", blocks_done - first_blocks);
      errors++;
    end

    $display("out: %0d passed, %0d failed", (errors == 0) ? blocks_done : 0, (errors == 0) ? 0 : 1);
    if (errors != 0) begin
      $fatal(1, "out bench: %0d errors", errors);
    end
    $finish;
  end

  // block indices nblk+1 and nblk+2, with parities 0 and 1 as after reset
  task automatic send_block_after_reset();
    int b0;
    b0 = nblk + 1;
    if ((b0 % 2) != 0) begin
      // keep the block index parity equal to dr_blk: copy the stimulus slot over
      b0 = nblk + 2;
      out_blk = b0;
      stat_b = b0;
    end
    send_block(b0, 1'b0);
    send_block(b0 + 1, 1'b1);
  endtask

endmodule
