`timescale 1ns / 1ps

module ring_tb;
  import eme_pkg::*;

  localparam int TILE_COUNT = 8;
  localparam int COUNT = 9;
  localparam int ROUND_TRIP = 19;
  localparam int SETTLE = 40;
  localparam logic [COUNT*16-1:0] DEFAULTS = {
    16'd10000, 16'd25, 16'd400, 16'd50, 16'd100, 16'h1800, 16'h2000, 16'h2000, 16'h2000
  };

  typedef struct {
    logic [7:0] bytes [4];
    int length;
    bit check_data;
    int unsigned sent;
  } packet_t;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n_in = 1'b0;
  logic ring_rst_n_in = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'h00;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [4:0] error_set = 5'd0;
  logic [TILE_COUNT-1:0] pass_one_active = '0;

  // reset path of the top and the tiles' local stage
  logic core_sync_n;
  logic ring_sync_n;
  logic core_distributed_n;
  logic ring_distributed_n;
  logic core_local_n;
  logic ring_local_n;

  eme_reset_sync core_reset_sync (
    .clk(clk),
    .reset_in_n(rst_n_in),
    .reset_out_n(core_sync_n)
  );

  eme_reset_sync ring_reset_sync (
    .clk(ring_clk),
    .reset_in_n(ring_rst_n_in),
    .reset_out_n(ring_sync_n)
  );

  always_ff @(posedge clk) begin
    core_distributed_n <= core_sync_n;
    core_local_n <= core_distributed_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_distributed_n <= ring_sync_n;
    ring_local_n <= ring_distributed_n;
  end

  // ring: top, eight tile nodes, loop at tile 7
  logic [TILE_COUNT:0][RING_W-1:0] outward;
  logic [TILE_COUNT:0][RING_W-1:0] inward;
  logic [COUNT*16-1:0] copies [TILE_COUNT];

  eme_top_ring top (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_distributed_n),
    .clk(clk),
    .rst_n(core_distributed_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .tile_ring_out(outward[0]),
    .tile_ring_return(inward[0]),
    .error_set(error_set)
  );

  for (genvar k = 0; k < TILE_COUNT; k++) begin : tiles
    logic [COUNT-1:0][15:0] values;

    eme_ring_node node (
      .ring_clk(ring_clk),
      .ring_rst_n(ring_local_n),
      .clk(clk),
      .rst_n(core_local_n),
      .tile_index(3'(k)),
      .pass_one_active(pass_one_active[k]),
      .ring_in(outward[k]),
      .ring_out(outward[k+1]),
      .return_in(inward[k+1]),
      .return_out(inward[k]),
      .fx(values[0]),
      .fy(values[1]),
      .cx(values[2]),
      .cy(values[3]),
      .near(values[4]),
      .margin(values[5]),
      .clear_step(values[6]),
      .drift_step(values[7]),
      .clear_limit(values[8])
    );

    assign copies[k] = values;
  end

  assign inward[TILE_COUNT] = outward[TILE_COUNT];

  // clocks: 1 ns and 10 ns at a random phase
  initial begin
    forever #0.5 clk = !clk;
  end

  // a requested drift lengthens one low phase, so that the clocks meet at every phase
  real ring_drift = 0.0;

  initial begin
    #(real'($urandom_range(0, 9999)) / 1000.0);
    forever begin
      #5 ring_clk = !ring_clk;
      if (!ring_clk && ring_drift != 0.0) begin
        #(ring_drift);
        ring_drift = 0.0;
      end
    end
  end

  initial begin
    #2ms;
    $fatal(1, "FAIL watchdog");
  end

  // reference state
  logic [COUNT*16-1:0] registers [TILE_COUNT];
  logic [COUNT*16-1:0] expected [TILE_COUNT];
  logic [COUNT*16-1:0] history [TILE_COUNT][$];
  logic [4:0] errors = 5'd0;
  packet_t awaited [$];
  int unsigned cycle = 0;
  int checks = 0;
  int failures = 0;
  bit pass_one_traffic = 1'b0;

  function automatic void fail(input string message);
    failures++;
    $display("FAIL %0t %s", $time, message);
    if (failures > 20) begin
      $fatal(1, "FAIL too many failures");
    end
  endfunction

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  function automatic bit known(input int k, input logic [COUNT*16-1:0] value);
    foreach (history[k][i]) begin
      if (history[k][i] === value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void remember(input int k);
    if (!known(k, registers[k])) begin
      history[k].push_back(registers[k]);
    end
  endfunction

  function automatic void reset_registers();
    for (int k = 0; k < TILE_COUNT; k++) begin
      registers[k] = DEFAULTS;
      remember(k);
    end
  endfunction

  always @(posedge ring_clk) begin
    cycle <= cycle + 1;
  end

  // ring master
  task automatic send(input logic [7:0] command, input logic [7:0] address, input logic [15:0] data,
                      input int length, input logic [15:0] reply, input bit check_data);
    packet_t packet;
    logic [7:0] bytes [4];
    bytes[0] = command;
    bytes[1] = address;
    bytes[2] = data[15:8];
    bytes[3] = data[7:0];
    packet.bytes[0] = command;
    packet.bytes[1] = address;
    packet.bytes[2] = reply[15:8];
    packet.bytes[3] = reply[7:0];
    packet.length = length;
    packet.check_data = check_data;
    packet.sent = cycle;
    if (ring_local_n === 1'b1 && ring_distributed_n === 1'b1) begin
      awaited.push_back(packet);
    end
    for (int i = 0; i < length; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
      @(posedge ring_clk);
      #1;
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    @(posedge ring_clk);
    #1;
  endtask

  function automatic logic [15:0] tile_value(input int k, input logic [7:0] address);
    if (address < 8'(COUNT)) begin
      return registers[k][address*16+:16];
    end
    if (address == 8'h0f) begin
      return {8'h00, 4'(WINDOW), 1'b0, 3'(k)};
    end
    return 16'h0000;
  endfunction

  task automatic read_tile(input int k, input logic [7:0] address);
    send({4'h0, 4'(k)}, address, 16'hdead, 4, tile_value(k, address), 1'b1);
  endtask

  task automatic read_top(input logic [7:0] address, input bit check_data);
    logic [15:0] value;
    value = address == 8'h00 ? {11'd0, errors} : (address == 8'h01 ? 16'h4545 : 16'h0000);
    send({4'h0, NODE_TOP}, address, 16'hbeef, 4, value, check_data);
  endtask

  task automatic write_tile(input int k, input logic [7:0] address, input logic [15:0] data);
    if (address < 8'(COUNT)) begin
      registers[k][address*16+:16] = data;
      expected[k] = registers[k];
      remember(k);
    end
    send({4'h8, 4'(k)}, address, data, 4, data, 1'b1);
  endtask

  task automatic write_all(input logic [7:0] address, input logic [15:0] data);
    for (int k = 0; k < TILE_COUNT; k++) begin
      if (address < 8'(COUNT)) begin
        registers[k][address*16+:16] = data;
        expected[k] = registers[k];
        remember(k);
      end
    end
    send({4'h8, NODE_ALL_TILES}, address, data, 4, data, 1'b1);
  endtask

  task automatic clear_errors(input logic [4:0] mask);
    send({4'h8, NODE_TOP}, 8'h00, {11'd0, mask}, 4, {11'd0, mask}, 1'b1);
    errors = errors & ~mask;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge ring_clk);
    end
    #1;
  endtask

  task automatic drain();
    int waited = 0;
    while (awaited.size() != 0 && waited < 100) begin
      idle(1);
      waited++;
    end
    check(awaited.size() == 0, "packets lost on the ring");
  endtask

  task automatic settle_and_compare(input string label);
    idle(SETTLE);
    drain();
    for (int k = 0; k < TILE_COUNT; k++) begin
      check(copies[k] === expected[k],
            $sformatf("%s: tile %0d copies %h expected %h", label, k, copies[k], expected[k]));
    end
  endtask

  // ring response monitor
  logic [7:0] received [4];
  int received_length = 0;
  int unsigned received_cycle;

  always @(negedge ring_clk) begin
    if (ring_local_n !== 1'b1) begin
      awaited.delete();
      received_length = 0;
    end else if (ring_out_valid === 1'b1) begin
      if (received_length == 0) begin
        received_cycle = cycle;
      end
      if (received_length < 4) begin
        received[received_length] = ring_out_data;
      end
      received_length++;
    end else if (received_length != 0) begin
      if (awaited.size() == 0) begin
        fail("unexpected packet on ring_out");
      end else begin
        packet_t packet;
        packet = awaited.pop_front();
        check(received_length == packet.length, $sformatf("packet length %0d", received_length));
        check(received_cycle - packet.sent == ROUND_TRIP,
              $sformatf("round trip %0d cycles", received_cycle - packet.sent));
        for (int i = 0; i < packet.length && i < 4; i++) begin
          if (i < 2 || packet.check_data) begin
            check(received[i] === packet.bytes[i],
                  $sformatf("byte %0d of %h %h: %h, expected %h", i, packet.bytes[0], packet.bytes[1],
                            received[i], packet.bytes[i]));
          end
        end
      end
      received_length = 0;
    end
  end

  // copies change only to a whole register set, and never while pass one is active
  // pass_one_active changes only at falling edges of clk
  logic [COUNT*16-1:0] last_copies [TILE_COUNT];
  logic [TILE_COUNT-1:0] active_at_edge = '0;
  int changes = 0;

  always @(posedge clk) begin
    active_at_edge <= pass_one_active;
  end

  always @(negedge clk) begin
    for (int k = 0; k < TILE_COUNT; k++) begin
      if (copies[k] !== last_copies[k] && core_local_n === 1'b1) begin
        changes++;
        check(known(k, copies[k]), $sformatf("tile %0d copies are a mix: %h", k, copies[k]));
        check(!active_at_edge[k], $sformatf("tile %0d copies changed during pass one", k));
      end
      last_copies[k] = copies[k];
    end
  end

  always @(negedge clk) begin
    if (pass_one_traffic && $urandom_range(0, 99) == 0) begin
      pass_one_active = 8'($urandom);
    end
  end

  // handshake state of tile 0 when a reset reaches it
  bit [4:0] core_phases [$];
  bit [4:0] ring_phases [$];

  function automatic bit [4:0] phase_of_tile0();
    return {tiles[0].node.sender.pending, tiles[0].node.sender.request,
            tiles[0].node.core.request_synced, tiles[0].node.acknowledge,
            tiles[0].node.sender.acknowledge_synced};
  endfunction

  function automatic void note_phase(ref bit [4:0] phases [$], input bit [4:0] phase);
    foreach (phases[i]) begin
      if (phases[i] == phase) begin
        return;
      end
    end
    phases.push_back(phase);
  endfunction

  logic core_local_last = 1'b0;
  logic ring_local_last = 1'b0;

  always @(posedge clk) begin
    if (core_local_last && !core_local_n) begin
      note_phase(core_phases, phase_of_tile0());
    end
    core_local_last <= core_local_n;
  end

  always @(posedge ring_clk) begin
    if (ring_local_last && !ring_local_n) begin
      note_phase(ring_phases, phase_of_tile0());
    end
    ring_local_last <= ring_local_n;
  end

  // resets at their minimum length
  task automatic core_reset();
    @(posedge clk);
    #0.1;
    rst_n_in = 1'b0;
    #10;
    for (int k = 0; k < TILE_COUNT; k++) begin
      check(copies[k] === DEFAULTS, $sformatf("tile %0d copies not at defaults in core reset", k));
    end
    #30;
    rst_n_in = 1'b1;
    errors = 5'd0;
    for (int k = 0; k < TILE_COUNT; k++) begin
      expected[k] = registers[k];
    end
  endtask

  // returns in the first cycle in which the ring port accepts a byte
  task automatic ring_reset();
    @(posedge ring_clk);
    #1;
    ring_rst_n_in = 1'b0;
    repeat (8) begin
      @(posedge ring_clk);
    end
    #1;
    ring_rst_n_in = 1'b1;
    reset_registers();
    repeat (4) begin
      @(posedge ring_clk);
    end
    #1;
  endtask

  task automatic pulse_errors(input logic [4:0] bits);
    @(negedge clk);
    error_set = bits;
    @(negedge clk);
    error_set = 5'd0;
    errors = errors | bits;
  endtask

  int target;
  int resend_cycles;
  int resend_worst = 0;

  function automatic bit copies_current();
    for (int k = 0; k < TILE_COUNT; k++) begin
      if (copies[k] !== registers[k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction
  logic [7:0] address;
  logic [15:0] value;
  logic [COUNT*16-1:0] previous [TILE_COUNT];

  initial begin
    for (int k = 0; k < TILE_COUNT; k++) begin
      history[k].push_back(DEFAULTS);
      expected[k] = DEFAULTS;
      last_copies[k] = 'x;
    end
    reset_registers();

    // power-up, both resets, with packets that the port must refuse
    idle(2);
    write_tile(1, 8'h00, 16'hffff);
    read_tile(4, 8'h01);
    registers[1] = DEFAULTS;
    expected[1] = DEFAULTS;
    @(posedge clk);
    rst_n_in = 1'b1;
    ring_reset();
    settle_and_compare("after power-up");

    // reads of every register
    for (int k = 0; k < TILE_COUNT; k++) begin
      for (int a = 0; a < 16; a++) begin
        read_tile(k, 8'(a));
      end
      read_tile(k, 8'h8f);
    end
    read_top(8'h00, 1'b1);
    read_top(8'h01, 1'b1);
    read_top(8'h02, 1'b1);
    send({4'h0, NODE_ALL_TILES}, 8'h01, 16'h1234, 4, 16'h1234, 1'b1);
    send({4'h0, 4'd9}, 8'h01, 16'h5678, 4, 16'h5678, 1'b1);
    drain();

    // writes, each followed by a read
    for (int n = 0; n < 60; n++) begin
      target = $urandom_range(0, TILE_COUNT - 1);
      address = 8'($urandom_range(0, COUNT - 1));
      value = 16'($urandom);
      write_tile(target, address, value);
      read_tile(target, address);
      idle($urandom_range(0, 12));
    end
    settle_and_compare("writes");

    // broadcast writes
    for (int a = 0; a < COUNT; a++) begin
      write_all(8'(a), 16'($urandom));
    end
    for (int k = 0; k < TILE_COUNT; k++) begin
      read_tile(k, 8'($urandom_range(0, COUNT - 1)));
    end
    read_top(8'h01, 1'b1);
    settle_and_compare("broadcast");

    // writes back to back, so that most meet a busy handshake
    for (int n = 0; n < 100; n++) begin
      target = $urandom_range(0, 3) == 0 ? 15 : $urandom_range(0, 1);
      if (target == 15) begin
        write_all(8'($urandom_range(0, COUNT - 1)), 16'($urandom));
      end else begin
        write_tile(target, 8'($urandom_range(0, COUNT - 1)), 16'($urandom));
      end
    end
    settle_and_compare("writes during busy handshakes");

    // unmapped and read-only writes send nothing
    write_tile(2, 8'h0f, 16'hffff);
    write_tile(2, 8'h09, 16'hffff);
    read_tile(2, 8'h0f);
    read_tile(2, 8'h09);
    send({4'h8, 4'd2}, 8'h00, 16'h0bad, 3, 16'h0bad, 1'b0);
    read_tile(2, 8'h00);
    settle_and_compare("unmapped writes and a partial packet");

    // pass one holds the copies
    for (int n = 0; n < 40; n++) begin
      pass_one_traffic = 1'b1;
      target = $urandom_range(0, TILE_COUNT - 1);
      write_tile(target, 8'($urandom_range(0, COUNT - 1)), 16'($urandom));
      idle($urandom_range(0, 30));
    end
    pass_one_traffic = 1'b0;
    @(negedge clk);
    pass_one_active = '0;
    settle_and_compare("writes during pass one");

    @(negedge clk);
    pass_one_active[3] = 1'b1;
    previous[3] = copies[3];
    write_tile(3, 8'h04, 16'h0123);
    idle(60);
    check(copies[3] === previous[3], "tile 3 copies changed during pass one");
    read_tile(3, 8'h04);
    drain();
    @(negedge clk);
    pass_one_active[3] = 1'b0;
    @(negedge clk);
    check(copies[3] === registers[3], "tile 3 copies not taken at the first edge after pass one");
    settle_and_compare("write during pass one");

    // error bits
    pulse_errors(5'b00101);
    idle(3);
    read_top(8'h00, 1'b1);
    pulse_errors(5'b11000);
    idle(3);
    read_top(8'h00, 1'b1);
    clear_errors(5'b00100);
    read_top(8'h00, 1'b1);
    clear_errors(5'b11111);
    read_top(8'h00, 1'b1);
    pulse_errors(5'b00010);
    idle(3);
    read_top(8'h00, 1'b1);
    drain();

    // core reset alone in every cycle of a handshake
    for (int offset = 0; offset < 120; offset++) begin
      ring_drift = real'($urandom_range(1, 999)) / 1000.0;
      pulse_errors(5'($urandom));
      target = 0;
      write_tile(target, 8'($urandom_range(0, COUNT - 1)), 16'($urandom));
      fork
        begin
          repeat (offset) begin
            @(posedge clk);
          end
          core_reset();
          resend_cycles = 0;
          while (!copies_current() && resend_cycles < 100) begin
            @(posedge ring_clk);
            resend_cycles++;
          end
          check(copies_current(), "copies not sent again after core reset");
          if (resend_cycles > resend_worst) begin
            resend_worst = resend_cycles;
          end
        end
        begin
          for (int n = 0; n < 8; n++) begin
            read_tile($urandom_range(0, TILE_COUNT - 1), 8'($urandom_range(0, COUNT - 1)));
          end
        end
      join
      settle_and_compare($sformatf("core reset at %0d", offset));
      read_top(8'h00, 1'b1);
      read_tile(target, 8'h00);
      drain();
    end

    // ring reset alone in every cycle of a handshake
    for (int offset = 0; offset < 120; offset++) begin
      ring_drift = real'($urandom_range(1, 999)) / 1000.0;
      target = 0;
      for (int k = 0; k < TILE_COUNT; k++) begin
        previous[k] = copies[k];
      end
      pulse_errors(5'b00001);
      write_tile(target, 8'($urandom_range(0, COUNT - 1)), 16'($urandom));
      fork
        begin
          repeat (offset) begin
            @(posedge clk);
          end
          ring_reset();
        end
        begin
          while (ring_rst_n_in) begin
            read_tile($urandom_range(0, TILE_COUNT - 1), 8'($urandom_range(0, COUNT - 1)));
          end
          wait (ring_local_n === 1'b0);
          @(posedge ring_clk);
          #1;
          send({4'h8, 4'(target)}, 8'h00, 16'hffff, 4, 16'hffff, 1'b1);
        end
      join
      read_tile(target, 8'($urandom_range(0, COUNT - 1)));
      read_top(8'h00, 1'b1);
      idle(SETTLE);
      drain();
      for (int k = 0; k < TILE_COUNT; k++) begin
        if (k == target) begin
          check(copies[k] === previous[k] || copies[k] === expected[k],
                $sformatf("ring reset at %0d: tile %0d copies %h", offset, k, copies[k]));
        end else begin
          check(copies[k] === previous[k], $sformatf("ring reset at %0d: tile %0d copies moved", offset, k));
        end
        expected[k] = copies[k];
      end
      for (int k = 0; k < TILE_COUNT; k++) begin
        read_tile(k, 8'($urandom_range(0, COUNT - 1)));
      end
      drain();
    end

    // writes after a ring reset send the defaults with them
    write_tile(5, 8'h02, 16'h4321);
    settle_and_compare("write after ring reset");

    // both resets, at random offsets
    for (int offset = 0; offset < 40; offset++) begin
      ring_drift = real'($urandom_range(1, 999)) / 1000.0;
      target = $urandom_range(0, TILE_COUNT - 1);
      write_all(8'($urandom_range(0, COUNT - 1)), 16'($urandom));
      write_tile(target, 8'($urandom_range(0, COUNT - 1)), 16'($urandom));
      repeat ($urandom_range(0, 100)) begin
        @(posedge clk);
      end
      fork
        core_reset();
        ring_reset();
      join
      for (int k = 0; k < TILE_COUNT; k++) begin
        expected[k] = DEFAULTS;
      end
      read_tile(target, 8'h00);
      read_top(8'h00, 1'b1);
      settle_and_compare($sformatf("both resets at %0d", offset));
    end

    drain();
    $display("core reset met %0d handshake states of tile 0, ring reset %0d", core_phases.size(),
             ring_phases.size());
    foreach (core_phases[i]) begin
      $display("  core reset state %b", core_phases[i]);
    end
    foreach (ring_phases[i]) begin
      $display("  ring reset state %b", ring_phases[i]);
    end
    $display("copies current at most %0d ring_clk cycles after rst_n rises", resend_worst);
    $display("checks %0d, copy changes %0d, failures %0d", checks, changes, failures);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

endmodule
