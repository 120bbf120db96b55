module eme_top
  import eme_pkg::*;
(
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic meas_tvalid,
  input  logic [255:0] meas_tdata,
  input  logic meas_tlast,
  output logic meas_tready,
  input  logic layer_tready,
  output logic layer_tvalid,
  output logic [255:0] layer_tdata,
  output logic layer_tlast,
  input  logic frame_start,
  output logic frame_done,
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,
  input  logic [15:0] scan_in,
  input  logic scan_en,
  input  logic test_mode,
  output logic [15:0] scan_out
);

  logic core_reset_synced_n;
  logic core_reset_distributed_n;
  logic core_reset_n;
  logic ring_reset_synced_n;
  logic ring_reset_distributed_n;

  logic depth_allowed;
  logic measurement_allowed;
  logic [2:0] bank_current;
  logic [2:0] bank_following;
  logic writeback_ahead_valid;
  logic [2:0] writeback_ahead_bank;
  logic writeback_busy;
  logic measurement_accept;
  logic frame_ready;
  logic input_complete;
  logic input_abandoned;
  logic frame_abandoned;
  logic [255:0] beat_data;
  logic depth_write;
  logic [7:0] depth_word;
  logic [TRANSFORM_W-1:0] transform;
  logic [15:0] origin_x;
  logic [15:0] origin_y;
  logic [4:0] error_set;
  logic settled;
  logic first_frame;

  logic step_decided;
  logic layer_space;
  logic [2:0] issue_op;
  logic issue_step;
  logic issue_read;
  logic issue_schedule;
  logic [7:0] issue_row;
  logic [3:0] issue_col;
  logic [2:0] issue_bank;
  logic [7:0] issue_word;
  logic issue_clear_row;
  logic [6:0] origin_column;
  logic [6:0] origin_row;
  logic [6:0] clear_low;
  logic [7:0] clear_high;

  logic [255:0] read_data;
  logic [TILES*DEPTH_W-1:0] depth_response;
  logic [255:0] return_data;
  logic return_valid;
  logic return_strobe;

  logic [TILES:0][TILES*FEED_W-1:0] feed;
  logic [TILES:0][TILES*RETURN_W-1:0] west_return;
  logic [TILES:0][CONTROL_W-1:0] control;
  logic [TILES-1:0][NEIGHBOR_W-1:0] eastward;
  logic [TILES-1:0][NEIGHBOR_W-1:0] westward;
  logic [TILES:0][RING_W-1:0] ring;
  logic [TILES:0][RING_W-1:0] ring_return;
  logic [TILES:0][SCAN_CHAINS-1:0] scan;
  logic [TILES:0][SCAN_CHAINS-1:0] scan_return;

  // reset synchronizers and distribution
  eme_reset_sync core_reset_sync (
    .clk(clk),
    .reset_in_n(rst_n),
    .reset_out_n(core_reset_synced_n)
  );

  eme_reset_sync ring_reset_sync (
    .clk(ring_clk),
    .reset_in_n(ring_rst_n),
    .reset_out_n(ring_reset_synced_n)
  );

  always_ff @(posedge clk) begin
    core_reset_distributed_n <= core_reset_synced_n;
    core_reset_n <= core_reset_distributed_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_distributed_n <= ring_reset_synced_n;
  end

  // stream ingress
  eme_ingress ingress (
    .clk(clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .meas_tvalid(meas_tvalid),
    .meas_tdata(meas_tdata),
    .meas_tlast(meas_tlast),
    .meas_tready(meas_tready),
    .frame_start(frame_start),
    .depth_allowed(depth_allowed),
    .measurement_allowed(measurement_allowed),
    .bank_current(bank_current),
    .bank_following(bank_following),
    .writeback_ahead_valid(writeback_ahead_valid),
    .writeback_ahead_bank(writeback_ahead_bank),
    .measurement_accept(measurement_accept),
    .frame_ready(frame_ready),
    .input_complete(input_complete),
    .input_abandoned(input_abandoned),
    .frame_abandoned(frame_abandoned),
    .beat_data(beat_data),
    .depth_write(depth_write),
    .depth_word(depth_word),
    .transform(transform),
    .origin_x(origin_x),
    .origin_y(origin_y),
    .error_set(error_set)
  );

  // frame sequencer
  eme_sequencer sequencer (
    .clk(clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .frame_ready(frame_ready),
    .measurement_accept(measurement_accept),
    .input_complete(input_complete),
    .input_abandoned(input_abandoned),
    .frame_abandoned(frame_abandoned),
    .origin_x(origin_x),
    .origin_y(origin_y),
    .writeback_busy(writeback_busy),
    .layer_space(layer_space),
    .return_strobe(return_strobe),
    .return_valid(return_valid),
    .settled(settled),
    .first_frame(first_frame),
    .depth_allowed(depth_allowed),
    .measurement_allowed(measurement_allowed),
    .bank_current(bank_current),
    .bank_following(bank_following),
    .step_decided(step_decided),
    .issue_op(issue_op),
    .issue_step(issue_step),
    .issue_read(issue_read),
    .issue_schedule(issue_schedule),
    .issue_row(issue_row),
    .issue_col(issue_col),
    .issue_bank(issue_bank),
    .issue_word(issue_word),
    .issue_clear_row(issue_clear_row),
    .origin_column(origin_column),
    .origin_row(origin_row),
    .clear_low(clear_low),
    .clear_high(clear_high)
  );

  // map banks
  eme_map_controller map_controller (
    .clk(clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .issue_op(issue_op),
    .issue_read(issue_read),
    .issue_schedule(issue_schedule),
    .issue_bank(issue_bank),
    .issue_word(issue_word),
    .origin_row(origin_row),
    .return_data(return_data),
    .read_data(read_data),
    .writeback_ahead_valid(writeback_ahead_valid),
    .writeback_ahead_bank(writeback_ahead_bank),
    .writeback_busy(writeback_busy)
  );

  // depth banks, one per tile
  // Banks 0 to 2 and 3 to 5 stand in two columns that face one channel, row
  // by row, and every bank writes the same word at the same time, so each
  // bank of the second column takes the write register of the bank across
  // the channel. That keeps 768 registers and their clock out of the channel.
  logic [TILES-1:0][255:0] depth_write_data;

  for (genvar k = 0; k < TILES; k++) begin : depth_bank
    localparam int PARTNER = (k >= 3 && k < 6) ? k - 3 : k;

    eme_depth_server #(
      .OWN_WRITE_REGISTER(PARTNER == k)
    ) server (
      .clk(clk),
      .rst_n(core_reset_n),
      .test_mode(test_mode),
      .request_valid(west_return[0][k*RETURN_W + RETURN_REQUEST_BIT]),
      .request_pixel(west_return[0][k*RETURN_W + RETURN_PIXEL_LSB +: PIXEL_W]),
      .write_valid(depth_write),
      .write_word(depth_word),
      .write_data(PARTNER == k ? beat_data : depth_write_data[PARTNER]),
      .write_data_registered(depth_write_data[k]),
      .depth(depth_response[k*DEPTH_W +: DEPTH_W])
    );
  end

  // lane head
  eme_lane_head lane_head (
    .clk(clk),
    .rst_n(core_reset_n),
    .issue_op(issue_op),
    .issue_step(issue_step),
    .issue_read(issue_read),
    .issue_row(issue_row),
    .issue_col(issue_col),
    .issue_clear_row(issue_clear_row),
    .origin_column(origin_column),
    .clear_low(clear_low),
    .clear_high(clear_high),
    .transform(transform),
    .beat_data(beat_data),
    .read_data(read_data),
    .depth_response(depth_response),
    .west_return(west_return[0]),
    .feed(feed[0]),
    .control(control[0]),
    .return_data(return_data),
    .return_valid(return_valid),
    .return_strobe(return_strobe)
  );

  // layer egress
  eme_layer_egress layer_egress (
    .clk(clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .step_decided(step_decided),
    .return_strobe(return_strobe),
    .return_valid(return_valid),
    .return_data(return_data),
    .layer_space(layer_space),
    .layer_tready(layer_tready),
    .layer_tvalid(layer_tvalid),
    .layer_tdata(layer_tdata),
    .layer_tlast(layer_tlast),
    .frame_done(frame_done)
  );

  // ring ends
  eme_top_ring top_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_distributed_n),
    .clk(clk),
    .rst_n(core_reset_distributed_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .tile_ring_out(ring[0]),
    .tile_ring_return(ring_return[0]),
    .error_set(error_set),
    .first_frame(first_frame),
    .settled(settled)
  );

  // tile row
  for (genvar k = 0; k < TILES; k++) begin : position
    eme_tile tile (
      .clk(clk),
      .ring_clk(ring_clk),
      .rst_n(core_reset_distributed_n),
      .ring_rst_n(ring_reset_distributed_n),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .tile_index(3'(k)),
      .west_feed_in(feed[k]),
      .east_feed_out(feed[k+1]),
      .west_return_out(west_return[k]),
      .east_return_in(west_return[k+1][(TILES-1)*RETURN_W-1:0]),
      .west_control_in(control[k]),
      .east_control_out(control[k+1]),
      .west_neighbor_in(eastward[(k+TILES-1) % TILES]),
      .west_neighbor_out(westward[k]),
      .east_neighbor_in(westward[(k+1) % TILES]),
      .east_neighbor_out(eastward[k]),
      .west_ring_in(ring[k]),
      .west_ring_return_out(ring_return[k]),
      .east_ring_out(ring[k+1]),
      .east_ring_return_in(ring_return[k+1]),
      .west_scan_in(scan[k]),
      .west_scan_return_out(scan_return[k]),
      .east_scan_out(scan[k+1]),
      .east_scan_return_in(scan_return[k+1])
    );
  end

  // east strip ties and loop-backs at tile 7
  assign west_return[TILES] = '0;
  assign ring_return[TILES] = ring[TILES];
  assign scan_return[TILES] = scan[TILES];

  // scan ends before insertion
  assign scan[0] = scan_in;
  assign scan_out = scan_return[0];

endmodule
