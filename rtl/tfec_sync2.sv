module tfec_sync2 (
  input  logic clk,
  input  logic d,
  output logic q
);

  // the first stage feeds only the second
  logic meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
