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
  localparam int WAIT = 3;

  logic [31:0] cell_hold [1:WAIT];
  logic requested_hold [1:WAIT];
  logic [16:0] distance_hold [1:WAIT];

  always_ff @(posedge clk) begin
    cell_hold[1] <= fused;
    requested_hold[1] <= requested;
    distance_hold[1] <= distance;
  end

  for (genvar k = 2; k <= WAIT; k++) begin : gen_hold
    always_ff @(posedge clk) begin
      cell_hold[k] <= cell_hold[k-1];
      requested_hold[k] <= requested_hold[k-1];
      distance_hold[k] <= distance_hold[k-1];
    end
  end

  // sums
  logic [31:0] cell_s1;
  logic requested_s1;
  logic [17:0] upper_s1;
  logic [17:0] lower_s1;
  logic [16:0] clear_sum_s1;
  logic [16:0] drift_sum_s1;

  always_ff @(posedge clk) begin
    cell_s1 <= cell_hold[WAIT];
    requested_s1 <= requested_hold[WAIT];
    upper_s1 <= 18'(distance_hold[WAIT]) + 18'(margin);
    lower_s1 <= 18'(distance_hold[WAIT]) - 18'(margin);
    clear_sum_s1 <= 17'(cell_hold[WAIT][31:16]) + 17'(clear_step);
    drift_sum_s1 <= 17'(cell_hold[WAIT][31:16]) + 17'(drift_step);
  end

  // saturation and clear limit
  logic [15:0] clear_variance;
  logic [31:0] cell_s2;
  logic requested_s2;
  logic [17:0] upper_s2;
  logic [17:0] lower_s2;
  logic [31:0] passed_s2;
  logic [15:0] drift_variance_s2;

  assign clear_variance = clear_sum_s1[16] ? 16'hffff : clear_sum_s1[15:0];

  always_ff @(posedge clk) begin
    cell_s2 <= cell_s1;
    requested_s2 <= requested_s1;
    upper_s2 <= upper_s1;
    lower_s2 <= lower_s1;
    if (clear_variance >= clear_limit) begin
      passed_s2 <= {16'h0000, NO_DATA};
    end else begin
      passed_s2 <= {clear_variance, cell_s1[15:0]};
    end
    drift_variance_s2 <= drift_sum_s1[16] ? 16'hffff : drift_sum_s1[15:0];
  end

  // depth comparison
  logic compared;
  logic passed;
  logic occluded;

  assign compared = requested_s2 && depth != 16'h0000;
  assign passed = upper_s2 < 18'(depth);
  assign occluded = !lower_s2[17] && lower_s2[16:0] > 17'(depth);

  always_ff @(posedge clk) begin
    if (compared && passed) begin
      result <= passed_s2;
    end else if (compared && occluded) begin
      result <= {drift_variance_s2, cell_s2[15:0]};
    end else begin
      result <= cell_s2;
    end
  end

endmodule
