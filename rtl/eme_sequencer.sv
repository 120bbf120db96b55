module eme_sequencer
  import eme_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic frame_ready,
  input  logic measurement_accept,
  input  logic input_complete,
  input  logic input_abandoned,
  input  logic frame_abandoned,
  input  logic [15:0] origin_x,
  input  logic [15:0] origin_y,
  input  logic writeback_busy,
  input  logic layer_space,
  input  logic return_strobe,
  input  logic return_valid,
  input  logic settled,
  output logic first_frame,
  output logic depth_allowed,
  output logic measurement_allowed,
  output logic [2:0] bank_current,
  output logic [2:0] bank_following,
  output logic step_decided,
  output logic [2:0] issue_op,
  output logic issue_step,
  output logic issue_read,
  output logic issue_schedule,
  output logic [7:0] issue_row,
  output logic [3:0] issue_col,
  output logic [2:0] issue_bank,
  output logic [7:0] issue_word,
  output logic issue_clear_row,
  output logic [6:0] origin_column,
  output logic [6:0] origin_row,
  output logic [6:0] clear_low,
  output logic [7:0] clear_high
);

  logic [2:0] phase;
  logic [2:0] phase_next;
  logic input_over;
  logic frame_complete;
  logic drained;
  logic starting;
  logic second_pass;
  logic pass_two_done;
  logic clear_all_pending;
  logic [7:0] position_row;
  logic [3:0] position_col;
  logic [6:0] position_physical;
  logic [15:0] active_x;
  logic [15:0] active_y;
  logic [15:0] difference_x;
  logic [15:0] difference_y;
  logic far_x;
  logic far_y;
  logic jump;
  logic whole;
  logic [6:0] column_low;
  logic [7:0] column_high;
  logic [6:0] row_low;
  logic [7:0] row_high;
  logic [7:0] clear_row_low;
  logic [7:0] clear_row_high;
  logic strobe_clock;
  logic [10:0] layer_count;
  logic layers_arrived;
  logic settled_synced;
  logic taken;
  logic parameters_ready;
  logic frame_go;
  logic apply;

  // parameters ready, from the top node's settle count
  eme_sync settled_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(settled),
    .q(settled_synced)
  );

  // taken starts set, so that after a reset only a fresh rise of settled counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b1;
    end else if (!settled_synced) begin
      taken <= 1'b0;
    end else if (starting) begin
      taken <= 1'b1;
    end
  end

  assign parameters_ready = settled_synced & ~taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_frame <= 1'b1;
    end else if (starting) begin
      first_frame <= 1'b0;
    end
  end

  assign frame_go = frame_ready & (parameters_ready | ~first_frame);

  always_ff @(posedge clk) begin
    if (starting) begin
      apply <= parameters_ready;
    end
  end

  // phases, named by the operation they issue
  assign drained = input_over & ~writeback_busy;
  assign pass_two_done = return_strobe & layers_arrived & ~return_valid;

  always_comb begin
    phase_next = phase;
    case (phase)
      OP_IDLE: begin
        if (frame_go) begin
          phase_next = OP_LOAD0;
        end
      end
      OP_LOAD0: begin
        phase_next = OP_LOAD1;
      end
      OP_LOAD1: begin
        phase_next = OP_LOAD2;
      end
      OP_LOAD2: begin
        phase_next = OP_ONE;
      end
      OP_ONE: begin
        if (drained) begin
          phase_next = frame_complete ? OP_TWO : OP_IDLE;
        end
      end
      OP_TWO: begin
        if (pass_two_done) begin
          phase_next = frame_go ? OP_LOAD0 : OP_IDLE;
        end
      end
      default: begin
        phase_next = OP_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= OP_IDLE;
    end else begin
      phase <= phase_next;
    end
  end

  assign starting = phase_next == OP_LOAD0;
  assign second_pass = phase == OP_ONE && phase_next == OP_TWO;

  // pass one input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_over <= 1'b0;
      frame_complete <= 1'b0;
    end else if (phase == OP_LOAD0) begin
      input_over <= 1'b0;
      frame_complete <= 1'b0;
    end else begin
      input_over <= input_over | input_complete | input_abandoned;
      frame_complete <= frame_complete | input_complete;
    end
  end

  assign depth_allowed = phase != OP_ONE;
  assign measurement_allowed = phase == OP_LOAD2 || phase == OP_ONE;

  // step decision
  assign step_decided = phase == OP_TWO && layer_space;

  // cell position, shared by both passes
  always_ff @(posedge clk) begin
    if (starting || second_pass) begin
      position_row <= 8'd0;
      position_col <= 4'd0;
      position_physical <= starting ? origin_y[6:0] : active_y[6:0];
    end else if (measurement_accept || step_decided) begin
      position_col <= position_col + 4'd1;
      if (position_col == 4'd15) begin
        position_row <= position_row + 8'd1;
        position_physical <= position_physical + 7'd1;
      end
    end
  end

  assign bank_current = position_physical[2:0];
  assign bank_following = position_col == 4'd15 ? position_physical[2:0] + 3'd1 : position_physical[2:0];

  // scroll clear
  always_ff @(posedge clk) begin
    difference_x <= origin_x - active_x;
    difference_y <= origin_y - active_y;
  end

  // a move of -128 has bits 15 to 7 all ones, yet lies outside the map
  assign far_x = !(difference_x[15:7] == 9'h000 || (difference_x[15:7] == 9'h1FF && difference_x[6:0] != 7'd0));
  assign far_y = !(difference_y[15:7] == 9'h000 || (difference_y[15:7] == 9'h1FF && difference_y[6:0] != 7'd0));
  assign jump = far_x | far_y;
  assign whole = clear_all_pending | jump;

  always_comb begin
    column_low = 7'd0;
    column_high = 8'd0;
    if (!difference_x[15] && difference_x[6:0] != 7'd0) begin
      column_low = 7'd0 - difference_x[6:0];
      column_high = 8'd128;
    end
    if (difference_x[15]) begin
      column_high = {1'b0, 7'd0 - difference_x[6:0]};
    end
  end

  always_comb begin
    row_low = 7'd0;
    row_high = 8'd0;
    if (!difference_y[15] && difference_y[6:0] != 7'd0) begin
      row_low = 7'd0 - difference_y[6:0];
      row_high = 8'd128;
    end
    if (difference_y[15]) begin
      row_high = {1'b0, 7'd0 - difference_y[6:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_all_pending <= 1'b1;
    end else if (frame_abandoned) begin
      clear_all_pending <= 1'b1;
    end else if (starting) begin
      clear_all_pending <= 1'b0;
    end
  end

  // frame header in effect from pass-one start
  always_ff @(posedge clk) begin
    if (starting) begin
      active_x <= origin_x;
      active_y <= origin_y;
      clear_low <= whole ? 7'd0 : column_low;
      clear_high <= whole ? 8'd128 : column_high;
      clear_row_low <= whole ? 8'd0 : {1'b0, row_low};
      clear_row_high <= whole ? 8'd128 : row_high;
    end
  end

  assign origin_column = active_x[6:0];
  assign origin_row = active_y[6:0];

  // issue stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_op <= OP_IDLE;
      issue_step <= 1'b0;
      issue_read <= 1'b0;
      issue_schedule <= 1'b0;
    end else begin
      issue_op <= phase;
      issue_step <= step_decided;
      issue_read <= measurement_accept | (step_decided & ~position_row[7]);
      issue_schedule <= measurement_accept;
    end
  end

  always_ff @(posedge clk) begin
    issue_row <= position_row;
    issue_col <= position_col;
    issue_bank <= position_physical[2:0];
    issue_word <= {position_physical[6:3], position_col};
    // bit 23 carries the apply with operation 3
    if (phase == OP_LOAD2) begin
      issue_clear_row <= apply;
    end else begin
      issue_clear_row <= position_row >= clear_row_low && position_row < clear_row_high;
    end
  end

  // layer arrivals, ticking only at return strobes
  eme_clock_gate strobe_gate (
    .clk(clk),
    .enable(return_strobe | ~rst_n),
    .test_enable(test_mode),
    .gated_clk(strobe_clock)
  );

  always_ff @(posedge strobe_clock) begin
    if (!rst_n) begin
      layer_count <= 11'd0;
      layers_arrived <= 1'b0;
    end else if (return_valid) begin
      layer_count <= layer_count + 11'd1;
      if (layer_count == 11'(MEAS_BEATS - 1)) begin
        layers_arrived <= 1'b1;
      end
    end else begin
      layers_arrived <= 1'b0;
    end
  end

endmodule
