`timescale 1ps / 1ps

// Records after a reset: the inner Chien search releases a record set only for a word that it
// has searched since the reset; a reset in mid-search drops the word. Each case hands one word
// to the search, resets DELAY cycles later for RESET cycles, and watches rec_valid for WATCH
// cycles with no word, freeing any record as the inner buffer does. Resets of 1 to 8 cycles
// (shorter than the five pipeline stages that a reset flushes, and longer) start from 8 cycles
// before the search's last cycle to 8 cycles after it; a reset after the record's release is
// also covered (the reset withdraws it).
module tfec_ichien_reset_tb #(
  parameter int CHIEN_P = 42
);

  localparam int CYCLES = (2047 + CHIEN_P - 1) / CHIEN_P;
  localparam int WATCH = 2 * CYCLES;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic         ik_valid = 1'b0;
  logic [98:0]  ik_lambda = '0;
  logic [3:0]   ik_deg = '0;
  logic         ik_fail = 1'b0;
  logic [2:0]   ik_slot = '0;
  logic [1:0]   rec_valid;
  logic [5:0]   rec_slot;
  logic [175:0] rec_pos;
  logic [7:0]   rec_cnt;
  logic [1:0]   rec_flag;
  logic [1:0]   rec_free = '0;

  always #465 clk = ~clk;

  tfec_ichien #(
    .CHIEN_P (CHIEN_P)
  ) u_dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .ik_valid  (ik_valid),
    .ik_lambda (ik_lambda),
    .ik_deg    (ik_deg),
    .ik_fail   (ik_fail),
    .ik_slot   (ik_slot),
    .rec_valid (rec_valid),
    .rec_slot  (rec_slot),
    .rec_pos   (rec_pos),
    .rec_cnt   (rec_cnt),
    .rec_flag  (rec_flag),
    .rec_free  (rec_free)
  );

  int errors = 0;
  int cases = 0;

  // one word into set SET: the locator 1 (no error), degree 0; its record comes after the
  // search and is freed one cycle later, as the inner buffer frees a record of a free slot
  task automatic word(input int set);
    int waited;
    @(negedge clk);
    ik_valid = 1'b1;
    ik_slot = 3'(set);
    ik_lambda = 99'd1;
    ik_deg = 4'd0;
    @(negedge clk);
    ik_valid = 1'b0;
    waited = 0;
    while (!rec_valid[set] && waited < 4 * CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (!rec_valid[set]) begin
      $display("ERROR: set %0d: no record %0d cycles after the word", set, waited);
      errors++;
      return;
    end
    rec_free[set] = 1'b1;
    @(negedge clk);
    rec_free[set] = 1'b0;
    repeat (3) @(negedge clk);
    if (rec_valid[set]) begin
      $display("ERROR: set %0d: record still valid after rec_free", set);
      errors++;
    end
  endtask

  task automatic start_word(input int set);
    @(negedge clk);
    ik_valid = 1'b1;
    ik_slot = 3'(set);
    ik_lambda = 99'd1;
    ik_deg = 4'd0;
    @(negedge clk);
    ik_valid = 1'b0;
  endtask

  task automatic reset_then_watch(input int cycles, input int set);
    int seen;
    @(negedge clk);
    rst = 1'b1;
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
    seen = 0;
    for (int c = 0; c < WATCH; c++) begin
      if (rec_valid != 2'b00) begin
        seen++;
        // free it as the inner buffer would, so that the bench goes on
        rec_free = rec_valid;
      end else begin
        rec_free = 2'b00;
      end
      @(negedge clk);
    end
    rec_free = 2'b00;
    cases++;
    if (seen != 0) begin
      $display("ERROR: reset of %0d cycles in or after a word of set %0d: rec_valid high in %0d cycles with no word searched",
               cycles, set, seen);
      errors++;
    end
  endtask

  initial begin
    repeat (10) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);
    for (int cycles = 1; cycles <= 8; cycles++) begin
      for (int set = 0; set < 2; set++) begin
        for (int delay = CYCLES - 8; delay <= CYCLES + 8; delay++) begin
          start_word(set);
          repeat (delay) @(negedge clk);
          reset_then_watch(cycles, set);
          repeat (4) @(negedge clk);
        end
        // a whole word, freed, then a reset
        word(set);
        repeat (4) @(negedge clk);
        reset_then_watch(cycles, set);
      end
    end
    if (errors == 0) begin
      $display("PASS tfec_ichien_reset_tb CHIEN_P=%0d: %0d resets, no record without a word", CHIEN_P, cases);
    end else begin
      $display("FAIL tfec_ichien_reset_tb CHIEN_P=%0d: %0d errors in %0d resets", CHIEN_P, errors, cases);
    end
    $finish;
  end

endmodule
