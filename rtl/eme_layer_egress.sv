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
  // The FIFO and the two port registers together must cover that, so that steps can follow every cycle.
  localparam int DEPTH = 10;
  localparam int CAPACITY = DEPTH + 2;
  localparam int PORT_SELECTS = 16;

  logic strobe_clock;
  logic [3:0] write_index;
  logic write_wrap;
  logic [3:0] read_index;
  logic [DEPTH-1:0] read_select;
  logic [255:0] picked;
  logic read_wrap;
  logic [DEPTH-1:0][255:0] entry;
  logic empty;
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

  // Each entry has a clock gate of its own. Behind the one strobe gate the
  // 2,560 entry flip-flops formed a tree 480 ps deeper than the top's other
  // trees, and each carried a hold multiplexer.
  for (genvar k = 0; k < DEPTH; k++) begin : slot
    logic entry_clock;

    eme_clock_gate entry_gate (
      .clk(clk),
      .enable(return_strobe & return_valid & write_index == 4'(k)),
      .test_enable(test_mode),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry[k] <= return_data;
    end
  end

  // read side and port registers
  // Two port registers take turns at the port, and a FIFO beat loads only a register that was
  // already empty in the previous cycle. layer_tready, which arrives late in the cycle, then
  // steers only the turn and the full flags, never the enables of the 512 data flip-flops.
  logic [1:0] held;
  logic [1:0][255:0] held_data;
  logic [1:0] held_last;
  logic shown;
  logic [PORT_SELECTS-1:0] shown_copy;
  logic fill_slot;
  logic load;
  logic [1:0] loaded;
  logic [1:0] freed;
  logic [1:0] held_next;
  logic [1:0] held_last_next;
  logic last_beat;

  assign empty = write_index == read_index && write_wrap == read_wrap;
  assign fill_slot = held[shown] ? ~shown : shown;
  assign load = ~empty & ~held[fill_slot];
  assign loaded = load ? 2'(1 << fill_slot) : 2'b00;
  assign transfer = held[shown] & layer_tready;
  assign freed = transfer ? 2'(1 << shown) : 2'b00;
  assign held_next = (held & ~freed) | loaded;
  assign last_beat = beat_count == 11'(MEAS_BEATS - 1);

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      held_last_next[slot] = loaded[slot] ? last_beat : held_last[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= 4'd0;
      read_select <= DEPTH'(1);
      read_wrap <= 1'b0;
      beat_count <= 11'd0;
      held <= 2'b00;
      shown <= 1'b0;
      layer_tvalid <= 1'b0;
      layer_tlast <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      if (load) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        if (read_index == 4'(DEPTH - 1)) begin
          read_index <= 4'd0;
          read_wrap <= ~read_wrap;
        end else begin
          read_index <= read_index + 4'd1;
        end
        beat_count <= beat_count + 11'd1;
      end
      held <= held_next;
      if (transfer) begin
        shown <= ~shown;
        layer_tvalid <= held_next[~shown];
        layer_tlast <= held_last_next[~shown];
      end else begin
        layer_tvalid <= held_next[shown];
        layer_tlast <= held_last_next[shown];
      end
      frame_done <= transfer & layer_tlast;
    end
  end

  // The head entry comes through a one-hot read pointer, and a free port
  // register takes it in every cycle, so that the selects and enables of the
  // 512 data flip-flops come straight from registers. The copy counts only
  // when the register is loaded. Decoded from the read index, the selects
  // missed placed timing by 600 ps.
  always_comb begin
    picked = '0;
    for (int k = 0; k < DEPTH; k++) begin
      picked = picked | ({256{read_select[k]}} & entry[k]);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (!held[slot]) begin
        held_data[slot] <= picked;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_last <= 2'b00;
    end else begin
      held_last <= held_last_next;
    end
  end

  // Each 16 bits of the port take their select from a copy of shown, so
  // that no select net spans the whole port: one select for all 256
  // multiplexers missed the output budget by 209 ps after global routing.
  // Synthesis keeps the copies apart.
  for (genvar k = 0; k < PORT_SELECTS; k++) begin : port_select
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        shown_copy[k] <= 1'b0;
      end else if (transfer) begin
        shown_copy[k] <= ~shown;
      end
    end

    assign layer_tdata[16*k +: 16] = held_data[shown_copy[k]][16*k +: 16];
  end

  // places reserved by steps in flight, the FIFO and the port registers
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
