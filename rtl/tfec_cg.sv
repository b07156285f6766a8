// tfec_cg: register-group clock gate. The kit's integrated clock gate (latch and AND)
// passes clk while en is high; te (scan_en) opens it for scan shift.
// Callers OR their domain's synchronised reset into en, so reset reaches gated flops.
module tfec_cg (
  input  logic clk,
  input  logic en,
  input  logic te,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (te),
    .GCLK (gclk)
  );

endmodule
