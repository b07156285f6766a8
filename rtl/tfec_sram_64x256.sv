module tfec_sram_64x256 (
  input  logic         clk,
  input  logic         scan_mode,
  // ce high starts an access: a write when we is high, else a read whose data is on rd in the
  // next cycle and held until the next access
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wd,
  output logic [255:0] rd
);

  fakeram7_64x256 u_mem (
    .clk     (clk),
    // scan_mode holds the chip enable low, so scan shift never writes the array
    .ce_in   (ce & ~scan_mode),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wd),
    .rd_out  (rd)
  );

endmodule
