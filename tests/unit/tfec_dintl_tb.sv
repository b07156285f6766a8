`timescale 1ns / 1ps

module tfec_dintl_tb;

  localparam int CYCLES    = 90000;
  localparam int MAX_BLOCKS = 16;
  localparam int SYMBOLS   = 16368;
  localparam int CHUNKS    = 4092;
  localparam int FILE_BLOCKS = 2;

  // latency profiles of the inner decoder, per block
  localparam int MIXED = 0;
  localparam int LATE  = 1;
  localparam int EARLY = 2;

  logic clk = 1'b0;
  always #0.465 clk = ~clk;

  logic         rst;
  logic         ib_valid;
  logic [39:0]  ib_data;
  logic         ib_first;
  logic         ib_blk;
  logic         ib_abort;
  logic         ib_flag_valid;
  logic         ib_flag;
  logic [6:0]   ib_flag_word;
  logic         dr_valid;
  logic [39:0]  dr_sym;
  logic         dr_first;
  logic         dr_last;
  logic [3:0]   dr_cw;
  logic         dr_blk;
  logic [83:0]  dr_flags;
  logic         os_valid;
  logic         os_zero;
  logic [3:0]   os_cw;
  logic         os_blk;
  logic [159:0] os_syn;

  tfec_dintl u_dintl (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .ib_valid      (ib_valid),
    .ib_data       (ib_data),
    .ib_first      (ib_first),
    .ib_blk        (ib_blk),
    .ib_abort      (ib_abort),
    .ib_flag_valid (ib_flag_valid),
    .ib_flag       (ib_flag),
    .ib_flag_word  (ib_flag_word),
    .dr_valid      (dr_valid),
    .dr_sym        (dr_sym),
    .dr_first      (dr_first),
    .dr_last       (dr_last),
    .dr_cw         (dr_cw),
    .dr_blk        (dr_blk),
    .dr_flags      (dr_flags)
  );

  tfec_osyn u_osyn (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (1'b0),
    .dr_valid (dr_valid),
    .dr_sym   (dr_sym),
    .dr_first (dr_first),
    .dr_last  (dr_last),
    .dr_cw    (dr_cw),
    .dr_blk   (dr_blk),
    .os_valid (os_valid),
    .os_zero  (os_zero),
    .os_cw    (os_cw),
    .os_blk   (os_blk),
    .os_syn   (os_syn)
  );

  // ---------------------------------------------------------------------------
  // GF(2^10), x^10 + x^3 + 1

  int gf_exp [2046];
  int gf_log [1024];

  function automatic int gf_mul(int a, int b);
    if ((a == 0) || (b == 0)) begin
      return 0;
    end
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  // ---------------------------------------------------------------------------
  // blocks and the source schedule

  logic [9:0]  block_sym [MAX_BLOCKS][SYMBOLS];
  logic [83:0] block_flags [MAX_BLOCKS];
  logic        block_parity [MAX_BLOCKS];
  int          block_done [MAX_BLOCKS];
  int          block_epoch [MAX_BLOCKS];
  int          block_first_flag [MAX_BLOCKS];
  int          block_first_row [MAX_BLOCKS];
  int          block_read_end [MAX_BLOCKS];
  int          block_first_chunk [MAX_BLOCKS];
  logic [9:0]  file_sym [FILE_BLOCKS * SYMBOLS];
  logic [9:0]  file_syn [FILE_BLOCKS * 16 * 16];

  bit          ev_valid [CYCLES];
  logic [39:0] ev_data [CYCLES];
  bit          ev_first [CYCLES];
  bit          ev_blk [CYCLES];
  bit          ev_abort [CYCLES];
  bit          ev_fvalid [CYCLES];
  bit          ev_flag [CYCLES];
  logic [6:0]  ev_fword [CYCLES];
  bit          ev_rst [CYCLES];
  int          ev_done [CYCLES];

  int  source_cursor;
  int  blocks_made;
  int  completed;
  int  epoch;
  bit  max_rate;

  function automatic int word_of_chunk(int k);
    return (40 * k + 39) / 1959;
  endfunction

  // One block: the words come off the line every 51.2 cycles, are ready after the
  // inner decoder's latency, and are streamed in order, one chunk a cycle at most,
  // each after its flag. abort_after >= 0 drops the block after so many chunks.
  task automatic make_block(input int line_start, input int profile, input int abort_after,
                            input int flag_percent, input int file_block);
    int b;
    int ready [84];
    int k;
    int t;
    int start;
    bit aborted;
    logic [83:0] flags;

    b = blocks_made;
    blocks_made++;
    block_parity[b] = completed[0];
    block_done[b] = -1;
    block_epoch[b] = epoch;
    block_first_flag[b] = -1;
    block_first_row[b] = -1;
    block_read_end[b] = -1;
    for (int s = 0; s < SYMBOLS; s++) begin
      if (file_block >= 0) begin
        block_sym[b][s] = file_sym[file_block * SYMBOLS + s];
      end else begin
        block_sym[b][s] = 10'($urandom);
      end
    end

    for (int w = 0; w < 84; w++) begin
      int latency;
      bit slow;
      slow = ($urandom_range(99) < 30);
      if (profile == LATE) begin
        slow = (w >= 80);
      end
      if ((profile == EARLY) && (w < 4)) begin
        slow = 1'b0;
      end
      latency = slow ? int'($urandom_range(100, 60)) : int'($urandom_range(6, 3));
      ready[w] = line_start + (2048 * w + 2047) / 40 + 1 + latency;
      if (max_rate) begin
        ready[w] = 0;
      end
    end

    flags = '0;
    k = 0;
    aborted = 1'b0;
    for (int w = 0; w < 84; w++) begin
      start = (ready[w] > source_cursor) ? ready[w] : source_cursor;
      if ((abort_after >= 0) && (k >= abort_after)) begin
        aborted = 1'b1;
        break;
      end
      flags[w] = ($urandom_range(99) < flag_percent);
      ev_fvalid[start] = 1'b1;
      ev_flag[start] = flags[w];
      ev_fword[start] = 7'(w);
      if (w == 0) begin
        block_first_flag[b] = start;
      end
      t = start + 1;
      while ((k < CHUNKS) && (word_of_chunk(k) == w)) begin
        if ((abort_after >= 0) && (k >= abort_after)) begin
          aborted = 1'b1;
          break;
        end
        if (!max_rate && (k != 0) && ($urandom_range(39) == 0)) begin
          t++;
        end
        ev_valid[t] = 1'b1;
        ev_first[t] = (k == 0);
        ev_blk[t] = block_parity[b];
        ev_data[t] = {block_sym[b][4*k], block_sym[b][4*k + 1], block_sym[b][4*k + 2], block_sym[b][4*k + 3]};
        if (k == 0) begin
          block_first_chunk[b] = t;
        end
        if (k == 11) begin
          block_first_row[b] = t + 1;
        end
        t++;
        k++;
      end
      source_cursor = t - 1;
      if (aborted) begin
        break;
      end
    end

    block_flags[b] = flags;
    if (aborted) begin
      source_cursor = source_cursor + 1 + int'($urandom_range(2));
      ev_abort[source_cursor] = 1'b1;
      $display("block %0d: parity %0d, aborted after %0d chunks at cycle %0d", b, block_parity[b], k, source_cursor);
    end else begin
      block_done[b] = source_cursor;
      ev_done[source_cursor] = b;
      completed++;
      $display("block %0d: parity %0d, complete at cycle %0d", b, block_parity[b], source_cursor);
    end
  endtask

  // reset for four cycles at cycle r; every later event is removed
  task automatic make_reset(input int r);
    for (int c = r; c < CYCLES; c++) begin
      ev_valid[c] = 1'b0;
      ev_first[c] = 1'b0;
      ev_abort[c] = 1'b0;
      ev_fvalid[c] = 1'b0;
      ev_done[c] = -1;
    end
    for (int b = 0; b < blocks_made; b++) begin
      if (block_done[b] >= r) begin
        block_done[b] = -1;
      end
    end
    for (int c = r; c < r + 4; c++) begin
      ev_rst[c] = 1'b1;
    end
    source_cursor = r + 4;
    completed = 0;
    epoch++;
    $display("reset at cycles %0d to %0d", r, r + 3);
  endtask

  // ---------------------------------------------------------------------------
  // driver

  int cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    int line;
    int gap;

    cycle = 0;
    max_rate = $test$plusargs("max_rate");
    for (int c = 0; c < CYCLES; c++) begin
      ev_done[c] = -1;
    end
    gf_exp[0] = 1;
    for (int p = 1; p < 2046; p++) begin
      gf_exp[p] = gf_exp[p - 1] << 1;
      if ((gf_exp[p] & 1024) != 0) begin
        gf_exp[p] = gf_exp[p] ^ 32'h409;
      end
    end
    for (int p = 0; p < 1023; p++) begin
      gf_log[gf_exp[p]] = p;
    end
    $readmemh("tests/cases/dintl_stream.hex", file_sym);
    $readmemh("tests/cases/dintl_syndromes.hex", file_syn);

    for (int c = 0; c < 4; c++) begin
      ev_rst[c] = 1'b1;
    end
    source_cursor = 3;
    blocks_made = 0;
    completed = 0;
    epoch = 0;

    line = 10;
    make_block(line, MIXED, -1, 0, 0);
    line += 4301;
    make_block(line, MIXED, -1, 10, 1);
    line += 4301;
    make_block(line, MIXED, -1, 30, -1);
    line += 4301;
    make_block(line, MIXED, 2000, 10, -1);
    // relock: the next block reuses the dropped block's parity
    line += 3 * 4301;
    make_block(line, LATE, -1, 5, -1);
    line += 4301;
    make_block(line, MIXED, 7, 10, -1);
    line += 2 * 4301;
    make_block(line, EARLY, -1, 100, -1);
    line += 4301;
    make_block(line, LATE, -1, 3, -1);
    line += 4301;
    make_block(line, EARLY, -1, 20, -1);
    line += 4301;
    gap = int'($urandom_range(40));
    line += gap;
    make_block(line, MIXED, -1, 10, -1);
    line += 4301;
    make_block(line, MIXED, -1, 10, -1);
    // reset in mid-traffic: one block being read, the next being written
    make_reset(block_done[blocks_made - 2] + 1500);
    line = source_cursor - 58;
    make_block(line, EARLY, -1, 0, -1);
    line += 4301;
    make_block(line, LATE, -1, 15, -1);
    line += 4301;
    make_block(line, EARLY, -1, 40, -1);
    line += 4301;
    make_block(line, MIXED, -1, 10, -1);

    rst           = 1'b1;
    ib_valid      = 1'b0;
    ib_data       = '0;
    ib_first      = 1'b0;
    ib_blk        = 1'b0;
    ib_abort      = 1'b0;
    ib_flag_valid = 1'b0;
    ib_flag       = 1'b0;
    ib_flag_word  = '0;
    for (int c = 0; c < CYCLES; c++) begin
      @(negedge clk);
      rst           = ev_rst[cycle];
      ib_valid      = ev_valid[cycle];
      ib_data       = ev_valid[cycle] ? ev_data[cycle] : 40'hx;
      ib_first      = ev_first[cycle];
      ib_blk        = ev_blk[cycle];
      ib_abort      = ev_abort[cycle];
      ib_flag_valid = ev_fvalid[cycle];
      ib_flag       = ev_flag[cycle];
      ib_flag_word  = ev_fvalid[cycle] ? ev_fword[cycle] : 7'hx;
    end
    @(negedge clk);
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // checks

  int errors;
  int beats;
  int codewords_checked;
  int syndromes_checked;
  int file_codewords_checked;
  int zero_codewords;
  int blocks_read;
  int expect_queue [$];
  int read_block;
  int read_cw;
  int read_beat;
  int cw_first_cycle;
  int cw_last_cycle;
  int block_first_cycle;
  int row_margin;
  int flag_margin;
  int start_latency_max;
  int longest_cw;
  int longest_gap;
  int longest_block;

  typedef struct {
    int          block;
    int          cw;
    int          last_cycle;
    logic [9:0]  syn [16];
  } syn_expect_t;

  syn_expect_t syn_queue [$];

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic fail_at_end(input string what);
    errors++;
    $display("ERROR at the end of the run: %s", what);
  endtask

  function automatic logic [9:0] reference_syndrome(int b, int cw, int i);
    int acc;
    int root;
    acc = 0;
    root = gf_exp[i];
    for (int j = 0; j < 1023; j++) begin
      acc = gf_mul(acc, root) ^ int'(block_sym[b][16 * j + cw]);
    end
    return 10'(acc);
  endfunction

  initial begin
    errors = 0;
    beats = 0;
    read_block = -1;
    row_margin = 1000000;
    flag_margin = 1000000;
    start_latency_max = 0;
    longest_cw = 0;
    longest_gap = 0;
    longest_block = 0;
  end

  always @(posedge clk) begin
    if (rst) begin
      expect_queue.delete();
      syn_queue.delete();
      read_block = -1;
    end else begin
      if ((cycle < CYCLES) && (ev_done[cycle] >= 0)) begin
        expect_queue.push_back(ev_done[cycle]);
      end

      if (dr_valid) begin
        check_beat();
      end else if (read_block >= 0) begin
        if (dr_flags !== block_flags[read_block]) begin
          fail($sformatf("dr_flags %h, block %0d has %h", dr_flags, read_block, block_flags[read_block]));
        end
      end

      if ((syn_queue.size() > 0) && (cycle - syn_queue[0].last_cycle > 2)) begin
        fail($sformatf("no os_valid within 2 cycles of dr_last (block %0d codeword %0d)", syn_queue[0].block, syn_queue[0].cw));
        void'(syn_queue.pop_front());
      end
      if (os_valid) begin
        check_syndromes();
      end
    end
  end

  task automatic check_beat();
    logic [39:0] expected;
    int b;

    beats++;
    if (read_block < 0) begin
      if (expect_queue.size() == 0) begin
        fail("beat with no complete block");
        return;
      end
      read_block = expect_queue.pop_front();
      read_cw = 0;
      read_beat = 0;
      block_first_cycle = cycle;
      if (cycle - block_done[read_block] > start_latency_max) begin
        start_latency_max = cycle - block_done[read_block];
      end
    end
    b = read_block;
    if (dr_flags !== block_flags[b]) begin
      fail($sformatf("dr_flags %h, block %0d has %h", dr_flags, b, block_flags[b]));
    end
    for (int q = 0; q < 4; q++) begin
      int position;
      position = 4 * read_beat - 1 + q;
      expected[39 - 10*q -: 10] = (position < 0) ? 10'd0 : block_sym[b][16 * position + read_cw];
    end
    if (dr_sym !== expected) begin
      fail($sformatf("block %0d codeword %0d beat %0d: dr_sym %h, expected %h", b, read_cw, read_beat, dr_sym, expected));
    end
    if ((dr_cw !== 4'(read_cw)) || (dr_blk !== block_parity[b])) begin
      fail($sformatf("block %0d codeword %0d beat %0d: dr_cw %0d dr_blk %0d", b, read_cw, read_beat, dr_cw, dr_blk));
    end
    if ((dr_first !== (read_beat == 0)) || (dr_last !== (read_beat == 255))) begin
      fail($sformatf("block %0d codeword %0d beat %0d: dr_first %b dr_last %b", b, read_cw, read_beat, dr_first, dr_last));
    end

    if (read_beat == 0) begin
      if ((read_cw > 0) && (cycle - cw_last_cycle - 1 > longest_gap)) begin
        longest_gap = cycle - cw_last_cycle - 1;
      end
      cw_first_cycle = cycle;
    end
    if (read_beat == 255) begin
      syn_expect_t e;
      cw_last_cycle = cycle;
      if (cycle - cw_first_cycle + 1 > longest_cw) begin
        longest_cw = cycle - cw_first_cycle + 1;
      end
      e.block = b;
      e.cw = read_cw;
      e.last_cycle = cycle;
      for (int i = 0; i < 16; i++) begin
        e.syn[i] = reference_syndrome(b, read_cw, i);
      end
      syn_queue.push_back(e);
      codewords_checked++;
    end

    read_beat++;
    if (read_beat == 256) begin
      read_beat = 0;
      read_cw++;
      if (read_cw == 16) begin
        if (cycle - block_first_cycle + 1 > longest_block) begin
          longest_block = cycle - block_first_cycle + 1;
        end
        block_read_end[b] = cycle;
        blocks_read++;
        read_block = -1;
      end
    end
  endtask

  task automatic check_syndromes();
    syn_expect_t e;
    bit all_zero;

    if (syn_queue.size() == 0) begin
      fail("os_valid with no codeword");
      return;
    end
    e = syn_queue.pop_front();
    all_zero = 1'b1;
    for (int i = 0; i < 16; i++) begin
      if (os_syn[10*i +: 10] !== e.syn[i]) begin
        fail($sformatf("block %0d codeword %0d: S_%0d %h, expected %h", e.block, e.cw, i, os_syn[10*i +: 10], e.syn[i]));
      end
      if (e.syn[i] != 0) begin
        all_zero = 1'b0;
      end
      // the first blocks also come from the vector file with their syndromes
      if (e.block < FILE_BLOCKS) begin
        if (e.syn[i] !== file_syn[(e.block * 16 + e.cw) * 16 + i]) begin
          fail($sformatf("reference S_%0d of block %0d codeword %0d differs from the vector file", i, e.block, e.cw));
        end
      end
    end
    if (e.block < FILE_BLOCKS) begin
      file_codewords_checked++;
    end
    if (all_zero) begin
      zero_codewords++;
    end
    if (os_zero !== all_zero) begin
      fail($sformatf("block %0d codeword %0d: os_zero %b", e.block, e.cw, os_zero));
    end
    if ((os_cw !== 4'(e.cw)) || (os_blk !== block_parity[e.block])) begin
      fail($sformatf("block %0d codeword %0d: os_cw %0d os_blk %0d", e.block, e.cw, os_cw, os_blk));
    end
    syndromes_checked++;
  endtask

  task automatic finish_run();
    int complete_blocks;
    complete_blocks = 0;
    for (int b = 0; b < blocks_made; b++) begin
      if (block_done[b] >= 0) begin
        complete_blocks++;
      end
    end
    if (expect_queue.size() != 0 || read_block >= 0 || syn_queue.size() != 0) begin
      fail_at_end($sformatf("left at the end of the run: %0d blocks queued, block %0d in its read, %0d syndromes", expect_queue.size(), read_block, syn_queue.size()));
    end
    if (longest_cw > 260) begin
      fail_at_end($sformatf("a codeword took %0d cycles", longest_cw));
    end
    if (longest_gap > 10) begin
      fail_at_end($sformatf("%0d cycles between codewords", longest_gap));
    end
    if (longest_block > 4256) begin
      fail_at_end($sformatf("a block took %0d cycles", longest_block));
    end
    // the next block of the same parity writes no flag and no row before the read ends
    for (int b = 0; b < blocks_made; b++) begin
      if (block_read_end[b] >= 0) begin
        for (int n = b + 1; n < blocks_made; n++) begin
          if ((block_epoch[n] == block_epoch[b]) && (block_parity[n] == block_parity[b])) begin
            if ((block_first_flag[n] >= 0) && (block_first_flag[n] - block_read_end[b] < flag_margin)) begin
              flag_margin = block_first_flag[n] - block_read_end[b];
            end
            if ((block_first_row[n] >= 0) && (block_first_row[n] - block_read_end[b] < row_margin)) begin
              row_margin = block_first_row[n] - block_read_end[b];
            end
            break;
          end
        end
      end
    end
    if (flag_margin < 0) begin
      fail_at_end($sformatf("a flag was written %0d cycles before the read of its set ended", -flag_margin));
    end
    if (row_margin < 0) begin
      fail_at_end($sformatf("a row was written %0d cycles before the read of its group ended", -row_margin));
    end
    if (file_codewords_checked != FILE_BLOCKS * 16) begin
      fail_at_end($sformatf("%0d codewords of the vector file checked", file_codewords_checked));
    end
    begin
      int stream_cycles;
      int streamed;
      stream_cycles = 0;
      streamed = 0;
      for (int b = 0; b < blocks_made; b++) begin
        if (block_done[b] >= 0) begin
          stream_cycles += block_done[b] - block_first_chunk[b] + 1;
          streamed++;
        end
      end
      $display("FIGURE dintl_stream_bits_per_cycle %0.2f", real'(streamed * CHUNKS * 40) / real'(stream_cycles));
    end
    $display("FIGURE dintl_blocks_read %0d", blocks_read);
    $display("FIGURE dintl_beats %0d", beats);
    $display("FIGURE osyn_codewords %0d (%0d with zero syndromes, %0d from the vector file)", syndromes_checked, zero_codewords, file_codewords_checked);
    $display("FIGURE dintl_codeword_cycles_max %0d", longest_cw);
    $display("FIGURE dintl_codeword_gap_max %0d", longest_gap);
    $display("FIGURE dintl_block_cycles_max %0d", longest_block);
    $display("FIGURE dintl_read_start_latency_max %0d", start_latency_max);
    $display("FIGURE dintl_flag_margin_min %0d", flag_margin);
    $display("FIGURE dintl_row_margin_min %0d", row_margin);
    if (errors == 0) begin
      $display("PASS tfec_dintl_tb");
    end else begin
      $display("FAIL tfec_dintl_tb: %0d errors", errors);
    end
    $finish;
  endtask

endmodule
