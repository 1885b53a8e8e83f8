// Sending side of the configuration transfer, a four-phase request on hclk.
module config_sender #(
  parameter int WIDTH = 192
) (
  input  logic             hclk,
  input  logic             hresetn,

  input  logic             command_valid,
  input  logic [WIDTH-1:0] payload_next,
  output logic             busy,             // a transfer is in flight, settling or due
  output logic             in_flight,
  output logic             engine_ready,

  output logic             request,
  output logic [WIDTH-1:0] payload,
  input  logic             acknowledge,
  input  logic             ready,
  input  logic             wanted
);

  // SYNCHRONIZERS
  // These follow clk-side state, which hresetn does not touch, so they have no
  // reset. A command in the first cycle after hresetn then sees the true engine
  // state and the acknowledge of a transfer that the reset cut short.
  logic acknowledge_sync;
  logic wanted_sync;

  sync_2ff u_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  sync_2ff u_ready_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .data_in  (ready),
    .data_out (engine_ready)
  );

  sync_2ff u_wanted_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .data_in  (wanted),
    .data_out (wanted_sync)
  );

  // SETTLING
  // No transfer starts for four cycles after hresetn or an engine reset. By
  // then the acknowledge of a request that the reset cut short has arrived,
  // with both wires at their bound of one clk period, so it cannot be taken
  // for the acknowledge of the next request.
  logic [2:0] settle_count;
  logic       settling;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      settle_count <= 3'd4;
    end else if (!engine_ready) begin
      settle_count <= 3'd4;
    end else if (settle_count != 3'd0) begin
      settle_count <= settle_count - 3'd1;
    end
  end

  assign settling = (settle_count != 3'd0);

  // RELOAD AFTER ENGINE RESET
  logic reload_pending;
  logic start;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      reload_pending <= 1'b0;
    end else if (!engine_ready) begin
      reload_pending <= 1'b1;
    end else if (start) begin
      reload_pending <= 1'b0;
    end
  end

  // HANDSHAKE
  assign in_flight = request || acknowledge_sync;
  assign busy = engine_ready && (in_flight || settling || wanted_sync || reload_pending);
  assign start = engine_ready && !in_flight && !settling && (command_valid || wanted_sync || reload_pending);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request <= 1'b0;
    end else if (!engine_ready) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // The payload has no reset, so hresetn cannot change it under a capture
  always_ff @(posedge hclk) begin
    if (start) begin
      payload <= payload_next;
    end
  end

  // CHECKS
  payload_stable : assert property (@(posedge hclk) in_flight |=> $stable(payload));

endmodule
