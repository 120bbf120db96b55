module pass_two_tb;
  import eme_pkg::*;

  localparam int FRAMES_DEFAULT = 12;
  localparam int KW = (2 * 255 * 256 + WINDOW * WINDOW) / (2 * WINDOW * WINDOW);

  logic clk;
  logic rst_n;
  logic [2:0] tile_index;
  logic cell_valid;
  logic [31:0] map_cell;
  logic [7:0] row;
  logic [3:0] col;
  logic [6:0] origin_col;
  logic [31:0] west_neighbor_in;
  logic [31:0] east_neighbor_in;
  logic [31:0] west_neighbor_out;
  logic [31:0] east_neighbor_out;
  logic layer_valid;
  logic [31:0] layer;

  eme_pass_two dut (.*);

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // map by logical row and column
  logic [31:0] map [128][128];
  int tile;
  int origin;
  string wrong;

  // coverage of the corner windows
  int windows;
  int empty_windows;
  int sparse_windows;
  int flat_fit_windows;
  int collinear_windows;
  int clamped_windows;
  int high_variance_windows;
  int slope_saturated;
  int rough_saturated;
  int step_saturated;
  int slope_between;
  int rough_between;
  int seam_windows;
  int level_windows;
  int errors;

  function automatic int modulo(int value, int base);
    return ((value % base) + base) % base;
  endfunction

  function automatic longint rdiv(longint numerator, longint denominator);
    return (2 * numerator + denominator) / (2 * denominator);
  endfunction

  function automatic longint rsqrt(longint value);
    longint low;
    longint high;
    low = 0;
    high = 64'd3037000499;
    while (low < high) begin
      longint middle;
      middle = (low + high + 1) / 2;
      if (middle * middle <= value) begin
        low = middle;
      end else begin
        high = middle - 1;
      end
    end
    return value - low * low > low ? low + 1 : low;
  endfunction

  function automatic longint sat255(longint value);
    return value > 255 ? 255 : value;
  endfunction

  // cell that tile j holds at logical row r and strip column c
  function automatic logic [31:0] tile_cell(int j, int r, int c);
    if (r > 127) begin
      return 32'h0000_8000;
    end
    return map[r][modulo(16 * modulo(j, 8) + c - origin, 128)];
  endfunction

  // the specification's pass two for one centre
  function automatic logic [31:0] reference(int centre_row, int c);
    int logical_col;
    longint n;
    longint sx;
    longint sy;
    longint sxx;
    longint sxy;
    longint syy;
    longint se;
    longint sxe;
    longint sye;
    longint see;
    longint weight_sum;
    int zmin;
    int zmax;
    int z [WINDOW*WINDOW];
    int cx [WINDOW*WINDOW];
    int cy [WINDOW*WINDOW];
    int count;
    bit clamped;
    bit high_variance;
    bit seam;
    longint a;
    longint b;
    longint cc;
    longint p;
    longint q;
    longint r;
    longint d;
    longint slope;
    longint rough;
    longint step;
    longint conf;

    logical_col = modulo(16 * tile + c - origin, 128);
    count = 0;
    weight_sum = 0;
    high_variance = 0;
    seam = 0;
    zmin = 32767;
    zmax = -32768;
    for (int y = -HALF; y <= HALF; y++) begin
      for (int x = -HALF; x <= HALF; x++) begin
        int rr;
        int ll;
        logic [31:0] value;
        rr = centre_row + y;
        ll = logical_col + x;
        if (ll < 0 || ll > 127) begin
          seam = 1;
        end
        if (wrong == "seam") begin
          ll = modulo(ll, 128);
        end
        if (rr >= 0 && rr <= 127 && ll >= 0 && ll <= 127) begin
          value = map[rr][ll];
          if (value[15:0] != 16'h8000) begin
            z[count] = int'($signed(value[15:0]));
            cx[count] = x;
            cy[count] = y;
            weight_sum += 4096 - (value[31:16] > 4095 ? 4095 : value[31:16]);
            if (value[31:16] > 4095) begin
              high_variance = 1;
            end
            if (z[count] < zmin) zmin = z[count];
            if (z[count] > zmax) zmax = z[count];
            count++;
          end
        end
      end
    end
    windows++;
    if (seam) seam_windows++;
    if (count == 0) begin
      empty_windows++;
      return 32'd0;
    end
    if (count < 3) sparse_windows++;
    if (high_variance) high_variance_windows++;
    n = count;
    sx = 0;
    sy = 0;
    sxx = 0;
    sxy = 0;
    syy = 0;
    se = 0;
    sxe = 0;
    sye = 0;
    see = 0;
    clamped = 0;
    for (int i = 0; i < count; i++) begin
      longint e;
      e = z[i] - zmin;
      if (wrong == "clamp") begin
        e = e > 1024 ? 1024 : e;
      end else begin
        e = e > 1023 ? 1023 : e;
      end
      if (z[i] - zmin > 1023) clamped = 1;
      sx += cx[i];
      sy += cy[i];
      sxx += cx[i] * cx[i];
      sxy += cx[i] * cy[i];
      syy += cy[i] * cy[i];
      se += e;
      sxe += cx[i] * e;
      sye += cy[i] * e;
      see += e * e;
    end
    if (clamped) clamped_windows++;
    if (zmax == zmin) level_windows++;
    a = n * sxx - sx * sx;
    b = n * sxy - sx * sy;
    cc = n * syy - sy * sy;
    p = n * sxe - sx * se;
    q = n * sye - sy * se;
    r = n * see - se * se;
    d = a * cc - b * b;
    step = sat255(rdiv(zmax - zmin, 2));
    conf = sat255(rdiv(KW * weight_sum, 1 << 20));
    if (n < 3 || d == 0) begin
      if (n >= 3) collinear_windows++;
      slope = 0;
      rough = 0;
    end else begin
      longint gx;
      longint gy;
      longint fx;
      longint fy;
      longint e_term;
      longint msr;
      flat_fit_windows++;
      gx = cc * p - b * q;
      gy = a * q - b * p;
      fx = sat255(rdiv(8 * (gx < 0 ? -gx : gx), 5 * d));
      fy = sat255(rdiv(8 * (gy < 0 ? -gy : gy), 5 * d));
      slope = sat255(rsqrt(fx * fx + fy * fy));
      e_term = cc * p * p - 2 * b * p * q + a * q * q;
      msr = (r * d - e_term) / (n * n * d);
      rough = sat255(rsqrt(msr));
    end
    if (slope == 255) slope_saturated++;
    if (rough == 255) rough_saturated++;
    if (step == 255) step_saturated++;
    if (slope > 0 && slope < 255) slope_between++;
    if (rough > 0 && rough < 255) rough_between++;
    return {conf[7:0], step[7:0], rough[7:0], slope[7:0]};
  endfunction

  // map contents, in bands of eight rows of different kinds
  function automatic logic [31:0] make_cell(int kind, int r, int l, int base, int slope_x, int slope_y, int line);
    int height;
    int variance;
    variance = $urandom_range(0, 3000);
    case (kind)
      0: begin
        if ($urandom_range(0, 99) < 20) return 32'h0000_8000;
        height = base + $urandom_range(0, 800) - 400;
      end
      1: height = base + slope_x * l / 4 + slope_y * r / 4 + $urandom_range(0, 20);
      2: begin
        if ($urandom_range(0, 99) < 93) return 32'h0000_8000;
        height = base + $urandom_range(0, 4000) - 2000;
      end
      3: return 32'h0000_8000;
      4: begin
        if (modulo(l - line, 11) != 0 && modulo(l - r - line, 13) != 0) return 32'h0000_8000;
        height = base + $urandom_range(0, 600);
      end
      5: height = base;
      6: height = base + slope_x * l * 20 + slope_y * r * 10;
      7: height = $urandom_range(0, 65534) - 32767;
      8: begin
        height = base + $urandom_range(0, 200);
        variance = $urandom_range(0, 65535);
      end
      9: height = base + (modulo(l, 9) < 4 ? 0 : 900) + $urandom_range(0, 30);
      // extremes of the sums: e only 0 or 1023, in a checkerboard or in halves
      10: height = base + (modulo(l + r, 2) == 0 ? 0 : 5000);
      default: height = base + (modulo(l + line, 8) < 4 ? 0 : 5000);
    endcase
    if (height > 32767) height = 32767;
    if (height < -32767) height = -32767;
    return {16'(variance), 16'(height)};
  endfunction

  task automatic fill_map();
    for (int band = 0; band < 16; band++) begin
      int kind;
      int base;
      int slope_x;
      int slope_y;
      int line;
      kind = $urandom_range(0, 11);
      base = $urandom_range(0, 20000) - 10000;
      slope_x = $urandom_range(0, 600) - 300;
      slope_y = $urandom_range(0, 600) - 300;
      line = $urandom_range(0, 10);
      for (int r = 8 * band; r < 8 * band + 8; r++) begin
        for (int l = 0; l < 128; l++) begin
          map[r][l] = make_cell(kind, r, l, base, slope_x, slope_y, line);
        end
      end
    end
  endtask

  // neighbor tiles' exchange registers
  always_ff @(posedge clk) begin
    if (col >= 4'(16 - HALF)) begin
      west_neighbor_in <= tile_cell(tile - 1, row, col);
    end
    if (col < 4'(HALF)) begin
      east_neighbor_in <= tile_cell(tile + 1, row, col);
    end
  end

  // this tile's exchange registers as the specification loads them
  logic [31:0] expected_west_out;
  logic [31:0] expected_east_out;
  logic exchange_known;

  always_ff @(posedge clk) begin
    if (col < 4'(HALF)) begin
      expected_west_out <= {map_cell[31:16], cell_valid ? map_cell[15:0] : 16'h8000};
    end
    if (col >= 4'(16 - HALF)) begin
      expected_east_out <= {map_cell[31:16], cell_valid ? map_cell[15:0] : 16'h8000};
    end
  end

  int layers;
  int frame_windows;
  int resets;

  // a layer after a reset edge and before new data has passed the pipeline is stale
  logic in_reset;

  always_ff @(posedge clk) begin
    in_reset <= !rst_n;
  end

  always @(negedge clk) begin
    if (rst_n && exchange_known) begin
      if (west_neighbor_out !== expected_west_out || east_neighbor_out !== expected_east_out) begin
        if (errors < 10) begin
          $display("exchange mismatch at row %0d col %0d: west %h/%h east %h/%h", row, col,
                   west_neighbor_out, expected_west_out, east_neighbor_out, expected_east_out);
        end
        errors++;
      end
    end
    if (in_reset && layer_valid !== 1'b0) begin
      $display("layer_valid %b in reset", layer_valid);
      errors++;
    end
    if (layer_valid === 1'b1) begin
      logic [31:0] expected;
      if (layers >= 2048) begin
        $display("extra layer after 2048");
        errors++;
      end else begin
        expected = reference(layers / 16, layers % 16);
        if (layer !== expected) begin
          if (errors < 10) begin
            $display("layer mismatch tile %0d origin %0d centre (%0d, %0d): got %h expected %h",
                     tile, origin, layers / 16, layers % 16, layer, expected);
          end
          errors++;
        end
      end
      layers++;
    end else if (layer_valid !== 1'b0) begin
      $display("layer_valid unknown");
      errors++;
    end
  end

  initial begin
    int frames;
    int steps;
    int reset_frame;
    int reset_step;
    if (!$value$plusargs("frames=%d", frames)) frames = FRAMES_DEFAULT;
    if (!$value$plusargs("wrong=%s", wrong)) wrong = "";
    errors = 0;
    resets = 0;
    exchange_known = 0;
    rst_n = 1'b0;
    tile = $urandom_range(0, 7);
    origin = $urandom_range(0, 127);
    tile_index = 3'(tile);
    origin_col = 7'(origin);
    repeat (40) begin
      @(negedge clk);
      cell_valid = 1'($urandom);
      map_cell = $urandom;
      row = 8'($urandom);
      col = 4'($urandom);
    end
    @(negedge clk);
    rst_n = 1'b1;
    for (int frame = 0; frame < frames; frame++) begin
      tile = $urandom_range(0, 7);
      // every other frame puts the seam inside the strip or its halo
      if (frame % 2 == 0) begin
        origin = modulo(16 * tile + $urandom_range(0, 15 + 2 * HALF) - HALF, 128);
      end else begin
        origin = $urandom_range(0, 127);
      end
      fill_map();
      layers = 0;
      steps = 0;
      // every third frame takes a reset in mid-traffic and then starts again from row 0
      reset_frame = frame % 3 == 1;
      reset_step = $urandom_range(16, 16 * (128 + HALF + 1) + 30);
      while (layers < 2048) begin
        int r;
        int c;
        if (reset_frame && steps == reset_step) begin
          rst_n = 1'b0;
          repeat ($urandom_range(1, 40)) begin
            cell_valid = 1'($urandom);
            map_cell = $urandom;
            row = 8'($urandom);
            col = 4'($urandom);
            @(negedge clk);
          end
          rst_n = 1'b1;
          reset_frame = 0;
          resets++;
          layers = 0;
          steps = 0;
        end
        r = steps / 16;
        c = steps % 16;
        tile_index = 3'(tile);
        origin_col = 7'(origin);
        row = 8'(r);
        col = 4'(c);
        cell_valid = r <= 127;
        map_cell = r <= 127 ? tile_cell(tile, r, c) : $urandom;
        @(negedge clk);
        steps++;
        if (steps >= 16) begin
          exchange_known = 1;
        end
        if (steps > 16 * (128 + HALF + 1) + 200) begin
          $display("FAIL: only %0d layers", layers);
          $finish;
        end
      end
      frame_windows = frame_windows + layers;
      if (frame == 0) begin
        $display("frame 0: 2048 layers after %0d steps (%0d flush steps past row %0d)", steps,
                 steps - 16 * (128 + HALF + 1), 128 + HALF);
      end
    end
    // no layer may follow the last one
    repeat (100) @(negedge clk);
    $display("window %0d: %0d windows, empty %0d, 1-2 valid %0d, fitted %0d, collinear %0d, level %0d, clamped %0d, variance>4095 %0d, seam %0d, slope 1-254 %0d, slope 255 %0d, rough 1-254 %0d, rough 255 %0d, step 255 %0d",
             WINDOW, windows, empty_windows, sparse_windows, flat_fit_windows, collinear_windows, level_windows,
             clamped_windows, high_variance_windows, seam_windows, slope_between, slope_saturated, rough_between, rough_saturated, step_saturated);
    if (errors == 0) begin
      $display("PASS pass_two window %0d: %0d frames, %0d resets in mid-traffic", WINDOW, frames, resets);
    end else begin
      $display("FAIL pass_two window %0d: %0d mismatches", WINDOW, errors);
    end
    $finish;
  end

endmodule
