Functional ECO 1 (release 1.1), design change: the read-only register OCCUPANCY at 0x038.
hlu_update reports each update that finishes INSERTED or DELETED and a table clear that
has left its pending state; hlu_regport registers the three like the other counter
inputs, keeps the 16-bit count and returns it through the counter read registers.
Applied with patch -p1 to a copy of rtl/ under build/eco1/src by make eco1-src.

diff -ru a/rtl/hlu.sv b/rtl/hlu.sv
--- a/rtl/hlu.sv
+++ b/rtl/hlu.sv
@@ -75,6 +75,9 @@
   logic [1:0]            count_hits;
   logic                  count_update;
   logic                  count_full;
+  logic                  count_inserted;
+  logic                  count_deleted;
+  logic                  count_clear;
   logic [5:0]            count_parity;
   logic                  count_deferral;
 
@@ -103,6 +106,9 @@
     .count_hits        (count_hits),
     .count_update      (count_update),
     .count_full        (count_full),
+    .count_inserted    (count_inserted),
+    .count_deleted     (count_deleted),
+    .count_clear       (count_clear),
     .count_parity      (count_parity),
     .count_deferral    (count_deferral)
   );
@@ -296,7 +302,10 @@
     .status_idle       (status_idle),
     .status_open       (status_open),
     .count_update      (count_update),
-    .count_full        (count_full)
+    .count_full        (count_full),
+    .count_inserted    (count_inserted),
+    .count_deleted     (count_deleted),
+    .count_clear       (count_clear)
   );
 
 endmodule
diff -ru a/rtl/hlu_regport.sv b/rtl/hlu_regport.sv
--- a/rtl/hlu_regport.sv
+++ b/rtl/hlu_regport.sv
@@ -26,6 +26,9 @@
   input  logic [1:0]    count_hits,
   input  logic          count_update,
   input  logic          count_full,
+  input  logic          count_inserted,
+  input  logic          count_deleted,
+  input  logic          count_clear,
   input  logic [5:0]    count_parity,
   input  logic          count_deferral
 );
@@ -33,6 +36,7 @@
   localparam int SEED_ROWS = 184;
   localparam int SEED_KEYS = 46;
   localparam int COUNTERS = 6;
+  localparam logic [2:0] COUNTER_OCCUPANCY = 3'd6;
   localparam logic [31:0] ID_VALUE = 32'h484C5501;
 
   // word addresses (byte address [11:2])
@@ -101,6 +105,10 @@
   logic [15:0] counter_low [COUNTERS];
   logic [15:0] counter_high [COUNTERS];
   logic        counter_carry [COUNTERS];
+  logic        inserted_count;
+  logic        deleted_count;
+  logic        clear_count;
+  logic [15:0] occupancy;
 
   // reg_clk handshake
   // The held data loads one edge before held_request rises. A reset that
@@ -263,6 +271,9 @@
       full_count <= 1'b0;
       parity_count <= '0;
       deferral_count <= 1'b0;
+      inserted_count <= 1'b0;
+      deleted_count <= 1'b0;
+      clear_count <= 1'b0;
     end else begin
       lookups_count <= count_lookups;
       hits_count <= count_hits;
@@ -270,6 +281,9 @@
       full_count <= count_full;
       parity_count <= count_parity;
       deferral_count <= count_deferral;
+      inserted_count <= count_inserted;
+      deleted_count <= count_deleted;
+      clear_count <= count_clear;
     end
   end
 
@@ -296,6 +310,17 @@
     end
   end
 
+  // OCCUPANCY: up for each update that finished INSERTED, down for each that
+  // finished DELETED, modulo 2^16, and 0 from the start of every table clear.
+  // It changes at the same edge as UPDATES.
+  always_ff @(posedge clk) begin
+    if (!core_reset_n || clear_count) begin
+      occupancy <= '0;
+    end else begin
+      occupancy <= occupancy + {15'd0, inserted_count} - {15'd0, deleted_count};
+    end
+  end
+
   // read, first stage
   hlu_clock_gate u_read_gate (
     .clock       (clk),
@@ -340,6 +365,9 @@
         counter_carry_read <= counter_carry[i];
       end
     end
+    if (command_address[2:0] == COUNTER_OCCUPANCY) begin
+      counter_low_read <= occupancy;
+    end
   end
 
   // read, second stage
diff -ru a/rtl/hlu_update.sv b/rtl/hlu_update.sv
--- a/rtl/hlu_update.sv
+++ b/rtl/hlu_update.sv
@@ -41,7 +41,10 @@
   output logic                                  status_idle,
   output logic                                  status_open,
   output logic                                  count_update,
-  output logic                                  count_full
+  output logic                                  count_full,
+  output logic                                  count_inserted,
+  output logic                                  count_deleted,
+  output logic                                  count_clear
 );
 
   localparam logic [2:0] UPDATE_IDLE = 3'd0;
@@ -331,4 +334,10 @@
   assign count_update = upd_done_q;
   assign count_full = upd_done_q & (upd_status_q == STATUS_FULL);
 
+  // occupancy: inserted and deleted entries, and a clear that has started
+  // (left the pending state, so every update accepted before it has finished)
+  assign count_inserted = upd_done_q & (upd_status_q == STATUS_INSERTED);
+  assign count_deleted = upd_done_q & (upd_status_q == STATUS_DELETED);
+  assign count_clear = status_clear_busy & (clear_state != CLEAR_PENDING);
+
 endmodule
