module tfec_ibuf (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         fe_valid,
  input  logic [6:0]   fe_word,
  input  logic [2:0]   fe_wslot,
  input  logic         fe_wend,
  input  logic [5:0]   fe_wend_n,
  input  logic         fe_last,
  input  logic         fe_blk,
  input  logic         fe_drop,
  input  logic         is_step,
  input  logic [39:0]  is_win,
  input  logic         is_valid,
  input  logic         is_zero,
  input  logic [2:0]   is_slot,
  input  logic [6:0]   is_word,
  input  logic         is_blk,
  input  logic [1:0]   rec_valid,
  input  logic [5:0]   rec_slot,
  input  logic [175:0] rec_pos,
  input  logic [7:0]   rec_cnt,
  input  logic [1:0]   rec_flag,
  output logic [1:0]   rec_free,
  output logic         ib_valid,
  output logic [39:0]  ib_data,
  output logic         ib_first,
  output logic         ib_blk,
  output logic         ib_abort,
  output logic         ib_flag_valid,
  output logic         ib_flag,
  output logic [6:0]   ib_flag_word,
  output logic         ib_stat_valid,
  output logic         ib_stat_flag,
  output logic [3:0]   ib_stat_cnt
);

  // the buffer holds only the information part of each word, as word-aligned 40-bit
  // windows (word bits 40i to 40i+39, i = 0 to 48; word 83 of a block i = 0 to 27), six
  // windows a row, in a circular buffer of 64 rows. a block starts on a row boundary.

  localparam logic [5:0] LAST_WIN   = 6'd48;
  localparam logic [5:0] LAST_WIN83 = 6'd27;
  localparam logic [6:0] WORD_83    = 7'd83;

  localparam logic [2:0] SLOT_FREE    = 3'd0;
  localparam logic [2:0] SLOT_WRITING = 3'd1;
  localparam logic [2:0] SLOT_ZERO    = 3'd2;
  localparam logic [2:0] SLOT_PEND    = 3'd3;
  localparam logic [2:0] SLOT_VOID    = 3'd4;

  // write side: word-aligned windows

  logic [5:0]  wwin;
  logic        wstart0;
  logic        wblock0;
  logic [2:0]  wk;
  logic [5:0]  wrow;
  logic        flush_pend;
  logic [5:0]  block_row [2];

  logic [39:0] window;
  logic        win;
  logic        store;
  logic        store_last;
  logic        row_write;
  logic        word_83;

  // the beat realigned to the word by u_isyn
  assign window  = is_win;
  assign win     = is_step;
  assign word_83 = (fe_word == WORD_83);
  assign store   = win & (wwin <= LAST_WIN) & ~(word_83 & (wwin > LAST_WIN83));
  assign store_last = win & word_83 & (wwin == LAST_WIN83);
  assign row_write  = (store & (wk == 3'd5)) | flush_pend;

  // word starts, for the slot status
  logic       start_at0;
  logic       start_mid;
  logic [2:0] start_slot;
  logic       start_first;

  assign start_at0   = fe_valid & wstart0;
  assign start_mid   = fe_valid & fe_wend & ~fe_last & (fe_wend_n != 6'd40);
  assign start_slot  = start_mid ? fe_wslot + 3'd1 : fe_wslot;
  assign start_first = start_at0 & wblock0;

  logic wctl_clk;
  logic wrow_clk;
  logic wa_clk [5];
  logic block_open;

  assign block_open = store & (wwin == 6'd0) & (fe_word == 7'd0);

  tfec_cg u_cg_wctl (
    .clk  (clk),
    .en   (rst | fe_valid | fe_drop | flush_pend),
    .te   (scan_en),
    .gclk (wctl_clk)
  );

  // the row pointer moves once a row, the block rows once a block
  tfec_cg u_cg_wrow (
    .clk  (clk),
    .en   (rst | row_write | block_open),
    .te   (scan_en),
    .gclk (wrow_clk)
  );

  for (genvar p = 0; p < 5; p++) begin : g_wa
    logic        take;
    logic [39:0] held;

    assign take = store & (wk == 3'(p));

    tfec_cg u_cg_wa (
      .clk  (clk),
      .en   (rst | take),
      .te   (scan_en),
      .gclk (wa_clk[p])
    );

    // the window reaches the held register only while it captures
    always_ff @(posedge wa_clk[p]) begin
      held <= window & {40{take}};
    end
  end

  always_ff @(posedge wctl_clk) begin
    if (rst) begin
      wwin         <= 6'd0;
      wk           <= 3'd0;
      flush_pend   <= 1'b0;
    end else begin
      if (fe_drop) begin
        wwin <= 6'd0;
      end else if (fe_valid) begin
        if (fe_wend) begin
          wwin <= 6'd0;
        end else begin
          wwin <= wwin + {5'd0, win};
        end
      end

      if (row_write) begin
        wk         <= 3'd0;
        flush_pend <= 1'b0;
      end else if (fe_drop) begin
        wk <= 3'd0;
      end else if (store_last) begin
        flush_pend <= 1'b1;
      end else if (store) begin
        wk <= wk + 3'd1;
      end
    end
  end

  always_ff @(posedge wrow_clk) begin
    if (rst) begin
      wrow         <= 6'd0;
      block_row[0] <= 6'd0;
      block_row[1] <= 6'd0;
    end else begin
      // a block's first window opens a row
      if (block_open) begin
        block_row[fe_blk] <= wrow;
      end

      if (row_write) begin
        wrow <= wrow + 6'd1;
      end
    end
  end

  // slot status

  logic [2:0] slot_state [8];
  logic [7:0] slot_blk;
  logic [7:0] slot_first;

  logic [2:0] head;
  logic [2:0] head_state;
  logic       head_set;
  logic       head_record;
  logic       head_ready;
  logic       head_void;
  logic       start;
  logic       skip;
  logic       last_consume;
  logic       reading;

  assign head_state  = slot_state[head];
  assign head_set    = head[0];
  assign head_record = rec_valid[head_set] & (rec_slot[3*head_set +: 3] == head);
  assign head_ready  = (head_state == SLOT_ZERO) | ((head_state == SLOT_PEND) & head_record);
  assign head_void   = (head_state == SLOT_VOID);
  assign start       = head_ready & (~reading | last_consume) & ~fe_drop;
  assign skip        = head_void;

  // a record is freed when its word's read-back starts, and at once when its word is not
  // waiting for it. rec_free is registered and the set stays valid one cycle longer, so
  // the pulse masks its own repeat.
  logic [1:0] free_next;
  logic       free_clk;

  for (genvar r = 0; r < 2; r++) begin : g_free
    assign free_next[r] = ((start & (head_state == SLOT_PEND) & (head_set == 1'(r)))
                        | (rec_valid[r] & (slot_state[rec_slot[3*r +: 3]] != SLOT_PEND))) & ~rec_free[r];
  end

  tfec_cg u_cg_free (
    .clk  (clk),
    .en   (rst | (|rec_valid) | (|rec_free)),
    .te   (scan_en),
    .gclk (free_clk)
  );

  always_ff @(posedge free_clk) begin
    if (rst) begin
      rec_free <= 2'b00;
    end else begin
      rec_free <= free_next;
    end
  end

  logic slot_clk;

  // also clocks the word-start flags: at word ends, at a word's first beat and at a drop
  tfec_cg u_cg_slot (
    .clk  (clk),
    .en   (rst | start_at0 | (fe_valid & fe_wend) | fe_drop | is_valid | start | skip),
    .te   (scan_en),
    .gclk (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (rst) begin
      wstart0 <= 1'b1;
      wblock0 <= 1'b1;
    end else if (fe_drop) begin
      wstart0 <= 1'b1;
      wblock0 <= 1'b1;
    end else if (fe_valid & fe_wend) begin
      wstart0 <= fe_last | (fe_wend_n == 6'd40);
      wblock0 <= fe_last;
    end else if (fe_valid) begin
      wstart0 <= 1'b0;
      wblock0 <= 1'b0;
    end
  end

  // eight words in flight at most; the line rate keeps it to about four
  always_ff @(posedge clk) begin
    if (!rst && (start_at0 | start_mid)) begin
      assert ((slot_state[start_slot] == SLOT_FREE) || (slot_state[start_slot] == SLOT_VOID));
    end
  end

  always_ff @(posedge slot_clk) begin
    if (rst) begin
      for (int s = 0; s < 8; s++) begin
        slot_state[s] <= SLOT_FREE;
      end
      slot_blk   <= '0;
      slot_first <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (fe_drop & (slot_state[s] != SLOT_FREE) & (slot_blk[s] == fe_blk)) begin
          slot_state[s] <= SLOT_VOID;
        end else if ((start_at0 | start_mid) & (start_slot == 3'(s))) begin
          slot_state[s] <= SLOT_WRITING;
          slot_blk[s]   <= fe_blk;
          slot_first[s] <= start_first;
        end else if (is_valid & (is_slot == 3'(s)) & (slot_state[s] == SLOT_WRITING)) begin
          slot_state[s] <= is_zero ? SLOT_ZERO : SLOT_PEND;
        end else if ((start | skip) & (head == 3'(s))) begin
          slot_state[s] <= SLOT_FREE;
        end
      end
    end
  end

  // read side: row register, window select, bit inversion

  logic [5:0]  read_row;
  logic [2:0]  read_k;
  logic [5:0]  read_win;
  logic [5:0]  read_last;
  logic [6:0]  read_word;
  logic [7:0]  read_byte;
  logic        read_blk;
  logic        read_open;
  logic [87:0] fix_pos;
  logic [7:0]  fix_en;

  logic [239:40] row_reg;
  logic [39:0]  win5 [2];
  logic [5:0]   row_tag;
  logic         row_ok;
  logic         spare_ok;
  logic         fetch_pend;
  logic [5:0]   fetch_row;

  logic         w1_valid;
  logic [1:0]   w1_size;
  logic         w1_first;
  logic         w1_blk;
  logic         wsel;

  logic [255:0] ram_rd;
  logic         in_row;
  logic         in_spare;
  logic         consume;
  logic         abort;
  logic [39:0]  current;
  logic [39:0]  flip;

  assign in_row       = row_ok & (read_row == row_tag);
  assign in_spare     = spare_ok & (read_row == row_tag - 6'd1) & (read_k == 3'd5);
  assign abort        = fe_drop & read_open & (read_blk == fe_blk);
  assign consume      = reading & (in_row | in_spare) & ~abort;
  assign last_consume = consume & (read_win == read_last);

  // window 5 of a row is in win5[row bit 0], of the row held and of the row before it
  always_comb begin
    case (read_k)
      3'd0:    current = row_reg[239:200];
      3'd1:    current = row_reg[199:160];
      3'd2:    current = row_reg[159:120];
      3'd3:    current = row_reg[119:80];
      3'd4:    current = row_reg[79:40];
      default: current = win5[read_row[0]];
    endcase
  end

  // recorded positions inside window read_win: word byte - 5 read_win in 0 to 4.
  // An unused entry subtracts zero, so its subtractor does not toggle with read_byte.
  always_comb begin
    flip = '0;
    for (int e = 0; e < 8; e++) begin
      logic [7:0] distance;
      logic       hit;
      distance = fix_pos[11*e+3 +: 8] - (read_byte & {8{fix_en[e]}});
      hit      = fix_en[e] & (distance < 8'd5);
      for (int j = 0; j < 40; j++) begin
        if (hit & (distance[2:0] == 3'(j / 8)) & (fix_pos[11*e +: 3] == 3'(j % 8))) begin
          flip[39-j] = 1'b1;
        end
      end
    end
  end

  // row fetch: the next row is read while windows 3 to 5 are taken; window 5 of the row
  // before stays in its own register when the load comes before it (the next word may
  // still wait). spare_ok: window 5 of the row before row_tag is held.
  logic       demand;
  logic       prefetch;
  logic [5:0] fetch_target;
  logic       fetch_req;
  logic       ram_read;

  assign demand       = reading & ~(in_row | in_spare);
  assign prefetch     = consume & in_row & ((read_k == 3'd4) | (read_k == 3'd5) | ((read_k == 3'd3) & (read_win != read_last)));
  assign fetch_target = demand ? read_row : row_tag + 6'd1;
  assign fetch_req    = (demand | prefetch) & ~fetch_pend & (fetch_target != wrow) & ~abort;
  assign ram_read     = fetch_req & ~row_write;

  tfec_sram_64x256 u_ibuf_ram (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (row_write | ram_read),
    .we        (row_write),
    .addr      (row_write ? wrow : fetch_target),
    // the window slice of the write data moves only at a row write
    .wd        ({g_wa[0].held, g_wa[1].held, g_wa[2].held, g_wa[3].held, g_wa[4].held, window & {40{row_write}}, 16'd0}),
    .rd        (ram_rd)
  );

  // read control

  logic [3:0] head_cnt;
  logic       head_flag;

  assign head_flag = (head_state == SLOT_PEND) & rec_flag[head_set];
  assign head_cnt  = ((head_state == SLOT_PEND) & ~head_flag) ? rec_cnt[4*head_set +: 4] : 4'd0;

  logic [6:0] next_word;

  assign next_word = slot_first[head] ? 7'd0 : read_word + 7'd1;

  logic read_clk;
  logic rrow_clk;
  logic row_clk;
  logic fix_clk;
  logic wf_clk;

  logic word_clk;
  logic fetch_clk;

  // the window counters move every cycle of a read-back, the word state once a word and the
  // fetch state once a row
  tfec_cg u_cg_read (
    .clk  (clk),
    .en   (rst | reading | start),
    .te   (scan_en),
    .gclk (read_clk)
  );

  // the read row moves once a row (while window 5 is read) and at a block's first word
  tfec_cg u_cg_rrow (
    .clk  (clk),
    .en   (rst | start | (reading & (read_k == 3'd5))),
    .te   (scan_en),
    .gclk (rrow_clk)
  );

  tfec_cg u_cg_word (
    .clk  (clk),
    .en   (rst | start | skip | abort | last_consume),
    .te   (scan_en),
    .gclk (word_clk)
  );

  tfec_cg u_cg_fetch (
    .clk  (clk),
    .en   (rst | ram_read | fetch_pend | row_write),
    .te   (scan_en),
    .gclk (fetch_clk)
  );

  tfec_cg u_cg_row (
    .clk  (clk),
    .en   (rst | fetch_pend),
    .te   (scan_en),
    .gclk (row_clk)
  );

  logic byte_clk;

  tfec_cg u_cg_byte (
    .clk  (clk),
    .en   (rst | start | (consume & (|fix_en))),
    .te   (scan_en),
    .gclk (byte_clk)
  );

  tfec_cg u_cg_fix (
    .clk  (clk),
    .en   (rst | start),
    .te   (scan_en),
    .gclk (fix_clk)
  );

  // the window fields change at word and block ends only
  logic [1:0] size_next;
  logic       first_next;
  logic       wf_change;

  assign size_next  = (read_win != read_last) ? 2'd0 : (read_word == WORD_83) ? 2'd2 : 2'd1;
  assign first_next = (read_word == 7'd0) & (read_win == 6'd0);
  assign wf_change  = (consume != w1_valid)
                    | (consume & ({size_next, first_next, read_blk} != {w1_size, w1_first, w1_blk}));

  tfec_cg u_cg_wf (
    .clk  (clk),
    .en   (rst | wf_change),
    .te   (scan_en),
    .gclk (wf_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_k     <= 3'd0;
      read_win   <= 6'd0;
      wsel       <= 1'b0;
    end else begin
      if (consume) begin
        wsel      <= ~wsel;
        read_win  <= read_win + 6'd1;
        if (read_k == 3'd5) begin
          read_k <= 3'd0;
        end else begin
          read_k <= read_k + 3'd1;
        end
      end

      if (start) begin
        read_win  <= 6'd0;
        if (slot_first[head]) begin
          read_k <= 3'd0;
        end
      end
    end
  end

  // the word byte of the window moves only while the word has recorded positions
  always_ff @(posedge byte_clk) begin
    if (rst | start) begin
      read_byte <= 8'd0;
    end else if (consume) begin
      read_byte <= read_byte + 8'd5;
    end
  end

  always_ff @(posedge rrow_clk) begin
    if (rst) begin
      read_row <= 6'd0;
    end else if (start & slot_first[head]) begin
      read_row <= block_row[slot_blk[head]];
    end else if (consume & (read_k == 3'd5)) begin
      read_row <= read_row + 6'd1;
    end
  end

  // once a word
  always_ff @(posedge word_clk) begin
    if (rst) begin
      head      <= 3'd0;
      reading   <= 1'b0;
      read_last <= LAST_WIN;
      read_word <= 7'd0;
      read_blk  <= 1'b0;
      read_open <= 1'b0;
    end else begin
      if (abort) begin
        reading   <= 1'b0;
        read_open <= 1'b0;
      end else if (start) begin
        reading   <= 1'b1;
        read_word <= next_word;
        read_last <= (next_word == WORD_83) ? LAST_WIN83 : LAST_WIN;
        if (slot_first[head]) begin
          read_blk  <= slot_blk[head];
          read_open <= 1'b1;
        end
      end else if (last_consume) begin
        reading <= 1'b0;
        if (read_word == WORD_83) begin
          read_open <= 1'b0;
        end
      end

      if (start | skip) begin
        head <= head + 3'd1;
      end
    end
  end

  // once a row
  always_ff @(posedge fetch_clk) begin
    if (rst) begin
      fetch_pend <= 1'b0;
      fetch_row <= 6'd0;
      row_tag   <= 6'd0;
      row_ok    <= 1'b0;
      spare_ok  <= 1'b0;
    end else begin
      fetch_pend <= ram_read;
      if (ram_read) begin
        fetch_row <= fetch_target;
      end

      // a rewritten row is no longer the one held
      if (fetch_pend) begin
        row_tag  <= fetch_row;
        row_ok   <= 1'b1;
        spare_ok <= row_ok & (fetch_row == row_tag + 6'd1);
      end else if (row_write) begin
        if (wrow == row_tag) begin
          row_ok <= 1'b0;
        end
        if (wrow == row_tag - 6'd1) begin
          spare_ok <= 1'b0;
        end
      end
    end
  end

  // the gate opens at a load and in reset, when the row is not valid (row_ok)
  always_ff @(posedge row_clk) begin
    row_reg <= ram_rd[255:56];
  end

  // window 5 goes to the register of the row's parity; the other keeps the row before
  for (genvar b = 0; b < 2; b++) begin : g_w5
    logic        take;
    logic        gclk;
    logic [39:0] q;

    assign take = fetch_pend & (fetch_row[0] == 1'(b));

    tfec_cg u_cg (
      .clk  (clk),
      .en   (rst | take),
      .te   (scan_en),
      .gclk (gclk)
    );

    always_ff @(posedge gclk) begin
      q <= ram_rd[55:16];
    end

    assign win5[b] = q;
  end

  // the word's own record, taken at the start of its read-back
  always_ff @(posedge fix_clk) begin
    fix_pos <= rec_pos[88*head_set +: 88];
    for (int e = 0; e < 8; e++) begin
      fix_en[e] <= (4'(e) < head_cnt);
    end
  end

  always_ff @(posedge wf_clk) begin
    if (rst) begin
      w1_valid <= 1'b0;
    end else begin
      w1_valid <= consume;
    end
    if (consume) begin
      w1_size  <= size_next;
      w1_first <= first_next;
      w1_blk   <= read_blk;
    end
  end

  // two window registers taken in turn: the one written last is the window being packed,
  // the other holds the bits of the window before it that the last chunk left over. A
  // window's bits are its information bits from bit 39 down, the unused bits zero. Each
  // register takes every second window, so its D pins follow the window bus.
  logic [39:0] w_bits;
  logic [39:0] w_cur;
  logic [39:0] w_prev;

  always_comb begin
    case (size_next)
      2'd1:    w_bits = {current[39:1] ^ flip[39:1], 1'b0};
      2'd2:    w_bits = {current[39:37] ^ flip[39:37], 37'd0};
      default: w_bits = current ^ flip;
    endcase
  end

  for (genvar b = 0; b < 2; b++) begin : g_w1
    logic        take;
    logic        gclk;
    logic [39:0] q;

    assign take = consume & (wsel == 1'(b));

    tfec_cg u_cg (
      .clk  (clk),
      .en   (rst | take),
      .te   (scan_en),
      .gclk (gclk)
    );

    always_ff @(posedge gclk) begin
      q <= w_bits;
    end
  end

  assign w_cur  = wsel ? g_w1[0].q : g_w1[1].q;
  assign w_prev = wsel ? g_w1[1].q : g_w1[0].q;

  // chunk packing: the windows' information bits, 40 a chunk. The last pack_fill bits of
  // the window before wait for the next chunk: that window's bits, moved down to end at bit
  // 0 (prev_size), and the current window's make the chunk in one 80-to-40 shift. A chunk
  // that a window leaves open is empty before it (a word's last window of 39 bits after a
  // full chunk), so the left-over bits come from one window only.
  logic [5:0]  pack_fill;
  logic [1:0]  prev_size;
  logic [5:0]  w1_count;
  logic [6:0]  total;
  logic        emit;
  logic [5:0]  fill_next;
  logic [39:0] prev_bits;
  logic [79:0] joined;
  logic [39:0] chunk;

  always_comb begin
    case (w1_size)
      2'd1:    w1_count = 6'd39;
      2'd2:    w1_count = 6'd3;
      default: w1_count = 6'd40;
    endcase
  end

  assign total = {1'b0, pack_fill} + {1'b0, w1_count};
  assign emit  = w1_valid & (total >= 7'd40) & ~abort;

  always_comb begin
    case (prev_size)
      2'd1:    prev_bits = {1'b0, w_prev[39:1]};
      2'd2:    prev_bits = {37'd0, w_prev[39:37]};
      default: prev_bits = w_prev;
    endcase
  end

  assign joined = {prev_bits, w_cur} >> pack_fill;
  assign chunk  = joined[39:0];

  always_comb begin
    fill_next = pack_fill;
    if (rst | abort) begin
      fill_next = 6'd0;
    end else if (emit) begin
      fill_next = 6'(total - 7'd40);
    end else if (w1_valid) begin
      fill_next = 6'(total);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && w1_valid && !abort && !emit) begin
      assert (pack_fill == 6'd0) else $error("ibuf: a window left open a chunk that was not empty");
    end
  end

  logic fill_clk;
  logic out_clk;
  logic ost_clk;
  logic flag_clk;

  // the fill and the size of the window before change at word ends only
  tfec_cg u_cg_fill (
    .clk  (clk),
    .en   (rst | (fill_next != pack_fill) | (w1_valid & (w1_size != prev_size))),
    .te   (scan_en),
    .gclk (fill_clk)
  );

  tfec_cg u_cg_out (
    .clk  (clk),
    .en   (rst | emit),
    .te   (scan_en),
    .gclk (out_clk)
  );

  // the output flags and the block bit are clocked when they change
  tfec_cg u_cg_ost (
    .clk  (clk),
    .en   (rst | (emit != ib_valid) | ((emit & w1_first) != ib_first) | (abort != ib_abort)
           | (emit & (w1_blk != ib_blk))),
    .te   (scan_en),
    .gclk (ost_clk)
  );

  tfec_cg u_cg_flag (
    .clk  (clk),
    .en   (rst | start | ib_flag_valid),
    .te   (scan_en),
    .gclk (flag_clk)
  );

  always_ff @(posedge fill_clk) begin
    if (rst) begin
      pack_fill <= 6'd0;
      prev_size <= 2'd0;
    end else begin
      pack_fill <= fill_next;
      if (w1_valid) begin
        prev_size <= w1_size;
      end
    end
  end

  always_ff @(posedge ost_clk) begin
    if (rst) begin
      ib_valid <= 1'b0;
      ib_first <= 1'b0;
      ib_abort <= 1'b0;
      ib_blk   <= 1'b0;
    end else begin
      ib_valid <= emit;
      ib_first <= emit & w1_first;
      ib_abort <= abort;
      if (emit) begin
        ib_blk <= w1_blk;
      end
    end
  end

  always_ff @(posedge out_clk) begin
    if (emit) begin
      ib_data <= chunk;
    end
  end

  always_ff @(posedge flag_clk) begin
    if (rst) begin
      ib_flag_valid <= 1'b0;
      ib_stat_valid <= 1'b0;
    end else begin
      ib_flag_valid <= start;
      ib_stat_valid <= start;
    end
  end

  always_ff @(posedge flag_clk) begin
    if (start) begin
      ib_flag      <= head_flag;
      ib_flag_word <= next_word;
      ib_stat_flag <= head_flag;
      ib_stat_cnt  <= head_cnt;
    end
  end

endmodule
