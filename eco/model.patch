Release 1.1 reference model: OCCUPANCY (0x038) is kept as a 16-bit count that rises
with each INSERTED and falls with each DELETED, is cleared with the table and by the
core reset, and reads back through read_register. stored_entries() counts the slots
that are valid and not in error.

--- a/model/hlu_model.sv
+++ b/model/hlu_model.sv
@@ -37,6 +37,7 @@
   localparam logic [11:0] REG_FULL = 12'h02C;
   localparam logic [11:0] REG_PARITY = 12'h030;
   localparam logic [11:0] REG_DEFERRALS = 12'h034;
+  localparam logic [11:0] REG_OCCUPANCY = 12'h038;
   localparam logic [11:0] REG_SEED = 12'h400;
 
   localparam logic [31:0] ID_VALUE = 32'h484C_5501;
@@ -108,6 +109,9 @@
     logic [31:0] parity_low;
     logic [31:0] parity_high;
 
+    // OCCUPANCY follows the statuses, not the valid bits
+    logic [15:0] entries;
+
     // bucket written by the last update, for tests that aim an injection
     int last_subtable;
     int last_slot;
@@ -137,6 +141,7 @@
     // the seeds written since the last clear take effect with the clear, which no
     // key can overtake, so keys already accepted keep the old ones
     function void clear();
+      entries = '0;
       for (int s = 0; s < SUBTABLES; s++) begin
         for (int k = 0; k < KEY_BITS; k++)
           seed[s][k] = seed_written[s][k];
@@ -166,6 +171,18 @@
       return count;
     endfunction
 
+    // slots valid and not in error, which OCCUPANCY matches only while no slot
+    // has been in error since the last clear
+    function int stored_entries();
+      int count = 0;
+      for (int s = 0; s < SUBTABLES; s++)
+        for (int b = 0; b < BUCKETS; b++)
+          for (int n = 0; n < SLOTS; n++)
+            if (slot_occupied(table_data[s][b][64*n +: 64]))
+              count++;
+      return count;
+    endfunction
+
     function probe_t lookup(key_t key);
       probe_t probe = '0;
       for (int s = 0; s < SUBTABLES; s++)
@@ -236,6 +253,7 @@
         if (found_subtable < 0)
           return ST_NOT_FOUND;
         write_slot(found_subtable, key, found_slot, '0);
+        entries--;
         return ST_DELETED;
       end
 
@@ -265,6 +283,7 @@
             break;
           end
       end
+      entries++;
       return ST_INSERTED;
     endfunction
 
@@ -287,6 +306,7 @@
         REG_HITS: return hits;
         REG_UPDATES: return updates;
         REG_FULL: return full;
+        REG_OCCUPANCY: return {16'd0, entries};
         default: return '0;
       endcase
     endfunction
