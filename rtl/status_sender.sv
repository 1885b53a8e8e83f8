// Snapshot of engine status and counters, offered to hclk by a four-phase request.
module status_sender #(
  parameter int WIDTH = 334
) (
  input  logic             clk,
  input  logic             rst_sync_n,

  input  logic [WIDTH-1:0] data_in,
  output logic             request,
  output logic [WIDTH-1:0] payload,
  input  logic             acknowledge
);

  logic acknowledge_sync;
  logic load;

  sync_2ff u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_sync_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // HANDSHAKE
  assign load = !request && !acknowledge_sync;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // SNAPSHOT
  always_ff @(posedge clk) begin
    if (load) begin
      payload <= data_in;
    end
  end

  // CHECKS
  payload_stable : assert property (@(posedge clk) (request || acknowledge_sync) |=> $stable(payload));

endmodule
