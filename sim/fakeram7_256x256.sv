// Behavioural model of the kit macro fakeram7_256x256, written from its Liberty pins
// (clk, ce_in, we_in, addr_in[7:0], wd_in[255:0], rd_out[255:0]).
// An access is a rising clk edge with ce_in high. A write stores wd_in (no mask).
// A read puts the word on rd_out after the edge. rd_out holds between reads
// and is not defined after a write.
module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out       <= 'x;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
