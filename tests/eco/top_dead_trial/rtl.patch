--- a/rtl/acq_top.sv
+++ b/rtl/acq_top.sv
@@ -296,6 +296,7 @@
     .smp_data         (smp_data),
     .accepting        (accepting),
     .stopped          (stopped),
+    .start_pulse      (start_pulse),
     .clear            (clear),
     .read_enable      (read_enable),
     .read_address     (read_address),
--- a/rtl/engine_control.sv
+++ b/rtl/engine_control.sv
@@ -83,6 +83,8 @@
   logic [3:0]  update_flags;
   logic [2:0]  update_sum;
   logic [7:0]  latency_timer;
+  (* keep *) logic running_next;
+  (* keep *) logic stopping_next;
 
   // RUN STATE
   always_ff @(posedge clk or negedge rst_n) begin
@@ -133,7 +135,10 @@
   assign stopped      = state == STATE_STOPPED;
   assign running      = state == STATE_RUNNING;
   assign stopping     = state == STATE_STOPPING;
-  assign accepting    = state == STATE_INITIALISING || running;
+  // The sample buffer's overrun flag reads the run state from the nets of STATUS[0] and STATUS[1].
+  assign running_next  = !stopped;
+  assign stopping_next = stopping;
+  assign accepting     = running_next && !stopping_next;
 
   // ACTIVE CONFIGURATION
   always_ff @(posedge clk or negedge rst_n) begin
@@ -177,8 +182,8 @@
       eng_status <= '0;
     end else begin
       clear         <= cmd_clear;
-      eng_status[0] <= !stopped;
-      eng_status[1] <= stopping;
+      eng_status[0] <= running_next;
+      eng_status[1] <= stopping_next;
       eng_status[2] <= state == STATE_INITIALISING;
       eng_status[3] <= 1'b0;
       eng_status[4] <= 1'b0;
--- a/rtl/sample_buffer.sv
+++ b/rtl/sample_buffer.sv
@@ -10,6 +10,7 @@
   // run state
   input  logic        accepting,
   input  logic        stopped,
+  input  logic        start_pulse,
   input  logic        clear,
 
   // replay port
@@ -103,6 +104,8 @@
     end else if (overrun) begin
       overrun_flag <= 1'b1;
       cnt_overruns <= cnt_overruns + 32'd1;
+    end else if (start_pulse) begin
+      overrun_flag <= 1'b0;
     end
   end
 
