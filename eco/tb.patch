Release 1.1 testbench: OCCUPANCY is checked against the model with the other
counters and under traffic, 0x038 leaves the list of unmapped addresses, the register
clock period becomes a run option (+reg_period_ns, 4.0 ns by default), and the new
test occupancy covers the count after parity errors, reads in the cycle of a count,
clears behind an update, core and register port resets, and random updates.

--- a/tb/hlu_tb.sv
+++ b/tb/hlu_tb.sv
@@ -9,7 +9,6 @@
   localparam int RESULT_TIMEOUT = 400;
   localparam int UPDATE_TIMEOUT = 400;
   localparam int REGISTER_TIMEOUT = 64;
-  localparam real REG_PERIOD_NS = 4.0;
 
   // run options
   string test_name = "workload";
@@ -17,6 +16,7 @@
   // the design's default WINDOW_DEPTH, which the bench cannot read
   int window_depth = 8;
   real period_ns = 1.111;
+  real reg_period_ns = 4.0;
   real time_limit_us = 400.0;
 
   // clocks, resets and ports
@@ -137,12 +137,13 @@
 
   // register clock: own phase, asynchronous to clk
   initial begin
+    void'($value$plusargs("reg_period_ns=%f", reg_period_ns));
     #(1.4142);
     forever begin
       reg_clk = 1'b1;
-      #(REG_PERIOD_NS / 2.0);
+      #(reg_period_ns / 2.0);
       reg_clk = 1'b0;
-      #(REG_PERIOD_NS / 2.0);
+      #(reg_period_ns / 2.0);
     end
   end
 
@@ -188,6 +189,9 @@
   longint update_accepted = 0;
   logic [2:0] last_status = 3'd7;
   int updates_finished = 0;
+  realtime update_done_time = 0.0;
+  bit occupancy_watch = 0;
+  logic [15:0] occupancy_seen [$];
   bit ports_closed = 1;
   bit clear_pending = 0;
   bit checks_on = 0;
@@ -316,6 +320,9 @@
       outstanding[i].options.push_back(model.lookup(outstanding[i].key));
     update_busy = 0;
     updates_finished++;
+    update_done_time = $realtime;
+    if (occupancy_watch)
+      occupancy_seen.push_back(model.entries);
   endfunction
 
   // Grant and retirement model, exact to the edge. It runs two edges behind the
@@ -674,6 +681,11 @@
                      lk0_ready, lk1_ready, upd_ready, res0_valid, res1_valid, upd_done));
   end
 
+  realtime clk_rise_time = 0.0;
+
+  always @(posedge clk)
+    clk_rise_time = $realtime;
+
   always @(negedge reg_rst_n) begin
     #0.001;
     if (reg_ack)
@@ -703,6 +715,7 @@
 
   // register master
   bit transfer_acked = 0;
+  realtime acked_time = 0.0;
   real longest_transfer_ns = 0.0;
 
   task automatic register_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
@@ -736,6 +749,7 @@
     end
     rdata = reg_rdata;
     transfer_acked = 1;
+    acked_time = $realtime;
     register_accesses++;
     @(negedge reg_clk);
     reg_req = 1'b0;
@@ -917,6 +931,7 @@
     expect_register(REG_HITS, model.hits, {what, ", HITS"});
     expect_register(REG_UPDATES, model.updates, {what, ", UPDATES"});
     expect_register(REG_FULL, model.full, {what, ", FULL"});
+    expect_register(REG_OCCUPANCY, model.read_register(REG_OCCUPANCY), {what, ", OCCUPANCY"});
     read_register(REG_PARITY, value);
     if (value < model.parity_low || value > model.parity_high)
       fail($sformatf("%s, PARITY: reads %0d, expected %0d to %0d", what, value, model.parity_low, model.parity_high));
@@ -930,6 +945,21 @@
   task automatic read_counter_in_flight(logic [11:0] address, output logic [31:0] value);
     logic [31:0] low = address == REG_PARITY ? model.parity_low : model.read_register(address);
     logic [31:0] high;
