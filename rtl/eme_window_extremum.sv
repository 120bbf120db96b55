module eme_window_extremum #(
  parameter int COUNT = 5,
  parameter int WIDTH = 16,
  parameter bit MAXIMUM = 0
) (
  input logic [COUNT-1:0][WIDTH-1:0] values,
  output logic [WIDTH-1:0] result
);

  // heap order: node i combines nodes 2i and 2i + 1, leaves at COUNT to 2 COUNT - 1
  logic [WIDTH-1:0] node [1:2*COUNT-1];

  for (genvar i = 0; i < COUNT; i++) begin : gen_leaf
    assign node[COUNT+i] = values[i];
  end

  for (genvar i = 1; i < COUNT; i++) begin : gen_node
    logic first_wins;

    if (MAXIMUM) begin : gen_maximum
      assign first_wins = node[2*i] > node[2*i+1];
    end else begin : gen_minimum
      assign first_wins = node[2*i] < node[2*i+1];
    end

    assign node[i] = first_wins ? node[2*i] : node[2*i+1];
  end

  if (COUNT == 1) begin : gen_single
    assign result = values[0];
  end else begin : gen_tree
    assign result = node[1];
  end

endmodule
