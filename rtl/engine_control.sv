// Run state, active configuration copy and the engine's own counters.
module engine_control (
  input  logic        clk,
  input  logic        rst_n,

  // captured configuration and commands
  input  logic        cmd_start,
  input  logic        cmd_stop,
  input  logic        cmd_clear,
  input  logic [31:0] cfg_freq_start,
  input  logic [31:0] cfg_freq_step,
  input  logic [17:0] cfg_taps_a,
  input  logic [17:0] cfg_taps_b,
  input  logic [17:0] cfg_init_a,
  input  logic [17:0] cfg_init_b,
  input  logic [3:0]  cfg_search_passes_m1,
  input  logic [3:0]  cfg_verify_passes_m1,
  input  logic [4:0]  cfg_groups_m1,
  input  logic [3:0]  cfg_tong_a,
  input  logic [3:0]  cfg_tong_b,
  input  logic [7:0]  cfg_alpha_search,
  input  logic [7:0]  cfg_alpha_verify,
  input  logic [15:0] cfg_noise_init,

  // active configuration
  output logic [31:0] active_freq_start,
  output logic [31:0] active_freq_step,
  output logic [17:0] active_taps_a,
  output logic [17:0] active_taps_b,
  output logic [17:0] active_init_a,
  output logic [17:0] active_init_b,
  output logic [3:0]  active_search_passes_m1,
  output logic [3:0]  active_verify_passes_m1,
  output logic [4:0]  active_groups_m1,
  output logic [3:0]  active_tong_a,
  output logic [3:0]  active_tong_b,
  output logic [7:0]  active_alpha_search,
  output logic [7:0]  active_alpha_verify,
  output logic [15:0] active_noise_init,

  // run state
  input  logic        replay_halted,
  output logic        stopped,
  output logic        running,
  output logic        stopping,
  output logic        accepting,
  output logic        start_pulse,
  output logic        clear,

  // status
  input  logic        overrun_flag,
  input  logic        verifying,
  input  logic        record_queued,
  output logic [7:0]  eng_status,

  // counter events
  input  logic        block_written,
  input  logic        slot_ended,
  input  logic [3:0]  cell_update,
  input  logic        decision_reflected,
  output logic [31:0] cnt_blocks,
  output logic [31:0] cnt_replays,
  output logic [31:0] cnt_updates,
  output logic [7:0]  cnt_latency
);

  // The first replay read must come at least 300 cycles after cfg_init reaches the tiles.
  localparam int INIT_CYCLES = 300;
  // A stop waits this long after the last replay read, so that the last cells, the write-back
  // and a noise update of the tiles are over before a new START can send cfg_init.
  localparam int DRAIN_CYCLES = 1023;

  typedef enum logic [1:0] {
    STATE_STOPPED,
    STATE_INITIALISING,
    STATE_RUNNING,
    STATE_STOPPING
  } run_state_t;

  run_state_t  state;
  logic [8:0]  init_count;
  logic [9:0]  drain_count;
  logic [3:0]  update_flags;
  logic [2:0]  update_sum;
  logic [7:0]  latency_timer;

  // RUN STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= STATE_STOPPED;
      init_count  <= '0;
      drain_count <= '0;
      start_pulse <= 1'b0;
    end else begin
      start_pulse <= 1'b0;
      case (state)
        STATE_STOPPED: begin
          if (cmd_start && !cmd_stop) begin
            state       <= STATE_INITIALISING;
            start_pulse <= 1'b1;
          end
          init_count  <= '0;
          drain_count <= '0;
        end

        STATE_INITIALISING: begin
          init_count <= init_count + 9'd1;
          if (cmd_stop) begin
            state <= STATE_STOPPING;
          end else if (init_count == 9'(INIT_CYCLES)) begin
            state <= STATE_RUNNING;
          end
        end

        STATE_RUNNING: begin
          if (cmd_stop) begin
            state <= STATE_STOPPING;
          end
        end

        default: begin
          if (replay_halted) begin
            drain_count <= drain_count + 10'd1;
            if (drain_count == 10'(DRAIN_CYCLES)) begin
              state <= STATE_STOPPED;
            end
          end
        end
      endcase
    end
  end

  assign stopped      = state == STATE_STOPPED;
  assign running      = state == STATE_RUNNING;
  assign stopping     = state == STATE_STOPPING;
  assign accepting    = state == STATE_INITIALISING || running;

  // ACTIVE CONFIGURATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_freq_start       <= '0;
      active_freq_step        <= '0;
      active_taps_a           <= 18'h00081;
      active_taps_b           <= 18'h000A1;
      active_init_a           <= 18'h3FFFF;
      active_init_b           <= 18'h3FFFF;
      active_search_passes_m1 <= 4'h3;
      active_verify_passes_m1 <= 4'h3;
      active_groups_m1        <= 5'h1F;
      active_tong_a           <= 4'h4;
      active_tong_b           <= 4'h2;
      active_alpha_search     <= 8'h40;
      active_alpha_verify     <= 8'h40;
      active_noise_init       <= 16'h0100;
    end else if (stopped) begin
      active_freq_start       <= cfg_freq_start;
      active_freq_step        <= cfg_freq_step;
      active_taps_a           <= cfg_taps_a;
      active_taps_b           <= cfg_taps_b;
      active_init_a           <= cfg_init_a;
      active_init_b           <= cfg_init_b;
      active_search_passes_m1 <= cfg_search_passes_m1;
      active_verify_passes_m1 <= cfg_verify_passes_m1;
      active_groups_m1        <= cfg_groups_m1;
      active_tong_a           <= cfg_tong_a;
      active_tong_b           <= cfg_tong_b;
      active_alpha_search     <= cfg_alpha_search;
      active_alpha_verify     <= cfg_alpha_verify;
      active_noise_init       <= cfg_noise_init;
    end
  end

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear      <= 1'b0;
      eng_status <= '0;
    end else begin
      clear         <= cmd_clear;
      eng_status[0] <= !stopped;
      eng_status[1] <= stopping;
      eng_status[2] <= state == STATE_INITIALISING;
      eng_status[3] <= 1'b0;
      eng_status[4] <= 1'b0;
      eng_status[5] <= overrun_flag;
      eng_status[6] <= verifying;
      eng_status[7] <= record_queued;
    end
  end

  // COUNTERS
  assign update_sum = 3'(update_flags[0]) + 3'(update_flags[1]) + 3'(update_flags[2]) + 3'(update_flags[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_flags <= '0;
      cnt_blocks   <= '0;
      cnt_replays  <= '0;
      cnt_updates  <= '0;
    end else begin
      update_flags <= cell_update;
      if (clear) begin
        cnt_blocks  <= '0;
        cnt_replays <= '0;
        cnt_updates <= '0;
      end else begin
        if (block_written) begin
          cnt_blocks <= cnt_blocks + 32'd1;
        end
        if (slot_ended) begin
          cnt_replays <= cnt_replays + 32'd1;
        end
        cnt_updates <= cnt_updates + 32'(update_sum);
      end
    end
  end

  // Cycles since the last replay read of the latest slot, so a slot's value is read
  // when the decision on its last cell reaches the next-assignment register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_timer <= 8'hFF;
      cnt_latency   <= '0;
    end else begin
      if (slot_ended) begin
        latency_timer <= 8'd1;
      end else if (latency_timer != 8'hFF) begin
        latency_timer <= latency_timer + 8'd1;
      end

      if (clear) begin
        cnt_latency <= '0;
      end else if (decision_reflected && latency_timer > cnt_latency) begin
        cnt_latency <= latency_timer;
      end
    end
  end

endmodule
