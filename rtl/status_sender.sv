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

  // The hclk side has no engine reset and finishes a transfer that it has seen, so the
  // acknowledge synchronizer has no reset either, and no snapshot is loaded in reset or in
  // the 7 cycles after it. By then the acknowledge of a request that the reset cut short has
  // arrived, so it is not taken for the next one, and a payload that the hclk side may
  // still be copying has not changed.
  logic       acknowledge_sync;
  logic       load;
  logic [2:0] settle_count;

  sync_2ff u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // SETTLING
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      settle_count <= 3'd7;
    end else if (settle_count != 3'd0) begin
      settle_count <= settle_count - 3'd1;
    end
  end

  // HANDSHAKE
  assign load = settle_count == 3'd0 && !request && !acknowledge_sync;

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
