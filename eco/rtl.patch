--- a/design.json
+++ b/design.json
@@ -24,6 +24,7 @@
     "rtl/tfec_okes.sv",
     "rtl/tfec_osyn.sv",
     "rtl/tfec_out.sv",
+    "rtl/tfec_degrade.sv",
     "rtl/tfec_regs.sv",
     "rtl/tfec_ring.sv",
     "rtl/tfec_slice.sv"
@@ -92,4 +93,4 @@
     "kind": "own",
     "documents": []
   }
-}
+}
\ No newline at end of file
--- a/rtl/tfec_degrade.sv
+++ b/rtl/tfec_degrade.sv
@@ -0,0 +1,112 @@
+module tfec_degrade (
+  input  logic        clk,
+  input  logic        rst,
+  input  logic        scan_en,
+  // Ring domain
+  input  logic [15:0] rg_deg_thresh,
+  input  logic        rg_deg_tgl,
+  output logic        rg_degrade,
+  // Core domain
+  input  logic        core_up,
+  input  logic        port_en,
+  input  logic        ib_stat_valid,
+  input  logic        ib_stat_flag,
+  input  logic [3:0]  ib_stat_cnt,
+  input  logic [6:0]  ib_stat_word
+);
+
+  localparam logic [6:0] WORD_83 = 7'd83;
+  localparam logic [3:0] FLAG_WEIGHT = 4'd9;
+
+  // ---------------------------------------------------------------------------
+  // threshold copy, loaded by the synchronised toggle
+  logic        tgl_sync;
+  logic        tgl_seen;
+  logic        load;
+  logic [15:0] thresh;
+  logic        gclk_thresh;
+
+  tfec_sync2 u_sync_deg_tgl (
+    .clk (clk),
+    .d   (rg_deg_tgl),
+    .q   (tgl_sync)
+  );
+
+  assign load = (tgl_sync ^ tgl_seen) & core_up;
+
+  // while core up is low the copy is held at 0 and the edge reference follows the
+  // synchroniser, so that the ring's clears of the register, made while it sees core
+  // up low, never load a stale value
+  tfec_cg u_cg_thresh (
+    .clk  (clk),
+    .en   (rst | ~core_up | load),
+    .te   (scan_en),
+    .gclk (gclk_thresh)
+  );
+
+  always_ff @(posedge gclk_thresh) begin
+    if (rst) begin
+      tgl_seen <= 1'b0;
+      thresh   <= 16'd0;
+    end else if (!core_up) begin
+      tgl_seen <= tgl_sync;
+      thresh   <= 16'd0;
+    end else begin
+      tgl_seen <= tgl_sync;
+      thresh   <= rg_deg_thresh;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
+  // block count: corrected bits of the block's words, a flagged word counting 9;
+  // it loads at word 0, so a block dropped part-way leaves nothing behind
+  logic [3:0] weight;
+  logic [9:0] base;
+  logic [9:0] count;
+  logic [9:0] count_nx;
+  logic       gclk_count;
+
+  assign weight   = ib_stat_flag ? FLAG_WEIGHT : ib_stat_cnt;
+  assign base     = (ib_stat_word == 7'd0) ? 10'd0 : count;
+  assign count_nx = base + {6'd0, weight};
+
+  tfec_cg u_cg_count (
+    .clk  (clk),
+    .en   (rst | ib_stat_valid),
+    .te   (scan_en),
+    .gclk (gclk_count)
+  );
+
+  always_ff @(posedge gclk_count) begin
+    if (rst) begin
+      count <= 10'd0;
+    end else begin
+      count <= count_nx;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
+  // degrade state, taken in the cycle after word 83's read-back with the copy held then
+  logic block_end;
+  logic over;
+  logic gclk_state;
+
+  assign block_end = ib_stat_valid & (ib_stat_word == WORD_83);
+  assign over      = (thresh != 16'd0) & ({6'd0, count_nx} > thresh);
+
+  tfec_cg u_cg_state (
+    .clk  (clk),
+    .en   (rst | ~port_en | block_end),
+    .te   (scan_en),
+    .gclk (gclk_state)
+  );
+
+  always_ff @(posedge gclk_state) begin
+    if (rst | ~port_en) begin
+      rg_degrade <= 1'b0;
+    end else begin
+      rg_degrade <= over;
+    end
+  end
+
+endmodule
--- a/rtl/tfec_ring.sv
+++ b/rtl/tfec_ring.sv
@@ -13,7 +13,10 @@
   input  logic         rg_core_up,
   input  logic         rg_snap_done_tgl,
   input  logic [3:0]   rg_status,
-  input  logic [191:0] rg_shadow
+  input  logic [191:0] rg_shadow,
+  output logic [15:0]  rg_deg_thresh,
+  output logic         rg_deg_tgl,
+  input  logic         rg_degrade
 );
 
   localparam logic [31:0] ID_VALUE = 32'h5446_4543;
