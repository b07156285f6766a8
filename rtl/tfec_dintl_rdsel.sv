module tfec_dintl_rdsel (
  input  logic         clk,
  input  logic [7:0]   sel_next,
  input  logic [239:0] rd,
  output logic [29:0]  symbols
);

  // The select register sits with the mux beside the macro, so only the
  // 30 selected bits of the row leave the macro's channel.
  logic [7:0] sel;

  always_ff @(posedge clk) begin
    sel <= sel_next;
  end

  // one-hot and-or; a zero select gives zero
  always_comb begin
    symbols = '0;
    for (int slot = 0; slot < 8; slot++) begin
      symbols = symbols | (rd[30*slot +: 30] & {30{sel[slot]}});
    end
  end

endmodule
