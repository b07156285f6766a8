module tfec_ichien_eval #(
  parameter int CHIEN_P = 48
) (
  input  logic [87:0]        coef,
  input  logic [10:0]        coef0,
  output logic [CHIEN_P-1:0] root
);

  // alpha^e in GF(2^11), x^11 + x^2 + 1
  function automatic logic [10:0] alpha_pow(input int e);
    logic [10:0] v;
    v = 11'd1;
    for (int i = 0; i < e % 2047; i++) begin
      v = {v[9:0], 1'b0} ^ (v[10] ? 11'h005 : 11'h000);
    end
    return v;
  endfunction

  // Column 11(j-1)+k of position p's matrix is alpha^(k + j(p+1)): coefficient bit k of
  // lambda_j, times the position's power of lambda_j's variable.
  function automatic logic [967:0] position_columns(input int p);
    logic [967:0] cols;
    logic [10:0] v;
    for (int j = 1; j < 9; j++) begin
      v = alpha_pow(j * (p + 1));
      for (int k = 0; k < 11; k++) begin
        cols[11 * (11 * (j - 1) + k) +: 11] = v;
        v = {v[9:0], 1'b0} ^ (v[10] ? 11'h005 : 11'h000);
      end
    end
    return cols;
  endfunction

  function automatic logic [7:0] group_mask(input logic [967:0] cols, input int q, input int b);
    logic [7:0] m;
    for (int i = 0; i < 8; i++) begin
      m[i] = cols[11 * (8 * q + i) + b];
    end
    return m;
  endfunction

  // Shared sums. Each of the 88 coefficient bits falls in one of 11 bytes. Every XOR of a
  // subset of a byte is built once, from two nibble sums, and each evaluated bit is the XOR
  // of one such sum per byte. This takes about a third of the gates of a separate XOR tree
  // for each bit, and each coefficient bit drives a handful of gates.
  logic [15:0]  nibble [22];
  logic [255:0] byte_sum [11];

  always_comb begin
    for (int h = 0; h < 22; h++) begin
      for (int m = 0; m < 16; m++) begin
        nibble[h][m] = ^(coef[4 * h +: 4] & 4'(m));
      end
    end
    for (int q = 0; q < 11; q++) begin
      for (int m = 0; m < 256; m++) begin
        byte_sum[q][m] = nibble[2 * q][m % 16] ^ nibble[2 * q + 1][m / 16];
      end
    end
  end

  for (genvar p = 0; p < CHIEN_P; p++) begin : g_pos
    localparam logic [967:0] COLS = position_columns(p);

    logic [10:0] terms [11];
    logic [10:0] value;

    always_comb begin
      for (int b = 0; b < 11; b++) begin
        for (int q = 0; q < 11; q++) begin
          terms[b][q] = byte_sum[q][group_mask(COLS, q, b)];
        end
        value[b] = coef0[b] ^ (^terms[b]);
      end
    end

    assign root[p] = (value == 11'd0);
  end

endmodule
