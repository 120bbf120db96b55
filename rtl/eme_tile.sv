module eme_tile
  import eme_pkg::*;
(
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [2:0] tile_index,
  input  logic [8*FEED_W-1:0] west_feed_in,
  output logic [8*FEED_W-1:0] east_feed_out,
  output logic [8*RETURN_W-1:0] west_return_out,
  input  logic [7*RETURN_W-1:0] east_return_in,
  input  logic [CONTROL_W-1:0] west_control_in,
  output logic [CONTROL_W-1:0] east_control_out,
  input  logic [NEIGHBOR_W-1:0] west_neighbor_in,
  output logic [NEIGHBOR_W-1:0] west_neighbor_out,
  input  logic [NEIGHBOR_W-1:0] east_neighbor_in,
  output logic [NEIGHBOR_W-1:0] east_neighbor_out,
  input  logic [RING_W-1:0] west_ring_in,
  output logic [RING_W-1:0] west_ring_return_out,
  output logic [RING_W-1:0] east_ring_out,
  input  logic [RING_W-1:0] east_ring_return_in,
  input  logic [SCAN_CHAINS-1:0] west_scan_in,
  output logic [SCAN_CHAINS-1:0] west_scan_return_out,
  output logic [SCAN_CHAINS-1:0] east_scan_out,
  input  logic [SCAN_CHAINS-1:0] east_scan_return_in
);

  logic core_reset_n;
  logic ring_reset_n;
  logic [FEED_W-1:0] feed_q;
  logic [CONTROL_W-1:0] control_q;
  logic [2:0] operation;
  logic apply;
  logic [TRANSFORM_W-1:0] transform;
  logic [15:0] fx;
  logic [15:0] fy;
  logic [15:0] cx;
  logic [15:0] cy;
  logic [15:0] near;
  logic [15:0] margin;
  logic [15:0] clear_step;
  logic [15:0] drift_step;
  logic [15:0] clear_limit;
  logic request_valid;
  logic [PIXEL_W-1:0] request_pixel;
  logic writeback_valid;
  logic [CELL_W-1:0] writeback_cell;
  logic step_clk;
  logic layer_valid;
  logic [CELL_W-1:0] layer;

  // local reset stage
  always_ff @(posedge clk) begin
    core_reset_n <= rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
  end

  // feed-throughs
  assign east_feed_out = {{FEED_W{1'b0}}, west_feed_in[8*FEED_W-1:FEED_W]};
  assign west_return_out[8*RETURN_W-1:RETURN_W] = east_return_in;
  assign east_control_out = west_control_in;
  assign east_scan_out = west_scan_in;
  assign west_scan_return_out = east_scan_return_in;

  // tile capture
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      feed_q[FEED_VALID_BIT] <= 1'b0;
      control_q[CONTROL_OP_LSB+:3] <= OP_IDLE;
      control_q[CONTROL_STEP_BIT] <= 1'b0;
    end else begin
      feed_q[FEED_VALID_BIT] <= west_feed_in[FEED_VALID_BIT];
      control_q[CONTROL_OP_LSB+:3] <= west_control_in[CONTROL_OP_LSB+:3];
      control_q[CONTROL_STEP_BIT] <= west_control_in[CONTROL_STEP_BIT];
    end
  end

  always_ff @(posedge clk) begin
    feed_q[FEED_VALID_BIT-1:0] <= west_feed_in[FEED_VALID_BIT-1:0];
    control_q[CONTROL_W-1:CONTROL_ROW_LSB] <= west_control_in[CONTROL_W-1:CONTROL_ROW_LSB];
  end

  assign operation = control_q[CONTROL_OP_LSB+:3];
  assign apply = operation == OP_LOAD2 && control_q[CONTROL_APPLY_BIT];

  // transform, a third per load cycle
  always_ff @(posedge clk) begin
    if (operation == OP_LOAD0) begin
      transform[0*LOAD_W+:LOAD_W] <= feed_q[LOAD_W-1:0];
    end
    if (operation == OP_LOAD1) begin
      transform[1*LOAD_W+:LOAD_W] <= feed_q[LOAD_W-1:0];
    end
    if (operation == OP_LOAD2) begin
      transform[2*LOAD_W+:LOAD_W] <= feed_q[LOAD_W-1:0];
    end
  end

  eme_ring_node ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .clk(clk),
    .rst_n(core_reset_n),
    .tile_index(tile_index),
    .apply(apply),
    .ring_in(west_ring_in),
    .ring_out(east_ring_out),
    .return_in(east_ring_return_in),
    .return_out(west_ring_return_out),
    .fx(fx),
    .fy(fy),
    .cx(cx),
    .cy(cy),
    .near(near),
    .margin(margin),
    .clear_step(clear_step),
    .drift_step(drift_step),
    .clear_limit(clear_limit)
  );

  eme_pass_one pass_one (
    .clk(clk),
    .rst_n(core_reset_n),
    .tile_index(tile_index),
    .cell_valid(feed_q[FEED_VALID_BIT] && operation == OP_ONE),
    .map_cell(feed_q[FEED_CELL_LSB+:CELL_W]),
    .measurement(feed_q[FEED_MEAS_LSB+:CELL_W]),
    .depth(feed_q[FEED_DEPTH_LSB+:DEPTH_W]),
    .row(control_q[CONTROL_ROW_LSB+:8]),
    .col(control_q[CONTROL_COL_LSB+:4]),
    .origin_col(control_q[CONTROL_ORIGIN_LSB+:7]),
    .clear_row(control_q[CONTROL_CLEAR_ROW_BIT]),
    .clear_lo(control_q[CONTROL_CLEAR_LO_LSB+:7]),
    .clear_hi(control_q[CONTROL_CLEAR_HI_LSB+:8]),
    .transform(transform),
    .fx(fx),
    .fy(fy),
    .cx(cx),
    .cy(cy),
    .near(near),
    .margin(margin),
    .clear_step(clear_step),
    .drift_step(drift_step),
    .clear_limit(clear_limit),
    .request_valid(request_valid),
    .request_pixel(request_pixel),
    .writeback_valid(writeback_valid),
    .writeback_cell(writeback_cell)
  );

  // pass two runs on step edges, and on every edge in reset
  eme_clock_gate step_gate (
    .clk(clk),
    .enable(control_q[CONTROL_STEP_BIT] || !core_reset_n),
    .test_enable(test_mode),
    .gated_clk(step_clk)
  );

  eme_pass_two pass_two (
    .clk(step_clk),
    .rst_n(core_reset_n),
    .tile_index(tile_index),
    .cell_valid(feed_q[FEED_VALID_BIT]),
    .map_cell(feed_q[FEED_CELL_LSB+:CELL_W]),
    .row(control_q[CONTROL_ROW_LSB+:8]),
    .col(control_q[CONTROL_COL_LSB+:4]),
    .origin_col(control_q[CONTROL_ORIGIN_LSB+:7]),
    .west_neighbor_in(west_neighbor_in),
    .east_neighbor_in(east_neighbor_in),
    .west_neighbor_out(west_neighbor_out),
    .east_neighbor_out(east_neighbor_out),
    .layer_valid(layer_valid),
    .layer(layer)
  );

  // own return slot
  assign west_return_out[RETURN_VALID_BIT] = writeback_valid || layer_valid;
  assign west_return_out[RETURN_REQUEST_BIT] = request_valid;
  assign west_return_out[RETURN_PIXEL_LSB+:PIXEL_W] = request_pixel;
  assign west_return_out[RETURN_DATA_LSB+:CELL_W] = layer_valid ? layer : writeback_cell;

endmodule
