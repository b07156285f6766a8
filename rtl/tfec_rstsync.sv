module tfec_rstsync (
  input  logic clk,
  input  logic rst_n_i,
  input  logic scan_mode,
  output logic rst_o
);

  logic rst_n_sync;

  tfec_sync2 u_sync (
    .clk (clk),
    .d   (rst_n_i),
    .q   (rst_n_sync)
  );

  // the reset acts synchronously, active high; in scan mode the pin drives it directly, so the
  // tester controls it
  assign rst_o = scan_mode ? ~rst_n_i : ~rst_n_sync;

endmodule
