`timescale 1ns/1ps

module trial_tb;

  localparam logic [11:0] ADDR_COMMAND  = 12'h004;
  localparam logic [11:0] ADDR_STATUS   = 12'h008;
  localparam logic [11:0] ADDR_DWELL    = 12'h028;
  localparam logic [11:0] ADDR_ALPHA    = 12'h02C;
  localparam logic [11:0] ADDR_ACCEPTS  = 12'h058;
  localparam logic [11:0] ADDR_LOST     = 12'h060;
  localparam logic [11:0] ADDR_OVERRUNS = 12'h064;

  localparam logic [31:0] START  = 32'h1;
  localparam logic [31:0] CLEAR  = 32'h4;
  localparam logic [31:0] COMMIT = 32'h8;

  // one pass per dwell and one group, A = 1 and B = 0, alpha 0: every cell with energy
  // crosses, and each candidate is accepted after one verification pass
  localparam logic [31:0] DWELL_FAST = 32'h0001_0000;
  localparam logic [31:0] ALPHA_ZERO = 32'h0000_0000;

  localparam int RUNNING  = 0;
  localparam int IN_RESET = 3;
  localparam int TRANSFER = 4;
  localparam int LOSS     = 5;
  localparam int QUEUED   = 7;

  localparam real HCLK_PERIOD_NS = 10.0;
  localparam int  SAMPLE_GAP = 8;
  localparam int  LOSS_LIMIT_CYCLES = 60000;

  // CLOCKS
  // Read in the declaration, so that the period is set before any initial block starts.
  function automatic real period_plusarg();
    real period;
    if (!$value$plusargs("period_ns=%f", period) || period <= 0.0) begin
      $display("TRIAL FAIL no +period_ns= given");
      $fatal(1, "no +period_ns= given");
    end
    return period;
  endfunction

  real  clk_period_ns = period_plusarg();
  logic clk;
  logic hclk;

  initial begin
    clk = 1'b0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // The odd offset keeps hclk edges away from clk edges.
  initial begin
    hclk = 1'b0;
    #3.37;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // DEVICE UNDER TEST
  logic        rst_n;
  logic        hresetn;
  logic        smp_valid;
  logic [15:0] smp_data;
  logic        det_valid;
  logic [63:0] det_data;
  logic        det_ready;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [19:0] scan_out;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  acq_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .det_valid     (det_valid),
    .det_data      (det_data),
    .det_ready     (det_ready),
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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // CHECKS
  bit    expect_old;
  int    failures = 0;
  string first_failure = "";

  function automatic void fail(input string message);
    failures++;
    if (first_failure == "")
      first_failure = message;
    $display("check failed: %s (at %0.1f ns)", message, $realtime);
  endfunction

  task automatic finish_run();
    if (failures == 0)
      $display("TRIAL PASS");
    else
      $display("TRIAL FAIL %s (%0d checks failed, %s behaviour expected)", first_failure, failures,
               expect_old ? "old" : "new");
    $finish;
  endtask

  initial begin
    #((LOSS_LIMIT_CYCLES + 20000) * clk_period_ns);
    fail("watchdog expired");
    finish_run();
  end

  // AHB-LITE MASTER
  // Inputs change 1 ns after an hclk edge, and outputs are sampled at the falling edge before the
  // edge that ends a phase.
  task automatic bus_idle();
    ahb_hsel   = 1'b0;
    ahb_haddr  = 12'h000;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    ahb_hwdata = 32'h0;
  endtask

  task automatic bus_phase_end(output logic [31:0] rdata);
    logic ready;
    int   waits;
    waits = 0;
    forever begin
      @(negedge hclk);
      ready = ahb_hreadyout;
      rdata = ahb_hrdata;
      @(posedge hclk);
      if (ready === 1'b1)
        break;
      waits++;
      if (waits > 5000) begin
        fail("AHB transfer held in wait states for 5000 cycles");
        break;
      end
    end
  endtask

  task automatic bus_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    logic [31:0] ignored;
    @(posedge hclk);
    #1;
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;
    bus_phase_end(ignored);
    #1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : 32'h0;
    bus_phase_end(rdata);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bus_transfer(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bus_transfer(1'b0, address, 32'h0, data);
    if ($isunknown(data))
      fail($sformatf("read of 0x%03h returned unknown bits %h", address, data));
  endtask

  // Counters and status come from a snapshot up to 32 clk and 32 hclk cycles old.
  task automatic snapshot_wait();
    repeat (48) @(posedge clk);
    repeat (48) @(posedge hclk);
  endtask

  task automatic wait_status(input int index, input logic value, input int limit_cycles, input string what);
    logic [31:0] status;
    real         limit_ns;
    limit_ns = $realtime + limit_cycles * clk_period_ns;
    status = '0;
    while ($realtime < limit_ns) begin
      reg_read(ADDR_STATUS, status);
      if (status[index] === value)
        return;
      repeat (4) @(posedge hclk);
    end
    fail($sformatf("STATUS[%0d] did not become %0d within %0d cycles (%s), STATUS 0x%08h", index, value,
                   limit_cycles, what, status));
  endtask

  // SAMPLES
  // one sample every SAMPLE_GAP clk cycles, the rate at which replays run back to back
  bit stream_on = 1'b0;

  initial begin
    smp_valid = 1'b0;
    smp_data = 16'h0;
    forever begin
      @(negedge clk);
      smp_valid = 1'b0;
      if (stream_on) begin
        repeat (SAMPLE_GAP - 1) @(negedge clk);
        smp_valid = stream_on;
        smp_data = 16'($urandom);
      end
    end
  end

  // SCENARIO
  logic [31:0] status;
  logic [31:0] lost;
  logic [31:0] accepts;
  logic [31:0] overruns;
  real         limit_ns;
  logic        expected_flag;

  initial begin
    expect_old = $test$plusargs("expect_old");
    bus_idle();
    rst_n = 1'b0;
    hresetn = 1'b0;
    det_ready = 1'b0;
    repeat (20) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    repeat (3) @(negedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 1'b1;

    // reload after rst_n, then the fast configuration and START
    wait_status(IN_RESET, 1'b0, 2000, "engine out of reset");
    wait_status(TRANSFER, 1'b0, 2000, "configuration reload");
    reg_write(ADDR_DWELL, DWELL_FAST);
    reg_write(ADDR_ALPHA, ALPHA_ZERO);
    reg_write(ADDR_COMMAND, COMMIT | START);
    wait_status(RUNNING, 1'b1, 4000, "START");
    stream_on = 1'b1;

    // The tracking loops take nothing, so the fifth record finds the queue full. Until then
    // no data is lost and STATUS[5] is 0.
    wait_status(QUEUED, 1'b1, LOSS_LIMIT_CYCLES, "first record");
    lost = '0;
    limit_ns = $realtime + LOSS_LIMIT_CYCLES * clk_period_ns;
    while (lost == 0 && $realtime < limit_ns) begin
      reg_read(ADDR_STATUS, status);
      reg_read(ADDR_LOST, lost);
      if (lost == 0 && status[LOSS] !== 1'b0)
        fail($sformatf("STATUS 0x%08h shows lost data before any loss", status));
      repeat (16) @(posedge hclk);
    end
    if (lost == 0) begin
      fail("no record was lost");
      finish_run();
    end

    snapshot_wait();
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_ACCEPTS, accepts);
    reg_read(ADDR_LOST, lost);
    reg_read(ADDR_OVERRUNS, overruns);
    expected_flag = expect_old ? 1'b0 : 1'b1;
    $display("after the loss: STATUS 0x%08h, ACCEPTS %0d, LOST %0d, OVERRUNS %0d", status, accepts, lost, overruns);
    if (overruns != 0)
      fail($sformatf("%0d overruns, so STATUS[5] does not tell a lost record", overruns));
    if (status[QUEUED] !== 1'b1)
      fail($sformatf("STATUS 0x%08h shows no queued record with the queue full", status));
    if (status[LOSS] !== expected_flag)
      fail($sformatf("STATUS[5] is %b after a lost record, expected %b", status[LOSS], expected_flag));

    // drain the queue, then CLEAR takes the flag and the counter back to 0
    det_ready = 1'b1;
    repeat (16) @(posedge clk);
    reg_write(ADDR_COMMAND, CLEAR);
    snapshot_wait();
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_LOST, lost);
    $display("after CLEAR: STATUS 0x%08h, LOST %0d", status, lost);
    if (lost != 0)
      fail($sformatf("LOST is %0d after CLEAR", lost));
    if (status[LOSS] !== 1'b0)
      fail($sformatf("STATUS[5] is %b after CLEAR", status[LOSS]));

    stream_on = 1'b0;
    finish_run();
  end

endmodule
