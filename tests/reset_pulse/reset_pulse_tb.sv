`timescale 1ns/1ps

module reset_pulse_tb;

  // SETTINGS
  localparam int  PHASES = 3;
  localparam int  DELAYS = 4;
  localparam int  PULSES = 5;
  localparam int  OFFSETS = 300;
  localparam real OFFSET_STEP_NS = 0.1;

  real phase_ns [PHASES] = '{0.0, 2.1, 4.2};   // clk edge after the common hclk edge
  real delay_ns [DELAYS] = '{0.0, 0.3, 1.0, 1.5};
  real pulse_ns [PULSES] = '{1.0, 5.0, 10.0, 17.5, 20.0};

  localparam real    HCLK_HALF_NS = 5.0;
  localparam real    CLK_HALF_NS = 3.125;
  localparam longint COMMON_PS = 50000;        // both clocks line up again every 50 ns
  localparam int     QUIET_CYCLES = 8;         // hclk cycles with nothing moving
  localparam int     SETTLE_LIMIT = 400;       // hclk cycles before a case counts as hung
  localparam real    WATCHDOG_NS = 40.0e6;

  localparam logic [2:0] START = 3'b100;
  localparam logic [2:0] NO_COMMAND = 3'b000;

  localparam logic [188:0] HELD_SET = {
    32'h0123_4567, 32'h0000_1000,             // frequency start and step
    18'h00089, 18'h000A5, 18'h2AAAA, 18'h15555, // taps and initial states
    4'h3, 4'h5, 5'h0F, 4'h2, 4'h1,            // tong, groups and passes
    8'h30, 8'h50, 16'h0200                    // alphas and noise
  };

  // CLOCKS
  // hclk rises at 5 ns plus whole cycles. clk starts in line with it and is
  // moved to a new phase by stretching one low half while the link is idle.
  logic hclk = 1'b0;
  logic clk = 1'b0;
  real  clk_stretch_ns = 5.0 - CLK_HALF_NS;
  real  clk_phase_ns = 0.0;

  initial begin
    forever begin
      #(HCLK_HALF_NS) hclk = 1'b1;
      #(HCLK_HALF_NS) hclk = 1'b0;
    end
  end

  initial begin
    forever begin
      #(CLK_HALF_NS + clk_stretch_ns);
      clk_stretch_ns = 0.0;
      clk = 1'b1;
      #(CLK_HALF_NS) clk = 1'b0;
    end
  end

  // $realtime loses its fraction inside an expression in Verilator, so it is
  // read into a variable first.
  function automatic longint now_ps();
    real now_ns;

    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  // DEVICE UNDER TEST
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         command_valid = 1'b0;
  logic [191:0] payload_next = {NO_COMMAND, HELD_SET};
  logic         busy;
  logic         in_flight;
  logic         engine_ready;
  logic         request_sent;
  logic         request_arrived;
  logic [191:0] payload;
  logic         acknowledge;
  logic         ready_sent;
  logic         ready_arrived;
  logic         wanted;
  logic         rst_sync_n;

  logic         cfg_capture;
  logic [31:0]  cfg_freq_start;
  logic [31:0]  cfg_freq_step;
  logic [17:0]  cfg_taps_a;
  logic [17:0]  cfg_taps_b;
  logic [17:0]  cfg_init_a;
  logic [17:0]  cfg_init_b;
  logic [3:0]   cfg_search_passes_m1;
  logic [3:0]   cfg_verify_passes_m1;
  logic [4:0]   cfg_groups_m1;
  logic [3:0]   cfg_tong_a;
  logic [3:0]   cfg_tong_b;
  logic [7:0]   cfg_alpha_search;
  logic [7:0]   cfg_alpha_verify;
  logic [15:0]  cfg_noise_init;
  logic         cmd_start;
  logic         cmd_stop;
  logic         cmd_clear;

  config_sender u_sender (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .command_valid (command_valid),
    .payload_next  (payload_next),
    .busy          (busy),
    .in_flight     (in_flight),
    .engine_ready  (engine_ready),
    .request       (request_sent),
    .payload       (payload),
    .acknowledge   (acknowledge),
    .ready         (ready_arrived),
    .wanted        (wanted)
  );

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (rst_sync_n)
  );

  config_receiver u_receiver (
    .clk                  (clk),
    .rst_sync_n           (rst_sync_n),
    .request              (request_arrived),
    .payload              (payload),
    .acknowledge          (acknowledge),
    .ready                (ready_sent),
    .wanted               (wanted),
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

  logic [188:0] captured_set;

  assign captured_set = {cfg_freq_start, cfg_freq_step, cfg_taps_a, cfg_taps_b, cfg_init_a, cfg_init_b,
                         cfg_tong_b, cfg_tong_a, cfg_groups_m1, cfg_verify_passes_m1, cfg_search_passes_m1,
                         cfg_alpha_verify, cfg_alpha_search, cfg_noise_init};

  // WIRE DELAYS
  // A delayed nonblocking assignment schedules every change on its own, so a
  // pulse shorter than the delay arrives whole. A delayed continuous
  // assignment would swallow it.
  real wire_delay_ns = 0.0;

  always @(request_sent) request_arrived <= #(wire_delay_ns) request_sent;
  always @(ready_sent) ready_arrived <= #(wire_delay_ns) ready_sent;

  // MONITOR
  // Counting starts when rst_n rises. rst_sync_n is low then, so every
  // capture counted belongs to the engine after the reset.
  logic watching = 1'b0;
  int   commands_taken = 0;
  int   reload_captures = 0;

  always @(posedge clk) begin
    if (watching && rst_sync_n === 1'b1) begin
      if (cmd_start !== 1'b0 || cmd_stop !== 1'b0 || cmd_clear !== 1'b0) begin
        commands_taken++;
      end else if (cfg_capture !== 1'b0) begin
        reload_captures++;
      end
    end
  end

  // SETTLING
  function automatic bit link_idle();
    return rst_sync_n === 1'b1 && ready_sent === 1'b1 && engine_ready === 1'b1 && busy === 1'b0
        && in_flight === 1'b0 && request_sent === 1'b0 && acknowledge === 1'b0 && wanted === 1'b0;
  endfunction

  task automatic wait_settled(output bit hung);
    int quiet;
    int cycles;

    quiet = 0;
    cycles = 0;
    while (quiet < QUIET_CYCLES && cycles < SETTLE_LIMIT) begin
      @(negedge hclk);
      cycles++;
      quiet = link_idle() ? quiet + 1 : 0;
    end
    hung = quiet < QUIET_CYCLES;
  endtask

  task automatic reset_both();
    bit hung;

    @(negedge hclk);
    hresetn = 1'b0;
    rst_n = 1'b0;
    #100;
    hresetn = 1'b1;
    rst_n = 1'b1;
    wait_settled(hung);
    if (hung) begin
      $display("RESET PULSE FAIL the link does not settle after a reset of both sides");
      $fatal(1, "link hung");
    end
  endtask

  // The falling hclk edge before an hclk rise at 5 ns plus a whole common period
  task automatic wait_common_edge();
    do @(negedge hclk); while (now_ps() % COMMON_PS != 0);
  endtask

  int phase_faults = 0;

  task automatic set_phase(input real target_ns);
    real    shift_ns;
    longint common_ps;
    longint lead_ps;
    bit     hung;

    shift_ns = target_ns - clk_phase_ns;
    if (shift_ns < 0.0) shift_ns += 2.0 * CLK_HALF_NS;
    if (shift_ns > 0.0) begin
      @(posedge clk);
      clk_stretch_ns = shift_ns;
      repeat (3) @(posedge clk);
      wait_settled(hung);
    end
    clk_phase_ns = target_ns;

    // check the clk edge against the common hclk edge
    wait_common_edge();
    common_ps = now_ps() + longint'(HCLK_HALF_NS * 1000.0);
    @(posedge clk);
    while (now_ps() < common_ps) @(posedge clk);
    lead_ps = (now_ps() - common_ps) % longint'(2.0 * CLK_HALF_NS * 1000.0);
    if (lead_ps != longint'(target_ns * 1000.0)) begin
      phase_faults++;
      $display("clk phase %.1f ns came out at %0d ps", target_ns, lead_ps);
    end
  endtask

  // ONE CASE
  // A START goes out at a common hclk edge and rst_n falls offset_ns later.
  int setup_faults = 0;

  task automatic run_case(input real offset_ns, input real length_ns, output bit took, output bit missed, output bit doubled);
    bit hung;

    commands_taken = 0;
    reload_captures = 0;
    wait_common_edge();
    command_valid = 1'b1;
    payload_next = {START, HELD_SET};
    @(posedge hclk);

    fork
      begin
        if (offset_ns > 0.0) #(offset_ns);
        rst_n = 1'b0;
        #(length_ns);
        rst_n = 1'b1;
        watching = 1'b1;
      end
      begin
        @(negedge hclk);
        if (request_sent !== 1'b1) setup_faults++;
        command_valid = 1'b0;
        payload_next = {NO_COMMAND, HELD_SET};
      end
    join

    wait_settled(hung);
    watching = 1'b0;
    took = commands_taken != 0;
    missed = hung || reload_captures == 0 || captured_set !== HELD_SET;

    // A second command-free capture is allowed. When the slave sees the engine's request for
    // its set before it sees the reset, it sends the held set twice, and both copies are equal.
    doubled = reload_captures > 1;
    if (hung) reset_both();
  endtask

  // SWEEP
  initial begin
    int  failed_settings;
    int  took_count;
    int  missed_count;
    int  doubled_count;
    bit  took;
    bit  missed;
    bit  doubled;
    bit  hung;

    failed_settings = 0;
    #50;
    hresetn = 1'b1;
    rst_n = 1'b1;
    wait_settled(hung);
    if (hung) begin
      $display("RESET PULSE FAIL the link does not settle after power-up");
      $fatal(1, "link hung");
    end

    for (int phase = 0; phase < PHASES; phase++) begin
      set_phase(phase_ns[phase]);
      for (int delay = 0; delay < DELAYS; delay++) begin
        wire_delay_ns = delay_ns[delay];
        for (int pulse = 0; pulse < PULSES; pulse++) begin
          took_count = 0;
          missed_count = 0;
          doubled_count = 0;
          for (int offset = 0; offset < OFFSETS; offset++) begin
            run_case(offset * OFFSET_STEP_NS, pulse_ns[pulse], took, missed, doubled);
            took_count += took;
            missed_count += missed;
            doubled_count += doubled;
          end
          $display("phase %.1f ns delay %.1f ns pulse %.1f ns: %0d of %0d took the command, %0d without reload, %0d captured twice",
                   phase_ns[phase], delay_ns[delay], pulse_ns[pulse], took_count, OFFSETS, missed_count, doubled_count);
          if (took_count != 0 || missed_count != 0) failed_settings++;
        end
      end
    end

    if (setup_faults != 0) $display("%0d STARTs did not leave the sender on their edge", setup_faults);
    if (failed_settings == 0 && setup_faults == 0 && phase_faults == 0) begin
      $display("RESET PULSE PASS");
      $finish;
    end else begin
      $display("RESET PULSE FAIL in %0d settings", failed_settings);
      $fatal(1, "reset pulse check failed");
    end
  end

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    $display("RESET PULSE FAIL the sweep did not finish in %.0f ns", WATCHDOG_NS);
    $fatal(1, "watchdog");
  end

endmodule
