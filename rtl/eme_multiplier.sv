module eme_multiplier #(
  parameter int TERMS = 1,
  parameter int A_W = 16,
  parameter int B_W = 16,
  parameter bit A_SIGNED = 1'b0,
  parameter bit B_SIGNED = 1'b0,
  parameter int ADDENDS = 1,
  parameter int PRODUCT_W = 32,
  parameter int KEPT_ROWS = 4,
  parameter bit PRODUCT_REGISTER = 1'b1
) (
  input logic clk,
  input logic [TERMS-1:0][A_W-1:0] a,
  input logic [TERMS-1:0][B_W-1:0] b,
  input logic [ADDENDS-1:0][PRODUCT_W-1:0] addend,
  output logic [PRODUCT_W-1:0] product
);

  // radix-4 booth digits of b, each selecting 0, a or 2a and its negation
  localparam int DIGITS = B_SIGNED ? (B_W + 1) / 2 : (B_W + 2) / 2;
  localparam int ROW_W = A_W + 2;
  localparam int ROWS = TERMS * (DIGITS + 1) + 1 + ADDENDS;

  // every row holds its value plus 2^(ROW_W-1) so that no sign extension is needed, and this
  // constant takes the offsets back out
  function automatic logic [PRODUCT_W-1:0] offset_correction();
    logic [PRODUCT_W-1:0] total;
    total = '0;
    for (int t = 0; t < TERMS; t++) begin
      for (int j = 0; j < DIGITS; j++) begin
        total = total - (PRODUCT_W'(1) << (ROW_W - 1 + 2 * j));
      end
    end
    return total;
  endfunction

  logic [PRODUCT_W-1:0] rows [ROWS];

  for (genvar t = 0; t < TERMS; t++) begin : gen_term
    logic [ROW_W-1:0] multiplicand;
    logic [2*DIGITS:0] recoded;
    logic negative [DIGITS];

    assign multiplicand = A_SIGNED ? ROW_W'($signed(a[t])) : ROW_W'(a[t]);
    assign recoded = B_SIGNED ? {(2*DIGITS)'($signed(b[t])), 1'b0} : {(2*DIGITS)'(b[t]), 1'b0};

    for (genvar j = 0; j < DIGITS; j++) begin : gen_digit
      logic [2:0] triple;
      logic single;
      logic double;
      logic [ROW_W-1:0] magnitude;
      logic [ROW_W-1:0] value;

      assign triple = recoded[2*j +: 3];
      assign single = triple[1] ^ triple[0];
      assign double = triple == 3'b100 || triple == 3'b011;
      assign negative[j] = triple[2] && !(triple[1] && triple[0]);
      assign magnitude = ({ROW_W{single}} & multiplicand) | ({ROW_W{double}} & (multiplicand << 1));
      assign value = magnitude ^ {ROW_W{negative[j]}};

      // the negation's +1 of the digit below fills the free bit under this row
      if (j == 0) begin : gen_first
        assign rows[t*(DIGITS+1)] = PRODUCT_W'({~value[ROW_W-1], value[ROW_W-2:0]});
      end else begin : gen_next
        assign rows[t*(DIGITS+1)+j] = (PRODUCT_W'({~value[ROW_W-1], value[ROW_W-2:0]}) << (2 * j)) | (PRODUCT_W'(negative[j-1]) << (2 * j - 2));
      end
    end

    assign rows[t*(DIGITS+1)+DIGITS] = PRODUCT_W'(negative[DIGITS-1]) << (2 * DIGITS - 2);
  end

  assign rows[TERMS*(DIGITS+1)] = offset_correction();

  for (genvar k = 0; k < ADDENDS; k++) begin : gen_addend
    assign rows[TERMS*(DIGITS+1)+1+k] = addend[k];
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
