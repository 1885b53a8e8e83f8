--- a/tb/acq_tb.sv
+++ b/tb/acq_tb.sv
@@ -8,6 +8,8 @@
   localparam logic [11:0] ADDR_STATUS      = 12'h008;
   localparam logic [11:0] ADDR_FREQ_START  = 12'h010;
   localparam logic [11:0] ADDR_FREQ_STEP   = 12'h014;
+  localparam logic [11:0] ADDR_DWELL       = 12'h028;
+  localparam logic [11:0] ADDR_ALPHA       = 12'h02C;
   localparam logic [11:0] ADDR_NOISE_INIT  = 12'h030;
   localparam logic [11:0] ADDR_BLOCKS      = 12'h040;
   localparam logic [11:0] ADDR_REPLAYS     = 12'h044;
@@ -311,6 +313,147 @@
     reg_write(ADDR_COMMAND, bits);
   endtask
 
+  // ERROR RESPONSES
+  // one cycle judged at the falling edge, left 1 ns past the next rising edge
+  task automatic expect_cycle(input string what, input logic ready, input logic response, output logic [31:0] rdata);
+    @(negedge hclk);
+    rdata = ahb_hrdata;
+    if (ahb_hreadyout !== ready || ahb_hresp !== response)
+      fail($sformatf("%s: ahb_hreadyout %b ahb_hresp %b, expected %b %b", what, ahb_hreadyout, ahb_hresp, ready, response));
+    @(posedge hclk);
+    #1;
+  endtask
+
+  // a refused transfer alone on the bus
+  task automatic expect_error(input string what, input logic write, input logic [11:0] address, input logic [2:0] size,
+                              input logic [31:0] wdata);
+    logic [31:0] rdata;
+    @(posedge hclk);
+    #1;
+    bus_address(write, address, size);
+    expect_cycle({what, ", address phase"}, 1'b1, 1'b0, rdata);
+    bus_idle();
+    ahb_hwdata = write ? wdata : 32'h0;
+    expect_cycle({what, ", first ERROR cycle"}, 1'b0, 1'b1, rdata);
+    expect_cycle({what, ", second ERROR cycle"}, 1'b1, 1'b1, rdata);
+    if (!write && rdata !== 32'h0)
+      fail($sformatf("%s returned 0x%08h with its ERROR", what, rdata));
+    ahb_hwdata = 32'h0;
+    expect_cycle({what, ", after the ERROR"}, 1'b1, 1'b0, rdata);
+  endtask
+
+  task automatic expect_read_error(input string what, input logic [11:0] address);
+    expect_error(what, 1'b0, address, 3'd2, 32'h0);
+  endtask
+
+  // SCRIPTED TRANSFERS
+  // back to back, each address phase in the data phase before it
+  typedef struct {
+    logic        write;
+    logic [11:0] address;
+    logic [2:0]  size;
+    logic [31:0] wdata;
+    bit          error;       // ERROR response expected
+    bit          cancel;      // withdrawn to IDLE once the ERROR before it shows
+    bit          sequential;  // SEQ instead of NONSEQ
+  } scripted_transfer;
+
+  scripted_transfer script [$];
+  int               script_waits [$];
+  logic [31:0]      script_rdata [$];
+  bit               script_served [$];
+
+  function automatic void script_add(input logic write, input logic [11:0] address, input logic [2:0] size,
+                                     input logic [31:0] wdata, input bit error, input bit cancel = 1'b0,
+                                     input bit sequential = 1'b0);
+    scripted_transfer item;
+    item.write = write;
+    item.address = address;
+    item.size = size;
+    item.wdata = wdata;
+    item.error = error;
+    item.cancel = cancel;
+    item.sequential = sequential;
+    script.push_back(item);
+  endfunction
+
+  task automatic run_script(input string what);
+    int          next;
+    int          active;      // transfer in its data phase, -1 for none
+    int          offered;     // transfer in its address phase, -1 for none
+    int          cycle;       // cycles of the active data phase so far
+    logic        ready;
+    logic        response;
+    logic        expected_ready;
+    logic [31:0] rdata;
+    string       label;
+    script_waits.delete();
+    script_rdata.delete();
+    script_served.delete();
+    foreach (script[i]) begin
+      script_waits.push_back(0);
+      script_rdata.push_back(32'h0);
+      script_served.push_back(1'b0);
+    end
+    next = 0;
+    active = -1;
+    cycle = 0;
+    response = 1'b0;
+    @(posedge hclk);
+    #1;
+    while (next < script.size() || active >= 0) begin
+      offered = next < script.size() ? next : -1;
+      if (offered >= 0 && script[offered].cancel && cycle == 1 && response === 1'b1) begin
+        next++;
+        offered = -1;
+      end
+      if (offered >= 0) begin
+        bus_address(script[offered].write, script[offered].address, script[offered].size);
+        if (script[offered].sequential)
+          ahb_htrans = 2'b11;
+      end else
+        bus_idle();
+      ahb_hwdata = (active >= 0 && script[active].write) ? script[active].wdata : 32'h0;
+
+      @(negedge hclk);
+      ready = ahb_hreadyout;
+      response = ahb_hresp;
+      rdata = ahb_hrdata;
+      label = active < 0 ? {what, ", idle data phase"} : $sformatf("%s, transfer %0d at 0x%03h, data cycle %0d", what, active,
+                                                                  script[active].address, cycle);
+      if (active >= 0 && script[active].error) begin
+        expected_ready = cycle != 0;
+        if (ready !== expected_ready || response !== 1'b1)
+          fail($sformatf("%s: ahb_hreadyout %b ahb_hresp %b, expected %b 1", label, ready, response, expected_ready));
+        if (cycle != 0 && !script[active].write && rdata !== 32'h0)
+          fail($sformatf("%s: refused read returned 0x%08h", label, rdata));
+      end else if (response !== 1'b0 || (active < 0 && ready !== 1'b1))
+        fail($sformatf("%s: ahb_hreadyout %b ahb_hresp %b, expected OKAY", label, ready, response));
+
+      @(posedge hclk);
+      #1;
+      if (ready === 1'b1) begin
+        if (active >= 0) begin
+          script_waits[active] = cycle;
+          script_rdata[active] = rdata;
+        end
+        active = offered;
+        if (offered >= 0) begin
+          script_served[offered] = 1'b1;
+          next++;
+        end
+        cycle = 0;
+      end else begin
+        cycle++;
+        if (cycle > 5000) begin
+          fail($sformatf("%s: transfer %0d held in wait states for 5000 cycles", what, active));
+          break;
+        end
+      end
+    end
+    bus_idle();
+  endtask
+
   // CASE FILES
   string       case_name;
   logic [63:0] config_word [$];
@@ -612,10 +755,68 @@
     det_ready = ready;
   end
 
+  // RESPONSE MONITOR
+  localparam int RESPONSE_NONE   = 0;
+  localparam int RESPONSE_FIRST  = 1;
+  localparam int RESPONSE_SECOND = 2;
+
+  int   response_cycle;
+  logic response_read;       // the refused transfer is a read
+  int   errors_seen;
+
+  // ERROR expected from the register map
+  function automatic bit refused(input logic write, input logic [11:0] address, input logic [2:0] size);
+    logic [9:0] word;
+    bit         writable;
+    bit         mapped;
+    word = address[11:2];
+    writable = word == 10'h001 || (word >= 10'h004 && word <= 10'h00C);
+    mapped = writable || word == 10'h000 || word == 10'h002 || (word >= 10'h010 && word <= 10'h01A);
+    return write ? (!writable || size != 3'd2) : !mapped;
+  endfunction
+
+  // The expected response follows from the address phases seen on the bus, so every run judges
+  // it, whatever drove the transfers.
+  function automatic void check_response();
+    logic ready;
+    ready = ahb_hreadyout;
+    if (hresetn !== 1'b1) begin
+      if (monitor_on && ahb_hresp !== 1'b0)
+        fail("ahb_hresp is not OKAY while hresetn is low");
+      response_cycle = RESPONSE_NONE;
+      return;
+    end
+
+    if (monitor_on) begin
+      case (response_cycle)
+        RESPONSE_FIRST:
+          if (ready !== 1'b0 || ahb_hresp !== 1'b1)
+            fail($sformatf("first ERROR cycle has ahb_hreadyout %b ahb_hresp %b", ready, ahb_hresp));
+        RESPONSE_SECOND: begin
+          if (ready !== 1'b1 || ahb_hresp !== 1'b1)
+            fail($sformatf("second ERROR cycle has ahb_hreadyout %b ahb_hresp %b", ready, ahb_hresp));
+          if (response_read && ahb_hrdata !== 32'h0)
+            fail($sformatf("refused read returned 0x%08h", ahb_hrdata));
+        end
+        default:
+          if (ahb_hresp !== 1'b0)
+            fail("ahb_hresp is not OKAY");
+      endcase
+    end
+
+    if (response_cycle == RESPONSE_FIRST)
+      response_cycle = RESPONSE_SECOND;
+    else if (ready === 1'b1 && ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && refused(ahb_hwrite, ahb_haddr, ahb_hsize)) begin
+      response_cycle = RESPONSE_FIRST;
+      response_read = !ahb_hwrite;
+      errors_seen++;
+    end else
+      response_cycle = RESPONSE_NONE;
+  endfunction
+
   // bus response and reset ready
   always @(negedge hclk) begin
-    if (monitor_on && ahb_hresp !== 1'b0)
-      fail("ahb_hresp is not OKAY");
+    check_response();
     if (monitor_on && hresetn === 1'b0 && ahb_hreadyout !== 1'b1)
       fail("ahb_hreadyout is low while hresetn is low");
   end
@@ -1167,10 +1368,10 @@
     read_status(data);
     if (data[7:0] !== 8'h0)
       fail($sformatf("STATUS is 0x%08h after power-on", data));
-    expect_register("unused 0x00C", 12'h00C, 32'h0);
-    expect_register("unused 0x034", 12'h034, 32'h0);
-    expect_register("unused 0x06C", 12'h06C, 32'h0);
-    expect_register("unused 0xFFC", 12'hFFC, 32'h0);
+    expect_read_error("unused 0x00C", 12'h00C);
+    expect_read_error("unused 0x034", 12'h034);
+    expect_read_error("unused 0x06C", 12'h06C);
+    expect_read_error("unused 0xFFC", 12'hFFC);
     for (int i = 0; i < CONFIGS; i++) begin
       pattern = (32'h9E37_79B9 * (i + 1)) & config_mask[i];
       reg_write(config_address[i], pattern);
@@ -1340,6 +1541,194 @@
     finish_case();
   endtask
 
+  // BUS ERRORS
+  logic [31:0] expected_config [CONFIGS];
+
+  task automatic check_config(input string what);
+    for (int i = 0; i < CONFIGS; i++)
+      expect_register({config_name[i], " ", what}, config_address[i], expected_config[i]);
+  endtask
+
+  // hresetn in the first or second cycle of a refused read, then a refused write at once
+  task automatic reset_in_response(input int cycle, input logic [11:0] address, input logic [2:0] size);
+    logic [31:0] rdata;
+    string       what;
+    what = $sformatf("hresetn in ERROR cycle %0d", cycle);
+    @(posedge hclk);
+    #1;
+    bus_address(1'b0, 12'h034, 3'd2);
+    expect_cycle({what, ", address phase"}, 1'b1, 1'b0, rdata);
+    bus_idle();
+    if (cycle == 2)
+      expect_cycle({what, ", first ERROR cycle"}, 1'b0, 1'b1, rdata);
+    hresetn = 1'b0;
+    expect_cycle({what, ", hresetn low"}, 1'b1, 1'b0, rdata);
+    expect_cycle({what, ", hresetn low"}, 1'b1, 1'b0, rdata);
+
+    hresetn = 1'b1;
+    bus_address(1'b1, address, size);
+    expect_cycle({what, ", address phase after the release"}, 1'b1, 1'b0, rdata);
+    bus_idle();
+    ahb_hwdata = 32'hFFFF_FFFF;
+    expect_cycle({what, ", first ERROR cycle after the release"}, 1'b0, 1'b1, rdata);
+    expect_cycle({what, ", second ERROR cycle after the release"}, 1'b1, 1'b1, rdata);
+    ahb_hwdata = 32'h0;
+    expect_cycle({what, ", after the ERROR"}, 1'b1, 1'b0, rdata);
+  endtask
+
+  task automatic test_bus_error();
+    logic [11:0] unused [7] = '{12'h00C, 12'h034, 12'h038, 12'h03C, 12'h06C, 12'h800, 12'hFFC};
+    logic [31:0] identity;
+    logic [31:0] status;
+    logic [31:0] pattern;
+    logic [31:0] data;
+    logic [11:0] address;
+    int          first_config;
+
+    errors_seen = 0;
+    identity = {24'h414351, 8'(correlators)};
+    foreach (expected_config[i])
+      expected_config[i] = config_reset[i];
+    snapshot_wait();
+    read_status(status);
+
+    // unused addresses
+    foreach (unused[i]) begin
+      expect_error($sformatf("write of unused 0x%03h", unused[i]), 1'b1, unused[i], 3'd2, 32'hFFFF_FFFF);
+      expect_read_error($sformatf("read of unused 0x%03h", unused[i]), unused[i]);
+    end
+
+    // read-only registers
+    expect_error("write of ID", 1'b1, ADDR_ID, 3'd2, ~identity);
+    expect_register("ID after a refused write", ADDR_ID, identity);
+    expect_error("write of STATUS", 1'b1, ADDR_STATUS, 3'd2, ~status);
+    expect_register("STATUS after a refused write", ADDR_STATUS, status);
+    for (int i = 0; i <= COUNTERS; i++) begin
+      address = ADDR_BLOCKS + 12'(4 * i);
+      expect_error($sformatf("write of 0x%03h", address), 1'b1, address, 3'd2, 32'hFFFF_FFFF);
+      expect_register($sformatf("0x%03h after a refused write", address), address, 32'h0);
+    end
+
+    // narrow writes
+    for (int size = 0; size < 2; size++) begin
+      expect_error($sformatf("size %0d write of FREQ_START", size), 1'b1, ADDR_FREQ_START, 3'(size), 32'hFFFF_FFFF);
+      expect_register($sformatf("FREQ_START after a size %0d write", size), ADDR_FREQ_START, expected_config[0]);
+      expect_error($sformatf("size %0d write of DWELL", size), 1'b1, ADDR_DWELL, 3'(size), 32'h0);
+      expect_register($sformatf("DWELL after a size %0d write", size), ADDR_DWELL, expected_config[6]);
+    end
+
+    // A refused COMMAND write would start a transfer, and the word write behind it would wait.
+    script.delete();
+    script_add(1'b1, ADDR_COMMAND, 3'd0, START | COMMIT, 1'b1);
+    script_add(1'b1, ADDR_FREQ_START, 3'd2, 32'h1357_9BDF, 1'b0);
+    script_add(1'b1, ADDR_COMMAND, 3'd1, START | CLEAR | COMMIT, 1'b1);
+    script_add(1'b1, ADDR_FREQ_STEP, 3'd2, 32'h0246_8ACE, 1'b0);
+    run_script("narrow COMMAND writes");
+    if (script_waits[1] != 0 || script_waits[3] != 0)
+      fail($sformatf("writes behind narrow COMMAND writes took %0d and %0d wait states", script_waits[1], script_waits[3]));
+    expected_config[0] = 32'h1357_9BDF;
+    expected_config[1] = 32'h0246_8ACE;
+
+    // served and withdrawn in the second cycle
+    script.delete();
+    script_add(1'b0, 12'h03C, 3'd2, 32'h0, 1'b1);
+    script_add(1'b1, ADDR_FREQ_STEP, 3'd2, 32'hA5A5_0F0F, 1'b0);
+    script_add(1'b0, ADDR_FREQ_STEP, 3'd2, 32'h0, 1'b0);
+    script_add(1'b1, 12'h06C, 3'd2, 32'h1, 1'b1);
+    script_add(1'b1, ADDR_FREQ_STEP, 3'd2, 32'h5A5A_F0F0, 1'b0, 1'b1);
+    script_add(1'b0, ADDR_FREQ_STEP, 3'd2, 32'h0, 1'b0);
+    run_script("transfers in the second ERROR cycle");
+    expect_word("FREQ_STEP written in the second ERROR cycle", script_rdata[2], 32'hA5A5_0F0F);
+    if (script_served[4])
+      fail("transfer withdrawn in the second ERROR cycle was taken");
+    expect_word("FREQ_STEP after a withdrawn write", script_rdata[5], 32'hA5A5_0F0F);
+    expected_config[1] = 32'hA5A5_0F0F;
+
+    // back-to-back errors
+    script.delete();
+    script_add(1'b0, 12'h00C, 3'd2, 32'h0, 1'b1);
+    script_add(1'b1, ADDR_ID, 3'd2, 32'h0, 1'b1);
+    script_add(1'b1, ADDR_NOISE_INIT, 3'd0, 32'hFFFF_FFFF, 1'b1, 1'b0, 1'b1);
+    script_add(1'b0, 12'hFFC, 3'd2, 32'h0, 1'b1, 1'b0, 1'b1);
+    script_add(1'b1, ADDR_COMMAND, 3'd1, STOP, 1'b1);
+    script_add(1'b1, ADDR_LATENCY, 3'd2, 32'hFF, 1'b1);
+    script_add(1'b0, ADDR_ID, 3'd2, 32'h0, 1'b0);
+    run_script("back-to-back errors");
+    expect_word("ID read in the second ERROR cycle", script_rdata[6], identity);
+    expect_register("LATENCY after a refused write", ADDR_LATENCY, 32'h0);
+
+    // refused writes beside a configuration transfer
+    script.delete();
+    script_add(1'b1, ADDR_COMMAND, 3'd2, COMMIT, 1'b0);
+    script_add(1'b1, ADDR_FREQ_START, 3'd1, 32'hFFFF_FFFF, 1'b1);
+    script_add(1'b1, ADDR_COMMAND, 3'd0, START, 1'b1);
+    script_add(1'b1, ADDR_ALPHA, 3'd2, 32'h3C5A, 1'b0);
+    script_add(1'b0, ADDR_ALPHA, 3'd2, 32'h0, 1'b0);
+    run_script("refused writes during a transfer");
+    if (script_waits[3] == 0)
+      fail("configuration write during the transfer got no wait states");
+    expect_word("ALPHA written after the transfer", script_rdata[4], 32'h3C5A);
+    $display("configuration write beside refused writes: %0d wait states", script_waits[3]);
+    expected_config[7] = 32'h3C5A;
+    check_config("after refused writes during a transfer");
+
+    // BUSY, IDLE and no select, each judged in the cycle after it
+    @(posedge hclk);
+    #1;
+    bus_address(1'b0, 12'h00C, 3'd2);
+    ahb_htrans = 2'b01;
+    expect_cycle("before a BUSY to 0x00C", 1'b1, 1'b0, data);
+    ahb_htrans = 2'b00;
+    expect_cycle("BUSY to 0x00C", 1'b1, 1'b0, data);
+    bus_address(1'b1, ADDR_ID, 3'd0);
+    ahb_hsel = 1'b0;
+    expect_cycle("IDLE to 0x00C", 1'b1, 1'b0, data);
+    bus_idle();
+    expect_cycle("unselected byte write to ID", 1'b1, 1'b0, data);
+
+    // hresetn during a response
+    reset_in_response(1, ADDR_STATUS, 3'd2);
+    reset_in_response(2, ADDR_FREQ_START, 3'd1);
+    foreach (expected_config[i])
+      expected_config[i] = config_reset[i];
+    check_config("after hresetn in ERROR responses");
+
+    // every mapped register
+    script.delete();
+    script_add(1'b0, ADDR_ID, 3'd2, 32'h0, 1'b0);
+    script_add(1'b0, ADDR_COMMAND, 3'd2, 32'h0, 1'b0);
+    script_add(1'b0, ADDR_STATUS, 3'd2, 32'h0, 1'b0);
+    for (int i = 0; i <= COUNTERS; i++)
+      script_add(1'b0, ADDR_BLOCKS + 12'(4 * i), 3'd2, 32'h0, 1'b0);
+    script_add(1'b0, ADDR_ID, 3'd0, 32'h0, 1'b0);
+    script_add(1'b0, ADDR_STATUS, 3'd1, 32'h0, 1'b0);
+    first_config = script.size();
+    for (int i = 0; i < CONFIGS; i++) begin
+      pattern = (32'h6A09_E667 * (i + 3)) & config_mask[i];
+      script_add(1'b1, config_address[i], 3'd2, pattern, 1'b0);
+      script_add(1'b0, config_address[i], 3'd2, 32'h0, 1'b0);
+      expected_config[i] = pattern;
+    end
+    script_add(1'b1, ADDR_COMMAND, 3'd2, 32'hF0, 1'b0);
+    run_script("mapped registers");
+    expect_word("ID", script_rdata[0], identity);
+    expect_word("COMMAND", script_rdata[1], 32'h0);
+    for (int i = 0; i <= COUNTERS; i++)
+      expect_word($sformatf("0x%03h", ADDR_BLOCKS + 12'(4 * i)), script_rdata[3 + i], 32'h0);
+    for (int i = 0; i < CONFIGS; i++)
+      expect_word({config_name[i], " read in the cycle after its write"}, script_rdata[first_config + 2 * i + 1],
+                  expected_config[i]);
+    foreach (script[i])
+      if (!script[i].write && script_waits[i] != 0)
+        fail($sformatf("read of 0x%03h took %0d wait states", script[i].address, script_waits[i]));
+    check_config("after word writes");
+
+    // no refused START was taken
+    snapshot_wait();
+    expect_status_bit(RUNNING, 1'b0, "refused START writes");
+    $display("bus_error: %0d ERROR responses", errors_seen);
+  endtask
+
   // MAIN
   initial begin
     failures = 0;
@@ -1362,6 +1751,7 @@
       "fast":         test_fast();
       "resets":       test_resets();
       "control":      test_control();
+      "bus_error":    test_bus_error();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
