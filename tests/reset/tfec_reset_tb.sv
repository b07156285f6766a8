`timescale 1ns/1ps

module tfec_reset_tb;

  localparam real CORE_PERIOD = 0.93;
  localparam real RING_PERIOD = 6.4;
  // first ring_clk rise, unrelated to core_clk
  localparam real RING_PHASE = 1.37;
  // rst_n falls at 2.21 ns and rises at 72.24 ns, at least 0.1 ns from any clock edge
  localparam real RESET_FALL = 2.21;
  // 8 ring_clk cycles take 51.2 ns
  localparam real RESET_LOW = 70.03;
  localparam int MIN_RESET_EDGES = 8;
  localparam int RUN_CYCLES = 2000;
  // one line_sob in 1024 beats on average
  localparam int SOB_ODDS = 1024;
  // the reset synchronisers take two edges; the third sets the output flops
  localparam int KNOWN_EDGE = 3;

`ifdef RESET_RING_STOPPED
  // ring_clk stopped through and after the reset (design review DR-19): ring_clk never toggles,
  // so every ring flop holds its power-up state. A four-state run cannot hold a flop at "unknown
  // but constant", so the ring's acknowledgement flop (u_ring.rg_ring_ack, the echo) is held at
  // a known value for the whole run and every other flop starts at X. The include file, written
  // by tools/reset_sim.sh, declares:
  //   ECHO_VALUE       the value held at the flop's Q (0 or 1)
  //   echo_q           the flop's Q as the design sees it, checked against ECHO_VALUE
  //   PORT_EN_BY_NAME  1 where the port enable is found by name, then port_en_probe is that net
  //   PORT_EN_NAME     the port enable's path, or what is checked in its place
  // and forces the flop's output from time 0.
`include "reset_ring_stopped.svh"
`endif

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [39:0] line_data;
  logic        line_valid = 1'b1;
  logic        line_sob = 1'b0;
  logic [39:0] client_data;
  logic        client_valid;
  logic        client_sob;
  logic        client_uncorr;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        alarm_lol;
  logic        alarm_uncorr;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  tfec_slice dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .line_data      (line_data),
    .line_valid     (line_valid),
    .line_sob       (line_sob),
    .client_data    (client_data),
    .client_valid   (client_valid),
    .client_sob     (client_sob),
    .client_uncorr  (client_uncorr),
    .ring_clk       (ring_clk),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .alarm_lol      (alarm_lol),
    .alarm_uncorr   (alarm_uncorr),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

`ifndef RESET_RING_STOPPED
  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end
`endif

  // inputs change on the falling edge of their clock, through reset and after
  initial begin
    line_data = {$urandom, $urandom};
    ring_in_data = 8'($urandom);
  end

  always @(negedge core_clk) begin
    line_data <= {$urandom, $urandom};
    line_sob <= ($urandom_range(SOB_ODDS - 1) == 0);
  end

  always @(negedge ring_clk) begin
    ring_in_data <= 8'($urandom);
  end

  // rising edges while rst_n is low, and since it fell or rose
  int  core_low = 0;
  int  ring_low = 0;
  int  core_since_fall = 0;
  int  core_since_rise = 0;
  int  ring_since_fall = 0;
  int  ring_since_rise = 0;
  int  ring_changes = 0;
  bit  fell = 1'b0;
  bit  rose = 1'b0;
  int  sobs = 0;

  always @(posedge core_clk) begin
    if (fell) core_since_fall++;
    if (rose) core_since_rise++;
    if (fell && !rose) core_low++;
    if (line_sob) sobs++;
  end

  always @(posedge ring_clk) begin
    if (fell) ring_since_fall++;
    if (rose) ring_since_rise++;
    if (fell && !rose) ring_low++;
  end

  always @(ring_clk) ring_changes++;

  // windows: checked in reset, and after it in each clock's own domain
  wire in_reset_window = (core_since_fall >= KNOWN_EDGE);
  wire core_window = (core_since_rise >= KNOWN_EDGE);
  wire ring_window = (ring_since_rise >= KNOWN_EDGE);

  // checks on each falling edge of the output's clock and on each change
`ifndef RESET_RING_STOPPED
  localparam int NSIG = 7;
  localparam string NAMES [NSIG] = '{"client_valid", "client_sob", "client_uncorr", "alarm_uncorr",
                                     "alarm_lol", "ring_out_frame", "ring_out_data"};
  localparam int WIDTHS [NSIG] = '{1, 1, 1, 1, 1, 1, 8};
`else
  // the ring outputs (5, 6) are not checked: their clock never runs
  localparam int NSIG = 8;
  localparam string NAMES [NSIG] = '{"client_valid", "client_sob", "client_uncorr", "alarm_uncorr",
                                     "alarm_lol", "ring_out_frame", "ring_out_data", "port_en"};
  localparam int WIDTHS [NSIG] = '{1, 1, 1, 1, 1, 1, 8, 1};
