module tfec_dintl (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        ib_valid,
  input  logic [39:0] ib_data,
  input  logic        ib_first,
  input  logic        ib_blk,
  input  logic        ib_abort,
  input  logic        ib_flag_valid,
  input  logic        ib_flag,
  input  logic [6:0]  ib_flag_word,
  output logic        dr_valid,
  output logic [39:0] dr_sym,
  output logic        dr_first,
  output logic        dr_last,
  output logic [3:0]  dr_cw,
  output logic        dr_blk,
  output logic [83:0] dr_flags
);

  // write side: 12 chunks a staging, then two rows a staging. Chunks 4p and 4p + 1 belong
  // to the lower row, chunks 4p + 2 and 4p + 3 to the upper row.

  logic       chunk_take;
  logic [3:0] chunk_slot;
  logic [3:0] slot_in;
  logic       staging_full;

  assign chunk_take   = ib_valid & ~ib_abort;
  assign slot_in      = ib_first ? 4'd0 : chunk_slot;
  assign staging_full = chunk_take & (slot_in == 4'd11);

  // write pointer: t = 3 * wr_quot + rem; the lower row R = t is in macro t mod 3,
  // the upper row R = 341 + t in macro (t + 2) mod 3
  logic       wr_go;
  logic       wr_active;
  logic       wr_blk;
  logic       wr_next;
  logic [6:0] wr_quot;
  logic [2:0] wr_rem;
  logic [2:0] wr_rem_next;
  logic [7:0] wr_addr_upper;
  logic       wr_end;
  logic       flag_set;
  logic       flag_set_in;
  logic       next_blk;
  logic       wctl_clk;

  assign wr_end      = wr_go & (wr_quot == 7'd113) & wr_rem[1];
  // parity of the next block streamed, also while the last write of the block
  // before it is under way
  assign next_blk    = (wr_active & ~ib_abort) ? ~wr_blk : wr_next;
  assign flag_set_in = (ib_flag_word == 7'd0) ? next_blk : flag_set;

  always_comb begin
    if (rst | ib_abort | (chunk_take & ib_first) | wr_end) begin
      wr_rem_next = 3'b001;
    end else if (wr_go) begin
      wr_rem_next = {wr_rem[1:0], wr_rem[2]};
    end else begin
      wr_rem_next = wr_rem;
    end
  end

  // the slot counter moves with every chunk, the pointer once a staging
  logic wptr_clk;

  tfec_cg u_cg_wctl (
    .clk  (clk),
    .en   (rst | ib_valid | ib_abort | wr_go),
    .te   (scan_en),
    .gclk (wctl_clk)
  );

  tfec_cg u_cg_wptr (
    .clk  (clk),
    .en   (rst | ib_abort | (chunk_take & ib_first) | wr_go | ib_flag_valid),
    .te   (scan_en),
    .gclk (wptr_clk)
  );

  always_ff @(posedge wctl_clk) begin
    if (rst) begin
      chunk_slot <= '0;
      wr_go      <= 1'b0;
    end else begin
      wr_go <= staging_full;

      if (chunk_take) begin
        chunk_slot <= staging_full ? 4'd0 : slot_in + 4'd1;
      end

      if (ib_abort) begin
        chunk_slot <= '0;
        wr_go      <= 1'b0;
      end
    end
  end

  always_ff @(posedge wptr_clk) begin
    wr_rem <= wr_rem_next;
    if (rst) begin
      wr_active     <= 1'b0;
      wr_blk        <= 1'b0;
      wr_next       <= 1'b0;
      wr_quot       <= '0;
      wr_addr_upper <= 8'd113;
      flag_set      <= 1'b0;
    end else begin
      if (wr_end) begin
        wr_next <= ~wr_blk;
      end

      if (ib_flag_valid) begin
        flag_set <= flag_set_in;
      end

      // abort and a new block restart the pointer; a staging write moves it
      if (ib_abort) begin
        wr_active     <= 1'b0;
        wr_quot       <= '0;
        wr_addr_upper <= 8'd113;
      end else if (chunk_take & ib_first) begin
        wr_active     <= 1'b1;
        wr_blk        <= ib_blk;
        wr_quot       <= '0;
        wr_addr_upper <= 8'd113;
      end else if (wr_end) begin
        wr_active     <= 1'b0;
        wr_quot       <= '0;
        wr_addr_upper <= 8'd113;
      end else if (wr_go) begin
        if (wr_rem[2]) begin
          wr_quot <= wr_quot + 7'd1;
        end
        if (wr_rem[0]) begin
          wr_addr_upper <= wr_addr_upper + 8'd1;
        end
      end
    end
  end

  // word flags: two sets by block parity; word 0 opens a set

  logic [83:0] flags [2];
  logic [83:0] flag_hit;

  always_comb begin
    for (int w = 0; w < 84; w++) begin
      flag_hit[w] = (ib_flag_word == w[6:0]);
    end
  end

  for (genvar g = 0; g < 2; g++) begin : g_flags
    logic        flag_clk;
    logic        flag_write;
    logic        flag_clear;
    logic        flag_open;
    logic [83:0] bits;

    assign flag_write = ib_flag_valid & (flag_set_in == 1'(g));
    assign flag_clear = ib_abort & wr_active & (wr_blk == 1'(g));
    assign flag_open  = flag_write & (ib_flag_word == 7'd0);

    tfec_cg u_cg (
      .clk  (clk),
      .en   (rst | flag_write | flag_clear),
      .te   (scan_en),
      .gclk (flag_clk)
    );

    always_ff @(posedge flag_clk) begin
      for (int w = 0; w < 84; w++) begin
        if (rst | flag_clear) begin
          bits[w] <= 1'b0;
        end else if (flag_hit[w]) begin
          bits[w] <= ib_flag;
        end else if (flag_open) begin
          bits[w] <= 1'b0;
        end
      end
    end

    assign flags[g] = bits;
  end

  // read side: codewords 0 to 15 of a complete block, one beat a cycle.
  // Beat k takes positions 4k-1 to 4k+2, which lie in two consecutive rows (lo, hi);
  // beat 0 takes row 0 alone after the pad. Phase 0 reads both rows, phases 1 and 2
  // read hi only, and lo is still on the macro that read it for the previous beat.

  logic [1:0] full;
  logic       rd_busy;
  logic       rd_grp;
  logic       rd_pref;
  logic [3:0] rd_cw;
  logic [7:0] rd_beat;
  logic [2:0] rd_phase;
  logic [2:0] rd_macro;
  logic [7:0] rd_addr;
  logic       rd_start;
  logic       start_grp;
  logic       beat_zero;
  logic       beat_end;
  logic       read_two;
  logic [2:0] macro_up;
  logic [2:0] macro_down;
  logic [2:0] read_lo;
  logic [2:0] read_hi;
  logic [7:0] rd_addr_inc;
  logic       addr_step;
  logic       next_upper;
  logic       rctl_clk;
  logic       addr_clk;

  assign rd_start    = ~rd_busy & (full[0] | full[1]);
  assign start_grp   = full[rd_pref] ? rd_pref : ~rd_pref;
  assign beat_zero   = (rd_beat == 8'd0);
  assign beat_end    = (rd_beat == 8'd255);
  assign read_two    = rd_phase[0];
  assign macro_up    = {rd_macro[1], rd_macro[0], rd_macro[2]};
  assign macro_down  = {rd_macro[0], rd_macro[2], rd_macro[1]};
  assign read_hi     = read_two ? macro_up : rd_macro;
  assign read_lo     = beat_zero ? 3'b000 : (read_two ? rd_macro : macro_down);
  assign rd_addr_inc = rd_addr + 8'd1;
  assign addr_step   = read_two ? ~rd_macro[0] : rd_macro[2];
  assign next_upper  = rd_cw[3] | (rd_cw[2:0] == 3'd7);

  // the beat counters move every cycle of a read, the address on 114 of a codeword's 256
  // beats, the codeword state once a codeword; sel_load opens the read-select registers in
  // the cycle after rd_cw or rd_busy moves, sel_load_q in the cycle after that
  logic rblk_clk;
  logic sel_load;
  logic sel_load_q;

  tfec_cg u_cg_rctl (
    .clk  (clk),
    .en   (rst | rd_busy | full[0] | full[1]),
    .te   (scan_en),
    .gclk (rctl_clk)
  );

  tfec_cg u_cg_addr (
    .clk  (clk),
    .en   (rst | rd_start | (rd_busy & (beat_end | addr_step))),
    .te   (scan_en),
    .gclk (addr_clk)
  );

  tfec_cg u_cg_rblk (
    .clk  (clk),
    .en   (rst | rd_start | (rd_busy & beat_end) | wr_end | sel_load),
    .te   (scan_en),
    .gclk (rblk_clk)
  );

  always_ff @(posedge rblk_clk) begin
    if (rst) begin
      full     <= 2'b00;
      rd_busy  <= 1'b0;
      rd_grp   <= 1'b0;
      rd_pref  <= 1'b0;
      rd_cw    <= '0;
      sel_load <= 1'b0;
    end else begin
      sel_load <= rd_start | (rd_busy & beat_end);

      for (int g = 0; g < 2; g++) begin
        if (wr_end & (wr_blk == 1'(g))) begin
          full[g] <= 1'b1;
        end else if (rd_start & (start_grp == 1'(g))) begin
          full[g] <= 1'b0;
        end
      end

      if (rd_start) begin
        rd_busy <= 1'b1;
        rd_grp  <= start_grp;
        rd_pref <= ~start_grp;
        rd_cw   <= '0;
      end else if (rd_busy & beat_end) begin
        rd_busy <= (rd_cw != 4'd15);
        rd_cw   <= rd_cw + 4'd1;
      end
    end
  end

  always_ff @(posedge rctl_clk) begin
    if (rst) begin
      rd_beat  <= '0;
      rd_phase <= 3'b100;
      rd_macro <= 3'b001;
    end else begin
      if (rd_start) begin
        rd_beat  <= '0;
        rd_phase <= 3'b100;
        rd_macro <= 3'b001;
      end else if (rd_busy & beat_end) begin
        rd_beat  <= '0;
        rd_phase <= 3'b100;
        rd_macro <= next_upper ? 3'b100 : 3'b001;
      end else if (rd_busy) begin
        rd_beat  <= rd_beat + 8'd1;
        rd_phase <= {rd_phase[1:0], rd_phase[2]};
        rd_macro <= read_two ? macro_down : macro_up;
      end
    end
  end

  always_ff @(posedge addr_clk) begin
    if (rst) begin
      rd_addr <= '0;
    end else begin
      if (rd_start) begin
        rd_addr <= '0;
      end else if (rd_busy & beat_end) begin
        rd_addr <= next_upper ? 8'd113 : 8'd0;
      end else if (rd_busy & addr_step) begin
        rd_addr <= rd_addr_inc;
      end
    end
  end

  // macros: u_dram0 to 2 hold parity 0, u_dram3 to 5 parity 1; the pair
  // (n, n + 3) shares one write-data branch

  logic       d_valid;
  logic       d_first;
  logic       d_last;
  logic [3:0] d_cw;
  logic       d_grp;
  logic [2:0] d_phase;
  logic [2:0] d_lo;
  logic [2:0] d_hi;
  logic [255:0] pair_wd [3];
  logic [29:0]  macro_symbols [6];
  logic         dstage_clk;
  logic [7:0]   slot_onehot;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot_onehot[s] = (rd_cw[2:0] == s[2:0]);
    end
  end

  logic         sel_clk;

  tfec_cg u_cg_dstage (
    .clk  (clk),
    .en   (rst | rd_busy | d_valid),
    .te   (scan_en),
    .gclk (dstage_clk)
  );

  // the select registers beside the six macros change once a codeword; the codeword and
  // group fields of the data and output stages follow one and two cycles after rd_cw
  tfec_cg u_cg_sel (
    .clk  (clk),
    .en   (rst | sel_load | sel_load_q),
    .te   (scan_en),
    .gclk (sel_clk)
  );

  always_ff @(posedge sel_clk) begin
    if (rst) begin
      sel_load_q <= 1'b0;
    end else begin
      sel_load_q <= sel_load;
    end
  end

  always_ff @(posedge sel_clk) begin
    d_cw   <= rd_cw;
    d_grp  <= rd_grp;
    dr_cw  <= d_cw;
    dr_blk <= d_grp;
  end

  // the lower row goes to macro t mod 3 and the upper row to macro (t + 2) mod 3, that is i
  // when t mod 3 = i + 1. wr_rem_next holds t mod 3 of the staging a chunk belongs to, also for
  // chunk 0 taken in the cycle of the last staging's write. Pair i takes chunk 4p + r of its
  // row into register 2p + r mod 2; its branch of the stream is zero outside these takes.
  logic [2:0]   pair_take;
  logic [119:0] branch;

  for (genvar i = 0; i < 3; i++) begin : g_take
    assign pair_take[i] = chunk_take & (slot_in[1] ? wr_rem_next[(i + 1) % 3] : wr_rem_next[i]);
  end

  tfec_dintl_wsplit u_wsplit (
    .ib_data (ib_data),
    .take    (pair_take),
    .branch  (branch)
  );

  for (genvar i = 0; i < 3; i++) begin : g_pair
    logic [5:0] take;

    for (genvar j = 0; j < 6; j++) begin : g_take
      assign take[j] = rst | (pair_take[i] & (slot_in[3:2] == 2'(j / 2)) & (slot_in[0] == 1'(j % 2)));
    end

    tfec_dintl_wdata u_wdata (
      .clk      (clk),
      .scan_en  (scan_en),
      .take     (take),
      .chunk_in (branch[40*i +: 40]),
      .wd       (pair_wd[i][239:0])
    );

    assign pair_wd[i][255:240] = '0;
  end

  for (genvar n = 0; n < 6; n++) begin : g_macro
    localparam int I = n % 3;
    localparam int G = n / 3;

    logic         write_here;
    logic         read_here;
    logic [7:0]   write_addr;
    logic [7:0]   read_addr;
    logic         ce;
    logic         we;
    logic [7:0]   addr;
    logic [255:0] rd;
    logic [7:0]   sel_next;

    assign write_here = wr_go & (wr_blk == 1'(G)) & ~wr_rem[(I + 2) % 3];
    assign write_addr = wr_rem[(I + 1) % 3] ? wr_addr_upper : {1'b0, wr_quot};
    assign read_here  = rd_busy & (rd_grp == 1'(G)) & (rd_macro[I] | (read_two & macro_up[I]));
    assign read_addr  = ((I == 0) && rd_macro[2]) ? rd_addr_inc : rd_addr;
    assign ce         = write_here | read_here;
    assign we         = wr_go & (wr_blk == 1'(G));
    assign addr       = we ? write_addr : read_addr;
    assign sel_next   = slot_onehot & {8{rd_busy & (rd_grp == 1'(G))}};

    tfec_sram_256x256 u_dram (
      .clk       (clk),
      .scan_mode (scan_mode),
      .ce        (ce),
      .we        (we),
      .addr      (addr),
      .wd        (pair_wd[I]),
      .rd        (rd)
    );

    tfec_dintl_rdsel u_rdsel (
      .clk      (sel_clk),
      .sel_next (sel_next),
      .rd       (rd[239:0]),
      .symbols  (macro_symbols[n])
    );
  end

  // data stage: rows lo and hi from the read group, then the beat

  always_ff @(posedge dstage_clk) begin
    if (rst) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= rd_busy;
    end
  end

  always_ff @(posedge dstage_clk) begin
    d_first <= beat_zero;
    d_last  <= beat_end;
    d_phase <= rd_phase;
    d_lo    <= read_lo;
    d_hi    <= read_hi;
  end

  logic [29:0] row_data [3];
  logic [29:0] lo;
  logic [29:0] hi;
  logic [39:0] beat;

  always_comb begin
    lo = '0;
    hi = '0;
    for (int i = 0; i < 3; i++) begin
      row_data[i] = macro_symbols[i] | macro_symbols[i + 3];
      lo          = lo | (row_data[i] & {30{d_lo[i]}});
      hi          = hi | (row_data[i] & {30{d_hi[i]}});
    end
  end

  assign beat = ({lo[29:0], hi[29:20]} & {40{d_phase[0]}})
              | ({lo[19:0], hi[29:10]} & {40{d_phase[1]}})
              | ({lo[9:0],  hi[29:0]}  & {40{d_phase[2]}});

  // output stage

  logic ostage_clk;

  tfec_cg u_cg_ostage (
    .clk  (clk),
    .en   (rst | d_valid | dr_valid),
    .te   (scan_en),
    .gclk (ostage_clk)
  );

  always_ff @(posedge ostage_clk) begin
    if (rst) begin
      dr_valid <= 1'b0;
    end else begin
      dr_valid <= d_valid;
    end
  end

  always_ff @(posedge ostage_clk) begin
    dr_sym   <= beat;
    dr_first <= d_first;
    dr_last  <= d_last;
  end

  assign dr_flags = dr_blk ? flags[1] : flags[0];

  // A group is busy from its last staging write until its last beat has left the
  // data stage. The next block of the same parity must not write a row or a flag
  // before then.
  logic [1:0] grp_busy;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      grp_busy[g] = full[g] | (rd_busy & (rd_grp == 1'(g))) | (d_valid & (d_grp == 1'(g)));
    end
  end

  a_row_overrun: assert property (@(posedge clk) disable iff (rst) !(wr_go & grp_busy[wr_blk]));
  a_flag_overrun: assert property (@(posedge clk) disable iff (rst) !(ib_flag_valid & grp_busy[flag_set_in]));
  a_first_parity: assert property (@(posedge clk) disable iff (rst) !(ib_valid & ib_first & (ib_blk != next_blk)));
  a_first_mid_block: assert property (@(posedge clk) disable iff (rst) !(ib_valid & ib_first & wr_active & ~wr_end));
  a_chunk_outside: assert property (@(posedge clk) disable iff (rst) !(ib_valid & ~ib_first & ~wr_active));
  a_abort_with_open: assert property (@(posedge clk) disable iff (rst) !(ib_abort & ib_flag_valid & (ib_flag_word == 7'd0)));

endmodule
