module tfec_dintl_wdata (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [5:0]   take,
  input  logic [39:0]  chunk_in,
  output logic [239:0] wd
);

  // The six chunk registers of the row the pair writes next, in the pair's channel. Register j
  // takes chunk 4(j/2) + j%2 of a lower row or chunk 4(j/2) + 2 + j%2 of an upper row. They drive
  // the pair's 240 write-data pins directly, so a pin changes only where the pair's next row
  // differs from its last. chunk_in is the pair's branch of the stream; a register's D pins
  // see it only while the register takes a chunk: with its clock gated low, a scan flop draws
  // about 0.5 fJ inside for each D-pin toggle at TT, a NAND2 nearly none for an input toggle that
  // leaves its output still. The registers hold their chunk inverted, so that their inverting
  // outputs drive the pins without an inverter.
  logic [39:0] held [6];

  for (genvar j = 0; j < 6; j++) begin : g_chunk
    logic        chunk_clk;
    logic [39:0] chunk_n;

    tfec_cg u_cg (
      .clk  (clk),
      .en   (take[j]),
      .te   (scan_en),
      .gclk (chunk_clk)
    );

    always_ff @(posedge chunk_clk) begin
      chunk_n <= ~(chunk_in & {40{take[j]}});
    end

    assign held[j] = ~chunk_n;
  end

  // codeword slot s at [30s +: 30], positions 3t, 3t+1, 3t+2 from the top of the slot down
  for (genvar p = 0; p < 3; p++) begin : g_row_round
    for (genvar s = 0; s < 8; s++) begin : g_row_slot
      assign wd[30*s + 10*(2-p) +: 10] = held[2*p + s/4][39 - 10*(s%4) -: 10];
    end
  end

endmodule
