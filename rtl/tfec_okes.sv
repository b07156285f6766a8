module tfec_okes (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         os_valid,
  input  logic         os_zero,
  input  logic [3:0]   os_cw,
  input  logic         os_blk,
  input  logic [159:0] os_syn,
  input  logic         oe_valid,
  input  logic [169:0] oe_gamma,
  input  logic [4:0]   oe_cnt,
  input  logic         oe_over,
  output logic         ok_valid,
  output logic [169:0] ok_psi,
  output logic [159:0] ok_omega,
  output logic [4:0]   ok_deg,
  output logic         ok_fail,
  output logic [3:0]   ok_cw,
  output logic         ok_blk
);

  localparam int PES = 17;
  localparam int GROUPS = 5;

  typedef enum logic [2:0] {
    IDLE,
    HORNER,
    COPY,
    RIBM,
    PREP,
    OMEGA
  } state_t;

  state_t       state;
  logic [4:0]   step;
  logic [5:0]   k;
  logic         syn_pending;
  logic         locator_pending;
  logic         skip;
  logic [4:0]   degree;
  logic         fail;

  logic [159:0] syn;
  logic [3:0]   cw;
  logic         blk;
  logic [159:0] locator;
  logic [4:0]   erasures;

  logic [9:0]   delta [PES];
  logic [9:0]   theta [PES];
  // disc and gamma: one copy per group of four elements, about 40 loads each; synthesis must
  // keep these equal registers
  logic [9:0]   disc  [GROUPS];
  logic [9:0]   gamma [GROUPS];

  // pairing of syndromes and erasure locator
  logic take_syn;
  logic zero_syn;
  logic drop_locator;
  logic take_locator;
  logic start;
  logic busy;

  assign take_syn     = os_valid & ~os_zero;
  assign zero_syn     = os_valid & os_zero;
  assign drop_locator = zero_syn & ~locator_pending;
  assign take_locator = oe_valid & ~skip & ~drop_locator;
  assign busy         = (state != IDLE);
  assign start        = ~busy & syn_pending & locator_pending;

  // clock gates
  logic en_root;
  logic gclk_root;
  logic en_ctl;
  logic en_syn;
  logic en_locator;
  logic en_array;
  logic en_theta;
  logic gclk_ctl;
  logic gclk_syn;
  logic gclk_locator;
  logic gclk_array;
  logic gclk_theta;

  // root gate: open for each valid in, from the start to ok_valid, and for the pulse's end
  assign en_root    = rst | os_valid | oe_valid | busy | start | ok_valid;
  // a half that is pending only waits for the other valid, so the control holds meanwhile
  assign en_ctl     = rst | os_valid | oe_valid | busy | start | ok_valid;
  assign en_syn     = rst | take_syn | (state == PREP) | (state == OMEGA);
  assign en_locator = rst | take_locator | start | (state == HORNER);
  assign en_array   = rst | start | (state == HORNER) | (state == RIBM) | (state == PREP) | (state == OMEGA);
  assign en_theta   = rst | start | (state == HORNER) | (state == COPY) | (state == RIBM) | (state == PREP);

  tfec_cg u_cg_root (
    .clk  (clk),
    .en   (en_root),
    .te   (scan_en),
    .gclk (gclk_root)
  );

  tfec_cg u_cg_ctl (
    .clk  (gclk_root),
    .en   (en_ctl),
    .te   (scan_en),
    .gclk (gclk_ctl)
  );

  tfec_cg u_cg_syn (
    .clk  (gclk_root),
    .en   (en_syn),
    .te   (scan_en),
    .gclk (gclk_syn)
  );

  tfec_cg u_cg_locator (
    .clk  (gclk_root),
    .en   (en_locator),
    .te   (scan_en),
    .gclk (gclk_locator)
  );

  tfec_cg u_cg_array (
    .clk  (gclk_root),
    .en   (en_array),
    .te   (scan_en),
    .gclk (gclk_array)
  );

  tfec_cg u_cg_theta (
    .clk  (gclk_root),
    .en   (en_theta),
    .te   (scan_en),
    .gclk (gclk_theta)
  );

  // processing elements: all three phases use one step, delta_i <= gamma * delta_(i+1) +
  // disc * theta_i, with gamma and disc broadcast from registers and no other arithmetic on
  // the per-cycle path
  // 1. erasures: delta and theta start as S(x) + x^16; e horner steps broadcast disc = Gamma_j
  //    with gamma = 1 and leave delta_i = [Gamma(x) (S(x) + x^16)]_(i+e), the state of the
  //    reformulated berlekamp-massey array after e iterations; this form suits u_oera, which
  //    gives Gamma(x) and not the erased positions, and a horner step costs the same path as an
  //    iteration
  // 2. errors: 16 - e reformulated inversionless iterations, disc = delta_0 from a register
  // 3. evaluator: 16 horner steps broadcast S_15 down to S_0 against Psi in theta and leave
  //    Omega = S(x) Psi(x) mod x^16 in delta
  logic [9:0] initial_value [PES];
  logic [9:0] upper [PES];
  logic [9:0] mac [PES];
  logic [9:0] prod_gamma [PES];
  logic [9:0] prod_disc [PES];
  logic       swap [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_swap
    assign swap[g] = (state == RIBM) & (|disc[g]) & ~k[5];
  end

  for (genvar i = 0; i < PES; i++) begin : g_pe
    if (i < PES - 1) begin : g_inner
      assign initial_value[i] = syn[10*i +: 10];
      assign upper[i]         = delta[i+1];

      tfec_gf10_mul u_mul_gamma (
        .a (gamma[i/4]),
        .b (upper[i]),
        .p (prod_gamma[i])
      );
    end else begin : g_top
      assign initial_value[i] = 10'd1;
      assign upper[i]         = '0;
      assign prod_gamma[i]    = '0;
    end

    tfec_gf10_mul u_mul_disc (
      .a (disc[i/4]),
      .b (theta[i]),
      .p (prod_disc[i])
    );

    assign mac[i] = prod_gamma[i] ^ prod_disc[i];
  end

  // a theta term at x^15 would reach x^16 in the next step: it is stored as zero, so the
  // product stays truncated and 17 elements hold both the discrepancies and Psi
  logic [4:0]     next_offset;
  logic [PES-1:0] theta_clear;

  always_comb begin
    case (state)
      IDLE:    next_offset = 5'd0;
      HORNER:  next_offset = step + 5'd1;
      RIBM:    next_offset = step + 5'd1;
      default: next_offset = step;
    endcase
  end

  for (genvar i = 0; i < PES; i++) begin : g_clear
    if (i < 16) begin : g_low
      assign theta_clear[i] = (state != PREP) & (next_offset == 5'(15 - i));
    end else begin : g_high
      assign theta_clear[i] = 1'b0;
    end
  end

  always_ff @(posedge gclk_array) begin
    for (int i = 0; i < PES; i++) begin
      if (state == IDLE) begin
        delta[i] <= initial_value[i];
      end else begin
        delta[i] <= mac[i];
      end
    end
  end

  logic [9:0] theta_next [PES];

  always_comb begin
    for (int i = 0; i < PES; i++) begin
      case (state)
        IDLE:    theta_next[i] = initial_value[i];
        COPY:    theta_next[i] = delta[i];
        RIBM:    theta_next[i] = swap[i/4] ? upper[i] : theta[i];
        PREP:    theta_next[i] = delta[PES-1-i];
        default: theta_next[i] = theta[i];
      endcase
      if (theta_clear[i]) begin
        theta_next[i] = '0;
      end
    end
  end

  always_ff @(posedge gclk_theta) begin
    for (int i = 0; i < PES; i++) begin
      theta[i] <= theta_next[i];
    end
  end

  // broadcast registers
  // with 16 erasures Psi = Gamma and no iteration follows the Horner steps;
  // the last step of either phase zeroes gamma and disc, so the next step clears delta
  logic       last_horner;
  logic       last_ribm;
  logic       last_step;
  logic [9:0] disc_next;

  assign last_horner = (step + 5'd1 == erasures);
  assign last_ribm   = (step == 5'd15);
  assign last_step   = ((state == RIBM) & last_ribm) | ((state == HORNER) & last_horner & erasures[4]);

  always_comb begin
    case (state)
      IDLE:    disc_next = (erasures != 5'd0) ? locator[9:0] : syn[9:0];
      HORNER:  disc_next = last_horner ? mac[0] : locator[9:0];
      RIBM:    disc_next = mac[0];
      default: disc_next = syn[159:150];
    endcase
    if (last_step) begin
      disc_next = '0;
    end
  end

  always_ff @(posedge gclk_array) begin
    for (int g = 0; g < GROUPS; g++) begin
      disc[g] <= disc_next;
      if (last_step) begin
        gamma[g] <= 10'd0;
      end else if (state != RIBM) begin
        gamma[g] <= 10'd1;
      end else if (swap[g]) begin
        gamma[g] <= disc[g];
      end
    end
  end

  // syndromes, shifted out from S_15 in the evaluator phase
  always_ff @(posedge gclk_syn) begin
    if (take_syn) begin
      syn <= os_syn;
      cw  <= os_cw;
      blk <= os_blk;
    end else begin
      syn <= {syn[149:0], 10'd0};
    end
  end

  // erasure locator Gamma_1 to Gamma_16, shifted out from Gamma_1
  always_ff @(posedge gclk_locator) begin
    if (take_locator) begin
      locator  <= oe_gamma[169:10];
      erasures <= oe_over ? 5'd0 : oe_cnt;
    end else begin
      locator  <= {10'd0, locator[159:10]};
    end
  end

  // degree of Psi (theta holds Psi reversed from the evaluator phase on)
  logic [4:0] psi_degree;

  always_comb begin
    psi_degree = '0;
    for (int p = PES - 1; p >= 0; p--) begin
      if (|theta[p]) begin
        psi_degree = 5'(PES - 1 - p);
      end
    end
  end

  // 2 L = 16 + e - k after the last iteration, L the register length. A decodable codeword
  // always gives deg Psi = L, so a difference is flagged as well as e + 2 (deg Psi - e) > 16.
  logic [6:0] twice_length;
  logic [6:0] twice_degree;
  logic [6:0] limit;

  assign twice_length = 7'd16 + {2'd0, erasures} - {k[5], k};
  assign twice_degree = {1'b0, degree, 1'b0};
  assign limit        = 7'd16 + {2'd0, erasures};

  // control
  always_ff @(posedge gclk_ctl) begin
    if (rst) begin
      state           <= IDLE;
      step            <= '0;
      syn_pending     <= 1'b0;
      locator_pending <= 1'b0;
      skip            <= 1'b0;
      ok_valid        <= 1'b0;
    end else begin
      syn_pending     <= (syn_pending & ~start) | take_syn;
      locator_pending <= (locator_pending & ~start & ~zero_syn) | take_locator;
      skip            <= (skip & drop_locator) | ((skip ^ drop_locator) & ~oe_valid);
      ok_valid        <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            step  <= '0;
            state <= (erasures != 5'd0) ? HORNER : RIBM;
          end
        end
        HORNER: begin
          step <= step + 5'd1;
          if (last_horner) begin
            state <= erasures[4] ? PREP : COPY;
          end
        end
        COPY: begin
          state <= RIBM;
        end
        RIBM: begin
          step <= step + 5'd1;
          if (last_ribm) begin
            state <= PREP;
          end
        end
        PREP: begin
          step  <= '0;
          state <= OMEGA;
        end
        default: begin
          step <= step + 5'd1;
          // ok_valid comes 35 or 36 cycles after the later of os_valid and oe_valid
          if (step == 5'd15) begin
            state    <= IDLE;
            ok_valid <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gclk_ctl) begin
    if (start) begin
      k <= '0;
    end else if (state == RIBM) begin
      k <= swap[0] ? ~k : k + 6'd1;
    end
    if (state == OMEGA) begin
      degree <= psi_degree;
      fail   <= (twice_degree > limit) | (twice_degree != twice_length);
    end
  end

  // outputs: theta holds Psi and delta holds Omega, both reversed
  for (genvar i = 0; i < PES; i++) begin : g_psi
    assign ok_psi[10*i +: 10] = theta[PES-1-i];
  end

  for (genvar i = 0; i < PES - 1; i++) begin : g_omega
    assign ok_omega[10*i +: 10] = delta[PES-1-i];
  end

  assign ok_deg  = degree;
  assign ok_fail = fail;
  assign ok_cw   = cw;
  assign ok_blk  = blk;

  // the line rate spaces codewords far apart; a second one while this one is held is a fault
  a_syn_free: assert property (@(posedge clk) disable iff (rst) !(take_syn && (syn_pending || busy)));
  a_locator_free: assert property (@(posedge clk) disable iff (rst) !(take_locator && (locator_pending || state == HORNER)));
  a_skip_single: assert property (@(posedge clk) disable iff (rst) !(skip && drop_locator && !oe_valid));

  // the root gate is open in every cycle that a register gate below it is open; no register of
  // the unit is ungated
  a_root_open: assert property (@(posedge clk) disable iff (rst) !(en_ctl | en_syn | en_locator | en_array | en_theta) || en_root);

endmodule
