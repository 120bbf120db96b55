`timescale 1ns / 1ps

module sram_tb;

  logic clk = 1'b0;
  logic ce = 1'b0;
  logic we = 1'b0;
  logic [7:0] addr = 8'd0;
  logic [255:0] wdata = '0;
  logic [255:0] rdata;
  logic [255:0] words [256];
  logic [255:0] expected;
  logic [1:0] kind;
  bit known_word [256];
  int failures = 0;
  int reads = 0;

  eme_sram sram (
    .clk(clk),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata),
    .rdata(rdata)
  );

  initial begin
    forever #0.5 clk = !clk;
  end

  // random reads, writes and idle cycles against a plain array
  initial begin
    for (int n = 0; n < 5000; n++) begin
      @(negedge clk);
      kind = 2'($urandom_range(0, 3));
      ce = kind != 2'd0;
      we = kind == 2'd3;
      addr = 8'($urandom_range(0, 15));
      wdata = {8{32'($urandom)}};
      expected = known_word[addr] ? words[addr] : 'x;
      if (we) begin
        words[addr] = wdata;
        known_word[addr] = 1'b1;
      end
      @(negedge clk);
      if (ce) begin
        reads++;
        if (rdata !== expected) begin
          failures++;
          $display("FAIL read of %0d gave %h, expected %h", addr, rdata[31:0], expected[31:0]);
        end
      end else if (rdata !== 'x) begin
        failures++;
        $display("FAIL output known after an idle cycle");
      end
      ce = 1'b0;
      we = 1'b0;
    end
    $display("accesses %0d, failures %0d", reads, failures);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

endmodule
