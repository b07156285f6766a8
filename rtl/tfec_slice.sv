module tfec_slice #(
  parameter int CHIEN_P = 42
) (
  // Clocks and reset
  input  logic        core_clk,
  input  logic        rst_n,
  // Line input (west), core_clk
  input  logic [39:0] line_data,
  input  logic        line_valid,
  input  logic        line_sob,
  // Client output (east), core_clk
  output logic [39:0] client_data,
  output logic        client_valid,
  output logic        client_sob,
  output logic        client_uncorr,
  // Ring (north), ring_clk
  input  logic        ring_clk,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  // Alarms (north), core_clk
  output logic        alarm_lol,
  output logic        alarm_uncorr,
  // Scan (north); chains are stitched in the layout
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // CHIEN_P is accepted from 42 to 64; one word's search must fit in 51 cycles.
  if ((CHIEN_P < 42) || (CHIEN_P > 64) || (((2047 + CHIEN_P - 1) / CHIEN_P) > 51)) begin : g_bad_chien_p
    $error("CHIEN_P out of range 42 to 64");
  end

  // The scan ports stand here for the layout's chains; the outputs are tied low.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Resets: one synchroniser per domain; scan_mode bypasses them.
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

  // ---------------------------------------------------------------------------
  // Front end -> inner syndromes, inner buffer
  logic        port_en;
  logic        fe_valid;
  logic [39:0] fe_data;
  logic [12:0] fe_beat;
  logic [6:0]  fe_word;
  logic [2:0]  fe_wslot;
  logic        fe_wend;
  logic [5:0]  fe_wend_n;
  logic        fe_last;
  logic        fe_blk;
  logic        fe_drop;
  logic        intake_en;
  logic        fe_locked;
  logic        fe_lock_loss;

  tfec_front u_front (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .line_data    (line_data),
    .line_valid   (line_valid),
    .line_sob     (line_sob),
    .port_en      (port_en),
    .fe_valid     (fe_valid),
    .fe_data      (fe_data),
    .fe_beat      (fe_beat),
    .fe_word      (fe_word),
    .fe_wslot     (fe_wslot),
    .fe_wend      (fe_wend),
    .fe_wend_n    (fe_wend_n),
    .fe_last      (fe_last),
    .fe_blk       (fe_blk),
    .fe_drop      (fe_drop),
    .intake_en    (intake_en),
    .locked       (fe_locked),
    .lock_loss    (fe_lock_loss)
  );

  // ---------------------------------------------------------------------------
  // Inner syndromes -> inner key equation, inner buffer
  logic        is_step;
  logic [39:0] is_win;
  logic        is_valid;
  logic        is_zero;
  logic [2:0]  is_slot;
  logic [6:0]  is_word;
  logic        is_blk;
  logic [87:0] is_syn;

  tfec_isyn u_isyn (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .fe_valid  (fe_valid),
    .fe_data   (fe_data),
    .fe_word   (fe_word),
    .fe_wslot  (fe_wslot),
    .fe_wend   (fe_wend),
    .fe_wend_n (fe_wend_n),
    .fe_last   (fe_last),
    .fe_blk    (fe_blk),
    .fe_drop   (fe_drop),
    .is_step   (is_step),
    .is_win    (is_win),
    .is_valid  (is_valid),
    .is_zero   (is_zero),
    .is_slot   (is_slot),
    .is_word   (is_word),
    .is_blk    (is_blk),
    .is_syn    (is_syn)
  );

  // ---------------------------------------------------------------------------
  // Inner key equation -> inner Chien
  logic        ik_valid;
  logic [98:0] ik_lambda;
  logic [3:0]  ik_deg;
  logic        ik_fail;
  logic [2:0]  ik_slot;

  tfec_ikes u_ikes (
    .clk       (core_clk),
    .rst       (core_rst),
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

  // ---------------------------------------------------------------------------
  // Inner Chien -> inner buffer: two error-record sets by word parity
  logic [1:0]   rec_valid;
  logic [5:0]   rec_slot;
  logic [175:0] rec_pos;
  logic [7:0]   rec_cnt;
  logic [1:0]   rec_flag;
  logic [1:0]   rec_free;

  tfec_ichien #(
    .CHIEN_P (CHIEN_P)
  ) u_ichien (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .ik_valid  (ik_valid),
    .ik_lambda (ik_lambda),
    .ik_deg    (ik_deg),
    .ik_fail   (ik_fail),
    .ik_slot   (ik_slot),
    .rec_valid (rec_valid),
    .rec_slot  (rec_slot),
    .rec_pos   (rec_pos),
    .rec_cnt   (rec_cnt),
    .rec_flag  (rec_flag),
    .rec_free  (rec_free)
  );

  // ---------------------------------------------------------------------------
  // Inner buffer -> deinterleaver
  logic        ib_valid;
  logic [39:0] ib_data;
  logic        ib_first;
  logic        ib_blk;
  logic        ib_abort;
  logic        ib_flag_valid;
  logic        ib_flag;
  logic [6:0]  ib_flag_word;
  logic        ib_stat_valid;
  logic        ib_stat_flag;
  logic [3:0]  ib_stat_cnt;

  tfec_ibuf u_ibuf (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .fe_valid      (fe_valid),
    .fe_word       (fe_word),
    .fe_wslot      (fe_wslot),
    .fe_wend       (fe_wend),
    .fe_wend_n     (fe_wend_n),
    .fe_last       (fe_last),
    .fe_blk        (fe_blk),
    .fe_drop       (fe_drop),
    .is_step       (is_step),
    .is_win        (is_win),
    .is_valid      (is_valid),
    .is_zero       (is_zero),
    .is_slot       (is_slot),
    .is_word       (is_word),
    .is_blk        (is_blk),
    .rec_valid     (rec_valid),
    .rec_slot      (rec_slot),
    .rec_pos       (rec_pos),
    .rec_cnt       (rec_cnt),
    .rec_flag      (rec_flag),
    .rec_free      (rec_free),
    .ib_valid      (ib_valid),
    .ib_data       (ib_data),
    .ib_first      (ib_first),
    .ib_blk        (ib_blk),
    .ib_abort      (ib_abort),
    .ib_flag_valid (ib_flag_valid),
    .ib_flag       (ib_flag),
    .ib_flag_word  (ib_flag_word),
    .ib_stat_valid (ib_stat_valid),
    .ib_stat_flag  (ib_stat_flag),
    .ib_stat_cnt   (ib_stat_cnt)
  );

  // ---------------------------------------------------------------------------
  // Deinterleaver -> outer syndromes, outer erasures, outer buffer
  logic        dr_valid;
  logic [39:0] dr_sym;
  logic        dr_first;
  logic        dr_last;
  logic [3:0]  dr_cw;
  logic        dr_blk;
  logic [83:0] dr_flags;

  tfec_dintl u_dintl (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .ib_valid      (ib_valid),
    .ib_data       (ib_data),
    .ib_first      (ib_first),
    .ib_blk        (ib_blk),
    .ib_abort      (ib_abort),
    .ib_flag_valid (ib_flag_valid),
    .ib_flag       (ib_flag),
    .ib_flag_word  (ib_flag_word),
    .dr_valid      (dr_valid),
    .dr_sym        (dr_sym),
    .dr_first      (dr_first),
    .dr_last       (dr_last),
    .dr_cw         (dr_cw),
    .dr_blk        (dr_blk),
    .dr_flags      (dr_flags)
  );

  // ---------------------------------------------------------------------------
  // Outer syndromes -> outer key equation, output
  logic         os_valid;
  logic         os_zero;
  logic [3:0]   os_cw;
  logic         os_blk;
  logic [159:0] os_syn;

  tfec_osyn u_osyn (
    .clk      (core_clk),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .dr_valid (dr_valid),
    .dr_sym   (dr_sym),
    .dr_first (dr_first),
    .dr_last  (dr_last),
    .dr_cw    (dr_cw),
    .dr_blk   (dr_blk),
    .os_valid (os_valid),
    .os_zero  (os_zero),
    .os_cw    (os_cw),
    .os_blk   (os_blk),
    .os_syn   (os_syn)
  );

  // ---------------------------------------------------------------------------
  // Outer erasures -> outer key equation
  logic         oe_valid;
  logic [169:0] oe_gamma;
  logic [4:0]   oe_cnt;
  logic         oe_over;

  tfec_oera u_oera (
    .clk      (core_clk),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .dr_valid (dr_valid),
    .dr_first (dr_first),
    .dr_cw    (dr_cw),
    .dr_flags (dr_flags),
    .oe_valid (oe_valid),
    .oe_gamma (oe_gamma),
    .oe_cnt   (oe_cnt),
    .oe_over  (oe_over)
  );

  // ---------------------------------------------------------------------------
  // Outer key equation -> outer Chien and Forney
  logic         ok_valid;
  logic [169:0] ok_psi;
  logic [159:0] ok_omega;
  logic [4:0]   ok_deg;
  logic         ok_fail;
  logic [3:0]   ok_cw;
  logic         ok_blk;

  tfec_okes u_okes (
    .clk      (core_clk),
    .rst      (core_rst),
    .scan_en  (scan_en),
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

  // ---------------------------------------------------------------------------
  // Outer Chien and Forney -> output: two errata-list sets by codeword parity
  logic [1:0]   el_valid;
  logic [7:0]   el_cw;
  logic [1:0]   el_blk;
  logic [1:0]   el_flag;
  logic [9:0]   el_cnt;
  logic [319:0] el_pos;
  logic [319:0] el_val;
  logic [1:0]   el_free;

  tfec_ochien u_ochien (
    .clk      (core_clk),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .ok_valid (ok_valid),
    .ok_psi   (ok_psi),
    .ok_omega (ok_omega),
    .ok_deg   (ok_deg),
    .ok_fail  (ok_fail),
    .ok_cw    (ok_cw),
    .ok_blk   (ok_blk),
    .el_valid (el_valid),
    .el_cw    (el_cw),
    .el_blk   (el_blk),
    .el_flag  (el_flag),
    .el_cnt   (el_cnt),
    .el_pos   (el_pos),
    .el_val   (el_val),
    .el_free  (el_free)
  );

  // ---------------------------------------------------------------------------
  // Outer buffer -> output
  logic        ob_valid;
  logic        ob_ready;
  logic [39:0] ob_sym;
  logic        ob_first;
  logic        ob_last;
  logic [3:0]  ob_cw;
  logic        ob_blk;

  tfec_obuf u_obuf (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .dr_valid  (dr_valid),
    .dr_sym    (dr_sym),
    .dr_first  (dr_first),
    .dr_last   (dr_last),
    .dr_cw     (dr_cw),
    .dr_blk    (dr_blk),
    .ob_valid  (ob_valid),
    .ob_ready  (ob_ready),
    .ob_sym    (ob_sym),
    .ob_first  (ob_first),
    .ob_last   (ob_last),
    .ob_cw     (ob_cw),
    .ob_blk    (ob_blk)
  );

  // ---------------------------------------------------------------------------
  // Output -> client pins
  logic       out_stat_valid;
  logic       out_stat_flag;
  logic [4:0] out_stat_cnt;
  logic       out_blk_done;
  logic       out_blk_uncorr;

  tfec_out u_out (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .os_valid       (os_valid),
    .os_zero        (os_zero),
    .os_cw          (os_cw),
    .os_blk         (os_blk),
    .el_valid       (el_valid),
    .el_cw          (el_cw),
    .el_blk         (el_blk),
    .el_flag        (el_flag),
    .el_cnt         (el_cnt),
    .el_pos         (el_pos),
    .el_val         (el_val),
    .el_free        (el_free),
    .ob_valid       (ob_valid),
    .ob_ready       (ob_ready),
    .ob_sym         (ob_sym),
    .ob_first       (ob_first),
    .ob_last        (ob_last),
    .ob_cw          (ob_cw),
    .ob_blk         (ob_blk),
    .client_data    (client_data),
    .client_valid   (client_valid),
    .client_sob     (client_sob),
    .client_uncorr  (client_uncorr),
    .out_stat_valid (out_stat_valid),
    .out_stat_flag  (out_stat_flag),
    .out_stat_cnt   (out_stat_cnt),
    .out_blk_done   (out_blk_done),
    .out_blk_uncorr (out_blk_uncorr)
  );

  // ---------------------------------------------------------------------------
  // Registers (core_clk) and ring node (ring_clk)
  logic         rg_port_en;
  logic         rg_snap_tgl;
  logic         rg_ring_ack;
  logic         rg_core_up;
  logic         rg_snap_done_tgl;
  logic [3:0]   rg_status;
  logic [191:0] rg_shadow;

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
    .rg_shadow        (rg_shadow)
  );

endmodule
