module tfec_ring (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,
  // Registers shared with the core domain
  output logic         rg_port_en,
  output logic         rg_snap_tgl,
  output logic         rg_ring_ack,
  input  logic         rg_core_up,
  input  logic         rg_snap_done_tgl,
  input  logic [3:0]   rg_status,
  input  logic [191:0] rg_shadow
);

  localparam logic [31:0] ID_VALUE = 32'h5446_4543;

  localparam logic [7:0] A_ID     = 8'h00;
  localparam logic [7:0] A_CTRL   = 8'h01;
  localparam logic [7:0] A_SNAP   = 8'h02;
  localparam logic [7:0] A_STATUS = 8'h03;

  // ---------------------------------------------------------------------------
  // Crossings from the core domain
  logic       done_sync;
  logic [3:0] status_sync;
  logic       core_up_sync;

  tfec_sync2 u_sync_done (
    .clk (clk),
    .d   (rg_snap_done_tgl),
    .q   (done_sync)
  );

  tfec_sync2 u_sync_core_up (
    .clk (clk),
    .d   (rg_core_up),
    .q   (core_up_sync)
  );

  for (genvar i = 0; i < 4; i++) begin : g_status
    tfec_sync2 u_sync_status (
      .clk (clk),
      .d   (rg_status[i]),
      .q   (status_sync[i])
    );
  end

  // ---------------------------------------------------------------------------
  // a 6-byte packet: byte 0 with the frame bit (done, write, hop count), byte 1 the address,
  // bytes 2 to 5 the data, msb first. the node that receives it with done = 0 and hop count 0
  // serves it; the others forward it with the hop count less one. every byte passes with a
  // fixed delay of one cycle.
  // Packet state: byte position (0 to 5 inside a packet, 6 outside), whether this
  // node serves the packet, and whether it is a write.
  logic [2:0] pos;
  logic [2:0] pos_nx;
  logic       serve;
  logic       write;
  logic       byte0;
  logic       hop_zero;
  logic       serve_nx;

  assign byte0    = ring_in_frame;
  assign hop_zero = (ring_in_data[5:0] == 6'd0);
  assign serve_nx = byte0 & ~ring_in_data[7] & hop_zero;

  always_comb begin
    if (byte0) begin
      pos_nx = 3'd1;
    end else if (pos < 3'd6) begin
      pos_nx = pos + 3'd1;
    end else begin
      pos_nx = pos;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pos   <= 3'd6;
      serve <= 1'b0;
      write <= 1'b0;
    end else begin
      pos <= pos_nx;
      if (byte0) begin
        serve <= serve_nx;
        write <= ring_in_data[6];
      end else if (pos == 3'd6) begin
        serve <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register file
  logic        port_en_q;
  logic        snap_busy;
  logic        done_seen;
  logic        done_new;
  logic [7:0]  addr;
  logic [31:0] rd_value;
  logic [31:0] rdata;
  logic [23:0] wdata;
  logic [31:0] wvalue;
  logic        do_write;
  logic        take_addr;
  logic        take_wdata;
  logic        gclk_addr;
  logic        gclk_wdata;
  logic        gclk_rdata;
  logic        ctrl_clr;

  assign rg_port_en = port_en_q;
  // CTRL and SNAP clear in the ring reset and while the core domain is in reset, as
  // core_up_sync shows it; rg_ring_ack is low in each cycle that clears them
  assign ctrl_clr   = rst | ~core_up_sync;
  assign done_new   = done_sync ^ done_seen;
  assign take_addr  = serve & (pos == 3'd1);
  assign take_wdata = serve & write & (pos >= 3'd2) & (pos <= 3'd4);
  assign do_write   = serve & write & (pos == 3'd5);
  assign wvalue     = {wdata, ring_in_data};

  // Read value at byte 1's arrival. A counter snapshot is read only while no
  // snapshot is busy, so the core's shadow registers are stable when sampled.
  always_comb begin
    rd_value = 32'd0;
    case (ring_in_data)
      A_ID:     rd_value = ID_VALUE;
      A_CTRL:   rd_value = {31'd0, port_en_q};
      A_SNAP:   rd_value = {30'd0, done_seen, snap_busy};
      A_STATUS: rd_value = {28'd0, status_sync};
      8'h10:    rd_value = snap_busy ? 32'd0 : rg_shadow[31:0];
      8'h11:    rd_value = snap_busy ? 32'd0 : rg_shadow[63:32];
      8'h12:    rd_value = snap_busy ? 32'd0 : rg_shadow[95:64];
      8'h13:    rd_value = snap_busy ? 32'd0 : rg_shadow[127:96];
      8'h14:    rd_value = snap_busy ? 32'd0 : rg_shadow[159:128];
      8'h15:    rd_value = snap_busy ? 32'd0 : rg_shadow[191:160];
      default:  rd_value = 32'd0;
    endcase
  end

  tfec_cg u_cg_addr (
    .clk  (clk),
    .en   (rst | take_addr),
    .te   (scan_en),
    .gclk (gclk_addr)
  );

  always_ff @(posedge gclk_addr) begin
    addr <= ring_in_data;
  end

  tfec_cg u_cg_rdata (
    .clk  (clk),
    .en   (rst | (take_addr & ~write)),
    .te   (scan_en),
    .gclk (gclk_rdata)
  );

  always_ff @(posedge gclk_rdata) begin
    rdata <= rd_value;
  end

  tfec_cg u_cg_wdata (
    .clk  (clk),
    .en   (rst | take_wdata),
    .te   (scan_en),
    .gclk (gclk_wdata)
  );

  always_ff @(posedge gclk_wdata) begin
    wdata <= {wdata[15:0], ring_in_data};
  end

  always_ff @(posedge clk) begin
    if (ctrl_clr) begin
      port_en_q   <= 1'b0;
      snap_busy   <= 1'b0;
      done_seen   <= 1'b0;
      rg_snap_tgl <= 1'b0;
      rg_ring_ack <= 1'b0;
    end else begin
      rg_ring_ack <= 1'b1;
      if (do_write && (addr == A_CTRL)) begin
        port_en_q <= wvalue[0];
      end
      if (done_new) begin
        done_seen <= done_sync;
        snap_busy <= 1'b0;
      end else if (do_write && (addr == A_SNAP) && wvalue[0] && !snap_busy) begin
        rg_snap_tgl <= ~rg_snap_tgl;
        snap_busy   <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output: one cycle after the input, changed only where this node serves.
  logic [7:0] out_nx;

  always_comb begin
    out_nx = ring_in_data;
    if (byte0 && !ring_in_data[7]) begin
      if (hop_zero) begin
        out_nx = {1'b1, ring_in_data[6], 6'd0};
      end else begin
        out_nx = {1'b0, ring_in_data[6], ring_in_data[5:0] - 6'd1};
      end
    end else if (!byte0 && serve && !write) begin
      case (pos)
        3'd2:    out_nx = rdata[31:24];
        3'd3:    out_nx = rdata[23:16];
        3'd4:    out_nx = rdata[15:8];
        3'd5:    out_nx = rdata[7:0];
        default: out_nx = ring_in_data;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_data  <= 8'd0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data  <= out_nx;
      ring_out_frame <= ring_in_frame;
    end
  end

endmodule
