module tfec_isyn (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        fe_valid,
  input  logic [39:0] fe_data,
  input  logic [6:0]  fe_word,
  input  logic [2:0]  fe_wslot,
  input  logic        fe_wend,
  input  logic [5:0]  fe_wend_n,
  input  logic        fe_last,
  input  logic        fe_blk,
  input  logic        fe_drop,
  output logic        is_step,
  output logic [39:0] is_win,
  output logic        is_valid,
  output logic        is_zero,
  output logic [2:0]  is_slot,
  output logic [6:0]  is_word,
  output logic        is_blk,
  output logic [87:0] is_syn
);

  // GF(2^11), x^11 + x^2 + 1
  function automatic logic [10:0] gf_alpha_pow(input int exponent);
    logic [10:0] power;
    power = 11'd1;
    for (int i = 0; i < exponent % 2047; i++) begin
      power = {power[9:0], 1'b0} ^ (power[10] ? 11'h005 : 11'h000);
    end
    return power;
  endfunction

  // alpha^(first + step v), v = 0 to count - 1, entry v at [11v +: 11]
  function automatic logic [439:0] gf_weights(input int first, input int step, input int count);
    logic [439:0] table_bits;
    table_bits = '0;
    for (int v = 0; v < count; v++) begin
      table_bits[11*v +: 11] = gf_alpha_pow(first + step * v);
    end
    return table_bits;
  endfunction

  // shift code c: the word starts 8 (c + 1) bits into a beat (code 4: at the next beat)
  localparam logic [2:0] SHIFT_40 = 3'd4;

  logic [31:0] prev;
  logic [2:0]  shift;
  logic        fresh;
  logic        finish;
  logic [6:0]  tail;
  logic [2:0]  finish_slot;
  logic [6:0]  finish_word;
  logic        finish_blk;
  logic [87:0] acc;

  logic [71:0] pair;
  logic [39:0] window;
  logic [6:0]  tail_bits;
  logic        step;
  logic [87:0] acc_next;
  logic [87:0] acc_close;
  logic [87:0] syn_final;

  assign pair = {prev, fe_data};
  assign step = fe_valid & ~(fe_wend & (shift == SHIFT_40));

  // word-aligned 40 bits: word bits 40i to 40i+39
  always_comb begin
    case (shift)
      3'd0:    window = pair[71:32];
      3'd1:    window = pair[63:24];
      3'd2:    window = pair[55:16];
      3'd3:    window = pair[47:8];
      default: window = pair[39:0];
    endcase
  end

  // the window and its step also feed the inner buffer's write side
  assign is_step = step;
  assign is_win  = window;

  // the closing multiplier sees acc only in the cycle that closes a word
  assign acc_close = acc & {88{finish}};

  // word bits 2040 to 2046 in the ending beat
  always_comb begin
    case (shift)
      3'd0:    tail_bits = fe_data[31:25];
      3'd1:    tail_bits = fe_data[23:17];
      3'd2:    tail_bits = fe_data[15:9];
      3'd3:    tail_bits = fe_data[7:1];
      default: tail_bits = fe_data[39:33];
    endcase
  end

  // Horner step over 40 bits; the last 7 code bits close the word, the fill bit is left out
  for (genvar t = 0; t < 8; t++) begin : g_syn
    localparam int K = 2 * t + 1;
    localparam logic [439:0] BEAT_WEIGHT  = gf_weights(0, K, 40);
    localparam logic [439:0] CARRY_WEIGHT = gf_weights(40 * K, 1, 11);
    localparam logic [439:0] CLOSE_WEIGHT = gf_weights(7 * K, 1, 11);
    localparam logic [439:0] TAIL_WEIGHT  = gf_weights(0, K, 7);

    logic [10:0] carried;
    logic [10:0] beat_sum;
    logic [10:0] closed;
    logic [10:0] tail_sum;

    always_comb begin
      carried  = '0;
      closed   = '0;
      beat_sum = '0;
      tail_sum = '0;
      for (int b = 0; b < 11; b++) begin
        if (acc[11*t+b]) begin
          carried = carried ^ CARRY_WEIGHT[11*b +: 11];
        end
        if (acc_close[11*t+b]) begin
          closed = closed ^ CLOSE_WEIGHT[11*b +: 11];
        end
      end
      for (int v = 0; v < 40; v++) begin
        if (window[v]) begin
          beat_sum = beat_sum ^ BEAT_WEIGHT[11*v +: 11];
        end
      end
      for (int v = 0; v < 7; v++) begin
        if (tail[v]) begin
          tail_sum = tail_sum ^ TAIL_WEIGHT[11*v +: 11];
        end
      end
    end

    assign acc_next[11*t +: 11]  = (fresh ? 11'd0 : carried) ^ beat_sum;
    assign syn_final[11*t +: 11] = closed ^ tail_sum;
  end

  logic prev_clk;
  logic acc_clk;
  logic ctl_clk;
  logic end_clk;
  logic out_clk;

  tfec_cg u_cg_prev (
    .clk  (clk),
    .en   (rst | fe_valid),
    .te   (scan_en),
    .gclk (prev_clk)
  );

  tfec_cg u_cg_acc (
    .clk  (clk),
    .en   (rst | step),
    .te   (scan_en),
    .gclk (acc_clk)
  );

  // shift and fresh move at a word's end, its first step and a drop; the pulses finish and
  // is_valid are clocked again in the cycle after they rise
  tfec_cg u_cg_ctl (
    .clk  (clk),
    .en   (rst | fe_drop | (fe_valid & fe_wend) | (step & fresh) | finish | is_valid),
    .te   (scan_en),
    .gclk (ctl_clk)
  );

  tfec_cg u_cg_end (
    .clk  (clk),
    .en   (rst | (fe_valid & fe_wend)),
    .te   (scan_en),
    .gclk (end_clk)
  );

  tfec_cg u_cg_out (
    .clk  (clk),
    .en   (rst | finish),
    .te   (scan_en),
    .gclk (out_clk)
  );

  always_ff @(posedge prev_clk) begin
    prev <= fe_data[31:0];
  end

  always_ff @(posedge acc_clk) begin
    acc <= acc_next;
  end

  always_ff @(posedge ctl_clk) begin
    if (rst) begin
      shift    <= SHIFT_40;
      fresh    <= 1'b1;
      finish   <= 1'b0;
      is_valid <= 1'b0;
    end else begin
      finish   <= fe_valid & fe_wend;
      is_valid <= finish;
      if (fe_drop) begin
        shift <= SHIFT_40;
        fresh <= 1'b1;
      end else if (fe_valid & fe_wend) begin
        shift <= fe_last ? SHIFT_40 : fe_wend_n[5:3] - 3'd1;
        fresh <= 1'b1;
      end else if (step) begin
        fresh <= 1'b0;
      end
    end
  end

  always_ff @(posedge end_clk) begin
    tail        <= tail_bits;
    finish_slot <= fe_wslot;
    finish_word <= fe_word;
    finish_blk  <= fe_blk;
  end

  always_ff @(posedge out_clk) begin
    is_syn  <= syn_final;
    is_zero <= (syn_final == '0);
    is_slot <= finish_slot;
    is_word <= finish_word;
    is_blk  <= finish_blk;
  end

endmodule
