// Scan flush bench for a gate-level tfec_slice netlist.
// Shift mode as the specification and plan has it, section "Clocks and modes": scan_en = 1,
// scan_mode = 1, both clock ports at 10 ns, here in phase. scan_mode bypasses the reset
// synchronisers (section "Scan"), so rst_n reaches the resets directly; it is held at 1 and no flop
// is reset during the shift.
// scripts/scan_flush.py writes the vectors: stim_file holds scan_in for each cycle, expect_file
// the value of scan_out sampled before that cycle's rising edge, with x where a bit is not checked.
// Inputs change and outputs are sampled at the falling edge, 5 ns from each rising edge.
`timescale 1ns/10ps
module scan_flush_tb #(
  parameter int CHAINS = 16,
  parameter int CYCLES = 1024
);

  logic              core_clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [39:0]       client_data;
  wire               client_valid, client_sob, client_uncorr;
  wire  [7:0]        ring_out_data;
  wire               ring_out_frame, alarm_lol, alarm_uncorr;

  logic [CHAINS-1:0] stim [CYCLES];
  logic [CHAINS-1:0] expected [CYCLES];
  int                checked [CHAINS];
  int                mismatches [CHAINS];
  int                first_bad [CHAINS];
  string             stim_file, expect_file;

  tfec_slice dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .line_data      (40'd0),
    .line_valid     (1'b0),
    .line_sob       (1'b0),
    .client_data    (client_data),
    .client_valid   (client_valid),
    .client_sob     (client_sob),
    .client_uncorr  (client_uncorr),
    .ring_clk       (ring_clk),
    .ring_in_data   (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .alarm_lol      (alarm_lol),
    .alarm_uncorr   (alarm_uncorr),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // rising edges at 5, 15, 25 ns
  always #5 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;

  initial begin
    if (!$value$plusargs("stim=%s", stim_file) || !$value$plusargs("expect=%s", expect_file)) begin
      $display("scan_flush_tb: error: +stim=FILE and +expect=FILE are required");
      $fatal(1);
    end
    $readmemb(stim_file, stim);
    $readmemb(expect_file, expected);
    for (int c = 0; c < CHAINS; c++) begin
      checked[c] = 0;
      mismatches[c] = 0;
      first_bad[c] = -1;
    end
    for (int u = 0; u < CYCLES; u++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (expected[u][c] !== 1'bx) begin
          checked[c]++;
          if (scan_out[c] !== expected[u][c]) begin
            mismatches[c]++;
            if (first_bad[c] < 0) begin
              first_bad[c] = u;
              $display("scan_flush_tb: chain %0d cycle %0d scan_out %b expected %b", c, u,
                       scan_out[c], expected[u][c]);
            end
          end
        end
      end
      scan_in = stim[u];
      #10;
    end
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan_flush_tb: chain %0d checked %0d mismatches %0d first %0d", c, checked[c],
               mismatches[c], first_bad[c]);
    end
    $display("scan_flush_tb: done %0d cycles", CYCLES);
    $finish;
  end

endmodule
