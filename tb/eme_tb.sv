`timescale 1ns/1ps

module eme_tb;

  import eme_pkg::*;

  localparam int LAYER_BEATS = 2048;
  localparam int MAX_IN = 40000;
  localparam int MAX_OUT = 40000;
  localparam int MAX_FRAMES = 32;
  localparam int MAX_PACKETS = 1024;
  localparam int MAX_ENTRIES = 256;
  localparam int MAX_TAGS = 4096;
  localparam int MAX_EMPTY = 16;
  localparam int MAX_TIMED = 64;
  localparam int MAX_LANE_SETS = 8;
  localparam int OUTPUT_TIMEOUT = 20000;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam longint CYCLE_LIMIT = 2000000;
  localparam logic [15:0] ID_VALUE = 16'h4545;

  // ingress states
  localparam int WAIT = 0;
  localparam int OPEN = 1;
  localparam int DISCARD = 2;

  // frame entry states
  localparam int ENTRY_OPEN = 0;
  localparam int ENTRY_DONE = 1;
  localparam int ENTRY_ABANDONED = 2;
  localparam int ENTRY_CUT = 3;

  // ring packet kinds
  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_CHECK = 2'd1;
  localparam logic [1:0] KIND_CAPTURE = 2'd2;
  localparam logic [1:0] KIND_LOST = 2'd3;

  // register addresses
  localparam int FX_ADDRESS = 0;
  localparam int NEAR_ADDRESS = 4;
  localparam int CLEAR_LIMIT_ADDRESS = 8;
  localparam int COMMIT_ADDRESS = 9;
  localparam int TILE_ADDRESS = 15;
  localparam int ERROR_ADDRESS = 0;
  localparam int ID_ADDRESS = 1;

  // ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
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
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [15:0] scan_out;

  eme_top dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .meas_tvalid(meas_tvalid),
    .meas_tdata(meas_tdata),
    .meas_tlast(meas_tlast),
    .meas_tready(meas_tready),
    .layer_tready(layer_tready),
    .layer_tvalid(layer_tvalid),
    .layer_tdata(layer_tdata),
    .layer_tlast(layer_tlast),
    .frame_start(frame_start),
    .frame_done(frame_done),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_in(16'h0000),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_out(scan_out)
  );

  // settings
  string test_name = "workload";
  string then_name = "";
  string case_directory = "tests/cases";
  int seed = 1;
  int reset_frame = 1;
  int settle = 300;
  real period_ns = 1.0;
  real ring_period_ns = 10.0;
  real ring_phase_ns = 3.7;
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // the default first edge keeps ring edges off core edges, and a period that is not a whole
  // number of clk periods walks them through every phase of clk instead
  initial begin
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    $display("ring_clk period %0.3f ns, first edge at %0.3f ns", ring_period_ns, ring_phase_ns);
    #(ring_phase_ns);
    forever begin
      ring_clk = ~ring_clk;
      #(ring_period_ns / 2.0);
    end
  end

  // failures
  int fail_count = 0;
  int max_fails = 20;
  longint cycle = 0;

  function automatic void fail(string message);
    fail_count = fail_count + 1;
    if (fail_count <= max_fails)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (fail_count == max_fails) begin
      $display("BENCH FAIL stopped after %0d failures", fail_count);
      $finish;
    end
  endfunction

  // reset edge counts
  int fall_count = 0;
  int rise_count = 0;
  int ring_fall_count = 0;
  int ring_rise_count = 0;
  int ring_edges_in_core_reset = 0;
  bit ring_released_once = 1'b0;

  // outputs are unknown at power-up until the third edge after rst_n falls
  bit outputs_known = 1'b0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      fall_count = fall_count + 1;
      rise_count = 0;
      if (fall_count >= 3)
        outputs_known = 1'b1;
    end
    else begin
      fall_count = 0;
      if (rise_count < 1000000)
        rise_count = rise_count + 1;
    end
  end

  // case data
  logic [259:0] in_mem [MAX_IN];
  logic [259:0] out_mem [MAX_OUT];
  logic [31:0] ring_mem [MAX_PACKETS];
  logic [31:0] frames_mem [MAX_FRAMES];
  int in_lines = 0;
  int out_lines = 0;
  int ring_lines = 0;
  int frame_lines = 0;
  logic [95:0] empty_mem [MAX_EMPTY];
  int empty_lines = 0;
  logic [63:0] timed_mem [MAX_TIMED];
  int timed_lines = 0;
  int timed_next = 0;
  logic [127:0] lanes_mem [MAX_LANE_SETS];
  bit timed_enabled = 1'b0;
  int file_frames = 0;
  int frame_first [MAX_FRAMES + 1];
  int frame_base [MAX_FRAMES];
  int frame_length [MAX_FRAMES];

  // frames opened in the dut, in order
  int entry_frame [MAX_ENTRIES];
  int entry_state [MAX_ENTRIES];
  int entry_received [MAX_ENTRIES];
  int entry_mismatches [MAX_ENTRIES];
  logic [7:0] entry_lanes [MAX_ENTRIES];
  int entries = 0;
  int output_entry = 0;
  int next_file_frame = 0;
  // beats that differ in each lane, 16 bits a lane
  logic [127:0] differ_on_open [MAX_FRAMES];
  logic [127:0] entry_differ_counts [MAX_ENTRIES];
  logic [127:0] entry_lane_counts [MAX_ENTRIES];

  // ingress model
  int ingress_state = DISCARD;
  int ingress_count = 0;
  int ingress_entry = -1;
  bit number_checked = 1'b0;
  logic [7:0] last_number = '0;
  logic [4:0] error_expected = '0;
  longint accepted_total = 0;
  longint last_progress = 0;

  // output checks
  int ready_mode = 0;
  bit ready_forced = 1'b0;
  int stall_left = 0;
  int flush_stall_entry = -1;
  int last_stall_entry = -1;
  int long_stall_entry = -1;
  int pending_done = 0;
  longint done_deadline = 0;
  longint done_cycles [MAX_ENTRIES];
  int done_pulses = 0;
  int frames_completed = 0;
  int frames_cut = 0;
  longint beats_compared = 0;
  longint empty_beats_checked = 0;
  longint open_cycle = 0;
  longint header_cycle = 0;
  bit hold_previous = 1'b0;
  logic [255:0] previous_data = '0;
  logic previous_last = 1'b0;
  bit done_previous = 1'b0;

  // stream driver
  bit gap_mode = 1'b0;
  bit error_checks = 1'b0;
  int play_accepted = 0;
  bit play_abort = 1'b0;
  int plan_reset_after = -1;
  int plan_reset_length = 40;
  int plan_reset_left = 0;
  bit plan_in_reset = 1'b0;
  bit plan_start_at_release = 1'b0;
  bit plan_stop_at_reset = 1'b0;
  bit plan_ring_reset = 1'b0;

  // ring
  typedef struct packed {
    logic [7:0] byte0;
    logic [7:0] address;
    logic [15:0] data;
    logic [15:0] expected;
    logic [1:0] kind;
    logic [15:0] tag;
    logic [31:0] sent;
  } packet_t;

  packet_t send_queue [$];
  packet_t wait_queue [$];
  packet_t tx_packet;
  packet_t release_packet;
  int tx_position = 0;
  int next_tag = 1;
  logic [15:0] captured [MAX_TAGS];
  bit captured_valid [MAX_TAGS];
  logic [15:0] shadow [8][9];
  longint ring_negedges = 0;
  int ring_reset_left = 8;
  longint ring_reset_at = -1;
  int ring_reset_tag = -1;
  int ring_reset_length = 8;
  int ring_resets = 0;
  bit release_packet_armed = 1'b0;
  real byte3_time = 0.0;
  longint byte3_negedge = 0;
  longint byte3_count = 0;
  int ring_delay = -1;
  int rx_length = 0;
  logic [7:0] rx_bytes [8];
  longint rx_first = 0;
  longint ring_packets_checked = 0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_fall_count = ring_fall_count + 1;
      ring_rise_count = 0;
    end
    else begin
      ring_fall_count = 0;
      ring_released_once = 1'b1;
      if (ring_rise_count < 1000000)
        ring_rise_count = ring_rise_count + 1;
    end
    if (!rst_n)
      ring_edges_in_core_reset = ring_edges_in_core_reset + 1;
    else
      ring_edges_in_core_reset = 0;
  end

  // register model
  function automatic logic [15:0] tile_default(int address);
    case (address)
      0: return 16'h2000;
      1: return 16'h2000;
      2: return 16'h2000;
      3: return 16'h1800;
      4: return 16'd100;
      5: return 16'd50;
      6: return 16'd400;
      7: return 16'd25;
      8: return 16'd10000;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic void shadow_reset();
    for (int tile = 0; tile < 8; tile++)
      for (int address = 0; address < 9; address++)
        shadow[tile][address] = tile_default(address);
  endfunction

  function automatic logic [15:0] expected_read(int node, int address, logic [15:0] sent);
    logic [3:0] window_field;
    logic [3:0] node_field;
    window_field = 4'(WINDOW);
    node_field = 4'(node);
    if (node < 8) begin
      if (address < 9)
        return shadow[node][address];
      if (address == TILE_ADDRESS)
        return {8'h00, window_field, node_field};
      return 16'h0000;
    end
    if (node == 8) begin
      if (address == ID_ADDRESS)
        return ID_VALUE;
      return 16'h0000;
    end
    return sent;
  endfunction

  function automatic void ring_push(logic [7:0] byte0, logic [7:0] address, logic [15:0] data, logic [1:0] kind, logic [15:0] expected, int tag);
    packet_t packet;
    packet.byte0 = byte0;
    packet.address = address;
    packet.data = data;
    packet.expected = expected;
    packet.kind = kind;
    packet.tag = 16'(tag);
    packet.sent = '0;
    send_queue.push_back(packet);
  endfunction

  function automatic void ring_write(int node, int address, logic [15:0] data);
    if (node < 8 && address < 9)
      shadow[node][address] = data;
    if (node == 15 && address < 9)
      for (int tile = 0; tile < 8; tile++)
        shadow[tile][address] = data;
    ring_push({4'b1000, 4'(node)}, 8'(address), data, KIND_WRITE, data, 0);
  endfunction

  function automatic void ring_commit(int node);
    ring_write(node, COMMIT_ADDRESS, 16'(random_next()));
  endfunction

  function automatic void ring_packet_write(logic [31:0] packet);
    if (packet[31])
      ring_write(int'(packet[27:24]), int'(packet[23:16]), packet[15:0]);
    else
      ring_check(int'(packet[27:24]), int'(packet[23:16]));
  endfunction

  function automatic void ring_check(int node, int address);
    logic [15:0] sent;
    sent = 16'(random_next()) | 16'h0101;
    ring_push({4'b0000, 4'(node)}, 8'(address), sent, KIND_CHECK, expected_read(node, address, sent), 0);
  endfunction

  task automatic ring_read(input int node, input int address, output logic [15:0] value);
    int tag;
    tag = next_tag;
    next_tag = next_tag + 1;
    if (next_tag >= MAX_TAGS)
      next_tag = 1;
    captured_valid[tag] = 1'b0;
    ring_push({4'b0000, 4'(node)}, 8'(address), 16'h5aa5, KIND_CAPTURE, 16'h0000, tag);
    while (!captured_valid[tag])
      @(negedge clk);
    value = captured[tag];
  endtask

  task automatic ring_drain();
    while (send_queue.size() != 0 || tx_position != 0 || wait_queue.size() != 0 || release_packet_armed)
      @(negedge clk);
  endtask

  function automatic logic [7:0] packet_byte(packet_t packet, int position);
    case (position)
      0: return packet.byte0;
      1: return packet.address;
      2: return packet.data[15:8];
      default: return packet.data[7:0];
    endcase
  endfunction

  function automatic void ring_run_end();
    packet_t packet;
    logic [15:0] value;
    int delay;
    if (rx_length != 4) begin
      fail($sformatf("ring_out gave a run of %0d valid bytes, not a packet", rx_length));
      return;
    end
    if (wait_queue.size() == 0) begin
      fail($sformatf("unexpected packet %h %h %h %h on ring_out", rx_bytes[0], rx_bytes[1], rx_bytes[2], rx_bytes[3]));
      return;
    end
    packet = wait_queue.pop_front();
    value = {rx_bytes[2], rx_bytes[3]};
    last_progress = cycle;
    ring_packets_checked = ring_packets_checked + 1;
    if (rx_bytes[0] != packet.byte0 || rx_bytes[1] != packet.address) begin
      fail($sformatf("ring packet %h %h %h %h returned as %h %h %h %h", packet.byte0, packet.address, packet.data[15:8], packet.data[7:0], rx_bytes[0], rx_bytes[1], rx_bytes[2], rx_bytes[3]));
      return;
    end
    delay = int'(rx_first - longint'(packet.sent));
    if (ring_delay < 0)
      ring_delay = delay;
    else if (delay != ring_delay)
      fail($sformatf("ring delay changed from %0d to %0d ring cycles", ring_delay, delay));
    case (packet.kind)
      KIND_WRITE: begin
        if (value != packet.data)
          fail($sformatf("write to node %0d address %h returned data %h instead of %h", packet.byte0[3:0], packet.address, value, packet.data));
      end
      KIND_CHECK: begin
        if (value != packet.expected)
          fail($sformatf("read of node %0d address %h gave %h, expected %h", packet.byte0[3:0], packet.address, value, packet.expected));
      end
      KIND_CAPTURE: begin
        captured[packet.tag] = value;
        captured_valid[packet.tag] = 1'b1;
      end
      default: begin
      end
    endcase
  endfunction

  // ring driver and monitor
  always @(negedge ring_clk) begin
    bit window;
    bit ignore;
    bit released;
    released = 1'b0;
    ring_negedges = ring_negedges + 1;

    // ring reset plan
    if (ring_rst_n && ((ring_reset_at >= 0 && ring_negedges >= ring_reset_at) || (ring_reset_tag >= 0 && tx_position == 2 && int'(tx_packet.tag) == ring_reset_tag))) begin
      ring_rst_n = 1'b0;
      ring_reset_left = ring_reset_length;
      ring_reset_at = -1;
      ring_reset_tag = -1;
      ring_resets = ring_resets + 1;
      if (tx_position > 0)
        $display("ring reset after %0d bytes of a packet", tx_position);
      shadow_reset();
      wait_queue.delete();
    end
    else if (!ring_rst_n) begin
      ring_reset_left = ring_reset_left - 1;
      if (ring_reset_left <= 0) begin
        ring_rst_n = 1'b1;
        released = 1'b1;
      end
    end
    if (!ring_rst_n)
      wait_queue.delete();

    // transmit
    if (tx_position > 0) begin
      if (tx_position < 4) begin
        ring_in_valid = 1'b1;
        ring_in_data = packet_byte(tx_packet, tx_position);
        if (tx_position == 3) begin
          byte3_time = $realtime;
          byte3_negedge = ring_negedges;
          byte3_count = byte3_count + 1;
        end
        tx_position = tx_position + 1;
      end
      else begin
        ring_in_valid = 1'b0;
        ring_in_data = 8'h00;
        tx_position = 0;
      end
    end
    else if (released && release_packet_armed) begin
      tx_packet = release_packet;
      release_packet_armed = 1'b0;
      ring_in_valid = 1'b1;
      ring_in_data = tx_packet.byte0;
      tx_position = 1;
    end
    else if (send_queue.size() != 0 && ring_rst_n && ring_rise_count >= 4) begin
      tx_packet = send_queue.pop_front();
      tx_packet.sent = 32'(ring_negedges);
      if (tx_packet.kind != KIND_LOST)
        wait_queue.push_back(tx_packet);
      ring_in_valid = 1'b1;
      ring_in_data = tx_packet.byte0;
      tx_position = 1;
    end
    else begin
      ring_in_valid = 1'b0;
      ring_in_data = 8'h00;
    end

    // receive
    window = (!ring_rst_n && ring_fall_count >= (ring_released_once ? 3 : 6)) || (ring_rst_n && ring_rise_count <= 3);
    ignore = !ring_rst_n || ring_rise_count <= 4;
    if (window && ring_out_valid !== 1'b0)
      fail("ring_out_valid is not low during ring reset");
    if (ignore) begin
      rx_length = 0;
    end
    else if ($isunknown(ring_out_valid)) begin
      fail("ring_out_valid is unknown after ring reset");
    end
    else if (ring_out_valid) begin
      if (rx_length == 0)
        rx_first = ring_negedges;
      if (rx_length < 8)
        rx_bytes[rx_length] = ring_out_data;
      rx_length = rx_length + 1;
    end
    else if (rx_length > 0) begin
      ring_run_end();
      rx_length = 0;
    end
  end

  // case loading
  function automatic int find_frame(int beat);
    for (int frame = 0; frame < file_frames; frame++)
      if (frame_first[frame] == beat)
        return frame;
    return -1;
  endfunction

  // frames that the framing rules open, found without timing
  function automatic void scan_frames();
    int state;
    int count;
    logic [3:0] flags;
    state = DISCARD;
    count = 0;
    file_frames = 0;
    for (int beat = 0; beat < in_lines; beat++) begin
      flags = in_mem[beat][259:256];
      if (flags[1] && state != OPEN) begin
        if (file_frames < MAX_FRAMES)
          frame_first[file_frames] = beat;
        file_frames = file_frames + 1;
        state = OPEN;
        count = 0;
      end
      if (flags[2] && state != OPEN)
        fail($sformatf("case beat %0d: a start during the beat would open a frame", beat));
      case (state)
        OPEN: begin
          if (flags[0] && count < FRAME_BEATS - 1)
            state = WAIT;
          else if (!flags[0] && count == FRAME_BEATS - 1)
            state = DISCARD;
          else if (flags[0])
            state = WAIT;
          else
            count = count + 1;
        end
        DISCARD: begin
          if (flags[0])
            state = WAIT;
        end
        default: begin
          fail($sformatf("case beat %0d is offered while the ingress waits for frame_start", beat));
        end
      endcase
    end
  endfunction

  task automatic load_case(string name);
    int total;
    for (int i = 0; i < MAX_IN; i++)
      in_mem[i] = {4'hf, 256'h0};
    for (int i = 0; i < MAX_OUT; i++)
      out_mem[i] = {4'hf, 256'h0};
    for (int i = 0; i < MAX_PACKETS; i++)
      ring_mem[i] = 32'hffff_ffff;
    for (int i = 0; i < MAX_FRAMES; i++)
      frames_mem[i] = 32'hffff_ffff;
    for (int i = 0; i < MAX_EMPTY; i++)
      empty_mem[i] = '1;
    for (int i = 0; i < MAX_TIMED; i++)
      timed_mem[i] = '1;
    for (int i = 0; i < MAX_LANE_SETS; i++)
      lanes_mem[i] = '0;
    $readmemh({case_directory, "/", name, ".in.hex"}, in_mem);
    $readmemh({case_directory, "/", name, ".out.hex"}, out_mem);
    $readmemh({case_directory, "/", name, ".ring.hex"}, ring_mem);
    $readmemh({case_directory, "/", name, ".frames.hex"}, frames_mem);
    $readmemh({case_directory, "/", name, ".empty.hex"}, empty_mem);
    $readmemh({case_directory, "/", name, ".timed.hex"}, timed_mem);
    $readmemh({case_directory, "/", name, ".lanes.hex"}, lanes_mem);
    in_lines = 0;
    while (in_lines < MAX_IN && in_mem[in_lines][259:256] != 4'hf)
      in_lines = in_lines + 1;
    out_lines = 0;
    while (out_lines < MAX_OUT && out_mem[out_lines][259:256] != 4'hf)
      out_lines = out_lines + 1;
    ring_lines = 0;
    while (ring_lines < MAX_PACKETS && ring_mem[ring_lines] != 32'hffff_ffff)
      ring_lines = ring_lines + 1;
    frame_lines = 0;
    while (frame_lines < MAX_FRAMES && frames_mem[frame_lines] != 32'hffff_ffff)
      frame_lines = frame_lines + 1;
    empty_lines = 0;
    while (empty_lines < MAX_EMPTY && empty_mem[empty_lines] != '1)
      empty_lines = empty_lines + 1;
    timed_lines = 0;
    while (timed_lines < MAX_TIMED && timed_mem[timed_lines] != '1)
      timed_lines = timed_lines + 1;
    timed_next = 0;
    scan_frames();
    if (in_lines == 0 || file_frames == 0)
      fail($sformatf("case %s has no stream", name));
    if (file_frames != frame_lines || file_frames > MAX_FRAMES)
      fail($sformatf("case %s opens %0d frames but lists %0d", name, file_frames, frame_lines));
    frame_first[file_frames] = in_lines;
    total = 0;
    for (int frame = 0; frame < file_frames; frame++) begin
      frame_base[frame] = total;
      frame_length[frame] = int'(frames_mem[frame]);
      if (frame_length[frame] != 0 && frame_length[frame] != LAYER_BEATS)
        fail($sformatf("case %s frame %0d lists %0d layer beats", name, frame, frame_length[frame]));
      total = total + frame_length[frame];
      differ_on_open[frame] = '0;
    end
    if (total != out_lines)
      fail($sformatf("case %s lists %0d layer beats but has %0d", name, total, out_lines));
    $display("case %s: %0d beats, %0d frames, %0d layer beats, %0d ring packets, %0d during the stream", name, in_lines, file_frames, out_lines, ring_lines, timed_lines);
  endtask

  // ingress model
  function automatic void open_entry();
    if (entries >= MAX_ENTRIES) begin
      fail("too many frames");
      return;
    end
    if (next_file_frame >= file_frames) begin
      fail("a frame opened beyond the case data");
      return;
    end
    entry_frame[entries] = next_file_frame;
    entry_state[entries] = ENTRY_OPEN;
    entry_received[entries] = 0;
    entry_mismatches[entries] = 0;
    entry_lanes[entries] = '0;
    entry_differ_counts[entries] = differ_on_open[next_file_frame];
    entry_lane_counts[entries] = '0;
    differ_on_open[next_file_frame] = '0;
    next_file_frame = next_file_frame + 1;
    ingress_entry = entries;
    entries = entries + 1;
    ingress_state = OPEN;
    ingress_count = 0;
    open_cycle = cycle;
  endfunction

  function automatic void close_entry(bit complete);
    int frame;
    if (ingress_entry < 0)
      return;
    frame = entry_frame[ingress_entry];
    if (complete) begin
      entry_state[ingress_entry] = ENTRY_DONE;
      if (frame_length[frame] != LAYER_BEATS)
        fail($sformatf("case frame %0d completes under the framing rules but lists no layers", frame));
    end
    else begin
      entry_state[ingress_entry] = ENTRY_ABANDONED;
      number_checked = 1'b0;
      if (frame_length[frame] != 0)
        fail($sformatf("case frame %0d is abandoned under the framing rules but lists layers", frame));
    end
    ingress_entry = -1;
  endfunction

  function automatic void ingress_step(bit start, bit accepted, bit last, logic [7:0] number, int start_kind);
    if (!rst_n || rise_count + 1 <= 4)
      return;
    if (start && start_kind < 0 && ingress_state != OPEN)
      fail("bench: a stray frame_start would open a frame");
    case (ingress_state)
      WAIT: begin
        if (accepted)
          fail("meas beat accepted while the ingress waits for frame_start");
        if (start)
          open_entry();
      end
      OPEN: begin
        if (start)
          error_expected[0] = 1'b1;
        if (accepted) begin
          if (ingress_count == 0) begin
            header_cycle = cycle;
            if (number_checked && number != last_number + 8'd1)
              error_expected[4] = 1'b1;
            last_number = number;
            number_checked = 1'b1;
          end
          if (last && ingress_count < FRAME_BEATS - 1) begin
            error_expected[1] = 1'b1;
            close_entry(1'b0);
            ingress_state = WAIT;
          end
          else if (!last && ingress_count == FRAME_BEATS - 1) begin
            error_expected[2] = 1'b1;
            close_entry(1'b0);
            ingress_state = DISCARD;
          end
          else if (last) begin
            close_entry(1'b1);
            ingress_state = WAIT;
          end
          else begin
            ingress_count = ingress_count + 1;
          end
        end
      end
      default: begin
        if (accepted) begin
          error_expected[3] = 1'b1;
          if (last)
            ingress_state = WAIT;
        end
        if (start)
          open_entry();
      end
    endcase
  endfunction

  // a core reset cuts every frame whose output is not complete
  function automatic void core_reset_released();
    for (int entry = output_entry; entry < entries; entry++) begin
      if (entry_state[entry] == ENTRY_OPEN || (entry_state[entry] == ENTRY_DONE && entry_received[entry] < frame_length[entry_frame[entry]])) begin
        entry_state[entry] = ENTRY_CUT;
        frames_cut = frames_cut + 1;
      end
    end
    output_entry = entries;
    pending_done = 0;
    ingress_state = DISCARD;
    ingress_entry = -1;
    ingress_count = 0;
    number_checked = 1'b0;
    error_expected = '0;
  endfunction

  // layer output
  function automatic void advance_output();
    while (output_entry < entries && (entry_state[output_entry] == ENTRY_ABANDONED || entry_state[output_entry] == ENTRY_CUT || frame_length[entry_frame[output_entry]] == 0 || entry_received[output_entry] >= frame_length[entry_frame[output_entry]]))
      output_entry = output_entry + 1;
  endfunction

  function automatic string layer_text(logic [31:0] word);
    return $sformatf("slope %0d roughness %0d step %0d confidence %0d", word[7:0], word[15:8], word[23:16], word[31:24]);
  endfunction

  function automatic void report_mismatch(int frame, int beat, logic [255:0] data, logic [255:0] expected);
    for (int lane = 0; lane < 8; lane++) begin
      if (data[32 * lane +: 32] !== expected[32 * lane +: 32]) begin
        fail($sformatf("frame %0d beat %0d (logical row %0d, strip column %0d) lane %0d: %s, expected %s", frame, beat, beat / 16, beat % 16, lane, layer_text(data[32 * lane +: 32]), layer_text(expected[32 * lane +: 32])));
        return;
      end
    end
  endfunction

  function automatic string lane_counts_text(logic [127:0] counts);
    string text;
    text = $sformatf("%0d", counts[15:0]);
    for (int lane = 1; lane < 8; lane++)
      text = $sformatf("%s/%0d", text, counts[16 * lane +: 16]);
    return text;
  endfunction

  // the case lists beats whose windows hold no valid cell, so the model is not needed to judge them
  function automatic bit empty_beat(int frame, int beat);
    for (int line = 0; line < empty_lines; line++)
      if (int'(empty_mem[line][95:64]) == frame && beat >= int'(empty_mem[line][63:32]) && beat < int'(empty_mem[line][31:0]))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void take_layer_beat(logic [255:0] data, logic last);
    int entry;
    int frame;
    int beat;
    logic [259:0] expected;
    advance_output();
    if (output_entry >= entries) begin
      fail("layer beat transferred while no frame is due");
      return;
    end
    entry = output_entry;
    frame = entry_frame[entry];
    beat = entry_received[entry];
    expected = out_mem[frame_base[frame] + beat];
    if (entry_state[entry] != ENTRY_DONE)
      fail($sformatf("layer beat of frame %0d before its input was complete", frame));
    if (last !== expected[256])
      fail($sformatf("frame %0d beat %0d: layer_tlast %b, expected %b", frame, beat, last, expected[256]));
    if (data !== expected[255:0]) begin
      entry_mismatches[entry] = entry_mismatches[entry] + 1;
      for (int lane = 0; lane < 8; lane++) begin
        if (data[32 * lane +: 32] !== expected[32 * lane +: 32]) begin
          entry_lanes[entry][lane] = 1'b1;
          entry_lane_counts[entry][16 * lane +: 16] = entry_lane_counts[entry][16 * lane +: 16] + 16'd1;
        end
      end
      if (entry_differ_counts[entry] == '0)
        report_mismatch(frame, beat, data, expected[255:0]);
    end
    if (empty_beat(frame, beat)) begin
      empty_beats_checked = empty_beats_checked + 1;
      for (int lane = 0; lane < 8; lane++)
        if (data[32 * lane +: 32] !== 32'h0)
          fail($sformatf("frame %0d beat %0d (logical row %0d) lane %0d: %s where no window cell is valid", frame, beat, beat / 16, lane, layer_text(data[32 * lane +: 32])));
    end
    beats_compared = beats_compared + 1;
    entry_received[entry] = beat + 1;
    if (beat + 1 == LAYER_BEATS) begin
      pending_done = pending_done + 1;
      done_deadline = cycle + 32;
      frames_completed = frames_completed + 1;
      // the case gives the beats of each lane that the new set changes
      if (entry_differ_counts[entry] != '0) begin
        if (entry_lane_counts[entry] != entry_differ_counts[entry])
          fail($sformatf("frame %0d differs from the old parameters in %s beats of lanes 0 to 7, the new set changes %s", frame, lane_counts_text(entry_lane_counts[entry]), lane_counts_text(entry_differ_counts[entry])));
        else
          $display("frame %0d differs from the old parameters in %s beats of lanes 0 to 7, as the new set requires", frame, lane_counts_text(entry_lane_counts[entry]));
      end
      else if (entry_mismatches[entry] != 0) begin
        $display("BENCH FAIL frame %0d: %0d of %0d layer beats differ, lanes %b", frame, entry_mismatches[entry], LAYER_BEATS, entry_lanes[entry]);
      end
    end
  endfunction

  function automatic bit choose_ready();
    int received;
    if (ready_mode == 0)
      return 1'b1;
    if (ready_mode == 2)
      return ready_forced;
    if (stall_left > 0) begin
      stall_left = stall_left - 1;
      return 1'b0;
    end
    advance_output();
    if (output_entry < entries && layer_tvalid === 1'b1) begin
      received = entry_received[output_entry];
      if (received >= LAYER_BEATS - 40 && received < LAYER_BEATS - 1 && flush_stall_entry != output_entry) begin
        flush_stall_entry = output_entry;
        stall_left = 100 + random_below(300);
        return 1'b0;
      end
      if (received == LAYER_BEATS - 1 && last_stall_entry != output_entry) begin
        last_stall_entry = output_entry;
        stall_left = 50 + random_below(200);
        return 1'b0;
      end
      if (received >= 1000 && output_entry == long_stall_entry) begin
        long_stall_entry = -1;
        stall_left = 2500;
        return 1'b0;
      end
    end
    if (random_below(1000) < 4) begin
      stall_left = 10 + random_below(150);
      return 1'b0;
    end
    return random_below(100) >= 20;
  endfunction

  // core-domain monitor
  always @(negedge clk) begin
    bit window;
    bit settled;
    window = outputs_known && ((!rst_n && fall_count >= 3) || (rst_n && rise_count <= 3));
    settled = outputs_known && rst_n && rise_count > 4;
    layer_tready = choose_ready();
    if (rst_n && rise_count == 1)
      core_reset_released();

    if (window) begin
      if (meas_tready !== 1'b0)
        fail("meas_tready is not low during core reset");
      if (layer_tvalid !== 1'b0)
        fail("layer_tvalid is not low during core reset");
      if (frame_done !== 1'b0)
        fail("frame_done is not low during core reset");
    end
    if (settled && $isunknown({meas_tready, layer_tvalid, frame_done}))
      fail("unknown value on meas_tready, layer_tvalid or frame_done after reset");
    if (settled && layer_tvalid === 1'b1 && $isunknown(layer_tlast))
      fail("unknown layer_tlast while layer_tvalid is high");

    // the layer stream holds while stalled
    if (hold_previous && settled) begin
      if (layer_tvalid !== 1'b1)
        fail("layer_tvalid fell before the beat was taken");
      else if (layer_tdata !== previous_data || layer_tlast !== previous_last)
        fail("layer_tdata or layer_tlast changed while layer_tready was low");
    end

    // frame_done
    if (outputs_known && frame_done === 1'b1 && !window) begin
      if (done_previous) begin
        fail("frame_done is high for more than one cycle");
      end
      else if (pending_done == 0) begin
        fail("frame_done without a completed frame");
      end
      else begin
        pending_done = pending_done - 1;
        if (done_pulses < MAX_ENTRIES)
          done_cycles[done_pulses] = cycle;
        done_pulses = done_pulses + 1;
      end
    end
    done_previous = outputs_known && frame_done === 1'b1;
    if (pending_done > 0 && cycle > done_deadline && rst_n) begin
      fail("frame_done did not follow the last layer beat within 32 cycles");
      pending_done = 0;
    end

    // layer beats
    if (outputs_known && layer_tvalid === 1'b1 && layer_tready) begin
      take_layer_beat(layer_tdata, layer_tlast);
      last_progress = cycle;
    end
    hold_previous = outputs_known && layer_tvalid === 1'b1 && !layer_tready;
    previous_data = layer_tdata;
    previous_last = layer_tlast;

    // watchdog
    if (cycle - last_progress > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: nothing moved for %0d cycles", WATCHDOG_CYCLES));
      $display("BENCH FAIL watchdog");
      $finish;
    end
    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog: cycle limit reached");
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // stream driver
  task automatic cycle_step(input bit start_request, input bit valid_request, input logic [259:0] beat, input int start_kind, output bit accepted);
    bit start;
    bit valid;
    int kind;
    @(negedge clk);
    start = start_request;
    valid = valid_request;
    kind = start_kind;
    if (plan_reset_after >= 0 && play_accepted >= plan_reset_after && rst_n) begin
      rst_n = 1'b0;
      plan_reset_after = -1;
      plan_reset_left = plan_reset_length;
      plan_in_reset = 1'b1;
      start = 1'b0;
      if (plan_ring_reset) begin
        ring_reset_at = ring_negedges + 1 + random_below(2);
        ring_reset_length = 8;
        plan_ring_reset = 1'b0;
      end
    end
    else if (plan_in_reset) begin
      start = 1'b0;
      if (plan_reset_left > 0)
        plan_reset_left = plan_reset_left - 1;
      if (plan_reset_left == 0 && ring_edges_in_core_reset >= 4) begin
        rst_n = 1'b1;
        plan_in_reset = 1'b0;
        if (plan_stop_at_reset) begin
          valid = 1'b0;
          play_abort = 1'b1;
        end
        if (plan_start_at_release) begin
          start = 1'b1;
          kind = 1;
        end
      end
    end
    frame_start = start;
    meas_tvalid = valid;
    if (valid) begin
      meas_tdata = beat[255:0];
      meas_tlast = beat[256];
    end
    else begin
      meas_tlast = 1'b0;
    end
    accepted = valid && meas_tready === 1'b1;
    ingress_step(start, accepted, beat[256], beat[255:248], kind);
    if (accepted) begin
      play_accepted = play_accepted + 1;
      accepted_total = accepted_total + 1;
      last_progress = cycle;
    end
  endtask

  function automatic int choose_gap();
    if (!gap_mode || random_below(1000) >= 60)
      return 0;
    case (random_below(7))
      0: return 1;
      1: return 2;
      2: return 3;
      3: return 7;
      4: return 15;
      5: return 40;
      default: return random_below(64);
    endcase
  endfunction

  task automatic idle_cycles(int count);
    bit accepted;
    for (int i = 0; i < count; i++)
      cycle_step(1'b0, 1'b0, '0, 0, accepted);
  endtask

  task automatic check_errors();
    logic [15:0] value;
    repeat (100) @(negedge clk);
    ring_read(8, ERROR_ADDRESS, value);
    if (value[4:0] !== error_expected || value[15:5] !== '0)
      fail($sformatf("ERROR reads %h, expected %h", value, {11'h000, error_expected}));
    else
      $display("ERROR reads %h as expected", value);
    ring_write(8, ERROR_ADDRESS, 16'h001f);
    ring_drain();
    repeat (100) @(negedge clk);
    ring_read(8, ERROR_ADDRESS, value);
    if (value !== 16'h0000)
      fail($sformatf("ERROR reads %h after writing ones, expected 0000", value));
    error_expected = '0;
  endtask

  // ring packets that the case places in the stream
  function automatic void send_timed(int index);
    if (timed_enabled && timed_next < timed_lines && int'(timed_mem[timed_next][63:32]) <= index && (send_queue.size() != 0 || tx_position != 0))
      fail($sformatf("ring busy when case beat %0d asks for packet %h", index, timed_mem[timed_next][31:0]));
    while (timed_enabled && timed_next < timed_lines && int'(timed_mem[timed_next][63:32]) <= index) begin
      ring_packet_write(timed_mem[timed_next][31:0]);
      $display("ring packet %h after case beat %0d", timed_mem[timed_next][31:0], index);
      timed_next = timed_next + 1;
    end
  endfunction

  // plays case beats first to last - 1, the frame_start pulses included
  task automatic play(input int first, input int last);
    bit accepted;
    int index;
    int frame;
    logic [259:0] beat;
    index = first;
    play_abort = 1'b0;
    play_accepted = 0;
    frame = find_frame(first);
    if (frame >= 0)
      next_file_frame = frame;
    while (index < last && !play_abort) begin
      beat = in_mem[index];
      if (beat[257]) begin
        if (error_checks && error_expected != '0) begin
          idle_cycles(1);
          check_errors();
        end
        idle_cycles(choose_gap());
        cycle_step(1'b1, 1'b0, beat, ingress_state == OPEN ? -1 : 0, accepted);
      end
      idle_cycles(choose_gap());
      if (play_abort)
        break;
      cycle_step(beat[258], 1'b1, beat, -1, accepted);
      while (!accepted && !play_abort)
        cycle_step(1'b0, 1'b1, beat, -1, accepted);
      if (accepted)
        send_timed(index);
      index = index + 1;
    end
    idle_cycles(1);
  endtask

  task automatic play_frames(input int first_frame, input int end_frame);
    play(frame_first[first_frame], frame_first[end_frame]);
  endtask

  function automatic bit output_settled();
    for (int entry = 0; entry < entries; entry++) begin
      if (entry_state[entry] == ENTRY_OPEN)
        return 1'b0;
      if (entry_state[entry] == ENTRY_DONE && entry_received[entry] < frame_length[entry_frame[entry]])
        return 1'b0;
    end
    return pending_done == 0;
  endfunction

  // a frame whose input is complete must give all its layers
  task automatic wait_output();
    longint start;
    start = cycle;
    while (!output_settled()) begin
      @(negedge clk);
      if (cycle - start > OUTPUT_TIMEOUT && layer_tready) begin
        advance_output();
        if (output_entry < entries)
          fail($sformatf("frame %0d was not processed: %0d of %0d layer beats after %0d cycles", entry_frame[output_entry], entry_received[output_entry], LAYER_BEATS, cycle - start));
        else
          fail($sformatf("%0d frame_done pulses missing after %0d cycles", pending_done, cycle - start));
        return;
      end
    end
    repeat (50) @(negedge clk);
  endtask

  // resets
  task automatic core_reset_pulse(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    while (ring_edges_in_core_reset < 4)
      @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_ring_ready();
    while (!(ring_rst_n && ring_rise_count >= 6))
      @(negedge clk);
  endtask

  task automatic program_ring();
    for (int i = 0; i < ring_lines; i++)
      ring_packet_write(ring_mem[i]);
    ring_drain();
    repeat (200) @(negedge clk);
  endtask

  task automatic start_up(string name, bit program_registers);
    load_case(name);
    repeat (40) @(negedge clk);
    while (ring_edges_in_core_reset < 4)
      @(negedge clk);
    rst_n = 1'b1;
    wait_ring_ready();
    repeat (10) @(negedge clk);
    if (program_registers)
      program_ring();
  endtask

  // called at a negedge with rst_n low; the next cycle_step drives edge 5 after the release, the first at which frame_start counts
  task automatic release_core();
    rst_n = 1'b1;
    while (rise_count < 3)
      @(negedge clk);
  endtask

  task automatic core_reset_open(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    while (ring_edges_in_core_reset < 4)
      @(negedge clk);
    release_core();
  endtask

  // power-up with the registers programmed while the core is still in reset
  task automatic start_up_open(string name);
    load_case(name);
    wait_ring_ready();
    program_ring();
    while (ring_edges_in_core_reset < 4)
      @(negedge clk);
    release_core();
  endtask

  task automatic wait_layers(int entry, int count);
    longint start;
    start = cycle;
    while (entry_received[entry] < count) begin
      @(negedge clk);
      if (cycle - start > OUTPUT_TIMEOUT) begin
        fail($sformatf("frame %0d was not processed: %0d layer beats after %0d cycles", entry_frame[entry], entry_received[entry], cycle - start));
        return;
      end
    end
  endtask

  function automatic void check_first_beat(string when);
    if (header_cycle - open_cycle != 1)
      fail($sformatf("%s: the header beat transferred %0d cycles after frame_start, not in the next cycle", when, header_cycle - open_cycle));
  endfunction

  task automatic final_checks();
    logic [15:0] value;
    wait_ring_ready();
    ring_check(8, ID_ADDRESS);
    ring_read(8, ERROR_ADDRESS, value);
    if (value !== {11'h000, error_expected})
      fail($sformatf("ERROR reads %h at the end, expected %h", value, {11'h000, error_expected}));
    ring_drain();
  endtask

  // a register that holds one value in every tile
  function automatic int uniform_register();
    bit same;
    for (int address = 0; address < 9; address++) begin
      same = 1'b1;
      for (int tile = 1; tile < 8; tile++)
        if (shadow[tile][address] != shadow[0][address])
          same = 1'b0;
      if (same)
        return address;
    end
    return -1;
  endfunction

  // a COMMIT of unchanged values, so only its handshake can disturb a result
  function automatic void handshake_write();
    int address;
    address = uniform_register();
    if (address >= 0)
      ring_write(15, address, shadow[0][address]);
    else
      ring_write(3, FX_ADDRESS, shadow[3][FX_ADDRESS]);
    ring_commit(15);
  endfunction

  function automatic int empty_total();
    int total;
    total = 0;
    for (int line = 0; line < empty_lines; line++)
      total = total + int'(empty_mem[line][31:0]) - int'(empty_mem[line][63:32]);
    return total;
  endfunction

  // tests
  task automatic run_stream(string name);
    start_up(name, 1'b1);
    play_case();
  endtask

  task automatic play_case();
    longint empty_before;
    empty_before = empty_beats_checked;
    timed_enabled = 1'b1;
    play(0, in_lines);
    wait_output();
    if (timed_next != timed_lines)
      fail($sformatf("%0d of %0d ring packets of the stream sent", timed_next, timed_lines));
    if (empty_beats_checked - empty_before != empty_total())
      fail($sformatf("%0d beats checked as empty, the case lists %0d", empty_beats_checked - empty_before, empty_total()));
    final_checks();
  endtask

  // both resets from idle, then a second case in the same run
  task automatic run_then(string name);
    int resets_before;
    resets_before = ring_resets;
    ring_reset_length = 8;
    ring_reset_at = ring_negedges + 1;
    core_reset_pulse(60);
    while (ring_resets == resets_before)
      @(negedge clk);
    wait_ring_ready();
    $display("both resets, then case %s", name);
    load_case(name);
    program_ring();
    play_case();
  endtask

  task automatic run_workload();
    longint span;
    start_up("workload", 1'b1);
    play(0, in_lines);
    wait_output();
    final_checks();
    for (int pulse = 1; pulse < done_pulses; pulse++)
      $display("frame_done %0d follows frame_done %0d after %0d cycles", pulse, pulse - 1, done_cycles[pulse] - done_cycles[pulse - 1]);
    if (done_pulses >= 2) begin
      span = done_cycles[done_pulses - 1] - done_cycles[0];
      $display("FIGURE frame_cycles %0d", (span + (done_pulses - 1) / 2) / (done_pulses - 1));
    end
    else begin
      fail("fewer than two frame_done pulses in the workload");
    end
  endtask

  task automatic run_gaps();
    gap_mode = 1'b1;
    ready_mode = 1;
    long_stall_entry = 1;
    start_up("workload", 1'b1);
    play(0, in_lines);
    wait_output();
    final_checks();
  endtask

  task automatic run_framing();
    error_checks = 1'b1;
    start_up("framing", 1'b1);
    play(0, in_lines);
    wait_output();
    check_errors();
    final_checks();
  endtask

  // core reset during pass one, then the rest of the frame without frame_start
  task automatic run_reset_pass_one();
    int completed_before;
    start_up("reset", 1'b1);
    play_frames(0, reset_frame);
    completed_before = 0;
    for (int frame = 0; frame < reset_frame; frame++)
      if (frame_length[frame] != 0)
        completed_before = completed_before + 1;
    plan_reset_after = 1 + DEPTH_BEATS + 1000;
    plan_reset_length = 150;
    plan_start_at_release = 1'b1;
    plan_stop_at_reset = 1'b0;
    fork
      begin
        while (rst_n)
          @(negedge clk);
        if (frames_completed != completed_before || done_pulses != completed_before)
          fail($sformatf("%0d frames and %0d frame_done pulses before the reset, expected %0d", frames_completed, done_pulses, completed_before));
        ring_check(2, FX_ADDRESS);
        ring_check(5, 5);
        ring_check(8, ID_ADDRESS);
      end
    join_none
    play(frame_first[reset_frame], in_lines);
    plan_start_at_release = 1'b0;
    wait_output();
    final_checks();
    $display("frames cut by the reset %0d", frames_cut);
  endtask

  // core reset during pass two with the layer stream stalled
  task automatic run_reset_pass_two();
    int entry;
    start_up("reset", 1'b1);
    play_frames(0, reset_frame + 1);
    entry = entries - 1;
    while (entry_received[entry] < 700)
      @(negedge clk);
    ready_forced = 1'b0;
    ready_mode = 2;
    repeat (300) @(negedge clk);
    if (layer_tvalid !== 1'b1)
      fail("layer_tvalid is low during the stall");
    fork
      begin
        repeat (60) @(negedge clk);
        ready_forced = 1'b1;
      end
    join_none
    core_reset_pulse(150);
    $display("reset after %0d layer beats of frame %0d", entry_received[entry], entry_frame[entry]);
    repeat (settle) @(negedge clk);
    ready_mode = 0;
    if (entry_state[entry] != ENTRY_CUT)
      fail("the frame in pass two was not cut by the reset");
    play_frames(reset_frame + 1, file_frames);
    wait_output();
    final_checks();
  endtask

  // ring reset during a packet, a packet in the first cycle after it, defaults read while frames run
  task automatic run_ring_reset();
    bit done;
    int tag;
    done = 1'b0;
    start_up("workload", 1'b1);
    fork
      begin
        while (accepted_total < frame_first[1] + 700)
          @(negedge clk);
        ring_check(6, 2);
        tag = next_tag;
        next_tag = next_tag + 1;
        ring_push({4'b1000, 4'd0}, 8'(FX_ADDRESS), shadow[0][FX_ADDRESS], KIND_LOST, 16'h0000, tag);
        release_packet = '{byte0: {4'b1000, 4'd0}, address: 8'(FX_ADDRESS), data: 16'h1357, expected: 16'h0000, kind: KIND_LOST, tag: 16'h0000, sent: 32'h0};
        release_packet_armed = 1'b1;
        ring_reset_length = 12;
        ring_reset_tag = tag;
        while (ring_resets == 0)
          @(negedge clk);
        wait_ring_ready();
        ring_drain();
        repeat (100) @(negedge clk);
        for (int node = 0; node < 8; node++) begin
          for (int address = 0; address < 9; address++)
            ring_check(node, address);
          ring_check(node, TILE_ADDRESS);
        end
        ring_check(8, ID_ADDRESS);
        ring_check(8, ERROR_ADDRESS);
        ring_drain();
        $display("ring registers read their defaults after the ring reset");
        done = 1'b1;
      end
    join_none
    play(0, in_lines);
    wait_output();
    while (!done)
      @(negedge clk);
    if (ring_resets != 1)
      fail("the ring reset did not happen");
    final_checks();
  endtask

  // episodes for the minimum reset lengths
  task automatic cut_frame(input int frame, input bit with_ring);
    int cut;
    string which;
    which = with_ring ? "core and ring resets" : "core reset";
    cut = random_below(4400);
    if (cut < FRAME_BEATS) begin
      plan_reset_after = cut;
      plan_reset_length = 40;
      plan_stop_at_reset = 1'b1;
      plan_start_at_release = random_below(2) == 1;
      plan_ring_reset = with_ring;
      play_frames(frame, frame + 1);
      plan_stop_at_reset = 1'b0;
      plan_start_at_release = 1'b0;
      $display("%s after %0d beats of frame %0d", which, cut, frame);
    end
    else begin
      play_frames(frame, frame + 1);
      repeat (cut - FRAME_BEATS) @(negedge clk);
      if (with_ring)
        ring_reset_at = ring_negedges + 1 + random_below(2);
      core_reset_pulse(40);
      $display("%s %0d cycles after frame %0d began", which, cut, frame);
    end
    wait_ring_ready();
  endtask

  task automatic core_reset_in_handshake(int offset);
    longint count_before;
    real target;
    count_before = byte3_count;
    handshake_write();
    while (byte3_count < count_before + 2)
      @(negedge clk);
    target = byte3_time + offset * period_ns;
    while ($realtime < target)
      @(negedge clk);
    core_reset_pulse(40);
    ring_drain();
    $display("core reset %0d cycles after a COMMIT", offset);
  endtask

  task automatic ring_reset_in_handshake(int offset);
    longint count_before;
    int resets;
    count_before = byte3_count;
    resets = ring_resets;

    // the reset falls within the settle count, so the new CLEAR_LIMIT must never apply
    ring_write(15, CLEAR_LIMIT_ADDRESS, 16'h0001);
    ring_commit(15);
    while (byte3_count < count_before + 2)
      @(negedge clk);
    ring_reset_length = 8;
    ring_reset_at = byte3_negedge + offset;
    while (ring_resets == resets)
      @(negedge clk);
    wait_ring_ready();
    ring_drain();
    $display("ring reset %0d ring cycles after a COMMIT of CLEAR_LIMIT 1", offset);
  endtask

  task automatic run_reset_min();
    int core_offsets [10];
    int ring_offsets [4];
    int ring_episode;
    int resets_before;
    for (int k = 0; k < 10; k++)
      core_offsets[k] = 80 + 2 * k + (seed % 2 == 0 ? 1 : 0);
    for (int k = 0; k < 4; k++)
      ring_offsets[k] = 3 + 2 * k + (seed % 2 == 0 ? 1 : 0);
    start_up("workload", 1'b1);

    // core reset alone from a random point of frame 0
    cut_frame(0, 1'b0);
    repeat (settle) @(negedge clk);
    play_frames(0, 1);
    wait_output();

    // ring reset alone from a random point of frame 1
    resets_before = ring_resets;
    fork
      begin
        repeat (random_below(4000)) @(negedge clk);
        ring_check(random_below(9), random_below(9));
        ring_reset_length = 8;
        ring_reset_at = ring_negedges + 2 + random_below(6);
        while (ring_resets == resets_before)
          @(negedge clk);
        $display("ring reset during frame 1");
      end
    join_none
    play_frames(1, 2);
    wait_output();
    while (ring_resets == resets_before)
      @(negedge clk);
    wait_ring_ready();
    ring_drain();
    program_ring();

    // both resets from a random point of frame 2
    cut_frame(2, 1'b1);
    ring_drain();
    program_ring();
    repeat (100) @(negedge clk);
    play_frames(0, 1);
    wait_output();

    // core reset across the handshakes of a COMMIT, tile k seeing it 10 k cycles later
    ring_episode = 0;
    for (int k = 0; k < 10; k++) begin
      core_reset_in_handshake(core_offsets[k]);
      repeat (settle) @(negedge clk);
      play_frames(0, 1);
      wait_output();
      if (ring_episode < 4) begin
        ring_reset_in_handshake(ring_offsets[ring_episode]);
        play_frames(1, 2);
        wait_output();
        program_ring();
        ring_episode = ring_episode + 1;
      end
    end
    final_checks();
  endtask

  // frame_start at the first edge after a reset and straight after an early tlast
  task automatic run_restart();
    int entry;
    start_up_open("framing");
    play_frames(0, 1);
    check_first_beat("power-up");
    entry = entries - 1;
    wait_layers(entry, 600);
    if (frames_completed != 0 || entry_state[entry] != ENTRY_DONE)
      fail("frame 0 after power-up is not in pass two");

    // core reset in pass two, after the whole input has arrived
    core_reset_open(40);
    if (entry_state[entry] != ENTRY_CUT)
      fail("the frame in pass two was not cut by the reset");
    $display("core reset after %0d layer beats of frame 0, frame_start at edge 5 after it", entry_received[entry]);
    play_frames(0, 1);
    check_first_beat("after the core reset");
    wait_output();
    if (frames_completed != 1 || done_pulses != 1)
      fail($sformatf("%0d frames and %0d frame_done pulses after the reset, expected 1", frames_completed, done_pulses));

    // early tlast, then frame_start in the next cycle; missing tlast and stray starts after
    play_frames(1, file_frames);
    wait_output();
    final_checks();
    if (frames_completed != 4)
      fail($sformatf("%0d frames processed, expected 4", frames_completed));
  endtask

  task automatic run_ring();
    logic [15:0] saved [8];
    bit phase_done;
    int resets_before;
    int single_tile;
    start_up("workload", 1'b0);
    if (lanes_mem[0] == '0 || lanes_mem[1] == '0 || lanes_mem[2] == '0)
      fail("the workload case gives no lane counts for the new parameter sets");

    // the single-tile COMMIT goes to a tile whose lane CLEAR_LIMIT 1 changes
    single_tile = 0;
    for (int lane = 0; lane < 8; lane++)
      if (lanes_mem[1][16 * lane +: 16] != '0)
        single_tile = lane;

    // defaults
    for (int node = 0; node < 8; node++) begin
      for (int address = 0; address < 9; address++)
        ring_check(node, address);
      ring_check(node, TILE_ADDRESS);
      ring_check(node, 9);
      ring_check(node, 14);
      ring_check(node, 16 + node);
      ring_check(node, 255);
    end
    ring_check(8, ID_ADDRESS);
    ring_check(8, ERROR_ADDRESS);
    ring_check(8, 2);
    ring_check(8, 15);
    ring_check(8, 255);
    ring_check(12, 0);
    ring_drain();

    // every register of every tile, unmapped and read-only addresses
    for (int node = 0; node < 8; node++)
      for (int address = 0; address < 9; address++)
        ring_write(node, address, 16'(16'h1000 * (address + 1) + 16'h0100 * node + 16'h0035 + address));
    ring_write(0, TILE_ADDRESS, 16'hffff);
    ring_write(3, 10, 16'hbeef);
    ring_write(7, 200, 16'h1234);
    ring_write(8, ID_ADDRESS, 16'h1111);
    ring_write(8, 3, 16'h7777);
    for (int node = 0; node < 8; node++) begin
      for (int address = 0; address < 9; address++)
        ring_check(node, address);
      ring_check(node, TILE_ADDRESS);
    end
    ring_check(3, 10);
    ring_check(7, 200);
    ring_check(8, ID_ADDRESS);
    ring_check(8, 3);
    ring_drain();

    // broadcast
    for (int address = 0; address < 9; address++)
      ring_write(15, address, 16'(16'h0a00 + 16'h0011 * address));
    for (int node = 0; node < 8; node++)
      for (int address = 0; address < 9; address++)
        ring_check(node, address);
    ring_drain();

    // defaults and then the case values, each committed, back to back so that the second COMMIT meets busy handshakes
    for (int address = 0; address < 9; address++)
      ring_write(15, address, tile_default(address));
    ring_commit(15);
    program_ring();
    for (int node = 0; node < 8; node++)
      for (int address = 0; address < 9; address++)
        ring_check(node, address);
    ring_drain();
    $display("ring register checks done at cycle %0d", cycle);

    // frame 0: a committed write during pass one, undone and committed again within the settle count
    // frame 1: a committed write during pass one that stays, so frame 2 must differ
    for (int tile = 0; tile < 8; tile++)
      saved[tile] = shadow[tile][NEAR_ADDRESS];
    differ_on_open[2] = lanes_mem[0];
    phase_done = 1'b0;
    fork
      begin
        while (accepted_total < frame_first[0] + 1 + DEPTH_BEATS + 200)
          @(negedge clk);
        ring_write(15, NEAR_ADDRESS, 16'h7fff);
        ring_commit(15);
        ring_check(5, NEAR_ADDRESS);
        if (uniform_register() == NEAR_ADDRESS)
          ring_write(15, NEAR_ADDRESS, saved[0]);
        else
          for (int tile = 0; tile < 8; tile++)
            ring_write(tile, NEAR_ADDRESS, saved[tile]);
        ring_commit(15);
        ring_check(5, NEAR_ADDRESS);
        ring_drain();
        if (accepted_total >= frame_first[0] + FRAME_BEATS - 100)
          fail("the writes during pass one of frame 0 did not finish in that pass");
        while (accepted_total < frame_first[1] + 1 + DEPTH_BEATS + 200)
          @(negedge clk);
        for (int tile = 0; tile < 8; tile++)
          saved[tile] = shadow[tile][CLEAR_LIMIT_ADDRESS];
        ring_write(15, CLEAR_LIMIT_ADDRESS, 16'h0001);
        ring_commit(15);
        ring_check(2, CLEAR_LIMIT_ADDRESS);
        ring_drain();
        if (accepted_total >= frame_first[1] + FRAME_BEATS - 100)
          fail("the write during pass one of frame 1 did not finish in that pass");
        phase_done = 1'b1;
      end
    join_none
    play_frames(0, 3);
    wait_output();
    while (!phase_done)
      @(negedge clk);

    // restored but committed only to one tile, which is ignored: the core reset resends CLEAR_LIMIT 1
    for (int tile = 0; tile < 8; tile++)
      ring_write(tile, CLEAR_LIMIT_ADDRESS, saved[tile]);
    ring_commit(single_tile);
    ring_check(single_tile, COMMIT_ADDRESS);
    ring_drain();
    repeat (100) @(negedge clk);
    core_reset_pulse(60);
    repeat (settle) @(negedge clk);
    differ_on_open[0] = lanes_mem[1];
    play_frames(0, 1);
    wait_output();

    // committed to all tiles, the same frame matches again
    ring_commit(15);
    ring_drain();
    repeat (100) @(negedge clk);
    core_reset_pulse(60);
    repeat (settle) @(negedge clk);
    play_frames(0, 1);
    wait_output();

    // a ring reset after the settle count, while the first frame after a core reset waits, makes it apply the defaults
    core_reset_pulse(60);
    repeat (settle) @(negedge clk);
    resets_before = ring_resets;
    ring_reset_length = 8;
    ring_reset_at = ring_negedges + 1;
    while (ring_resets == resets_before)
      @(negedge clk);
    wait_ring_ready();
    repeat (settle) @(negedge clk);
    differ_on_open[0] = lanes_mem[2];
    play_frames(0, 1);
    wait_output();
    final_checks();
  endtask

  // main
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("then=%s", then_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_directory));
    void'($value$plusargs("max_fails=%d", max_fails));
    void'($value$plusargs("settle=%d", settle));
    void'($value$plusargs("reset_frame=%d", reset_frame));
    random_state = 32'h9e37_79b9 ^ (32'(seed) * 32'd2654435761);
    if (random_state == 0)
      random_state = 32'h1;
    shadow_reset();
    for (int tag = 0; tag < MAX_TAGS; tag++)
      captured_valid[tag] = 1'b0;
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": run_workload();
      "gaps": run_gaps();
      "jumps": run_stream("jumps");
      "scroll": run_stream("scroll");
      "framing": run_framing();
      "reset_pass_one": run_reset_pass_one();
      "reset_pass_two": run_reset_pass_two();
      "ring_reset": run_ring_reset();
      "reset_min": run_reset_min();
      "ring": run_ring();
      "restart": run_restart();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (then_name != "")
      run_then(then_name);
    $display("%0d cycles, %0d frames compared, %0d frames cut by resets, %0d layer beats, %0d of them empty, %0d ring packets, %0d frame_done pulses", cycle, frames_completed, frames_cut, beats_compared, empty_beats_checked, ring_packets_checked, done_pulses);
    if (done_pulses != frames_completed)
      fail($sformatf("%0d frame_done pulses for %0d completed frames", done_pulses, frames_completed));
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", fail_count);
    $finish;
  end

endmodule
