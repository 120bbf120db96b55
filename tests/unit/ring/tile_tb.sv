`timescale 1ns / 1ps

module tile_tb;
  import eme_pkg::*;

  localparam logic [2:0] INDEX = 3'd5;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic [8*FEED_W-1:0] west_feed_in = '0;
  logic [8*FEED_W-1:0] east_feed_out;
  logic [8*RETURN_W-1:0] west_return_out;
  logic [7*RETURN_W-1:0] east_return_in = '0;
  logic [CONTROL_W-1:0] west_control_in = '0;
  logic [CONTROL_W-1:0] east_control_out;
  logic [NEIGHBOR_W-1:0] west_neighbor_in = '0;
  logic [NEIGHBOR_W-1:0] west_neighbor_out;
  logic [NEIGHBOR_W-1:0] east_neighbor_in = '0;
  logic [NEIGHBOR_W-1:0] east_neighbor_out;
  logic [RING_W-1:0] west_ring_in = '0;
  logic [RING_W-1:0] west_ring_return_out;
  logic [RING_W-1:0] east_ring_out;
  logic [SCAN_CHAINS-1:0] west_scan_in = '0;
  logic [SCAN_CHAINS-1:0] west_scan_return_out;
  logic [SCAN_CHAINS-1:0] east_scan_out;
  logic [SCAN_CHAINS-1:0] east_scan_return_in = '0;

  eme_tile dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .tile_index(INDEX),
    .west_feed_in(west_feed_in),
    .east_feed_out(east_feed_out),
    .west_return_out(west_return_out),
    .east_return_in(east_return_in),
    .west_control_in(west_control_in),
    .east_control_out(east_control_out),
    .west_neighbor_in(west_neighbor_in),
    .west_neighbor_out(west_neighbor_out),
    .east_neighbor_in(east_neighbor_in),
    .east_neighbor_out(east_neighbor_out),
    .west_ring_in(west_ring_in),
    .west_ring_return_out(west_ring_return_out),
    .east_ring_out(east_ring_out),
    .east_ring_return_in(east_ring_out),
    .west_scan_in(west_scan_in),
    .west_scan_return_out(west_scan_return_out),
    .east_scan_out(east_scan_out),
    .east_scan_return_in(east_scan_return_in)
  );

  initial begin
    forever #0.5 clk = !clk;
  end

  initial begin
    #3.3;
    forever #5 ring_clk = !ring_clk;
  end

  initial begin
    #1ms;
    $fatal(1, "FAIL watchdog");
  end

  int checks = 0;
  int failures = 0;

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %0t %s", $time, message);
    end
  endfunction

  // pass-two clock edges against the captured step and the local reset
  int step_edges = 0;
  int expected_step_edges = 0;
  logic step_q = 1'b0;
  logic reset_q = 1'b1;
  logic [2:0] operation_q = OP_IDLE;
  logic [LOAD_W-1:0] load_q;
  logic [TRANSFORM_W-1:0] transform;
  logic [RETURN_W-1:0] own_return;

  always @(posedge dut.step_clk) begin
    step_edges++;
  end

  always @(posedge clk) begin
    if (step_q || !reset_q || test_mode) begin
      expected_step_edges++;
    end
    if (operation_q == OP_LOAD0) begin
      transform[0*LOAD_W+:LOAD_W] <= load_q;
    end
    if (operation_q == OP_LOAD1) begin
      transform[1*LOAD_W+:LOAD_W] <= load_q;
    end
    if (operation_q == OP_LOAD2) begin
      transform[2*LOAD_W+:LOAD_W] <= load_q;
    end
    step_q <= reset_q && west_control_in[CONTROL_STEP_BIT];
    reset_q <= rst_n;
    operation_q <= reset_q ? west_control_in[CONTROL_OP_LSB+:3] : OP_IDLE;
    load_q <= west_feed_in[LOAD_W-1:0];
  end

  task automatic randomize_inputs();
    for (int i = 0; i < 8 * FEED_W; i += 32) begin
      west_feed_in[i+:32] = $urandom;
    end
    for (int i = 0; i < 7 * RETURN_W; i += 32) begin
      east_return_in[i+:32] = $urandom;
    end
    west_control_in = {7'($urandom), 32'($urandom)};
    west_control_in[CONTROL_OP_LSB+:3] = 3'($urandom_range(0, 5));
    west_neighbor_in = $urandom;
    east_neighbor_in = $urandom;
    west_scan_in = 16'($urandom);
    east_scan_return_in = 16'($urandom);
    test_mode = $urandom_range(0, 19) == 0;
  endtask

  // a ring read of TILE through the node, looped back at the east edge
  logic [7:0] ring_bytes [4];
  int ring_received = 0;

  always @(negedge ring_clk) begin
    if (west_ring_return_out[8] === 1'b1 && ring_received < 4) begin
      ring_bytes[ring_received] = west_ring_return_out[7:0];
      ring_received++;
    end
  end

  initial begin
    repeat (10) begin
      @(posedge ring_clk);
    end
    #1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (3) begin
      @(posedge ring_clk);
    end
    #1;

    // wiring and captures in every cycle
    @(negedge clk);
    step_edges = 0;
    expected_step_edges = 0;
    for (int n = 0; n < 5000; n++) begin
      @(negedge clk);
      randomize_inputs();
      #0.1;
      check(east_feed_out === {{FEED_W{1'b0}}, west_feed_in[8*FEED_W-1:FEED_W]}, "feed slots");
      check(west_return_out[8*RETURN_W-1:RETURN_W] === east_return_in, "return slots");
      check(east_control_out === west_control_in, "control feed-through");
      check(east_scan_out === west_scan_in && west_scan_return_out === east_scan_return_in, "scan wires");
      own_return = west_return_out[RETURN_W-1:0];
      check(own_return[RETURN_VALID_BIT] === (dut.writeback_valid | dut.layer_valid), "return valid");
      check(own_return[RETURN_REQUEST_BIT] === dut.request_valid, "request valid");
      check(own_return[RETURN_PIXEL_LSB+:PIXEL_W] === dut.request_pixel, "request pixel");
      check(own_return[RETURN_DATA_LSB+:CELL_W] === (dut.layer_valid ? dut.layer : dut.writeback_cell),
            "return data");
      if (n > 4) begin
        check(dut.transform === transform, "transform");
      end
      if (n == 2500) begin
        rst_n = 1'b0;
      end
      if (n == 2540) begin
        rst_n = 1'b1;
      end
    end
    check(step_edges == expected_step_edges,
          $sformatf("pass-two clock edges %0d, expected %0d", step_edges, expected_step_edges));

    // ring read of TILE
    @(posedge ring_clk);
    #1;
    west_ring_in = {1'b1, 5'd0, INDEX};
    @(posedge ring_clk);
    #1;
    west_ring_in = {1'b1, 8'h0f};
    @(posedge ring_clk);
    #1;
    west_ring_in = {1'b1, 8'h00};
    @(posedge ring_clk);
    #1;
    west_ring_in = {1'b1, 8'h00};
    @(posedge ring_clk);
    #1;
    west_ring_in = '0;
    repeat (8) begin
      @(posedge ring_clk);
    end
    check(ring_received == 4, "ring packet did not return");
    check({ring_bytes[2], ring_bytes[3]} === {8'h00, 4'(WINDOW), 1'b0, INDEX},
          $sformatf("TILE read %h%h", ring_bytes[2], ring_bytes[3]));

    $display("pass-two clock edges %0d, checks %0d, failures %0d", step_edges, checks, failures);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

endmodule
