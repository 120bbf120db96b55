module eme_layer_encoder #(
  parameter int SLOPE_NUMERATOR_W = 36,
  parameter int SLOPE_DENOMINATOR_W = 25,
  parameter int ROUGH_NUMERATOR_W = 50,
  parameter int ROUGH_DENOMINATOR_W = 30,
  parameter int STEP_STAGE = 2,
  parameter int CONF_STAGE = 3,
  parameter int SLOPE_INPUT_STAGE = 8,
  parameter int ROUGH_INPUT_STAGE = 11
) (
  input logic clk,
  input logic rst_n,
  input logic centre_valid,
  input logic [7:0] step,
  input logic [7:0] conf,
  input logic [SLOPE_NUMERATOR_W-1:0] slope_x_numerator,
  input logic [SLOPE_NUMERATOR_W-1:0] slope_y_numerator,
  input logic [SLOPE_DENOMINATOR_W-1:0] slope_denominator,
  input logic [ROUGH_NUMERATOR_W-1:0] rough_numerator,
  input logic [ROUGH_DENOMINATOR_W-1:0] rough_denominator,
  output logic layer_valid,
  output logic [31:0] layer
);

  // Inputs arrive at the given stages after the window register, centre_valid at 0.
  // The roughness sets the stage of the layer register.
  localparam int SLOPE_DIVIDED = SLOPE_INPUT_STAGE + 8 + 1;
  localparam int ROUGH_DIVIDED = ROUGH_INPUT_STAGE + 16 + 1;
  localparam int SLOPE_STAGE = SLOPE_DIVIDED + 3 + 8 + 1;
  localparam int LAYER_STAGE = ROUGH_DIVIDED + 8 + 1;

  // slope: sx and sy over 8 bits, then the rounded root of sx² + sy²
  logic [7:0] slope_x_quotient;
  logic [7:0] slope_y_quotient;
  logic slope_x_overflow;
  logic slope_y_overflow;

  eme_divider #(.NUMERATOR_W(SLOPE_NUMERATOR_W), .DENOMINATOR_W(SLOPE_DENOMINATOR_W), .QUOTIENT_W(8)) slope_x_divider (
    .clk(clk),
    .numerator(slope_x_numerator),
    .denominator(slope_denominator),
    .quotient(slope_x_quotient),
    .overflow(slope_x_overflow)
  );

  eme_divider #(.NUMERATOR_W(SLOPE_NUMERATOR_W), .DENOMINATOR_W(SLOPE_DENOMINATOR_W), .QUOTIENT_W(8)) slope_y_divider (
    .clk(clk),
    .numerator(slope_y_numerator),
    .denominator(slope_denominator),
    .quotient(slope_y_quotient),
    .overflow(slope_y_overflow)
  );

  logic [1:0][7:0] slope_component;
  logic [16:0] slope_square;

  assign slope_component[0] = slope_x_overflow ? 8'd255 : slope_x_quotient;
  assign slope_component[1] = slope_y_overflow ? 8'd255 : slope_y_quotient;

  eme_plane_fit_product #(
    .TERMS(2), .MULTIPLIER_W(8), .MULTIPLICAND_W(8), .RESULT_W(17), .SQUARE(1'b1)
  ) slope_square_product (
    .clk(clk),
    .multiplier(slope_component),
    .multiplicand(slope_component),
    .result(slope_square)
  );

  logic [7:0] slope_root;
  logic [7:0] slope_rounded;
  logic [7:0] slope_last;

  eme_square_root #(.INPUT_W(17)) slope_square_root (
    .clk(clk),
    .value(slope_square),
    .overflow(1'b0),
    .root(slope_root)
  );

  always_ff @(posedge clk) begin
    slope_rounded <= slope_root;
  end

  eme_pass_two_delay #(.WIDTH(8), .DEPTH(LAYER_STAGE - 1 - SLOPE_STAGE)) slope_delay (
    .clk(clk),
    .in(slope_rounded),
    .out(slope_last)
  );

  // roughness: msr over 16 bits, then its rounded root
  logic [15:0] rough_quotient;
  logic rough_overflow;
  logic [7:0] rough_root;

  eme_divider #(.NUMERATOR_W(ROUGH_NUMERATOR_W), .DENOMINATOR_W(ROUGH_DENOMINATOR_W), .QUOTIENT_W(16)) rough_divider (
    .clk(clk),
    .numerator(rough_numerator),
    .denominator(rough_denominator),
    .quotient(rough_quotient),
    .overflow(rough_overflow)
  );

  eme_square_root #(.INPUT_W(16)) rough_square_root (
    .clk(clk),
    .value(rough_quotient),
    .overflow(rough_overflow),
    .root(rough_root)
  );

  // step, confidence and centre validity wait for the roughness
  logic [7:0] step_last;
  logic [7:0] conf_last;
  logic [LAYER_STAGE-1:0] valid_stage;

  eme_pass_two_delay #(.WIDTH(8), .DEPTH(LAYER_STAGE - 1 - STEP_STAGE)) step_delay (
    .clk(clk),
    .in(step),
    .out(step_last)
  );

  eme_pass_two_delay #(.WIDTH(8), .DEPTH(LAYER_STAGE - 1 - CONF_STAGE)) conf_delay (
    .clk(clk),
    .in(conf),
    .out(conf_last)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[LAYER_STAGE-2:0], centre_valid};
    end
  end

  assign layer_valid = valid_stage[LAYER_STAGE-1];

  always_ff @(posedge clk) begin
    layer <= {conf_last, step_last, rough_root, slope_last};
  end

endmodule
