module eme_multiplier #(
  parameter int TERMS = 1,
  parameter int A_W = 16,
  parameter int B_W = 16,
  parameter bit A_SIGNED = 1'b0,
  parameter int ADDENDS = 1,
  parameter int PRODUCT_W = 32,
  parameter int KEPT_ROWS = 4
) (
  input logic clk,
  input logic [TERMS-1:0][A_W-1:0] a,
  input logic [TERMS-1:0][B_W-1:0] b,
  input logic [ADDENDS-1:0][PRODUCT_W-1:0] addend,
  output logic [PRODUCT_W-1:0] product
);

  localparam int SIGN_ROWS = A_SIGNED ? TERMS + 1 : 0;
  localparam int ROWS = TERMS * B_W + SIGN_ROWS + ADDENDS;

  logic [PRODUCT_W-1:0] rows [ROWS];

  // partial products
  for (genvar t = 0; t < TERMS; t++) begin : gen_term
    for (genvar j = 0; j < B_W; j++) begin : gen_row
      assign rows[t*B_W+j] = b[t][j] ? PRODUCT_W'(a[t]) << j : '0;
    end
  end

  // sign correction
  // the rows weigh a's top bit +2^(A_W-1) instead of -2^(A_W-1), so a negative a adds
  // -(b << A_W), which is its complement plus one
  if (A_SIGNED) begin : gen_signed
    for (genvar t = 0; t < TERMS; t++) begin : gen_term
      assign rows[TERMS*B_W+t] = ~(PRODUCT_W'(a[t][A_W-1] ? b[t] : '0) << A_W);
    end
    assign rows[TERMS*B_W+TERMS] = PRODUCT_W'(TERMS);
  end

  for (genvar k = 0; k < ADDENDS; k++) begin : gen_addend
    assign rows[TERMS*B_W+SIGN_ROWS+k] = addend[k];
  end

  // first half of the carry-save tree
  logic [PRODUCT_W-1:0] kept [KEPT_ROWS];
  logic [PRODUCT_W-1:0] kept_q [KEPT_ROWS];

  eme_multiplier_compressor #(
    .W(PRODUCT_W),
    .ROWS(ROWS),
    .TARGET(KEPT_ROWS)
  ) first_half (
    .rows_in(rows),
    .rows_out(kept)
  );

  always_ff @(posedge clk) begin
    kept_q <= kept;
  end

  // second half and carry-propagate sum
  logic [PRODUCT_W-1:0] pair [2];

  eme_multiplier_compressor #(
    .W(PRODUCT_W),
    .ROWS(KEPT_ROWS),
    .TARGET(2)
  ) second_half (
    .rows_in(kept_q),
    .rows_out(pair)
  );

  always_ff @(posedge clk) begin
    product <= pair[0] + pair[1];
  end

endmodule