`endif
  int unknown [NSIG] = '{default: 0};
  int samples = 0;

  function automatic void check(int index, logic [7:0] value);
    string bits;
    samples++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        bits = "";
        for (int b = WIDTHS[index] - 1; b >= 0; b--) bits = {bits, $sformatf("%b", value[b])};
        $display("unknown: %s = %s at %0.3f ns", NAMES[index], bits, $realtime);
      end
      unknown[index]++;
    end
  endfunction

  always @(negedge core_clk or client_valid) if (in_reset_window) check(0, {7'd0, client_valid});
  always @(negedge core_clk or client_sob) if (in_reset_window) check(1, {7'd0, client_sob});
  always @(negedge core_clk or client_uncorr) if (in_reset_window) check(2, {7'd0, client_uncorr});
  always @(negedge core_clk or alarm_uncorr) if (in_reset_window) check(3, {7'd0, alarm_uncorr});
`ifndef RESET_RING_STOPPED
  always @(negedge core_clk or alarm_lol) if (core_window) check(4, {7'd0, alarm_lol});
  always @(negedge ring_clk or ring_out_frame) if (ring_window) check(5, {7'd0, ring_out_frame});
  always @(negedge ring_clk or ring_out_data) if (ring_window) check(6, ring_out_data);

  // the design's assertions wait until the reset has reached both domains' flops
  initial begin
    $assertoff(0, dut);
    wait ((core_since_fall >= KNOWN_EDGE) && (ring_since_fall >= KNOWN_EDGE));
    $asserton(0, dut);
  end
`else
  // alarm_lol and the port enable are checked from the third core edge after rst_n falls, as the
  // client outputs are: the core reset sets them in reset and nothing in the ring resets them
  always @(negedge core_clk or alarm_lol) if (in_reset_window) check(4, {7'd0, alarm_lol});
  if (PORT_EN_BY_NAME) begin : g_port_en
    always @(negedge core_clk or port_en_probe) if (in_reset_window) check(7, {7'd0, port_en_probe});
  end

  // the echo holds its value on each core edge, from time 0 to the end
  int echo_wrong = 0;
  int echo_samples = 0;
  always @(negedge core_clk) begin
    echo_samples++;
    if (echo_q !== ECHO_VALUE) begin
      if (echo_wrong == 0) $display("echo: %b, %b held, at %0.3f ns", echo_q, ECHO_VALUE, $realtime);
      echo_wrong++;
    end
  end

  // the core domain's assertions start once the reset has reached the core's flops; the ring's
  // never sample, as their clock never runs
  initial begin
    $assertoff(0, dut);
    wait (core_since_fall >= KNOWN_EDGE);
    $asserton(0, dut);
  end
`endif

  // reset, run and verdict
  int failures;
  string failed;

  initial begin
    #(RESET_FALL);
    rst_n = 1'b0;
    fell = 1'b1;
    #(RESET_LOW);
    rst_n = 1'b1;
    rose = 1'b1;
    repeat (RUN_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 4.0);
    check(0, {7'd0, client_valid});
    check(1, {7'd0, client_sob});
    check(2, {7'd0, client_uncorr});
    check(3, {7'd0, alarm_uncorr});
    check(4, {7'd0, alarm_lol});
`ifndef RESET_RING_STOPPED
    check(5, {7'd0, ring_out_frame});
    check(6, ring_out_data);
`else
    if (PORT_EN_BY_NAME) check(7, {7'd0, port_en_probe});
`endif

    failures = 0;
    failed = "";
    for (int i = 0; i < NSIG; i++) begin
      if (unknown[i] != 0) begin
        failures += unknown[i];
        failed = {failed, " ", NAMES[i]};
      end
    end
`ifdef RESET_RING_STOPPED
    $display("reset check: %s, ring_clk stopped (%0d changes), echo %0d (%0d of %0d core samples differ), port enable %s, reset %0d core cycles, run %0d core cycles, %0d line_sob, %0d samples, %0d unknown%s",
             (failures == 0 && echo_wrong == 0 && echo_samples > RUN_CYCLES && core_low >= MIN_RESET_EDGES && ring_changes == 0) ? "PASS" : "FAIL",
             ring_changes, ECHO_VALUE, echo_wrong, echo_samples, PORT_EN_NAME, core_low, core_since_rise, sobs, samples, failures, failed);
    if (core_low < MIN_RESET_EDGES) begin
      $error("rst_n low for %0d core cycles, %0d needed", core_low, MIN_RESET_EDGES);
    end
    if (ring_changes != 0) begin
      $error("ring_clk changed %0d times, none allowed", ring_changes);
    end
    if (echo_wrong != 0 || echo_samples <= RUN_CYCLES) begin
      $error("echo not held at %0d: %0d of %0d samples differ", ECHO_VALUE, echo_wrong, echo_samples);
    end
    if (failures != 0) begin
      $error("unknown control outputs:%s", failed);
    end
`else
    $display("reset check: %s, reset %0d core and %0d ring cycles, run %0d core and %0d ring cycles, %0d line_sob, %0d samples, %0d unknown%s",
             (failures == 0 && core_low >= MIN_RESET_EDGES && ring_low >= MIN_RESET_EDGES) ? "PASS" : "FAIL",
             core_low, ring_low, core_since_rise, ring_since_rise, sobs, samples, failures, failed);
    if (core_low < MIN_RESET_EDGES || ring_low < MIN_RESET_EDGES) begin
      $error("rst_n low for %0d core and %0d ring cycles, %0d of each needed", core_low, ring_low, MIN_RESET_EDGES);
    end
    if (failures != 0) begin
      $error("unknown control outputs:%s", failed);
    end
`endif
    $finish;
  end

endmodule
