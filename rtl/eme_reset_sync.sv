module eme_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic first;

  // asserts at once, releases on the second edge
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first <= 1'b0;
      reset_out_n <= 1'b0;
    end else begin
      first <= 1'b1;
      reset_out_n <= first;
    end
  end

endmodule
