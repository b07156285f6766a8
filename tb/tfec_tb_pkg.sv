package tfec_tb_pkg;

  import tfec_codes_pkg::*;

  // line and code sizes
  localparam int WORD_BITS = 2048;
  localparam int CODE_BITS = 2047;
  localparam int INFO_BITS = 1959;
  localparam int WORDS = 84;
  localparam int BEATS = 4301;
  localparam int CWS = 16;
  localparam int CW_LEN = 1023;
  localparam int CW_INFO = 1007;
  localparam int STREAM_SYMS = 16368;
  localparam int OUT_BEATS = 4028;
  localparam int PAYLOAD_BITS = 161120;

  // field tables
  int gf10_exp [2046];
  int gf10_log [1024];
  int gf11_exp [4094];
  int gf11_log [2048];

  function automatic void build_tables();
    int x;
    x = 1;
    for (int i = 0; i < 1023; i++) begin
      gf10_exp[i] = x;
      gf10_exp[i + 1023] = x;
      gf10_log[x] = i;
      x = x << 1;
      if (x[10]) x = x ^ int'(OUTER_FIELD_POLY);
    end
    x = 1;
    for (int i = 0; i < 2047; i++) begin
      gf11_exp[i] = x;
      gf11_exp[i + 2047] = x;
      gf11_log[x] = i;
      x = x << 1;
      if (x[11]) x = x ^ int'(INNER_FIELD_POLY);
    end
  endfunction

  function automatic int mul10(int a, int b);
    if (a == 0 || b == 0) return 0;
    return gf10_exp[gf10_log[a] + gf10_log[b]];
  endfunction

  function automatic int mul11(int a, int b);
    if (a == 0 || b == 0) return 0;
    return gf11_exp[gf11_log[a] + gf11_log[b]];
  endfunction

  // own generator, so runs repeat when the simulator reseeds $urandom
  class tb_rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      bit [63:0] mixed;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      mixed = state * 64'h2545_f491_4f6c_dd1d;
      return mixed[63:32];
    endfunction

    function int below(int n);
      bit [63:0] wide;
      wide = 64'(next()) * 64'(n);
      return int'(wide[63:32]);
    endfunction

    function real uniform();
      return (real'(next()) + 1.0) / 4294967297.0;
    endfunction

    function bit [39:0] beat();
      return {next(), 8'(next())};
    endfunction
  endclass

  // one block: source, channel and the outcome that the decoding rules give
  class tfec_block;
    int id;

    // source: outer codewords as encoded, and as sent to the inner encoder
    bit [9:0] cw [CWS][CW_LEN];
    bit [9:0] tx [CWS][CW_LEN];

    // line image before and after the channel
    bit [39:0] clean [BEATS];
    bit [39:0] line [BEATS];

    // line control; a partial block is accepted and then dropped, so some of its inner
    // words may be counted
    int sob_at;
    int extra_sob_at;
    int gap_at [$];
    int gap_len [$];
    bit deliver;
    bit partial;

    // outcome
    bit [83:0] wflag;
    int wbits [WORDS];
    int cw_e [CWS];
    int cw_nu [CWS];
    int cw_wrong [CWS];
    bit cw_flag [CWS];
    bit [39:0] exp_data [OUT_BEATS];
    bit exp_unc [OUT_BEATS];
    longint in_corr;
    longint in_unc;
    longint out_corr;
    longint out_unc;
    bit any_unc;
    int mismatches;
    int undetermined;

    // timing: cycle in which the block's last beat is driven
    longint last_beat_cycle;

    function new(int id_value);
      id = id_value;
      sob_at = 0;
      extra_sob_at = -1;
      deliver = 1'b1;
      partial = 1'b0;
      in_corr = 0;
      in_unc = 0;
      out_corr = 0;
      out_unc = 0;
      any_unc = 1'b0;
      mismatches = 0;
      undetermined = 0;
      wflag = '0;
      last_beat_cycle = -1;
    endfunction

    // payload and outer encoding
    function void make_payload(tb_rng rng);
      int rem [16];
      int fb;
      for (int c = 0; c < CWS; c++) begin
        for (int k = 0; k < 16; k++) rem[k] = 0;
        for (int j = 0; j < CW_INFO; j++) begin
          cw[c][j] = 10'(rng.next());
          fb = int'(cw[c][j]) ^ rem[15];
          for (int k = 15; k > 0; k--) rem[k] = rem[k - 1] ^ mul10(fb, int'(RS_GEN_POLY[10 * k +: 10]));
          rem[0] = mul10(fb, int'(RS_GEN_POLY[9:0]));
        end
        for (int k = 0; k < 16; k++) cw[c][CW_INFO + k] = 10'(rem[15 - k]);
        for (int j = 0; j < CW_LEN; j++) tx[c][j] = cw[c][j];
      end
    endfunction

    // a symbol error that the inner code does not see
    function void symbol_error(int c, int j, bit [9:0] value);
      tx[c][j] = tx[c][j] ^ value;
    endfunction

    // stream, inner encoding, line image
    function void make_line();
      bit [87:0] rem;
      bit info;
      bit fb;
      int b;
      int s;
      for (int k = 0; k < BEATS; k++) clean[k] = '0;
      for (int w = 0; w < WORDS; w++) begin
        rem = '0;
        for (int k = 0; k < INFO_BITS; k++) begin
          b = w * INFO_BITS + k;
          s = b / 10;
          if (s < STREAM_SYMS) info = tx[s % CWS][s / CWS][9 - (b % 10)];
          else info = 1'b0;
          put_clean(w * WORD_BITS + k, info);
          fb = info ^ rem[87];
          rem = rem << 1;
          if (fb) rem = rem ^ BCH_GEN_POLY[87:0];
        end
        for (int k = 0; k < 88; k++) put_clean(w * WORD_BITS + INFO_BITS + k, rem[87 - k]);
      end
      for (int k = 0; k < BEATS; k++) line[k] = clean[k];
    endfunction

    function bit line_bit(int n);
      return line[n / 40][39 - (n % 40)];
    endfunction

    function bit clean_bit(int n);
      return clean[n / 40][39 - (n % 40)];
    endfunction

    function void put_clean(int n, bit value);
      clean[n / 40][39 - (n % 40)] = value;
    endfunction

    // channel
    function void flip(int n);
      line[n / 40][39 - (n % 40)] = ~line[n / 40][39 - (n % 40)];
    endfunction

    function void flip_word(int w, int k);
      flip(w * WORD_BITS + k);
    endfunction

    // n distinct bit errors among the code bits of word w
    function void word_errors(tb_rng rng, int w, int n);
      int picked [$];
      int k;
      bit fresh;
      while (picked.size() < n) begin
        k = rng.below(CODE_BITS);
        fresh = 1'b1;
        foreach (picked[i]) if (picked[i] == k) fresh = 1'b0;
        if (fresh) begin
          picked.push_back(k);
          flip_word(w, k);
        end
      end
    endfunction

    function void random_errors(tb_rng rng, real ber);
      real step;
      longint n;
      n = 0;
      forever begin
        step = $ln(rng.uniform()) / $ln(1.0 - ber);
        n = n + longint'($floor(step));
        if (n >= BEATS * 40) break;
        flip(int'(n));
        n = n + 1;
      end
    endfunction

    // the outcome by the decoding rules of the specification
    function void expect_outcome();
      bit [9:0] r [STREAM_SYMS];
      bit erased [STREAM_SYMS];
      int b;
      int w;
      int k;
      int p;
      int c;
      int j;
      bit bitv;
      bit [9:0] value;

      in_corr = 0;
      in_unc = 0;
      wflag = '0;
      for (w = 0; w < WORDS; w++) begin
        wbits[w] = 0;
        for (k = 0; k < CODE_BITS; k++) begin
          if (line_bit(w * WORD_BITS + k) != clean_bit(w * WORD_BITS + k)) wbits[w]++;
        end
        if (wbits[w] > 8) begin
          wflag[w] = 1'b1;
          in_unc++;
        end else begin
          in_corr += wbits[w];
        end
      end

      for (int s = 0; s < STREAM_SYMS; s++) begin
        value = '0;
        for (int i = 0; i < 10; i++) begin
          b = 10 * s + i;
          w = b / INFO_BITS;
          k = b % INFO_BITS;
          if (wflag[w]) bitv = line_bit(w * WORD_BITS + k);
          else bitv = clean_bit(w * WORD_BITS + k);
          value[9 - i] = bitv;
        end
        r[s] = value;
        erased[s] = wflag[(10 * s) / INFO_BITS] | wflag[(10 * s + 9) / INFO_BITS];
      end

      out_corr = 0;
      out_unc = 0;
      any_unc = 1'b0;
      undetermined = 0;
      for (c = 0; c < CWS; c++) begin
        cw_e[c] = 0;
        cw_nu[c] = 0;
        cw_wrong[c] = 0;
        for (j = 0; j < CW_LEN; j++) begin
          if (erased[16 * j + c]) cw_e[c]++;
          if (r[16 * j + c] != cw[c][j]) begin
            cw_wrong[c]++;
            if (!erased[16 * j + c]) cw_nu[c]++;
          end
        end
        if (cw_e[c] > 0 && cw_e[c] <= 16 && cw_e[c] + 2 * cw_nu[c] > 17) undetermined++;
        if (cw_e[c] <= 16) cw_flag[c] = (cw_e[c] + 2 * cw_nu[c]) > 16;
        else cw_flag[c] = cw_wrong[c] > 8;
        if (cw_flag[c]) begin
          out_unc++;
          any_unc = 1'b1;
        end else begin
          out_corr += cw_wrong[c];
        end
      end

      for (k = 0; k < OUT_BEATS; k++) begin
        exp_data[k] = '0;
        exp_unc[k] = 1'b0;
      end
      for (c = 0; c < CWS; c++) begin
        for (j = 0; j < CW_INFO; j++) begin
          p = c * CW_INFO + j;
          value = cw_flag[c] ? r[16 * j + c] : cw[c][j];
          exp_data[p / 4][39 - 10 * (p % 4) -: 10] = value;
          if (cw_flag[c]) exp_unc[p / 4] = 1'b1;
        end
      end
    endfunction

    // no bit error in any inner word's code bits
    function bit inner_clean();
      for (int w = 0; w < WORDS; w++) if (wbits[w] != 0) return 1'b0;
      return 1'b1;
    endfunction

    function string summary();
      string text;
      int flagged;
      flagged = 0;
      for (int c = 0; c < CWS; c++) if (cw_flag[c]) flagged++;
      text = $sformatf("block %0d: %0d inner words flagged, %0d inner bits corrected, %0d outer symbols corrected, %0d codewords flagged",
                       id, in_unc, in_corr, out_corr, flagged);
      return text;
    endfunction

    // per codeword: erasures, errors outside them, wrong symbols, flag
    function string detail();
      string text;
      text = $sformatf("block %0d flagged words %h;", id, wflag);
      for (int c = 0; c < CWS; c++)
        text = {text, $sformatf(" cw%0d e%0d nu%0d wrong%0d%s", c, cw_e[c], cw_nu[c], cw_wrong[c], cw_flag[c] ? " F" : "")};
      return text;
    endfunction
  endclass

  // line plan: a block, valid beats of random data with starts where listed, or a gap
  typedef enum int {L_BLOCK, L_RAW, L_GAP} line_kind_t;

  class line_item;
    line_kind_t kind;
    tfec_block blk;
    int len;
    int sobs [$];

    function new(line_kind_t kind_value, int len_value);
      kind = kind_value;
      len = len_value;
      blk = null;
    endfunction
  endclass

  // checks of the encoder: every syndrome of a sent codeword is zero
  function automatic int bch_syndrome(tfec_block blk, int w, int k);
    int acc;
    int ak;
    acc = 0;
    ak = gf11_exp[k % 2047];
    for (int n = 0; n < CODE_BITS; n++) begin
      acc = mul11(acc, ak);
      if (blk.clean_bit(w * WORD_BITS + n)) acc = acc ^ 1;
    end
    return acc;
  endfunction

  function automatic int rs_syndrome(tfec_block blk, int c, int i);
    int acc;
    acc = 0;
    for (int j = 0; j < CW_LEN; j++) acc = mul10(acc, gf10_exp[i]) ^ int'(blk.cw[c][j]);
    return acc;
  endfunction

endpackage
