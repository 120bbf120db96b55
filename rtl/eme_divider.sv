module eme_divider #(
  parameter int NUMERATOR_W = 32,
  parameter int DENOMINATOR_W = 16,
  parameter int QUOTIENT_W = 16,
  parameter int STEP_BITS = 1
) (
  input logic clk,
  input logic [NUMERATOR_W-1:0] numerator,
  input logic [DENOMINATOR_W-1:0] denominator,
  output logic [QUOTIENT_W-1:0] quotient,
  output logic overflow
);

  localparam int PADDED_W = NUMERATOR_W > QUOTIENT_W ? NUMERATOR_W : QUOTIENT_W + 1;
  localparam int HIGH_W = PADDED_W - QUOTIENT_W;
  localparam int COMPARE_W = HIGH_W > DENOMINATOR_W ? HIGH_W : DENOMINATOR_W;

  // input register
  logic [PADDED_W-1:0] padded;
  logic [HIGH_W-1:0] high_q;
  logic [QUOTIENT_W-1:0] low_q;
  logic [DENOMINATOR_W-1:0] divisor_q;

  assign padded = PADDED_W'(numerator);

  always_ff @(posedge clk) begin
    high_q <= padded[PADDED_W-1:QUOTIENT_W];
    low_q <= padded[QUOTIENT_W-1:0];
    divisor_q <= denominator;
  end

  // overflow and initial remainder
  logic [COMPARE_W-1:0] high_wide;
  logic [COMPARE_W-1:0] divisor_wide;

  assign high_wide = COMPARE_W'(high_q);
  assign divisor_wide = COMPARE_W'(divisor_q);

  // step k works on the remainder, the divisor, and a word whose top QUOTIENT_W - k bits are
  // numerator bits still to be used and whose low k bits are quotient bits found so far;
  // a register follows every STEP_BITS steps
  logic [DENOMINATOR_W-1:0] remainder [QUOTIENT_W] /*verilator split_var*/;
  logic [DENOMINATOR_W-1:0] divisor [QUOTIENT_W] /*verilator split_var*/;
  logic [QUOTIENT_W-1:0] bits [QUOTIENT_W+1] /*verilator split_var*/;
  logic overflow_stage [QUOTIENT_W+1] /*verilator split_var*/;
  logic [DENOMINATOR_W:0] partial [QUOTIENT_W] /*verilator split_var*/;
  logic [DENOMINATOR_W+1:0] difference [QUOTIENT_W] /*verilator split_var*/;
  logic take [QUOTIENT_W] /*verilator split_var*/;

  assign remainder[0] = high_wide[DENOMINATOR_W-1:0];
  assign divisor[0] = divisor_q;
  assign bits[0] = low_q;
  assign overflow_stage[0] = high_wide >= divisor_wide;

  for (genvar k = 0; k < QUOTIENT_W; k++) begin : gen_step
    if (k % STEP_BITS == 0) begin : gen_first
      assign partial[k] = {remainder[k], bits[k][QUOTIENT_W-1]};
      assign difference[k] = {1'b0, partial[k]} - {2'b00, divisor[k]};
    end else begin : gen_select
      // both outcomes of the step before are tried at once, and its decision picks one
      logic [DENOMINATOR_W:0] partial_taken;
      logic [DENOMINATOR_W:0] partial_kept;
      logic [DENOMINATOR_W+1:0] difference_taken;
      logic [DENOMINATOR_W+1:0] difference_kept;

      assign partial_taken = {difference[k-1][DENOMINATOR_W-1:0], bits[k][QUOTIENT_W-1]};
      assign partial_kept = {partial[k-1][DENOMINATOR_W-1:0], bits[k][QUOTIENT_W-1]};
      assign difference_taken = {1'b0, partial_taken} - {2'b00, divisor[k]};
      assign difference_kept = {1'b0, partial_kept} - {2'b00, divisor[k]};
      assign partial[k] = take[k-1] ? partial_taken : partial_kept;
      assign difference[k] = take[k-1] ? difference_taken : difference_kept;
    end

    assign take[k] = ~difference[k][DENOMINATOR_W+1];

    if ((k + 1) % STEP_BITS == 0 || k == QUOTIENT_W - 1) begin : gen_register
      always_ff @(posedge clk) begin
        bits[k+1] <= QUOTIENT_W'({bits[k], take[k]});
        overflow_stage[k+1] <= overflow_stage[k];
      end

      if (k < QUOTIENT_W - 1) begin : gen_carry
        always_ff @(posedge clk) begin
          remainder[k+1] <= take[k] ? difference[k][DENOMINATOR_W-1:0] : partial[k][DENOMINATOR_W-1:0];
          divisor[k+1] <= divisor[k];
        end
      end
    end else begin : gen_chain
      assign bits[k+1] = QUOTIENT_W'({bits[k], take[k]});
      assign overflow_stage[k+1] = overflow_stage[k];
      assign divisor[k+1] = divisor[k];
    end
  end

  assign quotient = bits[QUOTIENT_W];
  assign overflow = overflow_stage[QUOTIENT_W];

endmodule
