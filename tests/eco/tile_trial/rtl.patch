--- a/rtl/acq_tile.sv
+++ b/rtl/acq_tile.sv
@@ -219,6 +219,8 @@
   logic       dump_last;
   logic [7:0] dump_base;
   logic [5:0] dump_last_index;
+  logic       dump_stale;
+  logic       noise_sweep;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -229,6 +231,7 @@
       dump_last <= 1'b0;
       dump_base <= '0;
       dump_last_index <= '0;
+      dump_stale <= 1'b0;
     end else if (in_valid & in_slot_last) begin
       dump_bank <= pass_bank;
       dump_group <= pass_group;
@@ -237,6 +240,7 @@
       dump_last <= pass_last;
       dump_base <= slot_base;
       dump_last_index <= slot_last_index;
+      dump_stale <= noise_sweep | in_init;
     end
   end
 
@@ -315,6 +319,7 @@
     .dump_mode      (dump_mode),
     .dump_first     (dump_first),
     .dump_last      (dump_last),
+    .dump_stale     (dump_stale),
     .noise_request  (noise_request),
     .noise_address  (noise_address),
     .held_read      (held_read),
@@ -344,7 +349,8 @@
     .held_read    (held_read),
     .held_address (held_address),
     .held_data    (held_data),
-    .cell_noise   (cell_noise)
+    .cell_noise   (cell_noise),
+    .sweep_busy   (noise_sweep)
   );
 
 endmodule
--- a/rtl/energy_stats.sv
+++ b/rtl/energy_stats.sv
@@ -15,6 +15,7 @@
   input  logic               dump_mode,
   input  logic               dump_first,
   input  logic               dump_last,
+  input  logic               dump_stale,    // slot taken during the noise sweep
 
   // noise entry of a last-pass cell
   output logic               noise_request,
@@ -79,7 +80,7 @@
       e3_valid <= e2_valid;
       wb_valid <= e3_valid;
       wb_dwell_end <= e3_valid & ~e3_mode & e3_last & (e3_phase == 8'hFF);
-      cell_valid <= e3_valid & e3_last;
+      cell_valid <= e3_valid & e3_last & ~dump_stale;
       cell_last <= e3_valid & e3_last & e3_cell_last;
       cell_update <= e3_valid;
     end
--- a/rtl/noise_floor.sv
+++ b/rtl/noise_floor.sv
@@ -12,7 +12,8 @@
   output logic        held_read,
   output logic [7:0]  held_address,
   input  logic [31:0] held_data,
-  output logic [15:0] cell_noise
+  output logic [15:0] cell_noise,
+  output logic        sweep_busy     // entries being initialised
 );
 
   typedef enum logic [2:0] {
@@ -29,6 +30,7 @@
   logic       init_grant;
 
   assign init_grant = init_busy & ~cell_request;
+  assign sweep_busy = init_busy;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
