module eme_ring_stage
  import eme_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic [3:0] node,
  input  logic broadcast,
  input  logic [RING_W-1:0] ring_in,
  output logic [RING_W-1:0] ring_out,
  output logic [7:0] address,
  output logic write,
  output logic [15:0] write_data,
  input  logic [15:0] read_data
);

  logic in_valid;
  logic [7:0] in_byte;
  logic [2:0] count;
  logic addressed;
  logic addressed_all;
  logic reading;
  logic writing;
  logic [7:0] data_high;
  logic out_valid;
  logic [7:0] out_byte;

  assign in_valid = ring_in[8];
  assign in_byte = ring_in[7:0];

  // byte position, held at 4 past the end of a packet
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      count <= 3'd0;
    end else if (!in_valid) begin
      count <= 3'd0;
    end else if (count != 3'd4) begin
      count <= count + 3'd1;
    end
  end

  // packet fields
  assign addressed = in_byte[6:0] == {3'b000, node};
  assign addressed_all = broadcast && in_byte[6:0] == {3'b000, NODE_ALL_TILES};

  always_ff @(posedge ring_clk) begin
    if (in_valid && count == 3'd0) begin
      reading <= !in_byte[7] && addressed;
      writing <= in_byte[7] && (addressed || addressed_all);
    end
    if (in_valid && count == 3'd1) begin
      address <= in_byte;
    end
    if (in_valid && count == 3'd2) begin
      data_high <= in_byte;
    end
  end

  assign write = in_valid && count == 3'd3 && writing;
  assign write_data = {data_high, in_byte};

  // node register, read data replaces bytes 2 and 3
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reading && count == 3'd2) begin
      out_byte <= read_data[15:8];
    end else if (reading && count == 3'd3) begin
      out_byte <= read_data[7:0];
    end else begin
      out_byte <= in_byte;
    end
  end

  assign ring_out = {out_valid, out_byte};

endmodule
