module tfec_ikes (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        is_valid,
  input  logic        is_zero,
  input  logic [2:0]  is_slot,
  input  logic [87:0] is_syn,
  output logic        ik_valid,
  output logic [98:0] ik_lambda,
  output logic [3:0]  ik_deg,
  output logic        ik_fail,
  output logic [2:0]  ik_slot
);

  // square in GF(2^11), x^11 + x^2 + 1
  function automatic logic [10:0] gf_square(input logic [10:0] a);
    logic [21:0] wide;
    wide = '0;
    for (int k = 0; k < 11; k++) begin
      wide[2 * k] = a[k];
    end
    for (int k = 21; k >= 11; k--) begin
      wide[k - 11] = wide[k - 11] ^ wide[k];
      wide[k - 9] = wide[k - 9] ^ wide[k];
    end
    return wide[10:0];
  endfunction

  logic start;
  logic busy;
  logic phase;
  logic [2:0] iter;
  logic done;
  logic last_step;

  assign start = is_valid & ~is_zero;
  assign last_step = busy & phase & (iter == 3'd7);

  // root gate: the whole unit, open from a word's start to its result
  logic en_root;
  logic gclk_root;

  assign en_root = rst | start | busy | done;

  tfec_cg u_cg_root (
    .clk  (clk),
    .en   (en_root),
    .te   (scan_en),
    .gclk (gclk_root)
  );

  // clock gates: control, second half of an iteration (with the load), first half
  logic en_ctl;
  logic en_upd;
  logic en_dsc;
  logic gclk_ctl;
  logic gclk_upd;
  logic gclk_dsc;

  assign en_ctl = rst | start | busy | done;
  assign en_upd = rst | start | (busy & phase);
  assign en_dsc = rst | (busy & ~phase);

  tfec_cg u_cg_ctl (
    .clk  (gclk_root),
    .en   (en_ctl),
    .te   (scan_en),
    .gclk (gclk_ctl)
  );

  tfec_cg u_cg_upd (
    .clk  (gclk_root),
    .en   (en_upd),
    .te   (scan_en),
    .gclk (gclk_upd)
  );

  tfec_cg u_cg_dsc (
    .clk  (gclk_root),
    .en   (en_dsc),
    .te   (scan_en),
    .gclk (gclk_dsc)
  );

  // iteration control: eight iterations of two cycles
  always_ff @(posedge gclk_ctl) begin
    if (rst) begin
      busy <= 1'b0;
      phase <= 1'b0;
      iter <= 3'd0;
      done <= 1'b0;
    end else begin
      done <= last_step;
      if (start) begin
        busy <= 1'b1;
        phase <= 1'b0;
        iter <= 3'd0;
      end else if (busy) begin
        phase <= ~phase;
        if (phase) begin
          iter <= iter + 3'd1;
        end
        if (last_step) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // syndromes S1 to S15, even ones as squares
  logic [10:0] syn [1:15];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      syn[2 * i + 1] = is_syn[11 * i +: 11];
    end
    syn[2] = gf_square(syn[1]);
    syn[4] = gf_square(syn[2]);
    syn[8] = gf_square(syn[4]);
    syn[6] = gf_square(syn[3]);
    syn[12] = gf_square(syn[6]);
    syn[10] = gf_square(syn[5]);
    syn[14] = gf_square(syn[7]);
  end

  // Syndrome ring, rotated by two places an iteration. Place q feeds the product with
  // lambda_(8-q), so in iteration r it must hold S_(2r-7+q); element e of the ring holds
  // S_(e-7) for e >= 8 and S_(e+8) below. Places that would hold S_0 or below meet
  // coefficients that are still zero.
  logic [10:0] ring [15];
  logic [10:0] lambda [9];
  logic [10:0] prev [8];
  logic [10:0] gamma;
  logic [3:0]  len;
  logic [2:0]  slot;
  logic [10:0] delta;
  logic [10:0] scaled [4];

  // Thirteen products a cycle. First half: the discrepancy (m_*) and gamma lambda_1..4
  // (n_*, held in scaled). Second half: delta B (m_1..8), gamma lambda_0 (m_0) and
  // gamma lambda_5..8 (n_*). B (prev) keeps the unscaled lambda for the swap.
  logic [10:0] m_a [9];
  logic [10:0] m_b [9];
  logic [10:0] m_p [9];
  logic [10:0] n_b [4];
  logic [10:0] n_p [4];

  always_comb begin
    m_a[0] = lambda[0];
    m_b[0] = phase ? gamma : ring[8];
    for (int j = 1; j < 9; j++) begin
      m_a[j] = phase ? prev[j - 1] : lambda[j];
      m_b[j] = phase ? delta : ring[8 - j];
    end
    for (int k = 0; k < 4; k++) begin
      n_b[k] = phase ? lambda[k + 5] : lambda[k + 1];
    end
  end

  for (genvar j = 0; j < 9; j++) begin : g_m
    tfec_gf11_mul u_mul (
      .a (m_a[j]),
      .b (m_b[j]),
      .p (m_p[j])
    );
  end

  for (genvar k = 0; k < 4; k++) begin : g_n
    tfec_gf11_mul u_mul (
      .a (gamma),
      .b (n_b[k]),
      .p (n_p[k])
    );
  end

  // first half: discrepancy, gamma times lambda_1..4
  logic [10:0] delta_sum;

  always_comb begin
    delta_sum = '0;
    for (int j = 0; j < 9; j++) begin
      delta_sum = delta_sum ^ m_p[j];
    end
  end

  always_ff @(posedge gclk_dsc) begin
    delta <= delta_sum;
    for (int k = 0; k < 4; k++) begin
      scaled[k] <= n_p[k];
    end
  end

  // second half: lambda = gamma lambda + delta x B; B and gamma swap when the length grows
  logic swap;
  logic [3:0] len_next;

  assign swap = (delta != 11'd0) & (len <= {1'b0, iter});
  assign len_next = {iter, 1'b1} - len;

  always_ff @(posedge gclk_upd) begin
    if (start) begin
      for (int e = 0; e < 15; e++) begin
        ring[e] <= (e >= 8) ? syn[e - 7] : syn[e + 8];
      end
      lambda[0] <= 11'd1;
      for (int j = 1; j < 9; j++) begin
        lambda[j] <= '0;
      end
      prev[0] <= 11'd1;
      for (int j = 1; j < 8; j++) begin
        prev[j] <= '0;
      end
      gamma <= 11'd1;
      len <= 4'd0;
      slot <= is_slot;
    end else begin
      for (int e = 0; e < 15; e++) begin
        ring[e] <= ring[(e + 2) % 15];
      end
      lambda[0] <= m_p[0];
      for (int j = 1; j < 5; j++) begin
        lambda[j] <= scaled[j - 1] ^ m_p[j];
      end
      for (int j = 5; j < 9; j++) begin
        lambda[j] <= n_p[j - 5] ^ m_p[j];
      end
      prev[0] <= '0;
      if (swap) begin
        for (int j = 1; j < 8; j++) begin
          prev[j] <= lambda[j - 1];
        end
        gamma <= delta;
        len <= len_next;
      end else begin
        prev[1] <= '0;
        for (int j = 2; j < 8; j++) begin
          prev[j] <= prev[j - 2];
        end
      end
    end
  end

  // result
  always_comb begin
    for (int j = 0; j < 9; j++) begin
      ik_lambda[11 * j +: 11] = lambda[j];
    end
    ik_deg = 4'd0;
    for (int j = 1; j < 9; j++) begin
      if (lambda[j] != 11'd0) begin
        ik_deg = 4'(j);
      end
    end
  end

  // ik_valid comes a fixed 17 cycles after is_valid
  assign ik_valid = done;
  assign ik_fail = (len > 4'd8);
  assign ik_slot = slot;

  // a new word may arrive only once the previous one is done
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(start && busy))
      else $error("tfec_ikes: word while busy");
    end
  end

  // the root gate is open in every cycle that a register gate below it is open; no register of
  // the unit is ungated
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(en_ctl || en_upd || en_dsc) || en_root)
      else $error("tfec_ikes: register gate open under a closed root gate");
    end
  end

endmodule
