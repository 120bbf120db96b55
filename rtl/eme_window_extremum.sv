module eme_window_extremum #(
  parameter int COUNT = 5,
  parameter int WIDTH = 16,
  parameter bit MAXIMUM = 0
) (
  input logic [COUNT-1:0][WIDTH-1:0] values,
  output logic [WIDTH-1:0] result
);

  // Every pair is compared at once, and the first value that wins all its comparisons is
  // selected, so that one comparator delay separates the values from the result.
  logic [COUNT-1:0][COUNT-1:0] beats;
  logic [COUNT-1:0] winner;

  for (genvar i = 0; i < COUNT; i++) begin : gen_row
    for (genvar j = 0; j < COUNT; j++) begin : gen_column
      if (i < j) begin : gen_upper
        if (MAXIMUM) begin : gen_maximum
          assign beats[i][j] = values[i] >= values[j];
        end else begin : gen_minimum
          assign beats[i][j] = values[i] <= values[j];
        end
      end else if (i > j) begin : gen_lower
        assign beats[i][j] = !beats[j][i];
      end else begin : gen_self
        assign beats[i][j] = 1'b1;
      end
    end
    assign winner[i] = &beats[i];
  end

  always_comb begin
    result = '0;
    for (int i = 0; i < COUNT; i++) begin
      result = result | (winner[i] ? values[i] : '0);
    end
  end

endmodule
