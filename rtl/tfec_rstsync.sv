// tfec_rstsync: reset synchroniser for one clock domain.
// rst_n_i is asynchronous at the pin; two flops bring it into the domain, where
// the reset acts synchronously (active high). In scan mode the pin drives the
// reset directly, so the reset is controllable from the tester.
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

  assign rst_o = scan_mode ? ~rst_n_i : ~rst_n_sync;

endmodule