@@ -22,12 +25,14 @@
   localparam logic [7:0] A_CTRL   = 8'h01;
   localparam logic [7:0] A_SNAP   = 8'h02;
   localparam logic [7:0] A_STATUS = 8'h03;
+  localparam logic [7:0] A_DEG_THRESH = 8'h04;
 
   // ---------------------------------------------------------------------------
   // Crossings from the core domain
   logic       done_sync;
   logic [3:0] status_sync;
   logic       core_up_sync;
+  logic       degrade_sync;
 
   tfec_sync2 u_sync_done (
     .clk (clk),
@@ -49,6 +54,12 @@
     );
   end
 
+  tfec_sync2 u_sync_degrade (
+    .clk (clk),
+    .d   (rg_degrade),
+    .q   (degrade_sync)
+  );
+
   // ---------------------------------------------------------------------------
   // a 6-byte packet: byte 0 with the frame bit (done, write, hop count), byte 1 the address,
   // bytes 2 to 5 the data, msb first. the node that receives it with done = 0 and hop count 0
@@ -120,7 +131,8 @@
   assign done_new   = done_sync ^ done_seen;
   assign take_addr  = serve & (pos == 3'd1);
   assign take_wdata = serve & write & (pos >= 3'd2) & (pos <= 3'd4);
-  assign do_write   = serve & write & (pos == 3'd5);
+  // a frame bit where byte 5 was due starts a new packet, and the cut write does nothing
+  assign do_write   = serve & write & (pos == 3'd5) & ~byte0;
   assign wvalue     = {wdata, ring_in_data};
 
   // Read value at byte 1's arrival. A counter snapshot is read only while no
@@ -131,7 +143,8 @@
       A_ID:     rd_value = ID_VALUE;
       A_CTRL:   rd_value = {31'd0, port_en_q};
       A_SNAP:   rd_value = {30'd0, done_seen, snap_busy};
-      A_STATUS: rd_value = {28'd0, status_sync};
+      A_STATUS: rd_value = {27'd0, degrade_sync, status_sync};
+      A_DEG_THRESH: rd_value = {16'd0, rg_deg_thresh};
       8'h10:    rd_value = snap_busy ? 32'd0 : rg_shadow[31:0];
       8'h11:    rd_value = snap_busy ? 32'd0 : rg_shadow[63:32];
       8'h12:    rd_value = snap_busy ? 32'd0 : rg_shadow[95:64];
@@ -197,6 +210,30 @@
     end
   end
 
+  // DEG_THRESH follows CTRL's clears; each write flips the load toggle, and the
+  // core takes the register once the toggle has passed its synchroniser
+  logic deg_write;
+  logic gclk_deg;
+
+  assign deg_write = do_write & (addr == A_DEG_THRESH);
+
+  tfec_cg u_cg_deg (
+    .clk  (clk),
+    .en   (ctrl_clr | deg_write),
+    .te   (scan_en),
+    .gclk (gclk_deg)
+  );
+
+  always_ff @(posedge gclk_deg) begin
+    if (ctrl_clr) begin
+      rg_deg_thresh <= 16'd0;
+      rg_deg_tgl    <= 1'b0;
+    end else begin
+      rg_deg_thresh <= wvalue[15:0];
+      rg_deg_tgl    <= ~rg_deg_tgl;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Output: one cycle after the input, changed only where this node serves.
   logic [7:0] out_nx;
--- a/rtl/tfec_slice.sv
+++ b/rtl/tfec_slice.sv
@@ -457,6 +457,9 @@
   logic         rg_snap_done_tgl;
   logic [3:0]   rg_status;
   logic [191:0] rg_shadow;
+  logic [15:0]  rg_deg_thresh;
+  logic         rg_deg_tgl;
+  logic         rg_degrade;
 
   tfec_regs u_regs (
     .clk              (core_clk),
@@ -499,7 +502,26 @@
     .rg_core_up       (rg_core_up),
     .rg_snap_done_tgl (rg_snap_done_tgl),
     .rg_status        (rg_status),
-    .rg_shadow        (rg_shadow)
+    .rg_shadow        (rg_shadow),
+    .rg_deg_thresh    (rg_deg_thresh),
+    .rg_deg_tgl       (rg_deg_tgl),
+    .rg_degrade       (rg_degrade)
+  );
+
+  // pre-FEC degrade indication (core_clk)
+  tfec_degrade u_deg (
+    .clk           (core_clk),
+    .rst           (core_rst),
+    .scan_en       (scan_en),
+    .rg_deg_thresh (rg_deg_thresh),
+    .rg_deg_tgl    (rg_deg_tgl),
+    .rg_degrade    (rg_degrade),
+    .core_up       (rg_core_up),
+    .port_en       (port_en),
+    .ib_stat_valid (ib_stat_valid),
+    .ib_stat_flag  (ib_stat_flag),
+    .ib_stat_cnt   (ib_stat_cnt),
+    .ib_stat_word  (ib_flag_word)
   );
 
 endmodule
