module eme_ring_node
  import eme_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] tile_index,
  input  logic apply,
  input  logic [RING_W-1:0] ring_in,
  output logic [RING_W-1:0] ring_out,
  input  logic [RING_W-1:0] return_in,
  output logic [RING_W-1:0] return_out,
  output logic [15:0] fx,
  output logic [15:0] fy,
  output logic [15:0] cx,
  output logic [15:0] cy,
  output logic [15:0] near,
  output logic [15:0] margin,
  output logic [15:0] clear_step,
  output logic [15:0] drift_step,
  output logic [15:0] clear_limit
);

  localparam int COUNT = 9;
  localparam logic [7:0] TILE_ADDRESS = 8'h0f;

  // addresses 8 down to 0
  localparam logic [COUNT*16-1:0] DEFAULTS = {
    16'd10000,
    16'd25,
    16'd400,
    16'd50,
    16'd100,
    16'h1800,
    16'h2000,
    16'h2000,
    16'h2000
  };

  logic [7:0] address;
  logic write;
  logic [15:0] write_data;
  logic [15:0] read_data;
  logic between;
  logic all_tiles;
  logic commit;
  logic [COUNT-1:0][15:0] registers;
  logic [COUNT-1:0][15:0] committed;
  logic core_running;
  logic ring_fresh;
  logic request;
  logic acknowledge;
  logic [COUNT-1:0][15:0] snapshot;
  logic capture;
  logic [COUNT-1:0][15:0] staged;
  logic [COUNT-1:0][15:0] active;
  logic return_valid;
  logic [7:0] return_byte;

  eme_ring_stage stage (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .node({1'b0, tile_index}),
    .broadcast(1'b1),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .address(address),
    .write(write),
    .write_data(write_data),
    .read_data(read_data)
  );

  // first byte's node field, because only a commit to all tiles counts
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      between <= 1'b1;
    end else begin
      between <= !ring_in[8];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in[8] && between) begin
      all_tiles <= ring_in[3:0] == NODE_ALL_TILES;
    end
  end

  assign commit = write && all_tiles && address == COMMIT_ADDRESS;

  // ring registers and their committed copy
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      registers <= DEFAULTS;
    end else begin
      for (int i = 0; i < COUNT; i++) begin
        if (write && address == 8'(i)) begin
          registers[i] <= write_data;
        end
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      committed <= DEFAULTS;
    end else if (commit) begin
      committed <= registers;
    end
  end

  always_comb begin
    read_data = 16'h0000;
    for (int i = 0; i < COUNT; i++) begin
      if (address == 8'(i)) begin
        read_data = registers[i];
      end
    end
    if (address == TILE_ADDRESS) begin
      read_data = {8'h00, 4'(WINDOW), 1'b0, tile_index};
    end
  end

  // handshake to the staged set
  // no reset on this synchronizer, so that a ring reset alone does not look like a core reset
  eme_sync core_reset_sync (
    .clk(ring_clk),
    .rst_n(1'b1),
    .d(rst_n),
    .q(core_running)
  );

  // the defaults go to the core after a ring reset, so that every tile's staged set ends alike
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_fresh <= 1'b1;
    end else begin
      ring_fresh <= 1'b0;
    end
  end

  eme_ring_sender #(
    .WIDTH(COUNT * 16)
  ) sender (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .send(commit),
    .resend(!core_running || ring_fresh),
    .data(committed),
    .acknowledge(acknowledge),
    .request(request),
    .snapshot(snapshot),
    .load()
  );

  eme_ring_core core (
    .clk(clk),
    .rst_n(rst_n),
    .request(request),
    .acknowledge(acknowledge),
    .capture(capture)
  );

  // staged and active sets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= DEFAULTS;
    end else if (capture) begin
      staged <= snapshot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= DEFAULTS;
    end else if (apply) begin
      active <= staged;
    end
  end

  assign fx = active[0];
  assign fy = active[1];
  assign cx = active[2];
  assign cy = active[3];
  assign near = active[4];
  assign margin = active[5];
  assign clear_step = active[6];
  assign drift_step = active[7];
  assign clear_limit = active[8];

  // return stage
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= return_in[8];
    end
  end

  always_ff @(posedge ring_clk) begin
    return_byte <= return_in[7:0];
  end

  assign return_out = {return_valid, return_byte};

endmodule
