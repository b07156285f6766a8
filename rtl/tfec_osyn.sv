module tfec_osyn (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         dr_valid,
  input  logic [39:0]  dr_sym,
  input  logic         dr_first,
  input  logic         dr_last,
  input  logic [3:0]   dr_cw,
  input  logic         dr_blk,
  output logic         os_valid,
  output logic         os_zero,
  output logic [3:0]   os_cw,
  output logic         os_blk,
  output logic [159:0] os_syn
);

  // multiply by beta, x^10 = x^3 + 1
  function automatic logic [9:0] times_beta(input logic [9:0] value);
    return {value[8:0], 1'b0} ^ {6'b0, value[9], 2'b0, value[9]};
  endfunction

  function automatic logic [9:0] times_beta_power(input logic [9:0] value, input int power);
    logic [9:0] product;
    product = value;
    for (int n = 0; n < power; n++) begin
      product = times_beta(product);
    end
    return product;
  endfunction

  logic         acc_clk;
  logic         ctl_clk;
  logic         last_clk;
  logic [15:0]  zero_next;
  logic [15:0]  zero;

  tfec_cg u_cg_acc (
    .clk  (clk),
    .en   (rst | dr_valid),
    .te   (scan_en),
    .gclk (acc_clk)
  );

  // the zero flags and codeword fields are used only with the codeword's last beat
  tfec_cg u_cg_last (
    .clk  (clk),
    .en   (rst | (dr_valid & dr_last)),
    .te   (scan_en),
    .gclk (last_clk)
  );

  tfec_cg u_cg_ctl (
    .clk  (clk),
    .en   (rst | dr_valid | os_valid),
    .te   (scan_en),
    .gclk (ctl_clk)
  );

  // Horner step, four symbols a beat: S = (((S b + r0) b + r1) b + r2) b + r3, b = beta^i.
  // The first beat starts from zero; its pad symbol is zero.
  for (genvar i = 0; i < 16; i++) begin : g_syn
    logic [9:0] acc;
    logic [9:0] acc_next;

    always_comb begin
      acc_next = acc & {10{~dr_first}};
      for (int k = 0; k < 4; k++) begin
        acc_next = times_beta_power(acc_next, i) ^ dr_sym[39 - 10*k -: 10];
      end
    end

    always_ff @(posedge acc_clk) begin
      acc <= acc_next;
    end

    assign zero_next[i]       = ~|acc_next;
    assign os_syn[10*i +: 10] = acc;
  end

  always_ff @(posedge last_clk) begin
    zero    <= zero_next;
    os_cw   <= dr_cw;
    os_blk  <= dr_blk;
  end

  assign os_zero = &zero;

  always_ff @(posedge ctl_clk) begin
    if (rst) begin
      os_valid <= 1'b0;
    end else begin
      os_valid <= dr_valid & dr_last;
    end
  end

endmodule
