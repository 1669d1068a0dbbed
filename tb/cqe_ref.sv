// Reference model of the CQE job for the top-level testbench

package cqe_ref;

  localparam longint unsigned P = 64'd2013265921;
  localparam longint unsigned R_MOD_P = 64'd268435454;
  localparam longint unsigned R_INVERSE = 64'd943718400;
  localparam int unsigned LOAD_DELAY = 3;
  localparam int unsigned MAC_DELAY = 8;
  localparam int unsigned BASE_WEIGHT = 1;
  localparam int unsigned EXT_WEIGHT = 24;
  localparam int unsigned TERM_BUDGET = 582;

  // field
  function automatic longint unsigned fadd(longint unsigned a, longint unsigned b);
    return (a + b) % P;
  endfunction

  function automatic longint unsigned fsub(longint unsigned a, longint unsigned b);
    return (a + P - b) % P;
  endfunction

  function automatic longint unsigned fmul(longint unsigned a, longint unsigned b);
    return (a * b) % P;
  endfunction

  function automatic longint unsigned fpow(longint unsigned a, longint unsigned e);
    longint unsigned result = 1;
    longint unsigned base = a % P;
    while (e != 0) begin
      if (e[0])
        result = fmul(result, base);
      base = fmul(base, base);
      e = e >> 1;
    end
    return result;
  endfunction

  function automatic longint unsigned finv(longint unsigned a);
    return fpow(a, P - 2);
  endfunction


  // a * b * R^-1 mod p, the evaluator's product
  function automatic longint unsigned mont(longint unsigned a, longint unsigned b);
    return fmul(fmul(a, b), R_INVERSE);
  endfunction

  function automatic longint unsigned to_mont(longint unsigned a);
    return fmul(a, R_MOD_P);
  endfunction

  // extension GF(p)[x]/(x^4 - 11), c0 in bits 31:0
  function automatic longint unsigned coef(logic [127:0] value, int index);
    return 64'(value[32*index +: 31]);
  endfunction

  function automatic logic [127:0] ext_pack(longint unsigned c0, longint unsigned c1,
                                            longint unsigned c2, longint unsigned c3);
    return {32'(c3), 32'(c2), 32'(c1), 32'(c0)};
  endfunction

  function automatic logic [127:0] ext_add(logic [127:0] a, logic [127:0] b);
    return ext_pack(fadd(coef(a, 0), coef(b, 0)), fadd(coef(a, 1), coef(b, 1)),
                    fadd(coef(a, 2), coef(b, 2)), fadd(coef(a, 3), coef(b, 3)));
  endfunction

  function automatic logic [127:0] ext_scale(logic [127:0] a, longint unsigned s);
    return ext_pack(fmul(coef(a, 0), s), fmul(coef(a, 1), s),
                    fmul(coef(a, 2), s), fmul(coef(a, 3), s));
  endfunction

  function automatic logic [127:0] ext_mul(logic [127:0] a, logic [127:0] b);
    longint unsigned product [7];
    for (int k = 0; k < 7; k++)
      product[k] = 0;
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 4; j++)
        product[i+j] = fadd(product[i+j], fmul(coef(a, i), coef(b, j)));
    return ext_pack(fadd(product[0], fmul(11, product[4])),
                    fadd(product[1], fmul(11, product[5])),
                    fadd(product[2], fmul(11, product[6])),
                    product[3]);
  endfunction

  typedef struct {
    logic [127:0] sum;
    int           base_terms;
    int           ext_terms;
    bit           ext_open;
  } row_result_t;

  // job state and row evaluation
  class job_model;

    // smallest quadratic non-residue, so that its powers give every 2^k-th root
    static function longint unsigned non_residue();
      longint unsigned g = 2;
      while (fpow(g, (P - 1) / 2) != P - 1)
        g++;
      return g;
    endfunction

    static function longint unsigned root_of_unity(int unsigned order);
      return fpow(non_residue(), (P - 1) / order);
    endfunction

    static logic [31:0]  program_word [256];
    static int unsigned  program_length;
    static logic [30:0]  constant_value [16];
    static logic [127:0] alpha [256];
    static longint unsigned zinv [16];


    // operation word fields
    static function int unsigned field(logic [31:0] word, int low, int width);
      return int'((word >> low) & ((32'd1 << width) - 1));
    endfunction

    // One row of the program with the slot timing of the operand register file.
    // Writes land at the start of slot j + 3 (load) or j + 8 (multiply-add),
    // the multiply-add after the load, and landings past the row are lost.
    static function row_result_t eval_row(logic [30:0] current [32], logic [30:0] successor [32]);
      row_result_t  result;
      longint unsigned register_file [16];
      bit           load_issued [256];
      int unsigned  load_pair [256];
      longint unsigned load_low [256];
      longint unsigned load_high [256];
      bit           mac_issued [256];
      int unsigned  mac_destination [256];
      longint unsigned mac_value [256];
      logic [127:0] partial;
      int           coefficient;
      int           term;

      result.sum = '0;
      result.base_terms = 0;
      result.ext_terms = 0;
      coefficient = 0;
      term = 0;
      partial = '0;
      for (int r = 0; r < 16; r++)
        register_file[r] = 0;

      for (int j = 0; j < int'(program_length); j++) begin
        logic [31:0] word = program_word[j];
        longint unsigned a;
        longint unsigned b;
        longint unsigned c;
        int emit;

        if (j >= int'(LOAD_DELAY) && load_issued[j-LOAD_DELAY]) begin
          register_file[2*load_pair[j-LOAD_DELAY]] = load_low[j-LOAD_DELAY];
          register_file[2*load_pair[j-LOAD_DELAY]+1] = load_high[j-LOAD_DELAY];
        end
        if (j >= int'(MAC_DELAY) && mac_issued[j-MAC_DELAY])
          register_file[mac_destination[j-MAC_DELAY]] = mac_value[j-MAC_DELAY];

        load_issued[j] = word[21];
        load_pair[j] = field(word, 27, 3);
        if (word[22]) begin
          load_low[j] = 64'(successor[2*field(word, 23, 4)]);
          load_high[j] = 64'(successor[2*field(word, 23, 4)+1]);
        end else begin
          load_low[j] = 64'(current[2*field(word, 23, 4)]);
          load_high[j] = 64'(current[2*field(word, 23, 4)+1]);
        end

        mac_issued[j] = word[18];
        mac_destination[j] = field(word, 0, 4);
        a = register_file[field(word, 4, 4)];
        b = word[16] ? 64'(constant_value[field(word, 8, 4)]) : register_file[field(word, 8, 4)];
        c = word[17] ? 64'(constant_value[field(word, 12, 4)]) : register_file[field(word, 12, 4)];
        mac_value[j] = fadd(mont(a, b), c);

        emit = field(word, 19, 2);
        if (word[18] && emit == 1) begin
          result.sum = ext_add(result.sum, ext_scale(alpha[term % 256], mac_value[j]));
          result.base_terms++;
          term++;
        end
        if (word[18] && emit == 2) begin
          partial[32*coefficient +: 32] = 32'(mac_value[j]);
          coefficient++;
          if (coefficient == 4) begin
            result.sum = ext_add(result.sum, ext_mul(partial, alpha[term % 256]));
            result.ext_terms++;
            term++;
            coefficient = 0;
          end
        end
      end
      result.ext_open = (coefficient != 0);
      return result;
    endfunction

    static function logic [127:0] quotient(logic [127:0] sum, int coset);
      return ext_scale(sum, fmul(zinv[coset], R_INVERSE));
    endfunction

    // Z(k) = s^n w^k - 1; returns 0 when some coset has a zero zerofier
    static function bit build_zinv(longint unsigned shift, longint unsigned root, int log_n, int log_b);
      longint unsigned shift_n = fpow(shift, 64'd1 << log_n);
      bit fine = 1;
      for (int k = 0; k < (1 << log_b); k++) begin
        longint unsigned z = fsub(fmul(shift_n, fpow(root, k)), 1);
        if (z == 0)
          fine = 0;
        zinv[k] = (z == 0) ? 0 : finv(z);
      end
      return fine;
    endfunction

  endclass

  // trace row of a coset at stream position u, lane-interleaved block order
  function automatic int stream_row(int n, int lanes, int position);
    int round_rows = 8 * lanes;
    int round_base = (position / round_rows) * round_rows;
    int used = lanes;
    int u;
    if (round_base + round_rows > n)
      used = (n - round_base) / 8;
    u = position - round_base;
    return round_base + 8 * (u % used) + u / used;
  endfunction

endpackage
