module eme_window_column
  import eme_pkg::*;
#(
  parameter int RECORD_W = 29
) (
  input logic [WINDOW-1:0][RECORD_W-1:0] records,
  input logic [WINDOW-1:0] row_ok,
  output logic [WINDOW-1:0] valid,
  output logic [WINDOW-1:0][15:0] key,
  output logic [15:0] minimum,
  output logic [15:0] maximum,
  output logic [WINDOW-1:0][11:0] weight
);

  // record fields
  localparam int VALID_BIT = RECORD_W - 1;
  localparam int KEY_LSB = RECORD_W - 17;

  logic [WINDOW-1:0][15:0] minimum_candidate;
  logic [WINDOW-1:0][15:0] maximum_candidate;

  for (genvar i = 0; i < WINDOW; i++) begin : gen_cell
    assign valid[i] = records[i][VALID_BIT] & row_ok[i];
    assign key[i] = records[i][KEY_LSB +: 16];
    assign minimum_candidate[i] = valid[i] ? key[i] : 16'hffff;
    assign maximum_candidate[i] = valid[i] ? key[i] : 16'h0000;
    assign weight[i] = valid[i] ? records[i][11:0] : 12'd0;
  end

  eme_window_extremum #(.COUNT(WINDOW), .WIDTH(16), .MAXIMUM(0)) minimum_tree (
    .values(minimum_candidate),
    .result(minimum)
  );

  eme_window_extremum #(.COUNT(WINDOW), .WIDTH(16), .MAXIMUM(1)) maximum_tree (
    .values(maximum_candidate),
    .result(maximum)
  );

endmodule
