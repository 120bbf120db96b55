module eme_square_root #(
  parameter int INPUT_W = 17
) (
  input logic clk,
  input logic [INPUT_W-1:0] value,
  input logic overflow,
  output logic [7:0] root
);

  // Above 255 * 255 + 255 the rounded root exceeds 255, so the value saturates and the
  // remaining work is on 16 bits. Two result bits are found in each of four stages.
  localparam logic [15:0] LIMIT = 16'd65280;

  logic saturate [5];
  logic [15:0] radicand [5];
  logic [9:0] remainder [5];
  logic [7:0] partial_root [5];

  assign saturate[0] = overflow | (INPUT_W'(value) > INPUT_W'(LIMIT));
  assign radicand[0] = value[15:0];
  assign remainder[0] = '0;
  assign partial_root[0] = '0;

  for (genvar s = 0; s < 4; s++) begin : gen_stage
    logic [9:0] next_remainder [3];
    logic [7:0] next_root [3];

    assign next_remainder[0] = remainder[s];
    assign next_root[0] = partial_root[s];

    for (genvar k = 0; k < 2; k++) begin : gen_digit
      localparam int BIT = 14 - 4 * s - 2 * k;
      logic [11:0] trial_remainder;
      logic [11:0] trial_subtrahend;
      logic take;

      assign trial_remainder = {next_remainder[k], radicand[s][BIT +: 2]};
      assign trial_subtrahend = {2'b00, next_root[k], 2'b01};
      assign take = trial_remainder >= trial_subtrahend;
      assign next_remainder[k+1] = take ? 10'(trial_remainder - trial_subtrahend) : 10'(trial_remainder);
      assign next_root[k+1] = {next_root[k][6:0], take};
    end

    always_ff @(posedge clk) begin
      saturate[s+1] <= saturate[s];
      radicand[s+1] <= radicand[s];
      remainder[s+1] <= next_remainder[2];
      partial_root[s+1] <= next_root[2];
    end
  end

  // round to nearest: up when the remainder exceeds the root
  always_comb begin
    if (saturate[4]) begin
      root = 8'd255;
    end else if (remainder[4] > 10'(partial_root[4])) begin
      root = partial_root[4] + 8'd1;
    end else begin
      root = partial_root[4];
    end
  end

endmodule
