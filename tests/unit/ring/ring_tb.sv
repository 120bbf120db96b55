`timescale 1ns / 1ps

module ring_tb;
  import eme_pkg::*;

  localparam int TILE_COUNT = 8;
  localparam int COUNT = 9;
  localparam int ROUND_TRIP = 19;
  localparam logic [COUNT*16-1:0] DEFAULTS = {
    16'd10000, 16'd25, 16'd400, 16'd50, 16'd100, 16'h1800, 16'h2000, 16'h2000, 16'h2000
  };

  typedef logic [TILE_COUNT-1:0][COUNT*16-1:0] set_t;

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
  logic settled;
  logic first_frame;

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
  logic [COUNT*16-1:0] active [TILE_COUNT];
  logic [COUNT*16-1:0] staged [TILE_COUNT];
  logic [COUNT*16-1:0] committed [TILE_COUNT];
  logic tile_apply;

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
    .error_set(error_set),
    .first_frame(first_frame),
    .settled(settled)
  );

  for (genvar k = 0; k < TILE_COUNT; k++) begin : tiles
    logic [COUNT-1:0][15:0] values;

    eme_ring_node node (
      .ring_clk(ring_clk),
      .ring_rst_n(ring_local_n),
      .clk(clk),
      .rst_n(core_local_n),
      .tile_index(3'(k)),
      .apply(tile_apply),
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

    assign active[k] = values;
    assign staged[k] = node.staged;
    assign committed[k] = node.committed;
  end

  assign inward[TILE_COUNT] = outward[TILE_COUNT];

  // frame sequencer, the core side of the settle flag
  logic frame_ready = 1'b0;
  logic input_abandoned = 1'b0;
  logic [2:0] issue_op;
  logic issue_clear_row;
  logic [4:0] broadcast_delay;

  eme_sequencer sequencer (
    .clk(clk),
    .rst_n(core_local_n),
    .test_mode(1'b0),
    .frame_ready(frame_ready),
    .measurement_accept(1'b0),
    .input_complete(1'b0),
    .input_abandoned(input_abandoned),
    .frame_abandoned(1'b0),
    .origin_x(16'd0),
    .origin_y(16'd0),
    .writeback_busy(1'b0),
    .layer_space(1'b0),
    .return_strobe(1'b0),
    .return_valid(1'b0),
    .settled(settled),
    .first_frame(first_frame),
    .depth_allowed(),
    .measurement_allowed(),
    .bank_current(),
    .bank_following(),
    .step_decided(),
    .issue_op(issue_op),
    .issue_step(),
    .issue_read(),
    .issue_schedule(),
    .issue_row(),
    .issue_col(),
    .issue_bank(),
    .issue_word(),
    .issue_clear_row(issue_clear_row),
    .origin_column(),
    .origin_row(),
    .clear_low(),
    .clear_high()
  );

  // lane head (four registers) and the tile capture, as in eme_top
  always_ff @(posedge clk) begin
    if (!core_local_n) begin
      broadcast_delay <= '0;
    end else begin
      broadcast_delay <= {broadcast_delay[3:0], issue_op == OP_LOAD2 && issue_clear_row};
    end
  end

  assign tile_apply = broadcast_delay[4];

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
    #4ms;
    $fatal(1, "FAIL watchdog");
  end

  // reference state
  logic [COUNT*16-1:0] registers [TILE_COUNT];
  set_t generations [$];
  logic [4:0] errors = 5'd0;
  packet_t awaited [$];
  int unsigned cycle = 0;
  bit bench_ready = 1'b0;
  bit ring_reset_seen = 1'b0;
  int checks = 0;
  int failures = 0;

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

  // a set is known when it is one committed generation, for one tile or for all
  function automatic bit known(input int k, input logic [COUNT*16-1:0] value);
    foreach (generations[g]) begin
      if (generations[g][k] === value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit one_generation(input logic [COUNT*16-1:0] values [TILE_COUNT]);
    foreach (generations[g]) begin
      bit match;
      match = 1'b1;
      for (int k = 0; k < TILE_COUNT; k++) begin
        if (generations[g][k] !== values[k]) begin
          match = 1'b0;
        end
      end
      if (match) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic set_t current_registers();
    set_t values;
    for (int k = 0; k < TILE_COUNT; k++) begin
      values[k] = registers[k];
    end
    return values;
  endfunction

  function automatic void reset_registers();
    for (int k = 0; k < TILE_COUNT; k++) begin
      registers[k] = DEFAULTS;
    end
  endfunction

  always @(posedge ring_clk) begin
    cycle <= cycle + 1;
  end

  // ring master
  int commit_sends [$];
  int commit_generations [$];
  int busy_commits = 0;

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
    if (ring_reset_seen && ring_local_n === 1'b1 && ring_distributed_n === 1'b1) begin
      awaited.push_back(packet);
      if (command == {4'h8, NODE_ALL_TILES} && address == COMMIT_ADDRESS && length == 4) begin
        generations.push_back(current_registers());
        commit_sends.push_back(cycle);
        commit_generations.push_back(generations.size() - 1);
      end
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
    end
    send({4'h8, 4'(k)}, address, data, 4, data, 1'b1);
  endtask

  task automatic write_all(input logic [7:0] address, input logic [15:0] data);
    for (int k = 0; k < TILE_COUNT; k++) begin
      if (address < 8'(COUNT)) begin
        registers[k][address*16+:16] = data;
      end
    end
    send({4'h8, NODE_ALL_TILES}, address, data, 4, data, 1'b1);
  endtask

  task automatic commit();
    logic [15:0] data;
    data = 16'($urandom);
    send({4'h8, NODE_ALL_TILES}, COMMIT_ADDRESS, data, 4, data, 1'b1);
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

  // after the settle count every tile's staged set is the newest committed one
  task automatic commit_and_compare(input string label);
    int index;
    commit();
    index = generations.size() - 1;
    idle(SETTLE + 6);
    drain();
    check(settled === 1'b1, $sformatf("%s: settled low after the count", label));
    for (int k = 0; k < TILE_COUNT; k++) begin
      check(staged[k] === generations[index][k],
            $sformatf("%s: tile %0d staged %h expected %h", label, k, staged[k], generations[index][k]));
    end
  endtask

  // ring response monitor
  logic [7:0] received [4];
  int received_length = 0;
  int unsigned received_cycle;

  // random power-up state counts only once the ring reset has reached the output register
  always @(negedge ring_clk) begin
    if (ring_local_n === 1'b0) begin
      ring_reset_seen = 1'b1;
    end
    if (ring_local_n !== 1'b1 || !ring_reset_seen) begin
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

  // top node: commits taken, settle count and settled, against a model of the count
  logic commit_before;
  logic running_before;
  logic ring_running_before;
  int committed_generation = 0;
  int pending_generation = -1;
  int ready_generation = -1;
  int model_remaining = 0;
  logic model_settled = 1'b0;
  logic settled_last = 1'b0;
  realtime rise_time = -1.0;
  realtime fall_time = -1.0;
  realtime core_release_time = 0.0;
  realtime commit_take_time = 0.0;
  int rises = 0;
  int commits_taken = 0;
  bit taken_since_rise = 1'b0;
  logic waiting_before;
  bit ring_fresh = 1'b0;
  int restarts = 0;

  always @(negedge ring_clk) begin
    commit_before = top.commit;
    running_before = top.core_running;
    ring_running_before = top.ring_reset_n;
    waiting_before = sequencer.first_frame;
    if (bench_ready && tiles[7].node.commit === 1'b1 && (tiles[7].node.sender.request === 1'b1 ||
        tiles[7].node.sender.acknowledge_synced === 1'b1)) begin
      busy_commits++;
    end
  end

  always @(posedge ring_clk) begin
    #0.01;
    if (!bench_ready) begin
      settled_last = settled;
    end else if (ring_running_before !== 1'b1) begin
      model_remaining = 0;
      model_settled = 1'b0;
      pending_generation = -1;
      committed_generation = 0;
      commit_sends.delete();
      commit_generations.delete();
      ring_fresh = 1'b1;
    end else if (commit_before === 1'b1 || running_before !== 1'b1 || (ring_fresh && waiting_before === 1'b1)) begin
      if (commit_before !== 1'b1 && running_before === 1'b1) begin
        restarts++;
      end
      if (commit_before === 1'b1) begin
        commits_taken++;
        commit_take_time = $realtime;
        if (commit_sends.size() == 0) begin
          fail("commit taken that was not sent to all tiles");
        end else begin
          check(cycle == commit_sends[0] + 5, $sformatf("commit taken %0d cycles after it was sent",
                                                        cycle - commit_sends[0]));
          void'(commit_sends.pop_front());
          committed_generation = commit_generations.pop_front();
          fork
            check_commit_bound(commits_taken, committed_generation, commit_take_time);
          join_none
        end
      end
      model_remaining = SETTLE;
      model_settled = 1'b0;
      pending_generation = committed_generation;
    end else if (model_remaining != 0) begin
      model_remaining--;
      model_settled = model_remaining == 0;
    end
    if (ring_running_before === 1'b1) begin
      ring_fresh = 1'b0;
    end
    if (bench_ready) begin
      check(settled === model_settled, $sformatf("settled %b, model %b", settled, model_settled));
    end
    if (bench_ready && settled === 1'b1 && settled_last !== 1'b1) begin
      rises++;
      rise_time = $realtime - 0.01;
      taken_since_rise = 1'b0;
      ready_generation = pending_generation;
      if (pending_generation < 0) begin
        fail("settled rose without a commit or a core reset");
      end else begin
        for (int k = 0; k < TILE_COUNT; k++) begin
          check(staged[k] === generations[pending_generation][k],
                $sformatf("at settled tile %0d staged %h, committed %h", k, staged[k],
                          generations[pending_generation][k]));
          check(committed[k] === generations[pending_generation][k],
                $sformatf("at settled tile %0d committed copy %h", k, committed[k]));
        end
      end
    end
    if (bench_ready && settled !== 1'b1 && settled_last === 1'b1) begin
      fall_time = $realtime - 0.01;
    end
    settled_last = settled;
  end

  // every staged set holds a commit's copy 16 ring and 4 clk cycles after the top node took it, or after the
  // edge at which the nodes see the core leave reset
  int core_disturbances = 0;
  int ring_disturbances = 0;
  realtime worst_bound = 0.0;
  int bound_checks = 0;
  int opening_meets = 0;

  always @(posedge ring_clk) begin
    if (core_local_n !== 1'b1 || top.core_running !== 1'b1) begin
      core_disturbances++;
    end
    if (ring_local_n !== 1'b1) begin
      ring_disturbances++;
    end
  end

  always @(negedge ring_clk) begin
    if (bench_ready && tiles[7].node.commit === 1'b1 && tiles[7].node.sender.load === 1'b1) begin
      opening_meets++;
    end
  end

  task automatic check_commit_bound(input int serial, input int generation, input realtime taken);
    bit deadline;
    bit moving [TILE_COUNT];
    realtime reached [TILE_COUNT];
    realtime anchor;
    realtime deadline_time;
    int ring_before;
    deadline = 1'b0;
    anchor = taken;
    ring_before = ring_disturbances;
    for (int k = 0; k < TILE_COUNT; k++) begin
      moving[k] = staged[k] !== generations[generation][k];
      reached[k] = moving[k] ? -1.0 : taken;
    end
    fork
      begin
        int edges;
        int seen;
        edges = 0;
        while (edges < 16) begin
          seen = core_disturbances;
          @(posedge ring_clk);
          #0.01;
          if (core_disturbances != seen) begin
            edges = -1;
          end else begin
            if (edges == -1) begin
              anchor = $realtime - 0.01;
            end
            edges++;
          end
        end
        repeat (4) begin
          @(posedge clk);
        end
        deadline_time = $realtime;
        deadline = 1'b1;
      end
    join_none
    while (!deadline) begin
      @(negedge clk);
      for (int k = 0; k < TILE_COUNT; k++) begin
        if (staged[k] !== generations[generation][k]) begin
          reached[k] = -1.0;
          moving[k] = 1'b1;
        end else if (reached[k] < 0.0) begin
          reached[k] = $realtime - 0.5;
        end
      end
    end
    if (commits_taken != serial || ring_disturbances != ring_before || !bench_ready) begin
      return;
    end
    bound_checks++;
    for (int k = 0; k < TILE_COUNT; k++) begin
      check(staged[k] === generations[generation][k],
            $sformatf("tile %0d staged %h at %0t, 16 ring and 4 clk cycles after the commit taken at %0t",
                      k, staged[k], deadline_time, taken));
      if (moving[k] && reached[k] - anchor > worst_bound) begin
        worst_bound = reached[k] - anchor;
      end
    end
  endtask

  // ERROR reads while the core is in reset
  int fall_edges = 0;
  int error_reads_in_reset = 0;
  int latest_stale_edge = 0;

  always @(posedge ring_clk) begin
    fall_edges <= rst_n_in ? 0 : fall_edges + 1;
  end

  always @(negedge ring_clk) begin
    if (bench_ready && rst_n_in === 1'b0 && top.stage.in_valid === 1'b1 && top.stage.count == 3'd3 &&
        top.stage.reading === 1'b1 && top.address == 8'h00) begin
      if (top.read_data !== 16'h0000 && fall_edges + 1 > latest_stale_edge) begin
        latest_stale_edge = fall_edges + 1;
      end
      if (fall_edges + 1 >= 4) begin
        error_reads_in_reset++;
        check(top.read_data === 16'h0000, $sformatf("ERROR read %h at ring edge %0d after rst_n fell",
                                                    top.read_data, fall_edges + 1));
      end
    end
  end

  // staged sets: whole sets only
  logic [COUNT*16-1:0] last_staged [TILE_COUNT];
  logic [COUNT*16-1:0] last_active [TILE_COUNT];
  int staged_changes = 0;

  always @(negedge clk) begin
    for (int k = 0; k < TILE_COUNT; k++) begin
      if (bench_ready && staged[k] !== last_staged[k] && core_local_n === 1'b1) begin
        staged_changes++;
        check(known(k, staged[k]), $sformatf("tile %0d staged set is a mix: %h", k, staged[k]));
      end
      last_staged[k] = staged[k];
    end
  end

  // active sets change only at an apply, to one generation in every tile
  logic apply_last = 1'b0;
  int active_changes = 0;

  always @(negedge clk) begin
    bit changed;
    changed = 1'b0;
    for (int k = 0; k < TILE_COUNT; k++) begin
      if (bench_ready && active[k] !== last_active[k] && core_local_n === 1'b1) begin
        changed = 1'b1;
        check(apply_last === 1'b1, $sformatf("tile %0d active set changed without an apply", k));
      end
      last_active[k] = active[k];
    end
    if (changed) begin
      active_changes++;
      check(one_generation(active), "active sets differ between tiles or are a mix");
    end
    apply_last = tile_apply;
  end

  // frames: random starts and pass-one lengths
  bit frames_on = 1'b0;
  int ready_chance = 40;

  // pass one lasts at least 16 cycles, as its drain does in the top
  int pass_one_cycles = 0;

  always @(negedge clk) begin
    pass_one_cycles = sequencer.phase == OP_ONE ? pass_one_cycles + 1 : 0;
    input_abandoned = pass_one_cycles > 16 && $urandom_range(0, 299) == 0;
    frame_ready = frames_on && $urandom_range(0, ready_chance - 1) == 0;
  end

  // each transform load against the flag that the spec defines
  bit first_after_reset = 1'b1;
  int loads = 0;
  int applies = 0;
  int unsure_loads = 0;
  int first_loads = 0;
  realtime first_load_after_release = 0.0;

  function automatic int expected_apply(input realtime start);
    if (rise_time < 0.0 || taken_since_rise) begin
      return 0;
    end
    if (fall_time > rise_time) begin
      if (fall_time < start - 4.0) begin
        return 0;
      end
      if (fall_time <= start - 2.0) begin
        return -1;
      end
    end
    if (rise_time < start - 4.0) begin
      return 1;
    end
    if (rise_time <= start - 2.0) begin
      return -1;
    end
    return 0;
  endfunction

  task automatic check_load();
    realtime start;
    int expected;
    int generation;
    logic apply;
    logic [COUNT*16-1:0] held [TILE_COUNT];
    start = $realtime - 0.01;
    apply = sequencer.apply;
    loads++;
    expected = expected_apply(start);
    if (expected < 0) begin
      unsure_loads++;
    end else begin
      check(apply === 1'(expected), $sformatf("load at %0t applied %b, expected %0d", start, apply, expected));
    end
    if (first_after_reset) begin
      first_loads++;
      check(apply === 1'b1, "first load after a core reset without parameters ready");
      if (start - core_release_time > first_load_after_release) begin
        first_load_after_release = start - core_release_time;
      end
      first_after_reset = 1'b0;
    end
    generation = ready_generation;
    if (apply === 1'b1) begin
      applies++;
      taken_since_rise = 1'b1;
    end
    for (int k = 0; k < TILE_COUNT; k++) begin
      held[k] = active[k];
    end
    repeat (9) begin
      @(posedge clk);
    end
    #0.01;
    if (core_local_n !== 1'b1 || loads == 0) begin
      return;
    end
    for (int k = 0; k < TILE_COUNT; k++) begin
      if (apply === 1'b1 && generation >= 0) begin
        check(active[k] === generations[generation][k],
              $sformatf("load at %0t: tile %0d active %h, settled set %h", start, k, active[k],
                        generations[generation][k]));
      end else begin
        check(active[k] === held[k], $sformatf("load at %0t without apply moved tile %0d", start, k));
      end
    end
  endtask

  always @(posedge clk) begin
    #0.01;
    if (bench_ready && core_local_n === 1'b1 && sequencer.phase == OP_LOAD0) begin
      fork
        check_load();
      join_none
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
  task automatic core_reset(input realtime extra = 0.0);
    @(posedge clk);
    #0.1;
    rst_n_in = 1'b0;
    #(10.0 + extra);
    for (int k = 0; k < TILE_COUNT; k++) begin
      check(active[k] === DEFAULTS && staged[k] === DEFAULTS,
            $sformatf("tile %0d sets not at defaults in core reset", k));
    end
    #30;
    rst_n_in = 1'b1;
    core_release_time = $realtime;
    errors = 5'd0;
    rise_time = -1.0;
    fall_time = -1.0;
    taken_since_rise = 1'b0;
    first_after_reset = 1'b1;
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

  // time from the rise of rst_n to settled
  realtime release_to_settled_worst = 0.0;
  realtime release_to_settled_best = 1.0e9;

  task automatic await_settled_after_release(input string label);
    realtime waited;
    int guard = 0;
    while (settled !== 1'b1 && guard < 60) begin
      @(posedge ring_clk);
      guard++;
    end
    #0.02;
    check(settled === 1'b1, $sformatf("%s: no settled event after the core reset", label));
    waited = rise_time - core_release_time;
    if (waited > release_to_settled_worst) begin
      release_to_settled_worst = waited;
    end
    if (waited < release_to_settled_best) begin
      release_to_settled_best = waited;
    end
  endtask

  task automatic await_settled(input string label);
    int guard = 0;
    while (settled !== 1'b1 && guard < 60) begin
      @(posedge ring_clk);
      #0.01;
      guard++;
    end
    check(settled === 1'b1, $sformatf("%s: settled did not rise", label));
  endtask

  task automatic await_first_load(input string label);
    int guard = 0;
    while (first_after_reset && guard < 3000) begin
      @(posedge clk);
      guard++;
    end
    check(!first_after_reset, $sformatf("%s: no transform load", label));
  endtask

  // the next load after the newest commit's count applies that commit's set in every tile
  task automatic await_newest_applied(input string label);
    int index;
    int applies_before;
    int guard = 0;
    index = generations.size() - 1;
    await_settled(label);
    applies_before = applies;
    while (applies == applies_before && guard < 5000) begin
      @(posedge clk);
      guard++;
    end
    check(applies != applies_before, $sformatf("%s: no apply", label));
    repeat (12) begin
      @(posedge clk);
    end
    #0.01;
    for (int k = 0; k < TILE_COUNT; k++) begin
      check(active[k] === generations[index][k], $sformatf("%s: tile %0d active %h, newest %h", label, k,
                                                           active[k], generations[index][k]));
    end
  endtask

  int target;
  logic [7:0] address;
  logic [15:0] value;
  logic [COUNT*16-1:0] previous [TILE_COUNT];
  int loads_before;
  int applies_before;
  bit late;
  int meets_before;
  int chain_meets;
  int resend_meets;

  initial begin
    generations.push_back({TILE_COUNT{DEFAULTS}});
    for (int k = 0; k < TILE_COUNT; k++) begin
      last_staged[k] = 'x;
      last_active[k] = 'x;
    end
    reset_registers();

    // power-up, both resets, with packets that the port must refuse
    idle(2);
    write_tile(1, 8'h00, 16'hffff);
    read_tile(4, 8'h01);
    registers[1] = DEFAULTS;
    ring_reset();
    bench_ready = 1'b1;
    idle(4);
    @(posedge clk);
    rst_n_in = 1'b1;
    core_release_time = $realtime;
    await_settled_after_release("power-up");
    frames_on = 1'b1;

    // reads of every register, COMMIT reads 0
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

    // writes alone move nothing past the ring registers
    for (int k = 0; k < TILE_COUNT; k++) begin
      previous[k] = staged[k];
    end
    for (int n = 0; n < 60; n++) begin
      target = $urandom_range(0, TILE_COUNT - 1);
      address = 8'($urandom_range(0, COUNT - 1));
      value = 16'($urandom);
      write_tile(target, address, value);
      read_tile(target, address);
      idle($urandom_range(0, 12));
    end
    idle(SETTLE);
    drain();
    for (int k = 0; k < TILE_COUNT; k++) begin
      check(staged[k] === previous[k], $sformatf("writes alone moved tile %0d staged set", k));
    end
    commit_and_compare("writes");

    // COMMIT to one tile, and partial packets, change nothing
    for (int k = 0; k < TILE_COUNT; k++) begin
      write_tile(k, 8'h01, 16'($urandom));
      previous[k] = committed[k];
    end
    write_tile(2, COMMIT_ADDRESS, 16'hffff);
    write_tile(7, COMMIT_ADDRESS, 16'h0000);
    send({4'h8, NODE_ALL_TILES}, COMMIT_ADDRESS, 16'h0bad, 3, 16'h0bad, 1'b0);
    write_tile(2, 8'h0f, 16'hffff);
    read_tile(2, COMMIT_ADDRESS);
    idle(SETTLE);
    drain();
    for (int k = 0; k < TILE_COUNT; k++) begin
      check(committed[k] === previous[k], $sformatf("single-tile COMMIT moved tile %0d", k));
    end
    check(settled === 1'b1, "single-tile COMMIT or a partial packet lowered settled");
    commit_and_compare("after single-tile commits");

    // broadcast writes
    for (int a = 0; a < COUNT; a++) begin
      write_all(8'(a), 16'($urandom));
    end
    for (int k = 0; k < TILE_COUNT; k++) begin
      read_tile(k, 8'($urandom_range(0, COUNT - 1)));
    end
    commit_and_compare("broadcast");

    // commits back to back, so that most meet a busy handshake
    for (int n = 0; n < 200; n++) begin
      ring_drift = real'($urandom_range(1, 999)) / 1000.0;
      if ($urandom_range(0, 1) == 0) begin
        write_all(8'($urandom_range(0, COUNT - 1)), 16'($urandom));
      end else begin
        write_tile($urandom_range(0, TILE_COUNT - 1), 8'($urandom_range(0, COUNT - 1)), 16'($urandom));
      end
      commit();
      if ($urandom_range(0, 1) == 0) begin
        idle($urandom_range(0, 8));
        commit();
      end
    end
    commit_and_compare("commits during busy handshakes");

    // two commits five ring cycles apart, or ten with a write between them
    for (int n = 0; n < 40; n++) begin
      ring_drift = real'($urandom_range(1, 999)) / 1000.0;
      write_all(8'($urandom_range(0, COUNT - 1)), 16'($urandom));
      commit();
      if (n % 2 == 1) begin
        write_all(8'($urandom_range(0, COUNT - 1)), 16'($urandom));
      end
      commit();
      await_newest_applied($sformatf("two commits %0d", n));
    end

    // chains of commits five to nine cycles apart, so that some reach tile 7 as a handshake opens
    meets_before = opening_meets;
    for (int n = 0; n < 300; n++) begin
      ring_drift = real'($urandom_range(1, 999)) / 1000.0;
      write_all(8'($urandom_range(0, COUNT - 1)), 16'($urandom));
      repeat ($urandom_range(4, 8)) begin
        commit();
        if ($urandom_range(0, 3) == 0) begin
          idle($urandom_range(0, 2));
        end
      end
      if (n % 10 == 0) begin
        await_newest_applied($sformatf("commit chain %0d", n));
      end
    end
    chain_meets = opening_meets - meets_before;
    check(chain_meets > 0, "no commit chain reached tile 7 as a handshake opened");

    // a new set whose commit reaches tile 7 as the resend after a core reset opens
    meets_before = opening_meets;
    for (int n = 0; n < 48; n++) begin
      ring_drift = real'($urandom_range(1, 999)) / 1000.0;
      fork
        begin
          idle(n % 16);
          core_reset(60.0);
        end
        begin
          write_all(8'($urandom_range(0, COUNT - 1)), 16'($urandom));
          commit();
        end
      join
      await_newest_applied($sformatf("commit at the resend %0d", n));
    end
    resend_meets = opening_meets - meets_before;
    check(resend_meets > 0, "no commit reached tile 7 as the resend after a core reset opened");

    // fx and then cx, apart, around frame starts
    for (int n = 0; n < 300; n++) begin
      ring_drift = real'($urandom_range(1, 999)) / 1000.0;
      write_all(8'h00, 16'($urandom));
      idle($urandom_range(0, 40));
      write_all(8'h02, 16'($urandom));
      if ($urandom_range(0, 3) != 0) begin
        commit();
      end
      idle($urandom_range(0, 60));
    end
    commit_and_compare("fx and cx apart");

    // ring reset in the settle count: no settled event and no apply
    for (int n = 0; n < 30; n++) begin
      ring_drift = real'($urandom_range(1, 999)) / 1000.0;
      write_all(8'h05, 16'($urandom));
      commit();
      idle($urandom_range(0, SETTLE - 8));
      ring_reset();
      applies_before = applies;
      idle(60);
      check(settled === 1'b0, "settled rose after a ring reset in the count");
      check(applies == applies_before, "apply after a ring reset in the count");
      commit_and_compare($sformatf("commit after ring reset in the count %0d", n));
    end

    // ring reset after the count cancels the apply
    for (int n = 0; n < 10; n++) begin
      frames_on = 1'b0;
      wait (sequencer.phase == OP_IDLE);
      write_all(8'h06, 16'($urandom));
      commit_and_compare("before a ring reset after the count");
      ring_reset();
      loads_before = loads;
      applies_before = applies;
      frames_on = 1'b1;
      wait (loads > loads_before);
      idle(20);
      check(applies == applies_before, "apply after a ring reset that followed the count");
    end
    commit_and_compare("commit after ring resets");

    // ring reset in the settle count after a core reset, or after it with the first frame waiting
    for (int n = 0; n < 40; n++) begin
      ring_drift = real'($urandom_range(1, 999)) / 1000.0;
      write_all(8'($urandom_range(0, COUNT - 1)), 16'($urandom));
      commit_and_compare($sformatf("before a ring reset after a core reset %0d", n));
      frames_on = n % 4 != 3;
      core_reset();
      if (n % 4 == 3) begin
        await_settled($sformatf("count before ring reset %0d", n));
        idle($urandom_range(0, 20));
      end else begin
        idle($urandom_range(0, SETTLE - 6));
      end
      ring_reset();
      frames_on = 1'b1;
      await_settled($sformatf("ring reset after a core reset %0d", n));
      for (int k = 0; k < TILE_COUNT; k++) begin
        check(staged[k] === DEFAULTS, $sformatf("ring reset after a core reset %0d: tile %0d staged %h", n, k,
                                                staged[k]));
      end
      await_first_load($sformatf("ring reset after a core reset %0d", n));
      repeat (12) begin
        @(posedge clk);
      end
      for (int k = 0; k < TILE_COUNT; k++) begin
        check(active[k] === DEFAULTS, $sformatf("ring reset after a core reset %0d: tile %0d active %h", n, k,
                                                active[k]));
      end
    end

    // ERROR reads as rst_n falls
    for (int n = 0; n < 40; n++) begin
      ring_drift = real'($urandom_range(1, 999)) / 1000.0;
      pulse_errors(5'($urandom) | 5'b00001);
      idle(3);
      fork
        begin
          idle($urandom_range(0, 4));
          core_reset(60.0);
        end
        begin
          for (int i = 0; i < 6; i++) begin
            read_top(8'h00, 1'b0);
          end
        end
      join
      drain();
      await_first_load($sformatf("ERROR reads in reset %0d", n));
    end

    // a clear of ERROR written in reset is dropped, and an error just after the reset stays
    for (int n = 0; n < 24; n++) begin
      ring_drift = real'($urandom_range(1, 999)) / 1000.0;
      pulse_errors(5'b01000);
      idle(3);
      fork
        core_reset(150.0);
        begin
          wait (rst_n_in === 1'b0);
          idle(5);
          send({4'h8, NODE_TOP}, 8'h00, 16'h001f, 4, 16'h001f, 1'b1);
        end
        begin
          wait (rst_n_in === 1'b0);
          wait (rst_n_in === 1'b1);
          repeat (4 + n % 3) begin
            @(posedge clk);
          end
          pulse_errors(5'b01000);
        end
      join
      idle(6);
      read_top(8'h00, 1'b1);
      drain();
      await_first_load($sformatf("ERROR clear in reset %0d", n));
    end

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

    // core reset alone in every cycle of a handshake, then the settled event and the first frame
    for (int offset = 0; offset < 120; offset++) begin
      ring_drift = real'($urandom_range(1, 999)) / 1000.0;
      pulse_errors(5'($urandom));
      write_tile(0, 8'($urandom_range(0, COUNT - 1)), 16'($urandom));
      commit();
      fork
        begin
          repeat (offset) begin
            @(posedge clk);
          end
          core_reset();
          await_settled_after_release($sformatf("core reset at %0d", offset));
        end
        begin
          for (int n = 0; n < 8; n++) begin
            read_tile($urandom_range(0, TILE_COUNT - 1), 8'($urandom_range(0, COUNT - 1)));
          end
        end
      join
      drain();
      wait (!first_after_reset);
      read_top(8'h00, 1'b1);
      drain();
    end

    // ring reset alone in every cycle of a handshake
    for (int offset = 0; offset < 120; offset++) begin
      ring_drift = real'($urandom_range(1, 999)) / 1000.0;
      for (int k = 0; k < TILE_COUNT; k++) begin
        previous[k] = staged[k];
      end
      pulse_errors(5'b00001);
      write_tile(0, 8'($urandom_range(0, COUNT - 1)), 16'($urandom));
      commit();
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
          send({4'h8, NODE_ALL_TILES}, COMMIT_ADDRESS, 16'hffff, 4, 16'hffff, 1'b1);
        end
      join
      read_top(8'h00, 1'b1);
      idle(SETTLE);
      drain();
      for (int k = 0; k < TILE_COUNT; k++) begin
        check(staged[k] === DEFAULTS, $sformatf("ring reset at %0d: tile %0d staged %h", offset, k, staged[k]));
        check(committed[k] === DEFAULTS, $sformatf("ring reset at %0d: tile %0d committed copy kept", offset, k));
      end
      for (int k = 0; k < TILE_COUNT; k++) begin
        read_tile(k, 8'($urandom_range(0, COUNT - 1)));
      end
      drain();
    end

    // a commit after a ring reset sends the defaults with it
    write_tile(5, 8'h02, 16'h4321);
    commit_and_compare("commit after ring reset");

    // both resets, at random offsets
    for (int offset = 0; offset < 40; offset++) begin
      ring_drift = real'($urandom_range(1, 999)) / 1000.0;
      write_all(8'($urandom_range(0, COUNT - 1)), 16'($urandom));
      commit();
      repeat ($urandom_range(0, 100)) begin
        @(posedge clk);
      end
      late = offset % 2 == 1;
      fork
        core_reset(late ? real'($urandom_range(85, 140)) : 0.0);
        ring_reset();
      join
      read_top(8'h00, 1'b1);
      drain();
      if (late) begin
        await_settled_after_release($sformatf("both resets at %0d", offset));
      end else begin
        await_settled($sformatf("both resets at %0d", offset));
      end
      for (int k = 0; k < TILE_COUNT; k++) begin
        check(staged[k] === DEFAULTS, $sformatf("both resets at %0d: tile %0d staged", offset, k));
      end
      await_first_load($sformatf("both resets at %0d", offset));
      repeat (12) begin
        @(posedge clk);
      end
      for (int k = 0; k < TILE_COUNT; k++) begin
        check(active[k] === DEFAULTS, $sformatf("both resets at %0d: tile %0d active", offset, k));
      end
    end

    // frames and commits at random
    for (int n = 0; n < 300; n++) begin
      ring_drift = real'($urandom_range(1, 999)) / 1000.0;
      ready_chance = $urandom_range(1, 80);
      write_all(8'($urandom_range(0, COUNT - 1)), 16'($urandom));
      if ($urandom_range(0, 1) == 0) begin
        commit();
      end
      idle($urandom_range(0, 50));
    end
    commit_and_compare("frames and commits at random");
    frames_on = 1'b0;
    idle(20);

    drain();
    $display("core reset met %0d handshake states of tile 0, ring reset %0d", core_phases.size(),
             ring_phases.size());
    $display("commits taken %0d, %0d of them while tile 7's handshake was busy; settled events %0d",
             commits_taken, busy_commits, rises);
    $display("commit bound checked %0d times, staged sets at most %0.1f ns late (bound %0d ns, settle count %0d ns)",
             bound_checks, worst_bound, 16 * 10 + 4, SETTLE * 10);
    $display("commits reaching tile 7 as a handshake opened %0d, in chains %0d, at the resend %0d",
             opening_meets, chain_meets, resend_meets);
    $display("count restarts after a ring reset %0d, ERROR reads checked in reset %0d, latest nonzero at edge %0d",
             restarts, error_reads_in_reset, latest_stale_edge);
    $display("settled rose %0.1f to %0.1f ns after rst_n rose", release_to_settled_best,
             release_to_settled_worst);
    $display("transform loads %0d, applies %0d, loads within the flag's synchronizer window %0d",
             loads, applies, unsure_loads);
    $display("first loads after a core reset %0d, latest %0.1f ns after rst_n rose", first_loads,
             first_load_after_release);
    $display("checks %0d, staged changes %0d, active changes %0d, failures %0d", checks, staged_changes,
             active_changes, failures);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

endmodule