+
+    // OCCUPANCY can fall, so it must equal one of the counts that the model held
+    if (address == REG_OCCUPANCY) begin
+      bit found = 0;
+      occupancy_seen = '{model.entries};
+      occupancy_watch = 1;
+      read_register(address, value);
+      occupancy_watch = 0;
+      foreach (occupancy_seen[i])
+        if (value === {16'd0, occupancy_seen[i]})
+          found = 1;
+      if (!found)
+        fail($sformatf("OCCUPANCY read under traffic gave 0x%08h, expected one of %p", value, occupancy_seen));
+      return;
+    end
     read_register(address, value);
     high = address == REG_PARITY ? model.parity_high + 32'(16 * outstanding.size()) : model.read_register(address);
     if (value < low || value > high)
@@ -955,7 +985,7 @@
     bit met = 0;
 
     @(negedge reg_clk);
-    request = $realtime + REG_PERIOD_NS;
+    request = $realtime + reg_period_ns;
     read_counter_in_flight(address, value);
     while (!met && aimed < 6 && errors == 0) begin
       logic [31:0] previous = value;
@@ -965,9 +995,9 @@
 
       if (crossing > 110 && crossing <= 250) begin
         periods = 10;
-        while (int'(periods * REG_PERIOD_NS / period_ns) + spacing_error < crossing)
+        while (int'(periods * reg_period_ns / period_ns) + spacing_error < crossing)
           periods += 10;
-        pause = int'(periods * REG_PERIOD_NS / period_ns) + spacing_error - crossing;
+        pause = int'(periods * reg_period_ns / period_ns) + spacing_error - crossing;
         aimed++;
       end
       if (pause > 0) begin
@@ -977,12 +1007,12 @@
         source = SOURCE_RANDOM;
       end
 
-      request += periods * REG_PERIOD_NS;
-      if ($realtime > request - REG_PERIOD_NS / 2.0)
+      request += periods * reg_period_ns;
+      if ($realtime > request - reg_period_ns / 2.0)
         fail("counter reads fell behind their schedule");
-      #(request - REG_PERIOD_NS / 2.0 - $realtime);
+      #(request - reg_period_ns / 2.0 - $realtime);
       read_counter_in_flight(address, value);
-      spacing_error = int'(value - previous) / step + pause - int'(periods * REG_PERIOD_NS / period_ns);
+      spacing_error = int'(value - previous) / step + pause - int'(periods * reg_period_ns / period_ns);
       met = int'(value[15:0]) < step;
     end
     $display("counter 0x%03h read in the cycle of a crossing: %0d, after %0d aimed reads", address, met, aimed);
@@ -999,7 +1029,7 @@
   endtask
 
   task automatic register_reset(real length_ns);
-    #(REG_PERIOD_NS * (0.15 + 0.7 * random_below(1000) / 1000.0));
+    #(reg_period_ns * (0.15 + 0.7 * random_below(1000) / 1000.0));
     reg_rst_n = 1'b0;
     #(length_ns);
     reg_rst_n = 1'b1;
@@ -1009,7 +1039,7 @@
     #(0.37);
     rst_n = 1'b0;
     reg_rst_n = 1'b0;
-    #(20 * period_ns + 10 * REG_PERIOD_NS);
+    #(20 * period_ns + 10 * reg_period_ns);
     reg_rst_n = 1'b1;
     #(period_ns * 0.41);
     rst_n = 1'b1;
@@ -1040,7 +1070,7 @@
   // tests
 
   task automatic test_workload();
-    logic [11:0] counter_addresses [4] = '{REG_LOOKUPS, REG_HITS, REG_UPDATES, REG_FULL};
+    logic [11:0] counter_addresses [5] = '{REG_LOOKUPS, REG_HITS, REG_UPDATES, REG_FULL, REG_OCCUPANCY};
     longint start_cycle;
     longint start_keys;
     realtime start_time;
@@ -1089,7 +1119,7 @@
         wait_cycles(1000);
         expect_register(REG_STATUS, 32'h4, "STATUS under traffic");
         while (cycle < start_cycle + 6000)
-          expect_counter_in_flight(counter_addresses[random_below(4)]);
+          expect_counter_in_flight(counter_addresses[random_below(5)]);
       end
     join
     stop_source();
@@ -1366,10 +1396,10 @@
     key_t keys [$];
     key_t conflict [$];
     int reference_deferrals;
-    logic [11:0] unmapped [12] = '{12'h014, 12'h018, 12'h01C, 12'h038, 12'h0FC, 12'h3FC,
+    logic [11:0] unmapped [12] = '{12'h014, 12'h018, 12'h01C, 12'h03C, 12'h0FC, 12'h3FC,
                                    12'h4B8, 12'h4FC, 12'h5B8, 12'h7B8, 12'h800, 12'hFFC};
-    logic [11:0] read_only [8] = '{REG_ID, REG_STATUS, REG_LOOKUPS, REG_HITS, REG_UPDATES,
-                                   REG_FULL, REG_PARITY, REG_DEFERRALS};
+    logic [11:0] read_only [9] = '{REG_ID, REG_STATUS, REG_LOOKUPS, REG_HITS, REG_UPDATES,
+                                   REG_FULL, REG_PARITY, REG_DEFERRALS, REG_OCCUPANCY};
 
     // identity, status and plain registers
     expect_register(REG_ID, ID_VALUE, "ID");
@@ -1722,7 +1752,7 @@
       release_time = $realtime;
       update(OP_INSERT, random_key(), 16'(random32()));
       expect_register(REG_CTRL, 0, "CTRL read in the first cycle after the core reset");
-      if ($realtime - release_time > REG_PERIOD_NS * 12)
+      if ($realtime - release_time > reg_period_ns * 12)
         fail("the read after the core reset took too long");
       wait_cycles(40);
       stop_source();
@@ -1734,7 +1764,7 @@
       start_traffic();
       update(OP_INSERT, random_key(), 16'(random32()));
       fork
-        register_reset(round == 0 ? 8 * REG_PERIOD_NS : (8 + random_below(10)) * REG_PERIOD_NS);
+        register_reset(round == 0 ? 8 * reg_period_ns : (8 + random_below(10)) * reg_period_ns);
         begin
           logic [31:0] read_value;
           repeat (3) begin
@@ -1761,12 +1791,12 @@
       wait_cycles(random_below(100));
       case (round)
         0: core_reset(16 * period_ns);
-        1: register_reset(8 * REG_PERIOD_NS);
+        1: register_reset(8 * reg_period_ns);
         default: fork
           core_reset(16 * period_ns);
           begin
             #(random_below(20) * 1.0);
-            register_reset(8 * REG_PERIOD_NS);
+            register_reset(8 * reg_period_ns);
           end
         join
       endcase
@@ -1815,10 +1845,10 @@
               #(phase * period_ns + 0.1 + 0.8 * period_ns * random_below(100) / 100.0);
               case (kind)
                 0: core_reset(16 * period_ns);
-                1: register_reset(8 * REG_PERIOD_NS);
+                1: register_reset(8 * reg_period_ns);
                 default: fork
                   core_reset(16 * period_ns);
-                  register_reset(8 * REG_PERIOD_NS);
+                  register_reset(8 * reg_period_ns);
                 join
               endcase
             end
@@ -1880,7 +1910,7 @@
             if (kind == 0)
               core_reset(16 * period_ns);
             else
-              register_reset(8 * REG_PERIOD_NS);
+              register_reset(8 * reg_period_ns);
           end
         join
         if (transfer_acked && value != 32'(stored) && !(kind == 0 && value == 0))
@@ -1901,6 +1931,417 @@
     wait_drained();
   endtask
 
+  // OCCUPANCY while no update is in flight, against the model after the read so
+  // that a clear started by the last write is taken into account
+  task automatic expect_occupancy(string what);
+    logic [31:0] value;
+    read_register(REG_OCCUPANCY, value);
+    if (value !== model.read_register(REG_OCCUPANCY))
+      fail($sformatf("%s: OCCUPANCY reads 0x%08h, expected 0x%08h", what, value, model.read_register(REG_OCCUPANCY)));
+  endtask
+
+  task automatic wait_update();
+    int waited = 0;
+    @(negedge clk);
+    while ((update_queue.size() > 0 || update_busy) && waited < UPDATE_TIMEOUT) begin
+      @(negedge clk);
+      waited++;
+    end
+  endtask
+
+  task automatic clear_table();
+    disable_engine();
+    write_register(REG_CLEAR, 1);
+    wait_drained();
+    enable_engine();
+  endtask
+
+  // seeds at zero: the first insert after a clear takes slot 0 of subtable 0,
+  // and every later write of that key goes to the same bucket
+  task automatic occupancy_parity();
+    key_t key = random_key() | 46'd1;
+    key_t other = key ^ 46'd2;
+
+    enable_engine();
+    write_register(REG_ERRINJ, 32'h100 | (64 + 62));
+    update_wait(OP_INSERT, key, 16'h0A0A, ST_INSERTED, "insert with a flip of the valid bit of slot 1");
+    if (model.last_subtable != 0 || model.last_slot != 0)
+      fail($sformatf("the model placed the first key in subtable %0d slot %0d", model.last_subtable, model.last_slot));
+    expect_occupancy("insert with slot 1 in error");
+    write_register(REG_ERRINJ, 32'h100 | (64 + 63));
+    update_wait(OP_INSERT, key, 16'h0B0B, ST_REPLACED, "replace with a flip of the parity bit of slot 1");
+    expect_lookup('0, 1, "entry that no insert stored");
+    if (model.entries != 1 || model.stored_entries() != 2)
+      fail($sformatf("the model counts %0d with %0d entries stored, expected 1 and 2", model.entries, model.stored_entries()));
+    expect_occupancy("one insert and two entries stored");
+
+    // two deletes: to 0 with the key still stored, then below zero
+    update_wait(OP_DELETE, '0, 0, ST_DELETED, "delete of the entry that no insert stored");
+    expect_occupancy("count 0 with a key stored");
+    expect_lookup(key, 1, "key stored at count 0");
+    update_wait(OP_DELETE, key, 0, ST_DELETED, "delete below zero");
+    expect_register(REG_OCCUPANCY, 32'h0000_FFFF, "OCCUPANCY below zero");
+    expect_occupancy("count below zero");
+    check_counters(-1, "after OCCUPANCY fell below zero");
+    update_wait(OP_INSERT, other, 16'h0C0C, ST_INSERTED, "insert from 65,535");
+    expect_register(REG_OCCUPANCY, 0, "OCCUPANCY wrapped up to 0");
+
+    // a flip frees a stored entry without DELETED, and the same key is counted again
+    clear_table();
+    update_wait(OP_INSERT, key, 16'h0D0D, ST_INSERTED, "insert after the clear");
+    expect_occupancy("one insert after the clear");
+    write_register(REG_ERRINJ, 32'h100 | 32'(64 * model.last_slot + 62));
+    update_wait(OP_INSERT, key, 16'h0E0E, ST_REPLACED, "replace with a flip of its own valid bit");
+    expect_lookup(key, 0, "key freed by the flip");
+    expect_occupancy("entry freed by a flip");
+    update_wait(OP_INSERT, key, 16'h0F0F, ST_INSERTED, "insert of the freed key");
+    expect_lookup(key, 1, "freed key inserted again");
+    if (model.entries != 2 || model.stored_entries() != 1)
+      fail($sformatf("the model counts %0d with %0d entries stored, expected 2 and 1", model.entries, model.stored_entries()));
+    expect_occupancy("count above the entries stored");
+    check_counters(-1, "after the freed key was inserted again");
+    clear_table();
+    expect_occupancy("clear after the errors");
+  endtask
+
+  // one-bit neighbours of 0x038, its byte offsets and a write to it
+  task automatic occupancy_address();
+    for (int b = 0; b < 12; b++) begin
+      logic [11:0] address = REG_OCCUPANCY ^ 12'(1 << b);
+      if (b < 2)
+        expect_register(address, model.read_register(REG_OCCUPANCY), "OCCUPANCY at a byte offset");
+      else if (address != REG_PARITY)
+        expect_register_model(address, $sformatf("address 0x%03h beside OCCUPANCY", address));
+    end
+    write_register(REG_OCCUPANCY, 32'h5A5A_A5A5);
+    expect_occupancy("after a write to OCCUPANCY");
+  endtask
+
+  function automatic real clk_edge_distance(realtime t);
+    real high = $floor(period_ns * 500.0) / 1000.0;
+    real phase = t - clk_rise_time;
+    real distance;
+    phase -= period_ns * $floor(phase / period_ns);
+    distance = phase < period_ns - phase ? phase : period_ns - phase;
+    if (phase > high - distance && phase < high + distance)
+      distance = phase > high ? phase - high : high - phase;
+    return distance;
+  endfunction
+
+  // An update is offered lead core cycles after a chosen reg_clk falling edge,
+  // and a read of address is requested a fixed time after that edge. The first
+  // call picks an edge at least 100 ps from every clk edge, and a second call
+  // with its phase picks one within 40 ps of the same phase to clk, so both
+  // calls with the same lead see the update counted at the same cycle of the read.
+  task automatic read_beside_update(logic [11:0] address, logic [1:0] op, key_t key, int lead,
+                                    inout real phase, output bit counted);
+    int periods = int'($ceil(24.0 * period_ns / reg_period_ns));
+    int searched = 0;
+    realtime request;
+    real request_phase;
+    logic [31:0] old_count;
+    logic [31:0] new_count;
+    logic [31:0] value;
+
+    forever begin
+      @(negedge reg_clk);
+      request = $realtime + (periods + 1.5) * reg_period_ns;
+      request_phase = request - clk_rise_time;
+      request_phase -= period_ns * $floor(request_phase / period_ns);
+      if (phase < 0.0 ? clk_edge_distance($realtime) > 0.1 && clk_edge_distance(request) > 0.1
+                      : request_phase > phase - 0.04 && request_phase < phase + 0.04)
+        break;
+      if (++searched > 10000) begin
+        fail($sformatf("no reg_clk edge within 40 ps of phase %0.3f ns to clk", phase));
+        break;
+      end
+    end
+    phase = request_phase;
+    old_count = model.read_register(address);
+    fork
+      begin
+        wait_cycles(lead);
+        update(op, key, 16'(random32()));
+      end
+      begin
+        repeat (periods)
+          @(negedge reg_clk);
+        read_register(address, value);
+      end
+    join
+    wait_update();
+    new_count = model.read_register(address);
+    if (value !== old_count && value !== new_count)
+      fail($sformatf("register 0x%03h read beside an update gave 0x%08h, expected 0x%08h or 0x%08h",
+                     address, value, old_count, new_count));
+    counted = value === new_count;
+  endtask
+
+  // OCCUPANCY and UPDATES read at the same cycle of an update's count, for every
+  // cycle around it, must both see it counted or both not
+  task automatic occupancy_count_cycle();
+    key_t keys [2][$];
+    int seen [2][2];
+
+    for (int pass = 0; pass < 2; pass++)
+      for (int lead = 0; lead < 32 && errors == 0; lead++) begin
+        real phase = -1.0;
+        bit occupancy_counted;
+        bit updates_counted;
+        if (pass == 0) begin
+          keys[0].push_back(random_key());
+          keys[1].push_back(random_key());
+        end
+        read_beside_update(REG_OCCUPANCY, pass == 0 ? OP_INSERT : OP_DELETE, keys[0][lead], lead,
+                           phase, occupancy_counted);
+        read_beside_update(REG_UPDATES, pass == 0 ? OP_INSERT : OP_DELETE, keys[1][lead], lead,
+                           phase, updates_counted);
+        if (last_status != (pass == 0 ? ST_INSERTED : ST_DELETED))
+          fail($sformatf("update beside a read finished with %s", status_name(last_status)));
+        if (occupancy_counted != updates_counted)
+          fail($sformatf("%s offered %0d cycles after the read was set up: OCCUPANCY %s it, UPDATES %s it",
+                         pass == 0 ? "insert" : "delete", lead,
+                         occupancy_counted ? "counted" : "did not count",
+                         updates_counted ? "counted" : "did not count"));
+        seen[pass][occupancy_counted]++;
+      end
+    $display("reads beside an update: inserts counted %0d and not %0d, deletes counted %0d and not %0d",
+             seen[0][1], seen[0][0], seen[1][1], seen[1][0]);
+    for (int pass = 0; pass < 2; pass++)
+      if (seen[pass][0] == 0 || seen[pass][1] == 0)
+        fail("the reads beside an update never met the cycle in which it is counted");
+    expect_occupancy("after the reads beside updates");
+  endtask
+
+  // CLEAR and seed writes right behind the write that closes the ports, with an
+  // update accepted as late as possible before them
+  task automatic occupancy_clear_behind_update();
+    int overlaps [2];
+    int accepted [2];
+    int closing;
+    logic [31:0] value;
+
+    update_wait(OP_INSERT, random_key(), 16'h1, ST_INSERTED, "insert before the clears");
+    expect_occupancy("before a clear with the engine idle");
+    write_register(REG_CTRL, 0);
+    write_register(REG_CLEAR, 1);
+    expect_occupancy("read just after the CLEAR write");
+    read_register(REG_STATUS, value);
+    if (!value[STATUS_CLEAR_BUSY])
+      fail("the clear ended before OCCUPANCY was read");
+    wait_status(STATUS_CLEAR_BUSY, 0, "clear with the engine idle");
+    enable_engine();
+    update_wait(OP_INSERT, random_key(), 16'h2, ST_INSERTED, "first insert after the clear");
+    expect_occupancy("first insert after the clear");
+    disable_engine();
+    write_seed(0, 0, model.seed_written[0][0]);
+    expect_occupancy("read just after a seed write");
+    wait_drained();
+    enable_engine();
+
+    // the sweep ends where the CTRL write closes the update port
+    fork
+      disable_engine();
+      begin
+        longint start = cycle;
+        @(negedge upd_ready);
+        closing = int'(cycle - start);
+      end
+    join
+    enable_engine();
+
+    for (int trial = 0; trial < 24 && errors == 0; trial++) begin
+      int kind = trial % 2;
+      int lead = closing - 10 + trial / 2;
+      key_t key = random_key();
+      int finished;
+      realtime request_acked;
+
+      update_wait(OP_INSERT, random_key(), 16'h3, ST_INSERTED, "insert before the clear");
+      finished = updates_finished;
+      fork
+        disable_engine();
+        begin
+          wait_cycles(lead);
+          update(OP_INSERT, key, 16'(lead));
+        end
+      join
+      if (kind == 0)
+        write_register(REG_CLEAR, 1);
+      else
+        write_seed(trial % SUBTABLES, trial % KEY_BITS, model.seed_written[trial % SUBTABLES][trial % KEY_BITS]);
+      request_acked = acked_time;
+      @(negedge clk);
+      if (update_queue.size() > 0)
+        update_queue.delete();
+      else begin
+        accepted[kind]++;
+        wait_update();
+        if (updates_finished == finished)
+          fail("the update accepted before the clear never finished");
+        else if (request_acked < update_done_time)
+          overlaps[kind]++;
+      end
+      wait_drained();
+      wait_status(STATUS_CLEAR_BUSY, 0, "clear behind an update");
+      expect_occupancy(kind == 0 ? "after a CLEAR write behind an update" : "after a seed write behind an update");
+      expect_register_model(REG_UPDATES, "update behind the clear counted");
+      enable_engine();
+      expect_lookup(key, 0, "key inserted before the clear");
+    end
+    $display("clears behind an update: %0d and %0d updates accepted, %0d and %0d requested before upd_done (CLEAR, seed)",
+             accepted[0], accepted[1], overlaps[0], overlaps[1]);
+    if (accepted[0] == 0 || accepted[1] == 0)
+      fail("no update was accepted just before a clear");
+    // the register port turns around in fewer core cycles than an update takes
+    // only when reg_clk is much faster than clk
+    if (reg_period_ns < period_ns && (overlaps[0] == 0 || overlaps[1] == 0))
+      fail("no clear was requested while an update was in progress");
+  endtask
+
+  // random updates of every outcome under lookups, without errors
+  task automatic occupancy_random();
+    key_t colliding [$];
+    int seen [8];
+
+    disable_engine();
+    program_seeds(SEEDS_RANDOM);
+    wait_drained();
+    enable_engine();
+    present_keys.delete();
+    present_index.delete();
+    model.colliding_keys(random_key(), 17, colliding);
+    for (int i = 0; i < 16; i++)
+      update(OP_INSERT, colliding[i], 16'(random32()));
+    insert_keys(30);
+    wait_drained();
+    expect_occupancy("after the first inserts");
+    update_wait(OP_INSERT, colliding[16], 16'h1717, ST_FULL, "insert into four full buckets");
+    seen[last_status]++;
+    expect_occupancy("after FULL");
+
+    start_traffic();
+    for (int i = 0; i < 150 && errors == 0; i++) begin
+      int choice = random_below(12);
+      logic [1:0] op = OP_INSERT;
+      key_t key = present_keys[random_below(present_keys.size())];
+      if (choice < 3)
+        key = random_key();
+      else if (choice < 5)
+        op = OP_INSERT;
+      else if (choice < 8)
+        op = OP_DELETE;
+      else if (choice < 9) begin
+        op = OP_DELETE;
+        key = random_key();
+      end
+      else if (choice < 10)
+        op = 2'(2 + random_below(2));
+      else
+        key = colliding[random_below(17)];
+      update(op, key, 16'(random32()));
+      wait_update();
+      seen[last_status]++;
+      expect_occupancy($sformatf("after %s", status_name(last_status)));
+      if (model.entries != 16'(model.stored_entries()))
+        fail($sformatf("the model counts %0d with %0d entries stored and no errors", model.entries, model.stored_entries()));
+    end
+    stop_source();
+    wait_drained();
+    for (int status = 0; status < 6; status++)
+      if (seen[status] == 0)
+        fail($sformatf("no random update finished with %s", status_name(3'(status))));
+    check_counters(-1, "after random updates");
+  endtask
+
+  // core reset with an update in flight, and right after an update finishes
+  task automatic occupancy_core_reset();
+    for (int round = 0; round < 3; round++) begin
+      logic [31:0] value;
+      insert_keys(5 + round);
+      wait_drained();
+      expect_occupancy("before a core reset");
+      update(OP_INSERT, random_key(), 16'(random32()));
+      if (round < 2) begin
+        while (!update_busy)
+          @(negedge clk);
+        wait_cycles(round == 0 ? 1 : 8);
+        if (!update_busy)
+          fail("the update finished before the core reset");
+      end
+      else
+        @(posedge upd_done);
+      fork
+        core_reset(16 * period_ns);
+        begin
+          // requested in reset, so carried out after it
+          wait_cycles(2);
+          read_register(REG_OCCUPANCY, value);
+          if (value != 0)
+            fail($sformatf("OCCUPANCY read across a core reset gave 0x%08h, expected 0", value));
+        end
+      join
+      expect_register(REG_OCCUPANCY, 0, "OCCUPANCY read in the first cycle after the core reset");
+      @(negedge clk);
+      update_queue.delete();
+      setup_after_reset();
+      expect_occupancy("after the core reset and new inserts");
+    end
+  endtask
+
+  // register port reset alone, in mid-read and between reads
+  task automatic occupancy_register_reset();
+    logic [31:0] expected = model.read_register(REG_OCCUPANCY);
+    for (int round = 0; round < 3; round++) begin
+      fork
+        register_reset((8 + 4 * round) * reg_period_ns);
+        begin
+          logic [31:0] value;
+          repeat (3) begin
+            register_transfer(0, REG_OCCUPANCY, 0, value);
+            if (transfer_acked && value != expected)
+              fail($sformatf("OCCUPANCY read around a register port reset gave 0x%08h, expected 0x%08h", value, expected));
+          end
+        end
+      join
+      expect_occupancy("read in the first cycle after the register port reset");
+      update_wait(OP_INSERT, random_key(), 16'(round), ST_INSERTED, "insert after the register port reset");
+      expect_occupancy("insert after the register port reset");
+      expected = model.read_register(REG_OCCUPANCY);
+    end
+    register_reset(8 * reg_period_ns);
+    check_counters(-1, "after a register port reset alone");
+  endtask
+
+  task automatic test_occupancy();
+    occupancy_parity();
+    disable_engine();
+    program_seeds(SEEDS_RANDOM);
+    wait_drained();
+    enable_engine();
+    insert_keys(7);
+    wait_drained();
+    occupancy_address();
+    occupancy_count_cycle();
+    occupancy_clear_behind_update();
+    occupancy_random();
+    occupancy_register_reset();
+    occupancy_core_reset();
+  endtask
+
+  // with reg_clk faster than clk, so that a clear can be requested while an update
+  // is in progress
+  task automatic test_occupancy_clear();
+    program_seeds(SEEDS_RANDOM);
+    wait_drained();
+    enable_engine();
+    insert_keys(7);
+    wait_drained();
+    occupancy_count_cycle();
+    occupancy_clear_behind_update();
+    check_counters(-1, "after the clears behind updates");
+  endtask
+
   // PARITY rises by 32 in every cycle until it passes 2^29, which takes about
   // 17 million cycles and far more than the sign-off runs may spend, so this run
   // is started by hand with +time_limit_us=25000
@@ -1943,6 +2384,8 @@
       "reset_traffic": test_reset_traffic();
       "reset_transfer": test_reset_transfer();
       "counter_top": test_counter_top();
+      "occupancy": test_occupancy();
+      "occupancy_clear": test_occupancy_clear();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
