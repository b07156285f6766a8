// Directed bench of one reset case of release 1.2 on the patched RTL: the reset synchronisers, the
// ring node, the core registers and the degrade unit, connected as in tfec_slice (module
// tfec_ring_stop_dut below); the line is idle, so the front end's outputs are held at their HUNT
// values (not locked, intake closed, no lock loss) and the decoder's statistics at none.
//
// ring_clk stops after one or two edges with rst_n low, before the ring domain has entered reset,
// and starts again after the core domain has left reset ("Trochus-FEC slice: interface", section
// "Cases", third bullet, and its last bullet). core_clk runs throughout.
//
// Each sub-case: CTRL = 1 and DEG_THRESH = 0x1234 are written and read back; rst_n falls while
// ring_clk is low; ring_clk makes 1 or 2 edges and stops; rst_n rises 16 ns after the last edge;
// ring_clk stays stopped 192 ns (206 core cycles) more and starts again with byte 0 of a packet
// (P0) at its first edge. Four sequences for each stop count:
//   abandon  P0 a whole DEG_THRESH write of 0xa5c30bad; 8 bytes 0x3c without frame bit follow
//   read     P0 a read of ID cut at edge 3 by reads of DEG_THRESH, CTRL, SNAP, STATUS and the
//            counter snapshots
//   deg      P0 a CTRL write cut at edge 3 by a DEG_THRESH write of 0x00a5, then read-backs
//   ctrl     P0 a DEG_THRESH write cut at edge 3 by a CTRL write of 1, then read-backs
//
// Checks, each message with its interface section:
//   setup       before the reset: CTRL and DEG_THRESH read back, the core copy (u_deg.thresh)
//               holds 0x1234 and the core sees the port enabled (port_en)
//   core-up     while ring_clk is stopped: the core domain has left reset (core_rst low) and core
//               up (u_regs.rg_core_up) stays low, the port disabled (port_en, alarm_lol low)
//   ring-reset  the ring reset (ring_rst) is high at restart edge 2, at edge 1 only after two
//               edges, and low from edge 3
//   clear       after edge 2: CTRL (u_ring.rg_port_en), SNAP (u_ring.snap_busy, done_seen, the
//               request toggle) and DEG_THRESH (u_ring.rg_deg_thresh, its load toggle) are 0
//   first-pass  ring_out is low after edges 1 and 2; the byte sampled at edge 3 is the first to pass
//   no-response P0 is not served: no frame bit leaves the node for it, and its later bytes pass
//               unchanged
//   no-effect   P0's DEG_THRESH write has no effect (register and copy 0, DEG_THRESH reads 0)
//   served      the packet whose byte 0 is sampled at edge 3 is served (done set, data)
//   read-zero   CTRL, SNAP, DEG_THRESH and the counter snapshots read 0 until written
//   status      STATUS reads the core's state ({u_deg.rg_degrade, u_regs.rg_status})
//   deg-load    a DEG_THRESH write in the packet at edge 3 loads the core copy (u_deg.thresh)
//               within 4.65 ns of the edge that samples byte 5, and reads back
//   port-en     a CTRL write in the packet at edge 3 enables the port in the core (port_en,
//               alarm_lol with no lock, STATUS bit 1) and reads back
//   copy-zero   the core copy is 0 while ring_clk is stopped and after the restart until written
//   no-x        ring_out is never unknown. Verilator is two-state, so this check cannot fail
//               under it; the run script instead runs the bench with every flop started at 0 and
//               at a random value, and the exact checks of ring_out above must hold in both
// Prints "UNIT PASS" only when every check passed; otherwise "UNIT FAIL" and exits non-zero.
`timescale 1ns/1ps
module tfec_ring_stop_tb;

  localparam logic [7:0]  A_ID     = 8'h00;
  localparam logic [7:0]  A_CTRL   = 8'h01;
  localparam logic [7:0]  A_SNAP   = 8'h02;
  localparam logic [7:0]  A_STATUS = 8'h03;
  localparam logic [7:0]  A_DEG    = 8'h04;
  localparam logic [7:0]  A_COUNT  = 8'h10;
  localparam logic [31:0] ID_VALUE = 32'h5446_4543;
  localparam logic [7:0]  RD0      = 8'h00;  // byte 0 of a read served by this node
  localparam logic [7:0]  WR0      = 8'h40;  // byte 0 of a write served by this node
  // 930 ps core clock; 6.4 ns ring clock, its edges on a grid at least 2 ps off every core edge
  localparam real CORE_HALF = 0.465;
  localparam real RING_HALF = 3.2;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [7:0]  ring_in_data = 8'h00;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        alarm_lol;
  logic        alarm_uncorr;

  always #(CORE_HALF) core_clk = ~core_clk;

  tfec_ring_stop_dut dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .alarm_lol     (alarm_lol),
    .alarm_uncorr  (alarm_uncorr)
  );

  // ---------------------------------------------------------------------------
  // check bookkeeping
  string check_ids [14] = '{"setup", "core-up", "ring-reset", "clear", "first-pass", "no-response",
                            "no-effect", "served", "read-zero", "status", "deg-load", "port-en",
                            "copy-zero", "no-x"};
  int    n_pass [string];
  int    n_fail [string];
  int    errors = 0;
  string sub;

  initial foreach (check_ids[i]) begin
    n_pass[check_ids[i]] = 0;
    n_fail[check_ids[i]] = 0;
  end

  // one evaluation of a check; a failure prints the check, the sub-case, what was expected and
  // seen, and the interface section that states it
  task automatic check(input string id, input bit ok, input string what, input string section);
    if (!n_pass.exists(id)) $fatal(1, "bench: unknown check %s", id);
    if (ok) begin
      n_pass[id]++;
    end else begin
      n_fail[id]++;
      errors++;
      $display("ERROR: [%s] %s: %s (interface, section \"%s\")", id, sub, what, section);
    end
  endtask

  // ---------------------------------------------------------------------------
  // ring clock and bytes, driven from one thread. The thread always stands at a falling edge
  // of ring_clk (or where one would be while the clock is stopped); each step presents a byte,
  // makes one rising edge 3.2 ns later and reads ring_out 3.2 ns after it.
  int  redge = -1;        // edges since the restart; -1 outside the restart sequences
  bit  rst_at [int];      // ring_rst sampled at restart edge N
  logic [8:0] out_at [int];  // {frame, data} after restart edge N

  task automatic ring_step(input logic frame, input logic [7:0] data, output logic [8:0] out);
    ring_in_frame = frame;
    ring_in_data  = data;
    #(RING_HALF);
    if (redge >= 0) begin
      redge++;
      rst_at[redge] = dut.ring_rst;
    end
    ring_clk = 1'b1;
    #(RING_HALF);
    out = {ring_out_frame, ring_out_data};
    check("no-x", !$isunknown(out),
          $sformatf("ring_out %b after a ring_clk edge", out), "Reset");
    if (redge >= 0) out_at[redge] = out;
    ring_clk = 1'b0;
  endtask

  task automatic ring_idle(input int n);
    logic [8:0] out;
    for (int i = 0; i < n; i++) ring_step(1'b0, 8'h00, out);
  endtask

  // a whole packet of six bytes from this step on; returns byte 0 and bytes 2 to 5 as they left
  task automatic packet(input logic [7:0] b0, input logic [7:0] addr, input logic [31:0] data,
                        output logic [8:0] b0_out, output logic [31:0] back, output bit framing_ok);
    logic [7:0] bytes [6];
    logic [8:0] out [6];
    bytes = '{b0, addr, data[31:24], data[23:16], data[15:8], data[7:0]};
    for (int i = 0; i < 6; i++) ring_step(i == 0, bytes[i], out[i]);
    b0_out = out[0];
    back = {out[2][7:0], out[3][7:0], out[4][7:0], out[5][7:0]};
    framing_ok = (out[1] == {1'b0, addr}) && !out[2][8] && !out[3][8] && !out[4][8] && !out[5][8];
  endtask

  task automatic reg_read(input string id, input logic [7:0] addr, input logic [31:0] expect_value,
                          input string what, input string section);
    logic [8:0]  b0;
    logic [31:0] back;
    bit          framing_ok;
    packet(RD0, addr, 32'h0000_0000, b0, back, framing_ok);
    check("served", b0 == {1'b1, 8'h80} && framing_ok,
          $sformatf("read of %h: byte 0 left as %b, expected frame with 80 (served)", addr, b0), "Packet");
    check(id, back == expect_value,
          $sformatf("%s: register %h reads %h, expected %h", what, addr, back, expect_value), section);
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] value);
    logic [8:0]  b0;
    logic [31:0] back;
    bit          framing_ok;
    packet(WR0, addr, value, b0, back, framing_ok);
    check("served", b0 == {1'b1, 8'hc0} && framing_ok && back == value,
          $sformatf("write of %h: byte 0 left as %b, data %h, expected frame with c0 and data %h",
                    addr, b0, back, value), "Packet");
  endtask

  // ---------------------------------------------------------------------------
  // the core domain while ring_clk is stopped; core_up_watch enables it
  bit core_up_watch = 1'b0;
  bit core_left_reset;
  int core_up_high_cycles;
  int copy_nonzero_cycles;

  always @(posedge core_clk) begin
    if (core_up_watch) begin
      if (!dut.core_rst) begin
        core_left_reset <= 1'b1;
        if (dut.u_regs.rg_core_up || dut.port_en || alarm_lol) core_up_high_cycles <= core_up_high_cycles + 1;
      end
      if (dut.u_deg.thresh != 16'd0) copy_nonzero_cycles <= copy_nonzero_cycles + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // ring_clk with rst_n low for one or two edges, stopped, and started again after the core domain
  // has left reset; leaves the thread before restart edge 1 with redge at 0
  task automatic stop_case(input int n_edges);
    // before the reset: CTRL = 1 and DEG_THRESH = 0x1234, read back and taken by the core
    reg_write(A_CTRL, 32'h1);
    reg_write(A_DEG, 32'h0000_1234);
    ring_idle(2);
    reg_read("setup", A_CTRL, 32'h1, "before the reset", "Registers");
    reg_read("setup", A_DEG, 32'h0000_1234, "before the reset", "Registers");
    check("setup", dut.u_deg.thresh == 16'h1234 && dut.port_en,
          $sformatf("before the reset: core copy u_deg.thresh %h, core port_en %b, expected 1234 and 1",
                    dut.u_deg.thresh, dut.port_en), "Threshold copy");

    // rst_n falls 3.2 ns before a ring edge; ring_clk makes n_edges edges and stops
    rst_n = 1'b0;
    ring_idle(n_edges);
    check("ring-reset", dut.ring_rst == (n_edges == 2),
          $sformatf("ring_rst %b after %0d edges with rst_n low, expected %b (reset synchroniser partly taken)",
                    dut.ring_rst, n_edges, n_edges == 2), "Cases");

    // stopped: rst_n rises 12.8 ns after the last falling edge; the clock stays stopped 192 ns more
    core_left_reset     = 1'b0;
    core_up_high_cycles = 0;
    copy_nonzero_cycles = 0;
    core_up_watch       = 1'b1;
    #(4 * RING_HALF);
    rst_n = 1'b1;
    #(60 * RING_HALF);
    core_up_watch = 1'b0;
    check("core-up", core_left_reset && core_up_high_cycles == 0,
          $sformatf("ring_clk stopped: core domain left reset %b, cycles with core up, port_en or alarm_lol high %0d, expected 1 and 0",
                    core_left_reset, core_up_high_cycles), "Cases");
    check("copy-zero", copy_nonzero_cycles == 0,
          $sformatf("ring_clk stopped: %0d core cycles with the copy u_deg.thresh not 0, expected 0",
                    copy_nonzero_cycles), "One domain in reset");
    rst_at.delete();
    out_at.delete();
    redge = 0;
  endtask

  // checks of edges 1 to 3 after the restart, made once edge 3 has been taken
  task automatic check_restart(input int n_edges);
    for (int k = 1; k <= 3; k++)
      $display("trace: %s: restart edge %0d: ring_rst %b, ring_out after it %b_%h", sub, k, rst_at[k],
               out_at[k][8], out_at[k][7:0]);
    check("ring-reset", rst_at[1] == (n_edges == 2) && rst_at[2] && !rst_at[3],
          $sformatf("ring_rst at restart edges 1, 2, 3: %b %b %b, expected %b 1 0",
                    rst_at[1], rst_at[2], rst_at[3], n_edges == 2), "Cases");
    check("first-pass", out_at[1] == 9'd0,
          $sformatf("ring_out_frame %b ring_out_data %h after restart edge 1, expected 0 00: the byte sampled at edge 1 passed",
                    out_at[1][8], out_at[1][7:0]), "Cases");
    check("first-pass", out_at[2] == 9'd0,
          $sformatf("ring_out_frame %b ring_out_data %h after restart edge 2, expected 0 00: the byte sampled at edge 2 passed",
                    out_at[2][8], out_at[2][7:0]), "Cases");
  endtask

  // the clears of edge 2, read in the ring node right after that edge
  task automatic check_clear();
    check("clear", dut.u_ring.rg_port_en == 1'b0 && dut.u_ring.snap_busy == 1'b0 && dut.u_ring.done_seen == 1'b0
                   && dut.u_ring.rg_snap_tgl == 1'b0,
          $sformatf("after restart edge 2: CTRL u_ring.rg_port_en %b, SNAP u_ring.snap_busy %b done_seen %b rg_snap_tgl %b, expected 0",
                    dut.u_ring.rg_port_en, dut.u_ring.snap_busy, dut.u_ring.done_seen, dut.u_ring.rg_snap_tgl), "Cases");
    check("clear", dut.u_ring.rg_deg_thresh == 16'd0 && dut.u_ring.rg_deg_tgl == 1'b0,
          $sformatf("after restart edge 2: DEG_THRESH u_ring.rg_deg_thresh %h, load toggle %b, expected 0000 and 0",
                    dut.u_ring.rg_deg_thresh, dut.u_ring.rg_deg_tgl), "Cases");
  endtask

  // restart edges 1 and 2: byte 0 and byte 1 of P0; returns before edge 3
  task automatic restart_p0(input int n_edges, input logic [7:0] b0, input logic [7:0] addr);
    logic [8:0] out;
    ring_step(1'b1, b0, out);
    ring_step(1'b0, addr, out);
    check_clear();
  endtask

  // one idle ring cycle after a packet, with the core copy and the core's port enable read
  // 4.7 ns after the edge that sampled byte 5 (1.5 ns into the cycle)
  logic [15:0] copy_peek;
  logic        port_en_peek;

  task automatic peek_after_byte5();
    fork
      begin
        #(1.5);
        copy_peek    = dut.u_deg.thresh;
        port_en_peek = dut.port_en;
      end
      ring_idle(1);
    join
  endtask

  // the core's state as STATUS shows it
  function automatic logic [31:0] core_status();
    return {27'd0, dut.u_deg.rg_degrade, dut.u_regs.rg_status};
  endfunction

  // ---------------------------------------------------------------------------
  // the four sequences

  // P0 a whole DEG_THRESH write from edge 1; bytes 2 to 5 at edges 3 to 6, then idle
  task automatic seq_abandon(input int n_edges);
    logic [8:0] out;
    logic [7:0] data [4] = '{8'ha5, 8'hc3, 8'h0b, 8'had};
    bit passed_unchanged = 1'b1;
    bit frame_left = 1'b0;
    stop_case(n_edges);
    restart_p0(n_edges, WR0, A_DEG);
    for (int i = 0; i < 4; i++) begin
      ring_step(1'b0, data[i], out);
      if (out != {1'b0, data[i]}) passed_unchanged = 1'b0;
    end
    for (int i = 0; i < 8; i++) begin
      ring_step(1'b0, 8'h3c, out);
      if (out != {1'b0, 8'h3c}) passed_unchanged = 1'b0;
    end
    check_restart(n_edges);
    for (int k = 1; k <= redge; k++) if (out_at[k][8]) frame_left = 1'b1;
    check("no-response", !frame_left,
          "P0 (byte 0 at restart edge 1): a frame bit left the node for it (a response)", "Cases");
    check("no-response", passed_unchanged,
          "P0 (byte 0 at restart edge 1): its bytes 2 to 5 or the idle bytes after it did not pass unchanged",
          "No transfer in reset");
    check("no-effect", dut.u_ring.rg_deg_thresh == 16'd0 && dut.u_deg.thresh == 16'd0,
          $sformatf("P0, a DEG_THRESH write of 0bad at restart edge 1: register %h, core copy %h, expected 0 (no effect)",
                    dut.u_ring.rg_deg_thresh, dut.u_deg.thresh), "Cases");
    redge = -1;
    reg_read("no-effect", A_DEG, 32'h0, "after P0, a DEG_THRESH write at restart edge 1", "Cases");
    reg_read("read-zero", A_CTRL, 32'h0, "after the restart, not written", "Cases");
    check("copy-zero", dut.u_deg.thresh == 16'd0,
          $sformatf("after the restart, not written: core copy u_deg.thresh %h, expected 0", dut.u_deg.thresh),
          "One domain in reset");
  endtask

  // P0 a read of ID cut at edge 3 by reads; the first at edge 3
  task automatic seq_read(input int n_edges);
    logic [31:0] status;
    stop_case(n_edges);
    restart_p0(n_edges, RD0, A_ID);
    reg_read("read-zero", A_DEG, 32'h0, "in the packet at restart edge 3", "Cases");
    check_restart(n_edges);
    check("served", out_at[3] == {1'b1, 8'h80},
          $sformatf("packet at restart edge 3: byte 0 left as %b, expected frame with 80 (served)", out_at[3]), "Cases");
    redge = -1;
    reg_read("read-zero", A_CTRL, 32'h0, "after the restart, not written", "Cases");
    reg_read("read-zero", A_SNAP, 32'h0, "after the restart, not written", "Cases");
    status = core_status();
    reg_read("status", A_STATUS, status, "STATUS against the core's state", "Cases");
    for (int i = 0; i < 6; i++)
      reg_read("read-zero", A_COUNT + 8'(i), 32'h0, "counter snapshot after the restart", "Cases");
    reg_read("read-zero", A_DEG, 32'h0, "after the restart, not written", "Cases");
    check("copy-zero", dut.u_deg.thresh == 16'd0,
          $sformatf("after the restart, not written: core copy u_deg.thresh %h, expected 0", dut.u_deg.thresh),
          "One domain in reset");
  endtask

  // P0 a CTRL write cut at edge 3 by a DEG_THRESH write of 0x00a5; byte 5 at edge 8
  task automatic seq_deg(input int n_edges);
    stop_case(n_edges);
    restart_p0(n_edges, WR0, A_CTRL);
    reg_write(A_DEG, 32'h0000_00a5);
    check_restart(n_edges);
    check("served", out_at[3] == {1'b1, 8'hc0},
          $sformatf("packet at restart edge 3: byte 0 left as %b, expected frame with c0 (served)", out_at[3]), "Cases");
    // the thread stands 3.2 ns after edge 8, which sampled byte 5: the copy is loaded 4.65 ns after it
    peek_after_byte5();
    check("deg-load", copy_peek == 16'h00a5,
          $sformatf("DEG_THRESH write in the packet at restart edge 3: core copy u_deg.thresh %h 4.7 ns after byte 5, expected 00a5",
                    copy_peek), "Threshold copy");
    redge = -1;
    reg_read("deg-load", A_DEG, 32'h0000_00a5, "DEG_THRESH written in the packet at restart edge 3", "Cases");
    reg_read("read-zero", A_CTRL, 32'h0, "after the restart, not written", "Cases");
    reg_read("read-zero", A_SNAP, 32'h0, "after the restart, not written", "Cases");
    check("deg-load", dut.u_deg.thresh == 16'h00a5,
          $sformatf("core copy u_deg.thresh %h after the read-backs, expected 00a5", dut.u_deg.thresh), "Threshold copy");
  endtask

  // P0 a DEG_THRESH write cut at edge 3 by a CTRL write of 1; byte 5 at edge 8
  task automatic seq_ctrl(input int n_edges);
    stop_case(n_edges);
    restart_p0(n_edges, WR0, A_DEG);
    reg_write(A_CTRL, 32'h1);
    check_restart(n_edges);
    check("served", out_at[3] == {1'b1, 8'hc0},
          $sformatf("packet at restart edge 3: byte 0 left as %b, expected frame with c0 (served)", out_at[3]), "Cases");
    // the core sees a CTRL write 3 to 5 core edges (4.65 ns) after the edge that sampled byte 5
    peek_after_byte5();
    check("port-en", port_en_peek,
          "CTRL write of 1 in the packet at restart edge 3: core port_en low 4.7 ns after byte 5", "Degrade indication");
    check("port-en", alarm_lol,
          "CTRL write of 1 in the packet at restart edge 3: alarm_lol low with the port enabled and no lock", "Ports");
    redge = -1;
    reg_read("port-en", A_CTRL, 32'h1, "CTRL written in the packet at restart edge 3", "Cases");
    reg_read("status", A_STATUS, core_status(), "STATUS against the core's state", "Cases");
    reg_read("port-en", A_STATUS, 32'h2, "STATUS with the port enabled and no lock (bit 1, alarm_lol)", "Registers");
    reg_read("read-zero", A_DEG, 32'h0, "after the restart, DEG_THRESH not written (P0 cut)", "Cases");
    check("copy-zero", dut.u_deg.thresh == 16'd0,
          $sformatf("after the restart, not written: core copy u_deg.thresh %h, expected 0", dut.u_deg.thresh),
          "One domain in reset");
  endtask

  // ---------------------------------------------------------------------------
  initial begin
    // ring edges 2 ps off the core grid: the thread starts 1.372 ns in
    #(1.372);
    // power-up reset with both clocks running
    rst_n = 1'b0;
    ring_idle(6);
    rst_n = 1'b1;
    ring_idle(8);
    for (int n = 1; n <= 2; n++) begin
      string stop;
      stop = (n == 1) ? "stop after 1 edge" : "stop after 2 edges";
      sub = {stop, ", abandon"};
      seq_abandon(n);
      sub = {stop, ", read"};
      seq_read(n);
      sub = {stop, ", deg"};
      seq_deg(n);
      sub = {stop, ", ctrl"};
      seq_ctrl(n);
    end
    foreach (check_ids[i])
      if (check_ids[i] == "no-x")
        $display("check %s: %0d pass, %0d fail (two-state simulator: it cannot fail here)", check_ids[i],
                 n_pass[check_ids[i]], n_fail[check_ids[i]]);
      else
        $display("check %s: %0d pass, %0d fail", check_ids[i], n_pass[check_ids[i]], n_fail[check_ids[i]]);
    foreach (check_ids[i])
      if (n_pass[check_ids[i]] + n_fail[check_ids[i]] == 0) begin
        $display("ERROR: [%s] never evaluated", check_ids[i]);
        errors++;
      end
    if (errors == 0) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
      $fatal(1, "ring stop bench failed");
    end
  end

  initial begin
    #100000;
    $display("ERROR: watchdog at 100 us");
    $display("UNIT FAIL: watchdog");
    $fatal(1, "ring stop bench watchdog");
  end

endmodule

// The units of tfec_slice that hold this case, with the connections of tfec_slice (release 1.2):
// u_rst_core, u_rst_ring, u_regs, u_ring and u_deg. scan_en and scan_mode are 0; the front end
// and the decoders are left out with their outputs at the values of an idle line.
module tfec_ring_stop_dut (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_frame,
  output logic [7:0] ring_out_data,
  output logic       ring_out_frame,
  output logic       alarm_lol,
  output logic       alarm_uncorr
);

  logic scan_en;
  logic scan_mode;

  assign scan_en   = 1'b0;
  assign scan_mode = 1'b0;

  logic core_rst;
  logic ring_rst;

  tfec_rstsync u_rst_core (
    .clk       (core_clk),
    .rst_n_i   (rst_n),
    .scan_mode (scan_mode),
    .rst_o     (core_rst)
  );

  tfec_rstsync u_rst_ring (
    .clk       (ring_clk),
    .rst_n_i   (rst_n),
    .scan_mode (scan_mode),
    .rst_o     (ring_rst)
  );

  // front end (u_front) with an idle line: HUNT, intake closed
  logic port_en;
  logic intake_en;
  logic fe_locked;
  logic fe_lock_loss;

  assign intake_en    = 1'b0;
  assign fe_locked    = 1'b0;
  assign fe_lock_loss = 1'b0;

  // inner buffer and output unit with no block: no statistics
  logic        ib_stat_valid;
  logic        ib_stat_flag;
  logic [3:0]  ib_stat_cnt;
  logic [6:0]  ib_flag_word;
  logic        out_stat_valid;
  logic        out_stat_flag;
  logic [4:0]  out_stat_cnt;
  logic        out_blk_done;
  logic        out_blk_uncorr;

  assign ib_stat_valid  = 1'b0;
  assign ib_stat_flag   = 1'b0;
  assign ib_stat_cnt    = 4'd0;
  assign ib_flag_word   = 7'd0;
  assign out_stat_valid = 1'b0;
  assign out_stat_flag  = 1'b0;
  assign out_stat_cnt   = 5'd0;
  assign out_blk_done   = 1'b0;
  assign out_blk_uncorr = 1'b0;

  logic         rg_port_en;
  logic         rg_snap_tgl;
  logic         rg_ring_ack;
  logic         rg_core_up;
  logic         rg_snap_done_tgl;
  logic [3:0]   rg_status;
  logic [191:0] rg_shadow;
  logic [15:0]  rg_deg_thresh;
  logic         rg_deg_tgl;
  logic         rg_degrade;

  tfec_regs u_regs (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .rg_port_en       (rg_port_en),
    .rg_snap_tgl      (rg_snap_tgl),
    .rg_ring_ack      (rg_ring_ack),
    .rg_core_up       (rg_core_up),
    .rg_snap_done_tgl (rg_snap_done_tgl),
    .rg_status        (rg_status),
    .rg_shadow        (rg_shadow),
    .port_en          (port_en),
    .locked           (fe_locked),
    .intake_en        (intake_en),
    .lock_loss        (fe_lock_loss),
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

  tfec_ring u_ring (
    .clk              (ring_clk),
    .rst              (ring_rst),
    .scan_en          (scan_en),
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame),
    .rg_port_en       (rg_port_en),
    .rg_snap_tgl      (rg_snap_tgl),
    .rg_ring_ack      (rg_ring_ack),
    .rg_core_up       (rg_core_up),
    .rg_snap_done_tgl (rg_snap_done_tgl),
    .rg_status        (rg_status),
    .rg_shadow        (rg_shadow),
    .rg_deg_thresh    (rg_deg_thresh),
    .rg_deg_tgl       (rg_deg_tgl),
    .rg_degrade       (rg_degrade)
  );

  tfec_degrade u_deg (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .rg_deg_thresh (rg_deg_thresh),
    .rg_deg_tgl    (rg_deg_tgl),
    .rg_degrade    (rg_degrade),
    .core_up       (rg_core_up),
    .port_en       (port_en),
    .ib_stat_valid (ib_stat_valid),
    .ib_stat_flag  (ib_stat_flag),
    .ib_stat_cnt   (ib_stat_cnt),
    .ib_stat_word  (ib_flag_word)
  );

endmodule
