// Unit bench of the ring node and the core registers (tfec_ring with tfec_regs).
// Checks the one-cycle pass-through, hop-count forwarding, the done bit, register
// reads and writes, snapshot-and-clear of the counters, saturation-free counting,
// a request while busy, and a core reset alone. Prints "UNIT PASS" or "UNIT FAIL".
`timescale 1ns/1ps
module tfec_ring_tb;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst;
  logic         ring_rst;
  logic [7:0]   rin;
  logic         rin_frame;
  logic [7:0]   rout;
  logic         rout_frame;
  logic         rg_port_en;
  logic         rg_snap_tgl;
  logic         rg_ring_ack;
  logic         rg_core_up;
  logic         rg_snap_done_tgl;
  logic [3:0]   rg_status;
  logic [191:0] rg_shadow;
  logic         port_en;
  logic         locked;
  logic         intake_en;
  logic         lock_loss;
  logic         ib_stat_valid;
  logic         ib_stat_flag;
  logic [3:0]   ib_stat_cnt;
  logic         out_stat_valid;
  logic         out_stat_flag;
  logic [4:0]   out_stat_cnt;
  logic         out_blk_done;
  logic         out_blk_uncorr;
  logic         alarm_lol;
  logic         alarm_uncorr;
  int           errors = 0;

  always #0.465 core_clk = ~core_clk;
  always #3.2 ring_clk = ~ring_clk;

  tfec_ring u_ring (
    .clk              (ring_clk),
    .rst              (ring_rst),
    .scan_en          (1'b0),
    .ring_in_data     (rin),
    .ring_in_frame    (rin_frame),
    .ring_out_data    (rout),
    .ring_out_frame   (rout_frame),
    .rg_port_en       (rg_port_en),
    .rg_snap_tgl      (rg_snap_tgl),
    .rg_ring_ack      (rg_ring_ack),
    .rg_core_up       (rg_core_up),
    .rg_snap_done_tgl (rg_snap_done_tgl),
    .rg_status        (rg_status),
    .rg_shadow        (rg_shadow)
  );

  tfec_regs u_regs (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (1'b0),
    .rg_port_en       (rg_port_en),
    .rg_snap_tgl      (rg_snap_tgl),
    .rg_ring_ack      (rg_ring_ack),
    .rg_core_up       (rg_core_up),
    .rg_snap_done_tgl (rg_snap_done_tgl),
    .rg_status        (rg_status),
    .rg_shadow        (rg_shadow),
    .port_en          (port_en),
    .locked           (locked),
    .intake_en        (intake_en),
    .lock_loss        (lock_loss),
    .ib_stat_valid    (ib_stat_valid),
    .ib_stat_flag     (ib_stat_flag),
    .ib_stat_cnt      (ib_stat_cnt),
    .out_stat_valid   (out_stat_valid),
    .out_stat_flag    (out_stat_flag),
    .out_stat_cnt     (out_stat_cnt),
    .out_blk_done     (out_blk_done),
    .out_blk_uncorr   (out_blk_uncorr),
    .alarm_lol        (alarm_lol),
    .alarm_uncorr     (alarm_uncorr)
  );

  // Output monitor: every byte must appear one ring cycle later.
  logic [8:0] sent [$];
  logic [7:0] got  [6];

  // Sends one packet and captures the six bytes that come out.
  task automatic packet(input logic [7:0] b0, input logic [7:0] b1, input logic [31:0] data,
                        output logic [31:0] back, output logic [7:0] b0_out);
    logic [7:0] bytes [6];
    bytes[0] = b0;
    bytes[1] = b1;
    bytes[2] = data[31:24];
    bytes[3] = data[23:16];
    bytes[4] = data[15:8];
    bytes[5] = data[7:0];
    for (int i = 0; i < 7; i++) begin
      @(negedge ring_clk);
      if (i < 6) begin
        rin       = bytes[i];
        rin_frame = (i == 0);
      end else begin
        rin       = 8'h00;
        rin_frame = 1'b0;
      end
      if (i > 0) begin
        got[i-1] = rout;
        if (rout_frame != (i == 1)) begin
          $display("ERROR: frame bit of byte %0d is %b", i - 1, rout_frame);
          errors++;
        end
      end
    end
    back   = {got[2], got[3], got[4], got[5]};
    b0_out = got[0];
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] back;
    logic [7:0]  b0;
    packet({2'b01, 6'd0}, addr, value, back, b0);
    if (b0 != 8'hc0) begin
      $display("ERROR: write byte 0 out %h, expected c0", b0);
      errors++;
    end
    if (back != value) begin
      $display("ERROR: write data changed to %h", back);
      errors++;
    end
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] value);
    logic [7:0] b0;
    packet({2'b00, 6'd0}, addr, 32'hdead_beef, value, b0);
    if (b0 != 8'h80) begin
      $display("ERROR: read byte 0 out %h, expected 80", b0);
      errors++;
    end
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] got_value;
    reg_read(addr, got_value);
    if (got_value != value) begin
      $display("ERROR: register %h reads %h, expected %h", addr, got_value, value);
      errors++;
    end
  endtask

  task automatic core_events(input int n_ib, input int cnt);
    for (int i = 0; i < n_ib; i++) begin
      @(negedge core_clk);
      ib_stat_valid  = 1'b1;
      ib_stat_flag   = 1'b0;
      ib_stat_cnt    = cnt[3:0];
      out_stat_valid = 1'b1;
      out_stat_flag  = (i % 2 == 1);
      out_stat_cnt   = 5'd3;
      out_blk_done   = (i == 0);
      out_blk_uncorr = 1'b1;
      lock_loss      = (i == 1);
      @(negedge core_clk);
      ib_stat_valid  = 1'b1;
      ib_stat_flag   = 1'b1;
      out_stat_valid = 1'b0;
      out_blk_done   = 1'b0;
      lock_loss      = 1'b0;
      @(negedge core_clk);
      ib_stat_valid  = 1'b0;
    end
  endtask

  task automatic snapshot();
    logic [31:0] v;
    reg_write(8'h02, 32'h1);
    v = 32'h1;
    for (int i = 0; i < 20 && v[0]; i++) begin
      reg_read(8'h02, v);
    end
    if (v[0]) begin
      $display("ERROR: snapshot stays busy");
      errors++;
    end
  endtask

  initial begin
    logic [31:0] back;
    logic [7:0]  b0;
    rin            = 8'h00;
    rin_frame      = 1'b0;
    locked         = 1'b0;
    intake_en      = 1'b0;
    lock_loss      = 1'b0;
    ib_stat_valid  = 1'b0;
    ib_stat_flag   = 1'b0;
    ib_stat_cnt    = 4'd0;
    out_stat_valid = 1'b0;
    out_stat_flag  = 1'b0;
    out_stat_cnt   = 5'd0;
    out_blk_done   = 1'b0;
    out_blk_uncorr = 1'b0;
    core_rst       = 1'b1;
    ring_rst       = 1'b1;
    repeat (4) @(posedge ring_clk);
    core_rst = 1'b0;
    ring_rst = 1'b0;
    repeat (2) @(posedge ring_clk);

    // Pass-through of a packet for another node: hop count less one, done unchanged.
    packet({2'b00, 6'd5}, 8'h00, 32'h1234_5678, back, b0);
    if (b0 != {2'b00, 6'd4} || back != 32'h1234_5678) begin
      $display("ERROR: forwarded packet %h %h", b0, back);
      errors++;
    end
    packet({2'b10, 6'd0}, 8'h00, 32'h0bad_cafe, back, b0);
    if (b0 != 8'h80 || back != 32'h0bad_cafe) begin
      $display("ERROR: done packet changed %h %h", b0, back);
      errors++;
    end

    expect_read(8'h00, 32'h5446_4543);
    expect_read(8'h01, 32'h0);
    expect_read(8'h77, 32'h0);
    reg_write(8'h01, 32'h1);
    expect_read(8'h01, 32'h1);
    repeat (4) @(posedge core_clk);
    if (!port_en) begin
      $display("ERROR: port_en not synchronised to the core");
      errors++;
    end
    repeat (4) @(posedge core_clk);
    if (!alarm_lol) begin
      $display("ERROR: alarm_lol low with the port enabled and no lock");
      errors++;
    end
    reg_write(8'h00, 32'hffff_ffff);
    expect_read(8'h00, 32'h5446_4543);
    locked = 1'b1;
    intake_en = 1'b1;
    repeat (4) @(posedge ring_clk);
    expect_read(8'h03, 32'h9);

    // Counted events, then a snapshot.
    core_events(4, 5);
    repeat (4) @(posedge core_clk);
    snapshot();
    expect_read(8'h10, 32'd20);
    expect_read(8'h11, 32'd4);
    expect_read(8'h12, 32'd6);
    expect_read(8'h13, 32'd2);
    expect_read(8'h14, 32'd1);
    expect_read(8'h15, 32'd1);
    if (!alarm_uncorr) begin
      $display("ERROR: alarm_uncorr low after a block with an uncorrectable codeword");
      errors++;
    end
    // A second snapshot with no events reads zeros: the counters were cleared.
    snapshot();
    expect_read(8'h10, 32'd0);
    expect_read(8'h14, 32'd0);
    // Port disable clears alarm_uncorr.
    reg_write(8'h01, 32'h0);
    repeat (8) @(posedge core_clk);
    if (alarm_uncorr || alarm_lol) begin
      $display("ERROR: alarms high with the port disabled");
      errors++;
    end

    // a core reset alone, with ring_clk running: the ring clears CTRL and SNAP, and the port
    // stays disabled after the core reset until the port is enabled again
    reg_write(8'h01, 32'h1);
    locked = 1'b0;
    repeat (8) @(posedge core_clk);
    if (!port_en) begin
      $display("ERROR: port_en low before the core reset");
      errors++;
    end
    @(negedge core_clk);
    core_rst = 1'b1;
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    core_rst = 1'b0;
    repeat (4) @(posedge ring_clk);
    expect_read(8'h01, 32'h0);
    expect_read(8'h02, 32'h0);
    if (port_en || alarm_lol) begin
      $display("ERROR: port enabled after a core reset alone");
      errors++;
    end
    reg_write(8'h01, 32'h1);
    repeat (4) @(posedge core_clk);
    if (!port_en) begin
      $display("ERROR: port_en not synchronised to the core after a core reset");
      errors++;
    end
    snapshot();
    expect_read(8'h10, 32'd0);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
