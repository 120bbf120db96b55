module eme_projection (
  input logic clk,
  input logic rst_n,
  input logic [6:0] column,
  input logic [7:0] row,
  input logic [15:0] height,
  input logic valid,
  input logic [215:0] transform,
  input logic [15:0] fx,
  input logic [15:0] fy,
  input logic [15:0] cx,
  input logic [15:0] cy,
  input logic [15:0] near,
  output logic request,
  output logic [11:0] pixel,
  output logic [16:0] distance
);

  // column and row lead height by one cycle, and valid lags height by twelve
  localparam int PRODUCT_LATENCY = 3;
  localparam int IMAGE_LATENCY = 1;
  localparam int PIXEL_W = 6;
  localparam int PIXEL_STEP_BITS = 1;
  localparam int QUOTIENT_LATENCY = (PIXEL_W + PIXEL_STEP_BITS - 1) / PIXEL_STEP_BITS + 1;
  localparam int CAMERA_STAGE = PRODUCT_LATENCY + 1;
  localparam int LAST = CAMERA_STAGE + IMAGE_LATENCY + QUOTIENT_LATENCY;

  // cell centre
  logic [12:0] position_x;
  logic [13:0] position_y;

  always_ff @(posedge clk) begin
    position_x <= 13'({column, 5'b00000}) + 13'({column, 3'b000}) + 13'd20;
    position_y <= 14'({row, 5'b00000}) + 14'({row, 3'b000}) + 14'd20;
  end

  // rotation, where the centre of a cell in logical rows and columns 0 to 127 fits in
  // seven booth digits
  logic [24:0] camera [3];

  for (genvar i = 0; i < 3; i++) begin : gen_axis
    logic [15:0] rotation_x;
    logic [15:0] rotation_y;
    logic [15:0] rotation_z;
    logic [23:0] translation;
    logic [31:0] sum;
    logic round_up;

    assign rotation_x = transform[16*(3*i) +: 16];
    assign rotation_y = transform[16*(3*i+1) +: 16];
    assign rotation_z = transform[16*(3*i+2) +: 16];
    assign translation = transform[144+24*i +: 24];

    eme_multiplier #(
      .TERMS(3),
      .A_W(16),
      .B_W(16),
      .A_SIGNED(1'b1),
      .B_SIGNED(1'b1),
      .PRODUCT_W(32),
      .KEPT_ROWS(8),
      .SELECT_REGISTER(1'b1),
      .TERM_DIGITS({4'd0, 4'd7, 4'd7})
    ) rotation_multiplier (
      .clk(clk),
      .a({rotation_z, rotation_y, rotation_x}),
      .b({height, 16'(position_y), 16'(position_x)}),
      .addend(32'h0000_0000),
      .product(sum)
    );

    // rshift by 14 with ties away from zero, then translation
    assign round_up = sum[13] && (!sum[31] || sum[12:0] != 13'h0000);

    always_ff @(posedge clk) begin
      camera[i] <= 25'($signed(sum[31:14])) + 25'($signed(translation)) + 25'(round_up);
    end
  end

  // perspective division
  // with n = FX q(0) and d = q(2), rdiv(n, d) + CX = floor(m / 2d) where
  // m = 2 FX q(0) + (2 CX + 1) q(2) - (n < 0), and the pixel is floor(floor(m / 512) / d)
  logic [23:0] axial;
  logic [15:0] near_limit;
  logic front;
  logic [16:0] clamped;

  assign axial = camera[2][23:0];
  assign near_limit = {near[15:1], near[0] || near == 16'h0000};
  assign front = !camera[2][24] && (axial[23:16] != 8'h00 || axial[15:0] >= near_limit);
  assign clamped = axial[23:17] != 7'h00 ? 17'h1ffff : axial[16:0];

  logic [23:0] denominator_s1;

  always_ff @(posedge clk) begin
    denominator_s1 <= axial;
  end

  logic [PIXEL_W-1:0] quotient [2];
  logic overflow [2];
  logic negative [2];

  for (genvar i = 0; i < 2; i++) begin : gen_image_axis
    logic [15:0] focal;
    logic [15:0] centre;
    logic below_zero;
    logic [42:0] scaled;

    assign focal = i == 0 ? fx : fy;
    assign centre = i == 0 ? cx : cy;
    assign below_zero = camera[i][24] && focal != 16'h0000;

    eme_multiplier #(
      .TERMS(2),
      .A_W(26),
      .B_W(17),
      .A_SIGNED(1'b1),
      .PRODUCT_W(43),
      .KEPT_ROWS(4),
      .PRODUCT_REGISTER(1'b0)
    ) image_multiplier (
      .clk(clk),
      .a({2'b00, axial, camera[i], 1'b0}),
      .b({centre, 1'b1, 1'b0, focal}),
      .addend({43{below_zero}}),
      .product(scaled)
    );

    eme_divider #(
      .NUMERATOR_W(33),
      .DENOMINATOR_W(24),
      .QUOTIENT_W(PIXEL_W),
      .STEP_BITS(PIXEL_STEP_BITS)
    ) divider (
      .clk(clk),
      .numerator(scaled[41:9]),
      .denominator(denominator_s1),
      .quotient(quotient[i]),
      .overflow(overflow[i])
    );

    logic negative_hold [CAMERA_STAGE+IMAGE_LATENCY+1:LAST];

    always_ff @(posedge clk) begin
      negative_hold[CAMERA_STAGE+IMAGE_LATENCY+1] <= scaled[42];
    end

    for (genvar k = CAMERA_STAGE + IMAGE_LATENCY + 2; k <= LAST; k++) begin : gen_negative
      always_ff @(posedge clk) begin
        negative_hold[k] <= negative_hold[k-1];
      end
    end

    assign negative[i] = negative_hold[LAST];
  end

  // carried flags
  logic active_hold [1:LAST];
  logic front_hold [CAMERA_STAGE+1:LAST];
  logic [16:0] distance_hold [CAMERA_STAGE+1:LAST];

  always_ff @(posedge clk) begin
    active_hold[1] <= height != 16'h8000;
    front_hold[CAMERA_STAGE+1] <= front;
    distance_hold[CAMERA_STAGE+1] <= clamped;
  end

  for (genvar k = 2; k <= LAST; k++) begin : gen_active
    always_ff @(posedge clk) begin
      active_hold[k] <= active_hold[k-1];
    end
  end

  for (genvar k = CAMERA_STAGE + 2; k <= LAST; k++) begin : gen_hold
    always_ff @(posedge clk) begin
      front_hold[k] <= front_hold[k-1];
      distance_hold[k] <= distance_hold[k-1];
    end
  end

  // request
  logic within_image;

  assign within_image = !negative[0] && !negative[1] && !overflow[0] && !overflow[1] && quotient[1][5:4] != 2'b11;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= valid && active_hold[LAST] && front_hold[LAST] && within_image;
    end
    pixel <= {quotient[1], quotient[0]};
    distance <= distance_hold[LAST];
  end

endmodule
