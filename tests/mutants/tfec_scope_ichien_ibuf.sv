// Proof scope of the inner Chien mutant: the inner Chien search and the inner buffer as in
// tfec_slice, joined by the rec_* records. Every other input is a free port of the scope; every
// output of both units is an output of the scope.
module tfec_scope_ichien_ibuf #(
  parameter int CHIEN_P = 42
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         ik_valid,
  input  logic [98:0]  ik_lambda,
  input  logic [3:0]   ik_deg,
  input  logic         ik_fail,
  input  logic [2:0]   ik_slot,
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
  output logic [3:0]   ib_stat_cnt
);

  logic [1:0]   rec_valid;
  logic [5:0]   rec_slot;
  logic [175:0] rec_pos;
  logic [7:0]   rec_cnt;
  logic [1:0]   rec_flag;
  logic [1:0]   rec_free;

  tfec_ichien #(.CHIEN_P (CHIEN_P)) u_ichien (.*);
  tfec_ibuf u_ibuf (.*);

endmodule
