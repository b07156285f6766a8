module tfec_ichien #(
  parameter int CHIEN_P = 48
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ik_valid,
  input  logic [98:0]  ik_lambda,
  input  logic [3:0]   ik_deg,
  input  logic         ik_fail,
  input  logic [2:0]   ik_slot,
  output logic [1:0]   rec_valid,
  output logic [5:0]   rec_slot,
  output logic [175:0] rec_pos,
  output logic [7:0]   rec_cnt,
  output logic [1:0]   rec_flag,
  input  logic [1:0]   rec_free
);

  localparam int CYCLES = (2047 + CHIEN_P - 1) / CHIEN_P;
  localparam int LAST_POSITIONS = 2047 - (CYCLES - 1) * CHIEN_P;
  localparam int GROUPS = (CHIEN_P + 7) / 8;
  localparam int CW = $clog2(CYCLES);
  localparam int PW = $clog2(CHIEN_P);

  // alpha^e in GF(2^11), x^11 + x^2 + 1
  function automatic logic [10:0] alpha_pow(input int e);
    logic [10:0] v;
    v = 11'd1;
    for (int i = 0; i < e % 2047; i++) begin
      v = {v[9:0], 1'b0} ^ (v[10] ? 11'h005 : 11'h000);
    end
    return v;
  endfunction

  // columns of the product by alpha^e: column k is alpha^(k+e)
  function automatic logic [120:0] step_columns(input int e);
    logic [120:0] cols;
    logic [10:0] v;
    v = alpha_pow(e);
    for (int k = 0; k < 11; k++) begin
      cols[11 * k +: 11] = v;
      v = {v[9:0], 1'b0} ^ (v[10] ? 11'h005 : 11'h000);
    end
    return cols;
  endfunction

  // clock gates
  logic en_root;
  logic gclk_root;
  logic en_load;
  logic en_search;
  logic en_pipe;
  logic gclk_load;
  logic gclk_search;
  logic gclk_pipe;
  logic busy;
  logic v0;
  logic v1;
  logic v2;
  logic v3;
  logic [1:0] en_set;

  // root gate: open from the locator through the search and the four record stages, and for a
  // set's release
  assign en_root = rst | ik_valid | busy | v0 | v1 | v2 | v3 | (|rec_free);
  assign en_load = rst | ik_valid;
  assign en_search = rst | ik_valid | busy | v0;
  assign en_pipe = rst | v0 | v1 | v2 | v3;

  tfec_cg u_cg_root (
    .clk  (clk),
    .en   (en_root),
    .te   (scan_en),
    .gclk (gclk_root)
  );

  tfec_cg u_cg_load (
    .clk  (gclk_root),
    .en   (en_load),
    .te   (scan_en),
    .gclk (gclk_load)
  );

  tfec_cg u_cg_search (
    .clk  (gclk_root),
    .en   (en_search),
    .te   (scan_en),
    .gclk (gclk_search)
  );

  tfec_cg u_cg_pipe (
    .clk  (gclk_root),
    .en   (en_pipe),
    .te   (scan_en),
    .gclk (gclk_pipe)
  );

  // word set-up
  logic [10:0] coef0;
  logic        word_set;

  always_ff @(posedge gclk_load) begin
    coef0 <= ik_lambda[10:0];
    word_set <= ik_slot[0];
  end

  // search: CHIEN_P positions a cycle, line bit n = cycle * CHIEN_P + p
  logic [CW-1:0]      cycle;
  logic [87:0]        coef;
  logic [87:0]        coef_next;
  logic [CHIEN_P-1:0] root;
  logic [CHIEN_P-1:0] live;
  logic [CHIEN_P-1:0] flag0;
  logic [CW-1:0]      cycle0;
  logic               set0;

  for (genvar j = 1; j < 9; j++) begin : g_step
    localparam logic [120:0] STEP = step_columns(j * CHIEN_P);

    logic [10:0] stepped;

    always_comb begin
      for (int b = 0; b < 11; b++) begin
        logic [10:0] row;
        for (int k = 0; k < 11; k++) begin
          row[k] = STEP[11 * k + b];
        end
        stepped[b] = ^(coef[11 * (j - 1) +: 11] & row);
      end
    end

    assign coef_next[11 * (j - 1) +: 11] = stepped;
  end

  tfec_ichien_eval #(
    .CHIEN_P (CHIEN_P)
  ) u_eval (
    .coef  (coef),
    .coef0 (coef0),
    .root  (root)
  );

  // the last cycle runs past n = 2046
  always_comb begin
    for (int p = 0; p < CHIEN_P; p++) begin
      live[p] = (cycle != CW'(CYCLES - 1)) | (p < LAST_POSITIONS);
    end
  end

  always_ff @(posedge gclk_search) begin
    if (rst) begin
      busy <= 1'b0;
      cycle <= '0;
      v0 <= 1'b0;
    end else begin
      v0 <= busy;
      if (ik_valid) begin
        busy <= 1'b1;
        cycle <= '0;
      end else if (busy) begin
        cycle <= cycle + CW'(1);
        if (cycle == CW'(CYCLES - 1)) begin
          busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gclk_search) begin
    if (ik_valid) begin
      coef <= ik_lambda[98:11];
    end else begin
      coef <= coef_next;
    end
    flag0 <= root & live;
    cycle0 <= cycle;
    set0 <= word_set;
  end

  // stage 1: roots per group of eight positions
  logic [CHIEN_P-1:0] flag1;
  logic [3:0]         group_count [GROUPS];
  logic [CW-1:0]      cycle1;
  logic               set1;

  always_ff @(posedge gclk_pipe) begin
    flag1 <= flag0;
    for (int g = 0; g < GROUPS; g++) begin
      logic [3:0] count;
      count = '0;
      for (int i = 8 * g; i < 8 * g + 8 && i < CHIEN_P; i++) begin
        count = count + 4'(flag0[i]);
      end
      group_count[g] <= count;
    end
    cycle1 <= cycle0;
    set1 <= set0;
  end

  // stage 2: first slot of each group, from the roots of earlier groups and cycles; 8 is past
  // the last slot, 9 counts more than eight roots
  logic [CHIEN_P-1:0] flag2;
  logic [3:0]         group_slot [GROUPS];
  logic [CW-1:0]      cycle2;
  logic               set2;
  logic [3:0]         found;
  logic [3:0]         found_before;
  logic [6:0]         found_sum [GROUPS + 1];

  assign found_before = (cycle1 == '0) ? 4'd0 : found;

  always_comb begin
    found_sum[0] = {3'd0, found_before};
    for (int g = 0; g < GROUPS; g++) begin
      found_sum[g + 1] = found_sum[g] + {3'd0, group_count[g]};
    end
  end

  always_ff @(posedge gclk_pipe) begin
    flag2 <= flag1;
    for (int g = 0; g < GROUPS; g++) begin
      group_slot[g] <= (found_sum[g] > 7'd8) ? 4'd8 : found_sum[g][3:0];
    end
    if (v1) begin
      found <= (found_sum[GROUPS] > 7'd9) ? 4'd9 : found_sum[GROUPS][3:0];
    end
    cycle2 <= cycle1;
    set2 <= set1;
  end

  // stage 3: each slot takes the root whose rank equals it
  logic [7:0]    slot_hit;
  logic [PW-1:0] slot_pos [8];
  logic [CW-1:0] cycle3;
  logic          set3;
  logic [CHIEN_P-1:0] match [8];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      match[s] = '0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 8 * g; i < 8 * g + 8 && i < CHIEN_P; i++) begin
        logic [2:0] earlier;
        logic [3:0] rank;
        earlier = '0;
        for (int k = 8 * g; k < i; k++) begin
          earlier = earlier + 3'(flag2[k]);
        end
        rank = group_slot[g] + {1'b0, earlier};
        for (int s = 0; s < 8; s++) begin
          match[s][i] = flag2[i] & (rank == 4'(s));
        end
      end
    end
  end

  always_ff @(posedge gclk_pipe) begin
    for (int s = 0; s < 8; s++) begin
      logic [PW-1:0] pos;
      pos = '0;
      for (int p = 0; p < CHIEN_P; p++) begin
        pos = pos | (match[s][p] ? PW'(p) : PW'(0));
      end
      slot_hit[s] <= |match[s];
      slot_pos[s] <= pos;
    end
    cycle3 <= cycle2;
    set3 <= set2;
  end

  always_ff @(posedge gclk_pipe) begin
    if (rst) begin
      v1 <= 1'b0;
      v2 <= 1'b0;
      v3 <= 1'b0;
    end else begin
      v1 <= v0;
      v2 <= v1;
      v3 <= v2;
    end
  end

  // stage 4: positions into the record set
  logic [10:0] base3;
  logic        finish;

  assign base3 = 11'(cycle3 * CHIEN_P);
  assign finish = v3 & (cycle3 == CW'(CYCLES - 1));

  for (genvar r = 0; r < 2; r++) begin : g_set
    logic       en_info;
    logic       en_result;
    logic       gclk_info;
    logic       gclk_result;
    logic [3:0] deg;
    logic       fail;
    logic [2:0] slot;
    logic       valid;
    logic       flag;
    logic [3:0] count;
    logic       uncorrectable;
    logic [7:0] en_slots;

    assign en_info = rst | (ik_valid & (ik_slot[0] == 1'(r)));
    assign en_result = rst | (finish & (set3 == 1'(r))) | rec_free[r];

    tfec_cg u_cg_info (
      .clk  (gclk_root),
      .en   (en_info),
      .te   (scan_en),
      .gclk (gclk_info)
    );

    tfec_cg u_cg_result (
      .clk  (gclk_root),
      .en   (en_result),
      .te   (scan_en),
      .gclk (gclk_result)
    );

    always_ff @(posedge gclk_info) begin
      deg <= ik_deg;
      fail <= ik_fail;
      slot <= ik_slot;
    end

    assign uncorrectable = fail | (deg > 4'd8) | (found != deg);

    always_ff @(posedge gclk_result) begin
      if (rst) begin
        valid <= 1'b0;
        flag <= 1'b0;
      end else if (finish & (set3 == 1'(r))) begin
        valid <= 1'b1;
        flag <= uncorrectable;
      end else begin
        valid <= 1'b0;
      end
    end

    always_ff @(posedge gclk_result) begin
      if (finish & (set3 == 1'(r))) begin
        count <= uncorrectable ? 4'd0 : found;
      end
    end

    for (genvar s = 0; s < 8; s++) begin : g_slot
      logic        en_pos;
      logic        gclk_pos;
      logic [10:0] pos;

      assign en_pos = rst | (v3 & slot_hit[s] & (set3 == 1'(r)));
      assign en_slots[s] = en_pos;

      tfec_cg u_cg_pos (
        .clk  (gclk_root),
        .en   (en_pos),
        .te   (scan_en),
        .gclk (gclk_pos)
      );

      always_ff @(posedge gclk_pos) begin
        pos <= base3 + 11'(slot_pos[s]);
      end

      assign rec_pos[88 * r + 11 * s +: 11] = pos;
    end

    // any register gate of the set open, for the root gate's assertion
    assign en_set[r] = en_info | en_result | (|en_slots);

    assign rec_valid[r] = valid;
    assign rec_flag[r] = flag;
    assign rec_cnt[4 * r +: 4] = count;
    assign rec_slot[3 * r +: 3] = slot;
  end

  // the line rate keeps words apart: the search and the record set must be free
  always_ff @(posedge clk) begin
    if (!rst && ik_valid) begin
      assert (!busy)
      else $error("tfec_ichien: word while searching");
      assert (!rec_valid[ik_slot[0]] && !(v0 && (set0 == ik_slot[0]))
              && !(v1 && (set1 == ik_slot[0])) && !(v2 && (set2 == ik_slot[0]))
              && !(v3 && (set3 == ik_slot[0])))
      else $error("tfec_ichien: record set %0d not free", ik_slot[0]);
    end
  end

  // the root gate is open in every cycle that a register gate below it is open; no register of
  // the unit is ungated
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(en_load || en_search || en_pipe || (|en_set)) || en_root)
      else $error("tfec_ichien: register gate open under a closed root gate");
    end
  end

endmodule
