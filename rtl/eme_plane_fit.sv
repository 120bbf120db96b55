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
  localparam int SLOPE_NUMERATOR_W = $clog2(SLOPE_LIMIT + 1);
  localparam int SLOPE_DENOMINATOR_W = $clog2(5 * D_LIMIT + 1);
  localparam int ROUGH_NUMERATOR_W = X_W;
  localparam int ROUGH_DENOMINATOR_W = $clog2(NND_LIMIT + 1);

  localparam int KW = (2 * 255 * 256 + WINDOW * WINDOW) / (2 * WINDOW * WINDOW);
  localparam int KW_W = $clog2(KW + 1) + 1;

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

  logic [WINDOW-1:0][N_W-1:0] count;
  logic signed [WINDOW-1:0][FIRST_W-1:0] row_sum;
  logic [WINDOW-1:0][SECOND_W-1:0] row_square_sum;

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
  logic [WINDOW-1:0][CONF_W:0] conf_1;
  logic [WINDOW-1:0][N_W-1:0] count_1;
  logic [WINDOW-1:0][FIRST_W-1:0] row_sum_1;
  logic [WINDOW-1:0][SECOND_W-1:0] row_square_sum_1;

  always_ff @(posedge clk) begin
    minimum_1 <= window_minimum;
    maximum_1 <= window_maximum;
    key_1 <= window_key;
    for (int x = 0; x < WINDOW; x++) begin
      valid_1[x] <= window_valid[x] & {WINDOW{col_ok[x]}};
      conf_1[x] <= col_ok[x] ? {1'b0, column_conf[x]} : '0;
      count_1[x] <= col_ok[x] ? count[x] : '0;
      row_sum_1[x] <= col_ok[x] ? row_sum[x] : '0;
      row_square_sum_1[x] <= col_ok[x] ? row_square_sum[x] : '0;
    end
  end

  // stages 2 to 6: confidence, KW times the weight sum rounded at bit 20
  logic [WINDOW-1:0][KW_W-1:0] conf_scale;
  logic [28:0] conf_product_5;
  logic [7:0] conf_6;

  assign conf_scale = {WINDOW{KW_W'(KW)}};

  eme_plane_fit_product #(
    .TERMS(WINDOW), .MULTIPLIER_W(KW_W), .MULTIPLICAND_W(CONF_W + 1), .RESULT_W(29),
    .OFFSET(1 << 19), .COMPRESS_STAGES(2), .GROUP(22)
  ) conf_product (
    .clk(clk),
    .multiplier(conf_scale),
    .multiplicand(conf_1),
    .result(conf_product_5)
  );

  always_ff @(posedge clk) begin
    conf_6 <= conf_product_5[28] ? 8'd255 : conf_product_5[27:20];
  end

  // stage 2: relative heights, mask moments, step height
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
  end

  // stage 3: column and row sums of e
  logic [WINDOW-1:0][COLUMN_E_W-1:0] column_e;
  logic [WINDOW-1:0][COLUMN_E_W-1:0] row_e;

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

  logic [WINDOW-1:0][COLUMN_E_W-1:0] column_e_3;
  logic [WINDOW-1:0][COLUMN_E_W-1:0] row_e_3;

  always_ff @(posedge clk) begin
    column_e_3 <= column_e;
    row_e_3 <= row_e;
  end

  // stages 3 to 6: sum of e squared
  logic [WINDOW*WINDOW-1:0][9:0] height_term;
  logic signed [SEE_W-1:0] sum_ee_6;

  for (genvar i = 0; i < WINDOW * WINDOW; i++) begin : gen_height_term
    assign height_term[i] = height_2[i / WINDOW][i % WINDOW];
  end

  eme_plane_fit_product #(
    .TERMS(WINDOW * WINDOW), .MULTIPLIER_W(10), .MULTIPLICAND_W(10), .RESULT_W(SEE_W), .COMPRESS_STAGES(2),
    .SQUARE(1'b1)
  ) ee_product (
    .clk(clk),
    .multiplier(height_term),
    .multiplicand(height_term),
    .result(sum_ee_6)
  );

  // stages 3 to 5: mask moments A B C and n squared
  localparam int MOMENT_W = N_W > FIRST_W ? N_W : FIRST_W;
  localparam int MOMENT_CAND_W = SECOND_W + 1 > CROSS_W ? SECOND_W + 1 : CROSS_W;

  logic signed [A_W-1:0] a_5;
  logic signed [A_W-1:0] b_5;
  logic signed [A_W-1:0] c_5;
  logic signed [NN_W-1:0] nn_5;

  eme_plane_fit_product #(
    .MULTIPLIER_W(MOMENT_W), .MULTIPLICAND_W(MOMENT_CAND_W), .RESULT_W(A_W), .NEGATE(2'b10)
  ) a_product (
    .clk(clk),
    .multiplier({MOMENT_W'(sum_x_2), MOMENT_W'(n_2)}),
    .multiplicand({MOMENT_CAND_W'(sum_x_2), MOMENT_CAND_W'(sum_xx_2)}),
    .result(a_5)
  );

  eme_plane_fit_product #(
    .MULTIPLIER_W(MOMENT_W), .MULTIPLICAND_W(MOMENT_CAND_W), .RESULT_W(A_W), .NEGATE(2'b10)
  ) b_product (
    .clk(clk),
    .multiplier({MOMENT_W'(sum_x_2), MOMENT_W'(n_2)}),
    .multiplicand({MOMENT_CAND_W'(sum_y_2), MOMENT_CAND_W'(sum_xy_2)}),
    .result(b_5)
  );

  eme_plane_fit_product #(
    .MULTIPLIER_W(MOMENT_W), .MULTIPLICAND_W(MOMENT_CAND_W), .RESULT_W(A_W), .NEGATE(2'b10)
  ) c_product (
    .clk(clk),
    .multiplier({MOMENT_W'(sum_y_2), MOMENT_W'(n_2)}),
    .multiplicand({MOMENT_CAND_W'(sum_y_2), MOMENT_CAND_W'(sum_yy_2)}),
    .result(c_5)
  );

  eme_plane_fit_product #(
    .TERMS(1), .MULTIPLIER_W(N_W), .MULTIPLICAND_W(N_W), .RESULT_W(NN_W)
  ) nn_product (
    .clk(clk),
    .multiplier(n_2),
    .multiplicand(n_2),
    .result(nn_5)
  );

  logic [N_W-1:0] n_4;
  logic signed [FIRST_W-1:0] sum_x_4;
  logic signed [FIRST_W-1:0] sum_y_4;

  eme_pass_two_delay #(.WIDTH(N_W + 2 * FIRST_W), .DEPTH(2)) moment_delay (
    .clk(clk),
    .in({n_2, sum_x_2, sum_y_2}),
    .out({n_4, sum_x_4, sum_y_4})
  );

  // stage 4: sums of e, x e and y e
  logic [SE_W-1:0] sum_e;
  logic signed [SXE_W-1:0] sum_xe;
  logic signed [SXE_W-1:0] sum_ye;

  always_comb begin
    sum_e = '0;
    sum_xe = '0;
    sum_ye = '0;
    for (int i = 0; i < WINDOW; i++) begin
      sum_e = sum_e + SE_W'(column_e_3[i]);
      sum_xe = sum_xe + SXE_W'($signed({1'b0, column_e_3[i]}) * (i - HALF));
      sum_ye = sum_ye + SXE_W'($signed({1'b0, row_e_3[i]}) * (i - HALF));
    end
  end

  logic [SE_W-1:0] sum_e_4;
  logic signed [SXE_W-1:0] sum_xe_4;
  logic signed [SXE_W-1:0] sum_ye_4;

  always_ff @(posedge clk) begin
    sum_e_4 <= sum_e;
    sum_xe_4 <= sum_xe;
    sum_ye_4 <= sum_ye;
  end

  // stages 6 to 8: D
  logic signed [D_W-1:0] d_8;

  eme_plane_fit_product #(
    .MULTIPLIER_W(A_W), .MULTIPLICAND_W(A_W), .RESULT_W(D_W), .NEGATE(2'b10)
  ) d_product (
    .clk(clk),
    .multiplier({b_5, a_5}),
    .multiplicand({b_5, c_5}),
    .result(d_8)
  );

  // stages 5 to 7: P and Q
  localparam int PQ_W = N_W > FIRST_W ? N_W : FIRST_W;
  localparam int PQ_CAND_W = SE_W > SXE_W ? SE_W : SXE_W;

  logic signed [P_W-1:0] p_7;
  logic signed [P_W-1:0] q_7;

  eme_plane_fit_product #(
    .MULTIPLIER_W(PQ_W), .MULTIPLICAND_W(PQ_CAND_W), .RESULT_W(P_W), .NEGATE(2'b10)
  ) p_product (
    .clk(clk),
    .multiplier({PQ_W'(sum_x_4), PQ_W'(n_4)}),
    .multiplicand({PQ_CAND_W'(sum_e_4), PQ_CAND_W'(sum_xe_4)}),
    .result(p_7)
  );

  eme_plane_fit_product #(
    .MULTIPLIER_W(PQ_W), .MULTIPLICAND_W(PQ_CAND_W), .RESULT_W(P_W), .NEGATE(2'b10)
  ) q_product (
    .clk(clk),
    .multiplier({PQ_W'(sum_y_4), PQ_W'(n_4)}),
    .multiplicand({PQ_CAND_W'(sum_e_4), PQ_CAND_W'(sum_ye_4)}),
    .result(q_7)
  );

  // stages 7 to 10: R, gx and gy
  logic [N_W-1:0] n_6;
  logic [SE_W-1:0] sum_e_6;
  logic signed [A_W-1:0] a_7;
  logic signed [A_W-1:0] b_7;
  logic signed [A_W-1:0] c_7;

  eme_pass_two_delay #(.WIDTH(N_W + SE_W), .DEPTH(2)) sum_delay (
    .clk(clk),
    .in({n_4, sum_e_4}),
    .out({n_6, sum_e_6})
  );

  eme_pass_two_delay #(.WIDTH(3 * A_W), .DEPTH(2)) moment_fit_delay (
    .clk(clk),
    .in({a_5, b_5, c_5}),
    .out({a_7, b_7, c_7})
  );

  localparam int R_CAND_W = SEE_W > SE_W ? SEE_W : SE_W;

  logic signed [R_W-1:0] r_10;
  logic signed [G_W-1:0] gx_10;
  logic signed [G_W-1:0] gy_10;

  eme_plane_fit_product #(
    .MULTIPLIER_W(SE_W), .MULTIPLICAND_W(R_CAND_W), .RESULT_W(R_W), .NEGATE(2'b10), .COMPRESS_STAGES(2),
    .TERM_W({8'(SE_W), 8'(SEE_W)})
  ) r_product (
    .clk(clk),
    .multiplier({sum_e_6, SE_W'(n_6)}),
    .multiplicand({R_CAND_W'(sum_e_6), R_CAND_W'(sum_ee_6)}),
    .result(r_10)
  );

  eme_plane_fit_product #(
    .MULTIPLIER_W(A_W), .MULTIPLICAND_W(P_W), .RESULT_W(G_W), .NEGATE(2'b10)
  ) gx_product (
    .clk(clk),
    .multiplier({b_7, c_7}),
    .multiplicand({q_7, p_7}),
    .result(gx_10)
  );

  eme_plane_fit_product #(
    .MULTIPLIER_W(A_W), .MULTIPLICAND_W(P_W), .RESULT_W(G_W), .NEGATE(2'b10)
  ) gy_product (
    .clk(clk),
    .multiplier({b_7, a_7}),
    .multiplicand({p_7, q_7}),
    .result(gy_10)
  );

  // stages 9 to 11: n squared D
  logic signed [NN_W-1:0] nn_8;
  logic signed [NND_W-1:0] nnd_11;

  eme_pass_two_delay #(.WIDTH(NN_W), .DEPTH(3)) nn_delay (
    .clk(clk),
    .in(nn_5),
    .out(nn_8)
  );

  eme_plane_fit_product #(
    .TERMS(1), .MULTIPLIER_W(NN_W), .MULTIPLICAND_W(D_W), .RESULT_W(NND_W)
  ) nnd_product (
    .clk(clk),
    .multiplier(nn_8),
    .multiplicand(d_8),
    .result(nnd_11)
  );

  // n < 3 always gives D = 0, so D = 0 alone switches slope and roughness off
  logic flat_9;

  always_ff @(posedge clk) begin
    flat_9 <= d_8 == '0;
  end

  logic flat_10;
  logic flat_12;
  logic flat_13;
  logic signed [D_W-1:0] d_9;
  logic signed [D_W-1:0] d_10;
  logic signed [P_W-1:0] p_10;
  logic signed [P_W-1:0] q_10;

  eme_pass_two_delay #(.WIDTH(1), .DEPTH(1)) flat_delay (
    .clk(clk),
    .in(flat_9),
    .out(flat_10)
  );

  eme_pass_two_delay #(.WIDTH(1), .DEPTH(3)) denominator_flat_delay (
    .clk(clk),
    .in(flat_10),
    .out(flat_13)
  );

  eme_pass_two_delay #(.WIDTH(1), .DEPTH(2)) slope_flat_delay (
    .clk(clk),
    .in(flat_10),
    .out(flat_12)
  );

  eme_pass_two_delay #(.WIDTH(D_W), .DEPTH(1)) d_delay (
    .clk(clk),
    .in(d_8),
    .out(d_9)
  );

  eme_pass_two_delay #(.WIDTH(D_W), .DEPTH(1)) d_fit_delay (
    .clk(clk),
    .in(d_9),
    .out(d_10)
  );

  eme_pass_two_delay #(.WIDTH(2 * P_W), .DEPTH(3)) plane_delay (
    .clk(clk),
    .in({p_7, q_7}),
    .out({p_10, q_10})
  );

  // stages 11 to 13: slope numerators 8 |g| + 2 D + floor(D / 2) over 5 D
  localparam int SLOPE_CAND_W = G_W > D_W ? G_W : D_W;

  logic [SLOPE_NUMERATOR_W-1:0] slope_x_numerator_13;
  logic [SLOPE_NUMERATOR_W-1:0] slope_y_numerator_13;
  logic [SLOPE_DENOMINATOR_W-1:0] five_d_12;
  logic [SLOPE_DENOMINATOR_W-1:0] slope_denominator_13;

  function automatic logic [2:0][4:0] slope_scale(input logic negative, input logic flat);
    if (flat) begin
      return '0;
    end
    return {5'sd1, 5'sd2, negative ? -5'sd8 : 5'sd8};
  endfunction

  eme_plane_fit_product #(
    .TERMS(3), .MULTIPLIER_W(5), .MULTIPLICAND_W(SLOPE_CAND_W), .RESULT_W(SLOPE_NUMERATOR_W)
  ) slope_x_product (
    .clk(clk),
    .multiplier(slope_scale(gx_10[G_W-1], flat_10)),
    .multiplicand({SLOPE_CAND_W'(d_10 >>> 1), SLOPE_CAND_W'(d_10), SLOPE_CAND_W'(gx_10)}),
    .result(slope_x_numerator_13)
  );

  eme_plane_fit_product #(
    .TERMS(3), .MULTIPLIER_W(5), .MULTIPLICAND_W(SLOPE_CAND_W), .RESULT_W(SLOPE_NUMERATOR_W)
  ) slope_y_product (
    .clk(clk),
    .multiplier(slope_scale(gy_10[G_W-1], flat_10)),
    .multiplicand({SLOPE_CAND_W'(d_10 >>> 1), SLOPE_CAND_W'(d_10), SLOPE_CAND_W'(gy_10)}),
    .result(slope_y_numerator_13)
  );

  eme_plane_fit_product #(
    .TERMS(1), .MULTIPLIER_W(4), .MULTIPLICAND_W(D_W), .RESULT_W(SLOPE_DENOMINATOR_W)
  ) five_d_product (
    .clk(clk),
    .multiplier(4'sd5),
    .multiplicand(d_9),
    .result(five_d_12)
  );

  always_ff @(posedge clk) begin
    slope_denominator_13 <= five_d_12 | SLOPE_DENOMINATOR_W'(flat_12);
  end

  // stages 11 to 14: roughness numerator R D - P gx - Q gy over n squared D, both wrapped
  // to X_W bits
  localparam int ROUGH_W = D_W > P_W ? D_W : P_W;
  localparam int ROUGH_CAND_W = R_W > G_W ? R_W : G_W;

  logic [2:0][ROUGH_W-1:0] rough_multiplier;
  logic [ROUGH_NUMERATOR_W-1:0] rough_numerator_14;
  logic signed [NND_W-1:0] nnd_13;
  logic [ROUGH_DENOMINATOR_W-1:0] rough_denominator_14;

  // D is never negative, so its rows above D_W are zero
  assign rough_multiplier = flat_10 ? '0 : {ROUGH_W'(q_10), ROUGH_W'(p_10), ROUGH_W'($unsigned(d_10))};

  eme_plane_fit_product #(
    .TERMS(3), .MULTIPLIER_W(ROUGH_W), .MULTIPLICAND_W(ROUGH_CAND_W), .RESULT_W(ROUGH_NUMERATOR_W),
    .NEGATE(3'b110), .COMPRESS_STAGES(2), .TERM_W({8'(G_W), 8'(G_W), 8'(R_W)})
  ) rough_product (
    .clk(clk),
    .multiplier(rough_multiplier),
    .multiplicand({ROUGH_CAND_W'(gy_10), ROUGH_CAND_W'(gx_10), ROUGH_CAND_W'(r_10)}),
    .result(rough_numerator_14)
  );

  eme_pass_two_delay #(.WIDTH(NND_W), .DEPTH(2)) nnd_delay (
    .clk(clk),
    .in(nnd_11),
    .out(nnd_13)
  );

  always_ff @(posedge clk) begin
    rough_denominator_14 <= ROUGH_DENOMINATOR_W'(nnd_13) | ROUGH_DENOMINATOR_W'(flat_13);
  end

  eme_layer_encoder #(
    .SLOPE_NUMERATOR_W(SLOPE_NUMERATOR_W),
    .SLOPE_DENOMINATOR_W(SLOPE_DENOMINATOR_W),
    .ROUGH_NUMERATOR_W(ROUGH_NUMERATOR_W),
    .ROUGH_DENOMINATOR_W(ROUGH_DENOMINATOR_W),
    .STEP_STAGE(2),
    .CONF_STAGE(6),
    .SLOPE_INPUT_STAGE(13),
    .ROUGH_INPUT_STAGE(14)
  ) encoder (
    .clk(clk),
    .rst_n(rst_n),
    .centre_valid(centre_valid),
    .step(step_2),
    .conf(conf_6),
    .slope_x_numerator(slope_x_numerator_13),
    .slope_y_numerator(slope_y_numerator_13),
    .slope_denominator(slope_denominator_13),
    .rough_numerator(rough_numerator_14),
    .rough_denominator(rough_denominator_14),
    .layer_valid(layer_valid),
    .layer(layer)
  );

endmodule
