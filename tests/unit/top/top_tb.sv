`timescale 1ns/1ps

module top_tb;
  import eme_pkg::*;

  localparam int LATENCY = MAP_LATENCY;
  localparam int FRAMES = 5;
  localparam int SPARSE_FRAME = 1;
  localparam int TIMEOUT = 40000;
  localparam int PERIOD_LIMIT = 4400;
  localparam int HISTORY = 256;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic meas_tvalid = 1'b0;
  logic [255:0] meas_tdata = '0;
  logic meas_tlast = 1'b0;
  logic meas_tready;
  logic layer_tready = 1'b0;
  logic layer_tvalid;
  logic [255:0] layer_tdata;
  logic layer_tlast;
  logic frame_start = 1'b0;
  logic frame_done;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'd0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [15:0] scan_in = 16'd0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_out;

  eme_top dut (.*);

  always #0.5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // faults that each check must catch: latency, depth, tlast, conflict
  string fault = "";

  int errors = 0;
  int cycle = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // synthetic frame
  function automatic logic [255:0] header_beat(int frame);
    logic [255:0] word;
    int rotation [9];
    int translation [3];
    rotation = '{16384, 0, 0, 0, 16384, 0, 0, 0, -16384};
    translation = '{-2560, -2560, 5000};
    word = '0;
    for (int i = 0; i < 9; i++) begin
      word[16*i +: 16] = 16'(rotation[i]);
    end
    for (int i = 0; i < 3; i++) begin
      word[144 + 24*i +: 24] = 24'(translation[i]);
    end
    word[216 +: 16] = 16'(frame * 5);
    word[232 +: 16] = 16'(frame * 3);
    word[248 +: 8] = 8'(frame + 1);
    return word;
  endfunction

  function automatic logic [15:0] pixel_depth(int frame, int pixel);
    return 16'(300 + (pixel * 37 + frame * 11) % 3000);
  endfunction

  function automatic logic [255:0] frame_beat(int frame, int beat);
    logic [255:0] word;
    int m;
    word = '0;
    if (beat == 0) begin
      word = header_beat(frame);
    end else if (beat <= DEPTH_BEATS) begin
      for (int i = 0; i < 16; i++) begin
        word[16*i +: 16] = pixel_depth(frame, 16 * (beat - 1) + i);
      end
    end else begin
      m = beat - 1 - DEPTH_BEATS;
      for (int k = 0; k < TILES; k++) begin
        word[32*k +: 32] = {16'd100, 16'((m + 3 * k + frame) % 256)};
      end
    end
    return word;
  endfunction

  // source, sink and frame checks, sampled and driven at the falling edge
  int source_frame = 0;
  int source_beat = 0;
  logic source_started = 1'b0;
  int image_frame = -1;
  int sink_frame = 0;
  int sink_beat = 0;
  int done_expected = -1;
  int done_cycle [FRAMES];
  int withheld = 0;
  int withheld_run = 0;
  int withheld_longest = 0;
  logic gap;
  logic presenting;
  logic driving = 1'b0;
  logic checking = 1'b0;
  logic ready;

  always @(negedge clk) begin
    cycle++;

    // measurement source
    presenting = 1'b0;
    if (driving && source_frame < FRAMES) begin
      if (!source_started) begin
        meas_tvalid <= 1'b0;
        frame_start <= 1'b1;
        source_started = 1'b1;
      end else begin
        frame_start <= 1'b0;
        gap = 1'b0;
        if (source_frame == SPARSE_FRAME && source_beat > DEPTH_BEATS) begin
          gap = ($urandom % 100) < (((source_beat - 1 - DEPTH_BEATS) / 16 % 16) < 6 ? 80 : 20);
        end
        presenting = !gap;
        meas_tvalid <= !gap;
        meas_tdata <= frame_beat(source_frame, source_beat);
        meas_tlast <= source_beat == FRAME_BEATS - 1;
        if (!gap && meas_tready) begin
          if (source_beat == DEPTH_BEATS) begin
            image_frame = source_frame;
          end
          source_beat++;
          if (source_beat == FRAME_BEATS) begin
            source_frame++;
            source_beat = 0;
            source_started = 1'b0;
          end
        end
      end
    end else if (driving) begin
      meas_tvalid <= 1'b0;
      frame_start <= 1'b0;
    end

    // ready withheld in pass one
    if (checking && dut.ingress.open && dut.ingress.at_measurement && dut.sequencer.phase == OP_ONE && presenting && !meas_tready) begin
      withheld++;
      withheld_run++;
      if (withheld_run > withheld_longest) begin
        withheld_longest = withheld_run;
      end
    end else begin
      withheld_run = 0;
    end
    if (checking && !dut.ingress.open && !dut.ingress.discard && meas_tready) begin
      fail("meas_tready high in Wait");
    end
    if (checking && dut.depth_write && dut.sequencer.phase == OP_ONE) begin
      fail("depth beat written while pass one runs");
    end

    // layer sink
    if (checking && frame_done) begin
      if (done_expected != cycle) begin
        fail("frame_done without a last beat");
      end else begin
        done_cycle[sink_frame - 1] = cycle;
      end
    end else if (done_expected == cycle) begin
      fail("frame_done missing");
    end
    ready = checking && (sink_frame == SPARSE_FRAME ? ($urandom % 100) < 60 : 1'b1);
    layer_tready <= ready;
    if (checking && layer_tvalid && ready) begin
      if (layer_tlast != (sink_beat == MEAS_BEATS - 1) ^ (fault == "tlast")) begin
        fail($sformatf("layer_tlast %0d on beat %0d", layer_tlast, sink_beat));
      end
      sink_beat++;
      if (layer_tlast) begin
        if (sink_beat != MEAS_BEATS) begin
          fail($sformatf("frame %0d has %0d layer beats", sink_frame, sink_beat));
        end
        sink_frame++;
        sink_beat = 0;
        done_expected = cycle + 1;
      end
    end
  end

  // map banks: no read meets a write-back, every write-back goes where its read was
  int writebacks = 0;

  for (genvar b = 0; b < TILES; b++) begin : bank_check
    logic read_history [HISTORY];
    logic [7:0] address_history [HISTORY];
    int count = 0;
    int latency;

    always @(negedge clk) begin
      latency = fault == "latency" ? LATENCY + 1 : LATENCY;
      if (checking && dut.map_controller.bank[b].write_hit && dut.map_controller.bank[b].read_hit) begin
        fail($sformatf("bank %0d: read and write-back in one cycle", b));
      end
      if (checking && dut.map_controller.bank[b].ce && dut.map_controller.bank[b].we) begin
        writebacks++;
        if (count < latency || !read_history[(count - latency) % HISTORY] || address_history[(count - latency) % HISTORY] != dut.map_controller.bank[b].address) begin
          fail($sformatf("bank %0d: write-back to %0d without its read %0d cycles earlier", b, dut.map_controller.bank[b].address, latency));
        end
      end
      read_history[count % HISTORY] = dut.map_controller.bank[b].ce && !dut.map_controller.bank[b].we;
      address_history[count % HISTORY] = dut.map_controller.bank[b].address;
      count++;
    end
  end

  // depth lookup: request register loaded at edge t, response captured by the tile at edge t + 5
  int lookups = 0;

  for (genvar k = 0; k < TILES; k++) begin : depth_check
    int due [$];
    int pixel [$];
    int count = 0;
    logic [15:0] expected;

    always @(negedge clk) begin
      if (due.size() != 0 && due[0] == count) begin
        expected = pixel_depth(image_frame, pixel[0]) + 16'(fault == "depth");
        if (dut.feed[0][k*FEED_W + FEED_DEPTH_LSB +: DEPTH_W] != expected) begin
          fail($sformatf("tile %0d: depth %0d for pixel %0d, expected %0d", k, dut.feed[0][k*FEED_W + FEED_DEPTH_LSB +: DEPTH_W], pixel[0], expected));
        end
        lookups++;
        void'(due.pop_front());
        void'(pixel.pop_front());
      end
      if (dut.west_return[0][k*RETURN_W + RETURN_REQUEST_BIT]) begin
        due.push_back(count + 4);
        pixel.push_back(int'(dut.west_return[0][k*RETURN_W + RETURN_PIXEL_LSB +: PIXEL_W]));
      end
      count++;
    end
  end

  // reset release, first frame_start on the fifth edge
  int edges = 0;
  int reset_edges;

  initial begin
    if ($value$plusargs("fault=%s", fault)) begin
      $display("fault injected: %s", fault);
    end
    reset_edges = fault == "reset" ? 2 : 3;
    if (fault == "conflict") begin
      force dut.ingress.writeback_ahead_valid = 1'b0;
    end
    repeat (8) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    // outputs are unknown until the first reset has reached every register
    repeat (10) @(negedge clk);
    checking = 1'b1;
    repeat (30) begin
      @(negedge clk);
      if (meas_tready || layer_tvalid || frame_done) begin
        fail("an output is active in reset");
      end
    end
    rst_n = 1'b1;
    for (edges = 1; edges <= 5; edges++) begin
      if (edges >= 3) begin
        frame_start = 1'b1;
      end
      @(posedge clk);
      @(negedge clk);
      frame_start = 1'b0;
      if (meas_tready != (edges == 5)) begin
        fail($sformatf("meas_tready %0d after edge %0d of the reset release", meas_tready, edges));
      end
      if (dut.ingress.open != (edges == 5)) begin
        fail($sformatf("ingress open %0d after edge %0d of the reset release", dut.ingress.open, edges));
      end
    end
    source_started = 1'b1;
    driving = 1'b1;

    fork
      begin
        wait (sink_frame == FRAMES);
        repeat (4) @(negedge clk);
      end
      begin
        repeat (TIMEOUT) @(negedge clk);
        fail($sformatf("timeout: %0d frames in, %0d frames out", source_frame, sink_frame));
      end
    join_any

    // reset assertion: the ready register clears at the third edge
    driving = 1'b0;
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    for (edges = 1; edges <= 3; edges++) begin
      @(negedge clk);
      if (meas_tready != (edges < reset_edges)) begin
        fail($sformatf("meas_tready %0d after edge %0d of the reset assertion", meas_tready, edges));
      end
    end

    for (int f = 1; f < FRAMES; f++) begin
      $display("frame %0d done at cycle %0d, period %0d", f, done_cycle[f], done_cycle[f] - done_cycle[f-1]);
    end
    for (int f = SPARSE_FRAME + 2; f < FRAMES; f++) begin
      if (done_cycle[f] - done_cycle[f-1] >= PERIOD_LIMIT) begin
        fail($sformatf("sustained frame period %0d", done_cycle[f] - done_cycle[f-1]));
      end
    end
    if (withheld == 0) begin
      fail("no beat was withheld for a bank conflict");
    end
    if (withheld_longest > 15) begin
      fail($sformatf("a beat was withheld %0d cycles", withheld_longest));
    end
    if (writebacks != FRAMES * MEAS_BEATS) begin
      fail($sformatf("%0d write-backs", writebacks));
    end
    if (lookups == 0) begin
      fail("no depth lookup");
    end
    $display("L %0d, write-backs %0d, depth lookups %0d, withheld cycles %0d (longest %0d)", LATENCY, writebacks, lookups, withheld, withheld_longest);
    $display("FIGURE frame_cycles %0d", done_cycle[FRAMES-1] - done_cycle[FRAMES-2]);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
