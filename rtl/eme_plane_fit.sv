module eme_plane_fit
  import eme_pkg::*;
#(
  parameter int CONF_W = 15
) (
  input logic clk,
  input logic rst_n,
  input logic centre_valid,
  input logic [WINDOW-1:0] col_ok,
  input logic [WINDOW-1:0][WINDOW-1:0] window_valid,
  input logic [WINDOW-1:0][WINDOW-1:0][15:0] window_key,
  input logic [WINDOW-1:0][15:0] column_minimum,
  input logic [WINDOW-1:0][15:0] column_maximum,
  input logic [WINDOW-1:0][CONF_W-1:0] column_conf,
  output logic layer_valid,
  output logic [31:0] layer
);

  // Bounds over every valid mask and relative heights 0 to 1023, coordinates -HALF to HALF.
  // P = sum e u with sum u = 0 and sum u² = n A, so |P| <= 1023 n sqrt(A) / 2; gx and gy
  // follow likewise from sum g² = n C D. R is at most k (n - k) 1023², and R D - E = n D times
  // the residual sum of squares lies in 0 to R D, so E and R D are formed modulo 2^X_W.
  function automatic longint root_ceil(input longint value);
    longint root;
    root = 0;
    while (root * root < value) begin
      root++;
    end
    return root;
  endfunction

  localparam longint EDGE = WINDOW;
  localparam longint SIDE = HALF;
  localparam longint CELLS = EDGE * EDGE;
  localparam longint HEIGHT = 1023;
  localparam longint FIRST = EDGE * (SIDE * (SIDE + 1) / 2);
  localparam longint SECOND = EDGE * (SIDE * (SIDE + 1) * (2 * SIDE + 1) / 3);
  localparam longint CROSS = 2 * (SIDE * (SIDE + 1) / 2) * (SIDE * (SIDE + 1) / 2);
  localparam longint A_LIMIT = CELLS * SECOND;
  localparam longint D_LIMIT = A_LIMIT * A_LIMIT;
  localparam longint SE_LIMIT = CELLS * HEIGHT;
  localparam longint SXE_LIMIT = FIRST * HEIGHT;
  localparam longint SEE_LIMIT = CELLS * HEIGHT * HEIGHT;
  localparam longint P_LIMIT = (HEIGHT * CELLS * root_ceil(A_LIMIT) + 1) / 2;
  localparam longint R_LIMIT = (CELLS / 2) * ((CELLS + 1) / 2) * HEIGHT * HEIGHT;
  localparam longint G_LIMIT = (HEIGHT * CELLS * A_LIMIT * root_ceil(A_LIMIT) + 1) / 2;
  localparam longint RD_LIMIT = R_LIMIT * D_LIMIT;
  localparam longint NND_LIMIT = CELLS * CELLS * D_LIMIT;
  localparam longint SLOPE_LIMIT = 8 * G_LIMIT + 5 * D_LIMIT / 2;

  // signed widths
  localparam int N_W = $clog2(CELLS + 1) + 1;
  localparam int FIRST_W = $clog2(FIRST + 1) + 1;
  localparam int SECOND_W = $clog2(SECOND + 1) + 1;
  localparam int CROSS_W = $clog2(CROSS + 1) + 1;
  localparam int A_W = $clog2(A_LIMIT + 1) + 1;
  localparam int D_W = $clog2(D_LIMIT + 1) + 1;
  localparam int SE_W = $clog2(SE_LIMIT + 1) + 1;
  localparam int SXE_W = $clog2(SXE_LIMIT + 1) + 1;
  localparam int SEE_W = $clog2(SEE_LIMIT + 1) + 1;
  localparam int P_W = $clog2(P_LIMIT + 1) + 1;
  localparam int R_W = $clog2(R_LIMIT + 1) + 1;
  localparam int G_W = $clog2(G_LIMIT + 1) + 1;
  localparam int X_W = $clog2(RD_LIMIT + 1);
  localparam int NN_W = $clog2(CELLS * CELLS + 1) + 1;
  localparam int NND_W = $clog2(NND_LIMIT + 1) + 1;

  // unsigned widths
  localparam int COLUMN_E_W = $clog2(WINDOW * 1023 + 1);
  localparam int PAIR_W = $clog2(2 * 1023 * 1023 + 1);
  localparam int QUAD_W = $clog2(8 * 1023 * 1023 + 1);
  localparam int CONF_SUM_W = $clog2(CELLS * 4096 + 1);
  localparam int SLOPE_NUMERATOR_W = $clog2(SLOPE_LIMIT + 1);
  localparam int SLOPE_DENOMINATOR_W = $clog2(5 * D_LIMIT + 1);
  localparam int ROUGH_NUMERATOR_W = X_W;
  localparam int ROUGH_DENOMINATOR_W = $clog2(NND_LIMIT + 1);

  localparam int PAIRS = (WINDOW * WINDOW + 1) / 2;
  localparam int QUADS = (PAIRS + 3) / 4;
  localparam int KW = (2 * 255 * 256 + WINDOW * WINDOW) / (2 * WINDOW * WINDOW);

  // stage 1: extremes, masks and column counts
  logic [WINDOW-1:0][15:0] masked_minimum;
  logic [WINDOW-1:0][15:0] masked_maximum;
  logic [15:0] window_minimum;
  logic [15:0] window_maximum;

  for (genvar x = 0; x < WINDOW; x++) begin : gen_mask
    assign masked_minimum[x] = col_ok[x] ? column_minimum[x] : 16'hffff;
    assign masked_maximum[x] = col_ok[x] ? column_maximum[x] : 16'h0000;
  end

  eme_window_extremum #(.COUNT(WINDOW), .WIDTH(16), .MAXIMUM(0)) minimum_tree (
    .values(masked_minimum),
    .result(window_minimum)
  );

  eme_window_extremum #(.COUNT(WINDOW), .WIDTH(16), .MAXIMUM(1)) maximum_tree (
    .values(masked_maximum),
    .result(window_maximum)
  );

  logic [CONF_SUM_W-1:0] conf_sum;
  logic [WINDOW-1:0][N_W-1:0] count;
  logic signed [WINDOW-1:0][FIRST_W-1:0] row_sum;
  logic [WINDOW-1:0][SECOND_W-1:0] row_square_sum;

  always_comb begin
    conf_sum = '0;
    for (int x = 0; x < WINDOW; x++) begin
      if (col_ok[x]) begin
        conf_sum = conf_sum + CONF_SUM_W'(column_conf[x]);
      end
    end
  end

  always_comb begin
    for (int x = 0; x < WINDOW; x++) begin
      count[x] = '0;
      row_sum[x] = '0;
      row_square_sum[x] = '0;
      for (int y = 0; y < WINDOW; y++) begin
        if (window_valid[x][y]) begin
          count[x] = count[x] + N_W'(1);
          row_sum[x] = row_sum[x] + FIRST_W'(y - HALF);
          row_square_sum[x] = row_square_sum[x] + SECOND_W'((y - HALF) * (y - HALF));
        end
      end
    end
  end

  logic [15:0] minimum_1;
  logic [15:0] maximum_1;
  logic [WINDOW-1:0][WINDOW-1:0] valid_1;
  logic [WINDOW-1:0][WINDOW-1:0][15:0] key_1;
  logic [CONF_SUM_W-1:0] conf_sum_1;
  logic [WINDOW-1:0][N_W-1:0] count_1;
  logic [WINDOW-1:0][FIRST_W-1:0] row_sum_1;
  logic [WINDOW-1:0][SECOND_W-1:0] row_square_sum_1;

  always_ff @(posedge clk) begin
    minimum_1 <= window_minimum;
    maximum_1 <= window_maximum;
    key_1 <= window_key;
    conf_sum_1 <= conf_sum;
    for (int x = 0; x < WINDOW; x++) begin
      valid_1[x] <= window_valid[x] & {WINDOW{col_ok[x]}};
      count_1[x] <= col_ok[x] ? count[x] : '0;
      row_sum_1[x] <= col_ok[x] ? row_sum[x] : '0;
      row_square_sum_1[x] <= col_ok[x] ? row_square_sum[x] : '0;
    end
  end

  // stage 2: relative heights, mask moments, step height, confidence product
  logic [WINDOW-1:0][WINDOW-1:0][9:0] height;
  logic [16:0] spread;
  logic [N_W-1:0] n;
  logic signed [FIRST_W-1:0] sum_x;
  logic signed [FIRST_W-1:0] sum_y;
  logic [SECOND_W-1:0] sum_xx;
  logic [SECOND_W-1:0] sum_yy;
  logic signed [CROSS_W-1:0] sum_xy;

  always_comb begin
    for (int x = 0; x < WINDOW; x++) begin
      for (int y = 0; y < WINDOW; y++) begin
        logic [15:0] difference;
        difference = key_1[x][y] - minimum_1;
        if (!valid_1[x][y]) begin
          height[x][y] = '0;
        end else if (difference > 16'd1023) begin
          height[x][y] = 10'd1023;
        end else begin
          height[x][y] = difference[9:0];
        end
      end
    end
  end

  always_comb begin
    n = '0;
    sum_x = '0;
    sum_y = '0;
    sum_xx = '0;
    sum_yy = '0;
    sum_xy = '0;
    for (int x = 0; x < WINDOW; x++) begin
      n = n + count_1[x];
      sum_x = sum_x + FIRST_W'($signed(count_1[x]) * (x - HALF));
      sum_xx = sum_xx + SECOND_W'(count_1[x] * (x - HALF) * (x - HALF));
      sum_y = sum_y + $signed(row_sum_1[x]);
      sum_yy = sum_yy + row_square_sum_1[x];
      sum_xy = sum_xy + CROSS_W'($signed(row_sum_1[x]) * (x - HALF));
    end
  end

  // zero maximum means no valid cell, because a valid key is never 0
  assign spread = 17'(maximum_1 - minimum_1) + 17'd1;

  logic [WINDOW-1:0][WINDOW-1:0][9:0] height_2;
  logic [N_W-1:0] n_2;
  logic signed [FIRST_W-1:0] sum_x_2;
  logic signed [FIRST_W-1:0] sum_y_2;
  logic [SECOND_W-1:0] sum_xx_2;
  logic [SECOND_W-1:0] sum_yy_2;
  logic signed [CROSS_W-1:0] sum_xy_2;
  logic [7:0] step_2;
  logic [8:0] conf_scaled_2;

  always_ff @(posedge clk) begin
    height_2 <= height;
    n_2 <= n;
    sum_x_2 <= sum_x;
    sum_y_2 <= sum_y;
    sum_xx_2 <= sum_xx;
    sum_yy_2 <= sum_yy;
    sum_xy_2 <= sum_xy;
    if (maximum_1 == 16'd0) begin
      step_2 <= '0;
    end else if (spread[16:9] != 8'd0) begin
      step_2 <= 8'd255;
    end else begin
      step_2 <= spread[8:1];
    end
    conf_scaled_2 <= 9'((29'(KW) * 29'(conf_sum_1) + 29'(1 << 19)) >> 20);
  end

  // stage 3: squares in pairs, column and row sums, mask moments A B C and n squared
  logic [WINDOW*WINDOW-1:0][9:0] height_list;
  logic [PAIRS-1:0][PAIR_W-1:0] pair;
  logic [WINDOW-1:0][COLUMN_E_W-1:0] column_e;
  logic [WINDOW-1:0][COLUMN_E_W-1:0] row_e;

  assign height_list = height_2;

  // squares from their distinct partial products, about half those of a multiplier
  function automatic logic [PAIR_W-1:0] square(input logic [9:0] value);
    logic [PAIR_W-1:0] sum;
    sum = '0;
    for (int i = 0; i < 10; i++) begin
      sum = sum + (PAIR_W'(value[i]) << (2 * i));
      for (int j = i + 1; j < 10; j++) begin
        sum = sum + (PAIR_W'(value[i] & value[j]) << (i + j + 1));
      end
    end
    return sum;
  endfunction

  always_comb begin
    for (int i = 0; i < PAIRS; i++) begin
      pair[i] = square(height_list[2*i]);
      if (2 * i + 1 < WINDOW * WINDOW) begin
        pair[i] = pair[i] + square(height_list[2*i+1]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      column_e[i] = '0;
      row_e[i] = '0;
      for (int j = 0; j < WINDOW; j++) begin
        column_e[i] = column_e[i] + COLUMN_E_W'(height_2[i][j]);
        row_e[i] = row_e[i] + COLUMN_E_W'(height_2[j][i]);
      end
    end
  end

  logic [PAIRS-1:0][PAIR_W-1:0] pair_3;
  logic [WINDOW-1:0][COLUMN_E_W-1:0] column_e_3;
  logic [WINDOW-1:0][COLUMN_E_W-1:0] row_e_3;
  logic [7:0] conf_3;

  always_ff @(posedge clk) begin
    pair_3 <= pair;
    column_e_3 <= column_e;
    row_e_3 <= row_e;
    conf_3 <= conf_scaled_2[8] ? 8'd255 : conf_scaled_2[7:0];
  end

  localparam int MOMENT_W = N_W > FIRST_W ? N_W : FIRST_W;
  localparam int MOMENT_CAND_W = SECOND_W + 1 > CROSS_W ? SECOND_W + 1 : CROSS_W;

  logic signed [A_W-1:0] a_3;
  logic signed [A_W-1:0] b_3;
  logic signed [A_W-1:0] c_3;
  logic signed [NN_W-1:0] nn_3;

  eme_plane_fit_product #(
    .MULTIPLIER_W(MOMENT_W), .MULTIPLICAND_W(MOMENT_CAND_W), .CHUNKS(1), .RESULT_W(A_W), .SUBTRACT(1'b1)
  ) a_product (
    .clk(clk),
    .first_multiplier(MOMENT_W'(n_2)), .first_multiplicand(MOMENT_CAND_W'(sum_xx_2)),
    .second_multiplier(MOMENT_W'(sum_x_2)), .second_multiplicand(MOMENT_CAND_W'(sum_x_2)),
    .result(a_3)
  );

  eme_plane_fit_product #(
    .MULTIPLIER_W(MOMENT_W), .MULTIPLICAND_W(MOMENT_CAND_W), .CHUNKS(1), .RESULT_W(A_W), .SUBTRACT(1'b1)
  ) b_product (
    .clk(clk),
    .first_multiplier(MOMENT_W'(n_2)), .first_multiplicand(MOMENT_CAND_W'(sum_xy_2)),
    .second_multiplier(MOMENT_W'(sum_x_2)), .second_multiplicand(MOMENT_CAND_W'(sum_y_2)),
    .result(b_3)
  );

  eme_plane_fit_product #(
    .MULTIPLIER_W(MOMENT_W), .MULTIPLICAND_W(MOMENT_CAND_W), .CHUNKS(1), .RESULT_W(A_W), .SUBTRACT(1'b1)
  ) c_product (
    .clk(clk),
    .first_multiplier(MOMENT_W'(n_2)), .first_multiplicand(MOMENT_CAND_W'(sum_yy_2)),
    .second_multiplier(MOMENT_W'(sum_y_2)), .second_multiplicand(MOMENT_CAND_W'(sum_y_2)),
    .result(c_3)
  );

  eme_plane_fit_product #(
    .MULTIPLIER_W(N_W), .MULTIPLICAND_W(N_W), .CHUNKS(1), .RESULT_W(NN_W), .SUBTRACT(1'b0)
  ) nn_product (
    .clk(clk),
    .first_multiplier(n_2), .first_multiplicand(n_2),
    .second_multiplier('0), .second_multiplicand('0),
    .result(nn_3)
  );

  logic [N_W-1:0] n_4;
  logic signed [FIRST_W-1:0] sum_x_4;
  logic signed [FIRST_W-1:0] sum_y_4;

  eme_pass_two_delay #(.WIDTH(N_W + 2 * FIRST_W), .DEPTH(2)) moment_delay (
    .clk(clk),
    .in({n_2, sum_x_2, sum_y_2}),
    .out({n_4, sum_x_4, sum_y_4})
  );

  // stage 4: sums of e, x e and y e; quarter sums of e squared; D begins
  logic [SE_W-1:0] sum_e;
  logic signed [SXE_W-1:0] sum_xe;
  logic signed [SXE_W-1:0] sum_ye;
  logic [QUADS-1:0][QUAD_W-1:0] quad;

  always_comb begin
    sum_e = '0;
    sum_xe = '0;
    sum_ye = '0;
    for (int i = 0; i < WINDOW; i++) begin
      sum_e = sum_e + SE_W'(column_e_3[i]);
      sum_xe = sum_xe + SXE_W'($signed({1'b0, column_e_3[i]}) * (i - HALF));
      sum_ye = sum_ye + SXE_W'($signed({1'b0, row_e_3[i]}) * (i - HALF));
    end
    for (int j = 0; j < QUADS; j++) begin
      quad[j] = '0;
      for (int i = 4 * j; i < 4 * j + 4; i++) begin
        if (i < PAIRS) begin
          quad[j] = quad[j] + QUAD_W'(pair_3[i]);
        end
      end
    end
  end

  logic [SE_W-1:0] sum_e_4;
  logic signed [SXE_W-1:0] sum_xe_4;
  logic signed [SXE_W-1:0] sum_ye_4;
  logic [QUADS-1:0][QUAD_W-1:0] quad_4;

  always_ff @(posedge clk) begin
    sum_e_4 <= sum_e;
    sum_xe_4 <= sum_xe;
    sum_ye_4 <= sum_ye;
    quad_4 <= quad;
  end

  logic signed [D_W-1:0] d_5;

  eme_plane_fit_product #(
    .MULTIPLIER_W(A_W), .MULTIPLICAND_W(A_W), .CHUNKS(2), .RESULT_W(D_W), .SUBTRACT(1'b1)
  ) d_product (
    .clk(clk),
    .first_multiplier(a_3), .first_multiplicand(c_3),
    .second_multiplier(b_3), .second_multiplicand(b_3),
    .result(d_5)
  );

  // stage 5: sum of e squared, P and Q
  logic [SEE_W-1:0] sum_ee;

  always_comb begin
    sum_ee = '0;
    for (int j = 0; j < QUADS; j++) begin
      sum_ee = sum_ee + SEE_W'(quad_4[j]);
    end
  end

  logic signed [SEE_W-1:0] sum_ee_5;
  logic signed [SE_W-1:0] sum_e_5;
  logic signed [P_W-1:0] p_5;
  logic signed [P_W-1:0] q_5;

  always_ff @(posedge clk) begin
    sum_ee_5 <= sum_ee;
    sum_e_5 <= sum_e_4;
  end

  localparam int PQ_W = N_W > FIRST_W ? N_W : FIRST_W;
  localparam int PQ_CAND_W = SE_W > SXE_W ? SE_W : SXE_W;

  eme_plane_fit_product #(
    .MULTIPLIER_W(PQ_W), .MULTIPLICAND_W(PQ_CAND_W), .CHUNKS(1), .RESULT_W(P_W), .SUBTRACT(1'b1)
  ) p_product (
    .clk(clk),
    .first_multiplier(PQ_W'(n_4)), .first_multiplicand(PQ_CAND_W'(sum_xe_4)),
    .second_multiplier(PQ_W'(sum_x_4)), .second_multiplicand(PQ_CAND_W'(sum_e_4)),
    .result(p_5)
  );

  eme_plane_fit_product #(
    .MULTIPLIER_W(PQ_W), .MULTIPLICAND_W(PQ_CAND_W), .CHUNKS(1), .RESULT_W(P_W), .SUBTRACT(1'b1)
  ) q_product (
    .clk(clk),
    .first_multiplier(PQ_W'(n_4)), .first_multiplicand(PQ_CAND_W'(sum_ye_4)),
    .second_multiplier(PQ_W'(sum_y_4)), .second_multiplicand(PQ_CAND_W'(sum_e_4)),
    .result(q_5)
  );

  // stages 6 and 7: R, gx, gy and n squared D
  logic [N_W-1:0] n_5;
  logic signed [A_W-1:0] a_5;
  logic signed [A_W-1:0] b_5;
  logic signed [A_W-1:0] c_5;
  logic signed [NN_W-1:0] nn_5;

  eme_pass_two_delay #(.WIDTH(N_W), .DEPTH(1)) n_delay (
    .clk(clk),
    .in(n_4),
    .out(n_5)
  );

  eme_pass_two_delay #(.WIDTH(3 * A_W + NN_W), .DEPTH(2)) moment_fit_delay (
    .clk(clk),
    .in({a_3, b_3, c_3, nn_3}),
    .out({a_5, b_5, c_5, nn_5})
  );

  localparam int R_CAND_W = SEE_W > SE_W ? SEE_W : SE_W;

  logic signed [R_W-1:0] r_7;
  logic signed [G_W-1:0] gx_7;
  logic signed [G_W-1:0] gy_7;
  logic signed [NND_W-1:0] nnd_7;

  eme_plane_fit_product #(
    .MULTIPLIER_W(SE_W), .MULTIPLICAND_W(R_CAND_W), .CHUNKS(2), .RESULT_W(R_W), .SUBTRACT(1'b1)
  ) r_product (
    .clk(clk),
    .first_multiplier(SE_W'(n_5)), .first_multiplicand(R_CAND_W'(sum_ee_5)),
    .second_multiplier(sum_e_5), .second_multiplicand(R_CAND_W'(sum_e_5)),
    .result(r_7)
  );

  eme_plane_fit_product #(
    .MULTIPLIER_W(A_W), .MULTIPLICAND_W(P_W), .CHUNKS(2), .RESULT_W(G_W), .SUBTRACT(1'b1)
  ) gx_product (
    .clk(clk),
    .first_multiplier(c_5), .first_multiplicand(p_5),
    .second_multiplier(b_5), .second_multiplicand(q_5),
    .result(gx_7)
  );

  eme_plane_fit_product #(
    .MULTIPLIER_W(A_W), .MULTIPLICAND_W(P_W), .CHUNKS(2), .RESULT_W(G_W), .SUBTRACT(1'b1)
  ) gy_product (
    .clk(clk),
    .first_multiplier(a_5), .first_multiplicand(q_5),
    .second_multiplier(b_5), .second_multiplicand(p_5),
    .result(gy_7)
  );

  eme_plane_fit_product #(
    .MULTIPLIER_W(NN_W), .MULTIPLICAND_W(D_W), .CHUNKS(2), .RESULT_W(NND_W), .SUBTRACT(1'b0)
  ) nnd_product (
    .clk(clk),
    .first_multiplier(nn_5), .first_multiplicand(d_5),
    .second_multiplier('0), .second_multiplicand('0),
    .result(nnd_7)
  );

  // n < 3 always gives D = 0, so D = 0 alone switches slope and roughness off
  logic flat_6;

  always_ff @(posedge clk) begin
    flat_6 <= d_5 == '0;
  end

  logic flat_7;
  logic signed [D_W-1:0] d_7;
  logic signed [P_W-1:0] p_7;
  logic signed [P_W-1:0] q_7;

  eme_pass_two_delay #(.WIDTH(1), .DEPTH(1)) flat_delay (
    .clk(clk),
    .in(flat_6),
    .out(flat_7)
  );

  eme_pass_two_delay #(.WIDTH(D_W + 2 * P_W), .DEPTH(2)) plane_delay (
    .clk(clk),
    .in({d_5, p_5, q_5}),
    .out({d_7, p_7, q_7})
  );

  // stage 8: slope numerators 8 |g| + floor(5 D / 2) over 5 D
  logic [SLOPE_NUMERATOR_W-1:0] slope_x_numerator_8;
  logic [SLOPE_NUMERATOR_W-1:0] slope_y_numerator_8;
  logic [SLOPE_DENOMINATOR_W-1:0] slope_denominator_8;
  logic [SLOPE_DENOMINATOR_W-1:0] slope_denominator;

  assign slope_denominator = SLOPE_DENOMINATOR_W'(d_7) * SLOPE_DENOMINATOR_W'(5);

  function automatic logic [SLOPE_NUMERATOR_W-1:0] slope_numerator(
    input logic signed [G_W-1:0] gradient,
    input logic [SLOPE_DENOMINATOR_W-1:0] denominator
  );
    logic [G_W-1:0] magnitude;
    magnitude = gradient[G_W-1] ? G_W'(-gradient) : G_W'(gradient);
    return (SLOPE_NUMERATOR_W'(magnitude) << 3) + SLOPE_NUMERATOR_W'(denominator >> 1);
  endfunction

  always_ff @(posedge clk) begin
    slope_x_numerator_8 <= flat_7 ? '0 : slope_numerator(gx_7, slope_denominator);
    slope_y_numerator_8 <= flat_7 ? '0 : slope_numerator(gy_7, slope_denominator);
    slope_denominator_8 <= slope_denominator | SLOPE_DENOMINATOR_W'(flat_7);
  end

  // stages 8 to 10: E = P gx + Q gy and R D
  logic signed [X_W-1:0] e_10;
  logic signed [X_W-1:0] rd_10;

  eme_plane_fit_product #(
    .MULTIPLIER_W(P_W), .MULTIPLICAND_W(G_W), .CHUNKS(4), .RESULT_W(X_W), .SUBTRACT(1'b0)
  ) e_product (
    .clk(clk),
    .first_multiplier(p_7), .first_multiplicand(gx_7),
    .second_multiplier(q_7), .second_multiplicand(gy_7),
    .result(e_10)
  );

  eme_plane_fit_product #(
    .MULTIPLIER_W(D_W), .MULTIPLICAND_W(R_W), .CHUNKS(4), .RESULT_W(X_W), .SUBTRACT(1'b0)
  ) rd_product (
    .clk(clk),
    .first_multiplier(d_7), .first_multiplicand(r_7),
    .second_multiplier('0), .second_multiplicand('0),
    .result(rd_10)
  );

  logic flat_10;
  logic signed [NND_W-1:0] nnd_10;

  eme_pass_two_delay #(.WIDTH(1 + NND_W), .DEPTH(3)) rough_delay (
    .clk(clk),
    .in({flat_7, nnd_7}),
    .out({flat_10, nnd_10})
  );

  // stage 11: roughness numerator R D - E over n squared D, both wrapped to X_W bits
  logic [ROUGH_NUMERATOR_W-1:0] rough_numerator_11;
  logic [ROUGH_DENOMINATOR_W-1:0] rough_denominator_11;

  always_ff @(posedge clk) begin
    rough_numerator_11 <= flat_10 ? '0 : ROUGH_NUMERATOR_W'(rd_10 - e_10);
    rough_denominator_11 <= ROUGH_DENOMINATOR_W'(nnd_10) | ROUGH_DENOMINATOR_W'(flat_10);
  end

  eme_layer_encoder #(
    .SLOPE_NUMERATOR_W(SLOPE_NUMERATOR_W),
    .SLOPE_DENOMINATOR_W(SLOPE_DENOMINATOR_W),
    .ROUGH_NUMERATOR_W(ROUGH_NUMERATOR_W),
    .ROUGH_DENOMINATOR_W(ROUGH_DENOMINATOR_W)
  ) encoder (
    .clk(clk),
    .rst_n(rst_n),
    .centre_valid(centre_valid),
    .step(step_2),
    .conf(conf_3),
    .slope_x_numerator(slope_x_numerator_8),
    .slope_y_numerator(slope_y_numerator_8),
    .slope_denominator(slope_denominator_8),
    .rough_numerator(rough_numerator_11),
    .rough_denominator(rough_denominator_11),
    .layer_valid(layer_valid),
    .layer(layer)
  );

endmodule
