`timescale 1ps / 1ps

module tfec_ichien_tb #(
  parameter int CHIEN_P = 48
);

  localparam int CYCLES = (2047 + CHIEN_P - 1) / CHIEN_P;
  localparam int IKES_LATENCY = 17;
  localparam int WORD_GAP = 51;
  localparam int MAX_VECTORS = 2048;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic         is_valid = 1'b0;
  logic         is_zero = 1'b0;
  logic [2:0]   is_slot = '0;
  logic [87:0]  is_syn = '0;
  logic         ikes_valid;
  logic [98:0]  ikes_lambda;
  logic [3:0]   ikes_deg;
  logic         ikes_fail;
  logic [2:0]   ikes_slot;
  logic         direct_valid = 1'b0;
  logic [98:0]  direct_lambda = '0;
  logic [3:0]   direct_deg = '0;
  logic         direct_fail = 1'b0;
  logic [2:0]   direct_slot = '0;
  logic         ik_valid;
  logic [98:0]  ik_lambda;
  logic [3:0]   ik_deg;
  logic         ik_fail;
  logic [2:0]   ik_slot;
  logic [1:0]   rec_valid;
  logic [5:0]   rec_slot;
  logic [175:0] rec_pos;
  logic [7:0]   rec_cnt;
  logic [1:0]   rec_flag;
  logic [1:0]   rec_free = '0;

  always #465 clk = ~clk;

  tfec_ikes u_ikes (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .is_valid  (is_valid),
    .is_zero   (is_zero),
    .is_slot   (is_slot),
    .is_syn    (is_syn),
    .ik_valid  (ikes_valid),
    .ik_lambda (ikes_lambda),
    .ik_deg    (ikes_deg),
    .ik_fail   (ikes_fail),
    .ik_slot   (ikes_slot)
  );

  // a locator from the vectors takes the place of the key equation's
  assign ik_valid = ikes_valid | direct_valid;
  assign ik_lambda = direct_valid ? direct_lambda : ikes_lambda;
  assign ik_deg = direct_valid ? direct_deg : ikes_deg;
  assign ik_fail = direct_valid ? direct_fail : ikes_fail;
  assign ik_slot = direct_valid ? direct_slot : ikes_slot;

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

  // vectors
  int           count;
  logic [3:0]   v_kind [MAX_VECTORS];
  logic [2:0]   v_slot [MAX_VECTORS];
  logic         v_zero [MAX_VECTORS];
  logic         v_fail [MAX_VECTORS];
  logic [3:0]   v_deg [MAX_VECTORS];
  logic [87:0]  v_syn [MAX_VECTORS];
  logic [98:0]  v_lambda [MAX_VECTORS];
  logic         v_flag [MAX_VECTORS];
  logic [3:0]   v_cnt [MAX_VECTORS];
  logic [10:0]  v_pos [MAX_VECTORS][8];

  task automatic read_vectors(input string path);
    int fd;
    int got;
    string text;
    logic [3:0] kind;
    logic [2:0] slot;
    logic zero;
    logic fail;
    logic [3:0] deg;
    logic [87:0] syn;
    logic [98:0] lambda;
    logic flag;
    logic [3:0] cnt;
    logic [10:0] p [8];
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    count = 0;
    while ($fgets(text, fd) != 0) begin
      if (text.len() == 0 || text[0] == "#") begin
        continue;
      end
      got = $sscanf(text, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", kind, slot, zero,
                    fail, deg, syn, lambda, flag, cnt, p[0], p[1], p[2], p[3], p[4], p[5], p[6],
                    p[7]);
      if (got != 17) begin
        $fatal(1, "bad vector line: %s", text);
      end
      v_kind[count] = kind;
      v_slot[count] = slot;
      v_zero[count] = zero;
      v_fail[count] = fail;
      v_deg[count] = deg;
      v_syn[count] = syn;
      v_lambda[count] = lambda;
      v_flag[count] = flag;
      v_cnt[count] = cnt;
      for (int k = 0; k < 8; k++) begin
        v_pos[count][k] = p[k];
      end
      count++;
    end
    $fclose(fd);
  endtask

  longint cycle_count = 0;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
  end

  // words handed to the search, per record set
  int     pending [2][$];
  longint pending_time [2][$];
  longint last_locator = -1000;
  int     tight = 0;

  always @(posedge clk) begin
    if (!rst && ik_valid) begin
      pending_time[ik_slot[0]].push_back(cycle_count);
      if (cycle_count - last_locator == WORD_GAP) begin
        tight++;
      end
      last_locator = cycle_count;
    end
  end

  // the inner buffer's side: checks each record and frees it 0 to 2 cycles later
  int checked = 0;
  int errors = 0;
  int flagged = 0;
  int one_cycle = 0;
  int by_count [9];
  int max_latency = 0;

  for (genvar r = 0; r < 2; r++) begin : g_take
    logic was_valid = 1'b0;
    logic free_due = 1'b0;
    int   delay = -1;
    int   since_free = 0;

    always @(negedge clk) begin
      rec_free[r] = free_due;
    end

    always @(posedge clk) begin
      free_due <= 1'b0;
      if (rst) begin
        was_valid <= 1'b0;
        delay <= -1;
        since_free <= 0;
      end else begin
        was_valid <= rec_valid[r];
        if (since_free == 1) begin
          since_free <= 2;
        end else if (since_free == 2) begin
          if (rec_valid[r]) begin
            $display("ERROR: set %0d: record still valid after rec_free", r);
            errors++;
          end
          since_free <= 0;
        end else if (was_valid && !rec_valid[r]) begin
          $display("ERROR: set %0d: record withdrawn before it was freed", r);
          errors++;
        end
        if (rec_valid[r] && !was_valid) begin
          int i;
          longint t;
          if (pending[r].size() == 0) begin
            $display("ERROR: set %0d: record with no word outstanding", r);
            errors++;
          end else begin
            i = pending[r].pop_front();
            t = pending_time[r].pop_front();
            // the record was set one cycle before it is seen here
            if (cycle_count - t - 1 > CYCLES + 8) begin
              $display("ERROR: vector %0d: record after %0d cycles", i, cycle_count - t - 1);
              errors++;
            end
            if (cycle_count - t - 1 > max_latency) begin
              max_latency = int'(cycle_count - t - 1);
            end
            if (rec_slot[3 * r +: 3] != v_slot[i]) begin
              $display("ERROR: vector %0d: slot %0d, expected %0d", i, rec_slot[3 * r +: 3], v_slot[i]);
              errors++;
            end
            if (rec_flag[r] != v_flag[i] || rec_cnt[4 * r +: 4] != v_cnt[i]) begin
              $display("ERROR: vector %0d: flag %0d count %0d, expected flag %0d count %0d", i, rec_flag[r],
                     rec_cnt[4 * r +: 4], v_flag[i], v_cnt[i]);
              errors++;
            end else begin
              for (int k = 0; k < 8; k++) begin
                if (k < v_cnt[i] && rec_pos[88 * r + 11 * k +: 11] != v_pos[i][k]) begin
                  $display("ERROR: vector %0d: position %0d is %0d, expected %0d", i, k,
                         rec_pos[88 * r + 11 * k +: 11], v_pos[i][k]);
                  errors++;
                end
              end
            end
            checked++;
            if (v_flag[i]) begin
              flagged++;
            end else begin
              by_count[v_cnt[i]]++;
              if (v_cnt[i] == 8 && v_pos[i][0] / CHIEN_P == v_pos[i][7] / CHIEN_P) begin
                one_cycle++;
              end
            end
          end
          delay <= int'($urandom_range(0, 2));
        end else if (delay == 0) begin
          free_due <= 1'b1;
          delay <= -1;
          since_free <= 1;
        end else if (delay > 0) begin
          delay <= delay - 1;
        end
      end
    end
  end

  // Inputs change on the falling edge: the units' flops run on gated clocks, which a
  // simulator may update after the rising edge's nonblocking assignments. Each task starts and
  // ends at a falling edge.
  task automatic scramble();
    is_valid = 1'b0;
    is_zero = 1'($urandom);
    is_slot = 3'($urandom);
    is_syn = {$urandom, $urandom, $urandom};
    direct_valid = 1'b0;
    direct_lambda = {$urandom, $urandom, $urandom, $urandom};
    direct_deg = 4'($urandom);
    direct_fail = 1'($urandom);
    direct_slot = 3'($urandom);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      scramble();
    end
  endtask

  // a word's syndromes into the key equation, or its locator straight into the search
  task automatic launch(input int i);
    if (v_kind[i] == 0) begin
      is_valid = 1'b1;
      is_zero = v_zero[i];
      is_slot = v_slot[i];
      is_syn = v_syn[i];
    end else begin
      direct_valid = 1'b1;
      direct_lambda = v_lambda[i];
      direct_deg = v_deg[i];
      direct_fail = v_fail[i];
      direct_slot = v_slot[i];
    end
    if (!v_zero[i]) begin
      pending[v_slot[i][0]].push_back(i);
    end
    idle(1);
  endtask

  task automatic reset_now(input int cycles);
    rst = 1'b1;
    idle(cycles);
    for (int r = 0; r < 2; r++) begin
      pending[r].delete();
      pending_time[r].delete();
    end
    rst = 1'b0;
  endtask

  initial begin
    string path;
    int words;
    int gap;
    int last_set;
    longint last_time;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/inner_vectors.txt";
    end
    read_vectors(path);
    idle(4);
    rst = 1'b0;
    idle(3);
    words = 0;
    last_set = -1;
    last_time = 0;
    for (int i = 0; i < count; i++) begin
      if (v_zero[i]) begin
        launch(i);
        continue;
      end
      if (i > 0 && v_kind[i] != v_kind[i - 1]) begin
        idle(IKES_LATENCY + CYCLES + 12);
        // the first locator after a reset comes in the first cycle after it
        reset_now(3);
      end else if (last_set >= 0) begin
        // The search sees a word every 51 cycles at most; words of one record set are at
        // least two word times apart. A locator from the vectors goes in when the key
        // equation's result would.
        gap = (int'(v_slot[i][0]) == last_set) ? 2 * WORD_GAP : WORD_GAP;
        if (words % 5 == 4) begin
          gap = gap + int'($urandom_range(0, 30));
        end
        if (last_time + gap > cycle_count) begin
          idle(int'(last_time + gap - cycle_count));
        end
      end
      last_time = cycle_count;
      last_set = int'(v_slot[i][0]);
      launch(i);
      words++;
      // resets in the middle of a search and of the ranking; the syndromes of the next word
      // come in the first cycle after each
      if (words == 150 || words == 151) begin
        idle(IKES_LATENCY + (words == 150 ? 20 : CYCLES + 1));
        reset_now(3);
        last_set = -1;
      end
    end
    idle(IKES_LATENCY + CYCLES + 12);
    for (int r = 0; r < 2; r++) begin
      if (pending[r].size() != 0) begin
        $display("ERROR: set %0d: %0d words without a record", r, pending[r].size());
        errors++;
      end
    end
    if (errors != 0 || checked == 0) begin
      $fatal(1, "FAIL tfec_ichien_tb CHIEN_P=%0d: %0d errors, %0d records checked", CHIEN_P,
             errors, checked);
    end
    $display("PASS tfec_ichien_tb CHIEN_P=%0d: %0d records checked", CHIEN_P, checked);
    $display("  flagged %0d; corrected with 0 to 8 errors: %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             flagged, by_count[0], by_count[1], by_count[2], by_count[3], by_count[4],
             by_count[5], by_count[6], by_count[7], by_count[8]);
    $display("  8 roots in one search cycle: %0d; locators 51 cycles apart: %0d", one_cycle, tight);
    $display("  record valid %0d cycles after the locator at most (limit %0d)", max_latency,
             CYCLES + 8);
    $finish;
  end

endmodule
