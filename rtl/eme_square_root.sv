module eme_square_root #(
  parameter int INPUT_W = 17
) (
  input logic clk,
  input logic [INPUT_W-1:0] value,
  input logic overflow,
  output logic [7:0] root
);

  // Above 255 * 255 + 255 the rounded root exceeds 255, so the value saturates and the
  // remaining work is on 16 bits. One result bit is found in each of eight stages.
  localparam logic [15:0] LIMIT = 16'd65280;

  logic saturate [9];
  logic [15:0] radicand [9];
  logic [9:0] remainder [9];
  logic [7:0] partial_root [9];

  assign saturate[0] = overflow | (INPUT_W'(value) > INPUT_W'(LIMIT));
  assign radicand[0] = value[15:0];
  assign remainder[0] = '0;
  assign partial_root[0] = '0;

  for (genvar s = 0; s < 8; s++) begin : gen_stage
    localparam int BIT = 14 - 2 * s;
    logic [11:0] trial_remainder;
    logic [11:0] trial_subtrahend;
    logic take;

    assign trial_remainder = {remainder[s], radicand[s][BIT +: 2]};
    assign trial_subtrahend = {2'b00, partial_root[s], 2'b01};
    assign take = trial_remainder >= trial_subtrahend;

    always_ff @(posedge clk) begin
      saturate[s+1] <= saturate[s];
      radicand[s+1] <= radicand[s];
      remainder[s+1] <= take ? 10'(trial_remainder - trial_subtrahend) : 10'(trial_remainder);
      partial_root[s+1] <= {partial_root[s][6:0], take};
    end
  end

  // round to nearest: up when the remainder exceeds the root
  always_comb begin
    if (saturate[8]) begin
      root = 8'd255;
    end else if (remainder[8] > 10'(partial_root[8])) begin
      root = partial_root[8] + 8'd1;
    end else begin
      root = partial_root[8];
    end
  end

endmodule
