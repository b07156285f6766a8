module tfec_gf11_mul (
  input  logic [10:0] a,
  input  logic [10:0] b,
  output logic [10:0] p
);

  logic [20:0] wide;

  // carry-less product
  always_comb begin
    wide = '0;
    for (int i = 0; i < 11; i++) begin
      for (int j = 0; j < 11; j++) begin
        wide[i + j] = wide[i + j] ^ (a[i] & b[j]);
      end
    end
  end

  // reduction by x^11 + x^2 + 1
  always_comb begin
    logic [20:0] folded;
    folded = wide;
    for (int k = 20; k >= 11; k--) begin
      folded[k - 11] = folded[k - 11] ^ folded[k];
      folded[k - 9] = folded[k - 9] ^ folded[k];
    end
    p = folded[10:0];
  end

endmodule
