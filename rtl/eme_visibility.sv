module eme_visibility
  import eme_pkg::*;
(
  input logic clk,
  input logic [31:0] fused,
  input logic requested,
  input logic [16:0] distance,
  input logic [15:0] depth,
  input logic [15:0] margin,
  input logic [15:0] clear_step,
  input logic [15:0] drift_step,
  input logic [15:0] clear_limit,
  output logic [31:0] result
);

  // cell, requested and distance come with the request registers, and depth answers
  // the request six cycles later, when result is loaded
  localparam int WAIT = 5;

  logic [31:0] cell_hold [1:WAIT];
  logic requested_hold [1:WAIT];
  logic [16:0] distance_hold [1:WAIT-1];

  always_ff @(posedge clk) begin
    cell_hold[1] <= fused;
    requested_hold[1] <= requested;
    distance_hold[1] <= distance;
  end

  for (genvar k = 2; k <= WAIT; k++) begin : gen_hold
    always_ff @(posedge clk) begin
      cell_hold[k] <= cell_hold[k-1];
      requested_hold[k] <= requested_hold[k-1];
    end
  end

  for (genvar k = 2; k <= WAIT - 1; k++) begin : gen_distance
    always_ff @(posedge clk) begin
      distance_hold[k] <= distance_hold[k-1];
    end
  end

  // sums and saturation, a cycle ahead of the depth
  logic [15:0] variance;
  logic [16:0] clear_sum;
  logic [16:0] drift_sum;
  logic [15:0] clear_variance;
  logic [15:0] drift_variance;
  logic at_limit;
  logic [17:0] upper;
  logic [17:0] lower;

  assign variance = cell_hold[WAIT-1][31:16];
  assign clear_sum = 17'(variance) + 17'(clear_step);
  assign drift_sum = 17'(variance) + 17'(drift_step);

  always_ff @(posedge clk) begin
    clear_variance <= clear_sum[16] ? 16'hffff : clear_sum[15:0];
    drift_variance <= drift_sum[16] ? 16'hffff : drift_sum[15:0];
    at_limit <= clear_sum[16] || clear_sum[15:0] >= clear_limit;
    upper <= 18'(distance_hold[WAIT-1]) + 18'(margin);
    lower <= 18'(distance_hold[WAIT-1]) - 18'(margin);
  end

  // depth comparison
  logic [31:0] waiting;
  logic compared;
  logic passed;
  logic occluded;

  assign waiting = cell_hold[WAIT];
  assign compared = requested_hold[WAIT] && depth != 16'h0000;
  assign passed = upper < 18'(depth);
  assign occluded = !lower[17] && lower[16:0] > 17'(depth);

  always_ff @(posedge clk) begin
    if (compared && passed && at_limit) begin
      result <= {16'h0000, NO_DATA};
    end else if (compared && passed) begin
      result <= {clear_variance, waiting[15:0]};
    end else if (compared && occluded) begin
      result <= {drift_variance, waiting[15:0]};
    end else begin
      result <= waiting;
    end
  end

endmodule
