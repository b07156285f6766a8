// Unit bench of the outer erasure unit, from tests/cases/outer_oera.txt (16 codewords a block,
// one flag pattern a block). A codeword's 256 beats take up to 260 cycles and codewords follow
// 0 to 10 cycles apart. Each codeword must give one oe_valid, no later than 2 cycles after its
// last beat, with the expected count, overflow and Gamma. A reset in mid-scan and a codeword
// in the first cycle after it close the run.
`timescale 1ns/1ps
module tfec_oera_tb;

  localparam int MAX_LINES = 4096;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         dr_valid = 1'b0;
  logic         dr_first = 1'b0;
  logic [3:0]   dr_cw = '0;
  logic [83:0]  dr_flags = '0;
  logic         oe_valid;
  logic [169:0] oe_gamma;
  logic [4:0]   oe_cnt;
  logic         oe_over;

  always #0.465 clk = ~clk;

  tfec_oera dut (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (1'b0),
    .dr_valid (dr_valid),
    .dr_first (dr_first),
    .dr_cw    (dr_cw),
    .dr_flags (dr_flags),
    .oe_valid (oe_valid),
    .oe_gamma (oe_gamma),
    .oe_cnt   (oe_cnt),
    .oe_over  (oe_over)
  );

  // vectors
  int           n_lines;
  logic [83:0]  v_flags [MAX_LINES];
  logic [3:0]   v_cw    [MAX_LINES];
  logic [4:0]   v_cnt   [MAX_LINES];
  logic         v_over  [MAX_LINES];
  logic [169:0] v_gamma [MAX_LINES];

  task automatic read_vectors(input string path);
    int fd;
    int code;
    string line;
    int cw;
    int cnt;
    int over;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    n_lines = 0;
    while ($fgets(line, fd) > 0) begin
      if (line.substr(0, 1) == "//") continue;
      code = $sscanf(line, "%h %h %h %h %h", v_flags[n_lines], cw, cnt, over, v_gamma[n_lines]);
      if (code != 5) $fatal(1, "bad vector line %0d", n_lines);
      v_cw[n_lines]   = 4'(cw);
      v_cnt[n_lines]  = 5'(cnt);
      v_over[n_lines] = over[0];
      n_lines++;
    end
    $fclose(fd);
    if (n_lines % 16 != 0) $fatal(1, "%0d lines: not whole blocks", n_lines);
  endtask

  // checker: codeword n is the n-th first beat driven
  int errors = 0;
  int checked = 0;
  int erased = 0;
  int overflowed = 0;
  int worst_from_first = 0;
  int head = 0;
  int tail = 0;
  int      seq_index [MAX_LINES + 8];
  longint  seq_first [MAX_LINES + 8];
  longint  seq_last  [MAX_LINES + 8];
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail_line(input int index, input string what);
    errors++;
    if (errors <= 20) $display("ERROR line %0d: %s", index, what);
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      if (oe_valid) begin
        if (head == tail) begin
          fail_line(-1, "oe_valid without a codeword");
        end else begin
          int index;
          index = seq_index[head];
          if (int'(cycle - seq_first[head]) > worst_from_first) worst_from_first = int'(cycle - seq_first[head]);
          if (cycle > seq_last[head] + 2) fail_line(index, "oe_valid later than the last beat plus 2 cycles");
          head++;
          checked++;
          if (oe_cnt != v_cnt[index]) fail_line(index, $sformatf("oe_cnt %0d, expected %0d", oe_cnt, v_cnt[index]));
          if (oe_over != v_over[index]) fail_line(index, $sformatf("oe_over %0d, expected %0d", oe_over, v_over[index]));
          if (oe_gamma != v_gamma[index]) fail_line(index, "Gamma differs");
          if (v_cnt[index] != 0) erased++;
          if (v_over[index]) overflowed++;
        end
      end else if (head != tail && cycle > seq_last[head] + 2) begin
        fail_line(seq_index[head], "no oe_valid by the last beat plus 2 cycles");
        head++;
      end
    end
  end

  // one codeword: 256 beats with up to 4 idle cycles among them
  task automatic drive_codeword(input int index);
    int gaps;
    gaps = $urandom_range(4);
    for (int b = 0; b < 256; b++) begin
      if (b > 0 && gaps > 0 && $urandom_range(63) == 0) begin
        dr_valid = 1'b0;
        dr_first = 1'b0;
        gaps--;
        @(negedge clk);
      end
      dr_valid = 1'b1;
      dr_first = (b == 0);
      dr_cw    = v_cw[index];
      if (b == 0) begin
        if (v_cw[index] == 4'd0) dr_flags = v_flags[index];
        seq_index[tail] = index;
        seq_first[tail] = cycle;
        seq_last[tail]  = 64'(2**40);
        tail++;
      end
      if (b == 255) seq_last[tail - 1] = cycle;
      @(negedge clk);
    end
    dr_valid = 1'b0;
    dr_first = 1'b0;
  endtask

  string path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) path = "tests/cases/outer_oera.txt";
    read_vectors(path);
    $display("%0d codewords from %s", n_lines, path);
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    for (int index = 0; index < n_lines; index++) begin
      drive_codeword(index);
      repeat ($urandom_range(3) == 0 ? 0 : $urandom_range(10)) @(negedge clk);
    end
    repeat (10) @(negedge clk);

    // reset in mid-scan, then a codeword in the first cycle after it
    for (int index = 0; index < n_lines; index++) begin
      if (v_cnt[index] != 0) begin
        dr_valid = 1'b1;
        dr_first = 1'b1;
        dr_cw    = v_cw[index];
        dr_flags = v_flags[index];
        @(negedge clk);
        dr_first = 1'b0;
        repeat (30) @(negedge clk);
        dr_valid = 1'b0;
        rst = 1'b1;
        repeat (3) @(negedge clk);
        rst = 1'b0;
        drive_codeword(index);
        break;
      end
    end
    repeat (10) @(negedge clk);

    if (head != tail) fail_line(-1, $sformatf("%0d codewords without oe_valid", tail - head));
    $display("FIGURE oera_checked %0d", checked);
    $display("FIGURE oera_with_erasures %0d", erased);
    $display("FIGURE oera_over %0d", overflowed);
    $display("FIGURE oera_worst_from_first_beat %0d", worst_from_first);
    if (errors == 0 && checked == n_lines + 1) $display("UNIT PASS tfec_oera");
    else $display("UNIT FAIL tfec_oera: %0d errors, %0d of %0d codewords checked", errors, checked, n_lines + 1);
    $finish;
  end

  initial begin
    #2000000;
    $display("UNIT FAIL tfec_oera: timeout");
    $finish;
  end

endmodule
