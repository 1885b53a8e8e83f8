`timescale 1ns/1ps

module reset_pulse_tb;

  // SETTINGS
  localparam int  PHASES = 3;
  localparam int  LINK_SETTINGS = 9;
  localparam int  PULSES = 7;
  localparam int  OFFSETS = 300;
  localparam real OFFSET_STEP_NS = 0.1;
  localparam int  LATE_LEADS = 400;            // rst_n 0.1 to 40 ns ahead of a START

  localparam int  FINE_PHASES = 25;            // +phases=fine, 0 to 6 ns in 0.25 ns steps
  localparam real FINE_STEP_NS = 0.25;

  real phase_ns [PHASES] = '{0.0, 2.1, 4.2};   // clk edge after the common hclk edge
  real pulse_ns [PULSES] = '{1.0, 3.0, 5.0, 7.0, 10.0, 17.5, 20.0};

  // configuration wires, one setting a row
  real request_delay_ns     [LINK_SETTINGS] = '{0.0, 0.3, 1.0, 1.5, 2.0, 4.0, 6.0, 6.25, 6.25};
  real acknowledge_delay_ns [LINK_SETTINGS] = '{0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0,  6.25};
  real ready_delay_ns       [LINK_SETTINGS] = '{0.0, 0.3, 1.0, 1.5, 0.0, 0.0, 0.0, 0.0,  6.25};
  real wanted_delay_ns      [LINK_SETTINGS] = '{0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0,  6.25};
  real payload_delay_ns     [LINK_SETTINGS] = '{0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0,  6.25};

  // fabric reset wires, one setting a row; ready and wanted do not move in these cases
  localparam int  FABRIC_SETTINGS = 6;
  localparam int  FABRIC_LENGTHS = 2;
  localparam int  FABRIC_OFFSETS = 801;        // hresetn 0 to 80 ns after a START
  localparam int  START_EDGES = 5;             // hclk edges in the common period
  localparam real RELEASE_NS = 0.2;            // hresetn rises this long after an hclk edge

  int  fabric_cycles [FABRIC_LENGTHS] = '{1, 3};  // least hclk cycles low

  real fabric_request_delay_ns     [FABRIC_SETTINGS] = '{0.0, 6.25, 0.0,  6.25, 0.0,  6.25};
  real fabric_acknowledge_delay_ns [FABRIC_SETTINGS] = '{0.0, 0.0,  6.25, 6.25, 0.0,  6.25};
  real fabric_ready_delay_ns       [FABRIC_SETTINGS] = '{0.0, 0.0,  0.0,  0.0,  0.0,  6.25};
  real fabric_wanted_delay_ns      [FABRIC_SETTINGS] = '{0.0, 0.0,  0.0,  0.0,  0.0,  6.25};
  real fabric_payload_delay_ns     [FABRIC_SETTINGS] = '{0.0, 0.0,  0.0,  0.0,  6.25, 6.25};

  localparam int  STATUS_WIDTH = 64;
  localparam int  STATUS_SETTINGS = 6;
  localparam int  STATUS_PULSES = 5;
  localparam int  STATUS_OFFSETS = 1001;
  localparam real WINDOW_NS = 2000.0;          // checked after the engine's release
  localparam real NO_RESET_NS = 4000.0;

  real status_pulse_ns [STATUS_PULSES] = '{1.0, 5.0, 10.0, 17.5, 40.0};

  // status wires, one setting a row; link is every configuration wire
  real spread_ns                   [STATUS_SETTINGS] = '{2.0, 4.0, 6.25, 6.25, 6.25, 6.25};
  real status_request_delay_ns     [STATUS_SETTINGS] = '{0.0, 0.0, 0.0,  6.25, 0.0,  6.25};
  real status_acknowledge_delay_ns [STATUS_SETTINGS] = '{0.0, 0.0, 0.0,  0.0,  6.25, 6.25};
  real link_delay_ns               [STATUS_SETTINGS] = '{0.0, 0.0, 0.0,  0.0,  0.0,  6.25};

  localparam real    BOUND_NS = 6.25;          // set_max_delay on every crossing
  localparam real    HCLK_HALF_NS = 5.0;
  localparam real    CLK_HALF_NS = 3.125;
  localparam longint COMMON_PS = 50000;        // both clocks line up again every 50 ns
  localparam longint HCLK_PS = 10000;
  localparam int     QUIET_CYCLES = 8;         // hclk cycles with nothing moving
  localparam int     SETTLE_LIMIT = 400;       // hclk cycles before a case counts as hung
  localparam real    LINK_CASE_NS = 400.0;     // a configuration case takes about 300 ns
  localparam real    STATUS_CASE_NS = WINDOW_NS + 500.0;
  localparam real    FABRIC_CASE_NS = 500.0;
  localparam real    LINK_PHASE_NS = LINK_SETTINGS * PULSES * (OFFSETS + LATE_LEADS) * LINK_CASE_NS
                                     + FABRIC_SETTINGS * FABRIC_LENGTHS * START_EDGES * FABRIC_OFFSETS * FABRIC_CASE_NS;
  localparam real    STATUS_PHASE_NS = STATUS_SETTINGS * (STATUS_PULSES * STATUS_OFFSETS * STATUS_CASE_NS + NO_RESET_NS);
  localparam longint NEVER_PS = 64'h7FFF_FFFF_FFFF_FFFF;

  localparam logic [2:0] START = 3'b100;
  localparam logic [2:0] STOP = 3'b010;
  localparam logic [2:0] NO_COMMAND = 3'b000;

  localparam logic [188:0] HELD_SET = {
    32'h0123_4567, 32'h0000_1000,             // frequency start and step
    18'h00089, 18'h000A5, 18'h2AAAA, 18'h15555, // taps and initial states
    4'h3, 4'h5, 5'h0F, 4'h2, 4'h1,            // tong, groups and passes
    8'h30, 8'h50, 16'h0200                    // alphas and noise
  };

  // Every bit of the second set differs from the first, so a capture of the wrong or a torn
  // payload shows.
  localparam logic [188:0] SECOND_SET = ~HELD_SET;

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

  // +phases=fine runs the link and fabric parts at every FINE_STEP_NS
  real link_phase_ns [$];

  function automatic void choose_phases();
    string phases;

    link_phase_ns.delete();
    if ($value$plusargs("phases=%s", phases) && phases == "fine") begin
      for (int i = 0; i < FINE_PHASES; i++) link_phase_ns.push_back(i * FINE_STEP_NS);
    end else begin
      foreach (phase_ns[i]) link_phase_ns.push_back(phase_ns[i]);
    end
  endfunction

  // Phases of the default list keep their one decimal in the report lines
  function automatic string phase_text(input real phase);
    real tenths;
    real rest;

    tenths = phase * 10.0;
    rest = tenths - real'(longint'(tenths));
    if (rest < 0.001 && rest > -0.001) return $sformatf("%.1f", phase);
    return $sformatf("%.2f", phase);
  endfunction

  // $realtime loses its fraction inside an expression in Verilator, so it is
  // read into a variable first.
  function automatic longint now_ps();
    real now_ns;

    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  // CONFIGURATION LINK
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         command_valid = 1'b0;
  logic [191:0] payload_next = {NO_COMMAND, HELD_SET};
  logic         busy;
  logic         in_flight;
  logic         engine_ready;
  logic         request_sent;
  logic         request_arrived;
  logic [191:0] payload_sent;
  logic [191:0] payload_arrived;
  logic         acknowledge_sent;
  logic         acknowledge_arrived;
  logic         ready_sent;
  logic         ready_arrived;
  logic         wanted_sent;
  logic         wanted_arrived;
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
    .payload       (payload_sent),
    .acknowledge   (acknowledge_arrived),
    .ready         (ready_arrived),
    .wanted        (wanted_arrived)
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
    .payload              (payload_arrived),
    .acknowledge          (acknowledge_sent),
    .ready                (ready_sent),
    .wanted               (wanted_sent),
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

  // STATUS LINK
  logic [31:0]             cycle_count;
  logic                    status_request_sent;
  logic                    status_request_arrived;
  logic [STATUS_WIDTH-1:0] status_payload_sent;
  logic [STATUS_WIDTH-1:0] status_payload_arrived;
  logic                    status_acknowledge_sent;
  logic                    status_acknowledge_arrived;
  logic [STATUS_WIDTH-1:0] status_data_out;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      cycle_count <= 32'd0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
    end
  end

  status_sender #(
    .WIDTH (STATUS_WIDTH)
  ) u_status_sender (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .data_in     ({~cycle_count, cycle_count}),
    .request     (status_request_sent),
    .payload     (status_payload_sent),
    .acknowledge (status_acknowledge_arrived)
  );

  status_receiver #(
    .WIDTH (STATUS_WIDTH)
  ) u_status_receiver (
    .hclk         (hclk),
    .request      (status_request_arrived),
    .payload      (status_payload_arrived),
    .acknowledge  (status_acknowledge_sent),
    .engine_ready (engine_ready),
    .data_out     (status_data_out)
  );

  // WIRE DELAYS
  // Each change forks a process that holds its value until the delay is over,
  // so a pulse shorter than the delay arrives whole. Verilator reads the value
  // of an intra-assignment delayed nonblocking assignment late and would
  // swallow such a pulse, and a delayed continuous assignment swallows it in
  // every simulator.
  real request_delay = 0.0;
  real acknowledge_delay = 0.0;
  real ready_delay = 0.0;
  real wanted_delay = 0.0;
  real payload_delay = 0.0;
  real status_request_delay = 0.0;
  real status_acknowledge_delay = 0.0;
  real bit_delay [STATUS_WIDTH];

  always @(request_sent) begin
    fork
      automatic logic value = request_sent;
      #(request_delay) request_arrived <= value;
    join_none
  end

  always @(acknowledge_sent) begin
    fork
      automatic logic value = acknowledge_sent;
      #(acknowledge_delay) acknowledge_arrived <= value;
    join_none
  end

  always @(ready_sent) begin
    fork
      automatic logic value = ready_sent;
      #(ready_delay) ready_arrived <= value;
    join_none
  end

  always @(wanted_sent) begin
    fork
      automatic logic value = wanted_sent;
      #(wanted_delay) wanted_arrived <= value;
    join_none
  end

  always @(payload_sent) begin
    fork
      automatic logic [191:0] value = payload_sent;
      #(payload_delay) payload_arrived <= value;
    join_none
  end

  always @(status_request_sent) begin
    fork
      automatic logic value = status_request_sent;
      #(status_request_delay) status_request_arrived <= value;
    join_none
  end

  always @(status_acknowledge_sent) begin
    fork
      automatic logic value = status_acknowledge_sent;
      #(status_acknowledge_delay) status_acknowledge_arrived <= value;
    join_none
  end

  // Each payload bit has its own delay, so a copy taken while the snapshot
  // moves shows old and new bits side by side.
  for (genvar i = 0; i < STATUS_WIDTH; i++) begin : g_status_bit
    logic arrived;

    always @(status_payload_sent[i]) begin
      fork
        automatic logic value = status_payload_sent[i];
        #(bit_delay[i]) arrived <= value;
      join_none
    end

    assign status_payload_arrived[i] = arrived;
  end

  task automatic set_link_delays(input real request_ns, input real acknowledge_ns, input real ready_ns,
                                 input real wanted_ns, input real payload_ns);
    request_delay = request_ns;
    acknowledge_delay = acknowledge_ns;
    ready_delay = ready_ns;
    wanted_delay = wanted_ns;
    payload_delay = payload_ns;
  endtask

  task automatic set_status_delays(input real spread, input real request_ns, input real acknowledge_ns);
    for (int i = 0; i < STATUS_WIDTH; i++) bit_delay[i] = spread * i / (STATUS_WIDTH - 1);
    status_request_delay = request_ns;
    status_acknowledge_delay = acknowledge_ns;
  endtask

  // COMMAND MONITOR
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

  // HANDSHAKE ORDER
  // The slave may drop its request on the acknowledge only once the engine has
  // acknowledged that very request, that is after the request reached it. A drop
  // because of a reset is not judged.
  longint request_rise_ps = 0;
  longint acknowledge_rise_ps = 0;
  logic   drop_on_acknowledge = 1'b0;
  int     early_drops = 0;

  always @(posedge request_sent) request_rise_ps = now_ps();
  always @(posedge acknowledge_sent) acknowledge_rise_ps = now_ps();

  always @(posedge hclk) begin
    drop_on_acknowledge <= request_sent === 1'b1 && hresetn === 1'b1 && u_sender.engine_ready === 1'b1
                           && u_sender.acknowledge_sync === 1'b1;
  end

  always @(negedge request_sent) begin
    if (watching && drop_on_acknowledge
        && acknowledge_rise_ps < request_rise_ps + longint'(request_delay * 1000.0)) begin
      early_drops++;
    end
  end

  // FABRIC MONITOR
  // hresetn leaves the engine running, so each capture in a fabric case belongs to
  // the first command or the second, and carries the set sent with it.
  logic   fabric_watching = 1'b0;
  longint release_edge_ps = 0;                 // hclk edge just before hresetn rises
  longint quiet_end_ps = 0;                    // last hclk edge on which no transfer may start
  int     first_captures = 0;
  int     second_captures = 0;
  int     wrong_sets = 0;
  int     early_starts = 0;

  always @(posedge clk) begin
    if (fabric_watching && rst_sync_n === 1'b1 && cfg_capture !== 1'b0) begin
      if ({cmd_start, cmd_stop, cmd_clear} === START) begin
        first_captures++;
        if (captured_set !== HELD_SET) wrong_sets++;
      end else if ({cmd_start, cmd_stop, cmd_clear} === STOP) begin
        second_captures++;
        if (captured_set !== SECOND_SET) wrong_sets++;
      end else begin
        wrong_sets++;
      end
    end
  end

  always @(posedge request_sent) begin
    if (fabric_watching && now_ps() > release_edge_ps && now_ps() <= quiet_end_ps) early_starts++;
  end

  // COPY MONITOR
  // A copy is judged at the falling hclk edge after it, from the word taken and
  // the last payload change at or before the copying edge. A change on that very
  // edge counts as 0 ns, although both simulators would still copy the old word.
  logic   copy_taken = 1'b0;
  longint copy_edge_ps = 0;
  longint change_ps = 0;
  longint previous_change_ps = 0;
  logic   status_watching = 1'b0;
  longint window_start_ps = NEVER_PS;
  longint window_end_ps = NEVER_PS;
  int     mixed_copies = 0;
  int     window_copies = 0;
  int     close_copies = 0;                    // in the window, under the bound

  // copies in the stretch without reset
  longint steady_start_ps = NEVER_PS;
  longint steady_end_ps = NEVER_PS;
  int     steady_copies = 0;
  int     steady_mixed = 0;
  longint steady_smallest_ps = NEVER_PS;

  always @(status_payload_sent) begin
    previous_change_ps = change_ps;
    change_ps = now_ps();
  end

  always @(posedge hclk) begin
    copy_taken <= u_status_receiver.copy === 1'b1 && engine_ready === 1'b1;
    copy_edge_ps <= now_ps();
  end

  always @(negedge hclk) begin
    longint margin_ps;
    bit     mixed;

    if (status_watching && copy_taken) begin
      margin_ps = copy_edge_ps - (change_ps <= copy_edge_ps ? change_ps : previous_change_ps);
      mixed = status_data_out[63:32] !== ~status_data_out[31:0];
      mixed_copies += mixed;
      if (copy_edge_ps >= window_start_ps && copy_edge_ps <= window_end_ps) begin
        window_copies++;
        if (margin_ps < longint'(BOUND_NS * 1000.0)) close_copies++;
      end
      if (copy_edge_ps >= steady_start_ps && copy_edge_ps < steady_end_ps) begin
        steady_copies++;
        steady_mixed += mixed;
        if (margin_ps < steady_smallest_ps) steady_smallest_ps = margin_ps;
      end
    end
  end

  function automatic void clear_case_counts();
    mixed_copies = 0;
    window_copies = 0;
    close_copies = 0;
    window_start_ps = NEVER_PS;
    window_end_ps = NEVER_PS;
  endfunction

  function automatic void clear_steady_counts();
    steady_copies = 0;
    steady_mixed = 0;
    steady_smallest_ps = NEVER_PS;
  endfunction

  // SETTLING
  function automatic bit link_idle();
    return rst_sync_n === 1'b1 && ready_sent === 1'b1 && ready_arrived === 1'b1 && engine_ready === 1'b1
        && busy === 1'b0 && in_flight === 1'b0 && request_sent === 1'b0 && request_arrived === 1'b0
        && acknowledge_sent === 1'b0 && acknowledge_arrived === 1'b0 && wanted_sent === 1'b0
        && wanted_arrived === 1'b0;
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

  // ONE CONFIGURATION CASE
  // A START goes out at a common hclk edge and rst_n falls offset_ns later.
  int setup_faults = 0;

  task automatic run_case(input real offset_ns, input real length_ns, output bit took, output bit missed, output bit doubled,
                          output bit dropped);
    bit hung;

    commands_taken = 0;
    reload_captures = 0;
    early_drops = 0;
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
    dropped = early_drops != 0;
    if (hung) reset_both();
  endtask

  // ONE LATE CASE
  // rst_n falls lead_ns before the hclk edge that sends a START, so the slave may
  // send it before it sees the reset. The command may act or not, but the
  // handshake must keep its order and the reload must follow.
  task automatic run_late_case(input real lead_ns, input real length_ns, output bit took, output bit missed,
                               output bit doubled, output bit dropped);
    bit hung;

    commands_taken = 0;
    reload_captures = 0;
    early_drops = 0;
    wait_common_edge();

    fork
      begin
        #(55.0 - lead_ns);
        rst_n = 1'b0;
        #(length_ns);
        rst_n = 1'b1;
        watching = 1'b1;
      end
      begin
        #(50.0);
        command_valid = 1'b1;
        payload_next = {START, HELD_SET};
        @(posedge hclk);
        @(negedge hclk);
        command_valid = 1'b0;
        payload_next = {NO_COMMAND, HELD_SET};
      end
    join

    wait_settled(hung);
    watching = 1'b0;
    took = commands_taken != 0;
    missed = hung || reload_captures == 0 || captured_set !== HELD_SET;
    doubled = reload_captures > 1;
    dropped = early_drops != 0;
    if (hung) reset_both();
  endtask

  // The first hclk rise at or after time_ps
  function automatic longint hclk_rise_ps(input longint time_ps);
    return HCLK_PS / 2 + (time_ps - HCLK_PS / 2 + HCLK_PS - 1) / HCLK_PS * HCLK_PS;
  endfunction

  // ONE FABRIC CASE
  // A START goes out start_edge hclk edges after a common edge, so the five edges of the
  // common period meet clk at five phases 1.25 ns apart. hresetn falls offset_ns later and
  // rises just after the first hclk edge at least cycles periods after its fall. A STOP
  // with the second set is written in the next cycle and held until the slave sends it.
  task automatic run_fabric_case(input int start_edge, input real offset_ns, input int cycles, output bit took,
                                 output bit first_twice, output bit second_missed, output bit second_twice,
                                 output bit wrong_set, output bit early, output bit dropped, output bit hung);
    int waited;

    first_captures = 0;
    second_captures = 0;
    wrong_sets = 0;
    early_starts = 0;
    early_drops = 0;
    release_edge_ps = NEVER_PS;
    quiet_end_ps = 0;
    wait_common_edge();
    repeat (start_edge) @(negedge hclk);
    fabric_watching = 1'b1;
    watching = 1'b1;
    command_valid = 1'b1;
    payload_next = {START, HELD_SET};
    @(posedge hclk);

    fork
      begin
        @(negedge hclk);
        command_valid = 1'b0;
        payload_next = {NO_COMMAND, HELD_SET};
      end
      begin
        if (offset_ns > 0.0) #(offset_ns);
        hresetn = 1'b0;
        release_edge_ps = hclk_rise_ps(now_ps() + cycles * HCLK_PS);
        quiet_end_ps = release_edge_ps + 4 * HCLK_PS;
        #(real'(release_edge_ps - now_ps()) / 1000.0 + RELEASE_NS);
        hresetn = 1'b1;
      end
    join

    // second command
    command_valid = 1'b1;
    payload_next = {STOP, SECOND_SET};
    waited = 0;
    while (request_sent !== 1'b1 && waited < SETTLE_LIMIT) begin
      @(negedge hclk);
      waited++;
    end
    command_valid = 1'b0;
    payload_next = {NO_COMMAND, SECOND_SET};

    wait_settled(hung);
    hung |= waited == SETTLE_LIMIT;
    fabric_watching = 1'b0;
    watching = 1'b0;
    took = first_captures != 0;
    first_twice = first_captures > 1;
    second_missed = second_captures == 0;
    second_twice = second_captures > 1;
    wrong_set = wrong_sets != 0;
    early = early_starts != 0;
    dropped = early_drops != 0;
    if (hung) reset_both();
  endtask

  // ONE STATUS CASE
  // The timeout is a module variable, since a forked process in Verilator
  // may not write a task's output after a delay.
  bit request_timed_out = 1'b0;

  task automatic wait_status_request(output bit timed_out);
    request_timed_out = 1'b0;
    fork
      @(posedge status_request_sent);
      begin
        repeat (SETTLE_LIMIT) @(negedge hclk);
        request_timed_out = 1'b1;
      end
    join_any
    disable fork;
    timed_out = request_timed_out;
  endtask

  // rst_n falls offset_ns after the sender raises its request, and the copies
  // are judged up to WINDOW_NS after the engine's release.
  task automatic run_status_case(input real offset_ns, input real length_ns,
                                 output bit mixed, output bit out_of_phase, output bit without_copy, output bit hung);
    bit timed_out;

    clear_case_counts();
    wait_status_request(timed_out);
    if (timed_out) begin
      mixed = mixed_copies != 0;
      out_of_phase = 1'b0;
      without_copy = 1'b0;
      hung = 1'b1;
      reset_both();
      return;
    end

    if (offset_ns > 0.0) #(offset_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    @(posedge rst_sync_n);
    window_start_ps = now_ps();
    window_end_ps = window_start_ps + longint'(WINDOW_NS * 1000.0);
    #(WINDOW_NS);
    repeat (2) @(negedge hclk);

    wait_settled(hung);
    mixed = mixed_copies != 0;
    out_of_phase = close_copies != 0;
    without_copy = window_copies == 0;
    if (hung) reset_both();
  endtask

  // STRETCH WITHOUT RESET
  // A long reset of both sides first, since a handshake that a short pulse put
  // out of phase may stay so for good.
  task automatic run_without_reset();
    reset_both();
    clear_steady_counts();
    steady_start_ps = now_ps();
    steady_end_ps = NEVER_PS;
    #(NO_RESET_NS);
    steady_end_ps = now_ps();
    repeat (2) @(negedge hclk);
  endtask

  // SCAN BYPASS
  // With test_mode high the reset goes straight from the pin, clk or no clk.
  logic bypass_rst_n = 1'b1;
  logic bypass_rst_sync_n;
  int   bypass_faults = 0;

  reset_sync u_bypass_sync (
    .clk        (clk),
    .rst_n      (bypass_rst_n),
    .test_mode  (1'b1),
    .rst_sync_n (bypass_rst_sync_n)
  );

  task automatic check_bypass();
    for (int step = 0; step < 6; step++) begin
      bypass_rst_n = step[0];
      #(0.1);
      if (bypass_rst_sync_n !== bypass_rst_n) bypass_faults++;
      #(7.0);
      if (bypass_rst_sync_n !== bypass_rst_n) bypass_faults++;
    end
  endtask

  // SWEEP
  // +part=link, +part=fabric, +part=status or +part=bypass runs one part alone.
  initial begin
    int  failed_settings;
    int  took_count;
    int  missed_count;
    int  doubled_count;
    int  mixed_count;
    int  out_of_phase_count;
    int  without_copy_count;
    int  hung_count;
    bit  took;
    bit  missed;
    bit  doubled;
    bit  mixed;
    bit  out_of_phase;
    bit  without_copy;
    bit  hung;
    bit  dropped;
    int  dropped_count;
    bit  first_twice;
    bit  second_missed;
    bit  second_twice;
    bit  wrong_set;
    bit  early;
    int  first_twice_count;
    int  second_missed_count;
    int  second_twice_count;
    int  wrong_set_count;
    int  early_count;
    string part;

    if (!$value$plusargs("part=%s", part)) part = "all";
    choose_phases();
    failed_settings = 0;
    #50;
    hresetn = 1'b1;
    rst_n = 1'b1;
    wait_settled(hung);
    if (hung) begin
      $display("RESET PULSE FAIL the link does not settle after power-up");
      $fatal(1, "link hung");
    end

    // scan bypass
    if (part == "all" || part == "bypass") begin
      check_bypass();
      $display("scan bypass: %0d faults", bypass_faults);
      if (bypass_faults != 0) failed_settings++;
    end

    // configuration transfer
    for (int phase = 0; phase < link_phase_ns.size() && (part == "all" || part == "link"); phase++) begin
      set_phase(link_phase_ns[phase]);
      for (int setting = 0; setting < LINK_SETTINGS; setting++) begin
        set_link_delays(request_delay_ns[setting], acknowledge_delay_ns[setting], ready_delay_ns[setting],
                        wanted_delay_ns[setting], payload_delay_ns[setting]);
        for (int pulse = 0; pulse < PULSES; pulse++) begin
          took_count = 0;
          missed_count = 0;
          doubled_count = 0;
          dropped_count = 0;
          for (int offset = 0; offset < OFFSETS; offset++) begin
            run_case(offset * OFFSET_STEP_NS, pulse_ns[pulse], took, missed, doubled, dropped);
            took_count += took;
            missed_count += missed;
            doubled_count += doubled;
            dropped_count += dropped;
          end
          $display("phase %s ns delay request %.2f acknowledge %.2f ready %.2f wanted %.2f payload %.2f ns pulse %.1f ns: %0d of %0d took the command, %0d without reload, %0d captured twice, %0d dropped before their acknowledge",
                   phase_text(link_phase_ns[phase]), request_delay_ns[setting], acknowledge_delay_ns[setting], ready_delay_ns[setting],
                   wanted_delay_ns[setting], payload_delay_ns[setting], pulse_ns[pulse],
                   took_count, OFFSETS, missed_count, doubled_count, dropped_count);
          if (took_count != 0 || missed_count != 0 || dropped_count != 0) failed_settings++;

          took_count = 0;
          missed_count = 0;
          doubled_count = 0;
          dropped_count = 0;
          for (int lead = 1; lead <= LATE_LEADS; lead++) begin
            run_late_case(lead * OFFSET_STEP_NS, pulse_ns[pulse], took, missed, doubled, dropped);
            took_count += took;
            missed_count += missed;
            doubled_count += doubled;
            dropped_count += dropped;
          end
          $display("late phase %s ns delay request %.2f acknowledge %.2f ready %.2f wanted %.2f payload %.2f ns pulse %.1f ns: %0d of %0d took the command, %0d without reload, %0d captured twice, %0d dropped before their acknowledge",
                   phase_text(link_phase_ns[phase]), request_delay_ns[setting], acknowledge_delay_ns[setting], ready_delay_ns[setting],
                   wanted_delay_ns[setting], payload_delay_ns[setting], pulse_ns[pulse],
                   took_count, LATE_LEADS, missed_count, doubled_count, dropped_count);
          if (missed_count != 0 || dropped_count != 0) failed_settings++;
        end
      end
    end

    // fabric reset alone
    for (int phase = 0; phase < link_phase_ns.size() && (part == "all" || part == "fabric"); phase++) begin
      set_phase(link_phase_ns[phase]);
      for (int setting = 0; setting < FABRIC_SETTINGS; setting++) begin
        set_link_delays(fabric_request_delay_ns[setting], fabric_acknowledge_delay_ns[setting],
                        fabric_ready_delay_ns[setting], fabric_wanted_delay_ns[setting], fabric_payload_delay_ns[setting]);
        for (int length = 0; length < FABRIC_LENGTHS; length++) begin
          took_count = 0;
          first_twice_count = 0;
          second_missed_count = 0;
          second_twice_count = 0;
          wrong_set_count = 0;
          early_count = 0;
          dropped_count = 0;
          hung_count = 0;
          for (int start_edge = 0; start_edge < START_EDGES; start_edge++) begin
            for (int offset = 0; offset < FABRIC_OFFSETS; offset++) begin
              run_fabric_case(start_edge, offset * OFFSET_STEP_NS, fabric_cycles[length], took, first_twice,
                              second_missed, second_twice, wrong_set, early, dropped, hung);
              took_count += took;
              first_twice_count += first_twice;
              second_missed_count += second_missed;
              second_twice_count += second_twice;
              wrong_set_count += wrong_set;
              early_count += early;
              dropped_count += dropped;
              hung_count += hung;
            end
          end
          $display("fabric phase %s ns delay request %.2f acknowledge %.2f ready %.2f wanted %.2f payload %.2f ns hresetn %0d cycles: %0d of %0d took the first command, %0d took it twice, %0d without the second, %0d took the second twice, %0d wrong sets, %0d started early, %0d dropped before their acknowledge%s",
                   phase_text(link_phase_ns[phase]), fabric_request_delay_ns[setting], fabric_acknowledge_delay_ns[setting],
                   fabric_ready_delay_ns[setting], fabric_wanted_delay_ns[setting], fabric_payload_delay_ns[setting],
                   fabric_cycles[length], took_count, START_EDGES * FABRIC_OFFSETS, first_twice_count, second_missed_count,
                   second_twice_count, wrong_set_count, early_count, dropped_count,
                   hung_count == 0 ? "" : $sformatf(", %0d hung", hung_count));
          if (first_twice_count != 0 || second_missed_count != 0 || second_twice_count != 0 || wrong_set_count != 0
              || early_count != 0 || dropped_count != 0 || hung_count != 0) failed_settings++;
        end
      end
    end
    payload_next = {NO_COMMAND, HELD_SET};

    // status handshake
    status_watching = 1'b1;
    for (int phase = 0; phase < PHASES && (part == "all" || part == "status"); phase++) begin
      set_link_delays(0.0, 0.0, 0.0, 0.0, 0.0);
      set_phase(phase_ns[phase]);
      for (int setting = 0; setting < STATUS_SETTINGS; setting++) begin
        set_link_delays(link_delay_ns[setting], link_delay_ns[setting], link_delay_ns[setting],
                        link_delay_ns[setting], link_delay_ns[setting]);
        set_status_delays(spread_ns[setting], status_request_delay_ns[setting], status_acknowledge_delay_ns[setting]);
        run_without_reset();
        $display("status phase %.1f ns spread %.2f ns request %.2f ns acknowledge %.2f ns link %.2f ns no reset: %0d copies, %0d mixed, the closest %.2f ns after a payload change",
                 phase_ns[phase], spread_ns[setting], status_request_delay_ns[setting], status_acknowledge_delay_ns[setting],
                 link_delay_ns[setting], steady_copies, steady_mixed, steady_copies == 0 ? 0.0 : steady_smallest_ps / 1000.0);
        if (steady_copies == 0 || steady_mixed != 0 || steady_smallest_ps < longint'(BOUND_NS * 1000.0)) failed_settings++;

        for (int pulse = 0; pulse < STATUS_PULSES; pulse++) begin
          mixed_count = 0;
          out_of_phase_count = 0;
          without_copy_count = 0;
          hung_count = 0;
          for (int offset = 0; offset < STATUS_OFFSETS; offset++) begin
            run_status_case(offset * OFFSET_STEP_NS, status_pulse_ns[pulse], mixed, out_of_phase, without_copy, hung);
            mixed_count += mixed;
            out_of_phase_count += out_of_phase;
            without_copy_count += without_copy;
            hung_count += hung;
          end
          $display("status phase %.1f ns spread %.2f ns request %.2f ns acknowledge %.2f ns link %.2f ns pulse %.1f ns: %0d of %0d mixed copies, %0d of %0d out of phase, %0d without a copy%s",
                   phase_ns[phase], spread_ns[setting], status_request_delay_ns[setting], status_acknowledge_delay_ns[setting],
                   link_delay_ns[setting], status_pulse_ns[pulse], mixed_count, STATUS_OFFSETS,
                   out_of_phase_count, STATUS_OFFSETS, without_copy_count,
                   hung_count == 0 ? "" : $sformatf(", %0d hung", hung_count));
          if (mixed_count != 0 || out_of_phase_count != 0 || without_copy_count != 0 || hung_count != 0) failed_settings++;
        end
      end
    end
    status_watching = 1'b0;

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
    string phases;
    real   limit_ns;

    limit_ns = 2.0 * (PHASES * (LINK_PHASE_NS + STATUS_PHASE_NS));
    if ($value$plusargs("phases=%s", phases) && phases == "fine") limit_ns += 2.0 * FINE_PHASES * LINK_PHASE_NS;
    #(limit_ns);
    $display("RESET PULSE FAIL the sweep did not finish in %.0f ns", limit_ns);
    $fatal(1, "watchdog");
  end

endmodule
