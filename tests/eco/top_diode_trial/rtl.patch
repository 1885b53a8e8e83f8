--- a/rtl/acq_top.sv
+++ b/rtl/acq_top.sv
@@ -110,6 +110,7 @@
   logic [15:0] read_sample;
   logic        block_written;
   logic        overrun_flag;
+  logic        lost_flag;
 
   // sequencer
   logic        slot_ended;
@@ -275,6 +276,7 @@
     .start_pulse             (start_pulse),
     .clear                   (clear),
     .overrun_flag            (overrun_flag),
+    .lost_flag               (lost_flag),
     .verifying               (tong_busy),
     .record_queued           (det_valid),
     .eng_status              (eng_status),
@@ -584,6 +586,7 @@
     .det_valid    (det_valid),
     .det_data     (det_data),
     .det_ready    (det_ready),
+    .lost_flag    (lost_flag),
     .cnt_lost     (cnt_lost)
   );
 
--- a/rtl/detection_queue.sv
+++ b/rtl/detection_queue.sv
@@ -16,6 +16,7 @@
   output logic [63:0] det_data,
   input  logic        det_ready,
 
+  output logic        lost_flag,
   output logic [31:0] cnt_lost
 );
 
@@ -83,6 +84,7 @@
     if (!rst_n) begin
       sequence_number <= '0;
       lost_seen       <= 1'b0;
+      lost_flag       <= 1'b0;
       cnt_lost        <= '0;
     end else begin
       lost_seen <= lost;
@@ -90,8 +92,10 @@
         sequence_number <= sequence_number + 8'd1;
       end
       if (clear) begin
+        lost_flag <= 1'b0;
         cnt_lost <= '0;
       end else if (lost_seen) begin
+        lost_flag <= 1'b1;
         cnt_lost <= cnt_lost + 32'd1;
       end
     end
--- a/rtl/engine_control.sv
+++ b/rtl/engine_control.sv
@@ -49,6 +49,7 @@
 
   // status
   input  logic        overrun_flag,
+  input  logic        lost_flag,
   input  logic        verifying,
   input  logic        record_queued,
   output logic [7:0]  eng_status,
@@ -182,7 +183,7 @@
       eng_status[2] <= state == STATE_INITIALISING;
       eng_status[3] <= 1'b0;
       eng_status[4] <= 1'b0;
-      eng_status[5] <= overrun_flag;
+      eng_status[5] <= overrun_flag | lost_flag;
       eng_status[6] <= verifying;
       eng_status[7] <= record_queued;
     end
