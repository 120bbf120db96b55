module eme_plane_fit_product #(
  parameter int MULTIPLIER_W = 8,
  parameter int MULTIPLICAND_W = 16,
  parameter int CHUNKS = 1,
  parameter int RESULT_W = 24,
  parameter bit SUBTRACT = 1'b0
) (
  input logic clk,
  input logic signed [MULTIPLIER_W-1:0] first_multiplier,
  input logic signed [MULTIPLICAND_W-1:0] first_multiplicand,
  input logic signed [MULTIPLIER_W-1:0] second_multiplier,
  input logic signed [MULTIPLICAND_W-1:0] second_multiplicand,
  output logic signed [RESULT_W-1:0] result
);

  // The multipliers are cut into CHUNKS slices. The first stage forms the sum of products of
  // each slice, and one adder stage per halving joins them: latency 1, 2 or 3 for 1, 2 or 4.
  localparam int CHUNK_W = (MULTIPLIER_W + CHUNKS - 1) / CHUNKS;
  localparam int PARTIAL_W = CHUNK_W + MULTIPLICAND_W + 2;

  logic signed [PARTIAL_W-1:0] partial [CHUNKS];

  for (genvar k = 0; k < CHUNKS; k++) begin : gen_chunk
    logic signed [CHUNK_W:0] first_slice;
    logic signed [CHUNK_W:0] second_slice;

    // low slices are unsigned, the top slice keeps the sign
    if (k == CHUNKS - 1) begin : gen_top
      assign first_slice = (CHUNK_W + 1)'(first_multiplier >>> (k * CHUNK_W));
      assign second_slice = (CHUNK_W + 1)'(second_multiplier >>> (k * CHUNK_W));
    end else begin : gen_low
      assign first_slice = $signed({1'b0, first_multiplier[k*CHUNK_W +: CHUNK_W]});
      assign second_slice = $signed({1'b0, second_multiplier[k*CHUNK_W +: CHUNK_W]});
    end

    always_ff @(posedge clk) begin
      if (SUBTRACT) begin
        partial[k] <= first_slice * first_multiplicand - second_slice * second_multiplicand;
      end else begin
        partial[k] <= first_slice * first_multiplicand + second_slice * second_multiplicand;
      end
    end
  end

  if (CHUNKS == 1) begin : gen_one
    assign result = RESULT_W'(partial[0]);
  end else if (CHUNKS == 2) begin : gen_two
    always_ff @(posedge clk) begin
      result <= RESULT_W'(partial[0]) + (RESULT_W'(partial[1]) <<< CHUNK_W);
    end
  end else begin : gen_four
    localparam int PAIR_W = PARTIAL_W + CHUNK_W + 1;

    logic signed [PAIR_W-1:0] low_pair;
    logic signed [PAIR_W-1:0] high_pair;

    always_ff @(posedge clk) begin
      low_pair <= PAIR_W'(partial[0]) + (PAIR_W'(partial[1]) <<< CHUNK_W);
      high_pair <= PAIR_W'(partial[2]) + (PAIR_W'(partial[3]) <<< CHUNK_W);
      result <= RESULT_W'(low_pair) + (RESULT_W'(high_pair) <<< (2 * CHUNK_W));
    end
  end

endmodule
