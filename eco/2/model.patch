diff --git a/model/hlu_model.sv b/model/hlu_model.sv
index 2575cd9..2068034 100644
--- a/model/hlu_model.sv
+++ b/model/hlu_model.sv
@@ -38,9 +38,10 @@ package hlu_model;
   localparam logic [11:0] REG_PARITY = 12'h030;
   localparam logic [11:0] REG_DEFERRALS = 12'h034;
   localparam logic [11:0] REG_OCCUPANCY = 12'h038;
+  localparam logic [11:0] REG_OCCUPANCY_PEAK = 12'h03C;
   localparam logic [11:0] REG_SEED = 12'h400;
 
-  localparam logic [31:0] ID_VALUE = 32'h484C_5501;
+  localparam logic [31:0] ID_VALUE = 32'h484C_5502;
 
   localparam int STATUS_CLEAR_BUSY = 0;
   localparam int STATUS_IDLE = 1;
@@ -111,6 +112,7 @@ package hlu_model;
 
     // OCCUPANCY follows the statuses, not the valid bits
     logic [15:0] entries;
+    logic [15:0] peak;
 
     // bucket written by the last update, for tests that aim an injection
     int last_subtable;
@@ -142,6 +144,7 @@ package hlu_model;
     // key can overtake, so keys already accepted keep the old ones
     function void clear();
       entries = '0;
+      peak = '0;
       for (int s = 0; s < SUBTABLES; s++) begin
         for (int k = 0; k < KEY_BITS; k++)
           seed[s][k] = seed_written[s][k];
