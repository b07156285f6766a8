module tfec_oera (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         dr_valid,
  input  logic         dr_first,
  input  logic [3:0]   dr_cw,
  input  logic [83:0]  dr_flags,
  output logic         oe_valid,
  output logic [169:0] oe_gamma,
  output logic [4:0]   oe_cnt,
  output logic         oe_over
);

  localparam int WORDS = 84;

  typedef enum logic [2:0] {
    HOLD,
    SCAN,
    DECIDE,
    POWER,
    ROOT
  } state_t;

  state_t      state;
  logic [6:0]  step;
  logic [1:0]  flagged;
  logic        first_root;

  logic [13:0] sym_lo;
  logic [3:0]  remainder;
  logic [3:0]  cw;
  logic [9:0]  first_exponent;
  logic [3:0]  roots_left;
  logic [4:0]  count;
  logic        over;

  logic [9:0]  locator;
  logic [9:0]  carry;
  logic [9:0]  gamma [16];

  logic start;
  logic last_pair;
  logic done;

  assign start     = dr_valid & dr_first;
  assign last_pair = (state == ROOT) & (step[2:0] == 3'd7);
  assign done      = last_pair & (roots_left == 4'd0);

  // clock gates
  logic en_root;
  logic gclk_root;
  logic en_ctl;
  logic en_locator;
  logic en_gamma;
  logic gclk_ctl;
  logic gclk_locator;
  logic gclk_gamma;

  // root gate: open from the codeword's first beat to oe_valid
  assign en_root    = rst | start | (state != HOLD) | oe_valid;
  assign en_ctl     = rst | start | (state != HOLD) | oe_valid;
  assign en_locator = rst | (state == DECIDE) | (state == POWER) | (state == ROOT);
  assign en_gamma   = rst | (state == ROOT);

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

  tfec_cg u_cg_locator (
    .clk  (gclk_root),
    .en   (en_locator),
    .te   (scan_en),
    .gclk (gclk_locator)
  );

  tfec_cg u_cg_gamma (
    .clk  (gclk_root),
    .en   (en_gamma),
    .te   (scan_en),
    .gclk (gclk_gamma)
  );

  // erased range of the scanned word in this codeword: the scan visits the 84 words, one a
  // cycle; word w holds information bits 1959w to 1959w + 1958, so stream symbols
  // s_lo = floor(1959w / 10) to s_hi = floor((1959w + 1958) / 10), with s_lo kept as a running
  // quotient (sym_lo) and remainder; codeword c loses positions ceil((s_lo - c) / 16) to
  // floor((s_hi - c) / 16), at most 1022
  logic [14:0] sym_hi;
  logic [14:0] lo_sum;
  logic [14:0] hi_diff;
  logic [9:0]  range_lo;
  logic [9:0]  range_hi;
  logic        word_flag;
  logic [127:0] flags_wide;

  assign sym_hi    = {1'b0, sym_lo} + 15'd195 + {14'd0, (remainder >= 4'd2)};
  assign lo_sum    = {1'b0, sym_lo} + 15'd15 - {11'd0, cw};
  assign hi_diff   = sym_hi - {11'd0, cw};
  assign range_lo  = lo_sum[13:4];
  assign range_hi  = (hi_diff[14:4] > 11'd1022) ? 10'd1022 : hi_diff[13:4];
  assign flags_wide = {44'd0, dr_flags};
  assign word_flag  = flags_wide[step];

  // Gamma from the one flagged word's range: square-and-multiply for beta^(1022 - j_lo) in 10
  // steps, exponent bits from the top
  logic [9:0] square;
  logic [9:0] square_power;
  logic [9:0] power_next;

  always_comb begin
    square = '0;
    square_power = 10'd1;
    for (int k = 0; k < 10; k++) begin
      if (locator[k]) begin
        square = square ^ square_power;
      end
      square_power = {square_power[8:0], 1'b0} ^ (square_power[9] ? 10'h009 : 10'h000);
      square_power = {square_power[8:0], 1'b0} ^ (square_power[9] ? 10'h009 : 10'h000);
    end
    if ((step < 7'd10) & first_exponent[step[3:0]]) begin
      power_next = {square[8:0], 1'b0} ^ (square[9] ? 10'h009 : 10'h000);
    end else begin
      power_next = square;
    end
  end

  // next root: X * beta^-1
  logic [9:0] locator_down;

  assign locator_down = locator[0] ? ({1'b1, locator[9:1]} ^ 10'h004) : {1'b0, locator[9:1]};

  // Gamma * (1 + X x), one root each 8 cycles: two coefficients a cycle with two multipliers
  // while the register turns by two.
  // The first turn reads the old coefficients as zero, which clears the previous codeword's Gamma;
  // a codeword without a root gets one such turn with X = 0.
  logic [9:0] head_low;
  logic [9:0] head_high;
  logic [9:0] product_low;
  logic [9:0] product_high;

  assign head_low  = first_root ? 10'd0 : gamma[0];
  assign head_high = first_root ? 10'd0 : gamma[1];

  tfec_gf10_mul u_mul_low (
    .a (locator),
    .b (carry),
    .p (product_low)
  );

  tfec_gf10_mul u_mul_high (
    .a (locator),
    .b (head_low),
    .p (product_high)
  );

  always_ff @(posedge gclk_gamma) begin
    for (int i = 0; i < 14; i++) begin
      gamma[i] <= gamma[i+2];
    end
    gamma[14] <= head_low ^ product_low;
    gamma[15] <= head_high ^ product_high;
  end

  always_ff @(posedge gclk_locator) begin
    if (state == DECIDE) begin
      locator <= (flagged == 2'd1) ? 10'd1 : 10'd0;
    end else if (state == POWER) begin
      locator <= power_next;
    end else if (last_pair) begin
      locator <= locator_down;
    end
    if (state != ROOT || last_pair) begin
      carry <= 10'd1;
    end else begin
      carry <= head_high;
    end
  end

  // control and scan
  always_ff @(posedge gclk_ctl) begin
    if (rst) begin
      state    <= HOLD;
      step     <= '0;
      flagged  <= '0;
      oe_valid <= 1'b0;
    end else begin
      // oe_valid comes at most 1 + 84 + 1 + 10 + 8 x 13 = 200 cycles after the codeword's
      // first beat
      oe_valid <= done;
      case (state)
        SCAN: begin
          step <= step + 7'd1;
          // one flagged word erases 6 to 13 positions of every codeword and any two erase at least
          // 18, so a count of two means more than 16 erasures
          if (word_flag && flagged != 2'd2) begin
            flagged <= flagged + 2'd1;
          end
          if (step == 7'(WORDS - 1)) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          step  <= (flagged == 2'd1) ? 7'd9 : 7'd0;
          state <= (flagged == 2'd1) ? POWER : ROOT;
        end
        POWER: begin
          if (step == 7'd0) begin
            state <= ROOT;
          end else begin
            step <= step - 7'd1;
          end
        end
        ROOT: begin
          step <= step + 7'd1;
          if (done) begin
            state <= HOLD;
          end
        end
        default: begin
        end
      endcase
      if (start) begin
        step    <= '0;
        flagged <= '0;
        state   <= SCAN;
      end
    end
  end

  always_ff @(posedge gclk_ctl) begin
    if (start) begin
      cw        <= dr_cw;
      sym_lo    <= '0;
      remainder <= '0;
    end else if (state == SCAN) begin
      sym_lo    <= sym_lo + 14'd195 + {13'd0, (remainder != 4'd0)};
      remainder <= (remainder != 4'd0) ? remainder - 4'd1 : 4'd9;
      if (word_flag && flagged == 2'd0) begin
        first_exponent <= 10'd1022 - range_lo;
        roots_left     <= 4'(range_hi - range_lo);
      end
    end else if (state == DECIDE) begin
      over  <= flagged[1];
      count <= (flagged == 2'd1) ? 5'(roots_left) + 5'd1 : 5'd0;
      if (flagged != 2'd1) begin
        roots_left <= '0;
      end
    end else if (last_pair) begin
      roots_left <= roots_left - 4'd1;
    end
    if (state == DECIDE) begin
      first_root <= 1'b1;
    end else if (last_pair) begin
      first_root <= 1'b0;
    end
  end

  assign oe_gamma[9:0] = 10'd1;

  for (genvar i = 0; i < 16; i++) begin : g_gamma
    assign oe_gamma[10*(i+1) +: 10] = gamma[i];
  end

  assign oe_cnt  = count;
  assign oe_over = over;

  // Gamma is due by the codeword's last beat, long before the next codeword starts
  a_no_overlap: assert property (@(posedge clk) disable iff (rst) !(start && state != HOLD));
  a_one_range: assert property (@(posedge clk) disable iff (rst) !(state == SCAN && word_flag && flagged == 2'd0 && (range_hi - range_lo) > 10'd15));

  // the root gate is open in every cycle that a register gate below it is open; no register of
  // the unit is ungated
  a_root_open: assert property (@(posedge clk) disable iff (rst) !(en_ctl | en_locator | en_gamma) || en_root);

endmodule
