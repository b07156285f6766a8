module tfec_cg (
  input  logic clk,
  // callers or the domain's synchronised reset into en, so reset reaches gated flops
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
