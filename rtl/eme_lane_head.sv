module eme_lane_head
  import eme_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] issue_op,
  input  logic issue_step,
  input  logic issue_read,
  input  logic [7:0] issue_row,
  input  logic [3:0] issue_col,
  input  logic issue_clear_row,
  input  logic [6:0] origin_column,
  input  logic [6:0] clear_low,
  input  logic [7:0] clear_high,
  input  logic [TRANSFORM_W-1:0] transform,
  input  logic [255:0] beat_data,
  input  logic [255:0] read_data,
  input  logic [TILES*DEPTH_W-1:0] depth_response,
  input  logic [TILES*RETURN_W-1:0] west_return,
  output logic [TILES*FEED_W-1:0] feed,
  output logic [CONTROL_W-1:0] control,
  output logic [255:0] return_data,
  output logic return_valid,
  output logic return_strobe
);

  localparam int DELAY = 3;
  localparam int RETURN_DELAY = 3;

  logic [2:0] op [DELAY];
  logic step [DELAY];
  logic read [DELAY];
  logic [7:0] row [DELAY];
  logic [3:0] col [DELAY];
  logic clear_row [DELAY];
  logic [255:0] measurement [DELAY];
  logic loading;
  logic [LOAD_W-1:0] chunk;
  logic [RETURN_DELAY-1:0] step_return;
  logic control_step;
  logic [2:0] control_op;
  logic [7:0] control_row;
  logic [3:0] control_col;
  logic [6:0] control_origin;
  logic control_clear_row;
  logic [6:0] control_clear_low;
  logic [7:0] control_clear_high;

  // broadcast pipeline, matched to the map read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DELAY; i++) begin
        op[i] <= OP_IDLE;
        step[i] <= 1'b0;
        read[i] <= 1'b0;
      end
    end else begin
      op[0] <= issue_op;
      step[0] <= issue_step;
      read[0] <= issue_read;
      for (int i = 1; i < DELAY; i++) begin
        op[i] <= op[i-1];
        step[i] <= step[i-1];
        read[i] <= read[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    row[0] <= issue_row;
    col[0] <= issue_col;
    clear_row[0] <= issue_clear_row;
    measurement[0] <= beat_data;
    for (int i = 1; i < DELAY; i++) begin
      row[i] <= row[i-1];
      col[i] <= col[i-1];
      clear_row[i] <= clear_row[i-1];
      measurement[i] <= measurement[i-1];
    end
  end

  // transform chunk of a load
  assign loading = op[DELAY-1] == OP_LOAD0 || op[DELAY-1] == OP_LOAD1 || op[DELAY-1] == OP_LOAD2;

  always_comb begin
    case (op[DELAY-1])
      OP_LOAD1: chunk = transform[2*LOAD_W-1:LOAD_W];
      OP_LOAD2: chunk = transform[3*LOAD_W-1:2*LOAD_W];
      default: chunk = transform[LOAD_W-1:0];
    endcase
  end

  // control broadcaster
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_step <= 1'b0;
      control_op <= OP_IDLE;
    end else begin
      control_step <= step[DELAY-1];
      control_op <= op[DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    control_row <= row[DELAY-1];
    control_col <= col[DELAY-1];
    control_origin <= origin_column;
    control_clear_row <= clear_row[DELAY-1];
    control_clear_low <= clear_low;
    control_clear_high <= clear_high;
  end

  assign control[CONTROL_STEP_BIT] = control_step;
  assign control[CONTROL_OP_LSB +: 3] = control_op;
  assign control[CONTROL_ROW_LSB +: 8] = control_row;
  assign control[CONTROL_COL_LSB +: 4] = control_col;
  assign control[CONTROL_ORIGIN_LSB +: 7] = control_origin;
  assign control[CONTROL_CLEAR_ROW_BIT] = control_clear_row;
  assign control[CONTROL_CLEAR_LO_LSB +: 7] = control_clear_low;
  assign control[CONTROL_CLEAR_HI_LSB +: 8] = control_clear_high;

  // feed lanes, with the depth response register of each slot
  for (genvar k = 0; k < TILES; k++) begin : slot
    logic valid;
    logic [LOAD_W-1:0] low;
    logic [7:0] depth_high;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= read[DELAY-1];
      end
    end

    always_ff @(posedge clk) begin
      if (loading) begin
        low <= chunk;
      end else begin
        low <= {depth_response[k*DEPTH_W +: 8], measurement[DELAY-1][k*CELL_W +: CELL_W], read_data[k*CELL_W +: CELL_W]};
      end
      depth_high <= depth_response[k*DEPTH_W + 8 +: 8];
    end

    assign feed[k*FEED_W +: FEED_W] = {valid, depth_high, low};
  end

  // return capture
  always_ff @(posedge clk) begin
    for (int k = 0; k < TILES; k++) begin
      return_data[k*CELL_W +: CELL_W] <= west_return[k*RETURN_W + RETURN_DATA_LSB +: CELL_W];
    end
  end

  // A step's layer reaches the return capture three edges after its broadcast.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      step_return <= '0;
    end else begin
      return_valid <= west_return[RETURN_VALID_BIT];
      step_return <= {step_return[RETURN_DELAY-2:0], control_step};
    end
  end

  assign return_strobe = step_return[RETURN_DELAY-1];

endmodule
