`timescale 1ps / 1ps

module tfec_ikes_tb;

  localparam int LATENCY = 17;
  localparam int MAX_VECTORS = 2048;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        scan_en = 1'b0;
  logic        is_valid = 1'b0;
  logic        is_zero = 1'b0;
  logic [2:0]  is_slot = '0;
  logic [87:0] is_syn = '0;
  logic        ik_valid;
  logic [98:0] ik_lambda;
  logic [3:0]  ik_deg;
  logic        ik_fail;
  logic [2:0]  ik_slot;

  always #465 clk = ~clk;

  tfec_ikes u_dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .is_valid  (is_valid),
    .is_zero   (is_zero),
    .is_slot   (is_slot),
    .is_syn    (is_syn),
    .ik_valid  (ik_valid),
    .ik_lambda (ik_lambda),
    .ik_deg    (ik_deg),
    .ik_fail   (ik_fail),
    .ik_slot   (ik_slot)
  );

  function automatic logic [10:0] gf_mul(input logic [10:0] a, input logic [10:0] b);
    logic [10:0] acc;
    logic [10:0] x;
    acc = '0;
    x = a;
    for (int k = 0; k < 11; k++) begin
      if (b[k]) begin
        acc = acc ^ x;
      end
      x = {x[9:0], 1'b0} ^ (x[10] ? 11'h005 : 11'h000);
    end
    return acc;
  endfunction

  // vectors
  int          count;
  logic [3:0]  v_kind [MAX_VECTORS];
  logic [2:0]  v_slot [MAX_VECTORS];
  logic        v_zero [MAX_VECTORS];
  logic        v_fail [MAX_VECTORS];
  logic [3:0]  v_deg [MAX_VECTORS];
  logic [87:0] v_syn [MAX_VECTORS];
  logic [98:0] v_lambda [MAX_VECTORS];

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
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    count = 0;
    while ($fgets(text, fd) != 0) begin
      if (text.len() == 0 || text[0] == "#") begin
        continue;
      end
      got = $sscanf(text, "%h %h %h %h %h %h %h %h %h", kind, slot, zero, fail, deg, syn, lambda,
                    flag, cnt);
      if (got != 9) begin
        $fatal(1, "bad vector line: %s", text);
      end
      v_kind[count] = kind;
      v_slot[count] = slot;
      v_zero[count] = zero;
      v_fail[count] = fail;
      v_deg[count] = deg;
      v_syn[count] = syn;
      v_lambda[count] = lambda;
      count++;
    end
    $fclose(fd);
  endtask

  // expected results, in order
  int expect_index [$];
  longint expect_time [$];
  longint cycle_count = 0;
  int checked = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
  end

  always @(posedge clk) begin
    if (!rst && ik_valid) begin
      int i;
      longint t;
      if (expect_index.size() == 0) begin
        $display("ERROR: ik_valid with no word outstanding");
        errors++;
      end else begin
        i = expect_index.pop_front();
        t = expect_time.pop_front();
        if (cycle_count - t != LATENCY) begin
          $display("ERROR: vector %0d: latency %0d, expected %0d", i, cycle_count - t, LATENCY);
          errors++;
        end
        if (ik_slot != v_slot[i]) begin
          $display("ERROR: vector %0d: slot %0d, expected %0d", i, ik_slot, v_slot[i]);
          errors++;
        end
        if (ik_fail != v_fail[i]) begin
          $display("ERROR: vector %0d: fail %0d, expected %0d", i, ik_fail, v_fail[i]);
          errors++;
        end else if (!ik_fail) begin
          if (ik_deg != v_deg[i]) begin
            $display("ERROR: vector %0d: deg %0d, expected %0d", i, ik_deg, v_deg[i]);
            errors++;
          end
          if (ik_lambda[10:0] == 11'd0) begin
            $display("ERROR: vector %0d: lambda_0 is zero", i);
            errors++;
          end
          // same locator up to a nonzero scale: lambda_j * ref_0 == ref_j * lambda_0
          for (int j = 0; j < 9; j++) begin
            if (gf_mul(ik_lambda[11 * j +: 11], v_lambda[i][10:0])
                != gf_mul(v_lambda[i][11 * j +: 11], ik_lambda[10:0])) begin
              $display("ERROR: vector %0d: lambda_%0d = %h not in proportion", i, j,
                     ik_lambda[11 * j +: 11]);
              errors++;
            end
          end
        end
        checked++;
      end
    end
  end

  // Inputs change on the falling edge: the unit's flops run on gated clocks, which a
  // simulator may update after the rising edge's nonblocking assignments. Each task starts and
  // ends at a falling edge.
  task automatic scramble();
    is_valid = 1'b0;
    is_zero = 1'($urandom);
    is_slot = 3'($urandom);
    is_syn = {$urandom, $urandom, $urandom};
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      scramble();
    end
  endtask

  task automatic launch(input int i);
    is_valid = 1'b1;
    is_zero = v_zero[i];
    is_slot = v_slot[i];
    is_syn = v_syn[i];
    if (!v_zero[i]) begin
      expect_index.push_back(i);
      expect_time.push_back(cycle_count);
    end
    idle(1);
  endtask

  initial begin
    string path;
    int words;
    int gap;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/inner_vectors.txt";
    end
    read_vectors(path);
    idle(4);
    rst = 1'b0;
    idle(3);
    words = 0;
    for (int i = 0; i < count; i++) begin
      if (v_kind[i] != 0) begin
        continue;
      end
      launch(i);
      words++;
      // reset in the middle of a word; the next word comes in the first cycle after it
      if (words == 100) begin
        idle(5);
        rst = 1'b1;
        idle(3);
        if (!v_zero[i]) begin
          expect_index.pop_back();
          expect_time.pop_back();
        end
        rst = 1'b0;
        continue;
      end
      // back to back every third word, otherwise a random gap
      gap = (words % 3 == 0) ? LATENCY - 1 : LATENCY - 1 + int'($urandom_range(0, 40));
      idle(gap);
    end
    idle(LATENCY + 4);
    if (expect_index.size() != 0) begin
      $display("ERROR: %0d words without a result", expect_index.size());
      errors++;
    end
    if (errors != 0 || checked == 0) begin
      $fatal(1, "FAIL tfec_ikes_tb: %0d errors, %0d words checked", errors, checked);
    end
    $display("PASS tfec_ikes_tb: %0d words checked, latency %0d cycles", checked, LATENCY);
    $finish;
  end

endmodule
