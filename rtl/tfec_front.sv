module tfec_front (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [39:0] line_data,
  input  logic        line_valid,
  input  logic        line_sob,
  input  logic        port_en,
  output logic        fe_valid,
  output logic [39:0] fe_data,
  output logic [12:0] fe_beat,
  output logic [6:0]  fe_word,
  output logic [2:0]  fe_wslot,
  output logic        fe_wend,
  output logic [5:0]  fe_wend_n,
  output logic        fe_last,
  output logic        fe_blk,
  output logic        fe_drop,
  output logic        intake_en,
  output logic        locked,
  output logic        lock_loss
);

  localparam logic [12:0] LAST_BEAT = 13'd4300;
  localparam logic [6:0]  GAP_LIMIT = 7'd64;

  typedef enum logic [1:0] {
    HUNT   = 2'd0,
    PRE1   = 2'd1,
    PRE2   = 2'd2,
    LOCKED = 2'd3
  } lock_state_t;

  // input flops
  logic        in_valid;
  logic        in_sob;
  logic [39:0] in_data;

  // lock state
  lock_state_t state;
  lock_state_t state_next;
  logic [12:0] count;
  logic [3:0]  count_lo;
  logic [12:4] count_hi;
  logic [12:0] count_next;
  logic [1:0]  miss;
  logic [6:0]  gap;

  // block position of the next accepted beat
  logic [7:0]  word_byte;
  logic [6:0]  word;
  logic [2:0]  slot;
  logic        blk;
  logic        in_block;
  logic        intake_q;
  logic        lock_loss_q;

  // lock decisions
  logic at_expected;
  logic count_last;
  logic start;
  logic third_miss;
  logic gap_loss;
  logic leave_locked;
  logic accept_start;
  logic accept_more;
  logic data_due;
  logic count_en;
  logic count_load;

  assign count       = {count_hi, count_lo};
  assign at_expected = (count == 13'd0);
  assign count_last  = (count == LAST_BEAT);
  assign start       = in_valid & in_sob;
  assign third_miss  = (state == LOCKED) & in_valid & at_expected & ~in_sob & (miss == 2'd2);
  assign gap_loss    = (state == LOCKED) & ~in_valid & (gap == GAP_LIMIT);
  assign leave_locked = third_miss | gap_loss;

  // the intake opens only at a predicted start; a PRE2 start is checked on its own beat
  assign accept_start = in_valid & at_expected & port_en & (((state == LOCKED) & ~third_miss) | ((state == PRE2) & in_sob));
  assign accept_more  = in_valid & in_block & port_en;
  assign fe_valid     = accept_start | accept_more;
  assign fe_drop      = in_block & (~port_en | gap_loss);

  always_comb begin
    state_next = state;
    case (state)
      HUNT: begin
        if (start) begin
          state_next = PRE1;
        end
      end
      PRE1: begin
        if (in_valid & at_expected) begin
          state_next = in_sob ? PRE2 : HUNT;
        end
      end
      PRE2: begin
        if (in_valid & at_expected) begin
          state_next = in_sob ? LOCKED : HUNT;
        end else if (start) begin
          state_next = PRE1;
        end
      end
      LOCKED: begin
        if (leave_locked) begin
          state_next = HUNT;
        end
      end
      default: begin
        state_next = HUNT;
      end
    endcase
  end

  // valid-beat count since the last start, modulo 4301
  assign count_en   = in_valid & ((state != HUNT) | in_sob);
  assign count_load = start & ((state == HUNT) | ((state != LOCKED) & ~at_expected));

  always_comb begin
    if (count_load) begin
      count_next = 13'd1;
    end else if (count_last) begin
      count_next = 13'd0;
    end else begin
      count_next = count + 13'd1;
    end
  end

  // line data is clocked only while a beat can be accepted
  assign data_due = port_en & ((state == PRE2) | (state == LOCKED)) & (at_expected | count_last);

  logic data_clk;
  logic count_clk;
  logic count_hi_clk;
  logic gap_clk;
  logic block_clk;
  logic word_clk;

  tfec_cg u_cg_data (
    .clk  (clk),
    .en   (rst | intake_q | data_due),
    .te   (scan_en),
    .gclk (data_clk)
  );

  tfec_cg u_cg_count (
    .clk  (clk),
    .en   (rst | count_en),
    .te   (scan_en),
    .gclk (count_clk)
  );

  // count[12:4] moves on a carry out of count[3:0], a load or the wrap; miss at an expected start
  tfec_cg u_cg_count_hi (
    .clk  (clk),
    .en   (rst | (count_en & ((count_lo == 4'hf) | count_load | count_last | at_expected))),
    .te   (scan_en),
    .gclk (count_hi_clk)
  );

  tfec_cg u_cg_gap (
    .clk  (clk),
    .en   (rst | (gap != 7'd0) | ((state == LOCKED) & ~in_valid)),
    .te   (scan_en),
    .gclk (gap_clk)
  );

  tfec_cg u_cg_block (
    .clk  (clk),
    .en   (rst | fe_valid | fe_drop),
    .te   (scan_en),
    .gclk (block_clk)
  );

  // word, slot and block parity move once a word
  tfec_cg u_cg_word (
    .clk  (clk),
    .en   (rst | fe_drop | (fe_valid & (fe_wend | fe_last))),
    .te   (scan_en),
    .gclk (word_clk)
  );

  // pins
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_sob   <= 1'b0;
    end else begin
      in_valid <= line_valid;
      in_sob   <= line_sob;
    end
  end

  always_ff @(posedge data_clk) begin
    in_data <= line_data;
  end

  // lock state machine, free running
  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= HUNT;
      intake_q    <= 1'b0;
      lock_loss_q <= 1'b0;
    end else begin
      state       <= state_next;
      intake_q    <= port_en & (state_next == LOCKED) & (intake_q | accept_start);
      lock_loss_q <= leave_locked;
    end
  end

  always_ff @(posedge count_clk) begin
    if (rst) begin
      count_lo <= 4'd0;
    end else begin
      count_lo <= count_next[3:0];
    end
  end

  // outside LOCKED, miss clears at the latest at the expected start that enters LOCKED
  always_ff @(posedge count_hi_clk) begin
    if (rst) begin
      count_hi <= 9'd0;
      miss     <= 2'd0;
    end else begin
      count_hi <= count_next[12:4];
      if ((state != LOCKED) | (at_expected & in_sob)) begin
        miss <= 2'd0;
      end else if (at_expected) begin
        miss <= miss + 2'd1;
      end
    end
  end

  // consecutive invalid cycles in LOCKED
  always_ff @(posedge gap_clk) begin
    if (rst) begin
      gap <= 7'd0;
    end else if (in_valid | (state != LOCKED)) begin
      gap <= 7'd0;
    end else begin
      gap <= gap + 7'd1;
    end
  end

  // byte count of the accepted block's current word
  always_ff @(posedge block_clk) begin
    if (rst) begin
      word_byte <= 8'd0;
      in_block  <= 1'b0;
    end else if (fe_drop) begin
      word_byte <= 8'd0;
      in_block  <= 1'b0;
    end else if (fe_last) begin
      word_byte <= 8'd0;
      in_block  <= 1'b0;
    end else if (fe_wend) begin
      word_byte <= word_byte - 8'd251;
      in_block  <= 1'b1;
    end else begin
      word_byte <= word_byte + 8'd5;
      in_block  <= 1'b1;
    end
  end

  // word and slot counters of the accepted block
  always_ff @(posedge word_clk) begin
    if (rst) begin
      word <= 7'd0;
      slot <= 3'd0;
      blk  <= 1'b0;
    end else if (fe_drop) begin
      // a word that had started keeps its slot
      word <= 7'd0;
      if (word_byte != 8'd0) begin
        slot <= slot + 3'd1;
      end
    end else if (fe_last) begin
      word <= 7'd0;
      slot <= slot + 3'd1;
      blk  <= ~blk;
    end else begin
      word <= word + 7'd1;
      slot <= slot + 3'd1;
    end
  end

  // beat fields
  assign fe_data   = in_data;
  assign fe_beat   = count;
  assign fe_word   = word;
  assign fe_wslot  = slot;
  assign fe_wend   = (word_byte >= 8'd251);
  assign fe_last   = count_last;

  // bits of the ending word in this beat
  always_comb begin
    case (word_byte[2:0])
      3'd3:    fe_wend_n = 6'd40;
      3'd4:    fe_wend_n = 6'd32;
      3'd5:    fe_wend_n = 6'd24;
      3'd6:    fe_wend_n = 6'd16;
      default: fe_wend_n = 6'd8;
    endcase
  end
  assign fe_blk    = blk;
  assign intake_en = intake_q;
  assign locked    = (state == LOCKED);
  assign lock_loss = lock_loss_q;

endmodule
