`timescale 1ns/1ps

module four_state_tb;
  import eme_pkg::*;

  localparam int CORE_RESET_CYCLES = 40;
  localparam int RING_RESET_CYCLES = 8;
  localparam int RELEASE_EDGES = 4;
  localparam int CHECK_CYCLES = 600;
  localparam int TOP_OUTPUTS = 5;
  localparam int OUTPUTS = TOP_OUTPUTS + 4 * TILES;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic meas_tready;
  logic layer_tvalid;
  logic [255:0] layer_tdata;
  logic layer_tlast;
  logic frame_done;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [15:0] scan_out;

  always #0.5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  eme_top dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .meas_tvalid(1'b0),
    .meas_tdata(256'd0),
    .meas_tlast(1'b0),
    .meas_tready(meas_tready),
    .layer_tready(1'b1),
    .layer_tvalid(layer_tvalid),
    .layer_tdata(layer_tdata),
    .layer_tlast(layer_tlast),
    .frame_start(1'b0),
    .frame_done(frame_done),
    .ring_in_valid(1'b0),
    .ring_in_data(8'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_in(16'd0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_out(scan_out)
  );

  // control outputs and their clock domains
  logic [OUTPUTS-1:0] control;
  logic [OUTPUTS-1:0] ring_domain;
  string names [OUTPUTS];

  assign control[0] = meas_tready;
  assign control[1] = layer_tvalid;
  assign control[2] = layer_tlast;
  assign control[3] = frame_done;
  assign control[4] = ring_out_valid;
  assign ring_domain[TOP_OUTPUTS-1:0] = 5'b10000;

  // tile ports as the flattened top connects them
  for (genvar k = 0; k < TILES; k++) begin : tile_outputs
    assign control[TOP_OUTPUTS + 4*k] = dut.west_return[k*TILES*RETURN_W + RETURN_VALID_BIT];
    assign control[TOP_OUTPUTS + 4*k + 1] = dut.west_return[k*TILES*RETURN_W + RETURN_REQUEST_BIT];
    assign control[TOP_OUTPUTS + 4*k + 2] = dut.ring[(k+1)*RING_W + RING_W - 1];
    assign control[TOP_OUTPUTS + 4*k + 3] = dut.ring_return[k*RING_W + RING_W - 1];
    assign ring_domain[TOP_OUTPUTS + 4*k +: 4] = 4'b1100;
  end

  initial begin
    names[0] = "meas_tready";
    names[1] = "layer_tvalid";
    names[2] = "layer_tlast";
    names[3] = "frame_done";
    names[4] = "ring_out_valid";
    for (int k = 0; k < TILES; k++) begin
      names[TOP_OUTPUTS + 4*k] = $sformatf("tile %0d return valid", k);
      names[TOP_OUTPUTS + 4*k + 1] = $sformatf("tile %0d depth request", k);
      names[TOP_OUTPUTS + 4*k + 2] = $sformatf("tile %0d ring valid", k);
      names[TOP_OUTPUTS + 4*k + 3] = $sformatf("tile %0d ring return valid", k);
    end
  end

  // resets at their minimum lengths, released between clock edges
  initial begin
    #(CORE_RESET_CYCLES * 1.0);
    rst_n = 1'b1;
  end

  initial begin
    #(RING_RESET_CYCLES * 10.0);
    ring_rst_n = 1'b1;
  end

  // cycles count clk edges after the rst_n release
  int cycle = -CORE_RESET_CYCLES;
  int ring_edges = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n) begin
      ring_edges <= ring_edges + 1;
    end
  end

  // sample between edges
  int known_from [OUTPUTS];
  int first_x [OUTPUTS];
  logic checking;

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      known_from[i] = cycle;
      first_x[i] = -1;
    end
  end

  always @(negedge clk) begin
    for (int i = 0; i < OUTPUTS; i++) begin
      checking = ring_domain[i] ? ring_edges >= RELEASE_EDGES : cycle >= RELEASE_EDGES;
      if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
        known_from[i] = cycle + 1;
        if (checking && first_x[i] < 0) begin
          first_x[i] = cycle;
        end
      end
    end
  end

  // report
  int failures = 0;

  initial begin
    wait (cycle == CHECK_CYCLES);
    @(negedge clk);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (first_x[i] >= 0) begin
        $display("%s X at cycle %0d", names[i], first_x[i]);
        failures++;
      end else begin
        $display("%s known from cycle %0d", names[i], known_from[i]);
      end
    end
    $display("%0d control outputs checked to cycle %0d, cycles count from the rst_n release", OUTPUTS, CHECK_CYCLES);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
