module tfec_obuf (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        dr_valid,
  input  logic [39:0] dr_sym,
  input  logic        dr_first,
  input  logic        dr_last,
  input  logic [3:0]  dr_cw,
  input  logic        dr_blk,
  output logic        ob_valid,
  input  logic        ob_ready,
  output logic [39:0] ob_sym,
  output logic        ob_first,
  output logic        ob_last,
  output logic [3:0]  ob_cw,
  output logic        ob_blk
);

  // a row is six beats of one codeword and a header: [243:240] codeword, [244] block parity,
  // [245] first beat, [246] last beat, [249:247] beats less one. six beats rather than
  // 25 symbols keep each beat in one row and need no symbol rotator.
  // row r is in macro r[0] at address r[6:1].

  // row assembly
  logic [2:0]   wslot;
  logic         wreq;
  logic         wlast;
  logic [2:0]   wnb;
  logic [6:0]   wrow;
  logic [39:0]  beat_q [6];
  logic [3:0]   hcw;
  logic         hblk;
  logic         hfirst;
  logic [255:0] wdata;

  for (genvar i = 0; i < 6; i++) begin : g_slot
    logic        gclk;
    logic        take_here;
    logic [39:0] q;

    assign take_here = dr_valid & (wslot == 3'(i));

    tfec_cg u_cg (
      .clk  (clk),
      .en   (rst | take_here),
      .te   (scan_en),
      .gclk (gclk)
    );

    // the slot's D pins see dr_sym only while the slot captures
    always_ff @(posedge gclk) begin
      q <= dr_sym & {40{take_here}};
    end

    assign beat_q[i] = q;
  end

  // header, taken with the row's first beat
  logic hdr_gclk;

  tfec_cg u_cg_hdr (
    .clk  (clk),
    .en   (rst | (dr_valid & (wslot == 3'd0))),
    .te   (scan_en),
    .gclk (hdr_gclk)
  );

  always_ff @(posedge hdr_gclk) begin
    hcw <= dr_cw;
    hblk <= dr_blk;
    hfirst <= dr_first;
  end

  assign wdata = {6'd0, wnb, wlast, hfirst, hblk, hcw, beat_q[5], beat_q[4], beat_q[3], beat_q[2], beat_q[1], beat_q[0]};

  // read-back: one row register, and the next row held on the macro's output
  logic [7:0]   used;
  logic [6:0]   rrow;
  logic         rdv;
  logic         issue;
  logic         load;
  logic         clobber;
  logic         take;
  logic [2:0]   rcnt;
  logic [2:0]   rb;
  logic         rsel;
  logic         rd_sel;
  logic [255:0] rd0;
  logic [255:0] rd1;
  logic [249:0] rd_row;
  logic [249:0] row_q;
  logic         row_gclk;

  assign take = ob_valid & ob_ready;
  assign clobber = wreq & (wrow[0] == rrow[0]);
  assign issue = ~rdv & (used != 8'd0) & (rcnt <= 3'd2) & ~clobber;
  assign load = rdv & ((rcnt == 3'd0) | ((rcnt == 3'd1) & take));
  // the select follows the macro read, so rd_row changes once a read and not again at load;
  // in reset rrow[0] selects, so row_q takes the same row whatever the last read was
  assign rd_sel = rst ? rrow[0] : rsel;
  assign rd_row = rd_sel ? rd1[249:0] : rd0[249:0];

  tfec_cg u_cg_row (
    .clk  (clk),
    .en   (rst | load),
    .te   (scan_en),
    .gclk (row_gclk)
  );

  always_ff @(posedge row_gclk) begin
    row_q <= rd_row;
  end

  assign ob_valid = (rcnt != 3'd0);
  assign ob_sym = row_q[40*rb +: 40];
  assign ob_first = row_q[245] & (rb == 3'd0);
  assign ob_last = row_q[246] & (rcnt == 3'd1);
  assign ob_cw = row_q[243:240];
  assign ob_blk = row_q[244];

  // macros: writes take the cycle after a row is complete, reads keep clear of them
  logic [1:0] ram_ce;
  logic [1:0] ram_we;
  logic [5:0] ram_addr [2];

  for (genvar m = 0; m < 2; m++) begin : g_ram
    assign ram_we[m] = wreq & (wrow[0] == 1'(m));
    assign ram_ce[m] = ram_we[m] | (issue & (rrow[0] == 1'(m)));
    assign ram_addr[m] = ram_we[m] ? wrow[6:1] : rrow[6:1];
  end

  tfec_sram_64x256 u_obuf_ram0 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (ram_ce[0]),
    .we        (ram_we[0]),
    .addr      (ram_addr[0]),
    .wd        (wdata),
    .rd        (rd0)
  );

  tfec_sram_64x256 u_obuf_ram1 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (ram_ce[1]),
    .we        (ram_we[1]),
    .addr      (ram_addr[1]),
    .wd        (wdata),
    .rd        (rd1)
  );

  // control
  logic ctl_gclk;
  logic row_end;

  assign row_end = dr_valid & ((wslot == 3'd5) | dr_last);

  tfec_cg u_cg_ctl (
    .clk  (clk),
    .en   (rst | dr_valid | wreq | (used != 8'd0) | rdv | ob_valid),
    .te   (scan_en),
    .gclk (ctl_gclk)
  );

  // the row pointers and the row count move once a row
  logic ptr_gclk;

  tfec_cg u_cg_ptr (
    .clk  (clk),
    .en   (rst | wreq | load),
    .te   (scan_en),
    .gclk (ptr_gclk)
  );

  always_ff @(posedge ptr_gclk) begin
    if (rst) begin
      wrow <= '0;
      rrow <= '0;
      used <= '0;
    end else begin
      if (wreq) begin
        wrow <= wrow + 7'd1;
      end
      if (load) begin
        rrow <= rrow + 7'd1;
      end
      used <= used + 8'(wreq) - 8'(load);
    end
  end

  always_ff @(posedge ctl_gclk) begin
    if (rst) begin
      wslot <= '0;
      wreq <= 1'b0;
      rdv <= 1'b0;
      rsel <= 1'b0;
      rcnt <= '0;
      rb <= '0;
    end else begin
      wreq <= row_end;
      if (dr_valid) begin
        wslot <= ((wslot == 3'd5) | dr_last) ? 3'd0 : wslot + 3'd1;
      end
      rdv <= issue | (rdv & ~load & ~clobber);
      if (issue) begin
        rsel <= rrow[0];
      end
      if (load) begin
        rcnt <= rd_row[249:247] + 3'd1;
        rb <= '0;
      end else if (take) begin
        rcnt <= rcnt - 3'd1;
        rb <= rb + 3'd1;
      end
    end
  end

  // the row's beat count and last flag, taken with its last beat
  logic wend_gclk;

  tfec_cg u_cg_wend (
    .clk  (clk),
    .en   (rst | row_end),
    .te   (scan_en),
    .gclk (wend_gclk)
  );

  always_ff @(posedge wend_gclk) begin
    if (row_end) begin
      wlast <= dr_last;
      wnb <= wslot;
    end
  end

  // the reader keeps up with the line, so the buffer never fills
  always_ff @(posedge clk) begin
    if (!rst && wreq) begin
      assert (used < 8'd128) else $error("obuf: buffer full");
    end
    if (!rst && dr_valid) begin
      assert (!dr_first || (wslot == 3'd0)) else $error("obuf: codeword start inside a row");
    end
    // rrow does not move between the read and the load, so rsel addresses the loaded row
    if (!rst && load) begin
      assert (rsel == rrow[0]) else $error("obuf: row loaded from the macro that rrow does not address");
    end
  end

endmodule
