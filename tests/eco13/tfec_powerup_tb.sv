// Directed bench of the power-up case of release 1.3 (design review DR-19): power-up with ring_clk
// not running. The reset synchronisers, the ring node, the core registers and the degrade unit are
// connected as in tfec_slice (module tfec_powerup_dut below). The front end is left out: LOCKED is
// held 0, so that a port enable shows as alarm_lol, and the intake is closed. The front end's
// lock-loss event is driven as one-cycle pulses, 29 core cycles apart, from the third core cycle
// after the core reset until the snapshot request is sent, so that counter LOCK_LOSS holds a count;
// the core counts the event whatever LOCKED shows. The decoders' statistics are held at none.
//
// One run is one power-up, chosen by three plusargs.
//   +state=N (0 to 15): the ring's flops that take no reset while ring_clk does not run start as
//     N = {echo, CTRL, SNAP, DEG}:
//       echo  u_ring.rg_ring_ack, the handshake's acknowledgement
//       CTRL  u_ring.port_en_q
//       SNAP  u_ring.rg_snap_tgl, the snapshot request toggle, with u_ring.snap_busy equal to it
//       DEG   u_ring.rg_deg_tgl, the DEG_THRESH load toggle; u_ring.rg_deg_thresh holds 0x5a3c
//     Every other flop starts at 0 or at a random value, as the run script sets Verilator's
//     initialisation (+verilator+rand+reset+0 or +2).
//     The named flops are put into their state by a force and a release at time 0, before any
//     clock edge. A release of a variable keeps the forced value until the next assignment; check
//     "state" confirms it in every run. Verilator 5.046 (the one on PATH) keeps it.
//   +start=KEY: when ring_clk starts, on a 6.4 ns grid whose edges lie at least 2 ps off every
//     core_clk edge. rst_n is low from time 0 and rises at 100 ns; the core reset falls at the
//     core_clk edge at 101.835 ns (the second after it), and 102.765 ns is the core's first edge
//     out of reset.
//       both      both clocks run from power-up: 15 ring_clk edges with rst_n low
//       in-reset  ring_clk starts while rst_n is low: 6 edges with rst_n low
//       soon      ring_clk starts 5.1 ns (5.5 core cycles) after the core leaves reset
//       late      ring_clk starts 2001.9 ns after the core leaves reset
//       soon-s1, late-s1  as soon and late, with the ring's reset synchroniser (u_rst_ring.u_sync)
//                 and core up synchroniser (u_ring.u_sync_core_up) started at 1 in both stages:
//                 the ring is out of reset and sees core up high, so its first clear is at the
//                 third edge, the latest that the interface allows
//   +first=KEY: the packet whose byte 0 is sampled at the third ring_clk edge after the start
//     (after rst_n rises for both and in-reset), the first that the node serves:
//       rd-ctrl, rd-snap, rd-deg   a read of CTRL, SNAP or DEG_THRESH
//       wr-ctrl, wr-snap, wr-deg   a write of CTRL = 1, SNAP = 1 or DEG_THRESH = 0x00a5
//     Idle bytes (no frame bit, 0x00) come before it; packets follow back to back: reads of SNAP
//     and the counter snapshots, CTRL, DEG_THRESH and STATUS, then the writes of CTRL = 1,
//     DEG_THRESH = 0x00a5 and SNAP = 1 not yet made, each followed by its read-backs.
//
// Checks, each message with the interface section that states the behaviour:
//   setup        the core domain enters and leaves reset, and ring_clk starts as the start key says
//   state        the named flops hold their start state at 0.1 ns, before any edge
//   core-up      while ring_clk has not run since the core left reset, core up (u_regs.rg_core_up)
//                stays low; it rises after ring_clk has started
//   port-off     port enable (u_regs.port_en), alarm_lol and alarm_uncorr stay low from the core's
//                reset until the CTRL write lands (the edge that samples its byte 5); alarm_uncorr
//                stays low throughout (no block is delivered)
//   snap-ignored no snapshot is taken from the core's reset until the SNAP write lands: the done
//                toggle (u_regs.rg_snap_done_tgl) stays 0 and the shadows keep their reset value 0
//   copy-zero    the core's DEG_THRESH copy (u_deg.thresh) stays 0 from the core's reset until the
//                DEG_THRESH write lands
//   clear        after the edge that samples byte 0 of the first packet: CTRL (u_ring.port_en_q),
//                SNAP (u_ring.snap_busy, done_seen, rg_snap_tgl) and DEG_THRESH (u_ring.rg_deg_thresh,
//                rg_deg_tgl) are 0
//   handshake    core up rises within 5.58 ns of the edge that samples byte 0 of the first packet
//                (e3); at the edge that samples its byte 5 the ring is out of reset and its
//                synchroniser shows core up high, so a write in that packet takes effect
//   read-zero    CTRL, SNAP, DEG_THRESH and the counter snapshots read 0 until written, from the
//                first packet on
//   served       every packet is served: byte 0 leaves with done set, the data of a write passes
//   status       STATUS reads the core's state ({u_deg.rg_degrade, u_regs.rg_status})
//   port-en      a CTRL write of 1 enables the port in the core within 4.7 ns of the edge that
//                samples byte 5 (port_en), alarm_lol rises with LOCKED low, CTRL reads 1 and
//                STATUS reads 0x2
//   deg-load     a DEG_THRESH write loads the core copy within 4.7 ns of the edge that samples
//                byte 5, and reads back
//   snapshot     a SNAP write completes: SNAP reads busy (0x1) until done and done (0x2) within
//                three reads, the core's done toggle has changed once, LOCK_LOSS reads the pulses
//                driven since the core's reset and the other snapshots read 0
//   no-x         ring_out is never unknown. Verilator is two-state, so this check cannot fail
//                under it; the run script runs the bench with every flop started at 0 and at a
//                random value instead
// Prints "UNIT PASS" only when every check passed; otherwise "UNIT FAIL" and exits non-zero.
`timescale 1ns/1ps
module tfec_powerup_tb;

  localparam logic [7:0]  A_ID     = 8'h00;
  localparam logic [7:0]  A_CTRL   = 8'h01;
  localparam logic [7:0]  A_SNAP   = 8'h02;
  localparam logic [7:0]  A_STATUS = 8'h03;
  localparam logic [7:0]  A_DEG    = 8'h04;
  localparam logic [7:0]  A_COUNT  = 8'h10;
  localparam logic [7:0]  RD0      = 8'h00;  // byte 0 of a read served by this node
  localparam logic [7:0]  WR0      = 8'h40;  // byte 0 of a write served by this node
  localparam logic [15:0] DEG_PU   = 16'h5a3c;  // DEG_THRESH at power-up
  localparam logic [15:0] DEG_WR   = 16'h00a5;  // DEG_THRESH written
  // 930 ps core clock; 6.4 ns ring clock
  localparam real CORE_HALF = 0.465;
  localparam real RING_HALF = 3.2;
  // rst_n rises at 100 ns; ring step k makes its edge at 4.572 + 6.4 k ns, the first with rst_n
  // high at step 15 (100.572 ns)
  localparam real RST_RISE  = 100.0;
  localparam int  K_RST     = 15;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [7:0]  ring_in_data = 8'h00;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        alarm_lol;
  logic        alarm_uncorr;
  logic        fe_lock_loss = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #(RST_RISE);
    rst_n = 1'b1;
  end

  tfec_powerup_dut dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .alarm_lol     (alarm_lol),
    .alarm_uncorr  (alarm_uncorr),
    .fe_lock_loss  (fe_lock_loss)
  );

  // ---------------------------------------------------------------------------
  // the run's power-up, from the plusargs
  int    state;
  string start;
  string first;
  bit    pu_echo, pu_ctrl, pu_snap, pu_deg;
  bit    sync_one;      // the ring's synchronisers start at 1
  int    k_start;       // ring step of the first ring_clk edge
  int    k_first;       // ring step of the edge that samples byte 0 of the first packet
  bit    after_core;    // ring_clk starts after the core has left reset
  string sub;

  initial begin : power_up
    if (!$value$plusargs("state=%d", state)) state = -1;
    if (!$value$plusargs("start=%s", start)) start = "";
    if (!$value$plusargs("first=%s", first)) first = "";
    if (state < 0 || state > 15) $fatal(1, "bench: +state=0..15 missing or out of range");
    case (start)
      "both":     k_start = 0;
      "in-reset": k_start = K_RST - 6;
      "soon", "soon-s1": k_start = K_RST + 1;
      "late", "late-s1": k_start = 328;
      default:    $fatal(1, "bench: +start=%s unknown", start);
    endcase
    case (first)
      "rd-ctrl", "rd-snap", "rd-deg", "wr-ctrl", "wr-snap", "wr-deg": ;
      default: $fatal(1, "bench: +first=%s unknown", first);
    endcase
    sync_one   = (start == "soon-s1" || start == "late-s1");
    after_core = (k_start > K_RST);
    k_first    = ((k_start > K_RST) ? k_start : K_RST) + 2;
    {pu_echo, pu_ctrl, pu_snap, pu_deg} = 4'(state);
    sub = $sformatf("start %s, echo %0d ctrl %0d snap %0d deg %0d, first %s", start, pu_echo, pu_ctrl,
                    pu_snap, pu_deg, first);
    // force and release at time 0: each variable keeps its value until the ring's next edge
    force dut.u_ring.rg_ring_ack   = pu_echo;
    force dut.u_ring.port_en_q     = pu_ctrl;
    force dut.u_ring.rg_snap_tgl   = pu_snap;
    force dut.u_ring.snap_busy     = pu_snap;
    force dut.u_ring.rg_deg_tgl    = pu_deg;
    force dut.u_ring.rg_deg_thresh = DEG_PU;
    release dut.u_ring.rg_ring_ack;
    release dut.u_ring.port_en_q;
    release dut.u_ring.rg_snap_tgl;
    release dut.u_ring.snap_busy;
    release dut.u_ring.rg_deg_tgl;
    release dut.u_ring.rg_deg_thresh;
    if (sync_one) begin
      force dut.u_rst_ring.u_sync.meta        = 1'b1;
      force dut.u_rst_ring.u_sync.q           = 1'b1;
      force dut.u_ring.u_sync_core_up.meta    = 1'b1;
      force dut.u_ring.u_sync_core_up.q       = 1'b1;
      release dut.u_rst_ring.u_sync.meta;
      release dut.u_rst_ring.u_sync.q;
      release dut.u_ring.u_sync_core_up.meta;
      release dut.u_ring.u_sync_core_up.q;
    end
  end

  // ---------------------------------------------------------------------------
  // check bookkeeping
  string check_ids [16] = '{"setup", "state", "core-up", "port-off", "snap-ignored", "copy-zero",
                            "clear", "handshake", "read-zero", "served", "status", "port-en",
                            "deg-load", "snapshot", "no-x", "watch"};
  int    n_pass [string];
  int    n_fail [string];
  int    errors = 0;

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
  // the core domain, watched at each core_clk edge from the core's reset on
  bit    core_rst_seen = 1'b0;   // the core reset has been seen high
  bit    core_out = 1'b0;        // the core has left reset
  realtime t_core_out = 0.0;
  realtime t_core_up = -1.0;     // first core edge with core up high after the core's reset
  bit    ring_run = 1'b0;        // ring_clk has made its first edge
  realtime t_ring_start = 0.0;
  bit    ctrl_landed = 1'b0;     // the edge that samples byte 5 of the CTRL write has come
  bit    snap_landed = 1'b0;
  bit    deg_landed = 1'b0;
  int    n_pre = 0;              // core cycles after the core's reset with ring_clk not run
  int    core_up_pre = 0;        // of them with core up high
  int    port_pre = 0;           // of them with port_en, alarm_lol or alarm_uncorr high
  int    snap_pre = 0;           // of them with the done toggle or a shadow not 0
  int    copy_pre = 0;           // of them with the copy not 0
  int    port_post = 0;          // cycles after the start, before the CTRL write lands, port on
  int    snap_post = 0;
  int    copy_post = 0;
  int    uncorr_cycles = 0;      // cycles with alarm_uncorr high after the core's reset
  // lock-loss pulses
  bit    ll_stop = 1'b0;
  int    ll_count = 0;
  int    core_cycle = 0;         // core cycles since the core left reset
  int    core_edge = 0;          // core edges since time 0

  always @(posedge core_clk) begin
    bit port_on;
    bit snap_on;
    bit copy_on;
    // the core reset that rst_n makes: from the third core edge on (the synchroniser's power-up
    // state may hold or drop the reset before that)
    core_edge <= core_edge + 1;
    if (dut.core_rst && core_edge >= 2) core_rst_seen <= 1'b1;
    if (core_rst_seen && !dut.core_rst && !core_out) begin
      core_out   <= 1'b1;
      t_core_out <= $realtime;
    end
    port_on = dut.port_en || alarm_lol || alarm_uncorr;
    snap_on = dut.u_regs.rg_snap_done_tgl || (dut.u_regs.rg_shadow != '0);
    copy_on = dut.u_deg.thresh != 16'd0;
    if (core_out) begin
      core_cycle <= core_cycle + 1;
      if (dut.u_regs.rg_core_up && t_core_up < 0.0) t_core_up <= $realtime;
      if (alarm_uncorr) uncorr_cycles <= uncorr_cycles + 1;
      if (!ring_run) begin
        n_pre <= n_pre + 1;
        if (dut.u_regs.rg_core_up) core_up_pre <= core_up_pre + 1;
        if (port_on) port_pre <= port_pre + 1;
        if (snap_on) snap_pre <= snap_pre + 1;
        if (copy_on) copy_pre <= copy_pre + 1;
      end else begin
        if (port_on && !ctrl_landed) port_post <= port_post + 1;
        if (snap_on && !snap_landed) snap_post <= snap_post + 1;
        if (copy_on && !deg_landed) copy_post <= copy_post + 1;
      end
      // a lock-loss pulse at core cycles 3, 32, 61, ... after the core's reset
      if (!ll_stop && core_cycle % 29 == 3) begin
        fe_lock_loss <= 1'b1;
        ll_count     <= ll_count + 1;
      end else begin
        fe_lock_loss <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // ring clock and bytes, driven from one thread. The thread stands where a falling edge of
  // ring_clk is, or would be while the clock does not run; each step presents a byte, makes one
  // rising edge 3.2 ns later once the start step is reached, and reads ring_out 3.2 ns after it.
  int k_step = 0;

  task automatic ring_step(input logic frame, input logic [7:0] data, output logic [8:0] out);
    ring_in_frame = frame;
    ring_in_data  = data;
    #(RING_HALF);
    if (k_step == k_start) begin
      check_before_start();
      ring_run     = 1'b1;
      t_ring_start = $realtime;
    end
    if (ring_run) ring_clk = 1'b1;
    #(RING_HALF);
    out = {ring_out_frame, ring_out_data};
    if (ring_run)
      check("no-x", !$isunknown(out), $sformatf("ring_out %b after a ring_clk edge", out), "Reset");
    ring_clk = 1'b0;
    k_step++;
  endtask

  task automatic ring_idle(input int n);
    logic [8:0] out;
    for (int i = 0; i < n; i++) ring_step(1'b0, 8'h00, out);
  endtask

  // the core's state until ring_clk starts: checked just before its first edge
  task automatic check_before_start();
    if (!after_core) return;
    check("setup", core_out && n_pre >= 2,
          $sformatf("ring_clk starts at %.3f ns: core left reset %b at %.3f ns, %0d core cycles before the start, expected at least 2",
                    $realtime, core_out, t_core_out, n_pre), "Cases");
    if (start == "late" || start == "late-s1")
      check("setup", $realtime - t_core_out >= 2000.0,
            $sformatf("ring_clk starts %.3f ns after the core left reset, expected at least 2000 ns",
                      $realtime - t_core_out), "Cases");
    check("core-up", core_up_pre == 0,
          $sformatf("ring_clk not run since the core left reset: %0d of %0d core cycles with core up high, expected 0",
                    core_up_pre, n_pre), "Reset handshake");
    check("port-off", port_pre == 0,
          $sformatf("ring_clk not run since the core left reset: %0d of %0d core cycles with port_en, alarm_lol or alarm_uncorr high, expected 0",
                    port_pre, n_pre), "Reset handshake");
    check("snap-ignored", snap_pre == 0,
          $sformatf("ring_clk not run since the core left reset: %0d of %0d core cycles with the done toggle or a shadow not 0 (a snapshot taken), expected 0",
                    snap_pre, n_pre), "Reset handshake");
    check("copy-zero", copy_pre == 0,
          $sformatf("ring_clk not run since the core left reset: %0d of %0d core cycles with the copy u_deg.thresh not 0, expected 0",
                    copy_pre, n_pre), "One domain in reset");
  endtask

  // the edge that samples byte 5 of a write is next: the write lands there
  task automatic write_lands(input logic [7:0] addr);
    case (addr)
      A_CTRL: begin
        check("port-off", port_post == 0,
              $sformatf("%0d core cycles with port_en, alarm_lol or alarm_uncorr high after ring_clk started, before the CTRL write landed, expected 0",
                        port_post), "Reset handshake");
        ctrl_landed = 1'b1;
      end
      A_SNAP: begin
        check("snap-ignored", snap_post == 0,
              $sformatf("%0d core cycles with the done toggle or a shadow not 0 after ring_clk started, before the SNAP write landed, expected 0",
                        snap_post), "Reset handshake");
        snap_landed = 1'b1;
      end
      A_DEG: begin
        check("copy-zero", copy_post == 0,
              $sformatf("%0d core cycles with the copy u_deg.thresh not 0 after ring_clk started, before the DEG_THRESH write landed, expected 0",
                        copy_post), "One domain in reset");
        deg_landed = 1'b1;
      end
      default: ;
    endcase
  endtask

  // the clears, read in the ring node right after the edge that samples byte 0 of the first packet
  task automatic check_clear();
    check("clear", dut.u_ring.port_en_q == 1'b0 && dut.u_ring.snap_busy == 1'b0 && dut.u_ring.done_seen == 1'b0
                   && dut.u_ring.rg_snap_tgl == 1'b0,
          $sformatf("after the edge of byte 0 of the first packet: CTRL u_ring.port_en_q %b, SNAP u_ring.snap_busy %b done_seen %b rg_snap_tgl %b, expected 0",
                    dut.u_ring.port_en_q, dut.u_ring.snap_busy, dut.u_ring.done_seen, dut.u_ring.rg_snap_tgl), "Cases");
    check("clear", dut.u_ring.rg_deg_thresh == 16'd0 && dut.u_ring.rg_deg_tgl == 1'b0,
          $sformatf("after the edge of byte 0 of the first packet: DEG_THRESH u_ring.rg_deg_thresh %h, load toggle %b, expected 0000 and 0",
                    dut.u_ring.rg_deg_thresh, dut.u_ring.rg_deg_tgl), "Cases");
  endtask

  // the ring's view of core up just before the edge that samples byte 5 of the first packet; core
  // up has risen by 5.58 ns after the edge of byte 0 (e3), and the monitor sees it one core edge
  // after it rises
  realtime t_first;   // the edge that samples byte 0 of the first packet

  task automatic check_handshake();
    check("handshake", !dut.ring_rst && dut.u_ring.core_up_sync && dut.u_regs.rg_core_up,
          $sformatf("at the edge of byte 5 of the first packet: ring_rst %b, the ring's core up u_ring.core_up_sync %b, core up %b, expected 0 1 1 (a write there takes effect)",
                    dut.ring_rst, dut.u_ring.core_up_sync, dut.u_regs.rg_core_up), "Reset handshake");
    check("handshake", t_core_up >= 0.0 && t_core_up - 2.0 * CORE_HALF <= t_first + 5.58 + 0.001,
          $sformatf("core up rose at %.3f ns, %.3f ns after the edge of byte 0 of the first packet, expected at most 5.58 ns",
                    t_core_up - 2.0 * CORE_HALF, t_core_up - 2.0 * CORE_HALF - t_first), "Reset handshake");
  endtask

  // a whole packet of six bytes from this step on; returns byte 0 and bytes 2 to 5 as they left
  task automatic packet(input logic [7:0] b0, input logic [7:0] addr, input logic [31:0] data,
                        input bit is_first, output logic [8:0] b0_out, output logic [31:0] back,
                        output bit framing_ok);
    logic [7:0] bytes [6];
    logic [8:0] out [6];
    bytes = '{b0, addr, data[31:24], data[23:16], data[15:8], data[7:0]};
    for (int i = 0; i < 6; i++) begin
      if (i == 5) begin
        if (is_first) check_handshake();
        if (b0[6]) write_lands(addr);
      end
      if (i == 0 && is_first) t_first = $realtime + RING_HALF;
      ring_step(i == 0, bytes[i], out[i]);
      if (i == 0 && is_first) check_clear();
    end
    b0_out = out[0];
    back = {out[2][7:0], out[3][7:0], out[4][7:0], out[5][7:0]};
    framing_ok = (out[1] == {1'b0, addr}) && !out[2][8] && !out[3][8] && !out[4][8] && !out[5][8];
  endtask

  task automatic reg_read(input string id, input logic [7:0] addr, input logic [31:0] expect_value,
                          input string what, input string section, input bit is_first = 1'b0);
    logic [8:0]  b0;
    logic [31:0] back;
    bit          framing_ok;
    packet(RD0, addr, 32'h0000_0000, is_first, b0, back, framing_ok);
    check("served", b0 == {1'b1, 8'h80} && framing_ok,
          $sformatf("read of %h: byte 0 left as %b, expected frame with 80 (served)", addr, b0), "Packet");
    check(id, back == expect_value,
          $sformatf("%s: register %h reads %h, expected %h", what, addr, back, expect_value), section);
  endtask

  // a read whose value is returned, for the snapshot's busy and done
  task automatic reg_read_value(input logic [7:0] addr, output logic [31:0] back);
    logic [8:0]  b0;
    bit          framing_ok;
    packet(RD0, addr, 32'h0000_0000, 1'b0, b0, back, framing_ok);
    check("served", b0 == {1'b1, 8'h80} && framing_ok,
          $sformatf("read of %h: byte 0 left as %b, expected frame with 80 (served)", addr, b0), "Packet");
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] value, input bit is_first = 1'b0);
    logic [8:0]  b0;
    logic [31:0] back;
    bit          framing_ok;
    packet(WR0, addr, value, is_first, b0, back, framing_ok);
    check("served", b0 == {1'b1, 8'hc0} && framing_ok && back == value,
          $sformatf("write of %h: byte 0 left as %b, data %h, expected frame with c0 and data %h",
                    addr, b0, back, value), "Packet");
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
  // the effects of the three writes, checked right after the write's packet
  task automatic after_ctrl_write(input string which);
    peek_after_byte5();
    check("port-en", port_en_peek,
          $sformatf("CTRL write of 1 (%s): core port_en low 4.7 ns after the edge of byte 5", which),
          "Reset handshake");
    ring_idle(1);
    check("port-en", alarm_lol,
          $sformatf("CTRL write of 1 (%s): alarm_lol low with the port enabled and LOCKED low", which), "Ports");
    reg_read("port-en", A_CTRL, 32'h1, $sformatf("CTRL after its write (%s)", which), "Registers");
    reg_read("port-en", A_STATUS, 32'h2,
             $sformatf("STATUS with the port enabled and LOCKED low, after the CTRL write (%s)", which), "Registers");
  endtask

  task automatic after_deg_write(input string which);
    peek_after_byte5();
    check("deg-load", copy_peek == DEG_WR,
          $sformatf("DEG_THRESH write of %h (%s): core copy u_deg.thresh %h 4.7 ns after the edge of byte 5",
                    DEG_WR, which, copy_peek), "Threshold copy");
    reg_read("deg-load", A_DEG, {16'd0, DEG_WR}, $sformatf("DEG_THRESH after its write (%s)", which), "Registers");
    check("deg-load", dut.u_deg.thresh == DEG_WR,
          $sformatf("core copy u_deg.thresh %h after the read-back (%s), expected %h", dut.u_deg.thresh, which, DEG_WR),
          "Threshold copy");
  endtask

  task automatic after_snap_write(input string which);
    logic [31:0] v;
    int          n_reads;
    bit          order_ok;
    ring_idle(1);
    n_reads  = 0;
    order_ok = 1'b1;
    do begin
      reg_read_value(A_SNAP, v);
      n_reads++;
      if (v != 32'h2 && v != 32'h1) order_ok = 1'b0;
    end while (v != 32'h2 && n_reads < 3);
    check("snapshot", v == 32'h2 && order_ok,
          $sformatf("SNAP write of 1 (%s): read %0d times, last %h, expected busy 1 until done 2 within 3 reads",
                    which, n_reads, v), "Registers");
    check("snapshot", dut.u_regs.rg_snap_done_tgl == 1'b1,
          $sformatf("SNAP write of 1 (%s): core done toggle %b, expected 1 (one snapshot since the reset)",
                    which, dut.u_regs.rg_snap_done_tgl), "Registers");
    for (int i = 0; i < 6; i++)
      reg_read("snapshot", A_COUNT + 8'(i), (i == 5) ? 32'(ll_count) : 32'h0,
               $sformatf("counter snapshot after the SNAP write (%s), %0d lock losses driven", which, ll_count),
               "Registers");
  endtask

  // ---------------------------------------------------------------------------
  initial begin : run
    logic [31:0] status;
    bit          wr_ctrl, wr_snap, wr_deg;
    // before any edge: the forced state holds
    #(0.1);
    check("state", dut.u_ring.rg_ring_ack == pu_echo && dut.u_ring.port_en_q == pu_ctrl
                   && dut.u_ring.rg_snap_tgl == pu_snap && dut.u_ring.snap_busy == pu_snap
                   && dut.u_ring.rg_deg_tgl == pu_deg && dut.u_ring.rg_deg_thresh == DEG_PU
                   && dut.rg_ring_ack == pu_echo && dut.rg_port_en == pu_ctrl && dut.rg_snap_tgl == pu_snap
                   && dut.rg_deg_tgl == pu_deg && dut.rg_deg_thresh == DEG_PU,
          $sformatf("at 0.1 ns: echo %b CTRL %b SNAP toggle %b busy %b DEG toggle %b DEG_THRESH %h, expected %b %b %b %b %b %h",
                    dut.u_ring.rg_ring_ack, dut.u_ring.port_en_q, dut.u_ring.rg_snap_tgl, dut.u_ring.snap_busy,
                    dut.u_ring.rg_deg_tgl, dut.u_ring.rg_deg_thresh, pu_echo, pu_ctrl, pu_snap, pu_snap, pu_deg,
                    DEG_PU), "Reset");
    if (sync_one)
      check("state", dut.u_rst_ring.u_sync.meta && dut.u_rst_ring.u_sync.q && dut.u_ring.u_sync_core_up.meta
                     && dut.u_ring.u_sync_core_up.q,
            $sformatf("at 0.1 ns: ring reset synchroniser %b%b, core up synchroniser %b%b, expected 11 11",
                      dut.u_rst_ring.u_sync.meta, dut.u_rst_ring.u_sync.q, dut.u_ring.u_sync_core_up.meta,
                      dut.u_ring.u_sync_core_up.q), "Reset");
    // ring edges 2 ps or more off the core edges: the thread starts 1.372 ns in
    #(1.272);
    while (k_step < k_first) ring_idle(1);
    if (!after_core)
      check("setup", core_rst_seen && t_ring_start < RST_RISE && k_start <= K_RST - 4,
            $sformatf("ring_clk started at %.3f ns with the core reset seen %b, expected before rst_n rises at %.0f ns with at least 4 edges with rst_n low",
                      t_ring_start, core_rst_seen, RST_RISE), "Reset");
    wr_ctrl = (first == "wr-ctrl");
    wr_snap = (first == "wr-snap");
    wr_deg  = (first == "wr-deg");
    // the first packet, byte 0 at the third edge
    case (first)
      "rd-ctrl": reg_read("read-zero", A_CTRL, 32'h0, "CTRL in the first packet", "Cases", 1'b1);
      "rd-snap": reg_read("read-zero", A_SNAP, 32'h0, "SNAP in the first packet", "Cases", 1'b1);
      "rd-deg":  reg_read("read-zero", A_DEG, 32'h0, "DEG_THRESH in the first packet", "Cases", 1'b1);
      "wr-ctrl": reg_write(A_CTRL, 32'h1, 1'b1);
      "wr-deg":  reg_write(A_DEG, {16'd0, DEG_WR}, 1'b1);
      "wr-snap": begin
        ll_stop = 1'b1;
        reg_write(A_SNAP, 32'h1, 1'b1);
      end
      default: ;
    endcase
    if (wr_ctrl) after_ctrl_write("first packet");
    if (wr_deg)  after_deg_write("first packet");
    if (wr_snap) after_snap_write("first packet");
    // later packets
    if (!wr_snap) begin
      reg_read("read-zero", A_SNAP, 32'h0, "SNAP after the first packet, not written", "Cases");
      for (int i = 0; i < 6; i++)
        reg_read("read-zero", A_COUNT + 8'(i), 32'h0, "counter snapshot, none requested", "Cases");
    end
    if (!wr_ctrl) reg_read("read-zero", A_CTRL, 32'h0, "CTRL after the first packet, not written", "Cases");
    if (!wr_deg)  reg_read("read-zero", A_DEG, 32'h0, "DEG_THRESH after the first packet, not written", "Cases");
    status = core_status();
    reg_read("status", A_STATUS, status, "STATUS against the core's state", "Cases");
    if (!wr_ctrl) begin
      reg_write(A_CTRL, 32'h1);
      after_ctrl_write("later packet");
    end
    if (!wr_deg) begin
      reg_write(A_DEG, {16'd0, DEG_WR});
      after_deg_write("later packet");
    end
    if (!wr_snap) begin
      ll_stop = 1'b1;
      reg_write(A_SNAP, 32'h1);
      after_snap_write("later packet");
    end
    status = core_status();
    reg_read("status", A_STATUS, status, "STATUS against the core's state at the end", "Cases");
    check("core-up", t_core_up >= 0.0 && t_core_up > t_ring_start,
          $sformatf("core up first seen high at the core edge at %.3f ns (-1.000: never), ring_clk started at %.3f ns: expected it to rise after the start",
                    t_core_up, t_ring_start), "Reset handshake");
    check("port-off", uncorr_cycles == 0,
          $sformatf("%0d core cycles with alarm_uncorr high, expected 0 (no block delivered)", uncorr_cycles), "Ports");
    $display("trace: %s: first core edge out of reset at %.3f ns, ring_clk started at %.3f ns, core up first seen high at the core edge at %.3f ns, %0d lock losses",
             sub, t_core_out, t_ring_start, t_core_up, ll_count);
    foreach (check_ids[i])
      if (check_ids[i] == "no-x")
        $display("check %s: %0d pass, %0d fail (two-state simulator: it cannot fail here)", check_ids[i],
                 n_pass[check_ids[i]], n_fail[check_ids[i]]);
      else if (check_ids[i] != "watch")
        $display("check %s: %0d pass, %0d fail", check_ids[i], n_pass[check_ids[i]], n_fail[check_ids[i]]);
    foreach (check_ids[i])
      if (check_ids[i] != "watch" && n_pass[check_ids[i]] + n_fail[check_ids[i]] == 0) begin
        $display("ERROR: [%s] %s: never evaluated", check_ids[i], sub);
        errors++;
      end
    if (errors == 0) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
      $fatal(1, "power-up bench failed");
    end
  end

  initial begin
    #10000;
    check("watch", 1'b0, "watchdog at 10 us", "Reset");
    $display("UNIT FAIL: watchdog");
    $fatal(1, "power-up bench watchdog");
  end

endmodule

// The units of tfec_slice that hold this case, with the connections of tfec_slice (release 1.2 and
// 1.3): u_rst_core, u_rst_ring, u_regs, u_ring and u_deg. scan_en and scan_mode are 0; the front
// end and the decoders are left out, LOCKED 0, the intake closed, the lock-loss event from the
// bench, and no statistics.
module tfec_powerup_dut (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_frame,
  output logic [7:0] ring_out_data,
  output logic       ring_out_frame,
  output logic       alarm_lol,
  output logic       alarm_uncorr,
  input  logic       fe_lock_loss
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

  // front end (u_front): LOCKED low, intake closed
  logic port_en;
  logic intake_en;
  logic fe_locked;

  assign intake_en = 1'b0;
  assign fe_locked = 1'b0;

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
