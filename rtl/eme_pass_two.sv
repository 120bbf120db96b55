module eme_pass_two
  import eme_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic [2:0] tile_index,
  input logic cell_valid,
  input logic [31:0] map_cell,
  input logic [7:0] row,
  input logic [3:0] col,
  input logic [6:0] origin_col,
  input logic [NEIGHBOR_W-1:0] west_neighbor_in,
  input logic [NEIGHBOR_W-1:0] east_neighbor_in,
  output logic [NEIGHBOR_W-1:0] west_neighbor_out,
  output logic [NEIGHBOR_W-1:0] east_neighbor_out,
  output logic layer_valid,
  output logic [31:0] layer
);

  // buffer record: valid, height key (offset binary, so keys order as heights), weight
  localparam int RECORD_W = NEIGHBOR_W;
  localparam int CONF_W = $clog2(WINDOW * 4096 + 1);

  function automatic logic [RECORD_W-1:0] record(input logic [31:0] word, input logic present);
    logic [15:0] key;
    logic [11:0] weight;
    key = {~word[15], word[14:0]};
    weight = word[31:28] != 4'd0 ? 12'd0 : ~word[27:16];
    return {present && key != 16'd0, key, weight};
  endfunction

  // A step without a map word sends no data to the neighbors. The record is formed before the
  // neighbor register, so the wrap link, about a millimetre long, ends on a register input.
  logic [31:0] sent;
  logic [RECORD_W-1:0] sent_record;

  assign sent = {map_cell[31:16], cell_valid ? map_cell[15:0] : NO_DATA};
  assign sent_record = record(sent, 1'b1);

  always_ff @(posedge clk) begin
    if (col < 4'(HALF)) begin
      west_neighbor_out <= sent_record;
    end
    if (col >= 4'(16 - HALF)) begin
      east_neighbor_out <= sent_record;
    end
  end

  // The window loaded at the next edge is centred on this step's column and on row
  // row - HALF - 1, whose window rows the buffer holds complete by then.
  logic signed [9:0] centre_row;
  logic [6:0] centre_logical_col;
  logic [WINDOW-1:0] row_ok;
  logic [WINDOW-1:0] col_ok;
  logic centre_ok;

  assign centre_row = $signed({2'b00, row}) - 10'sd1 - 10'(HALF);
  assign centre_logical_col = 7'({tile_index, col} - {1'b0, origin_col});

  always_ff @(posedge clk) begin
    for (int y = 0; y < WINDOW; y++) begin
      row_ok[y] <= centre_row + 10'(y - HALF) >= 0 && centre_row + 10'(y - HALF) <= 10'sd127;
    end
    for (int x = 0; x < WINDOW; x++) begin
      col_ok[x] <= $signed({3'b000, centre_logical_col}) + 10'(x - HALF) >= 0 && $signed({3'b000, centre_logical_col}) + 10'(x - HALF) <= 10'sd127;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre_ok <= 1'b0;
    end else begin
      centre_ok <= centre_row >= 0 && centre_row <= 10'sd127;
    end
  end

  // window former
  logic [WINDOW-1:0][WINDOW-1:0] window_valid;
  logic [WINDOW-1:0][WINDOW-1:0][15:0] window_key;
  logic [WINDOW-1:0][15:0] column_minimum;
  logic [WINDOW-1:0][15:0] column_maximum;
  logic [WINDOW-1:0][CONF_W-1:0] column_conf;

  eme_window_former #(.RECORD_W(RECORD_W), .CONF_W(CONF_W)) window_former (
    .clk(clk),
    .col(col),
    .own_record(record(map_cell, cell_valid)),
    .west_record(west_neighbor_in),
    .east_record(east_neighbor_in),
    .row_ok(row_ok),
    .window_valid(window_valid),
    .window_key(window_key),
    .column_minimum(column_minimum),
    .column_maximum(column_maximum),
    .column_conf(column_conf)
  );

  // the window former holds its column summaries one step before the window register
  logic [WINDOW-1:0] stored_col_ok;
  logic [WINDOW-1:0] window_col_ok;
  logic stored_centre_ok;
  logic window_centre_ok;

  always_ff @(posedge clk) begin
    stored_col_ok <= col_ok;
    window_col_ok <= stored_col_ok;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_centre_ok <= 1'b0;
      window_centre_ok <= 1'b0;
    end else begin
      stored_centre_ok <= centre_ok;
      window_centre_ok <= stored_centre_ok;
    end
  end

  eme_plane_fit #(.CONF_W(CONF_W)) plane_fit (
    .clk(clk),
    .rst_n(rst_n),
    .centre_valid(window_centre_ok),
    .col_ok(window_col_ok),
    .window_valid(window_valid),
    .window_key(window_key),
    .column_minimum(column_minimum),
    .column_maximum(column_maximum),
    .column_conf(column_conf),
    .layer_valid(layer_valid),
    .layer(layer)
  );

endmodule
