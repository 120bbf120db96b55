module eme_top_ring
  import eme_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic clk,
  input  logic rst_n,
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,
  output logic [RING_W-1:0] tile_ring_out,
  input  logic [RING_W-1:0] tile_ring_return,
  input  logic [4:0] error_set,
  input  logic first_frame,
  output logic settled
);

  localparam logic [7:0] ERROR_ADDRESS = 8'h00;
  localparam logic [7:0] ID_ADDRESS = 8'h01;
  localparam logic [15:0] ID = 16'h4545;

  logic ring_reset_n;
  logic core_reset_n;
  logic port_valid;
  logic [7:0] port_data;
  logic [7:0] address;
  logic write;
  logic [15:0] write_data;
  logic [15:0] read_data;
  logic clear_reset_n;
  logic [4:0] clear;
  logic load;
  logic request;
  logic acknowledge;
  logic [4:0] snapshot;
  logic capture;
  logic [4:0] error;
  logic [4:0] error_synced;
  logic [2:0] position;
  logic all_tiles_commit;
  logic commit;
  logic core_running;
  logic first_frame_waiting;
  logic ring_fresh;
  logic [4:0] remaining;

  // local reset stage
  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
  end

  always_ff @(posedge clk) begin
    core_reset_n <= rst_n;
  end

  // port register
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    port_data <= ring_in_data;
  end

  eme_ring_stage stage (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .node(eme_pkg::NODE_TOP),
    .broadcast(1'b0),
    .ring_in({port_valid, port_data}),
    .ring_out(tile_ring_out),
    .address(address),
    .write(write),
    .write_data(write_data),
    .read_data(read_data)
  );

  always_comb begin
    read_data = 16'h0000;
    if (address == ERROR_ADDRESS) begin
      read_data = {11'd0, error_synced};
    end
    if (address == ID_ADDRESS) begin
      read_data = ID;
    end
  end

  // commits to all tiles, seen as they pass
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      position <= 3'd0;
    end else if (!port_valid) begin
      position <= 3'd0;
    end else if (position != 3'd4) begin
      position <= position + 3'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (port_valid && position == 3'd0) begin
      all_tiles_commit <= port_data == {1'b1, 3'b000, NODE_ALL_TILES};
    end
    if (port_valid && position == 3'd1) begin
      all_tiles_commit <= all_tiles_commit && port_data == COMMIT_ADDRESS;
    end
  end

  assign commit = port_valid && position == 3'd3 && all_tiles_commit;

  // settle count after a commit or a core reset
  // no reset on this synchronizer, so that a ring reset alone does not look like a core reset
  eme_sync core_reset_sync (
    .clk(ring_clk),
    .rst_n(1'b1),
    .d(core_reset_n),
    .q(core_running)
  );

  // no reset, so that the sample holds across a ring reset
  eme_sync first_frame_sync (
    .clk(ring_clk),
    .rst_n(1'b1),
    .d(first_frame),
    .q(first_frame_waiting)
  );

  // a ring reset while the first frame waits restarts the count, since the tile nodes send the defaults again
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_fresh <= 1'b1;
    end else begin
      ring_fresh <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      remaining <= 5'd0;
      settled <= 1'b0;
    end else if (commit || !core_running || (ring_fresh && first_frame_waiting)) begin
      remaining <= 5'(SETTLE);
      settled <= 1'b0;
    end else if (remaining != 5'd0) begin
      remaining <= remaining - 5'd1;
      settled <= remaining == 5'd1;
    end
  end

  // error clear mask, sent once
  // withdraw a clear while the core is seen in reset, so that a stale clear cannot erase a newer error
  assign clear_reset_n = ring_reset_n & core_running;

  always_ff @(posedge ring_clk) begin
    if (!clear_reset_n) begin
      clear <= 5'd0;
    end else if (write && address == ERROR_ADDRESS) begin
      clear <= (load ? 5'd0 : clear) | write_data[4:0];
    end else if (load) begin
      clear <= 5'd0;
    end
  end

  eme_ring_sender #(
    .WIDTH(5)
  ) sender (
    .ring_clk(ring_clk),
    .ring_rst_n(clear_reset_n),
    .send(write && address == ERROR_ADDRESS),
    .resend(1'b0),
    .data(clear),
    .acknowledge(acknowledge),
    .request(request),
    .snapshot(snapshot),
    .load(load)
  );

  eme_ring_core core (
    .clk(clk),
    .rst_n(core_reset_n),
    .request(request),
    .acknowledge(acknowledge),
    .capture(capture)
  );

  // sticky error bits
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      error <= 5'd0;
    end else if (capture) begin
      error <= (error & ~snapshot) | error_set;
    end else begin
      error <= error | error_set;
    end
  end

  eme_sync #(
    .WIDTH(5)
  ) error_sync (
    .clk(ring_clk),
    .rst_n(ring_reset_n),
    .d(error),
    .q(error_synced)
  );

  // output register
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= tile_ring_return[8];
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= tile_ring_return[7:0];
  end

endmodule
