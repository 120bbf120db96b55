`timescale 1ns / 1ps

module clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  logic [7:0] source = 8'd0;
  logic [7:0] captured = 8'd0;
  logic [7:0] expected = 8'd0;
  int ticks = 0;
  int expected_ticks = 0;
  int failures = 0;

  eme_clock_gate gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  initial begin
    forever #0.5 clk = !clk;
  end

  // a register on clk feeds one on the gated clock
  always_ff @(posedge clk) begin
    source <= source + 8'd1;
  end

  always_ff @(posedge gated_clk) begin
    captured <= source;
    ticks <= ticks + 1;
  end

  initial begin
    repeat (2000) begin
      @(negedge clk);
      if (captured !== expected || ticks != expected_ticks) begin
        failures++;
        $display("FAIL %0t captured %0d expected %0d, ticks %0d expected %0d", $time, captured, expected,
                 ticks, expected_ticks);
      end
      enable = $urandom_range(0, 2) == 0;
      test_enable = $urandom_range(0, 9) == 0;
      if (enable || test_enable) begin
        expected = source;
        expected_ticks++;
      end
    end
    $display("gated edges %0d of 2000, failures %0d", expected_ticks, failures);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

endmodule
