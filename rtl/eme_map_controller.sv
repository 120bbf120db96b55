module eme_map_controller
  import eme_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [2:0] issue_op,
  input  logic issue_read,
  input  logic issue_schedule,
  input  logic [2:0] issue_bank,
  input  logic [7:0] issue_word,
  input  logic [6:0] origin_row,
  input  logic [255:0] return_data,
  output logic [255:0] read_data,
  output logic writeback_ahead_valid,
  output logic [2:0] writeback_ahead_bank,
  output logic writeback_busy
);

  // The write-back of a read loaded into the bank registers at edge e is loaded at edge e + MAP_LATENCY.
  // Its bank is known three edges earlier, which is what the predictive ready needs.
  localparam int SCHEDULE_LENGTH = MAP_LATENCY - 3;

  logic [SCHEDULE_LENGTH-1:0] schedule;
  logic [3:0] writeback_col;
  logic [6:0] writeback_physical;
  logic [7:0] writeback_ahead_word;
  logic writeback_middle_valid;
  logic [2:0] writeback_middle_bank;
  logic [7:0] writeback_middle_word;
  logic writeback_valid;
  logic [2:0] writeback_bank;
  logic [7:0] writeback_word;
  logic [2:0] select_first;
  logic [2:0] select_second;
  logic [255:0] bank_data [TILES];

  // write-back schedule
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      schedule <= '0;
    end else begin
      schedule <= {schedule[SCHEDULE_LENGTH-2:0], issue_schedule};
    end
  end

  always_ff @(posedge clk) begin
    if (issue_op == OP_LOAD0) begin
      writeback_col <= 4'd0;
      writeback_physical <= origin_row;
    end else if (schedule[SCHEDULE_LENGTH-1]) begin
      writeback_col <= writeback_col + 4'd1;
      if (writeback_col == 4'd15) begin
        writeback_physical <= writeback_physical + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_ahead_valid <= 1'b0;
      writeback_middle_valid <= 1'b0;
      writeback_valid <= 1'b0;
    end else begin
      writeback_ahead_valid <= schedule[SCHEDULE_LENGTH-1];
      writeback_middle_valid <= writeback_ahead_valid;
      writeback_valid <= writeback_middle_valid;
    end
  end

  always_ff @(posedge clk) begin
    writeback_ahead_bank <= writeback_physical[2:0];
    writeback_ahead_word <= {writeback_physical[6:3], writeback_col};
    writeback_middle_bank <= writeback_ahead_bank;
    writeback_middle_word <= writeback_ahead_word;
    writeback_bank <= writeback_middle_bank;
    writeback_word <= writeback_middle_word;
  end

  assign writeback_busy = issue_schedule | (|schedule) | writeback_ahead_valid | writeback_middle_valid | writeback_valid;

  // banks, every input registered beside the pins
  for (genvar b = 0; b < TILES; b++) begin : bank
    logic write_hit;
    logic read_hit;
    logic ce;
    logic we;
    logic [7:0] address;
    logic [255:0] write_data;
    logic write_clock;

    assign write_hit = writeback_valid && writeback_bank == 3'(b);
    assign read_hit = issue_read && issue_bank == 3'(b);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ce <= 1'b0;
        we <= 1'b0;
      end else begin
        ce <= write_hit | read_hit;
        we <= write_hit;
      end
    end

    always_ff @(posedge clk) begin
      address <= write_hit ? writeback_word : issue_word;
    end

    eme_clock_gate write_gate (
      .clk(clk),
      .enable(write_hit),
      .test_enable(test_mode),
      .gated_clk(write_clock)
    );

    always_ff @(posedge write_clock) begin
      write_data <= return_data;
    end

    eme_sram sram (
      .clk(clk),
      .ce(ce),
      .we(we),
      .addr(address),
      .wdata(write_data),
      .rdata(bank_data[b])
    );
  end

  // read select, captured in the cycle after the read
  always_ff @(posedge clk) begin
    select_first <= issue_bank;
    select_second <= select_first;
    read_data <= bank_data[select_second];
  end

endmodule
