module divider_tb;

  logic clk;
  initial clk = 1'b0;
  always #5 clk = ~clk;

  logic [8:0] done;
  int errors [9];

  divider_check #(.NUMERATOR_W(32), .DENOMINATOR_W(16), .QUOTIENT_W(16)) check_default (.clk(clk), .done(done[0]), .errors(errors[0]));
  divider_check #(.NUMERATOR_W(34), .DENOMINATOR_W(18), .QUOTIENT_W(16)) check_gain (.clk(clk), .done(done[1]), .errors(errors[1]));
  divider_check #(.NUMERATOR_W(48), .DENOMINATOR_W(24), .QUOTIENT_W(9)) check_wide (.clk(clk), .done(done[2]), .errors(errors[2]));
  divider_check #(.NUMERATOR_W(8), .DENOMINATOR_W(12), .QUOTIENT_W(12)) check_short (.clk(clk), .done(done[3]), .errors(errors[3]));
  divider_check #(.NUMERATOR_W(17), .DENOMINATOR_W(3), .QUOTIENT_W(1)) check_single (.clk(clk), .done(done[4]), .errors(errors[4]));
  divider_check #(.NUMERATOR_W(64), .DENOMINATOR_W(40), .QUOTIENT_W(20)) check_long (.clk(clk), .done(done[5]), .errors(errors[5]));

  divider_check #(.NUMERATOR_W(32), .DENOMINATOR_W(17), .QUOTIENT_W(15), .STEP_BITS(2)) check_paired (.clk(clk), .done(done[6]), .errors(errors[6]));
  divider_check #(.NUMERATOR_W(33), .DENOMINATOR_W(24), .QUOTIENT_W(6), .STEP_BITS(2)) check_pixel (.clk(clk), .done(done[7]), .errors(errors[7]));
  divider_check #(.NUMERATOR_W(40), .DENOMINATOR_W(20), .QUOTIENT_W(11), .STEP_BITS(3)) check_triple (.clk(clk), .done(done[8]), .errors(errors[8]));

  initial begin
    int total;
    wait (&done);
    total = 0;
    for (int i = 0; i < 9; i++) begin
      total = total + errors[i];
    end
    if (total == 0) begin
      $display("PASS divider: 9 configurations, 20000 divisions each");
    end else begin
      $display("FAIL divider: %0d mismatches", total);
    end
    $finish;
  end

endmodule