@@ -254,6 +257,7 @@ package hlu_model;
           return ST_NOT_FOUND;
         write_slot(found_subtable, key, found_slot, '0);
         entries--;
+        follow_peak();
         return ST_DELETED;
       end
 
@@ -284,9 +288,16 @@ package hlu_model;
           end
       end
       entries++;
+      follow_peak();
       return ST_INSERTED;
     endfunction
 
+    // unsigned, so a count that wrapped below zero is a large peak
+    function void follow_peak();
+      if (entries > peak)
+        peak = entries;
+    endfunction
+
     // register view; STATUS and DEFERRALS follow the engine's timing and are left
     // to the testbench
     function logic [31:0] read_register(logic [11:0] address);
@@ -307,6 +318,7 @@ package hlu_model;
         REG_UPDATES: return updates;
         REG_FULL: return full;
         REG_OCCUPANCY: return {16'd0, entries};
+        REG_OCCUPANCY_PEAK: return {16'd0, peak};
         default: return '0;
       endcase
     endfunction
@@ -330,6 +342,7 @@ package hlu_model;
           inject_arm = data[8];
           inject_bit = data[7:0];
         end
+        REG_OCCUPANCY_PEAK: peak = entries;
         default: ;
       endcase
       return 0;
diff --git a/tb/hlu_model_test.sv b/tb/hlu_model_test.sv
index 8234dea..ecf92e3 100644
--- a/tb/hlu_model_test.sv
+++ b/tb/hlu_model_test.sv
@@ -86,7 +86,7 @@ module hlu_model_test;
     expect_equal("seed after the clear", model.hash(1, 46'h8), 10'h155);
 
     // registers
-    expect_equal("ID", model.read_register(REG_ID), 32'h484C5501);
+    expect_equal("ID", model.read_register(REG_ID), 32'h484C5502);
     void'(model.write_register(REG_CTRL, 32'hFFFF_FFFE));
     expect_equal("CTRL unused bits", model.read_register(REG_CTRL), 0);
     void'(model.write_register(REG_ERRINJ, 32'hFFFF_FFFF));
@@ -199,6 +199,46 @@ module hlu_model_test;
     write_all_seeds(0);
     expect_equal("OCCUPANCY after the clear", model.read_register(REG_OCCUPANCY), 0);
 
+    // OCCUPANCY_PEAK: rises with the count, holds while it falls, and a write
+    // takes the count whatever its data and ENABLE
+    write_all_seeds(0);
+    expect_equal("OCCUPANCY_PEAK after a clear", model.read_register(REG_OCCUPANCY_PEAK), 0);
+    for (int i = 0; i < 5; i++)
+      void'(model.update(OP_INSERT, 46'(i + 500), 16'(i)));
+    expect_equal("OCCUPANCY_PEAK after five inserts", model.read_register(REG_OCCUPANCY_PEAK), 5);
+    for (int i = 0; i < 3; i++)
+      void'(model.update(OP_DELETE, 46'(i + 500), 16'h0));
+    expect_equal("OCCUPANCY_PEAK held while the count falls", model.read_register(REG_OCCUPANCY_PEAK), 5);
+    expect_equal("OCCUPANCY below the peak", model.read_register(REG_OCCUPANCY), 2);
+    void'(model.update(OP_INSERT, 46'd510, 16'h0));
+    expect_equal("OCCUPANCY_PEAK kept above the count", model.read_register(REG_OCCUPANCY_PEAK), 5);
+    expect_equal("OCCUPANCY_PEAK write requests no clear", model.write_register(REG_OCCUPANCY_PEAK | 12'h2, 32'hFFFF_FFFF), 0);
+    expect_equal("OCCUPANCY_PEAK written with ENABLE 0", model.read_register(REG_OCCUPANCY_PEAK), 3);
+    void'(model.update(OP_INSERT, 46'd511, 16'h0));
+    void'(model.update(OP_DELETE, 46'd510, 16'h0));
+    void'(model.write_register(REG_CTRL, 1));
+    void'(model.write_register(REG_OCCUPANCY_PEAK, 32'h0));
+    expect_equal("OCCUPANCY_PEAK written with ENABLE 1", model.read_register(REG_OCCUPANCY_PEAK), 3);
+    void'(model.write_register(REG_CTRL, 0));
+
+    // a count below zero is a large peak, which stays after the count wraps back
+    write_all_seeds(0);
+    void'(model.write_register(REG_ERRINJ, 32'h100 | (64 + 62)));
+    void'(model.update(OP_INSERT, 46'd600, 16'h600));
+    void'(model.write_register(REG_ERRINJ, 32'h100 | (64 + 63)));
+    void'(model.update(OP_INSERT, 46'd600, 16'h601));
+    void'(model.update(OP_DELETE, 46'd0, 16'h0));
+    expect_equal("OCCUPANCY_PEAK at count 0", model.read_register(REG_OCCUPANCY_PEAK), 1);
+    void'(model.update(OP_DELETE, 46'd600, 16'h0));
+    expect_equal("OCCUPANCY_PEAK below zero", model.read_register(REG_OCCUPANCY_PEAK), 32'hFFFF);
+    void'(model.update(OP_INSERT, 46'd601, 16'h1));
+    expect_equal("OCCUPANCY_PEAK after the wrap back", model.read_register(REG_OCCUPANCY_PEAK), 32'hFFFF);
+    void'(model.write_register(REG_OCCUPANCY_PEAK, 32'h1234));
+    expect_equal("OCCUPANCY_PEAK written after the wrap back", model.read_register(REG_OCCUPANCY_PEAK), 0);
+    void'(model.update(OP_INSERT, 46'd602, 16'h2));
+    write_all_seeds(0);
+    expect_equal("OCCUPANCY_PEAK after the clear", model.read_register(REG_OCCUPANCY_PEAK), 0);
+
     // two equal keys after stored errors: lowest subtable, then lowest slot
     write_all_seeds(0);
     model.table_data[2][0][63:0] = make_slot(46'd7, 16'h2222);
@@ -245,6 +285,7 @@ module hlu_model_test;
     expect_miss(keys[0]);
     expect_equal("UPDATES after reset", model.updates, 0);
     expect_equal("OCCUPANCY after reset", model.entries, 0);
+    expect_equal("OCCUPANCY_PEAK after reset", model.read_register(REG_OCCUPANCY_PEAK), 0);
 
     if (errors == 0)
       $display("MODEL PASS");
