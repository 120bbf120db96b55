module eme_multiplier_compressor #(
  parameter int W = 32,
  parameter int ROWS = 3,
  parameter int TARGET = 2
) (
  input logic [W-1:0] rows_in [ROWS],
  output logic [W-1:0] rows_out [TARGET]
);

  function automatic int count_after(int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > TARGET) begin
      count = (count / 3) * 2 + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int LEFT = count_after(LEVELS);

  logic [W-1:0] level [LEVELS+1][ROWS] /*verilator split_var*/;

  for (genvar i = 0; i < ROWS; i++) begin : gen_input
    assign level[0][i] = rows_in[i];
  end

  // 3:2 carry-save levels
  for (genvar l = 0; l < LEVELS; l++) begin : gen_level
    localparam int COUNT = count_after(l);
    localparam int GROUPS = COUNT / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : gen_group
      logic [W-1:0] x;
      logic [W-1:0] y;
      logic [W-1:0] z;

      assign x = level[l][3*g];
      assign y = level[l][3*g+1];
      assign z = level[l][3*g+2];
      assign level[l+1][2*g] = x ^ y ^ z;
      assign level[l+1][2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 0; r < COUNT % 3; r++) begin : gen_pass
      assign level[l+1][2*GROUPS+r] = level[l][3*GROUPS+r];
    end
  end

  for (genvar i = 0; i < TARGET; i++) begin : gen_output
    if (i < LEFT) begin : gen_row
      assign rows_out[i] = level[LEVELS][i];
    end else begin : gen_zero
      assign rows_out[i] = '0;
    end
  end

endmodule
