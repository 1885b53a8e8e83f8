--- a/rtl/tong_verifier.sv
+++ b/rtl/tong_verifier.sv
@@ -53,7 +53,6 @@
   logic [3:0]       eligible;
   logic             raise;
   logic [1:0]       winner;
-  logic [2:0]       crossing_count;
   logic [2:0]       eligible_count;
   logic [2:0]       dropped_count;
   logic             verify_hit;
@@ -87,7 +86,6 @@
   end
 
   assign raise          = !busy && |eligible;
-  assign crossing_count = 3'(search_crossing[0]) + 3'(search_crossing[1]) + 3'(search_crossing[2]) + 3'(search_crossing[3]);
   assign eligible_count = 3'(eligible[0]) + 3'(eligible[1]) + 3'(eligible[2]) + 3'(eligible[3]);
   assign dropped_count  = raise ? eligible_count - 3'd1 : eligible_count;
 
@@ -167,6 +165,8 @@
 
   // COUNTERS
   // Events are counted a cycle late to keep the counters' carry chains off the compare.
+  // Crossings are counted a cycle later still, as the candidates and drops seen, so that a
+  // crossing held back by the bar is not counted and CROSSINGS is CANDIDATES + DROPPED.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       crossings_seen <= '0;
@@ -175,7 +175,7 @@
       accept_seen    <= 1'b0;
       dismiss_seen   <= 1'b0;
     end else begin
-      crossings_seen <= crossing_count;
+      crossings_seen <= dropped_seen + 3'(raise_seen);
       dropped_seen   <= dropped_count;
       raise_seen     <= raise;
       accept_seen    <= accept;
