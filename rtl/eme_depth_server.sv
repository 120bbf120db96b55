module eme_depth_server
  import eme_pkg::*;
#(
  parameter bit OWN_WRITE_REGISTER = 1'b1
)
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic request_valid,
  input  logic [PIXEL_W-1:0] request_pixel,
  input  logic write_valid,
  input  logic [7:0] write_word,
  input  logic [255:0] write_data,
  output logic [255:0] write_data_registered,
  output logic [DEPTH_W-1:0] depth
);

  logic ce;
  logic we;
  logic [7:0] address;
  logic [255:0] data;
  logic [3:0] select_first;
  logic [3:0] select_second;
  logic [255:0] word;

  // depth address register beside the bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce <= 1'b0;
      we <= 1'b0;
    end else begin
      ce <= request_valid | write_valid;
      we <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    address <= write_valid ? write_word : request_pixel[PIXEL_W-1:4];
    select_first <= request_pixel[3:0];
    select_second <= select_first;
  end

  // A bank without its own write register takes the word registered by the
  // bank across its channel, which is loaded on the same write.
  if (OWN_WRITE_REGISTER) begin : write_register
    logic write_clock;

    eme_clock_gate write_gate (
      .clk(clk),
      .enable(write_valid),
      .test_enable(test_mode),
      .gated_clk(write_clock)
    );

    always_ff @(posedge write_clock) begin
      data <= write_data;
    end
  end else begin : shared_write_register
    assign data = write_data;
  end

  assign write_data_registered = data;

  eme_sram sram (
    .clk(clk),
    .ce(ce),
    .we(we),
    .addr(address),
    .wdata(data),
    .rdata(word)
  );

  // pixel select beside the bank
  always_ff @(posedge clk) begin
    depth <= word[16 * select_second +: 16];
  end

endmodule
