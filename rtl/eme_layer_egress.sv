module eme_layer_egress
  import eme_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic step_decided,
  input  logic return_strobe,
  input  logic return_valid,
  input  logic [255:0] return_data,
  output logic layer_space,
  input  logic layer_tready,
  output logic layer_tvalid,
  output logic [255:0] layer_tdata,
  output logic layer_tlast,
  output logic frame_done
);

  // A decided step holds its place from the decision edge until its beat leaves the port, ten cycles at full rate.
  // The FIFO and the output register together must cover that, so that steps can follow every cycle.
  localparam int DEPTH = 10;
  localparam int CAPACITY = DEPTH + 1;

  logic strobe_clock;
  logic [3:0] write_index;
  logic write_wrap;
  logic [3:0] read_index;
  logic read_wrap;
  logic [255:0] entry [DEPTH];
  logic empty;
  logic load;
  logic transfer;
  logic [10:0] beat_count;
  logic [3:0] reserved;

  // write side, ticking only at return strobes
  eme_clock_gate strobe_gate (
    .clk(clk),
    .enable(return_strobe | ~rst_n),
    .test_enable(test_mode),
    .gated_clk(strobe_clock)
  );

  always_ff @(posedge strobe_clock) begin
    if (!rst_n) begin
      write_index <= 4'd0;
      write_wrap <= 1'b0;
    end else if (return_valid) begin
      if (write_index == 4'(DEPTH - 1)) begin
        write_index <= 4'd0;
        write_wrap <= ~write_wrap;
      end else begin
        write_index <= write_index + 4'd1;
      end
    end
  end

  always_ff @(posedge strobe_clock) begin
    if (return_valid) begin
      entry[write_index] <= return_data;
    end
  end

  // read side and port register
  assign empty = write_index == read_index && write_wrap == read_wrap;
  assign transfer = layer_tvalid & layer_tready;
  assign load = ~empty & (~layer_tvalid | layer_tready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= 4'd0;
      read_wrap <= 1'b0;
      layer_tvalid <= 1'b0;
      beat_count <= 11'd0;
      layer_tlast <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      if (load) begin
        if (read_index == 4'(DEPTH - 1)) begin
          read_index <= 4'd0;
          read_wrap <= ~read_wrap;
        end else begin
          read_index <= read_index + 4'd1;
        end
        beat_count <= beat_count + 11'd1;
        layer_tlast <= beat_count == 11'(MEAS_BEATS - 1);
      end
      if (load) begin
        layer_tvalid <= 1'b1;
      end else if (layer_tready) begin
        layer_tvalid <= 1'b0;
      end
      frame_done <= transfer & layer_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      layer_tdata <= entry[read_index];
    end
  end

  // places reserved by steps in flight, the FIFO and the port register
  // The count is formed without the port transfer, which then only selects one of two values,
  // because layer_tready arrives late in the cycle.
  logic [3:0] reserved_kept;
  logic [3:0] reserved_freed;

  assign reserved_kept = reserved + 4'(step_decided) - 4'(return_strobe && !return_valid);
  assign reserved_freed = reserved_kept - 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 4'd0;
    end else if (transfer) begin
      reserved <= reserved_freed;
    end else begin
      reserved <= reserved_kept;
    end
  end

  assign layer_space = reserved != 4'(CAPACITY);

endmodule
