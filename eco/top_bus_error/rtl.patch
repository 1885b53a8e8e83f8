--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -96,10 +96,37 @@
   logic write_enable;
 
   assign stall = phase_hold && transfer_busy;
-  assign ahb_hreadyout = !stall;
-  assign ahb_hresp = 1'b0;
   assign write_enable = phase_valid && phase_write && phase_word && !stall;
 
+  // BUS ERRORS
+  // A transfer is refused with the two-cycle ERROR response when its word address is not in
+  // the map, or when it writes a read-only register or less than a word. The decision is taken
+  // in the address phase and held in error_phase; error_second toggles on each response cycle,
+  // so it is high in the second. ready_base is the wait-state logic as before, kept as its own
+  // net so that the change reads it rather than rebuilding it.
+  logic address_mapped;
+  logic error_next;
+  logic error_phase;
+  logic error_second;
+  (* keep *) logic ready_base;
+
+  assign address_mapped = (address_word <= ADDRESS_STATUS) || address_held || ((address_word >= ADDRESS_BLOCKS) && (address_word <= ADDRESS_LATENCY));
+  assign error_next = ahb_hsel && ahb_htrans[1] && (ahb_hwrite ? (!address_held || (ahb_hsize != 3'd2)) : !address_mapped);
+
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      error_phase <= 1'b0;
+      error_second <= 1'b0;
+    end else begin
+      if (ahb_hready) error_phase <= error_next;
+      if (error_phase) error_second <= !error_second;
+    end
+  end
+
+  assign ready_base = !stall;
+  assign ahb_hreadyout = error_phase ? error_second : ready_base;
+  assign ahb_hresp = error_phase;
+
   // STAGING SET
   logic [31:0] staging_freq_start;
   logic [31:0] staging_freq_step;
