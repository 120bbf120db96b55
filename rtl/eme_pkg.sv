package eme_pkg;

  // map and strips
  localparam int TILES = 8;
  localparam int STRIP = 16;
  localparam int MAP_SIZE = 128;
  localparam int CELL_W = 32;
  localparam logic signed [15:0] NO_DATA = 16'sh8000;

  // plane-fit window edge, odd, 3 to 7
  localparam int WINDOW = 3;
  localparam int HALF = (WINDOW - 1) / 2;

  // depth image, pooled
  localparam int IMAGE_WIDTH = 64;
  localparam int IMAGE_HEIGHT = 48;
  localparam int PIXEL_W = 12;
  localparam int DEPTH_W = 16;

  // feed lane slot: {valid, depth, measurement, cell}
  localparam int FEED_CELL_LSB = 0;
  localparam int FEED_MEAS_LSB = 32;
  localparam int FEED_DEPTH_LSB = 64;
  localparam int FEED_VALID_BIT = 80;
  localparam int FEED_W = 81;

  // return lane slot: {valid, request valid, request pixel, data}
  localparam int RETURN_DATA_LSB = 0;
  localparam int RETURN_PIXEL_LSB = 32;
  localparam int RETURN_REQUEST_BIT = 44;
  localparam int RETURN_VALID_BIT = 45;
  localparam int RETURN_W = 46;

  // control broadcast fields
  localparam int CONTROL_STEP_BIT = 0;
  localparam int CONTROL_OP_LSB = 1;
  localparam int CONTROL_ROW_LSB = 4;
  localparam int CONTROL_COL_LSB = 12;
  localparam int CONTROL_ORIGIN_LSB = 16;
  localparam int CONTROL_CLEAR_ROW_BIT = 23;
  localparam int CONTROL_APPLY_BIT = 23;
  localparam int CONTROL_CLEAR_LO_LSB = 24;
  localparam int CONTROL_CLEAR_HI_LSB = 31;
  localparam int CONTROL_W = 39;

  // control broadcast operations
  localparam logic [2:0] OP_IDLE = 3'd0;
  localparam logic [2:0] OP_LOAD0 = 3'd1;
  localparam logic [2:0] OP_LOAD1 = 3'd2;
  localparam logic [2:0] OP_LOAD2 = 3'd3;
  localparam logic [2:0] OP_ONE = 3'd4;
  localparam logic [2:0] OP_TWO = 3'd5;

  // transform chunk carried in feed slot 0 during a load
  localparam int TRANSFORM_W = 216;
  localparam int LOAD_W = 72;

  // tile edge buses
  localparam int NEIGHBOR_W = 29;
  localparam int RING_W = 9;
  localparam int SCAN_CHAINS = 16;

  // frame
  localparam int DEPTH_BEATS = 192;
  localparam int MEAS_BEATS = 2048;
  localparam int FRAME_BEATS = 1 + DEPTH_BEATS + MEAS_BEATS;

  // ring nodes
  localparam logic [3:0] NODE_TOP = 4'd8;
  localparam logic [3:0] NODE_ALL_TILES = 4'd15;
  localparam logic [7:0] COMMIT_ADDRESS = 8'h09;
  localparam int SETTLE = 24;

  localparam int PASS_ONE_DEPTH = 32;

  localparam int MAP_LATENCY = PASS_ONE_DEPTH + 6;

endpackage
