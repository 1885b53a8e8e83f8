// Copy of the engine's status snapshot on hclk.
module status_receiver #(
  parameter int WIDTH = 334
) (
  input  logic             hclk,

  input  logic             request,
  input  logic [WIDTH-1:0] payload,
  output logic             acknowledge,
  input  logic             engine_ready,
  output logic [WIDTH-1:0] data_out
);

  // This side has no reset, so copies go on through hresetn and a read in the
  // first cycle after it sees a fresh snapshot. The handshake settles within
  // three hclk cycles of power-up, while the engine reset holds the copy at 0.
  logic request_sync;
  logic request_seen;
  logic copy;

  sync_2ff u_request_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign copy = request_sync && !request_seen;
  assign acknowledge = request_seen;

  // HANDSHAKE
  always_ff @(posedge hclk) begin
    request_seen <= request_sync;
  end

  // COPY
  always_ff @(posedge hclk) begin
    if (!engine_ready) begin
      data_out <= '0;
    end else if (copy) begin
      data_out <= payload;
    end
  end

endmodule
