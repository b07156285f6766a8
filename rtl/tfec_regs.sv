module tfec_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  // Ring domain
  input  logic         rg_port_en,
  input  logic         rg_snap_tgl,
  input  logic         rg_ring_ack,
  output logic         rg_core_up,
  output logic         rg_snap_done_tgl,
  output logic [3:0]   rg_status,
  output logic [191:0] rg_shadow,
  // Core domain
  output logic         port_en,
  input  logic         locked,
  input  logic         intake_en,
  input  logic         lock_loss,
  input  logic         ib_stat_valid,
  input  logic         ib_stat_flag,
  input  logic [3:0]   ib_stat_cnt,
  input  logic         out_stat_valid,
  input  logic         out_stat_flag,
  input  logic [4:0]   out_stat_cnt,
  input  logic         out_blk_done,
  input  logic         out_blk_uncorr,
  output logic         alarm_lol,
  output logic         alarm_uncorr
);

  localparam int NCNT = 6;

  // ---------------------------------------------------------------------------
  // Crossings from the ring domain
  logic port_en_sync;
  logic snap_sync;
  logic snap_seen;
  logic snap_req;
  logic ack_sync;

  tfec_sync2 u_sync_port_en (
    .clk (clk),
    .d   (rg_port_en),
    .q   (port_en_sync)
  );

  tfec_sync2 u_sync_snap (
    .clk (clk),
    .d   (rg_snap_tgl),
    .q   (snap_sync)
  );

  tfec_sync2 u_sync_ring_ack (
    .clk (clk),
    .d   (rg_ring_ack),
    .q   (ack_sync)
  );

  // ---------------------------------------------------------------------------
  // reset handshake: rg_core_up is low in reset and rises in the cycle after the
  // ring's acknowledgement is seen low, that is once the ring has cleared CTRL and
  // SNAP; that extra cycle covers the skew between the synchronisers. port enable
  // and snapshot toggle act only while rg_core_up is high.
  always_ff @(posedge clk) begin
    if (rst) begin
      rg_core_up <= 1'b0;
    end else if (!ack_sync) begin
      rg_core_up <= 1'b1;
    end
  end

  assign port_en  = port_en_sync & rg_core_up;
  assign snap_req = (snap_sync ^ snap_seen) & rg_core_up;

  // ---------------------------------------------------------------------------
  // Counted events, registered first: one increment per counter per cycle.
  logic [4:0] ev_inc [NCNT];
  logic [4:0] inc_q  [NCNT];
  logic       ev_any;
  logic       inc_any;

  assign ev_inc[0] = (ib_stat_valid & ~ib_stat_flag) ? {1'b0, ib_stat_cnt} : 5'd0;
  assign ev_inc[1] = {4'd0, ib_stat_valid & ib_stat_flag};
  assign ev_inc[2] = (out_stat_valid & ~out_stat_flag) ? out_stat_cnt : 5'd0;
  assign ev_inc[3] = {4'd0, out_stat_valid & out_stat_flag};
  assign ev_inc[4] = {4'd0, out_blk_done};
  assign ev_inc[5] = {4'd0, lock_loss};

  assign ev_any = ib_stat_valid | out_stat_valid | out_blk_done | lock_loss;

  logic inc_pending;
  logic gclk_inc;

  // The event register captures while an event arrives or one is pending.
  tfec_cg u_cg_inc (
    .clk  (clk),
    .en   (rst | ev_any | inc_pending),
    .te   (scan_en),
    .gclk (gclk_inc)
  );

  always_ff @(posedge gclk_inc) begin
    if (rst) begin
      inc_pending <= 1'b0;
      for (int i = 0; i < NCNT; i++) begin
        inc_q[i] <= 5'd0;
      end
    end else begin
      inc_pending <= ev_any;
      for (int i = 0; i < NCNT; i++) begin
        inc_q[i] <= ev_inc[i];
      end
    end
  end

  assign inc_any = inc_pending;

  // ---------------------------------------------------------------------------
  // Counters with snapshot-and-clear: on a request the shadow takes the count and
  // the counter restarts from this cycle's increment.
  logic [31:0] cnt    [NCNT];
  logic [32:0] sum    [NCNT];
  logic [31:0] cnt_nx [NCNT];
  logic        gclk_cnt;
  logic        gclk_shadow;

  for (genvar i = 0; i < NCNT; i++) begin : g_cnt
    assign sum[i] = {1'b0, cnt[i]} + {28'd0, inc_q[i]};
    assign cnt_nx[i] = sum[i][32] ? 32'hffff_ffff : sum[i][31:0];
  end

  tfec_cg u_cg_cnt (
    .clk  (clk),
    .en   (rst | inc_any | snap_req),
    .te   (scan_en),
    .gclk (gclk_cnt)
  );

  always_ff @(posedge gclk_cnt) begin
    if (rst) begin
      for (int i = 0; i < NCNT; i++) begin
        cnt[i] <= 32'd0;
      end
    end else if (snap_req) begin
      for (int i = 0; i < NCNT; i++) begin
        cnt[i] <= {27'd0, inc_q[i]};
      end
    end else begin
      for (int i = 0; i < NCNT; i++) begin
        cnt[i] <= cnt_nx[i];
      end
    end
  end

  tfec_cg u_cg_shadow (
    .clk  (clk),
    .en   (rst | snap_req),
    .te   (scan_en),
    .gclk (gclk_shadow)
  );

  always_ff @(posedge gclk_shadow) begin
    if (rst) begin
      snap_seen        <= 1'b0;
      rg_snap_done_tgl <= 1'b0;
      rg_shadow        <= '0;
    end else begin
      snap_seen        <= snap_sync;
      rg_snap_done_tgl <= ~rg_snap_done_tgl;
      for (int i = 0; i < NCNT; i++) begin
        rg_shadow[32*i +: 32] <= cnt[i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Alarms and status, every cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      alarm_lol    <= 1'b0;
      alarm_uncorr <= 1'b0;
      rg_status    <= 4'd0;
    end else begin
      alarm_lol <= port_en & ~locked;
      if (!port_en) begin
        alarm_uncorr <= 1'b0;
      end else if (out_blk_done) begin
        alarm_uncorr <= out_blk_uncorr;
      end
      rg_status <= {intake_en, alarm_uncorr, alarm_lol, locked};
    end
  end

endmodule
