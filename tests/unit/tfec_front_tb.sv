`timescale 1ns / 1ps

// Block lock, intake and drop rules of the front end. Each beat carries a running tag in
// line_data, so the bench can tell which line beat the intake took. Stimulus changes on the
// falling edge.
module tfec_front_tb;

  localparam int BEATS = 4301;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic        rst;
  logic [39:0] line_data;
  logic        line_valid;
  logic        line_sob;
  logic        port_en;

  logic        fe_valid;
  logic [39:0] fe_data;
  logic [12:0] fe_beat;
  logic [6:0]  fe_word;
  logic [2:0]  fe_wslot;
  logic        fe_wend;
  logic [5:0]  fe_wend_n;
  logic        fe_last;
  logic        fe_blk;
  logic        fe_drop;
  logic        intake_en;
  logic        locked;
  logic        lock_loss;

  tfec_front u_front (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .line_data  (line_data),
    .line_valid (line_valid),
    .line_sob   (line_sob),
    .port_en    (port_en),
    .fe_valid   (fe_valid),
    .fe_data    (fe_data),
    .fe_beat    (fe_beat),
    .fe_word    (fe_word),
    .fe_wslot   (fe_wslot),
    .fe_wend    (fe_wend),
    .fe_wend_n  (fe_wend_n),
    .fe_last    (fe_last),
    .fe_blk     (fe_blk),
    .fe_drop    (fe_drop),
    .intake_en  (intake_en),
    .locked     (locked),
    .lock_loss  (lock_loss)
  );

  int errors;
  int tag;

  task automatic check(bit condition, string what);
    if (!condition) begin
      $display("ERROR %t: %s", $time, what);
      errors++;
    end
  endtask

  // line driver: a block of valid beats, start flag on beat 'sob_at' (-1: none)

  task automatic beats(int n, int sob_at);
    for (int b = 0; b < n; b++) begin
      line_valid <= 1'b1;
      line_sob   <= (b == sob_at);
      line_data  <= 40'(tag);
      tag++;
      @(negedge clk);
    end
  endtask

  // invalid cycles; line_sob toggles and must be ignored
  task automatic gap(int n);
    for (int i = 0; i < n; i++) begin
      line_valid <= 1'b0;
      line_sob   <= 1'b1;
      line_data  <= '1;
      @(negedge clk);
    end
  endtask

  // two invalid cycles, so the last beat sent has been taken before a check
  task automatic settle();
    gap(2);
  endtask

  // monitor: accepted beats follow the block layout

  int accepted;
  int drops;
  int losses;
  int first_tag;
  int first_beat;
  int expect_beat;
  int expect_slot;
  bit expect_blk;
  int word_bytes;

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (fe_valid && fe_drop) begin
        $display("ERROR %t: fe_drop with fe_valid", $time);
        errors++;
      end
      if (fe_drop) begin
        drops <= drops + 1;
        expect_beat <= 0;
        // a word that had started keeps its slot
        if ((word_bytes % 256) != 0) begin
          expect_slot <= (expect_slot + 1) % 8;
        end
        word_bytes <= 0;
      end
      if (lock_loss) begin
        losses <= losses + 1;
      end
      if (fe_valid) begin
        int wend_beat;
        int word;
        word = (40 * expect_beat) / 2048;
        wend_beat = (2048 * word + 2047) / 40;
        if (accepted == 0) begin
          first_tag  <= int'(fe_data);
          first_beat <= int'(fe_beat);
        end
        if ((fe_beat != 13'(expect_beat)) || (fe_word != 7'(word)) || (fe_wslot != 3'(expect_slot))
            || (fe_blk != expect_blk) || (fe_last != (expect_beat == BEATS - 1))
            || (fe_wend != (wend_beat == expect_beat))
            || (fe_wend && (fe_wend_n != 6'(((8 * (word + 1)) % 40 == 0) ? 40 : (8 * (word + 1)) % 40)))) begin
          $display("ERROR %t: beat %0d word %0d slot %0d wend %b/%0d last %b blk %b, expected beat %0d word %0d slot %0d",
                   $time, fe_beat, fe_word, fe_wslot, fe_wend, fe_wend_n, fe_last, fe_blk, expect_beat, word, expect_slot);
          errors++;
        end
        if (expect_beat == BEATS - 1) begin
          expect_beat <= 0;
          expect_blk  <= ~expect_blk;
          expect_slot <= (expect_slot + 1) % 8;
          word_bytes  <= 0;
        end else begin
          expect_beat <= expect_beat + 1;
          word_bytes  <= 5 * (expect_beat + 1);
          if (fe_wend) begin
            expect_slot <= (expect_slot + 1) % 8;
          end
        end
        accepted <= accepted + 1;
      end
    end
  end

  task automatic clear_counts();
    accepted = 0;
    drops    = 0;
    losses   = 0;
  endtask

  task automatic reset_all();
    rst        <= 1'b1;
    line_valid <= 1'b0;
    line_sob   <= 1'b0;
    repeat (4) @(negedge clk);
    rst <= 1'b0;
    repeat (2) @(negedge clk);
    expect_beat = 0;
    expect_slot = 0;
    expect_blk  = 1'b0;
    word_bytes  = 0;
    clear_counts();
  endtask

  // three starts 4301 valid beats apart, with gaps between some of them
  task automatic acquire();
    int third;
    beats(BEATS - 10, 0);
    gap(5);
    beats(10, -1);
    beats(BEATS, 0);
    third = tag;
    check(!locked && (accepted == 0), "intake or lock before the third start");
    beats(1, 0);
    settle();
    check(locked, "not LOCKED after the third start");
    check(intake_en, "intake closed after the third start");
    check((accepted >= 1) && (first_tag == third) && (first_beat == 0), "intake did not open on the third start");
  endtask

  initial begin
    errors     = 0;
    tag        = 0;
    port_en    = 1'b1;
    line_data  = '0;
    reset_all();

    // acquisition, the first accepted beat is the third start
    $display("case acquire");
    acquire();
    beats(BEATS - 1, -1);
    settle();
    check(accepted == BEATS, "first block not taken in full");

    // missing and misplaced starts are bridged; a matched start clears the miss count
    $display("case misses");
    beats(BEATS, -1);
    beats(BEATS, 17);
    beats(BEATS, 0);
    beats(BEATS, -1);
    gap(30);
    beats(BEATS, 4000);
    settle();
    check(locked && (losses == 0) && (accepted == 6 * BEATS), "lock not held over two misses");
    // third consecutive miss: the lock is lost on the expected beat and the intake stays closed
    beats(BEATS, -1);
    settle();
    check(!locked && (losses == 1) && (drops == 0), "third miss did not return to HUNT");
    check(accepted == 6 * BEATS, "a beat was taken at the third miss");
    check(!intake_en, "intake open in HUNT");

    // gaps of 64 cycles hold the lock, 65 lose it and drop the block in progress
    $display("case gaps");
    reset_all();
    acquire();
    beats(2000, -1);
    gap(64);
    beats(BEATS - 2001, -1);
    gap(64);
    beats(1000, 0);
    check(locked && (losses == 0) && (drops == 0), "a gap of 64 cycles broke the lock");
    gap(65);
    settle();
    check(!locked && (losses == 1) && (drops == 1), "a gap of 65 cycles kept the lock");
    beats(100, -1);
    settle();
    check(accepted == BEATS + 1000, "beats taken after the lock loss");

    // PRE2 without the third start: nothing is taken, nothing dropped
    $display("case pre2");
    reset_all();
    beats(BEATS, 0);
    beats(BEATS, 0);
    beats(BEATS, -1);
    beats(200, -1);
    settle();
    check(!locked && (accepted == 0) && (drops == 0), "intake opened without a third start");

    // a start elsewhere in PRE1 restarts the count
    $display("case restart");
    reset_all();
    beats(1000, 0);
    beats(BEATS, 0);
    beats(BEATS, 0);
    beats(1, 0);
    settle();
    check(locked && (accepted == 1), "restarted count did not lock on its third start");

    // port disable mid-block drops it; re-enable mid-block waits for the next start
    $display("case port");
    beats(2000, -1);
    port_en <= 1'b0;
    gap(2);
    check((drops == 1) && !intake_en && locked, "port disable did not drop the block");
    beats(100, -1);
    port_en <= 1'b1;
    beats(BEATS - 2101, -1);
    settle();
    check((accepted == 2000) && !intake_en, "re-enabled port took a beat mid-block");
    beats(1, 0);
    settle();
    check((accepted == 2001) && intake_en, "re-enabled port missed the next start");
    beats(BEATS - 1, -1);

    // port disable in the cycle of an expected start: the intake stays closed
    $display("case port at start");
    // the start reaches the input flops one cycle after the pins
    beats(1, 0);
    port_en <= 1'b0;
    beats(1, -1);
    port_en <= 1'b1;
    beats(BEATS - 2, -1);
    settle();
    check((accepted == 2001 + BEATS - 1) && !intake_en && (drops == 1),
          $sformatf("start taken with the port disabled: %0d beats, %0d drops", accepted, drops));
    beats(1, 0);
    settle();
    check(locked && (losses == 0) && (accepted == 2002 + BEATS - 1), "lock lost over the port tests");

    if (errors == 0) begin
      $display("PASS tfec_front_tb: %0d tags sent", tag);
    end else begin
      $display("FAIL tfec_front_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
