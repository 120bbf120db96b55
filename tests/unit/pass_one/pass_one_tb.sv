module pass_one_tb;
  import eme_pkg::*;

  localparam int REQUEST_DELAY = PASS_ONE_DEPTH - 6;
  localparam int CATEGORIES = 24;

  logic clk;
  logic rst_n;
  logic [2:0] tile_index;
  logic cell_valid;
  logic [31:0] map_cell;
  logic [31:0] measurement;
  logic [15:0] depth;
  logic [7:0] row;
  logic [3:0] col;
  logic [6:0] origin_col;
  logic clear_row;
  logic [6:0] clear_lo;
  logic [7:0] clear_hi;
  logic [215:0] transform;
  logic [15:0] fx;
  logic [15:0] fy;
  logic [15:0] cx;
  logic [15:0] cy;
  logic [15:0] near;
  logic [15:0] margin;
  logic [15:0] clear_step;
  logic [15:0] drift_step;
  logic [15:0] clear_limit;
  logic request_valid;
  logic [11:0] request_pixel;
  logic writeback_valid;
  logic [31:0] writeback_cell;

  eme_pass_one dut (
    .clk(clk),
    .rst_n(rst_n),
    .tile_index(tile_index),
    .cell_valid(cell_valid),
    .map_cell(map_cell),
    .measurement(measurement),
    .depth(depth),
    .row(row),
    .col(col),
    .origin_col(origin_col),
    .clear_row(clear_row),
    .clear_lo(clear_lo),
    .clear_hi(clear_hi),
    .transform(transform),
    .fx(fx),
    .fy(fy),
    .cx(cx),
    .cy(cy),
    .near(near),
    .margin(margin),
    .clear_step(clear_step),
    .drift_step(drift_step),
    .clear_limit(clear_limit),
    .request_valid(request_valid),
    .request_pixel(request_pixel),
    .writeback_valid(writeback_valid),
    .writeback_cell(writeback_cell)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // reference model, written from the pass-one formulas
  typedef struct {
    logic [31:0] fused;
    logic request;
    logic [11:0] pixel;
    longint axial;
  } outcome_t;

  int coverage [CATEGORIES];
  string category_name [CATEGORIES] = '{
    "map no data", "measurement no data", "v + w = 0", "gain 2^15", "scroll clear",
    "whole clear", "behind", "q(2) below 64", "outside left", "outside right",
    "outside top", "outside bottom", "quotient 2^16 or more", "d = 0", "ray passed",
    "ray cleared", "clear at limit", "occluded", "within margin", "variance saturated",
    "inside", "near 0 in front", "last pixel column or row", "negative q(0) in image"
  };

  function automatic longint rdiv(longint n, longint d);
    if (n >= 0) begin
      return (2 * n + d) / (2 * d);
    end
    return -((-2 * n + d) / (2 * d));
  endfunction

  function automatic longint rshift(longint n, int k);
    return rdiv(n, longint'(1) << k);
  endfunction

  function automatic longint rotation(int i, int j);
    return longint'($signed(transform[16*(3*i+j) +: 16]));
  endfunction

  function automatic longint translation(int i);
    return longint'($signed(transform[144+24*i +: 24]));
  endfunction

  function automatic outcome_t reference(logic [31:0] cell_in, logic [31:0] measured, int lc, int r, bit cleared, bit count);
    outcome_t outcome;
    longint h;
    longint v;
    longint z;
    longint w;
    longint gain;
    longint h1;
    longint v1;
    longint p [3];
    longint q [3];
    longint near_limit;
    longint u_term;
    longint v_term;
    longint uq;
    longint vq;

    h = longint'($signed(cell_in[15:0]));
    v = longint'(cell_in[31:16]);
    z = longint'($signed(measured[15:0]));
    w = longint'(measured[31:16]);
    if (count && !cleared && h == -32768 && z != -32768) coverage[0]++;
    if (count && z == -32768) coverage[1]++;
    if (cleared) begin
      h = -32768;
      v = 0;
    end

    // fusion
    if (z == -32768) begin
      h1 = h;
      v1 = v;
    end else if (h == -32768) begin
      h1 = z;
      v1 = w;
    end else begin
      if (v + w == 0) begin
        gain = 0;
        if (count) coverage[2]++;
      end else begin
        gain = rdiv(v * 32768, v + w);
      end
      if (count && gain == 32768) coverage[3]++;
      h1 = h + rshift(gain * (z - h), 15);
      v1 = rshift(gain * w, 15);
    end
    outcome.fused = {v1[15:0], h1[15:0]};
    outcome.request = 1'b0;
    outcome.pixel = '0;
    outcome.axial = 0;
    if (h1 == -32768) begin
      return outcome;
    end

    // projection
    p[0] = 40 * lc + 20;
    p[1] = 40 * r + 20;
    p[2] = h1;
    for (int i = 0; i < 3; i++) begin
      q[i] = rshift(rotation(i, 0) * p[0] + rotation(i, 1) * p[1] + rotation(i, 2) * p[2], 14) + translation(i);
    end
    outcome.axial = q[2];
    near_limit = near > 1 ? longint'(near) : 1;
    if (q[2] < near_limit) begin
      if (count) coverage[6]++;
      return outcome;
    end
    if (count && q[2] < 64) coverage[7]++;
    if (count && near == 0) coverage[21]++;
    u_term = rdiv(longint'(fx) * q[0], q[2]);
    v_term = rdiv(longint'(fy) * q[1], q[2]);
    uq = u_term + longint'(cx);
    vq = v_term + longint'(cy);
    if (count) begin
      if (u_term >= 65536 || u_term <= -65536 || v_term >= 65536 || v_term <= -65536) coverage[12]++;
      if (uq < 0) coverage[8]++;
      if (uq >= 64 * 256) coverage[9]++;
      if (vq < 0) coverage[10]++;
      if (vq >= 48 * 256) coverage[11]++;
    end
    if (uq >= 0 && uq < 64 * 256 && vq >= 0 && vq < 48 * 256) begin
      outcome.request = 1'b1;
      outcome.pixel = 12'((vq / 256) * 64 + uq / 256);
      if (count) begin
        coverage[20]++;
        if (uq / 256 == 63 || vq / 256 == 47) coverage[22]++;
        if (q[0] < 0) coverage[23]++;
      end
    end
    return outcome;
  endfunction

  function automatic logic [31:0] visible(outcome_t outcome, longint d, bit count);
    longint v1;
    longint variance;
    v1 = longint'(outcome.fused[31:16]);
    if (!outcome.request) begin
      return outcome.fused;
    end
    if (d == 0) begin
      if (count) coverage[13]++;
      return outcome.fused;
    end
    if (outcome.axial + longint'(margin) < d) begin
      variance = v1 + longint'(clear_step);
      if (count && variance > 65535) coverage[19]++;
      if (variance > 65535) variance = 65535;
      if (count && variance == longint'(clear_limit)) coverage[16]++;
      if (variance >= longint'(clear_limit)) begin
        if (count) coverage[15]++;
        return {16'h0000, NO_DATA};
      end
      if (count) coverage[14]++;
      return {variance[15:0], outcome.fused[15:0]};
    end
    if (outcome.axial > d + longint'(margin)) begin
      variance = v1 + longint'(drift_step);
      if (count && variance > 65535) coverage[19]++;
      if (variance > 65535) variance = 65535;
      if (count) coverage[17]++;
      return {variance[15:0], outcome.fused[15:0]};
    end
    if (count) coverage[18]++;
    return outcome.fused;
  endfunction

  // stimulus helpers
  function automatic logic [15:0] pick_height(bit wide);
    case ($urandom_range(0, 19))
      0: return 16'h8001;
      1: return 16'h7fff;
      2: return 16'h0000;
      3: return 16'($urandom);
      default: return wide ? 16'($urandom) : 16'($signed($urandom_range(0, 4000)) - 2000);
    endcase
  endfunction

  function automatic logic [15:0] pick_variance();
    case ($urandom_range(0, 19))
      0, 1: return 16'h0000;
      2: return 16'hffff;
      3: return 16'h0001;
      4, 5: return 16'($urandom_range(60000, 65535));
      6, 7, 8: return 16'($urandom_range(0, 200));
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [15:0] pick_step();
    case ($urandom_range(0, 9))
      0: return 16'h0000;
      1: return 16'hffff;
      2: return 16'($urandom_range(60000, 65535));
      default: return 16'($urandom_range(1, 4000));
    endcase
  endfunction

  function automatic logic [15:0] q214(real value);
    return 16'($rtoi(value * 16384.0 + (value >= 0.0 ? 0.5 : -0.5)));
  endfunction

  int frame_mode;
  int dx;
  int dy;
  bit whole;

  task automatic configure_frame();
    real yaw;
    real pitch;
    real roll;
    real axis [3][3];
    real centre [3];
    longint rotation_int [3][3];
    longint offset;

    frame_mode = $urandom_range(0, 19);
    tile_index = 3'($urandom);
    origin_col = 7'($urandom);
    if (frame_mode < 3) begin
      for (int i = 0; i < 6; i++) begin
        transform[32*i +: 32] = $urandom;
      end
      transform[215:192] = 24'($urandom);
      if ($urandom_range(0, 1) == 1) begin
        for (int i = 0; i < 3; i++) begin
          transform[144+24*i +: 24] = 24'($signed($urandom_range(0, 20000)) - 10000);
        end
      end
      fx = 16'($urandom);
      fy = 16'($urandom);
      cx = 16'($urandom);
      cy = 16'($urandom);
    end else begin
      yaw = $urandom_range(0, 62831) / 10000.0;
      pitch = frame_mode < 6 ? $urandom_range(0, 1000) / 10000.0 : $urandom_range(2500, 12000) / 10000.0;
      roll = ($urandom_range(0, 4000) - 2000.0) / 10000.0;
      centre[0] = $urandom_range(0, 5120);
      centre[1] = $urandom_range(0, 5120);
      centre[2] = frame_mode < 6 ? $urandom_range(0, 60) : $urandom_range(300, 2500);
      axis[2][0] = $cos(pitch) * $cos(yaw);
      axis[2][1] = $cos(pitch) * $sin(yaw);
      axis[2][2] = -$sin(pitch);
      axis[0][0] = $sin(yaw) * $cos(roll);
      axis[0][1] = -$cos(yaw) * $cos(roll);
      axis[0][2] = $sin(roll);
      axis[1][0] = axis[2][1] * axis[0][2] - axis[2][2] * axis[0][1];
      axis[1][1] = axis[2][2] * axis[0][0] - axis[2][0] * axis[0][2];
      axis[1][2] = axis[2][0] * axis[0][1] - axis[2][1] * axis[0][0];
      for (int i = 0; i < 3; i++) begin
        offset = 0;
        for (int j = 0; j < 3; j++) begin
          transform[16*(3*i+j) +: 16] = q214(axis[i][j]);
          if ($urandom_range(0, 9) == 0) begin
            transform[16*(3*i+j) +: 16] = transform[16*(3*i+j) +: 16] + 16'($urandom_range(0, 6000) - 3000);
          end
          rotation_int[i][j] = longint'($signed(transform[16*(3*i+j) +: 16]));
          offset = offset + rotation_int[i][j] * longint'($rtoi(centre[j]));
        end
        offset = -(offset / 16384) + longint'($urandom_range(0, 200)) - 100;
        transform[144+24*i +: 24] = 24'(offset);
      end
      if ($urandom_range(0, 9) == 0) begin
        transform[144+24*$urandom_range(0, 2) +: 24] = $urandom_range(0, 1) == 1 ? 24'h7fffff : 24'h800000;
      end
      fx = frame_mode < 6 ? 16'($urandom_range(20000, 65535)) : 16'($urandom_range(3000, 14000));
      fy = frame_mode < 6 ? 16'($urandom_range(20000, 65535)) : 16'($urandom_range(3000, 14000));
      cx = 16'($urandom_range(6000, 10400));
      cy = 16'($urandom_range(4000, 8300));
      if ($urandom_range(0, 19) == 0) fx = 16'h0000;
    end
    case ($urandom_range(0, 9))
      0: near = 16'h0000;
      1: near = 16'h0001;
      2: near = 16'($urandom);
      default: near = 16'($urandom_range(0, 400));
    endcase
    margin = $urandom_range(0, 9) == 0 ? 16'($urandom) : 16'($urandom_range(0, 500));
    clear_step = pick_step();
    drift_step = pick_step();
    clear_limit = $urandom_range(0, 4) == 0 ? 16'($urandom_range(0, 3000)) : 16'($urandom_range(20000, 65535));

    whole = $urandom_range(0, 9) == 0;
    case ($urandom_range(0, 5))
      0: dx = 0;
      1: dx = $urandom_range(0, 280) - 140;
      default: dx = $urandom_range(0, 20) - 10;
    endcase
    case ($urandom_range(0, 5))
      0: dy = 0;
      1: dy = $urandom_range(0, 280) - 140;
      default: dy = $urandom_range(0, 20) - 10;
    endcase
    if (dx >= 128 || dx <= -128 || dy >= 128 || dy <= -128) begin
      whole = 1'b1;
    end
  endtask

  // scroll clear as the specification states it
  function automatic bit entered(int lc, int r);
    if (whole) return 1'b1;
    if (dx > 0 && lc >= 128 - dx) return 1'b1;
    if (dx < 0 && lc < -dx) return 1'b1;
    if (dy > 0 && r >= 128 - dy) return 1'b1;
    if (dy < 0 && r < -dy) return 1'b1;
    return 1'b0;
  endfunction

  // control broadcast fields as the top sends them
  function automatic void clear_fields(int r, output logic row_flag, output logic [6:0] low, output logic [7:0] high);
    row_flag = whole || (dy > 0 && r >= 128 - dy) || (dy < 0 && r < -dy);
    if (whole) begin
      low = 7'd0;
      high = 8'd128;
    end else if (dx > 0) begin
      low = 7'(128 - dx);
      high = 8'd128;
    end else if (dx < 0) begin
      low = 7'd0;
      high = 8'(-dx);
    end else begin
      low = 7'($urandom);
      high = 8'(low);
    end
  endfunction

  // expectations by clock edge
  logic [11:0] expected_pixel [int];
  logic [31:0] expected_cell [int];
  logic [15:0] scheduled_depth [int];
  logic [15:0] image [3072];
  int edge_count;
  bit checking;
  int errors;
  int cells_checked;
  int requests_checked;

  initial begin
    edge_count = 0;
    checking = 1'b0;
    errors = 0;
    cells_checked = 0;
    requests_checked = 0;
    depth = 16'($urandom);
    for (int i = 0; i < CATEGORIES; i++) begin
      coverage[i] = 0;
    end
  end

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    #1;
    if (checking) begin
      if (request_valid !== expected_pixel.exists(edge_count)) begin
        errors++;
        if (errors <= 10) $display("edge %0d: request_valid %b, expected %b", edge_count, request_valid, expected_pixel.exists(edge_count));
      end else if (request_valid) begin
        requests_checked++;
        if (request_pixel !== expected_pixel[edge_count]) begin
          errors++;
          if (errors <= 10) $display("edge %0d: request_pixel %0d, expected %0d", edge_count, request_pixel, expected_pixel[edge_count]);
        end
      end
      if (writeback_valid !== expected_cell.exists(edge_count)) begin
        errors++;
        if (errors <= 10) $display("edge %0d: writeback_valid %b, expected %b", edge_count, writeback_valid, expected_cell.exists(edge_count));
      end else if (writeback_valid) begin
        cells_checked++;
        if (writeback_cell !== expected_cell[edge_count]) begin
          errors++;
          if (errors <= 10) $display("edge %0d: writeback_cell %h, expected %h", edge_count, writeback_cell, expected_cell[edge_count]);
        end
      end
    end
    expected_pixel.delete(edge_count);
    expected_cell.delete(edge_count);

    // depth lookup, five edges from request register to depth input
    if (request_valid === 1'b1) begin
      scheduled_depth[edge_count+5] = image[request_pixel];
    end
    if (scheduled_depth.exists(edge_count)) begin
      depth = scheduled_depth[edge_count];
      scheduled_depth.delete(edge_count);
    end else begin
      depth = 16'($urandom);
    end
  end

  task automatic idle_inputs();
    cell_valid = 1'b0;
    map_cell = $urandom;
    measurement = $urandom;
    row = 8'($urandom);
    col = 4'($urandom);
    clear_row = 1'($urandom);
    clear_lo = 7'($urandom);
    clear_hi = 8'($urandom);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      idle_inputs();
    end
  endtask

  // one frame: cells, their reference outcomes, an image matched to them, then traffic
  logic [31:0] frame_cell [];
  logic [31:0] frame_measurement [];
  logic [7:0] frame_row [];
  logic [3:0] frame_col [];
  outcome_t frame_outcome [];

  task automatic run_frame(int count, bit reset_inside);
    int lc;
    int chosen;
    longint value;
    outcome_t outcome;
    logic row_flag;
    logic [6:0] low;
    logic [7:0] high;
    bit wide;

    configure_frame();
    wide = frame_mode < 3 || $urandom_range(0, 9) == 0;
    frame_cell = new[count];
    frame_measurement = new[count];
    frame_row = new[count];
    frame_col = new[count];
    frame_outcome = new[count];
    for (int n = 0; n < count; n++) begin
      logic [15:0] height;
      logic [15:0] measured;
      logic [15:0] variance;
      logic [15:0] measured_variance;
      height = $urandom_range(0, 6) == 0 ? NO_DATA : pick_height(wide);
      variance = height == NO_DATA && $urandom_range(0, 3) != 0 ? 16'h0000 : pick_variance();
      case ($urandom_range(0, 9))
        0, 1: measured = NO_DATA;
        2: measured = height + 16'($urandom_range(0, 20) - 10);
        default: measured = pick_height(wide);
      endcase
      measured_variance = pick_variance();
      if ($urandom_range(0, 19) == 0) begin
        variance = 16'h0000;
        measured_variance = 16'h0000;
      end
      frame_cell[n] = {variance, height};
      frame_measurement[n] = {measured_variance, measured};
      frame_row[n] = 8'($urandom_range(0, 127));
      frame_col[n] = 4'($urandom);
      lc = (16 * tile_index + frame_col[n] - origin_col) & 127;
      frame_outcome[n] = reference(frame_cell[n], frame_measurement[n], lc, frame_row[n], entered(lc, frame_row[n]), 1'b1);
      if (entered(lc, frame_row[n])) begin
        coverage[whole ? 5 : 4]++;
      end
    end

    // image: random, then pixels set near the distance of a cell that looks at them
    for (int i = 0; i < 3072; i++) begin
      image[i] = $urandom_range(0, 6) == 0 ? 16'h0000 : 16'($urandom);
    end
    if ($urandom_range(0, 4) != 0) begin
      for (int n = 0; n < count; n++) begin
        if (frame_outcome[n].request && $urandom_range(0, 2) == 0) begin
          value = frame_outcome[n].axial;
          case ($urandom_range(0, 8))
            0: value = value + margin + 1;
            1: value = value + margin;
            2: value = value - margin - 1;
            3: value = value - margin;
            4: value = value + $urandom_range(0, 2 * margin) - margin;
            5: value = 0;
            6: value = value + margin + $urandom_range(1, 3000);
            7: value = value - margin - $urandom_range(1, 3000);
            default: value = $urandom_range(0, 65535);
          endcase
          if (value < 0) value = 0;
          if (value > 65535) value = 65535;
          image[frame_outcome[n].pixel] = 16'(value);
        end
      end
    end

    // sometimes a clear limit met exactly by one cell that a ray passes
    if ($urandom_range(0, 2) == 0) begin
      chosen = $urandom_range(0, count - 1);
      for (int n = 0; n < count; n++) begin
        outcome = frame_outcome[(chosen + n) % count];
        if (outcome.request && image[outcome.pixel] != 0 && outcome.axial + longint'(margin) < longint'(image[outcome.pixel])) begin
          value = longint'(outcome.fused[31:16]) + longint'(clear_step);
          clear_limit = value > 65535 ? 16'hffff : 16'(value);
          break;
        end
      end
    end

    // traffic
    for (int n = 0; n < count; n++) begin
      while ($urandom_range(0, 9) == 0) begin
        @(negedge clk);
        idle_inputs();
      end
      if (reset_inside && n == count / 2) begin
        @(negedge clk);
        idle_inputs();
        rst_n = 1'b0;
        for (int key = edge_count + 1; key <= edge_count + PASS_ONE_DEPTH; key++) begin
          expected_cell.delete(key);
          expected_pixel.delete(key);
        end
        idle(3);
        @(negedge clk);
        rst_n = 1'b1;
        idle_inputs();
      end
      @(negedge clk);
      cell_valid = 1'b1;
      map_cell = frame_cell[n];
      measurement = frame_measurement[n];
      row = frame_row[n];
      col = frame_col[n];
      clear_fields(frame_row[n], row_flag, low, high);
      clear_row = row_flag;
      clear_lo = low;
      clear_hi = high;
      if (frame_outcome[n].request) begin
        expected_pixel[edge_count+REQUEST_DELAY] = frame_outcome[n].pixel;
      end
      expected_cell[edge_count+PASS_ONE_DEPTH] = visible(frame_outcome[n], longint'(image[frame_outcome[n].pixel]), 1'b1);
    end
    idle(PASS_ONE_DEPTH + 4);
  endtask

  int total_cells;

  initial begin
    int missing;
    rst_n = 1'b0;
    idle_inputs();
    configure_frame();
    idle(6);
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    total_cells = 0;
    for (int frame = 0; total_cells < 210000; frame++) begin
      int count;
      count = $urandom_range(0, 3) == 0 ? $urandom_range(1, 300) : 2048;
      run_frame(count, frame == 5);
      total_cells = total_cells + count;
    end
    missing = 0;
    for (int i = 0; i < CATEGORIES; i++) begin
      $display("  %-26s %0d", category_name[i], coverage[i]);
      if (coverage[i] == 0) missing++;
    end
    if (errors == 0 && missing == 0 && cells_checked >= 200000) begin
      $display("PASS pass one: %0d cells and %0d requests checked, %0d driven", cells_checked, requests_checked, total_cells);
    end else begin
      $display("FAIL pass one: %0d mismatches, %0d categories never hit, %0d cells checked", errors, missing, cells_checked);
    end
    $finish;
  end

endmodule
