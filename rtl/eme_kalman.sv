module eme_kalman
  import eme_pkg::*;
(
  input logic clk,
  input logic [31:0] map_cell,
  input logic cleared,
  input logic [31:0] measurement,
  output logic [31:0] fused
);

  localparam int GAIN_W = 15;
  localparam int GAIN_STEP_BITS = 2;
  localparam int GAIN_LATENCY = (GAIN_W + GAIN_STEP_BITS - 1) / GAIN_STEP_BITS + 1;
  localparam int PRODUCT_LATENCY = 3;
  localparam int HOLD_LAST = GAIN_LATENCY + PRODUCT_LATENCY;

  logic [15:0] height;
  logic [15:0] variance;
  logic [15:0] measured;
  logic [15:0] measured_variance;

  assign height = map_cell[15:0];
  assign variance = map_cell[31:16];
  assign measured = measurement[15:0];
  assign measured_variance = measurement[31:16];

  // gain
  // the gain is rdiv(v * 2^15, v + w) = floor((v * 2^15 + floor(s / 2)) / s) for s = v + w,
  // at most 2^15, so a 15-bit quotient whose overflow means exactly 2^15, and v + w = 0
  // divides 0 by 1 to give a gain of 0
  logic [16:0] variance_sum;
  logic [31:0] numerator;
  logic [16:0] denominator;
  logic both_zero;
  logic [GAIN_W-1:0] gain;
  logic gain_full;

  assign variance_sum = 17'(variance) + 17'(measured_variance);
  assign numerator = {1'b0, variance, 15'h0000} + 32'(variance_sum[16:1]);
  assign both_zero = variance == 16'h0000 && measured_variance == 16'h0000;
  assign denominator = {variance_sum[16:1], variance_sum[0] || both_zero};

  eme_divider #(
    .NUMERATOR_W(32),
    .DENOMINATOR_W(17),
    .QUOTIENT_W(GAIN_W),
    .STEP_BITS(GAIN_STEP_BITS)
  ) gain_divider (
    .clk(clk),
    .numerator(numerator),
    .denominator(denominator),
    .quotient(gain),
    .overflow(gain_full)
  );

  // case selection
  // base is the result without an update, and prior holds the cell height when an update
  // is due and no data otherwise
  logic [31:0] base_hold [1:HOLD_LAST];
  logic [15:0] prior_hold [1:HOLD_LAST];

  always_ff @(posedge clk) begin
    if (measured != NO_DATA) begin
      base_hold[1] <= measurement;
    end else if (cleared) begin
      base_hold[1] <= {16'h0000, NO_DATA};
    end else begin
      base_hold[1] <= map_cell;
    end
    prior_hold[1] <= measured == NO_DATA || cleared ? NO_DATA : height;
  end

  for (genvar k = 2; k <= HOLD_LAST; k++) begin : gen_hold
    always_ff @(posedge clk) begin
      base_hold[k] <= base_hold[k-1];
      prior_hold[k] <= prior_hold[k-1];
    end
  end

  // difference magnitude, ready with the gain
  logic [16:0] difference;
  logic [15:0] magnitude_hold [GAIN_LATENCY:HOLD_LAST];
  logic negative_hold [GAIN_LATENCY:HOLD_LAST];

  always_ff @(posedge clk) begin
    difference <= {base_hold[GAIN_LATENCY-2][15], base_hold[GAIN_LATENCY-2][15:0]} - {prior_hold[GAIN_LATENCY-2][15], prior_hold[GAIN_LATENCY-2]};
    magnitude_hold[GAIN_LATENCY] <= difference[16] ? 16'(-difference) : difference[15:0];
    negative_hold[GAIN_LATENCY] <= difference[16];
  end

  for (genvar k = GAIN_LATENCY + 1; k <= HOLD_LAST; k++) begin : gen_magnitude
    always_ff @(posedge clk) begin
      magnitude_hold[k] <= magnitude_hold[k-1];
      negative_hold[k] <= negative_hold[k-1];
    end
  end

  // gain products, rounded at bit 15, with the gain a cycle ahead of the other factor
  logic [30:0] height_product;
  logic [30:0] variance_product;
  logic gain_full_hold [1:PRODUCT_LATENCY];

  eme_multiplier #(
    .A_W(16),
    .B_W(GAIN_W),
    .PRODUCT_W(31),
    .KEPT_ROWS(4),
    .SELECT_REGISTER(1'b1)
  ) height_multiplier (
    .clk(clk),
    .a(magnitude_hold[GAIN_LATENCY+1]),
    .b(gain),
    .addend(31'h4000),
    .product(height_product)
  );

  eme_multiplier #(
    .A_W(16),
    .B_W(GAIN_W),
    .PRODUCT_W(31),
    .KEPT_ROWS(4),
    .SELECT_REGISTER(1'b1)
  ) variance_multiplier (
    .clk(clk),
    .a(base_hold[GAIN_LATENCY+1][31:16]),
    .b(gain),
    .addend(31'h4000),
    .product(variance_product)
  );

  always_ff @(posedge clk) begin
    gain_full_hold[1] <= gain_full;
  end

  for (genvar k = 2; k <= PRODUCT_LATENCY; k++) begin : gen_gain_full
    always_ff @(posedge clk) begin
      gain_full_hold[k] <= gain_full_hold[k-1];
    end
  end

  // update
  logic [15:0] step;
  logic [15:0] new_height;
  logic [15:0] new_variance;

  assign step = gain_full_hold[PRODUCT_LATENCY] ? magnitude_hold[HOLD_LAST] : height_product[30:15];
  assign new_height = negative_hold[HOLD_LAST] ? prior_hold[HOLD_LAST] - step : prior_hold[HOLD_LAST] + step;
  assign new_variance = gain_full_hold[PRODUCT_LATENCY] ? base_hold[HOLD_LAST][31:16] : variance_product[30:15];

  logic update;

  always_ff @(posedge clk) begin
    update <= prior_hold[HOLD_LAST-1] != NO_DATA;
  end

  always_ff @(posedge clk) begin
    fused <= update ? {new_variance, new_height} : base_hold[HOLD_LAST];
  end

endmodule
