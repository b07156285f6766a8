module tfec_ochien_tb;

  localparam int W = 688;
  localparam int MAXCASES = 256;
  localparam int LATENCY_LIMIT = 280;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #465 clk = ~clk;

  logic         ok_valid = 1'b0;
  logic [169:0] ok_psi = '0;
  logic [159:0] ok_omega = '0;
  logic [4:0]   ok_deg = '0;
  logic         ok_fail = 1'b0;
  logic [3:0]   ok_cw = '0;
  logic         ok_blk = 1'b0;
  logic [1:0]   el_valid;
  logic [7:0]   el_cw;
  logic [1:0]   el_blk;
  logic [1:0]   el_flag;
  logic [9:0]   el_cnt;
  logic [319:0] el_pos;
  logic [319:0] el_val;
  logic [1:0]   el_free = '0;

  tfec_ochien dut (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (1'b0),
    .ok_valid (ok_valid),
    .ok_psi   (ok_psi),
    .ok_omega (ok_omega),
    .ok_deg   (ok_deg),
    .ok_fail  (ok_fail),
    .ok_cw    (ok_cw),
    .ok_blk   (ok_blk),
    .el_valid (el_valid),
    .el_cw    (el_cw),
    .el_blk   (el_blk),
    .el_flag  (el_flag),
    .el_cnt   (el_cnt),
    .el_pos   (el_pos),
    .el_val   (el_val),
    .el_free  (el_free)
  );

  logic [W-1:0] vec [MAXCASES];
  int ncases;
  int passed = 0;
  int failed = 0;
  int done_cases = 0;
  longint cycle = 0;
  int max_latency = 0;
  int max_queue = 0;

  // pending case per set
  int     pend_case [2];
  longint pend_start [2];
  bit     pend [2];
  int     free_at [2];
  logic [330:0] seen [2];

  bit rst_edge = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_edge <= rst;
  end

  always @(negedge clk) begin
    if (int'(dut.qcount) > max_queue) begin
      max_queue = int'(dut.qcount);
    end
    if (rst_edge && el_valid != 2'b00) begin
      $display("%0d: el_valid in reset", cycle);
      failed++;
    end
  end

  function automatic bit check_set(int s, int n);
    logic [W-1:0] v;
    bit ok;
    int cnt;
    v = vec[n];
    ok = 1'b1;
    cnt = int'(v[357:353]);
    if (el_cw[4*s +: 4] != v[339:336] || el_blk[s] != v[340]) begin
      $display("case %0d: set %0d holds cw %0d blk %0d, expected cw %0d blk %0d", n, s,
               el_cw[4*s +: 4], el_blk[s], v[339:336], v[340]);
      ok = 1'b0;
    end
    if (el_flag[s] != v[352]) begin
      $display("case %0d: flag %0d, expected %0d", n, el_flag[s], v[352]);
      ok = 1'b0;
    end
    if (int'(el_cnt[5*s +: 5]) != cnt) begin
      $display("case %0d: count %0d, expected %0d", n, el_cnt[5*s +: 5], cnt);
      ok = 1'b0;
    end
    for (int i = 0; i < cnt && i < 16; i++) begin
      if (el_pos[160*s + 10*i +: 10] != v[358 + 10*i +: 10] || el_val[160*s + 10*i +: 10] != v[518 + 10*i +: 10]) begin
        $display("case %0d: entry %0d is j=%0d Y=%03h, expected j=%0d Y=%03h", n, i,
                 el_pos[160*s + 10*i +: 10], el_val[160*s + 10*i +: 10],
                 v[358 + 10*i +: 10], v[518 + 10*i +: 10]);
        ok = 1'b0;
      end
    end
    return ok;
  endfunction

  // monitor: each completed set is checked, then freed after the case's delay.
  // Inputs change on the falling edge, clear of the gated clocks' rising edges.
  always @(negedge clk) begin
    if (!rst) begin
      for (int s = 0; s < 2; s++) begin
        el_free[s] = 1'b0;
        if (el_valid[s] && free_at[s] < 0) begin
          if (!pend[s]) begin
            $display("set %0d valid with no codeword given", s);
            failed++;
          end else begin
            int latency;
            latency = int'(cycle - pend_start[s]);
            if (latency > max_latency) begin
              max_latency = latency;
            end
            if (latency > LATENCY_LIMIT) begin
              $display("case %0d: complete after %0d cycles", pend_case[s], latency);
              failed++;
            end else if (check_set(s, pend_case[s])) begin
              passed++;
            end else begin
              failed++;
            end
            free_at[s] = int'(vec[pend_case[s]][687:678]);
            seen[s] = {el_cw[4*s +: 4], el_blk[s], el_flag[s], el_cnt[5*s +: 5], el_pos[160*s +: 160], el_val[160*s +: 160]};
          end
        end else if (el_valid[s] && free_at[s] == 0) begin
          if (seen[s] != {el_cw[4*s +: 4], el_blk[s], el_flag[s], el_cnt[5*s +: 5], el_pos[160*s +: 160], el_val[160*s +: 160]}) begin
            $display("case %0d: list changed before it was freed: %h / %h", pend_case[s], seen[s][330:320], {el_cw[4*s +: 4], el_blk[s], el_flag[s], el_cnt[5*s +: 5]});
            failed++;
          end
          el_free[s] = 1'b1;
          pend[s] = 1'b0;
          free_at[s] = -1;
          done_cases++;
        end else if (free_at[s] > 0) begin
          free_at[s] = free_at[s] - 1;
        end
      end
    end
  end

  string vfile;

  // one codeword on the ok_* inputs for a cycle
  task automatic drive(int n);
    logic [W-1:0] v;
    int s;
    v = vec[n];
    s = int'(v[336]);
    if (pend[s]) begin
      $display("case %0d: set %0d still held by case %0d", n, s, pend_case[s]);
      failed++;
    end
    ok_valid = 1'b1;
    ok_psi = v[169:0];
    ok_omega = v[329:170];
    ok_deg = v[334:330];
    ok_fail = v[335];
    ok_cw = v[339:336];
    ok_blk = v[340];
    pend[s] = 1'b1;
    pend_case[s] = n;
    pend_start[s] = cycle;
    @(negedge clk);
    ok_valid = 1'b0;
    ok_psi = 'x;
    ok_omega = 'x;
  endtask

  initial begin
    free_at[0] = -1;
    free_at[1] = -1;
    pend[0] = 1'b0;
    pend[1] = 1'b0;
    if (!$value$plusargs("vectors=%s", vfile)) begin
      vfile = "tests/cases/ochien_vectors.hex";
    end
    for (int n = 0; n < MAXCASES; n++) begin
      vec[n] = '1;
    end
    $readmemh(vfile, vec);
    ncases = 0;
    while (ncases < MAXCASES && vec[ncases] !== {W{1'b1}}) begin
      ncases++;
    end
    if (ncases == 0) begin
      $fatal(1, "no vectors read from %s", vfile);
    end

    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    for (int n = 0; n < ncases; n++) begin
      drive(n);
      repeat (int'(vec[n][351:341]) - 1) @(negedge clk);
    end

    fork
      wait (done_cases == ncases);
      repeat (2000) @(negedge clk);
    join_any
    if (done_cases != ncases) begin
      $display("only %0d of %0d codewords completed", done_cases, ncases);
      failed++;
    end

    // reset in mid-search, then a codeword in the first cycle after the reset
    drive(4);
    repeat (100) @(negedge clk);
    rst = 1'b1;
    repeat (4) @(negedge clk);
    pend[0] = 1'b0;
    pend[1] = 1'b0;
    free_at[0] = -1;
    free_at[1] = -1;
    rst = 1'b0;
    drive(5);
    fork
      wait (done_cases == ncases + 1);
      repeat (2000) @(negedge clk);
    join_any
    if (done_cases != ncases + 1) begin
      $display("the codeword after the reset did not complete");
      failed++;
    end
    $display("FIGURE ochien_max_latency %0d", max_latency);
    $display("FIGURE ochien_queue_peak %0d", max_queue);
    $display("ochien: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "ochien bench failed");
    end
    $finish;
  end

endmodule
