--- a/rtl/hlu_regport.sv
+++ b/rtl/hlu_regport.sv
@@ -37,7 +37,7 @@
   localparam int SEED_KEYS = 46;
   localparam int COUNTERS = 6;
   localparam logic [2:0] COUNTER_OCCUPANCY = 3'd6;
-  localparam logic [31:0] ID_VALUE = 32'h484C5501;
+  localparam logic [31:0] ID_VALUE = 32'h484C5502;
 
   // word addresses (byte address [11:2])
   localparam logic [9:0] WORD_ID = 10'h000;
@@ -45,6 +45,7 @@
   localparam logic [9:0] WORD_STATUS = 10'h002;
   localparam logic [9:0] WORD_CLEAR = 10'h003;
   localparam logic [9:0] WORD_ERRINJ = 10'h004;
+  localparam logic [9:0] WORD_OCCUPANCY_PEAK = 10'h00F;
 
   // reg_clk side: handshake state
   logic load_pending;
@@ -78,6 +79,7 @@
   logic        read_clock;
   logic [9:0]  seed_read [4];
   logic [31:0] misc_read;
+  (* keep *) logic [15:0] counter_low_select;
   logic [15:0] counter_low_read;
   logic [15:0] counter_high_read;
   logic        counter_carry_read;
@@ -109,6 +111,7 @@
   logic        deleted_count;
   logic        clear_count;
   logic [15:0] occupancy;
+  logic [15:0] occupancy_peak;
 
   // reg_clk handshake
   // The held data loads one edge before held_request rises. A reset that
@@ -321,6 +324,19 @@
     end
   end
 
+  // OCCUPANCY_PEAK
+  // A write restarts the peak at the count before the edge, whatever its data
+  // and ENABLE. A clear restarts it at 0 at the same edge as OCCUPANCY.
+  always_ff @(posedge clk) begin
+    if (!core_reset_n || clear_count) begin
+      occupancy_peak <= '0;
+    end else if (write_go && command_address == WORD_OCCUPANCY_PEAK) begin
+      occupancy_peak <= occupancy;
+    end else if (occupancy > occupancy_peak) begin
+      occupancy_peak <= occupancy;
+    end
+  end
+
   // read, first stage
   hlu_clock_gate u_read_gate (
     .clock       (clk),
@@ -354,20 +370,30 @@
     endcase
   end
 
+  // kept as the D net of counter_low_read that the frozen layout has, so the
+  // old mux stays in use
+  always_comb begin
+    counter_low_select = '0;
+    for (int i = 0; i < COUNTERS; i++) begin
+      if (command_address[2:0] == 3'(i)) begin
+        counter_low_select = counter_low[i];
+      end
+    end
+    if (command_address[2:0] == COUNTER_OCCUPANCY) begin
+      counter_low_select = occupancy;
+    end
+  end
+
   always_ff @(posedge read_clock) begin
-    counter_low_read <= '0;
+    counter_low_read <= counter_low_select | (occupancy_peak & {16{command_address[2:0] == WORD_OCCUPANCY_PEAK[2:0]}});
     counter_high_read <= '0;
     counter_carry_read <= 1'b0;
     for (int i = 0; i < COUNTERS; i++) begin
       if (command_address[2:0] == 3'(i)) begin
-        counter_low_read <= counter_low[i];
         counter_high_read <= counter_high[i];
         counter_carry_read <= counter_carry[i];
       end
     end
-    if (command_address[2:0] == COUNTER_OCCUPANCY) begin
-      counter_low_read <= occupancy;
-    end
   end
 
   // read, second stage
