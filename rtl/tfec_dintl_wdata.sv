module tfec_dintl_wdata (
  input  logic         clk,
  input  logic         lower_next,
  input  logic         upper_next,
  input  logic [239:0] row_lower,
  input  logic [239:0] row_upper,
  output logic [255:0] wd
);

  // A copy of the selects for each pair, so their 240 loads stay in the pair's channel.
  // Both selects are low outside the pair's write, so the chunks written into the staging
  // do not toggle the 240 wires to the pair's macros.
  logic lower;
  logic upper;

  always_ff @(posedge clk) begin
    lower <= lower_next;
    upper <= upper_next;
  end

  assign wd[255:240] = '0;
  assign wd[239:0]   = (row_lower & {240{lower}}) | (row_upper & {240{upper}});

endmodule
