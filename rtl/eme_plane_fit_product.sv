module eme_plane_fit_product #(
  parameter int TERMS = 2,
  parameter int MULTIPLIER_W = 8,
  parameter int MULTIPLICAND_W = 16,
  parameter int RESULT_W = 24,
  parameter logic [TERMS-1:0] NEGATE = '0,
  parameter longint OFFSET = 0,
  parameter int COMPRESS_STAGES = 1,
  parameter int GROUP = 19,
  parameter bit SQUARE = 1'b0,
  parameter logic [TERMS-1:0][7:0] TERM_W = '0
) (
  input logic clk,
  input logic [TERMS-1:0][MULTIPLIER_W-1:0] multiplier,
  input logic [TERMS-1:0][MULTIPLICAND_W-1:0] multiplicand,
  output logic [RESULT_W-1:0] result
);

  // Sum of signed products (with SQUARE, of squares of unsigned multipliers) plus OFFSET,
  // modulo 2^RESULT_W, with latency COMPRESS_STAGES + 2. Each compression stage reduces
  // groups of GROUP rows to carry-save pairs, the last stage all remaining rows to one
  // pair. The final adder works in pieces of PIECE_W bits, the piece sums in one stage and
  // the carries between pieces in the next, so that no stage holds a carry chain longer
  // than a piece.
  localparam int PIECE_W = 14;
  localparam int ROWS = TERMS * MULTIPLIER_W + 1;
  localparam int PIECES = (RESULT_W + PIECE_W - 1) / PIECE_W;
  localparam int PADDED_W = PIECES * PIECE_W;

  function automatic int group_count(input int rows, input int stage);
    return stage == COMPRESS_STAGES - 1 ? 1 : (rows + GROUP - 1) / GROUP;
  endfunction

  function automatic int group_size(input int rows, input int stage, input int group);
    if (stage == COMPRESS_STAGES - 1) begin
      return rows;
    end
    return rows - group * GROUP < GROUP ? rows - group * GROUP : GROUP;
  endfunction

  function automatic int stage_rows(input int stage);
    int rows;
    rows = ROWS;
    for (int s = 0; s < stage; s++) begin
      int next;
      next = 0;
      for (int g = 0; g < group_count(rows, s); g++) begin
        next += group_size(rows, s, g) < 2 ? group_size(rows, s, g) : 2;
      end
      rows = next;
    end
    return rows;
  endfunction

  // 3:2 levels that bring count rows down to two
  function automatic int level_rows(input int count, input int level);
    int rows;
    rows = count;
    for (int l = 0; l < level; l++) begin
      if (rows > 2) begin
        rows -= rows / 3;
      end
    end
    return rows;
  endfunction

  function automatic int levels(input int count);
    int l;
    l = 0;
    while (level_rows(count, l) > 2) begin
      l++;
    end
    return l;
  endfunction

  // A row b m 2^i of signed m on w bits is kept as u 2^i, with u = b m + 2^(w-1) on w
  // bits, and a negative row as the complement of u. The constant row
  // takes the offsets, so that no row carries a sign extension.
  // a term may use fewer multiplicand bits than the port carries
  function automatic int term_width(input int term);
    return TERM_W[term] == 8'd0 ? MULTIPLICAND_W : int'(TERM_W[term]);
  endfunction

  function automatic logic negative(input int term, input int position);
    return (position == MULTIPLIER_W - 1) ^ NEGATE[term];
  endfunction

  function automatic logic [RESULT_W-1:0] constant_row();
    logic [RESULT_W-1:0] sum;
    sum = RESULT_W'(OFFSET);
    for (int t = 0; t < TERMS && !SQUARE; t++) begin
      for (int i = 0; i < MULTIPLIER_W; i++) begin
        if (negative(t, i)) begin
          sum = sum + (RESULT_W'(1) << (term_width(t) - 1 + i)) - ((RESULT_W'(1) << term_width(t)) - RESULT_W'(1) << i);
        end else begin
          sum = sum - (RESULT_W'(1) << (term_width(t) - 1 + i));
        end
      end
    end
    return sum;
  endfunction

  // partial product rows
  logic [RESULT_W-1:0] product_rows [ROWS];

  for (genvar t = 0; t < TERMS; t++) begin : gen_term
    for (genvar i = 0; i < MULTIPLIER_W && SQUARE; i++) begin : gen_square_row
      logic [2*MULTIPLIER_W-1:0] wide;

      // bit i alone at 2 i, and each product with a higher bit j twice, at i + j + 1
      always_comb begin
        wide = '0;
        wide[2*i] = multiplier[t][i];
        for (int j = i + 1; j < MULTIPLIER_W; j++) begin
          wide[i+j+1] = multiplier[t][i] & multiplier[t][j];
        end
      end

      assign product_rows[t*MULTIPLIER_W+i] = RESULT_W'(wide);
    end

    localparam int WIDTH = term_width(t);

    for (genvar i = 0; i < MULTIPLIER_W && !SQUARE; i++) begin : gen_row
      logic [WIDTH-1:0] biased;
      logic [WIDTH-1:0] row_bits;

      assign biased[WIDTH-1] = ~(multiplier[t][i] & multiplicand[t][WIDTH-1]);
      if (WIDTH > 1) begin : gen_low
        assign biased[WIDTH-2:0] = multiplier[t][i] ? multiplicand[t][WIDTH-2:0] : '0;
      end

      if (negative(t, i)) begin : gen_negative
        assign row_bits = ~biased;
      end else begin : gen_positive
        assign row_bits = biased;
      end

      assign product_rows[t*MULTIPLIER_W+i] = RESULT_W'(row_bits) << i;
    end
  end

  assign product_rows[ROWS-1] = constant_row();

  // compression stages
  for (genvar s = 0; s < COMPRESS_STAGES; s++) begin : gen_stage
    localparam int IN_ROWS = stage_rows(s);
    localparam int OUT_ROWS = stage_rows(s + 1);
    localparam int GROUPS = group_count(IN_ROWS, s);

    logic [RESULT_W-1:0] in_rows [IN_ROWS];
    logic [RESULT_W-1:0] compressed [OUT_ROWS];
    logic [RESULT_W-1:0] stored [OUT_ROWS];

    if (s == 0) begin : gen_first
      assign in_rows = product_rows;
    end else begin : gen_next
      assign in_rows = gen_stage[s-1].stored;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : gen_group
      localparam int SIZE = group_size(IN_ROWS, s, g);
      localparam int FIRST = s == COMPRESS_STAGES - 1 ? 0 : g * GROUP;
      localparam int LEVELS = levels(SIZE);

      logic [RESULT_W-1:0] work [LEVELS+1][SIZE] /*verilator split_var*/;

      for (genvar k = 0; k < SIZE; k++) begin : gen_load
        assign work[0][k] = in_rows[FIRST+k];
      end

      for (genvar l = 0; l < LEVELS; l++) begin : gen_level
        localparam int COUNT = level_rows(SIZE, l);
        localparam int TRIPLES = COUNT / 3;

        for (genvar j = 0; j < TRIPLES; j++) begin : gen_triple
          logic [RESULT_W-1:0] first;
          logic [RESULT_W-1:0] second;
          logic [RESULT_W-1:0] third;

          assign first = work[l][3*j];
          assign second = work[l][3*j+1];
          assign third = work[l][3*j+2];
          assign work[l+1][2*j] = first ^ second ^ third;
          assign work[l+1][2*j+1] = ((first & second) | (first & third) | (second & third)) << 1;
        end

        for (genvar k = 3 * TRIPLES; k < COUNT; k++) begin : gen_pass
          assign work[l+1][k-TRIPLES] = work[l][k];
        end
      end

      assign compressed[2*g] = work[LEVELS][0];
      if (SIZE > 1) begin : gen_pair
        assign compressed[2*g+1] = work[LEVELS][1];
      end
    end

    always_ff @(posedge clk) begin
      stored <= compressed;
    end
  end

  // final adder: piece sums, then carries between pieces
  localparam int LAST = COMPRESS_STAGES - 1;

  logic [PADDED_W-1:0] sum_row;
  logic [PADDED_W-1:0] carry_row;
  logic [PIECES-1:0][PIECE_W:0] piece_sum;
  logic [PADDED_W-1:0] total;

  assign sum_row = PADDED_W'(gen_stage[LAST].stored[0]);
  assign carry_row = PADDED_W'(gen_stage[LAST].stored[1]);

  always_ff @(posedge clk) begin
    for (int j = 0; j < PIECES; j++) begin
      piece_sum[j] <= (PIECE_W + 1)'(sum_row[j*PIECE_W +: PIECE_W]) + (PIECE_W + 1)'(carry_row[j*PIECE_W +: PIECE_W]);
    end
  end

  always_comb begin
    logic carry;
    carry = 1'b0;
    for (int j = 0; j < PIECES; j++) begin
      total[j*PIECE_W +: PIECE_W] = piece_sum[j][PIECE_W-1:0] + PIECE_W'(carry);
      carry = piece_sum[j][PIECE_W] | (carry & (&piece_sum[j][PIECE_W-1:0]));
    end
  end

  always_ff @(posedge clk) begin
    result <= total[RESULT_W-1:0];
  end

endmodule
