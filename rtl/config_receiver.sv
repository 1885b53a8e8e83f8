// Receiving side of the configuration transfer, captured on clk.
module config_receiver (
  input  logic         clk,
  input  logic         rst_sync_n,

  input  logic         request,
  input  logic [191:0] payload,              // START, STOP, CLEAR and the held set
  output logic         acknowledge,
  output logic         ready,                // engine out of reset
  output logic         wanted,               // no set captured since reset

  output logic         cfg_capture,
  output logic [31:0]  cfg_freq_start,
  output logic [31:0]  cfg_freq_step,
  output logic [17:0]  cfg_taps_a,
  output logic [17:0]  cfg_taps_b,
  output logic [17:0]  cfg_init_a,
  output logic [17:0]  cfg_init_b,
  output logic [3:0]   cfg_search_passes_m1,
  output logic [3:0]   cfg_verify_passes_m1,
  output logic [4:0]   cfg_groups_m1,
  output logic [3:0]   cfg_tong_a,
  output logic [3:0]   cfg_tong_b,
  output logic [7:0]   cfg_alpha_search,
  output logic [7:0]   cfg_alpha_verify,
  output logic [15:0]  cfg_noise_init,
  output logic         cmd_start,
  output logic         cmd_stop,
  output logic         cmd_clear
);

  // REQUEST EDGE
  // A request that was already high when the engine reset ended belongs to a transfer that the
  // reset cut short. It is acknowledged but never captured, whatever the length of the reset,
  // so the engine takes a request only once it has seen it low since its reset. The
  // synchronizer follows the hclk side, which rst_n does not touch, so it has no reset.
  // Lows seen in the first 3 cycles out of reset do not count, because a request sent before
  // the reset may still be on its wire, which is bounded to one clk period, or in the synchronizer.
  logic       request_sync;
  logic       request_seen;
  logic       request_low_seen;
  logic       capture;
  logic [1:0] settle_count;

  sync_2ff u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign capture = request_sync && !request_seen && request_low_seen;
  assign acknowledge = request_seen;

  // HANDSHAKE AND COMMANDS
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      request_seen <= 1'b0;
      request_low_seen <= 1'b0;
      settle_count <= 2'd3;
      ready <= 1'b0;
      wanted <= 1'b1;
      cfg_capture <= 1'b0;
      cmd_start <= 1'b0;
      cmd_stop <= 1'b0;
      cmd_clear <= 1'b0;
    end else begin
      request_seen <= request_sync;
      if (settle_count != 2'd0) settle_count <= settle_count - 2'd1;
      if (!request_sync && settle_count == 2'd0) request_low_seen <= 1'b1;
      ready <= 1'b1;
      if (capture) wanted <= 1'b0;
      cfg_capture <= capture;
      cmd_start <= capture && payload[191];
      cmd_stop <= capture && payload[190];
      cmd_clear <= capture && payload[189];
    end
  end

  // CAPTURED SET
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      cfg_freq_start <= 32'd0;
      cfg_freq_step <= 32'd0;
      cfg_taps_a <= 18'h00081;
      cfg_taps_b <= 18'h000A1;
      cfg_init_a <= 18'h3FFFF;
      cfg_init_b <= 18'h3FFFF;
      cfg_tong_b <= 4'h2;
      cfg_tong_a <= 4'h4;
      cfg_groups_m1 <= 5'h1F;
      cfg_verify_passes_m1 <= 4'h3;
      cfg_search_passes_m1 <= 4'h3;
      cfg_alpha_verify <= 8'h40;
      cfg_alpha_search <= 8'h40;
      cfg_noise_init <= 16'h0100;
    end else if (capture) begin
      cfg_freq_start <= payload[188:157];
      cfg_freq_step <= payload[156:125];
      cfg_taps_a <= payload[124:107];
      cfg_taps_b <= payload[106:89];
      cfg_init_a <= payload[88:71];
      cfg_init_b <= payload[70:53];
      cfg_tong_b <= payload[52:49];
      cfg_tong_a <= payload[48:45];
      cfg_groups_m1 <= payload[44:40];
      cfg_verify_passes_m1 <= payload[39:36];
      cfg_search_passes_m1 <= payload[35:32];
      cfg_alpha_verify <= payload[31:24];
      cfg_alpha_search <= payload[23:16];
      cfg_noise_init <= payload[15:0];
    end
  end

endmodule
