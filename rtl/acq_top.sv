// Acquisition engine: sample buffer, replay sequencer, four correlator tiles and the detection path.
module acq_top #(
  parameter int CORRELATORS = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  // samples
  input  logic        smp_valid,
  input  logic [15:0] smp_data,

  // detections
  output logic        det_valid,
  output logic [63:0] det_data,
  input  logic        det_ready,

  // AHB-Lite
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

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out
);

  logic        rst_sync_n;

  // captured configuration and commands
  logic        cfg_capture;
  logic [31:0] cfg_freq_start;
  logic [31:0] cfg_freq_step;
  logic [17:0] cfg_taps_a;
  logic [17:0] cfg_taps_b;
  logic [17:0] cfg_init_a;
  logic [17:0] cfg_init_b;
  logic [3:0]  cfg_search_passes_m1;
  logic [3:0]  cfg_verify_passes_m1;
  logic [4:0]  cfg_groups_m1;
  logic [3:0]  cfg_tong_a;
  logic [3:0]  cfg_tong_b;
  logic [7:0]  cfg_alpha_search;
  logic [7:0]  cfg_alpha_verify;
  logic [15:0] cfg_noise_init;
  logic        cmd_start;
  logic        cmd_stop;
  logic        cmd_clear;
  logic        start_command;
  logic        stop_command;
  logic        clear_command;

  // active configuration
  logic [31:0] active_freq_start;
  logic [31:0] active_freq_step;
  logic [17:0] active_taps_a;
  logic [17:0] active_taps_b;
  logic [17:0] active_init_a;
  logic [17:0] active_init_b;
  logic [3:0]  active_search_passes_m1;
  logic [3:0]  active_verify_passes_m1;
  logic [4:0]  active_groups_m1;
  logic [3:0]  active_tong_a;
  logic [3:0]  active_tong_b;
  logic [7:0]  active_alpha_search;
  logic [7:0]  active_alpha_verify;
  logic [15:0] active_noise_init;

  // run state and status
  logic        stopped;
  logic        running;
  logic        stopping;
  logic        accepting;
  logic        start_pulse;
  logic        clear;
  logic        replay_halted;
  logic [7:0]  eng_status;

  // counters
  logic [31:0] cnt_blocks;
  logic [31:0] cnt_replays;
  logic [31:0] cnt_updates;
  logic [31:0] cnt_crossings;
  logic [31:0] cnt_dropped;
  logic [31:0] cnt_candidates;
  logic [31:0] cnt_accepts;
  logic [31:0] cnt_dismisses;
  logic [31:0] cnt_lost;
  logic [31:0] cnt_overruns;
  logic [7:0]  cnt_latency;

  // sample buffer
  logic        read_enable;
  logic [7:0]  read_address;
  logic        read_release;
  logic        block_ready;
  logic        next_block_ready;
  logic [15:0] read_sample;
  logic        block_written;
  logic        overrun_flag;

  // sequencer
  logic        slot_ended;
  logic        chip;
  logic        chip_step;
  logic        chip_restart;
  logic        next_mode;
  logic [4:0]  next_group;
  logic        next_first;
  logic        next_last;
  logic        next_cell_seen;
  logic        next_last_seen;

  // tile broadcast
  logic        bc_valid;
  logic [7:0]  bc_i;
  logic [7:0]  bc_q;
  logic [7:0]  bc_addr;
  logic        bc_chip;
  logic        bc_chip_valid;
  logic [3:0]  bc_slot;
  logic        bc_slot_first;
  logic        bc_slot_last;
  logic        asg_mode;
  logic [4:0]  asg_group;
  logic        asg_first;
  logic        asg_last;
  logic        cfg_init;

  // tile cell streams
  logic [3:0]       cell_valid;
  logic [3:0][7:0]  cell_phase;
  logic [3:0][31:0] cell_stat;
  logic [3:0][15:0] cell_noise;
  logic [3:0]       cell_mode;
  logic [3:0][4:0]  cell_group;
  logic [3:0]       cell_last;
  logic [3:0]       cell_update;

  // thresholds
  logic             input_valid;
  logic [3:0]       threshold_valid;
  logic [3:0][7:0]  threshold_phase;
  logic [3:0][31:0] threshold_stat;
  logic [3:0][15:0] threshold_noise;
  logic [3:0]       threshold_mode;
  logic [3:0][4:0]  threshold_group;
  logic [3:0]       threshold_last;
  logic [3:0][23:0] threshold;

  // Tong state and records
  logic        tong_busy;
  logic [4:0]  candidate_group;
  logic        tong_cell_seen;
  logic        tong_last_seen;
  logic        record_valid;
  logic [6:0]  record_bin;
  logic [7:0]  record_phase;
  logic [24:0] record_stat;
  logic [15:0] record_noise;

  // RESET
  reset_sync u_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // CONTROL
  acq_ctrl #(
    .CORRELATORS (CORRELATORS)
  ) u_ctrl (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .ahb_hrdata           (ahb_hrdata),
    .clk                  (clk),
    .rst_sync_n           (rst_sync_n),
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
    .cmd_clear            (cmd_clear),
    .eng_status           (eng_status),
    .cnt_blocks           (cnt_blocks),
    .cnt_replays          (cnt_replays),
    .cnt_updates          (cnt_updates),
    .cnt_crossings        (cnt_crossings),
    .cnt_dropped          (cnt_dropped),
    .cnt_candidates       (cnt_candidates),
    .cnt_accepts          (cnt_accepts),
    .cnt_dismisses        (cnt_dismisses),
    .cnt_lost             (cnt_lost),
    .cnt_overruns         (cnt_overruns),
    .cnt_latency          (cnt_latency)
  );

  assign start_command = cfg_capture && cmd_start;
  assign stop_command  = cfg_capture && cmd_stop;
  assign clear_command = cfg_capture && cmd_clear;

  engine_control u_engine (
    .clk                     (clk),
    .rst_n                   (rst_sync_n),
    .cmd_start               (start_command),
    .cmd_stop                (stop_command),
    .cmd_clear               (clear_command),
    .cfg_freq_start          (cfg_freq_start),
    .cfg_freq_step           (cfg_freq_step),
    .cfg_taps_a              (cfg_taps_a),
    .cfg_taps_b              (cfg_taps_b),
    .cfg_init_a              (cfg_init_a),
    .cfg_init_b              (cfg_init_b),
    .cfg_search_passes_m1    (cfg_search_passes_m1),
    .cfg_verify_passes_m1    (cfg_verify_passes_m1),
    .cfg_groups_m1           (cfg_groups_m1),
    .cfg_tong_a              (cfg_tong_a),
    .cfg_tong_b              (cfg_tong_b),
    .cfg_alpha_search        (cfg_alpha_search),
    .cfg_alpha_verify        (cfg_alpha_verify),
    .cfg_noise_init          (cfg_noise_init),
    .active_freq_start       (active_freq_start),
    .active_freq_step        (active_freq_step),
    .active_taps_a           (active_taps_a),
    .active_taps_b           (active_taps_b),
    .active_init_a           (active_init_a),
    .active_init_b           (active_init_b),
    .active_search_passes_m1 (active_search_passes_m1),
    .active_verify_passes_m1 (active_verify_passes_m1),
    .active_groups_m1        (active_groups_m1),
    .active_tong_a           (active_tong_a),
    .active_tong_b           (active_tong_b),
    .active_alpha_search     (active_alpha_search),
    .active_alpha_verify     (active_alpha_verify),
    .active_noise_init       (active_noise_init),
    .replay_halted           (replay_halted),
    .stopped                 (stopped),
    .running                 (running),
    .stopping                (stopping),
    .accepting               (accepting),
    .start_pulse             (start_pulse),
    .clear                   (clear),
    .overrun_flag            (overrun_flag),
    .verifying               (tong_busy),
    .record_queued           (det_valid),
    .eng_status              (eng_status),
    .block_written           (block_written),
    .slot_ended              (slot_ended),
    .cell_update             (cell_update),
    .decision_reflected      (next_last_seen),
    .cnt_blocks              (cnt_blocks),
    .cnt_replays             (cnt_replays),
    .cnt_updates             (cnt_updates),
    .cnt_latency             (cnt_latency)
  );

  // SAMPLE BUFFER
  sample_buffer u_buffer (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .smp_valid        (smp_valid),
    .smp_data         (smp_data),
    .accepting        (accepting),
    .stopped          (stopped),
    .clear            (clear),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_release     (read_release),
    .block_ready      (block_ready),
    .next_block_ready (next_block_ready),
    .read_sample      (read_sample),
    .block_written    (block_written),
    .overrun_flag     (overrun_flag),
    .cnt_overruns     (cnt_overruns)
  );

  // REPLAY
  gold_generator u_gold (
    .clk     (clk),
    .rst_n   (rst_sync_n),
    .taps_a  (active_taps_a),
    .taps_b  (active_taps_b),
    .init_a  (active_init_a),
    .init_b  (active_init_b),
    .step    (chip_step),
    .restart (chip_restart),
    .chip    (chip)
  );

  replay_sequencer #(
    .CORRELATORS (CORRELATORS)
  ) u_sequencer (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .stopped          (stopped),
    .running          (running),
    .stopping         (stopping),
    .start_pulse      (start_pulse),
    .search_passes_m1 (active_search_passes_m1),
    .verify_passes_m1 (active_verify_passes_m1),
    .groups_m1        (active_groups_m1),
    .replay_halted    (replay_halted),
    .slot_ended       (slot_ended),
    .block_ready      (block_ready),
    .next_block_ready (next_block_ready),
    .read_sample      (read_sample),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_release     (read_release),
    .chip             (chip),
    .chip_step        (chip_step),
    .chip_restart     (chip_restart),
    .tong_busy        (tong_busy),
    .candidate_group  (candidate_group),
    .tong_cell_seen   (tong_cell_seen),
    .tong_last_seen   (tong_last_seen),
    .next_mode        (next_mode),
    .next_group       (next_group),
    .next_first       (next_first),
    .next_last        (next_last),
    .next_cell_seen   (next_cell_seen),
    .next_last_seen   (next_last_seen),
    .bc_valid         (bc_valid),
    .bc_i             (bc_i),
    .bc_q             (bc_q),
    .bc_addr          (bc_addr),
    .bc_chip          (bc_chip),
    .bc_chip_valid    (bc_chip_valid),
    .bc_slot          (bc_slot),
    .bc_slot_first    (bc_slot_first),
    .bc_slot_last     (bc_slot_last),
    .asg_mode         (asg_mode),
    .asg_group        (asg_group),
    .asg_first        (asg_first),
    .asg_last         (asg_last),
    .cfg_init         (cfg_init)
  );

  // TILES
  // The tile is hardened once, so it is instantiated without a parameter override and its
  // CORRELATORS default must equal the top's.
  acq_tile u_tile0 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .tile_id        (2'd0),
    .bc_valid       (bc_valid),
    .bc_i           (bc_i),
    .bc_q           (bc_q),
    .bc_addr        (bc_addr),
    .bc_chip        (bc_chip),
    .bc_chip_valid  (bc_chip_valid),
    .bc_slot        (bc_slot),
    .bc_slot_first  (bc_slot_first),
    .bc_slot_last   (bc_slot_last),
    .asg_mode       (asg_mode),
    .asg_group      (asg_group),
    .asg_first      (asg_first),
    .asg_last       (asg_last),
    .cfg_freq_start (active_freq_start),
    .cfg_freq_step  (active_freq_step),
    .cfg_noise_init (active_noise_init),
    .cfg_init       (cfg_init),
    .cell_valid     (cell_valid[0]),
    .cell_phase     (cell_phase[0]),
    .cell_stat      (cell_stat[0]),
    .cell_noise     (cell_noise[0]),
    .cell_mode      (cell_mode[0]),
    .cell_group     (cell_group[0]),
    .cell_last      (cell_last[0]),
    .cell_update    (cell_update[0])
  );

  acq_tile u_tile1 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .tile_id        (2'd1),
    .bc_valid       (bc_valid),
    .bc_i           (bc_i),
    .bc_q           (bc_q),
    .bc_addr        (bc_addr),
    .bc_chip        (bc_chip),
    .bc_chip_valid  (bc_chip_valid),
    .bc_slot        (bc_slot),
    .bc_slot_first  (bc_slot_first),
    .bc_slot_last   (bc_slot_last),
    .asg_mode       (asg_mode),
    .asg_group      (asg_group),
    .asg_first      (asg_first),
    .asg_last       (asg_last),
    .cfg_freq_start (active_freq_start),
    .cfg_freq_step  (active_freq_step),
    .cfg_noise_init (active_noise_init),
    .cfg_init       (cfg_init),
    .cell_valid     (cell_valid[1]),
    .cell_phase     (cell_phase[1]),
    .cell_stat      (cell_stat[1]),
    .cell_noise     (cell_noise[1]),
    .cell_mode      (cell_mode[1]),
    .cell_group     (cell_group[1]),
    .cell_last      (cell_last[1]),
    .cell_update    (cell_update[1])
  );

  acq_tile u_tile2 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .tile_id        (2'd2),
    .bc_valid       (bc_valid),
    .bc_i           (bc_i),
    .bc_q           (bc_q),
    .bc_addr        (bc_addr),
    .bc_chip        (bc_chip),
    .bc_chip_valid  (bc_chip_valid),
    .bc_slot        (bc_slot),
    .bc_slot_first  (bc_slot_first),
    .bc_slot_last   (bc_slot_last),
    .asg_mode       (asg_mode),
    .asg_group      (asg_group),
    .asg_first      (asg_first),
    .asg_last       (asg_last),
    .cfg_freq_start (active_freq_start),
    .cfg_freq_step  (active_freq_step),
    .cfg_noise_init (active_noise_init),
    .cfg_init       (cfg_init),
    .cell_valid     (cell_valid[2]),
    .cell_phase     (cell_phase[2]),
    .cell_stat      (cell_stat[2]),
    .cell_noise     (cell_noise[2]),
    .cell_mode      (cell_mode[2]),
    .cell_group     (cell_group[2]),
    .cell_last      (cell_last[2]),
    .cell_update    (cell_update[2])
  );

  acq_tile u_tile3 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .tile_id        (2'd3),
    .bc_valid       (bc_valid),
    .bc_i           (bc_i),
    .bc_q           (bc_q),
    .bc_addr        (bc_addr),
    .bc_chip        (bc_chip),
    .bc_chip_valid  (bc_chip_valid),
    .bc_slot        (bc_slot),
    .bc_slot_first  (bc_slot_first),
    .bc_slot_last   (bc_slot_last),
    .asg_mode       (asg_mode),
    .asg_group      (asg_group),
    .asg_first      (asg_first),
    .asg_last       (asg_last),
    .cfg_freq_start (active_freq_start),
    .cfg_freq_step  (active_freq_step),
    .cfg_noise_init (active_noise_init),
    .cfg_init       (cfg_init),
    .cell_valid     (cell_valid[3]),
    .cell_phase     (cell_phase[3]),
    .cell_stat      (cell_stat[3]),
    .cell_noise     (cell_noise[3]),
    .cell_mode      (cell_mode[3]),
    .cell_group     (cell_group[3]),
    .cell_last      (cell_last[3]),
    .cell_update    (cell_update[3])
  );

  assign scan_out[19:16] = '0;

  // DETECTION PATH
  cfar_threshold u_cfar (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .alpha_search     (active_alpha_search),
    .alpha_verify     (active_alpha_verify),
    .alpha_load       (stopped),
    .cfg_alpha_search (cfg_alpha_search),
    .cfg_alpha_verify (cfg_alpha_verify),
    .cell_valid       (cell_valid),
    .cell_phase       (cell_phase),
    .cell_stat        (cell_stat),
    .cell_noise       (cell_noise),
    .cell_mode        (cell_mode),
    .cell_group       (cell_group),
    .cell_last        (cell_last),
    .input_valid      (input_valid),
    .valid            (threshold_valid),
    .phase            (threshold_phase),
    .stat             (threshold_stat),
    .noise            (threshold_noise),
    .mode             (threshold_mode),
    .group            (threshold_group),
    .last             (threshold_last),
    .threshold        (threshold)
  );

  tong_verifier u_tong (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .running         (running),
    .stopped         (stopped),
    .clear           (clear),
    .tong_a          (active_tong_a),
    .tong_b          (active_tong_b),
    .cell_seen       (|threshold_valid),
    .valid           (threshold_valid),
    .phase           (threshold_phase),
    .stat            (threshold_stat),
    .noise           (threshold_noise),
    .mode            (threshold_mode),
    .group           (threshold_group),
    .last            (threshold_last),
    .threshold       (threshold),
    .busy            (tong_busy),
    .candidate_group (candidate_group),
    .tong_cell_seen  (tong_cell_seen),
    .tong_last_seen  (tong_last_seen),
    .record_valid    (record_valid),
    .record_bin      (record_bin),
    .record_phase    (record_phase),
    .record_stat     (record_stat),
    .record_noise    (record_noise),
    .cnt_crossings   (cnt_crossings),
    .cnt_dropped     (cnt_dropped),
    .cnt_candidates  (cnt_candidates),
    .cnt_accepts     (cnt_accepts),
    .cnt_dismisses   (cnt_dismisses)
  );

  detection_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .clear        (clear),
    .record_valid (record_valid),
    .record_bin   (record_bin),
    .record_phase (record_phase),
    .record_stat  (record_stat),
    .record_noise (record_noise),
    .det_valid    (det_valid),
    .det_data     (det_data),
    .det_ready    (det_ready),
    .cnt_lost     (cnt_lost)
  );

  // DECISION LOOP CHECKS
  // A check that looks back N edges is judged only from the edge after N edges out of reset.
  // clk may stop across an engine reset, and the history would then still hold the cycles
  // before it. The edge count is for the checks alone, so synthesis leaves it out.
`ifndef SYNTHESIS
  logic [2:0] edges_out_of_reset;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      edges_out_of_reset <= 3'd0;
    end else if (edges_out_of_reset != 3'd7) begin
      edges_out_of_reset <= edges_out_of_reset + 3'd1;
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  loop_depth : assert property (@(posedge clk) disable iff (!rst_sync_n)
                                edges_out_of_reset >= 3'd3 |-> next_cell_seen == $past(input_valid, 3));
  loop_raise : assert property (@(posedge clk) disable iff (!rst_sync_n)
                                edges_out_of_reset >= 3'd1 && running && $rose(tong_busy)
                                |=> next_mode && next_group == candidate_group);
  loop_decide : assert property (@(posedge clk) disable iff (!rst_sync_n)
                                 edges_out_of_reset >= 3'd1 && running && $fell(tong_busy)
                                 |=> !next_mode && next_group == candidate_group && next_first
                                 && next_last == (active_search_passes_m1 == 4'd0));
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
