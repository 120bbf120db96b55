module eme_ingress
  import eme_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic meas_tvalid,
  input  logic [255:0] meas_tdata,
  input  logic meas_tlast,
  output logic meas_tready,
  input  logic frame_start,
  input  logic depth_allowed,
  input  logic measurement_allowed,
  input  logic [2:0] bank_current,
  input  logic [2:0] bank_following,
  input  logic writeback_ahead_valid,
  input  logic [2:0] writeback_ahead_bank,
  output logic measurement_accept,
  output logic frame_ready,
  output logic input_complete,
  output logic input_abandoned,
  output logic frame_abandoned,
  output logic [255:0] beat_data,
  output logic depth_write,
  output logic [7:0] depth_word,
  output logic [TRANSFORM_W-1:0] transform,
  output logic [15:0] origin_x,
  output logic [15:0] origin_y,
  output logic [4:0] error_set
);

  localparam int LAST_BEAT = FRAME_BEATS - 1;
  localparam int LAST_DEPTH_BEAT = DEPTH_BEATS;

  logic open;
  logic discard;
  logic [11:0] index;
  logic at_header;
  logic at_depth;
  logic at_measurement;
  logic at_last;
  logic following_depth;
  logic following_measurement;
  logic accept;
  logic opening;
  logic ignored;
  logic early;
  logic missing;
  logic complete;
  logic dropped;
  logic sequence_error;
  logic open_next;
  logic discard_next;
  logic [11:0] index_next;
  logic conflict_current;
  logic conflict_following;
  logic ready_current;
  logic ready_following;
  logic ready_next;
  logic number_checked;
  logic [7:0] last_number;
  logic header_checked;
  logic header_loaded;
  logic header_clock;
  logic [247:0] shadow;

  // beat classes of the current and the following index
  assign at_header = index == 12'd0;
  assign at_depth = index != 12'd0 && index <= 12'(LAST_DEPTH_BEAT);
  assign at_measurement = index > 12'(LAST_DEPTH_BEAT);
  assign at_last = index == 12'(LAST_BEAT);
  assign following_depth = index < 12'(LAST_DEPTH_BEAT);
  assign following_measurement = index >= 12'(LAST_DEPTH_BEAT);

  // framing events of this cycle
  assign accept = meas_tvalid & meas_tready;
  assign opening = frame_start & ~open;
  assign ignored = frame_start & open;
  assign early = open & accept & meas_tlast & ~at_last;
  assign missing = open & accept & at_last & ~meas_tlast;
  assign complete = open & accept & at_last & meas_tlast;
  assign dropped = discard & accept;
  assign sequence_error = header_checked & (beat_data[255:248] != last_number + 8'd1);

  always_comb begin
    open_next = open;
    discard_next = discard;
    index_next = index;
    if (open && accept) begin
      index_next = index + 12'd1;
    end
    if (early || complete) begin
      open_next = 1'b0;
    end
    if (missing) begin
      open_next = 1'b0;
      discard_next = 1'b1;
    end
    if (discard && accept && meas_tlast) begin
      discard_next = 1'b0;
    end
    if (opening) begin
      open_next = 1'b1;
      discard_next = 1'b0;
      index_next = 12'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      discard <= 1'b1;
    end else begin
      open <= open_next;
      discard <= discard_next;
    end
  end

  always_ff @(posedge clk) begin
    index <= index_next;
  end

  // predictive ready
  // Both candidates come from registers, so the late port inputs only steer the last multiplexer.
  assign conflict_current = writeback_ahead_valid && writeback_ahead_bank == bank_current;
  assign conflict_following = writeback_ahead_valid && writeback_ahead_bank == (at_measurement ? bank_following : bank_current);
  assign ready_current = at_header | (at_depth & depth_allowed) | (at_measurement & measurement_allowed & ~conflict_current);
  assign ready_following = (following_depth & depth_allowed) | (following_measurement & measurement_allowed & ~conflict_following);

  always_comb begin
    if (opening) begin
      ready_next = 1'b1;
    end else if (open_next) begin
      ready_next = accept ? ready_following : ready_current;
    end else begin
      ready_next = discard_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meas_tready <= 1'b0;
    end else begin
      meas_tready <= ready_next;
    end
  end

  // frame number sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      number_checked <= 1'b0;
    end else if (early || missing) begin
      number_checked <= 1'b0;
    end else if (open && accept && at_header) begin
      number_checked <= 1'b1;
    end
  end

  // The number is checked and kept one cycle after its beat, from the port register,
  // because meas_tvalid arrives late in the cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_checked <= 1'b0;
    end else begin
      header_checked <= open & accept & at_header & number_checked;
    end
  end

  always_ff @(posedge clk) begin
    if (header_loaded) begin
      last_number <= beat_data[255:248];
    end
  end

  // port register
  always_ff @(posedge clk) begin
    beat_data <= meas_tdata;
    depth_word <= index[7:0] - 8'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_loaded <= 1'b0;
      depth_write <= 1'b0;
      input_complete <= 1'b0;
      input_abandoned <= 1'b0;
      frame_abandoned <= 1'b0;
      error_set <= 5'd0;
    end else begin
      header_loaded <= open & accept & at_header;
      depth_write <= open & accept & at_depth;
      input_complete <= complete;
      input_abandoned <= (early | missing) & at_measurement;
      frame_abandoned <= early | missing;
      error_set <= {sequence_error, dropped, missing, early, ignored};
    end
  end

  assign measurement_accept = open & accept & at_measurement;
  assign frame_ready = open & at_measurement;

  // shadow header
  eme_clock_gate header_gate (
    .clk(clk),
    .enable(header_loaded),
    .test_enable(test_mode),
    .gated_clk(header_clock)
  );

  always_ff @(posedge header_clock) begin
    shadow <= beat_data[247:0];
  end

  assign transform = shadow[TRANSFORM_W-1:0];
  assign origin_x = shadow[231:216];
  assign origin_y = shadow[247:232];

endmodule
