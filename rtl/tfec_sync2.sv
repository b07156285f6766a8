// tfec_sync2: two-flop synchroniser for a level from another clock domain.
// The first stage feeds only the second stage.
module tfec_sync2 (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
