`timescale 1ns / 1ps

// Front end, inner syndromes and inner buffer on a line stream from the reference vectors.
// The inner decoder between them is stood in for by records taken from the vectors.
// Stimulus changes on the falling edge. Plusargs: +gaps=<percent of beats preceded by a gap>,
// +seed=<n>, +mode=<normal|drop|gap>, +drop_beat=<beat of block 1 at the port disable or gap>,
// +off=<cycles the port stays disabled>, +rec_min and +rec_max=<cycles from is_valid to the
// record, 71 at most by the unit contracts>.
module tfec_isyn_ibuf_tb;

  localparam int BLOCKS = 3;
  localparam int WORDS  = BLOCKS * 84;
  localparam int CHUNKS = BLOCKS * 4092;
  localparam int BEATS  = 4301;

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

  logic        is_step;
  logic [39:0] is_win;
  logic        is_valid;
  logic        is_zero;
  logic [2:0]  is_slot;
  logic [6:0]  is_word;
  logic        is_blk;
  logic [87:0] is_syn;

  logic [1:0]   rec_valid;
  logic [5:0]   rec_slot;
  logic [175:0] rec_pos;
  logic [7:0]   rec_cnt;
  logic [1:0]   rec_flag;
  logic [1:0]   rec_free;

  logic        ib_valid;
  logic [39:0] ib_data;
  logic        ib_first;
  logic        ib_blk;
  logic        ib_abort;
  logic        ib_flag_valid;
  logic        ib_flag;
  logic [6:0]  ib_flag_word;
  logic        ib_stat_valid;
  logic        ib_stat_flag;
  logic [3:0]  ib_stat_cnt;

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

  tfec_isyn u_isyn (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .fe_valid  (fe_valid),
    .fe_data   (fe_data),
    .fe_word   (fe_word),
    .fe_wslot  (fe_wslot),
    .fe_wend   (fe_wend),
    .fe_wend_n (fe_wend_n),
    .fe_last   (fe_last),
    .fe_blk    (fe_blk),
    .fe_drop   (fe_drop),
    .is_step   (is_step),
    .is_win    (is_win),
    .is_valid  (is_valid),
    .is_zero   (is_zero),
    .is_slot   (is_slot),
    .is_word   (is_word),
    .is_blk    (is_blk),
    .is_syn    (is_syn)
  );

  tfec_ibuf u_ibuf (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .fe_valid      (fe_valid),
    .fe_word       (fe_word),
    .fe_wslot      (fe_wslot),
    .fe_wend       (fe_wend),
    .fe_wend_n     (fe_wend_n),
    .fe_last       (fe_last),
    .fe_blk        (fe_blk),
    .fe_drop       (fe_drop),
    .is_step       (is_step),
    .is_win        (is_win),
    .is_valid      (is_valid),
    .is_zero       (is_zero),
    .is_slot       (is_slot),
    .is_word       (is_word),
    .is_blk        (is_blk),
    .rec_valid     (rec_valid),
    .rec_slot      (rec_slot),
    .rec_pos       (rec_pos),
    .rec_cnt       (rec_cnt),
    .rec_flag      (rec_flag),
    .rec_free      (rec_free),
    .ib_valid      (ib_valid),
    .ib_data       (ib_data),
    .ib_first      (ib_first),
    .ib_blk        (ib_blk),
    .ib_abort      (ib_abort),
    .ib_flag_valid (ib_flag_valid),
    .ib_flag       (ib_flag),
    .ib_flag_word  (ib_flag_word),
    .ib_stat_valid (ib_stat_valid),
    .ib_stat_flag  (ib_stat_flag),
    .ib_stat_cnt   (ib_stat_cnt)
  );

  // reference vectors
  logic [39:0]   beats     [BLOCKS * BEATS];
  logic [87:0]   syn_exp   [WORDS];
  logic [95:0]   rec_exp   [WORDS];
  logic [39:0]   chunk_exp [CHUNKS];

  string case_dir;
  string mode;
  int    gap_percent;
  int    seed;
  int    errors;
  longint cycle;

  initial begin
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "normal";
    end
    if (!$value$plusargs("gaps=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("rec_min=%d", rec_min)) begin
      rec_min = 25;
    end
    if (!$value$plusargs("rec_max=%d", rec_max)) begin
      rec_max = 71;
    end
    $readmemh({case_dir, "/front_beats.hex"}, beats);
    $readmemh({case_dir, "/front_syn.hex"}, syn_exp);
    $readmemh({case_dir, "/front_rec.hex"}, rec_exp);
    $readmemh({case_dir, "/front_chunks.hex"}, chunk_exp);
  end

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // line driver

  // data block d: the reference beats; d < 0: random beats
  function automatic logic [39:0] block_beat(int d, int b);
    if (d < 0) begin
      return {$urandom, 8'($urandom)};
    end
    return beats[BEATS * d + b];
  endfunction

  task automatic idle_beats(int n);
    for (int i = 0; i < n; i++) begin
      line_valid <= 1'b0;
      line_sob   <= 1'($urandom);
      line_data  <= {$urandom, 8'($urandom)};
      @(negedge clk);
    end
  endtask

  // one block; beats from 'stop_at' on are not sent
  int pin_block;
  int stage_block;

  always_ff @(posedge clk) begin
    stage_block <= pin_block;
  end

  task automatic send_block(int d, bit with_sob, int stop_at);
    for (int b = 0; b < BEATS; b++) begin
      if (b == stop_at) begin
        line_valid <= 1'b0;
        return;
      end
      if ((gap_percent > 0) && (($urandom % 100) < gap_percent)) begin
        idle_beats(1 + $urandom % 12);
      end
      line_valid <= 1'b1;
      pin_block  <= d;
      line_sob   <= with_sob & (b == 0);
      line_data  <= block_beat(d, b);
      @(negedge clk);
    end
    line_valid <= 1'b0;
  endtask

  // syndrome check; a word's vector index is its block's place among the accepted blocks

  // the vector index of each word that ends in the intake, in order
  int syn_count;
  int syn_index;
  int word_ends [$];
  int acc_data [$];
  bit acc_void [$];

  always_ff @(posedge clk) begin
    if (!rst && fe_valid && (fe_beat == 13'd0)) begin
      acc_data.push_back(stage_block);
      acc_void.push_back(1'b0);
    end
    if (!rst && fe_valid && fe_wend) begin
      word_ends.push_back(84 * stage_block + int'(fe_word));
    end
  end

  always_comb begin
    syn_index = (word_ends.size() > 0) ? word_ends[0] : -1;
  end

  always_ff @(posedge clk) begin
    if (!rst && is_valid) begin
      if ((syn_index < 0) || (syn_index >= WORDS)) begin
        $display("ERROR cycle %0d: syndromes for a word that did not end in the intake", cycle);
        errors++;
      end else begin
        if (is_syn !== syn_exp[syn_index]) begin
          $display("ERROR cycle %0d: word %0d syndromes %h, expected %h", cycle, syn_index, is_syn, syn_exp[syn_index]);
          errors++;
        end
        if (is_zero !== (syn_exp[syn_index] == '0)) begin
          $display("ERROR cycle %0d: word %0d is_zero %b", cycle, syn_index, is_zero);
          errors++;
        end
        if ((is_word !== 7'(syn_index % 84)) || ((mode == "normal") && (is_slot !== 3'(syn_count)))) begin
          $display("ERROR cycle %0d: word %0d as word %0d slot %0d", cycle, syn_index, is_word, is_slot);
          errors++;
        end
      end
      void'(word_ends.pop_front());
      syn_count <= syn_count + 1;
    end
  end

  // inner decoder stand-in: records in two sets by slot parity, in word order

  int  pend_slot [$];
  int  pend_idx  [$];
  longint pend_due [$];
  int  set_wait;
  int  rec_min;
  int  rec_max;

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= 2'b00;
      set_wait  <= 0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (rec_free[r] && !rec_valid[r]) begin
          $display("ERROR cycle %0d: rec_free[%0d] without a record", cycle, r);
          errors++;
        end
        if (rec_free[r]) begin
          rec_valid[r] <= 1'b0;
        end
      end
      if (is_valid && !is_zero) begin
        pend_slot.push_back(int'(is_slot));
        pend_idx.push_back(syn_index);
        pend_due.push_back(cycle + rec_min + $urandom % (rec_max - rec_min + 1));
      end
      if ((pend_slot.size() > 0) && (cycle >= pend_due[0])) begin
        int r;
        int idx;
        r = pend_slot[0] % 2;
        idx = pend_idx[0];
        if (!rec_valid[r]) begin
          rec_valid[r]            <= 1'b1;
          rec_slot[3*r +: 3]      <= 3'(pend_slot[0]);
          rec_pos[88*r +: 88]     <= (idx < WORDS) ? rec_exp[idx][87:0] : '0;
          rec_cnt[4*r +: 4]       <= (idx < WORDS) ? rec_exp[idx][91:88] : 4'd0;
          rec_flag[r]             <= (idx < WORDS) ? rec_exp[idx][92] : 1'b0;
          void'(pend_slot.pop_front());
          void'(pend_idx.pop_front());
          void'(pend_due.pop_front());
          set_wait <= 0;
        end else begin
          set_wait <= set_wait + 1;
          if (set_wait == 40) begin
            $display("ERROR cycle %0d: record set %0d not freed 40 cycles after the next record was due", cycle, r);
            errors++;
          end
        end
      end
    end
  end

  // flag and chunk checks

  int flag_count;
  int flag_seq;
  int chunk_seq;
  int flag_last;
  int chunk_count;
  int chunk_block;
  int chunk_in_block;
  int blocks_done;
  int abort_count;
  int abort_expected;
  bit after_abort;
  longint first_chunk_cycle;
  longint last_chunk_cycle;

  always_ff @(posedge clk) begin
    if (!rst && fe_drop) begin
      // the stream of the dropped block had started if its word 0 flag was given
      if (flag_seq == acc_data.size() - 1) begin
        abort_expected <= abort_expected + 1;
      end else begin
        acc_void[acc_data.size() - 1] = 1'b1;
      end
    end
    if (!rst && ib_flag_valid) begin
      int idx;
      int seq;
      logic exp_flag;
      logic [3:0] exp_cnt;
      seq = flag_seq;
      if (ib_flag_word == 7'd0) begin
        seq++;
        while ((seq < acc_void.size()) && acc_void[seq]) begin
          seq++;
        end
      end
      idx = (seq < acc_data.size()) ? 84 * acc_data[seq] + int'(ib_flag_word) : 0;
      exp_flag = (syn_exp[idx] != '0) & rec_exp[idx][92];
      exp_cnt  = (syn_exp[idx] == '0) ? 4'd0 : rec_exp[idx][91:88];
      if ((ib_flag_word != 7'd0) && (idx != flag_last + 1)) begin
        $display("ERROR cycle %0d: flag of word %0d after word %0d", cycle, idx, flag_last);
        errors++;
      end
      if ((ib_flag !== exp_flag) || !ib_stat_valid || (ib_stat_flag !== exp_flag) || (ib_stat_cnt !== exp_cnt)) begin
        $display("ERROR cycle %0d: flag of word %0d: flag %b cnt %0d, expected flag %b cnt %0d",
                 cycle, idx, ib_flag, ib_stat_cnt, exp_flag, exp_cnt);
        errors++;
      end
      flag_seq  <= seq;
      flag_last <= idx;
      flag_count <= flag_count + 1;
    end
    if (!rst && ib_valid) begin
      int blk;
      int in_block;
      int k;
      int last_word;
      blk = ib_first ? acc_data[flag_seq] : chunk_block;
      in_block = ib_first ? 0 : chunk_in_block + 1;
      k = 4092 * blk + in_block;
      last_word = 84 * blk + (40 * in_block + 39) / 1959;
      if (after_abort && !ib_first) begin
        $display("ERROR cycle %0d: chunk of an aborted block", cycle);
        errors++;
      end
      if ((k >= CHUNKS) || (in_block >= 4092)) begin
        $display("ERROR cycle %0d: chunk %0d beyond the vectors", cycle, k);
        errors++;
      end else if (ib_data !== chunk_exp[k]) begin
        $display("ERROR cycle %0d: chunk %0d = %h, expected %h", cycle, k, ib_data, chunk_exp[k]);
        errors++;
      end
      if (ib_blk !== 1'(blocks_done)) begin
        $display("ERROR cycle %0d: chunk %0d ib_blk %b", cycle, k, ib_blk);
        errors++;
      end
      if (last_word > flag_last) begin
        $display("ERROR cycle %0d: chunk %0d before the flag of word %0d", cycle, k, last_word);
        errors++;
      end
      if (in_block == 4091) begin
        blocks_done <= blocks_done + 1;
      end
      if (chunk_count == 0) begin
        first_chunk_cycle <= cycle;
      end
      last_chunk_cycle <= cycle;
      chunk_block    <= blk;
      chunk_in_block <= in_block;
      chunk_count    <= chunk_count + 1;
      after_abort    <= 1'b0;
    end
    if (!rst && ib_abort) begin
      abort_count <= abort_count + 1;
      after_abort <= 1'b1;
    end
    if (!rst && fe_valid && fe_drop) begin
      $display("ERROR cycle %0d: fe_drop with fe_valid", cycle);
      errors++;
    end
  end

  // runs

  // after a re-enable the intake takes nothing before a block start
  bit reenabled;

  always_ff @(posedge clk) begin
    if (reenabled && fe_valid) begin
      if (fe_beat != 13'd0) begin
        $display("ERROR cycle %0d: re-enabled intake took beat %0d", cycle, fe_beat);
        errors++;
      end
      reenabled <= 1'b0;
    end
  end

  task automatic wait_stream(int chunks, int limit);
    for (int i = 0; i < limit; i++) begin
      if (chunk_count >= chunks) begin
        return;
      end
      @(posedge clk);
    end
  endtask

  initial begin
    int drop_beat;
    int off_cycles;
    void'($urandom(seed));
    if (!$value$plusargs("off=%d", off_cycles)) begin
      off_cycles = 40;
    end
    if (!$value$plusargs("drop_beat=%d", drop_beat)) begin
      drop_beat = 2500;
    end
    errors         = 0;
    cycle          = 0;
    syn_count      = 0;
    pin_block      = -1;
    flag_count     = 0;
    flag_seq       = -1;
    flag_last      = -1;
    chunk_count    = 0;
    chunk_block    = -1;
    chunk_in_block = 0;
    blocks_done    = 0;
    abort_count    = 0;
    abort_expected = 0;
    after_abort    = 1'b0;
    reenabled      = 1'b0;
    rst            = 1'b1;
    port_en        = 1'b0;
    line_valid     = 1'b0;
    line_sob       = 1'b0;
    line_data      = '0;
    repeat (5) @(negedge clk);
    rst     <= 1'b0;
    port_en <= 1'b1;
    idle_beats(20);

    // two starts before the intake opens
    send_block(-1, 1'b1, BEATS);
    send_block(-1, 1'b1, BEATS);
    if (mode == "normal") begin
      for (int d = 0; d < BLOCKS; d++) begin
        send_block(d, 1'b1, BEATS);
      end
    end else if (mode == "drop") begin
      // block 1 cut by a port disable; the port comes back mid-block and waits for block 2
      send_block(0, 1'b1, BEATS);
      fork
        send_block(1, 1'b1, BEATS);
        begin
          wait (fe_valid && (fe_beat == 13'(drop_beat)));
          @(negedge clk);
          port_en <= 1'b0;
          repeat (off_cycles) @(negedge clk);
          port_en   <= 1'b1;
          reenabled <= 1'b1;
          if (intake_en) begin
            $display("ERROR: intake open after a re-enable mid-block");
            errors++;
          end
        end
      join
      send_block(2, 1'b1, BEATS);
    end else if (mode == "gap") begin
      // a gap of 70 cycles in block 1 loses the lock; relock takes three starts
      send_block(0, 1'b1, BEATS);
      send_block(1, 1'b1, drop_beat);
      idle_beats(70);
      if (locked) begin
        $display("ERROR: still locked after a gap of 70 cycles");
        errors++;
      end
      send_block(-1, 1'b0, BEATS - drop_beat);
      send_block(-1, 1'b1, BEATS);
      send_block(-1, 1'b1, BEATS);
      send_block(2, 1'b1, BEATS);
    end
    idle_beats(30);
    wait_stream(mode == "normal" ? CHUNKS : 100000, 20000);
    repeat (300) @(negedge clk);

    if (blocks_done != BLOCKS - ((mode == "normal") ? 0 : 1)) begin
      $display("ERROR: %0d blocks streamed in full", blocks_done);
      errors++;
    end
    if (abort_count != abort_expected) begin
      $display("ERROR: %0d aborts, expected %0d", abort_count, abort_expected);
      errors++;
    end
    if ((mode == "normal") && ((syn_count != WORDS) || (flag_count != WORDS))) begin
      $display("ERROR: %0d syndromes and %0d flags, expected %0d", syn_count, flag_count, WORDS);
      errors++;
    end
    if ((mode == "normal") && (gap_percent == 0)) begin
      $display("FIGURE chunks_per_cycle %0.4f", real'(chunk_count - 1) / real'(last_chunk_cycle - first_chunk_cycle));
    end
    if (errors == 0) begin
      $display("PASS tfec_isyn_ibuf_tb mode %s gaps %0d: %0d words, %0d flags, %0d chunks, %0d aborts",
               mode, gap_percent, syn_count, flag_count, chunk_count, abort_count);
    end else begin
      $display("FAIL tfec_isyn_ibuf_tb mode %s gaps %0d: %0d errors", mode, gap_percent, errors);
    end
    $finish;
  end

endmodule
