// Unit bench of the outer key equation, from tests/cases/outer_okes.txt.
// Each codeword's syndromes and erasure locator arrive up to 2 cycles apart, in either order,
// or the locator 40 to 60 cycles ahead.
// Psi and Omega are compared with the reference up to one common scale; for a codeword that
// the reference decodes, every errata position must be a root of Psi and give its value by
// Forney's formula. A reset in mid-decode and a codeword in the first cycle after it close the run.
`timescale 1ns/1ps
module tfec_okes_tb;

  localparam int MAX_CASES = 4096;
  localparam int LATENCY = 40;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         os_valid = 1'b0;
  logic         os_zero = 1'b0;
  logic [3:0]   os_cw = '0;
  logic         os_blk = 1'b0;
  logic [159:0] os_syn = '0;
  logic         oe_valid = 1'b0;
  logic [169:0] oe_gamma = '0;
  logic [4:0]   oe_cnt = '0;
  logic         oe_over = 1'b0;
  logic         ok_valid;
  logic [169:0] ok_psi;
  logic [159:0] ok_omega;
  logic [4:0]   ok_deg;
  logic         ok_fail;
  logic [3:0]   ok_cw;
  logic         ok_blk;

  always #0.465 clk = ~clk;

  tfec_okes dut (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (1'b0),
    .os_valid (os_valid),
    .os_zero  (os_zero),
    .os_cw    (os_cw),
    .os_blk   (os_blk),
    .os_syn   (os_syn),
    .oe_valid (oe_valid),
    .oe_gamma (oe_gamma),
    .oe_cnt   (oe_cnt),
    .oe_over  (oe_over),
    .ok_valid (ok_valid),
    .ok_psi   (ok_psi),
    .ok_omega (ok_omega),
    .ok_deg   (ok_deg),
    .ok_fail  (ok_fail),
    .ok_cw    (ok_cw),
    .ok_blk   (ok_blk)
  );

  // GF(2^10), x^10 + x^3 + 1
  function automatic logic [9:0] gf_mul(input logic [9:0] a, input logic [9:0] b);
    logic [9:0] p;
    logic [9:0] m;
    p = '0;
    m = b;
    for (int k = 0; k < 10; k++) begin
      if (a[k]) p = p ^ m;
      m = {m[8:0], 1'b0} ^ (m[9] ? 10'h009 : 10'h000);
    end
    return p;
  endfunction

  function automatic logic [9:0] gf_beta(input int power);
    logic [9:0] x;
    x = 10'd1;
    for (int i = 0; i < power % 1023; i++) x = gf_mul(x, 10'd2);
    return x;
  endfunction

  function automatic logic [9:0] poly_eval(input logic [169:0] p, input int terms, input logic [9:0] x);
    logic [9:0] acc;
    acc = '0;
    for (int i = terms - 1; i >= 0; i--) acc = gf_mul(acc, x) ^ p[10*i +: 10];
    return acc;
  endfunction

  // vectors
  int           n_cases;
  logic         v_zero  [MAX_CASES];
  logic [4:0]   v_e     [MAX_CASES];
  logic         v_over  [MAX_CASES];
  logic [159:0] v_syn   [MAX_CASES];
  logic [169:0] v_gamma [MAX_CASES];
  logic [169:0] v_psi   [MAX_CASES];
  logic [159:0] v_omega [MAX_CASES];
  logic [4:0]   v_deg   [MAX_CASES];
  logic         v_fail  [MAX_CASES];
  int           v_count [MAX_CASES];
  logic [19:0]  v_list  [MAX_CASES][16];

  task automatic read_vectors(input string path);
    int fd;
    int code;
    string line;
    int index;
    int zero;
    int e;
    int over;
    int deg;
    int fail;
    int count;
    logic [19:0] entry [16];
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    n_cases = 0;
    while ($fgets(line, fd) > 0) begin
      if (line.substr(0, 1) == "//") continue;
      code = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                     index, zero, e, over, v_syn[n_cases], v_gamma[n_cases], v_psi[n_cases], v_omega[n_cases],
                     deg, fail, count, entry[0], entry[1], entry[2], entry[3], entry[4], entry[5], entry[6],
                     entry[7], entry[8], entry[9], entry[10], entry[11], entry[12], entry[13], entry[14], entry[15]);
      if (code != 27) $fatal(1, "bad vector line %0d (%0d fields)", n_cases, code);
      v_zero[n_cases]  = zero[0];
      v_e[n_cases]     = 5'(e);
      v_over[n_cases]  = over[0];
      v_deg[n_cases]   = 5'(deg);
      v_fail[n_cases]  = fail[0];
      v_count[n_cases] = count;
      for (int i = 0; i < 16; i++) v_list[n_cases][i] = entry[i];
      n_cases++;
    end
    $fclose(fd);
  endtask

  // checker
  int errors = 0;
  int checked = 0;
  int decoded = 0;
  int flagged = 0;
  int worst_latency = 0;
  int expect_queue [$];
  longint os_time [$];
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail_case(input int index, input string what);
    errors++;
    if (errors <= 20) $display("ERROR case %0d: %s", index, what);
  endtask

  task automatic check_output(input int index);
    logic [9:0] pivot;
    logic [9:0] ref_pivot;
    logic [9:0] x;
    logic [9:0] xi;
    logic [9:0] psi_x;
    logic [9:0] omega_x;
    logic [9:0] deriv_x;
    logic [169:0] deriv;
    logic [9:0] value;
    int j;
    checked++;
    if (ok_cw != 4'(index) || ok_blk != 1'((index / 16) % 2)) fail_case(index, "codeword index or block");
    if (ok_fail != v_fail[index]) fail_case(index, $sformatf("ok_fail %0d, expected %0d", ok_fail, v_fail[index]));
    if (ok_deg != v_deg[index]) fail_case(index, $sformatf("ok_deg %0d, expected %0d", ok_deg, v_deg[index]));
    pivot = ok_psi[9:0];
    ref_pivot = v_psi[index][9:0];
    if (pivot == '0) fail_case(index, "Psi_0 is zero");
    for (int i = 0; i < 17; i++) begin
      if (gf_mul(ok_psi[10*i +: 10], ref_pivot) != gf_mul(v_psi[index][10*i +: 10], pivot))
        fail_case(index, $sformatf("Psi_%0d not at the common scale", i));
    end
    for (int i = 0; i < 16; i++) begin
      if (gf_mul(ok_omega[10*i +: 10], ref_pivot) != gf_mul(v_omega[index][10*i +: 10], pivot))
        fail_case(index, $sformatf("Omega_%0d not at the common scale", i));
    end
    if (ok_fail) flagged++;
    if (v_count[index] == 0) return;
    decoded++;
    if (int'(ok_deg) != v_count[index]) fail_case(index, "deg Psi differs from the errata count");
    deriv = '0;
    for (int i = 1; i < 17; i += 2) deriv[10*(i-1) +: 10] = ok_psi[10*i +: 10];
    for (int n = 0; n < v_count[index]; n++) begin
      j = int'(v_list[index][n][9:0]);
      value = v_list[index][n][19:10];
      x = gf_beta(1022 - j);
      xi = gf_beta(j + 1);
      psi_x = poly_eval(ok_psi, 17, xi);
      omega_x = poly_eval({10'd0, ok_omega}, 16, xi);
      deriv_x = poly_eval(deriv, 16, xi);
      if (psi_x != '0) fail_case(index, $sformatf("position %0d is not a root of Psi", j));
      if (gf_mul(x, omega_x) != gf_mul(value, deriv_x))
        fail_case(index, $sformatf("Forney value at position %0d differs from %03x", j, value));
    end
  endtask

  always @(posedge clk) begin
    if (!rst && ok_valid) begin
      if (expect_queue.size() == 0) begin
        fail_case(-1, "ok_valid without a codeword");
      end else begin
        int index;
        longint latency;
        index = expect_queue.pop_front();
        latency = cycle - os_time.pop_front();
        if (latency > worst_latency) worst_latency = int'(latency);
        if (latency > LATENCY) fail_case(index, $sformatf("ok_valid %0d cycles after os_valid", latency));
        check_output(index);
      end
    end
  end

  // a codeword with zero syndromes takes each order in turn, so the discarded locator
  // comes before, with and after the syndromes
  int zero_cases = 0;
  int zero_leads [6] = '{-50, -2, -1, 0, 1, 2};

  // stimulus: the later of the two inputs comes up to 2 cycles after the other, or the
  // erasure locator comes 40 to 60 cycles first, as it does when the erasure unit is done early
  task automatic drive_case(input int index);
    int lead;
    lead = ($urandom_range(3) == 0) ? -40 - $urandom_range(20) : $urandom_range(4) - 2;
    if (v_zero[index]) begin
      lead = zero_leads[zero_cases % 6];
      zero_cases++;
    end
    for (int t = 0; t <= (lead < 0 ? -lead : 2); t++) begin
      @(negedge clk);
      os_valid = 1'b0;
      oe_valid = 1'b0;
      if ((lead >= 0 && t == 0) || (lead < 0 && t == -lead)) begin
        os_valid = 1'b1;
        os_zero  = v_zero[index];
        os_cw    = 4'(index);
        os_blk   = 1'((index / 16) % 2);
        os_syn   = v_syn[index];
        if (!v_zero[index]) begin
          expect_queue.push_back(index);
          os_time.push_back(cycle);
        end
      end
      if ((lead < 0 && t == 0) || (lead >= 0 && t == lead)) begin
        oe_valid = 1'b1;
        oe_gamma = v_gamma[index];
        oe_cnt   = v_e[index];
        oe_over  = v_over[index];
      end
    end
    @(negedge clk);
    os_valid = 1'b0;
    oe_valid = 1'b0;
    os_syn   = 'x;
    oe_gamma = 'x;
  endtask

  string path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) path = "tests/cases/outer_okes.txt";
    read_vectors(path);
    $display("%0d codewords from %s", n_cases, path);
    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (int index = 0; index < n_cases; index++) begin
      drive_case(index);
      repeat (38 + $urandom_range(20)) @(negedge clk);
    end
    repeat (60) @(negedge clk);

    // reset in mid-decode, then a codeword in the first cycle after it
    for (int index = 0; index < n_cases; index++) begin
      if (!v_zero[index] && v_e[index] != 0) begin
        drive_case(index);
        repeat (12) @(negedge clk);
        rst = 1'b1;
        expect_queue.delete();
        os_time.delete();
        repeat (3) @(negedge clk);
        break;
      end
    end
    for (int index = 0; index < n_cases; index++) begin
      if (!v_zero[index] && v_e[index] == 0) begin
        rst      = 1'b0;
        os_valid = 1'b1;
        os_zero  = 1'b0;
        os_cw    = 4'(index);
        os_blk   = 1'((index / 16) % 2);
        os_syn   = v_syn[index];
        oe_valid = 1'b1;
        oe_gamma = v_gamma[index];
        oe_cnt   = v_e[index];
        oe_over  = v_over[index];
        expect_queue.push_back(index);
        os_time.push_back(cycle);
        @(negedge clk);
        os_valid = 1'b0;
        oe_valid = 1'b0;
        break;
      end
    end
    repeat (60) @(negedge clk);

    if (expect_queue.size() != 0) fail_case(-1, $sformatf("%0d codewords without ok_valid", expect_queue.size()));
    $display("FIGURE okes_checked %0d", checked);
    $display("FIGURE okes_decoded %0d", decoded);
    $display("FIGURE okes_flagged %0d", flagged);
    $display("FIGURE okes_worst_latency %0d", worst_latency);
    $display("FIGURE okes_zero_syndromes %0d", zero_cases);
    if (errors == 0 && checked > 0) $display("UNIT PASS tfec_okes");
    else $display("UNIT FAIL tfec_okes: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("UNIT FAIL tfec_okes: timeout");
    $finish;
  end

endmodule
