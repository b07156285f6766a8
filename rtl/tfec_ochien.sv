module tfec_ochien (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ok_valid,
  input  logic [169:0] ok_psi,
  input  logic [159:0] ok_omega,
  input  logic [4:0]   ok_deg,
  input  logic         ok_fail,
  input  logic [3:0]   ok_cw,
  input  logic         ok_blk,
  output logic [1:0]   el_valid,
  output logic [7:0]   el_cw,
  output logic [1:0]   el_blk,
  output logic [1:0]   el_flag,
  output logic [9:0]   el_cnt,
  output logic [319:0] el_pos,
  output logic [319:0] el_val,
  input  logic [1:0]   el_free
);

  // GF(2^10), x^10 + x^3 + 1
  function automatic logic [9:0] gf_reduce(input logic [18:0] wide);
    logic [18:0] p;
    p = wide;
    for (int i = 18; i >= 10; i--) begin
      p = p ^ ({19{p[i]}} & (19'h409 << (i - 10)));
    end
    return p[9:0];
  endfunction

  function automatic logic [9:0] gf_mul(input logic [9:0] a, input logic [9:0] b);
    logic [18:0] p;
    p = '0;
    for (int i = 0; i < 10; i++) begin
      p = p ^ ({19{b[i]}} & (19'(a) << i));
    end
    return gf_reduce(p);
  endfunction

  function automatic logic [9:0] gf_sq(input logic [9:0] a);
    logic [18:0] p;
    p = '0;
    for (int i = 0; i < 10; i++) begin
      p[2*i] = a[i];
    end
    return gf_reduce(p);
  endfunction

  function automatic logic [9:0] gf_pow(input int n);
    logic [9:0] v;
    v = 10'd1;
    for (int i = 0; i < n; i++) begin
      v = {v[8:0], 1'b0} ^ (v[9] ? 10'h009 : 10'h000);
    end
    return v;
  endfunction

  // estrin evaluation of sum c_i y^i, i < n <= 16, at a constant y
  function automatic logic [9:0] gf_eval(input logic [159:0] c, input int n, input logic [9:0] y);
    logic [9:0] t [16];
    logic [9:0] p;
    int len;
    for (int i = 0; i < 16; i++) begin
      t[i] = (i < n) ? c[10*i +: 10] : 10'd0;
    end
    len = n;
    p = y;
    for (int level = 0; level < 4; level++) begin
      for (int q = 0; q < 8; q++) begin
        if (2*q + 1 < len) begin
          t[q] = t[2*q] ^ gf_mul(t[2*q+1], p);
        end else if (2*q < len) begin
          t[q] = t[2*q];
        end
      end
      len = (len + 1) / 2;
      p = gf_sq(p);
    end
    return t[0];
  endfunction

  // search registers: coefficient i holds psi_i beta^(4ik) in group k, so lane m (z = beta^m)
  // is X^-1 = beta^(4k+m), position j = 4k+m-1. group 0 lane 0 repeats j = 1022 and is dropped.
  logic         srch;
  logic         step;
  logic [7:0]   grp;
  logic         sset;
  logic [169:0] psi_q;
  logic [159:0] om_q;
  logic         srch_gclk;
  logic         en_srch;

  // root gate: open while a set is busy (from ok_valid until its last errata value is written),
  // and for a set's release. Search, evaluation, root queue and divider work only for a busy set.
  logic [1:0]   busy;
  logic         en_root;
  logic         gclk_root;

  assign en_root = rst | ok_valid | (|busy) | (|el_free);

  tfec_cg u_cg_root (
    .clk  (clk),
    .en   (en_root),
    .te   (scan_en),
    .gclk (gclk_root)
  );

  // step is low in the last group, so a codeword given then is loaded
  assign en_srch = rst | ok_valid | step;

  tfec_cg u_cg_srch (
    .clk  (gclk_root),
    .en   (en_srch),
    .te   (scan_en),
    .gclk (srch_gclk)
  );

  always_ff @(posedge srch_gclk) begin
    for (int i = 0; i < 17; i++) begin
      if (step) begin
        psi_q[10*i +: 10] <= gf_mul(psi_q[10*i +: 10], gf_pow(4 * i));
      end else begin
        psi_q[10*i +: 10] <= ok_psi[10*i +: 10];
      end
    end
    for (int i = 0; i < 16; i++) begin
      if (step) begin
        om_q[10*i +: 10] <= gf_mul(om_q[10*i +: 10], gf_pow(4 * i));
      end else begin
        om_q[10*i +: 10] <= ok_omega[10*i +: 10];
      end
    end
  end

  // group evaluation
  logic [159:0] psi_even;
  logic [159:0] psi_odd;
  logic [39:0]  even_c;
  logic [39:0]  odd_c;
  logic [39:0]  om_c;

  always_comb begin
    psi_even = '0;
    psi_odd = '0;
    for (int q = 0; q < 8; q++) begin
      psi_odd[10*q +: 10] = psi_q[10*(2*q+1) +: 10];
      psi_even[10*q +: 10] = psi_q[20*q +: 10];
    end
    for (int m = 0; m < 4; m++) begin
      odd_c[10*m +: 10] = gf_mul(gf_eval(psi_odd, 8, gf_pow(2 * m)), gf_pow(m));
      om_c[10*m +: 10] = gf_eval(om_q, 16, gf_pow(m));
      even_c[10*m +: 10] = gf_eval(psi_even, 8, gf_pow(2 * m)) ^ gf_mul(psi_q[160 +: 10], gf_pow(16 * m));
    end
  end

  // evaluation stage registers
  logic        ev;
  logic [7:0]  ek;
  logic [7:0]  ek_prev;
  logic        efirst;
  logic        elast;
  logic        eset;
  logic [39:0] eeven;
  logic [39:0] eodd;
  logic [39:0] eom;
  logic        e_gclk;
  logic        en_e;

  assign en_e = rst | srch;

  tfec_cg u_cg_e (
    .clk  (gclk_root),
    .en   (en_e),
    .te   (scan_en),
    .gclk (e_gclk)
  );

  always_ff @(posedge e_gclk) begin
    ek <= grp;
    ek_prev <= grp - 8'd1;
    efirst <= (grp == 8'd0);
    elast <= (grp == 8'd255);
    eset <= sset;
    eeven <= even_c;
    eodd <= odd_c;
    eom <= om_c;
  end

  // per-set state
  logic [1:0]  done;
  logic [1:0]  vld;
  logic [1:0]  over;
  logic [1:0]  fail;
  logic [4:0]  cnt [2];
  logic [4:0]  widx [2];
  logic [4:0]  deg [2];
  logic [3:0]  cw [2];
  logic [1:0]  blk;

  // root push: ranks within the group, at most 16 entries a codeword
  logic [3:0]  root_ok;
  logic [1:0]  rank [4];
  logic [3:0]  allow;
  logic [2:0]  nroot;
  logic [2:0]  nallow;
  logic [4:0]  cnt_e;
  logic [4:0]  room;

  always_comb begin
    cnt_e = cnt[eset];
    room = 5'd16 - cnt_e;
    nroot = '0;
    nallow = '0;
    for (int m = 0; m < 4; m++) begin
      root_ok[m] = ev & (eeven[10*m +: 10] == eodd[10*m +: 10]) & ~fail[eset] & ~(efirst & (m == 0));
      rank[m] = nroot[1:0];
      allow[m] = root_ok[m] & (5'(rank[m]) < room);
      nroot = nroot + 3'(root_ok[m]);
      nallow = nallow + 3'(allow[m]);
    end
  end

  // lane of each bank: the allowed root of rank (bank - base) mod 4
  function automatic logic [2:0] bank_lane(input logic [3:0] ok, input logic [7:0] ranks,
                                           input logic [1:0] bank, input logic [1:0] base);
    logic [2:0] sel;
    sel = '0;
    for (int m = 0; m < 4; m++) begin
      if (ok[m] && (ranks[2*m +: 2] == 2'(bank - base))) begin
        sel = {1'b1, 2'(m)};
      end
    end
    return sel;
  endfunction

  logic [7:0] rank_v;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      rank_v[2*m +: 2] = rank[m];
    end
  end

  // errata positions, written as found: entry i in bank i mod 4, row i div 4
  logic [2:0] pos_lane [4];
  logic [1:0] pos_row [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pos_lane[b] = bank_lane(allow, rank_v, 2'(b), cnt_e[1:0]);
      pos_row[b] = cnt_e[3:2] + 2'(b < cnt_e[1:0]);
    end
  end

  logic [31:0] en_pos;

  for (genvar s = 0; s < 2; s++) begin : g_pos_set
    for (genvar i = 0; i < 16; i++) begin : g_pos
      logic       wen;
      logic       gclk;
      logic [9:0] q;

      assign wen = (eset == 1'(s)) & pos_lane[i % 4][2] & (pos_row[i % 4] == 2'(i / 4));
      assign en_pos[16*s + i] = rst | wen;

      tfec_cg u_cg (
        .clk  (gclk_root),
        .en   (en_pos[16*s + i]),
        .te   (scan_en),
        .gclk (gclk)
      );

      always_ff @(posedge gclk) begin
        q <= (pos_lane[i % 4][1:0] == 2'd0) ? {ek_prev, 2'd3} : {ek, pos_lane[i % 4][1:0] - 2'd1};
      end

      assign el_pos[160*s + 10*i +: 10] = q;
    end
  end

  // root queue of omega and odd part, 24 entries in 4 banks of 6. two codewords back to back
  // can put 32 roots into 8 groups, which leaves 24 waiting for the one-a-cycle divider.
  localparam int QROWS = 6;

  logic [1:0]  qw_bank;
  logic [2:0]  qw_row;
  logic [1:0]  qr_bank;
  logic [2:0]  qr_row;
  logic [4:0]  qcount;
  logic        pop;
  logic [2:0]  qw_sum;
  logic [2:0]  q_lane [4];
  logic [2:0]  q_row [4];
  logic [20:0] q_data [4];
  logic [20:0] q_mem [4][8];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      q_lane[b] = bank_lane(allow, rank_v, 2'(b), qw_bank);
      q_row[b] = qw_row + 3'(b < qw_bank);
      if (q_row[b] >= 3'(QROWS)) begin
        q_row[b] = q_row[b] - 3'(QROWS);
      end
      q_data[b] = {eset, eodd[10*q_lane[b][1:0] +: 10], eom[10*q_lane[b][1:0] +: 10]};
    end
  end

  logic [4*QROWS-1:0] en_qrow;

  for (genvar b = 0; b < 4; b++) begin : g_qbank
    for (genvar r = 0; r < QROWS; r++) begin : g_qrow
      logic        gclk;
      logic [20:0] q;

      assign en_qrow[QROWS*b + r] = rst | (q_lane[b][2] & (q_row[b] == 3'(r)));

      tfec_cg u_cg (
        .clk  (gclk_root),
        .en   (en_qrow[QROWS*b + r]),
        .te   (scan_en),
        .gclk (gclk)
      );

      always_ff @(posedge gclk) begin
        q <= q_data[b];
      end

      assign q_mem[b][r] = q;
    end

    for (genvar r = QROWS; r < 8; r++) begin : g_qpad
      assign q_mem[b][r] = '0;
    end
  end

  assign pop = (qcount != 5'd0);
  assign qw_sum = {1'b0, qw_bank} + nallow;

  // divider, one multiplier a stage: Y = omega a^-1 = (omega a^2) (a^255)^4,
  // a^255 = (a^15)^16 a^15, a^15 = (a^3)^4 a^3
  logic        av;
  logic        aset;
  logic [9:0]  a3;
  logic [9:0]  anum;
  logic        bv;
  logic        bset;
  logic [9:0]  b15;
  logic [9:0]  bnum;
  logic        cv;
  logic        cset;
  logic [9:0]  c255;
  logic [9:0]  cnum;
  logic [9:0]  yval;
  logic [20:0] qhead;
  logic        a_gclk;
  logic        b_gclk;
  logic        c_gclk;
  logic        en_a;
  logic        en_b;
  logic        en_c;

  assign en_a = rst | pop;
  assign en_b = rst | av;
  assign en_c = rst | bv;

  tfec_cg u_cg_a (
    .clk  (gclk_root),
    .en   (en_a),
    .te   (scan_en),
    .gclk (a_gclk)
  );

  tfec_cg u_cg_b (
    .clk  (gclk_root),
    .en   (en_b),
    .te   (scan_en),
    .gclk (b_gclk)
  );

  tfec_cg u_cg_c (
    .clk  (gclk_root),
    .en   (en_c),
    .te   (scan_en),
    .gclk (c_gclk)
  );

  assign qhead = q_mem[qr_bank][qr_row];

  always_ff @(posedge a_gclk) begin
    aset <= qhead[20];
    a3 <= gf_mul(gf_sq(qhead[19:10]), qhead[19:10]);
    anum <= gf_mul(gf_sq(qhead[19:10]), qhead[9:0]);
  end

  always_ff @(posedge b_gclk) begin
    bset <= aset;
    b15 <= gf_mul(gf_sq(gf_sq(a3)), a3);
    bnum <= anum;
  end

  always_ff @(posedge c_gclk) begin
    cset <= bset;
    c255 <= gf_mul(gf_sq(gf_sq(gf_sq(gf_sq(b15)))), b15);
    cnum <= bnum;
  end

  assign yval = gf_mul(gf_sq(gf_sq(c255)), cnum);

  // errata values, written in order of the roots
  logic [31:0] en_val;

  for (genvar s = 0; s < 2; s++) begin : g_val_set
    for (genvar i = 0; i < 16; i++) begin : g_val
      logic       gclk;
      logic [9:0] q;

      assign en_val[16*s + i] = rst | (cv & (cset == 1'(s)) & (widx[s] == 5'(i)));

      tfec_cg u_cg (
        .clk  (gclk_root),
        .en   (en_val[16*s + i]),
        .te   (scan_en),
        .gclk (gclk)
      );

      always_ff @(posedge gclk) begin
        q <= yval;
      end

      assign el_val[160*s + 10*i +: 10] = q;
    end
  end

  // control
  logic ctl_gclk;
  logic en_ctl;

  assign en_ctl = rst | ok_valid | srch | ev | pop | av | bv | cv | (|busy) | (|el_free);

  tfec_cg u_cg_ctl (
    .clk  (gclk_root),
    .en   (en_ctl),
    .te   (scan_en),
    .gclk (ctl_gclk)
  );

  always_ff @(posedge ctl_gclk) begin
    if (rst) begin
      srch <= 1'b0;
      step <= 1'b0;
      grp <= '0;
      sset <= 1'b0;
      ev <= 1'b0;
      qw_bank <= '0;
      qw_row <= '0;
      qr_bank <= '0;
      qr_row <= '0;
      qcount <= '0;
      av <= 1'b0;
      bv <= 1'b0;
      cv <= 1'b0;
      busy <= '0;
      done <= '0;
      vld <= '0;
      over <= '0;
      fail <= '0;
      cnt[0] <= '0;
      cnt[1] <= '0;
      widx[0] <= '0;
      widx[1] <= '0;
    end else begin
      // search
      ev <= srch;
      if (ok_valid) begin
        srch <= 1'b1;
        step <= 1'b1;
        grp <= '0;
        sset <= ok_cw[0];
      end else if (srch) begin
        srch <= (grp != 8'd255);
        step <= (grp < 8'd254);
        grp <= grp + 8'd1;
      end

      // queue pointers
      qw_bank <= qw_sum[1:0];
      if (qw_sum[2]) begin
        qw_row <= (qw_row == 3'(QROWS - 1)) ? 3'd0 : qw_row + 3'd1;
      end
      if (pop) begin
        qr_bank <= qr_bank + 2'd1;
        if (qr_bank == 2'd3) begin
          qr_row <= (qr_row == 3'(QROWS - 1)) ? 3'd0 : qr_row + 3'd1;
        end
      end
      qcount <= qcount + 5'(nallow) - 5'(pop);

      // divider valids
      av <= pop;
      bv <= av;
      cv <= bv;

      // per-set progress
      for (int s = 0; s < 2; s++) begin
        if (ok_valid && (ok_cw[0] == 1'(s))) begin
          busy[s] <= 1'b1;
          done[s] <= 1'b0;
          over[s] <= 1'b0;
          fail[s] <= ok_fail;
          cnt[s] <= '0;
          widx[s] <= '0;
        end else begin
          if (ev && (eset == 1'(s))) begin
            cnt[s] <= cnt_e + 5'(nallow);
            if ((cnt_e + 5'(nroot)) > 5'd16) begin
              over[s] <= 1'b1;
            end
            if (elast) begin
              done[s] <= 1'b1;
            end
          end
          if (cv && (cset == 1'(s))) begin
            widx[s] <= widx[s] + 5'd1;
          end
          if (busy[s] && done[s] && (widx[s] == cnt[s])) begin
            busy[s] <= 1'b0;
            vld[s] <= 1'b1;
          end
        end
        if (el_free[s]) begin
          vld[s] <= 1'b0;
        end
      end
    end
  end

  // codeword fields of each set
  logic [1:0] en_info;

  for (genvar s = 0; s < 2; s++) begin : g_info
    logic       gclk;
    logic [4:0] deg_q;
    logic [3:0] cw_q;
    logic       blk_q;

    assign en_info[s] = rst | (ok_valid & (ok_cw[0] == 1'(s)));

    tfec_cg u_cg (
      .clk  (gclk_root),
      .en   (en_info[s]),
      .te   (scan_en),
      .gclk (gclk)
    );

    always_ff @(posedge gclk) begin
      deg_q <= ok_deg;
      cw_q <= ok_cw;
      blk_q <= ok_blk;
    end

    assign deg[s] = deg_q;
    assign cw[s] = cw_q;
    assign blk[s] = blk_q;

    assign el_flag[s] = fail[s] | over[s] | (cnt[s] != deg[s]);
    assign el_cnt[5*s +: 5] = el_flag[s] ? 5'd0 : cnt[s];
    assign el_cw[4*s +: 4] = cw[s];
  end

  assign el_valid = vld;
  assign el_blk = blk;

  // the line rate keeps a search from being given a new codeword early
  always_ff @(posedge clk) begin
    if (!rst && ok_valid) begin
      assert (!srch || (grp == 8'd255)) else $error("ochien: codeword while searching");
      assert (!busy[ok_cw[0]] && (!vld[ok_cw[0]] || el_free[ok_cw[0]])) else $error("ochien: errata set %0d not free", ok_cw[0]);
    end
    if (!rst) begin
      assert ((qcount + 5'(nallow) - 5'(pop)) <= 5'd24) else $error("ochien: root queue overflow");
    end
  end

  // the root gate is open in every cycle that a register gate below it is open; no register of
  // the unit is ungated
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(en_srch || en_e || (|en_pos) || (|en_qrow) || en_a || en_b || en_c || (|en_val) || en_ctl
                || (|en_info)) || en_root)
      else $error("ochien: register gate open under a closed root gate");
    end
  end

endmodule
