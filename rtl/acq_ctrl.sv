// AHB-Lite register file and the configuration and status crossings between hclk and clk.
module acq_ctrl #(
  parameter int CORRELATORS = 32
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        clk,
  input  logic        rst_sync_n,
  output logic        cfg_capture,
  output logic [31:0] cfg_freq_start,
  output logic [31:0] cfg_freq_step,
  output logic [17:0] cfg_taps_a,
  output logic [17:0] cfg_taps_b,
  output logic [17:0] cfg_init_a,
  output logic [17:0] cfg_init_b,
  output logic [3:0]  cfg_search_passes_m1,
  output logic [3:0]  cfg_verify_passes_m1,
  output logic [4:0]  cfg_groups_m1,
  output logic [3:0]  cfg_tong_a,
  output logic [3:0]  cfg_tong_b,
  output logic [7:0]  cfg_alpha_search,
  output logic [7:0]  cfg_alpha_verify,
  output logic [15:0] cfg_noise_init,
  output logic        cmd_start,
  output logic        cmd_stop,
  output logic        cmd_clear,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  eng_status,           // bits 3 and 4 are replaced on hclk
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] cnt_blocks,
  input  logic [31:0] cnt_replays,
  input  logic [31:0] cnt_updates,
  input  logic [31:0] cnt_crossings,
  input  logic [31:0] cnt_dropped,
  input  logic [31:0] cnt_candidates,
  input  logic [31:0] cnt_accepts,
  input  logic [31:0] cnt_dismisses,
  input  logic [31:0] cnt_lost,
  input  logic [31:0] cnt_overruns,
  input  logic [7:0]  cnt_latency
);

  // REGISTER FILE
  logic                command_valid;
  logic [191:0]        transfer_next;
  logic                transfer_busy;
  logic                in_flight;
  logic                engine_ready;
  logic [333:0]        status_copy;
  logic [9:0][31:0]    counters;

  assign counters = status_copy[319:0];

  ahb_regs #(
    .CORRELATORS (CORRELATORS)
  ) u_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .command_valid (command_valid),
    .transfer_next (transfer_next),
    .transfer_busy (transfer_busy),
    .in_flight     (in_flight),
    .engine_ready  (engine_ready),
    .engine_status (status_copy[333:328]),
    .counters      (counters),
    .latency       (status_copy[327:320])
  );

  // CONFIGURATION TRANSFER
  logic         config_request;
  logic [191:0] config_payload;
  logic         config_acknowledge;
  logic         config_ready;
  logic         config_wanted;

  config_sender #(
    .WIDTH (192)
  ) u_config_sender (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .command_valid (command_valid),
    .payload_next  (transfer_next),
    .busy          (transfer_busy),
    .in_flight     (in_flight),
    .engine_ready  (engine_ready),
    .request       (config_request),
    .payload       (config_payload),
    .acknowledge   (config_acknowledge),
    .ready         (config_ready),
    .wanted        (config_wanted)
  );

  config_receiver u_config_receiver (
    .clk                  (clk),
    .rst_sync_n           (rst_sync_n),
    .request              (config_request),
    .payload              (config_payload),
    .acknowledge          (config_acknowledge),
    .ready                (config_ready),
    .wanted               (config_wanted),
    .cfg_capture          (cfg_capture),
    .cfg_freq_start       (cfg_freq_start),
    .cfg_freq_step        (cfg_freq_step),
    .cfg_taps_a           (cfg_taps_a),
    .cfg_taps_b           (cfg_taps_b),
    .cfg_init_a           (cfg_init_a),
    .cfg_init_b           (cfg_init_b),
    .cfg_search_passes_m1 (cfg_search_passes_m1),
    .cfg_verify_passes_m1 (cfg_verify_passes_m1),
    .cfg_groups_m1        (cfg_groups_m1),
    .cfg_tong_a           (cfg_tong_a),
    .cfg_tong_b           (cfg_tong_b),
    .cfg_alpha_search     (cfg_alpha_search),
    .cfg_alpha_verify     (cfg_alpha_verify),
    .cfg_noise_init       (cfg_noise_init),
    .cmd_start            (cmd_start),
    .cmd_stop             (cmd_stop),
    .cmd_clear            (cmd_clear)
  );

  // STATUS TRANSFER
  logic [333:0] status_snapshot;
  logic         status_request;
  logic [333:0] status_payload;
  logic         status_acknowledge;

  // Bits 3 and 4 of STATUS are formed on hclk and do not cross
  assign status_snapshot = {eng_status[7:5], eng_status[2:0], cnt_latency, cnt_overruns, cnt_lost, cnt_dismisses, cnt_accepts, cnt_candidates, cnt_dropped, cnt_crossings, cnt_updates, cnt_replays, cnt_blocks};

  status_sender #(
    .WIDTH (334)
  ) u_status_sender (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .data_in     (status_snapshot),
    .request     (status_request),
    .payload     (status_payload),
    .acknowledge (status_acknowledge)
  );

  status_receiver #(
    .WIDTH (334)
  ) u_status_receiver (
    .hclk         (hclk),
    .request      (status_request),
    .payload      (status_payload),
    .acknowledge  (status_acknowledge),
    .engine_ready (engine_ready),
    .data_out     (status_copy)
  );

endmodule
