module eme_ring_core (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  output logic acknowledge,
  output logic capture
);

  logic request_synced;

  eme_sync request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_synced)
  );

  assign capture = request_synced && !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (capture) begin
      acknowledge <= 1'b1;
    end else if (!request_synced) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
