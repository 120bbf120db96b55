module eme_window_former
  import eme_pkg::*;
#(
  parameter int RECORD_W = 29,
  parameter int CONF_W = 15
) (
  input logic clk,
  input logic [3:0] col,
  input logic [RECORD_W-1:0] own_record,
  input logic [RECORD_W-1:0] west_record,
  input logic [RECORD_W-1:0] east_record,
  input logic [WINDOW-1:0] row_ok,
  output logic [WINDOW-1:0][WINDOW-1:0] window_valid,
  output logic [WINDOW-1:0][WINDOW-1:0][15:0] window_key,
  output logic [WINDOW-1:0][15:0] column_minimum,
  output logic [WINDOW-1:0][15:0] column_maximum,
  output logic [WINDOW-1:0][CONF_W-1:0] column_conf
);

  // A row of the window is the extended strip, columns -HALF to 15 + HALF. Columns HALF to
  // 15 + HALF flow through one shift chain, 16 entries a row, in the order in which the
  // windows read them, so each window row reads the chain at a fixed tap. Columns -HALF to
  // HALF - 1 are kept per row and loaded into the window at its first centre column.
  localparam int PRELOAD = 2 * HALF;
  localparam int TOP = 16 * WINDOW - HALF;

  // stream chain
  logic [RECORD_W-1:0] chain [TOP+1];
  logic [RECORD_W-1:0] east_hold [HALF];
  logic [RECORD_W-1:0] chain_entry;

  always_comb begin
    chain_entry = own_record;
    for (int j = 0; j < HALF; j++) begin
      if (col == 4'(j)) begin
        chain_entry = east_hold[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < TOP; p++) begin
      chain[p] <= chain[p+1];
    end
    chain[TOP] <= chain_entry;
    for (int j = 0; j < HALF; j++) begin
      if (col == 4'(j + 1)) begin
        east_hold[j] <= east_record;
      end
    end
  end

  // preload columns of the row being filled and of the older rows
  logic [RECORD_W-1:0] own_delayed;
  logic [RECORD_W-1:0] fill [PRELOAD];
  logic [RECORD_W-1:0] preload [WINDOW-1][PRELOAD];

  always_ff @(posedge clk) begin
    own_delayed <= own_record;
    for (int j = 0; j < HALF; j++) begin
      if (col == 4'(17 - HALF + j)) begin
        fill[j] <= west_record;
      end
      if (col == 4'(j + 1)) begin
        fill[HALF+j] <= own_delayed;
      end
    end
    if (col == 4'd1) begin
      for (int r = 0; r < WINDOW - 2; r++) begin
        preload[r] <= preload[r+1];
      end
      preload[WINDOW-2] <= fill;
    end
  end

  // column summaries: the chain taps and the preload columns
  logic [WINDOW-1:0][RECORD_W-1:0] tap_records;
  logic [PRELOAD-1:0][WINDOW-1:0][RECORD_W-1:0] preload_records;

  for (genvar r = 0; r < WINDOW; r++) begin : gen_tap
    assign tap_records[r] = chain[16*r];
    for (genvar j = 0; j < PRELOAD; j++) begin : gen_preload
      if (r == WINDOW - 1) begin : gen_fill
        assign preload_records[j][r] = fill[j];
      end else begin : gen_kept
        assign preload_records[j][r] = preload[r][j];
      end
    end
  end

  logic [PRELOAD:0][WINDOW-1:0] source_valid;
  logic [PRELOAD:0][WINDOW-1:0][15:0] source_key;
  logic [PRELOAD:0][15:0] source_minimum;
  logic [PRELOAD:0][15:0] source_maximum;
  logic [PRELOAD:0][WINDOW-1:0][11:0] source_weight;

  for (genvar j = 0; j <= PRELOAD; j++) begin : gen_source
    eme_window_column #(.RECORD_W(RECORD_W)) column (
      .records(j == PRELOAD ? tap_records : preload_records[j]),
      .row_ok(row_ok),
      .valid(source_valid[j]),
      .key(source_key[j]),
      .minimum(source_minimum[j]),
      .maximum(source_maximum[j]),
      .weight(source_weight[j])
    );
  end

  // column summaries wait one step in a register, so the window register sees only a
  // registered load select beside them
  logic [PRELOAD:0][WINDOW-1:0] stored_valid;
  logic [PRELOAD:0][WINDOW-1:0][15:0] stored_key;
  logic [PRELOAD:0][15:0] stored_minimum;
  logic [PRELOAD:0][15:0] stored_maximum;
  logic [PRELOAD:0][WINDOW-1:0][11:0] stored_weight;
  logic [PRELOAD:0][CONF_W-1:0] stored_conf;
  logic load;

  always_ff @(posedge clk) begin
    stored_valid <= source_valid;
    stored_key <= source_key;
    stored_minimum <= source_minimum;
    stored_maximum <= source_maximum;
    stored_weight <= source_weight;
    load <= col == 4'd1;
  end

  // weight is 4095 - min(variance, 4095), so each valid cell adds weight + 1
  always_comb begin
    for (int j = 0; j <= PRELOAD; j++) begin
      stored_conf[j] = '0;
      for (int i = 0; i < WINDOW; i++) begin
        stored_conf[j] = stored_conf[j] + CONF_W'(stored_weight[j][i]) + CONF_W'(stored_valid[j][i]);
      end
    end
  end

  // window register, shifted one column a step
  always_ff @(posedge clk) begin
    for (int x = 0; x < WINDOW - 1; x++) begin
      if (load) begin
        window_valid[x] <= stored_valid[x];
        window_key[x] <= stored_key[x];
        column_minimum[x] <= stored_minimum[x];
        column_maximum[x] <= stored_maximum[x];
        column_conf[x] <= stored_conf[x];
      end else begin
        window_valid[x] <= window_valid[x+1];
        window_key[x] <= window_key[x+1];
        column_minimum[x] <= column_minimum[x+1];
        column_maximum[x] <= column_maximum[x+1];
        column_conf[x] <= column_conf[x+1];
      end
    end
    window_valid[WINDOW-1] <= stored_valid[PRELOAD];
    window_key[WINDOW-1] <= stored_key[PRELOAD];
    column_minimum[WINDOW-1] <= stored_minimum[PRELOAD];
    column_maximum[WINDOW-1] <= stored_maximum[PRELOAD];
    column_conf[WINDOW-1] <= stored_conf[PRELOAD];
  end

endmodule
