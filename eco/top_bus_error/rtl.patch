--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -96,10 +96,57 @@
   logic write_enable;
 
   assign stall = phase_hold && transfer_busy;
-  assign ahb_hreadyout = !stall;
-  assign ahb_hresp = 1'b0;
   assign write_enable = phase_valid && phase_write && phase_word && !stall;
 
+  // BUS ERRORS
+  // The decision is taken in the address phase into a few flags, so that the data phase
+  // answers through two or three gates. A write errs unless it is a held word write, and a read
+  // errs on an unused address. The flags of the transfer's kind are taken from the next states
+  // of the phase registers, which hold while ahb_hready is low. The address flags are taken in
+  // every cycle, since they are read only in a read's data phase, which gets no wait states,
+  // and in the first cycle of a response. error_second marks the second cycle. The next
+  // states and ready_base are the release's own logic, kept as nets for the change to read.
+  (* keep *) logic valid_next;
+  (* keep *) logic write_next;
+  (* keep *) logic word_next;
+  (* keep *) logic hold_next;
+  (* keep *) logic ready_base;
+  logic write_error;
+  logic read_valid;
+  logic address_high;                          // above the 32 words of the map
+  logic address_gap;                           // a gap among the 32 words
+  logic error_now;
+  logic error_second;
+
+  assign valid_next = ahb_hready ? (ahb_hsel && ahb_htrans[1]) : phase_valid;
+  assign write_next = ahb_hready ? ahb_hwrite : phase_write;
+  assign word_next = ahb_hready ? (ahb_hsize == 3'd2) : phase_word;
+  assign hold_next = ahb_hready ? (ahb_hsel && ahb_htrans[1] && ahb_hwrite && address_held) : phase_hold;
+
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      write_error <= 1'b0;
+      read_valid <= 1'b0;
+      address_high <= 1'b0;
+      address_gap <= 1'b0;
+      error_second <= 1'b0;
+    end else begin
+      write_error <= valid_next && write_next && !(hold_next && word_next);
+      read_valid <= valid_next && !write_next;
+      address_high <= address_word[9:5] != 5'd0;
+      if (address_word[4])
+        address_gap <= address_word[3:0] > ADDRESS_LATENCY[3:0];
+      else
+        address_gap <= (address_word[3:0] == 4'h3) || (address_word[3:0] > ADDRESS_NOISE_INIT[3:0]);
+      error_second <= error_now && !error_second;
+    end
+  end
+
+  assign error_now = write_error || (read_valid && (address_high || address_gap));
+  assign ready_base = !stall;
+  assign ahb_hreadyout = error_second || (!error_now && ready_base);
+  assign ahb_hresp = error_now || error_second;
+
   // STAGING SET
   logic [31:0] staging_freq_start;
   logic [31:0] staging_freq_step;
