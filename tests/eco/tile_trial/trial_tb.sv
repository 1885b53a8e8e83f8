`timescale 1ns/1ps

module trial_tb;

  localparam int  CELLS = 32;
  localparam int  SLOT_SAMPLES = 8;
  localparam int  DUMP_WAIT = 120;
  localparam int  SWEEP_WAIT = 400;
  localparam logic [15:0] NOISE_INIT = 16'h0123;

  // CLOCK
  // Read in the declaration, so that the period is set before any initial block starts.
  function automatic real period_plusarg();
    real period;
    if (!$value$plusargs("period_ns=%f", period) || period <= 0.0) begin
      $display("TRIAL FAIL no +period_ns= given");
      $fatal(1, "no +period_ns= given");
    end
    return period;
  endfunction

  real  period_ns = period_plusarg();
  logic clk;

  initial begin
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DEVICE UNDER TEST
  logic        rst_n;
  logic [3:0]  scan_out;
  logic [1:0]  tile_id;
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
  logic [31:0] cfg_freq_start;
  logic [31:0] cfg_freq_step;
  logic [15:0] cfg_noise_init;
  logic        cfg_init;
  logic        cell_valid;
  logic [7:0]  cell_phase;
  logic [31:0] cell_stat;
  logic [15:0] cell_noise;
  logic        cell_mode;
  logic [4:0]  cell_group;
  logic        cell_last;
  logic        cell_update;

  acq_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .tile_id        (tile_id),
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
    .cfg_freq_start (cfg_freq_start),
    .cfg_freq_step  (cfg_freq_step),
    .cfg_noise_init (cfg_noise_init),
    .cfg_init       (cfg_init),
    .cell_valid     (cell_valid),
    .cell_phase     (cell_phase),
    .cell_stat      (cell_stat),
    .cell_noise     (cell_noise),
    .cell_mode      (cell_mode),
    .cell_group     (cell_group),
    .cell_last      (cell_last),
    .cell_update    (cell_update)
  );

  // CHECKS
  bit    expect_old;
  int    failures = 0;
  bit    counting = 1'b0;
  int    valid_count;
  int    update_count;
  int    noise_errors;
  string first_failure = "";

  function automatic void fail(input string message);
    failures++;
    if (first_failure == "")
      first_failure = message;
    $display("check failed: %s (at %0.1f ns)", message, $realtime);
  endfunction

  // Outputs are read at the falling edge, after the rising edge that set them.
  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      if ($isunknown(cell_valid) || $isunknown(cell_update))
        fail($sformatf("cell_valid %b or cell_update %b unknown", cell_valid, cell_update));
      if (counting) begin
        if (cell_valid === 1'b1) begin
          valid_count++;
          if (cell_noise !== NOISE_INIT)
            noise_errors++;
        end
        if (cell_update === 1'b1)
          update_count++;
      end
    end
  end

  initial begin
    #(period_ns * 5000.0);
    $display("TRIAL FAIL watchdog expired");
    $finish;
  end

  // DRIVER
  // Inputs change a little after a rising edge, as from the top's registers.
  task automatic tick();
    @(posedge clk);
    #(period_ns / 10.0);
  endtask

  task automatic idle_inputs();
    bc_valid = 1'b0;
    bc_chip_valid = 1'b0;
    bc_slot_first = 1'b0;
    bc_slot_last = 1'b0;
    cfg_init = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      tick();
      idle_inputs();
    end
  endtask

  // One short slot 0 of a search dwell's only pass, so that every correlator dumps a cell.
  task automatic last_pass_slot(input logic [4:0] group);
    for (int n = 0; n < SLOT_SAMPLES; n++) begin
      tick();
      idle_inputs();
      bc_valid = 1'b1;
      bc_chip_valid = 1'b1;
      bc_chip = 1'($urandom);
      bc_addr = 8'(n);
      bc_i = 8'($urandom);
      bc_q = 8'($urandom);
      if (n == 0) begin
        bc_slot_first = 1'b1;
        bc_slot = 4'd0;
        asg_mode = 1'b0;
        asg_group = group;
        asg_first = 1'b1;
        asg_last = 1'b1;
      end
      if (n == SLOT_SAMPLES - 1)
        bc_slot_last = 1'b1;
    end
  endtask

  task automatic count_slot(input logic [4:0] group, output int valids, output int updates, output int bad_noise);
    valid_count = 0;
    update_count = 0;
    noise_errors = 0;
    counting = 1'b1;
    last_pass_slot(group);
    idle(DUMP_WAIT);
    counting = 1'b0;
    valids = valid_count;
    updates = update_count;
    bad_noise = noise_errors;
  endtask

  // SCENARIO
  int valids;
  int updates;
  int bad_noise;
  int expected;

  initial begin
    expect_old = $test$plusargs("expect_old");
    rst_n = 1'b0;
    tile_id = 2'd0;
    bc_i = '0;
    bc_q = '0;
    bc_addr = '0;
    bc_chip = 1'b0;
    bc_slot = '0;
    asg_mode = 1'b0;
    asg_group = '0;
    asg_first = 1'b0;
    asg_last = 1'b0;
    cfg_freq_start = 32'h0123_4567;
    cfg_freq_step = 32'h0010_0000;
    cfg_noise_init = NOISE_INIT;
    idle_inputs();
    idle(6);
    rst_n = 1'b1;
    idle(10);

    // the initialisation pulse as a START gives it, then a slot far too early, during the sweep
    tick();
    idle_inputs();
    cfg_init = 1'b1;
    idle(2);
    count_slot(5'd0, valids, updates, bad_noise);
    expected = expect_old ? CELLS : 0;
    $display("slot during the sweep: %0d cells valid, %0d statistic writes", valids, updates);
    if (updates != CELLS)
      fail($sformatf("%0d statistic writes during the sweep, expected %0d", updates, CELLS));
    if (valids != expected)
      fail($sformatf("%0d valid cells during the sweep, expected %0d", valids, expected));

    // the same pass once the sweep has ended
    idle(SWEEP_WAIT);
    count_slot(5'd0, valids, updates, bad_noise);
    $display("slot after the sweep: %0d cells valid, %0d statistic writes", valids, updates);
    if (updates != CELLS)
      fail($sformatf("%0d statistic writes after the sweep, expected %0d", updates, CELLS));
    if (valids != CELLS)
      fail($sformatf("%0d valid cells after the sweep, expected %0d", valids, CELLS));
    if (bad_noise != 0)
      fail($sformatf("%0d cells after the sweep without the initial noise entry", bad_noise));

    if (failures == 0)
      $display("TRIAL PASS");
    else
      $display("TRIAL FAIL %s (%0d checks failed, %s behaviour expected)", first_failure, failures,
               expect_old ? "old" : "new");
    $finish;
  end

endmodule
