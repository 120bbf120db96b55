module eme_pass_two_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input logic clk,
  input logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  if (DEPTH == 0) begin : gen_wire
    assign out = in;
  end else begin : gen_shift
    logic [WIDTH-1:0] stage [DEPTH];

    always_ff @(posedge clk) begin
      stage[0] <= in;
      for (int i = 1; i < DEPTH; i++) begin
        stage[i] <= stage[i-1];
      end
    end

    assign out = stage[DEPTH-1];
  end

endmodule
