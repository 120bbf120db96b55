module eme_pass_one
  import eme_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic [2:0] tile_index,
  input logic cell_valid,
  input logic [31:0] map_cell,
  input logic [31:0] measurement,
  input logic [15:0] depth,
  input logic [7:0] row,
  input logic [3:0] col,
  input logic [6:0] origin_col,
  input logic clear_row,
  input logic [6:0] clear_lo,
  input logic [7:0] clear_hi,
  input logic [215:0] transform,
  input logic [15:0] fx,
  input logic [15:0] fy,
  input logic [15:0] cx,
  input logic [15:0] cy,
  input logic [15:0] near,
  input logic [15:0] margin,
  input logic [15:0] clear_step,
  input logic [15:0] drift_step,
  input logic [15:0] clear_limit,
  output logic request_valid,
  output logic [11:0] request_pixel,
  output logic writeback_valid,
  output logic [31:0] writeback_cell
);

  localparam int FUSED_STAGE = 13;
  localparam int POSITION_STAGE = FUSED_STAGE - 1;
  localparam int REQUEST_STAGE = PASS_ONE_DEPTH - 6;

  // scroll clear
  logic [6:0] column;
  logic cleared;

  assign column = {tile_index, col} - origin_col;
  assign cleared = clear_row || (column >= clear_lo && 8'(column) < clear_hi);

  // fusion
  logic [31:0] fused;

  eme_kalman kalman (
    .clk(clk),
    .map_cell(map_cell),
    .cleared(cleared),
    .measurement(measurement),
    .fused(fused)
  );

  // cell valid
  logic valid_hold [1:PASS_ONE_DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_hold[1] <= 1'b0;
    end else begin
      valid_hold[1] <= cell_valid;
    end
  end

  for (genvar k = 2; k <= PASS_ONE_DEPTH; k++) begin : gen_valid
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_hold[k] <= 1'b0;
      end else begin
        valid_hold[k] <= valid_hold[k-1];
      end
    end
  end

  assign writeback_valid = valid_hold[PASS_ONE_DEPTH];

  // position
  logic [6:0] column_hold [1:POSITION_STAGE];
  logic [7:0] row_hold [1:POSITION_STAGE];

  always_ff @(posedge clk) begin
    column_hold[1] <= column;
    row_hold[1] <= row;
  end

  for (genvar k = 2; k <= POSITION_STAGE; k++) begin : gen_position
    always_ff @(posedge clk) begin
      column_hold[k] <= column_hold[k-1];
      row_hold[k] <= row_hold[k-1];
    end
  end

  // projection and depth request
  logic [16:0] distance;

  eme_projection projection (
    .clk(clk),
    .rst_n(rst_n),
    .column(column_hold[POSITION_STAGE]),
    .row(row_hold[POSITION_STAGE]),
    .height(fused[15:0]),
    .valid(valid_hold[REQUEST_STAGE-1]),
    .transform(transform),
    .fx(fx),
    .fy(fy),
    .cx(cx),
    .cy(cy),
    .near(near),
    .request(request_valid),
    .pixel(request_pixel),
    .distance(distance)
  );

  // fused cell waits for the request
  logic [31:0] fused_hold [FUSED_STAGE+1:REQUEST_STAGE];

  always_ff @(posedge clk) begin
    fused_hold[FUSED_STAGE+1] <= fused;
  end

  for (genvar k = FUSED_STAGE + 2; k <= REQUEST_STAGE; k++) begin : gen_fused
    always_ff @(posedge clk) begin
      fused_hold[k] <= fused_hold[k-1];
    end
  end

  // visibility and write-back
  eme_visibility visibility (
    .clk(clk),
    .fused(fused_hold[REQUEST_STAGE]),
    .requested(request_valid),
    .distance(distance),
    .depth(depth),
    .margin(margin),
    .clear_step(clear_step),
    .drift_step(drift_step),
    .clear_limit(clear_limit),
    .result(writeback_cell)
  );

endmodule
