// Behavioural model of the kit's ICGx1_ASAP7_75t_R, for the project's own simulations
// (signoff supplies the kit's cell models itself). The latch is open while CLK is low.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic en_latched;

  always_latch begin
    if (!CLK) begin
      en_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & en_latched;

endmodule
