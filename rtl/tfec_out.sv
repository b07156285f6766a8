module tfec_out (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         os_valid,
  input  logic         os_zero,
  input  logic [3:0]   os_cw,
  input  logic         os_blk,
  input  logic [1:0]   el_valid,
  input  logic [7:0]   el_cw,
  input  logic [1:0]   el_blk,
  input  logic [1:0]   el_flag,
  input  logic [9:0]   el_cnt,
  input  logic [319:0] el_pos,
  input  logic [319:0] el_val,
  output logic [1:0]   el_free,
  input  logic         ob_valid,
  output logic         ob_ready,
  input  logic [39:0]  ob_sym,
  input  logic         ob_first,
  input  logic         ob_last,
  input  logic [3:0]   ob_cw,
  input  logic         ob_blk,
  output logic [39:0]  client_data,
  output logic         client_valid,
  output logic         client_sob,
  output logic         client_uncorr,
  output logic         out_stat_valid,
  output logic         out_stat_flag,
  output logic [4:0]   out_stat_cnt,
  output logic         out_blk_done,
  output logic         out_blk_uncorr
);

  // decision queue: codeword, block parity, zero syndromes
  logic [1:0] dq_wp;
  logic [1:0] dq_rp;
  logic [2:0] dq_n;
  logic [5:0] dq_mem [4];
  logic [5:0] head;

  for (genvar i = 0; i < 4; i++) begin : g_dq
    logic       gclk;
    logic [5:0] q;

    tfec_cg u_cg (
      .clk  (clk),
      .en   (rst | (os_valid & (dq_wp == 2'(i)))),
      .te   (scan_en),
      .gclk (gclk)
    );

    always_ff @(posedge gclk) begin
      q <= {os_cw, os_blk, os_zero};
    end

    assign dq_mem[i] = q;
  end

  assign head = dq_mem[dq_rp];

  // the head may start once its errata list is complete
  logic       run;
  logic       hzero;
  logic [3:0] hcw;
  logic       hblk;
  logic       hset;
  logic       list_ok;
  logic       start;

  assign hzero = head[0];
  assign hblk = head[1];
  assign hcw = head[5:2];
  assign hset = hcw[0];
  assign list_ok = el_valid[hset] & (el_cw[4*hset +: 4] == hcw) & (el_blk[hset] == hblk);
  assign start = ~run & (dq_n != 3'd0) & (hzero | list_ok);

  // errata list copy: entry i in bank i mod 4 at depth i div 4; each bank moves its
  // pointer on when its entry's position is in the beat, so up to four apply in one beat
  logic [7:0] bidx;
  logic       take;
  logic [4:0] list_cnt;
  logic [9:0] bpos [4];
  logic [9:0] bval [4];
  logic [2:0] bptr [4];
  logic [3:0] hit;
  logic [1:0] hslot [4];
  logic [3:0] nonzero;
  logic       list_gclk;

  assign ob_ready = run;
  assign take = ob_valid & run;

  tfec_cg u_cg_list (
    .clk  (clk),
    .en   (rst | (start & ~hzero)),
    .te   (scan_en),
    .gclk (list_gclk)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [9:0] pos_q [4];
    logic [9:0] val_q [4];
    logic [9:0] next_j;

    always_ff @(posedge list_gclk) begin
      for (int d = 0; d < 4; d++) begin
        pos_q[d] <= el_pos[160*hset + 10*(4*d + b) +: 10];
        val_q[d] <= el_val[160*hset + 10*(4*d + b) +: 10];
      end
    end

    assign bpos[b] = pos_q[bptr[b][1:0]];
    assign bval[b] = val_q[bptr[b][1:0]];
    assign next_j = bpos[b] + 10'd1;
    assign hit[b] = ({bptr[b], 2'(b)} < list_cnt) & (next_j[9:2] == bidx);
    assign hslot[b] = next_j[1:0];
    assign nonzero[b] = (bval[b] != 10'd0);
  end

  // corrected beat: slot s holds position 4 bidx - 1 + s, bits [39-10s -: 10]
  logic [9:0] fix [4];
  logic [9:0] nsym [4];
  logic [2:0] ncount;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      fix[s] = ob_sym[39 - 10*s -: 10];
      for (int b = 0; b < 4; b++) begin
        if (hit[b] && (hslot[b] == 2'(s))) begin
          fix[s] = fix[s] ^ bval[b];
        end
      end
    end
    if (bidx == 8'd0) begin
      nsym[0] = fix[1];
      nsym[1] = fix[2];
      nsym[2] = fix[3];
      nsym[3] = fix[3];
      ncount = 3'd3;
    end else if (bidx < 8'd252) begin
      nsym = fix;
      ncount = 3'd4;
    end else begin
      nsym = fix;
      ncount = 3'd0;
    end
  end

  // packing: up to three symbols wait, then the beat's symbols follow
  logic [9:0] acc [3];
  logic [1:0] lcount;
  logic       accflag;
  logic [9:0] seq [7];
  logic [2:0] total;
  logic       emit;

  always_comb begin
    for (int t = 0; t < 7; t++) begin
      seq[t] = nsym[0];
      for (int l = 0; l < 4; l++) begin
        if (lcount == 2'(l)) begin
          if (t < l) begin
            seq[t] = acc[t];
          end else if (t - l < 4) begin
            seq[t] = nsym[t - l];
          end
        end
      end
    end
    total = 3'(lcount) + ncount;
    emit = take & (total >= 3'd4);
  end

  // codeword state
  logic       cur_flag;
  logic [3:0] cur_cw;
  logic       cur_blk;
  logic       sob_pend;
  logic       blk_flag;
  logic [4:0] fixed_cnt;
  logic [2:0] beat_fixed;
  logic       start_q;
  logic       ctl_gclk;
  logic       dec_gclk;

  always_comb begin
    beat_fixed = '0;
    for (int b = 0; b < 4; b++) begin
      beat_fixed = beat_fixed + 3'(hit[b] & nonzero[b]);
    end
  end

  tfec_cg u_cg_ctl (
    .clk  (clk),
    .en   (rst | os_valid | (dq_n != 3'd0) | run | client_valid | out_stat_valid | out_blk_done | (|el_free)),
    .te   (scan_en),
    .gclk (ctl_gclk)
  );

  // the queue pointers and the codeword's decision move at os_valid, at start and in the cycle
  // after start (out_blk_uncorr)
  tfec_cg u_cg_dec (
    .clk  (clk),
    .en   (rst | os_valid | start | start_q),
    .te   (scan_en),
    .gclk (dec_gclk)
  );

  always_ff @(posedge dec_gclk) begin
    if (rst) begin
      dq_wp <= '0;
      dq_rp <= '0;
      dq_n <= '0;
      start_q <= 1'b0;
      cur_flag <= 1'b0;
      blk_flag <= 1'b0;
      out_blk_uncorr <= 1'b0;
    end else begin
      if (os_valid) begin
        dq_wp <= dq_wp + 2'd1;
      end
      if (start) begin
        dq_rp <= dq_rp + 2'd1;
      end
      dq_n <= dq_n + 3'(os_valid) - 3'(start);
      start_q <= start;
      if (start) begin
        cur_flag <= ~hzero & el_flag[hset];
        if (hcw == 4'd0) begin
          blk_flag <= ~hzero & el_flag[hset];
        end else begin
          blk_flag <= blk_flag | (~hzero & el_flag[hset]);
        end
      end
      out_blk_uncorr <= blk_flag;
    end
  end

  always_ff @(posedge dec_gclk) begin
    if (start) begin
      cur_cw <= hcw;
      cur_blk <= hblk;
    end
  end

  // errata pointers and counts move only while a list is applied, the decision once a codeword
  logic fix_gclk;

  tfec_cg u_cg_fix (
    .clk  (clk),
    .en   (rst | start | (take & ((list_cnt != 5'd0) | ob_last))),
    .te   (scan_en),
    .gclk (fix_gclk)
  );

  always_ff @(posedge fix_gclk) begin
    if (rst) begin
      fixed_cnt <= '0;
      list_cnt <= '0;
      for (int b = 0; b < 4; b++) begin
        bptr[b] <= '0;
      end
      out_stat_flag <= 1'b0;
      out_stat_cnt <= '0;
    end else begin
      if (start) begin
        fixed_cnt <= '0;
        list_cnt <= hzero ? 5'd0 : el_cnt[5*hset +: 5];
        for (int b = 0; b < 4; b++) begin
          bptr[b] <= '0;
        end
      end else if (take) begin
        fixed_cnt <= fixed_cnt + 5'(beat_fixed);
        for (int b = 0; b < 4; b++) begin
          if (hit[b]) begin
            bptr[b] <= bptr[b] + 3'd1;
          end
        end
      end

      if (take & ob_last) begin
        out_stat_flag <= cur_flag;
        out_stat_cnt <= cur_flag ? 5'd0 : fixed_cnt + 5'(beat_fixed);
      end
    end
  end

  always_ff @(posedge ctl_gclk) begin
    if (rst) begin
      run <= 1'b0;
      bidx <= '0;
      lcount <= '0;
      accflag <= 1'b0;
      sob_pend <= 1'b0;
      el_free <= '0;
      client_valid <= 1'b0;
      client_sob <= 1'b0;
      client_uncorr <= 1'b0;
      out_stat_valid <= 1'b0;
      out_blk_done <= 1'b0;
    end else begin
      // codeword start and end
      el_free <= '0;
      if (start) begin
        run <= 1'b1;
        bidx <= '0;
        if (hcw == 4'd0) begin
          sob_pend <= 1'b1;
        end
        if (!hzero) begin
          el_free[hset] <= 1'b1;
        end
      end else if (take) begin
        bidx <= bidx + 8'd1;
        if (ob_last) begin
          run <= 1'b0;
        end
      end

      // packing
      if (take && (ncount != 3'd0)) begin
        lcount <= 2'(total);
        accflag <= cur_flag;
      end
      client_valid <= emit;
      client_sob <= emit & sob_pend;
      client_uncorr <= emit & (cur_flag | ((lcount != 2'd0) & accflag));
      if (emit) begin
        sob_pend <= 1'b0;
      end

      // counters and block end
      out_stat_valid <= take & ob_last;
      out_blk_done <= emit & (cur_cw == 4'd15) & (bidx == 8'd251);
    end
  end

  // data registers: client_data on emit; acc slot i only when the new lcount exceeds i, since
  // seq reads acc[t] only for t below lcount
  logic data_gclk;

  tfec_cg u_cg_data (
    .clk  (clk),
    .en   (rst | emit),
    .te   (scan_en),
    .gclk (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    if (emit) begin
      client_data <= {seq[0], seq[1], seq[2], seq[3]};
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_acc
    logic       gclk;
    logic       acc_take;
    logic [9:0] q;

    assign acc_take = take & (ncount != 3'd0) & (2'(total) > 2'(i));

    tfec_cg u_cg (
      .clk  (clk),
      .en   (rst | acc_take),
      .te   (scan_en),
      .gclk (gclk)
    );

    always_ff @(posedge gclk) begin
      if (acc_take) begin
        q <= emit ? seq[4 + i] : seq[i];
      end
    end

    assign acc[i] = q;
  end

  // the stream keeps its codeword order; the queue holds at most four decisions
  always_ff @(posedge clk) begin
    if (!rst && os_valid) begin
      assert ((dq_n < 3'd4) || start) else $error("out: decision queue full");
    end
    if (!rst && take && (bidx == 8'd0)) begin
      assert (ob_first && (ob_cw == cur_cw) && (ob_blk == cur_blk)) else $error("out: codeword %0d %0d read, %0d %0d expected", ob_cw, ob_blk, cur_cw, cur_blk);
    end
    if (!rst && take) begin
      assert (ob_last == (bidx == 8'd255)) else $error("out: codeword length");
    end
    if (!rst && !run && (dq_n != 3'd0) && !hzero && el_valid[hset]) begin
      assert (list_ok) else $error("out: errata set %0d holds another codeword", hset);
    end
  end

endmodule
