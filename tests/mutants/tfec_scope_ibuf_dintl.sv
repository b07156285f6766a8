// Proof scope of the deinterleaver mutant: the inner buffer and the deinterleaver as in
// tfec_slice, joined by the ib_* stream. Every other input is a free port of the scope; every
// output of both units is an output of the scope.
module tfec_scope_ibuf_dintl (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         fe_valid,
  input  logic [6:0]   fe_word,
  input  logic [2:0]   fe_wslot,
  input  logic         fe_wend,
  input  logic [5:0]   fe_wend_n,
  input  logic         fe_last,
  input  logic         fe_blk,
  input  logic         fe_drop,
  input  logic         is_step,
  input  logic [39:0]  is_win,
  input  logic         is_valid,
  input  logic         is_zero,
  input  logic [2:0]   is_slot,
  input  logic [6:0]   is_word,
  input  logic         is_blk,
  input  logic [1:0]   rec_valid,
  input  logic [5:0]   rec_slot,
  input  logic [175:0] rec_pos,
  input  logic [7:0]   rec_cnt,
  input  logic [1:0]   rec_flag,
  output logic [1:0]   rec_free,
  output logic         ib_valid,
  output logic [39:0]  ib_data,
  output logic         ib_first,
  output logic         ib_blk,
  output logic         ib_abort,
  output logic         ib_flag_valid,
  output logic         ib_flag,
  output logic [6:0]   ib_flag_word,
  output logic         ib_stat_valid,
  output logic         ib_stat_flag,
  output logic [3:0]   ib_stat_cnt,
  output logic         dr_valid,
  output logic [39:0]  dr_sym,
  output logic         dr_first,
  output logic         dr_last,
  output logic [3:0]   dr_cw,
  output logic         dr_blk,
  output logic [83:0]  dr_flags
);

  tfec_ibuf u_ibuf (.*);
  tfec_dintl u_dintl (.*);

endmodule
