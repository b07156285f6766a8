module tfec_dintl_wdata (
  input  logic         clk,
  input  logic         upper_next,
  input  logic [239:0] row_lower,
  input  logic [239:0] row_upper,
  output logic [255:0] wd
);

  // A copy of the select for each pair, so its 240 loads stay in the pair's channel.
  logic upper;

  always_ff @(posedge clk) begin
    upper <= upper_next;
  end

  assign wd[255:240] = '0;
  assign wd[239:0]   = upper ? row_upper : row_lower;

endmodule
