module eme_ring_sender #(
  parameter int WIDTH = 16
) (
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic send,
  input  logic resend,
  input  logic [WIDTH-1:0] data,
  input  logic acknowledge,
  output logic request,
  output logic [WIDTH-1:0] snapshot,
  output logic load
);

  logic acknowledge_synced;
  logic pending;

  eme_sync acknowledge_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(acknowledge),
    .q(acknowledge_synced)
  );

  // new snapshot once the previous handshake has closed
  assign load = pending && !request && !acknowledge_synced;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (load) begin
        request <= 1'b1;
      end else if (acknowledge_synced) begin
        request <= 1'b0;
      end
      if (send || resend) begin
        pending <= 1'b1;
      end else if (load) begin
        pending <= 1'b0;
      end
    end
  end

  // no reset, so that a ring reset cannot change a snapshot that the core may still take
  always_ff @(posedge ring_clk) begin
    if (load) begin
      snapshot <= data;
    end
  end

endmodule
