module tfec_dintl_wsplit (
  input  logic [39:0]  ib_data,
  input  logic [2:0]   take,
  output logic [119:0] branch
);

  // One branch of the chunk stream a pair, split where the stream enters the unit. A branch
  // carries the stream only while its pair takes a chunk and is zero otherwise.
  for (genvar i = 0; i < 3; i++) begin : g_branch
    assign branch[40*i +: 40] = ib_data & {40{take[i]}};
  end

endmodule
