module tfec_gf10_mul (
  // each bit of a gates one multiple b * beta^k: a broadcast operand belongs on a, a local
  // register on b
  input  logic [9:0] a,
  input  logic [9:0] b,
  output logic [9:0] p
);

  logic [9:0] multiple [10];

  always_comb begin
    multiple[0] = b;
    for (int k = 1; k < 10; k++) begin
      multiple[k] = {multiple[k-1][8:0], 1'b0};
      // reduction by x^10 + x^3 + 1
      multiple[k][0] = multiple[k-1][9];
      multiple[k][3] = multiple[k-1][2] ^ multiple[k-1][9];
    end
  end

  always_comb begin
    p = '0;
    for (int k = 0; k < 10; k++) begin
      p = p ^ (multiple[k] & {10{a[k]}});
    end
  end

endmodule
