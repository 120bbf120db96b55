module eme_multiplier #(
  parameter int TERMS = 1,
  parameter int A_W = 16,
  parameter int B_W = 16,
  parameter bit A_SIGNED = 1'b0,
  parameter bit B_SIGNED = 1'b0,
  parameter int ADDENDS = 1,
  parameter int PRODUCT_W = 32,
  parameter int KEPT_ROWS = 4,
  parameter bit PRODUCT_REGISTER = 1'b1,
  parameter bit SELECT_REGISTER = 1'b0,
  parameter logic [TERMS-1:0][3:0] TERM_DIGITS = '0
) (
  input logic clk,
  input logic [TERMS-1:0][A_W-1:0] a,
  input logic [TERMS-1:0][B_W-1:0] b,
  input logic [ADDENDS-1:0][PRODUCT_W-1:0] addend,
  output logic [PRODUCT_W-1:0] product
);

  // radix-4 booth digits of b, each selecting 0, a or 2a and its negation; a term whose b is
  // known to fit in fewer digits can be given that count in TERM_DIGITS (0 keeps them all)
  localparam int DIGITS = B_SIGNED ? (B_W + 1) / 2 : (B_W + 2) / 2;
  localparam int ROW_W = A_W + 2;

  function automatic int digits_of(int t);
    return TERM_DIGITS[t] == 4'd0 ? DIGITS : int'(TERM_DIGITS[t]);
  endfunction

  function automatic int first_row(int t);
    int total;
    total = 0;
    for (int u = 0; u < t; u++) begin
      total = total + digits_of(u) + 1;
    end
    return total;
  endfunction

  localparam int ROWS = first_row(TERMS) + 1 + ADDENDS;

  // every row holds its value plus 2^(ROW_W-1) so that no sign extension is needed, and this
  // constant takes the offsets back out
  function automatic logic [PRODUCT_W-1:0] offset_correction();
    logic [PRODUCT_W-1:0] total;
    total = '0;
    for (int t = 0; t < TERMS; t++) begin
      for (int j = 0; j < digits_of(t); j++) begin
        total = total - (PRODUCT_W'(1) << (ROW_W - 1 + 2 * j));
      end
    end
    return total;
  endfunction

  logic [PRODUCT_W-1:0] rows [ROWS];

  for (genvar t = 0; t < TERMS; t++) begin : gen_term
    localparam int TERM_DIGIT_COUNT = digits_of(t);
    localparam int BASE = first_row(t);

    logic [ROW_W-1:0] multiplicand;
    logic [2*DIGITS:0] recoded;
    logic single [TERM_DIGIT_COUNT];
    logic double [TERM_DIGIT_COUNT];
    logic negative [TERM_DIGIT_COUNT];

    assign multiplicand = A_SIGNED ? ROW_W'($signed(a[t])) : ROW_W'(a[t]);
    assign recoded = B_SIGNED ? {(2*DIGITS)'($signed(b[t])), 1'b0} : {(2*DIGITS)'(b[t]), 1'b0};

    for (genvar j = 0; j < TERM_DIGIT_COUNT; j++) begin : gen_digit
      logic [2:0] triple;
      logic single_d;
      logic double_d;
      logic negative_d;
      logic [ROW_W-1:0] magnitude;
      logic [ROW_W-1:0] value;

      assign triple = recoded[2*j +: 3];
      assign single_d = triple[1] ^ triple[0];
      assign double_d = triple == 3'b100 || triple == 3'b011;
      assign negative_d = triple[2] && !(triple[1] && triple[0]);

      // registered selects make b lead a by one cycle
      if (SELECT_REGISTER) begin : gen_select_register
        always_ff @(posedge clk) begin
          single[j] <= single_d;
          double[j] <= double_d;
          negative[j] <= negative_d;
        end
      end else begin : gen_select_open
        assign single[j] = single_d;
        assign double[j] = double_d;
        assign negative[j] = negative_d;
      end

      assign magnitude = ({ROW_W{single[j]}} & multiplicand) | ({ROW_W{double[j]}} & (multiplicand << 1));
      assign value = magnitude ^ {ROW_W{negative[j]}};

      // the negation's +1 of the digit below fills the free bit under this row
      if (j == 0) begin : gen_first
        assign rows[BASE] = PRODUCT_W'({~value[ROW_W-1], value[ROW_W-2:0]});
      end else begin : gen_next
        assign rows[BASE+j] = (PRODUCT_W'({~value[ROW_W-1], value[ROW_W-2:0]}) << (2 * j)) | (PRODUCT_W'(negative[j-1]) << (2 * j - 2));
      end
    end

    assign rows[BASE+TERM_DIGIT_COUNT] = PRODUCT_W'(negative[TERM_DIGIT_COUNT-1]) << (2 * TERM_DIGIT_COUNT - 2);
  end

  assign rows[first_row(TERMS)] = offset_correction();

  for (genvar k = 0; k < ADDENDS; k++) begin : gen_addend
    assign rows[first_row(TERMS)+1+k] = addend[k];
  end

  // first part of the carry-save tree
  logic [PRODUCT_W-1:0] kept [KEPT_ROWS];
  logic [PRODUCT_W-1:0] kept_q [KEPT_ROWS];

  eme_multiplier_compressor #(
    .W(PRODUCT_W),
    .ROWS(ROWS),
    .TARGET(KEPT_ROWS)
  ) first_part (
    .rows_in(rows),
    .rows_out(kept)
  );

  always_ff @(posedge clk) begin
    kept_q <= kept;
  end

  // rest of the tree and carry-propagate sum
  logic [PRODUCT_W-1:0] pair [2];

  eme_multiplier_compressor #(
    .W(PRODUCT_W),
    .ROWS(KEPT_ROWS),
    .TARGET(2)
  ) second_part (
    .rows_in(kept_q),
    .rows_out(pair)
  );

  if (PRODUCT_REGISTER) begin : gen_register
    always_ff @(posedge clk) begin
      product <= pair[0] + pair[1];
    end
  end else begin : gen_open
    assign product = pair[0] + pair[1];
  end

endmodule
