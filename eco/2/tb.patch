--- a/tb/hlu_tb.sv
+++ b/tb/hlu_tb.sv
@@ -96,7 +96,9 @@
   );
 
   // random numbers from the +seed plusarg, independent of process order
-  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;
+  localparam logic [63:0] RANDOM_START = 64'h9E37_79B9_7F4A_7C15;
+
+  logic [63:0] random_state = RANDOM_START;
 
   function automatic logic [31:0] random32();
     random_state ^= random_state << 13;
@@ -113,6 +115,12 @@
     return {random32(), random32()};
   endfunction
 
+  function automatic void seed_random(int unsigned seed);
+    random_state = RANDOM_START ^ {32'(seed), 32'(seed) * 32'h9E37_79B9};
+    repeat (8)
+      void'(random32());
+  endfunction
+
   // failures
   int errors = 0;
   longint cycle = 0;
@@ -147,11 +155,19 @@
     end
   end
 
-  // read here, because the delay is taken at time 0
+  // the limit counts from the start of each test in the run
+  realtime test_start = 0.0;
+
   initial begin
+    realtime started;
+
     void'($value$plusargs("time_limit_us=%f", time_limit_us));
-    #(time_limit_us * 1000.0);
-    $fatal(1, "BENCH FAIL watchdog: run %s still going after %0.0f us", test_name, time_limit_us);
+    forever begin
+      started = test_start;
+      #(started + time_limit_us * 1000.0 - $realtime);
+      if (test_start == started)
+        $fatal(1, "BENCH FAIL watchdog: test %s still going after %0.0f us", test_name, time_limit_us);
+    end
   end
 
   hlu_reference model;
@@ -960,6 +976,7 @@
     expect_register(REG_UPDATES, model.updates, {what, ", UPDATES"});
     expect_register(REG_FULL, model.full, {what, ", FULL"});
     expect_register(REG_OCCUPANCY, model.read_register(REG_OCCUPANCY), {what, ", OCCUPANCY"});
+    expect_register(REG_OCCUPANCY_PEAK, model.read_register(REG_OCCUPANCY_PEAK), {what, ", OCCUPANCY_PEAK"});
     read_register(REG_PARITY, value);
     if (value < model.parity_low || value > model.parity_high)
       fail($sformatf("%s, PARITY: reads %0d, expected %0d to %0d", what, value, model.parity_low, model.parity_high));
@@ -1075,6 +1092,60 @@
     expect_register(REG_STATUS, 32'h2, "STATUS after reset");
   endtask
 
+  // Bench state as at time 0, for the next test of a run. The test then starts
+  // when both clocks stand as they did at time 0, so that it meets the same
+  // edges as in a run of its own.
+  task automatic restart_run();
+    longint clk_ps = longint'(period_ns * 1000.0);
+    longint reg_ps = longint'(reg_period_ns * 1000.0);
+    longint divisor = clk_ps;
+    longint remainder = reg_ps;
+    longint repeat_ps;
+    longint now_ps;
+
+    while (remainder != 0) begin
+      longint next = divisor % remainder;
+      divisor = remainder;
+      remainder = next;
+    end
+    repeat_ps = clk_ps / divisor * reg_ps;
+    now_ps = longint'($realtime * 1000.0);
+    #(real'((now_ps / repeat_ps + 1) * repeat_ps) / 1000.0 - $realtime);
+
+    test_start = $realtime;
+    cycle = 0;
+    source = SOURCE_IDLE;
+    lanes = LANES_BOTH;
+    present_percent = 50;
+    lookup_queue.delete();
+    update_queue.delete();
+    occupancy_watch = 0;
+    check_latency = 0;
+    check_open = 0;
+    check_bound = 0;
+
+    // figures that tests judge
+    last_status = 3'd7;
+    updates_finished = 0;
+    update_done_time = 0.0;
+    max_latency = 0;
+    last_result_cycle = 0;
+    keys_accepted = 0;
+    results_checked = 0;
+    register_accesses = 0;
+    accepted_at_done = 0;
+    lookups_offered_in_reset = 0;
+    room_full_edges = 0;
+    room_pair_edges = 0;
+    room_injections = 0;
+    room_window_full = 0;
+    room_window_full_partial = 0;
+    room_window_most = 0;
+    transfer_acked = 0;
+    acked_time = 0.0;
+    longest_transfer_ns = 0.0;
+  endtask
+
   task automatic stop_source();
     @(negedge clk);
     source = SOURCE_IDLE;
@@ -1098,7 +1169,8 @@
   // tests
 
   task automatic test_workload();
-    logic [11:0] counter_addresses [5] = '{REG_LOOKUPS, REG_HITS, REG_UPDATES, REG_FULL, REG_OCCUPANCY};
+    logic [11:0] counter_addresses [6] = '{REG_LOOKUPS, REG_HITS, REG_UPDATES, REG_FULL, REG_OCCUPANCY,
+                                           REG_OCCUPANCY_PEAK};
     longint start_cycle;
     longint start_keys;
     realtime start_time;
@@ -1147,7 +1219,7 @@
         wait_cycles(1000);
         expect_register(REG_STATUS, 32'h4, "STATUS under traffic");
         while (cycle < start_cycle + 6000)
-          expect_counter_in_flight(counter_addresses[random_below(5)]);
+          expect_counter_in_flight(counter_addresses[random_below(6)]);
       end
     join
     stop_source();
@@ -1500,12 +1572,12 @@
 
   task automatic test_regport();
     logic [31:0] value;
-    logic [11:0] plain [5] = '{REG_CTRL, REG_CLEAR, REG_ERRINJ, REG_ID, REG_LOOKUPS};
+    logic [11:0] plain [6] = '{REG_CTRL, REG_CLEAR, REG_ERRINJ, REG_ID, REG_LOOKUPS, REG_OCCUPANCY_PEAK};
     logic [31:0] seeds_before;
     key_t keys [$];
     key_t conflict [$];
     int reference_deferrals;
-    logic [11:0] unmapped [12] = '{12'h014, 12'h018, 12'h01C, 12'h03C, 12'h0FC, 12'h3FC,
+    logic [11:0] unmapped [12] = '{12'h014, 12'h018, 12'h01C, 12'h040, 12'h0FC, 12'h3FC,
                                    12'h4B8, 12'h4FC, 12'h5B8, 12'h7B8, 12'h800, 12'hFFC};
     logic [11:0] read_only [9] = '{REG_ID, REG_STATUS, REG_LOOKUPS, REG_HITS, REG_UPDATES,
                                    REG_FULL, REG_PARITY, REG_DEFERRALS, REG_OCCUPANCY};
@@ -1533,6 +1605,8 @@
       write_register(read_only[i], 32'h5A5A_5A5A);
     expect_register(REG_ID, ID_VALUE, "ID after a write");
     expect_register(REG_STATUS, 32'h2, "STATUS after a write");
+    write_register(REG_OCCUPANCY_PEAK, 32'hFFFF_FFFF);
+    expect_register(REG_OCCUPANCY_PEAK, 0, "OCCUPANCY_PEAK written with ones");
     check_counters(0, "counters after writes");
 
     // seeds: every row written with junk above bit 9, then read back after writes
@@ -2138,19 +2212,17 @@
   endfunction
 
   // An update is offered lead core cycles after a chosen reg_clk falling edge,
-  // and a read of address is requested a fixed time after that edge. The first
-  // call picks an edge at least 100 ps from every clk edge, and a second call
-  // with its phase picks one within 40 ps of the same phase to clk, so both
-  // calls with the same lead see the update counted at the same cycle of the read.
-  task automatic read_beside_update(logic [11:0] address, logic [1:0] op, key_t key, int lead,
-                                    inout real phase, output bit counted);
+  // and an access to address is requested a fixed time after that edge. The
+  // first call picks an edge at least 100 ps from every clk edge, and a later
+  // call with its phase picks one within 40 ps of the same phase to clk, so
+  // calls with the same lead see the update counted at the same cycle of the
+  // access. A write goes to the port alone and leaves the model to the caller.
+  task automatic access_beside_update(bit write, logic [11:0] address, logic [1:0] op, key_t key, int lead,
+                                      inout real phase, output logic [31:0] value);
     int periods = int'($ceil(24.0 * period_ns / reg_period_ns));
     int searched = 0;
     realtime request;
     real request_phase;
-    logic [31:0] old_count;
-    logic [31:0] new_count;
-    logic [31:0] value;
 
     forever begin
       @(negedge reg_clk);
@@ -2166,7 +2238,6 @@
       end
     end
     phase = request_phase;
-    old_count = model.read_register(address);
     fork
       begin
         wait_cycles(lead);
@@ -2175,10 +2246,22 @@
       begin
         repeat (periods)
           @(negedge reg_clk);
-        read_register(address, value);
+        if (write)
+          write_register_raw(address, random32());
+        else
+          read_register(address, value);
       end
     join
     wait_update();
+  endtask
+
+  task automatic read_beside_update(logic [11:0] address, logic [1:0] op, key_t key, int lead,
+                                    inout real phase, output bit counted);
+    logic [31:0] old_count = model.read_register(address);
+    logic [31:0] new_count;
+    logic [31:0] value;
+
+    access_beside_update(0, address, op, key, lead, phase, value);
     new_count = model.read_register(address);
     if (value !== old_count && value !== new_count)
       fail($sformatf("register 0x%03h read beside an update gave 0x%08h, expected 0x%08h or 0x%08h",
@@ -2451,6 +2534,505 @@
     check_counters(-1, "after the clears behind updates");
   endtask
 
+  // the peak rises with the count, holds while the count falls, and restarts
+  // at a write to it, a CLEAR write and a seed write
+  task automatic test_peak();
+    key_t keys [$];
+
+    for (int b = 0; b < 4; b++)
+      expect_register(REG_OCCUPANCY_PEAK | 12'(b), 0, "OCCUPANCY_PEAK after reset");
+    program_seeds(SEEDS_RANDOM);
+    wait_drained();
+    enable_engine();
+
+    for (int i = 0; i < 12; i++) begin
+      keys.push_back(random_key());
+      update_wait(OP_INSERT, keys[i], 16'(i), ST_INSERTED, "insert");
+      expect_register(REG_OCCUPANCY_PEAK, i + 1, "OCCUPANCY_PEAK rising with the count");
+    end
+    for (int i = 0; i < 8; i++) begin
+      update_wait(OP_DELETE, keys[i], 0, ST_DELETED, "delete below the peak");
+      expect_occupancy("count falling below the peak");
+      expect_register(REG_OCCUPANCY_PEAK, 12, "OCCUPANCY_PEAK held while the count falls");
+    end
+
+    // other statuses leave it, and a read is no restart
+    update_wait(OP_INSERT, keys[8], 16'h1, ST_REPLACED, "replace below the peak");
+    update_wait(OP_DELETE, keys[0], 0, ST_NOT_FOUND, "delete of an absent key");
+    update_wait(2'd2, keys[9], 0, ST_BAD_OP, "reserved operation");
+    repeat (2)
+      expect_register(REG_OCCUPANCY_PEAK, 12, "OCCUPANCY_PEAK read again");
+
+    // back up to the peak and past it
+    for (int i = 0; i < 10; i++) begin
+      update_wait(OP_INSERT, i < 8 ? keys[i] : random_key(), 16'(i), ST_INSERTED, "insert towards the peak");
+      expect_register_model(REG_OCCUPANCY_PEAK, "OCCUPANCY_PEAK as the count passes it");
+    end
+    expect_register(REG_OCCUPANCY_PEAK, 14, "OCCUPANCY_PEAK past the old peak");
+
+    // a write takes the count, whatever its data and ENABLE
+    for (int i = 0; i < 3; i++)
+      update_wait(OP_DELETE, keys[i], 0, ST_DELETED, "delete before a write");
+    write_register(REG_OCCUPANCY_PEAK, random32());
+    expect_register(REG_OCCUPANCY_PEAK, 11, "OCCUPANCY_PEAK written with ENABLE 1");
+    update_wait(OP_INSERT, keys[0], 16'h2, ST_INSERTED, "insert after a write");
+    update_wait(OP_DELETE, keys[3], 0, ST_DELETED, "delete after a write");
+    update_wait(OP_DELETE, keys[4], 0, ST_DELETED, "delete after a write");
+    disable_engine();
+    write_register(REG_OCCUPANCY_PEAK | 12'h3, 32'hFFFF_FFFF);
+    expect_register(REG_OCCUPANCY_PEAK, 10, "OCCUPANCY_PEAK written with ones and ENABLE 0");
+    enable_engine();
+    update_wait(OP_INSERT, keys[1], 16'h3, ST_INSERTED, "insert after a write");
+    update_wait(OP_DELETE, keys[1], 0, ST_DELETED, "delete after a write");
+    write_register(REG_OCCUPANCY_PEAK, 0);
+    expect_register(REG_OCCUPANCY_PEAK, 10, "OCCUPANCY_PEAK written with zeros");
+
+    // addresses one bit away neither read nor write it
+    update_wait(OP_INSERT, keys[1], 16'h4, ST_INSERTED, "insert above the peak");
+    update_wait(OP_DELETE, keys[1], 0, ST_DELETED, "delete below the peak");
+    for (int b = 2; b < 12; b++) begin
+      logic [11:0] address = REG_OCCUPANCY_PEAK ^ 12'(1 << b);
+      write_register(address, 32'h0000_0001);
+      if (address != REG_DEFERRALS)
+        expect_register_model(address, $sformatf("address 0x%03h beside OCCUPANCY_PEAK", address));
+    end
+    expect_register(REG_OCCUPANCY_PEAK, 11, "OCCUPANCY_PEAK after writes beside it");
+
+    // a CLEAR write and a seed write restart it at 0
+    disable_engine();
+    write_register(REG_CLEAR, 1);
+    expect_register(REG_OCCUPANCY_PEAK, 0, "OCCUPANCY_PEAK read just after the CLEAR write");
+    wait_drained();
+    enable_engine();
+    insert_keys(3);
+    wait_drained();
+    expect_register(REG_OCCUPANCY_PEAK, 3, "OCCUPANCY_PEAK after the CLEAR write and three inserts");
+    disable_engine();
+    write_seed(1, 20, model.seed_written[1][20]);
+    expect_register(REG_OCCUPANCY_PEAK, 0, "OCCUPANCY_PEAK read just after a seed write");
+    wait_drained();
+    enable_engine();
+
+    // reads under lookups and updates, mostly inserts
+    start_traffic();
+    for (int i = 0; i < 40 && errors == 0; i++) begin
+      if (random_below(3) != 0 || present_keys.size() == 0)
+        update(OP_INSERT, random_key(), 16'(random32()));
+      else
+        update(OP_DELETE, present_keys[random_below(present_keys.size())], 0);
+      expect_counter_in_flight(i % 4 == 3 ? REG_OCCUPANCY : REG_OCCUPANCY_PEAK);
+    end
+    stop_traffic();
+    wait_drained();
+    check_counters(-1, "after reads of OCCUPANCY_PEAK under traffic");
+  endtask
+
+  // Reads of OCCUPANCY and of the peak beside one insert each, for every lead
+  // and at one phase to clk. The peak takes the count one edge after
+  // OCCUPANCY, so a read of it at lead n must agree with a read of OCCUPANCY
+  // at lead n + 1.
+  task automatic test_peak_cycle();
+    real phase = -1.0;
+    bit occupancy_counted [33];
+    bit peak_counted [33];
+    int seen [2];
+
+    program_seeds(SEEDS_RANDOM);
+    wait_drained();
+    enable_engine();
+    insert_keys(7);
+    wait_drained();
+
+    for (int lead = 0; lead < 33 && errors == 0; lead++) begin
+      read_beside_update(REG_OCCUPANCY, OP_INSERT, random_key(), lead, phase, occupancy_counted[lead]);
+      read_beside_update(REG_OCCUPANCY_PEAK, OP_INSERT, random_key(), lead, phase, peak_counted[lead]);
+    end
+    for (int lead = 0; lead < 32; lead++) begin
+      if (peak_counted[lead] != occupancy_counted[lead + 1])
+        fail($sformatf("insert offered %0d cycles after the read was set up: OCCUPANCY_PEAK %s it, OCCUPANCY %s an insert one cycle later",
+                       lead, peak_counted[lead] ? "counted" : "did not count",
+                       occupancy_counted[lead + 1] ? "counted" : "did not count"));
+      seen[peak_counted[lead]]++;
+    end
+    $display("reads of OCCUPANCY_PEAK beside an insert: counted %0d and not %0d", seen[1], seen[0]);
+    if (seen[0] == 0 || seen[1] == 0)
+      fail("the reads of OCCUPANCY_PEAK never met the cycle in which it takes the count");
+
+    // deletes at the same leads never lower it
+    for (int lead = 0; lead < 33 && errors == 0; lead++) begin
+      bit counted;
+      read_beside_update(REG_OCCUPANCY_PEAK, OP_DELETE, present_keys[random_below(present_keys.size())], lead,
+                         phase, counted);
+    end
+    check_counters(-1, "after the reads beside updates");
+  endtask
+
+  // Writes to 0x03C beside one update each, for every lead and at one phase
+  // to clk. A read of OCCUPANCY at the same lead tells whether the write is
+  // carried out after the edge at which the update changes the count, which
+  // takes a read and a write requested at the same time to be carried out at
+  // the same edge. A write at that edge or before takes the count before the
+  // update.
+  task automatic test_peak_write();
+    real phase = -1.0;
+    int seen [2];
+
+    program_seeds(SEEDS_RANDOM);
+    wait_drained();
+    enable_engine();
+    insert_keys(7);
+    wait_drained();
+
+    // deletes, with the peak one above the count
+    for (int lead = 0; lead < 32 && errors == 0; lead++) begin
+      key_t keys [3];
+      logic [15:0] count;
+      logic [31:0] value;
+      bit counted;
+
+      foreach (keys[i])
+        keys[i] = random_key();
+      update_wait(OP_INSERT, keys[0], 16'h1, ST_INSERTED, "insert before a read");
+      read_beside_update(REG_OCCUPANCY, OP_DELETE, keys[0], lead, phase, counted);
+      update_wait(OP_INSERT, keys[1], 16'h2, ST_INSERTED, "insert to raise the peak");
+      update_wait(OP_INSERT, keys[2], 16'h3, ST_INSERTED, "insert to raise the peak");
+      update_wait(OP_DELETE, keys[1], 0, ST_DELETED, "delete below the peak");
+      count = model.entries;
+      access_beside_update(1, REG_OCCUPANCY_PEAK, OP_DELETE, keys[2], lead, phase, value);
+      read_register(REG_OCCUPANCY_PEAK, value);
+      if (value !== {16'd0, counted ? count - 16'd1 : count})
+        fail($sformatf("write to 0x03C beside a delete from %0d, offered %0d cycles after the write was set up: OCCUPANCY_PEAK reads 0x%08h, expected %0d as OCCUPANCY %s the delete",
+                       count, lead, value, counted ? count - 16'd1 : count, counted ? "counted" : "did not count"));
+      model.peak = value[15:0];
+      seen[counted]++;
+    end
+    $display("writes beside a delete: after the count %0d, before or at it %0d", seen[1], seen[0]);
+    if (seen[0] == 0 || seen[1] == 0)
+      fail("the writes to 0x03C never met the cycle in which a delete is counted");
+
+    // inserts, with the peak two above the count: the new count enters at the
+    // next edge however the write falls
+    for (int lead = 0; lead < 32 && errors == 0; lead++) begin
+      key_t keys [2];
+      logic [31:0] value;
+
+      foreach (keys[i])
+        keys[i] = random_key();
+      update_wait(OP_INSERT, keys[0], 16'h1, ST_INSERTED, "insert to raise the peak");
+      update_wait(OP_INSERT, keys[1], 16'h2, ST_INSERTED, "insert to raise the peak");
+      update_wait(OP_DELETE, keys[0], 0, ST_DELETED, "delete below the peak");
+      update_wait(OP_DELETE, keys[1], 0, ST_DELETED, "delete below the peak");
+      access_beside_update(1, REG_OCCUPANCY_PEAK, OP_INSERT, random_key(), lead, phase, value);
+      void'(model.write_register(REG_OCCUPANCY_PEAK, 0));
+      expect_register(REG_OCCUPANCY_PEAK, model.entries, $sformatf("write to 0x03C beside an insert offered %0d cycles after the write was set up", lead));
+    end
+    check_counters(-1, "after the writes beside updates");
+  endtask
+
+  // seeds at zero, as in occupancy_parity: a count below zero is a large peak
+  task automatic test_peak_wrap();
+    key_t key = random_key() | 46'd1;
+
+    enable_engine();
+    write_register(REG_ERRINJ, 32'h100 | (64 + 62));
+    update_wait(OP_INSERT, key, 16'h0A0A, ST_INSERTED, "insert with a flip of the valid bit of slot 1");
+    write_register(REG_ERRINJ, 32'h100 | (64 + 63));
+    update_wait(OP_INSERT, key, 16'h0B0B, ST_REPLACED, "replace with a flip of the parity bit of slot 1");
+    update_wait(OP_DELETE, '0, 0, ST_DELETED, "delete of the entry that no insert stored");
+    expect_register(REG_OCCUPANCY_PEAK, 1, "OCCUPANCY_PEAK at count 0");
+    update_wait(OP_DELETE, key, 0, ST_DELETED, "delete below zero");
+    expect_register(REG_OCCUPANCY, 32'h0000_FFFF, "OCCUPANCY below zero");
+    expect_register(REG_OCCUPANCY_PEAK, 32'h0000_FFFF, "OCCUPANCY_PEAK below zero");
+    write_register(REG_OCCUPANCY_PEAK, 32'h0000_0001);
+    expect_register(REG_OCCUPANCY_PEAK, 32'h0000_FFFF, "OCCUPANCY_PEAK written below zero");
+
+    // the count wraps back up, and the peak stays until a restart
+    for (int i = 0; i < 3; i++) begin
+      update_wait(OP_INSERT, key ^ 46'(2 * (i + 1)), 16'(i), ST_INSERTED, "insert from below zero");
+      expect_register(REG_OCCUPANCY_PEAK, 32'h0000_FFFF, "OCCUPANCY_PEAK after the count wrapped");
+    end
+    check_counters(-1, "after the count wrapped");
+    write_register(REG_OCCUPANCY_PEAK, 32'hFFFF_FFFF);
+    expect_register(REG_OCCUPANCY_PEAK, 2, "OCCUPANCY_PEAK written after the wrap");
+    clear_table();
+    expect_register(REG_OCCUPANCY_PEAK, 0, "OCCUPANCY_PEAK after the clear");
+  endtask
+
+  // each reset alone, in mid-update, in mid-traffic and in mid-write, with the
+  // peak read in the first cycle after it
+  task automatic test_peak_reset();
+    logic [31:0] value;
+
+    program_seeds(SEEDS_LOW);
+    enable_engine();
+    insert_keys(6);
+    wait_drained();
+
+    // Core reset with an update in flight, at its upd_done and in the cycles
+    // in which the count and then the peak take it (rounds 0 to 5), under
+    // traffic, with the register port reset too in round 7, and during a
+    // write to 0x03C (rounds 8 to 11).
+    for (int round = 0; round < 12; round++) begin
+      insert_keys(2);
+      wait_drained();
+      expect_register_model(REG_OCCUPANCY_PEAK, "OCCUPANCY_PEAK before a core reset");
+      if (round < 6) begin
+        update(OP_INSERT, random_key(), 16'(random32()));
+        if (round < 2) begin
+          while (!update_busy)
+            @(negedge clk);
+          wait_cycles(round == 0 ? 1 : 8);
+          if (!update_busy)
+            fail("the update finished before the core reset");
+        end
+        else begin
+          @(posedge upd_done);
+          wait_cycles(round - 2);
+        end
+      end
+      else if (round < 8) begin
+        start_traffic();
+        insert_keys(4);
+        wait_cycles(20 + random_below(60));
+      end
+      else begin
+        write_register(REG_OCCUPANCY_PEAK, 0);
+        update_wait(OP_DELETE, present_keys[0], 0, ST_DELETED, "delete below the peak");
+      end
+
+      fork
+        begin
+          if (round >= 8) begin
+            @(posedge reg_req);
+            #((2 * (round - 8) + 0.1 + 0.8 * random_below(100) / 100.0) * period_ns);
+          end
+          core_reset(16 * period_ns);
+        end
+        if (round == 7) begin
+          #(random_below(20) * 1.0);
+          register_reset(8 * reg_period_ns);
+        end
+        // a read requested in reset is carried out just after it, and a
+        // write is carried out after it or again, at count 0
+        if (round < 8) begin
+          wait_cycles(2);
+          read_register(REG_OCCUPANCY_PEAK, value);
+          if (value != 0)
+            fail($sformatf("OCCUPANCY_PEAK read across a core reset gave 0x%08h, expected 0", value));
+        end
+        else
+          register_transfer(1, REG_OCCUPANCY_PEAK, random32(), value);
+      join
+      wait (rst_n && reg_rst_n);
+      expect_register(REG_OCCUPANCY_PEAK, 0, "OCCUPANCY_PEAK read in the first cycle after the core reset");
+      stop_traffic();
+      @(negedge clk);
+      setup_after_reset();
+      expect_register_model(REG_OCCUPANCY_PEAK, "OCCUPANCY_PEAK following the count from 0");
+    end
+
+    // register port reset alone under lookups while updates finish
+    begin
+      int finished;
+      start_traffic();
+      fork
+        register_reset(60 * reg_period_ns);
+        begin
+          wait (!reg_rst_n);
+          finished = updates_finished;
+          insert_keys(6);
+          wait (reg_rst_n);
+          if (updates_finished == finished)
+            fail("no update finished during the register port reset");
+        end
+      join
+      expect_counter_in_flight(REG_OCCUPANCY_PEAK);
+      stop_traffic();
+      wait_drained();
+      check_counters(-1, "after updates through a register port reset");
+    end
+
+    // reads around a register port reset, and a write cut by it that is
+    // carried out once or not at all
+    for (int round = 0; round < 15; round++) begin
+      logic [31:0] count;
+      logic [31:0] expected;
+      bit acked;
+      bit write = round >= 3;
+
+      if (write) begin
+        key_t key = random_key();
+        write_register(REG_OCCUPANCY_PEAK, 0);
+        update_wait(OP_INSERT, key, 16'h5, ST_INSERTED, "insert above the count");
+        update_wait(OP_DELETE, key, 0, ST_DELETED, "delete below the peak");
+      end
+      count = model.read_register(REG_OCCUPANCY);
+      expected = model.read_register(REG_OCCUPANCY_PEAK);
+      fork
+        repeat (write ? 1 : 3) begin
+          register_transfer(write, REG_OCCUPANCY_PEAK, random32(), value);
+          acked = transfer_acked;
+          if (!write && acked && value != expected)
+            fail($sformatf("OCCUPANCY_PEAK read around a register port reset gave 0x%08h, expected 0x%08h", value, expected));
+        end
+        begin
+          if (write) begin
+            @(posedge reg_req);
+            #((round - 3 + 0.1 + 0.8 * random_below(100) / 100.0) * reg_period_ns);
+          end
+          register_reset((write ? 8 : 8 + 4 * round) * reg_period_ns);
+        end
+      join
+      wait (reg_rst_n);
+      if (write) begin
+        read_register(REG_OCCUPANCY_PEAK, value);
+        if (value != count && value != expected)
+          fail($sformatf("round %0d: register port reset during a write to 0x03C left 0x%0h, expected 0x%0h or 0x%0h",
+                         round, value, count, expected));
+        if (acked && value != count)
+          fail($sformatf("round %0d: acknowledged write to 0x03C lost", round));
+        if (!acked)
+          write_register_raw(REG_OCCUPANCY_PEAK, 0);
+        void'(model.write_register(REG_OCCUPANCY_PEAK, 0));
+      end
+      expect_register_model(REG_OCCUPANCY_PEAK, "OCCUPANCY_PEAK read in the first cycle after the register port reset");
+    end
+  endtask
+
+  // Run with +reg_period_ns=0.202: eleven reg_clk periods are then exactly two
+  // clk periods, and no reg_clk edge comes within 50 ps of a rising clk edge,
+  // so that every trial started at the same phase repeats the same edges.
+  // A trial stores the same keys, starts lookups on one bank of subtable 0 and
+  // an insert, and closes the ports and requests a clear while they run. The
+  // insert is taken behind the window's keys and finishes last, so that the
+  // clear starts when it finishes. The access follows delay reg_clk periods
+  // after the CLEAR write.
+  localparam real CLEAR_PHASE_NS = 0.3;
+  localparam int CLEAR_UPDATE_CYCLES = 19;
+  localparam int CLEAR_CTRL_PERIODS = 90;
+
+  task automatic clear_trial(int kind, int delay, key_t stored [$], key_t run [$], key_t update_key,
+                             output logic [31:0] value);
+    int searched = 0;
+
+    foreach (stored[i])
+      update_wait(OP_INSERT, stored[i], 16'(i), ST_INSERTED, "stored key");
+    wait_drained();
+    forever begin
+      @(negedge reg_clk);
+      if ($realtime - clk_rise_time > CLEAR_PHASE_NS && $realtime - clk_rise_time < CLEAR_PHASE_NS + 0.1)
+        break;
+      if (++searched > 1000) begin
+        fail($sformatf("no reg_clk falling edge between %0.2f and %0.2f ns after a clk rising edge",
+                       CLEAR_PHASE_NS, CLEAR_PHASE_NS + 0.1));
+        break;
+      end
+    end
+
+    fork
+      lookups(run, LANES_BOTH);
+      begin
+        wait_cycles(CLEAR_UPDATE_CYCLES);
+        update(OP_INSERT, update_key, 16'h7);
+      end
+      begin
+        repeat (CLEAR_CTRL_PERIODS)
+          @(negedge reg_clk);
+        write_register(REG_CTRL, 0);
+        write_register(REG_CLEAR, 1);
+        repeat (delay)
+          @(negedge reg_clk);
+        case (kind)
+          0: read_register(REG_OCCUPANCY, value);
+          1: read_register(REG_OCCUPANCY_PEAK, value);
+          default: write_register(REG_OCCUPANCY_PEAK, random32());
+        endcase
+      end
+    join
+    if (update_queue.size() > 0)
+      fail("the insert was not accepted before the ports closed");
+    stop_traffic();
+    wait_cycles(8);
+    expect_register(REG_OCCUPANCY_PEAK, 0, kind == 2 ? $sformatf("OCCUPANCY_PEAK while the clear runs, after a write %0d periods after the CLEAR write", delay)
+                                                     : "OCCUPANCY_PEAK while the clear runs");
+    wait_drained();
+    wait_status(STATUS_CLEAR_BUSY, 0, "clear behind lookups and an insert");
+    expect_register(REG_OCCUPANCY, 0, "OCCUPANCY after the clear");
+    expect_register(REG_OCCUPANCY_PEAK, 0, kind == 2 ? $sformatf("OCCUPANCY_PEAK after a write %0d periods after the CLEAR write", delay)
+                                                     : "OCCUPANCY_PEAK after the clear");
+    expect_register_model(REG_UPDATES, "insert finished before the clear");
+    enable_engine();
+  endtask
+
+  task automatic test_peak_clear();
+    key_t stored [$];
+    key_t run [$];
+    key_t update_key = (random_key() << 10) | 46'd2;
+    logic [31:0] occupancy_values [$];
+    logic [31:0] peak_values [$];
+    int first_count = -1;
+    int first_zero = -1;
+    int stage = 0;
+    int count;
+    bit peak_counted = 0;
+
+    // subtable 0 indexes key[9:0] and the others take bucket 0, so the run
+    // on rows 0 to 199 of bank 1 is issued one key a cycle, and the insert
+    // on bank 2 blocks none of it
+    program_seeds(SEEDS_CONFLICT);
+    wait_drained();
+    enable_engine();
+    for (int i = 0; i < 3; i++)
+      stored.push_back((random_key() << 10) | (46'(i) << 2) | 46'd3);
+    for (int i = 0; i < 200; i++)
+      run.push_back((random_key() << 10) | (46'(i) << 2) | 46'd1);
+    count = stored.size();
+
+    // steps of five reg_clk periods, shorter than one clk period, so that
+    // every core edge of the sweep is met
+    for (int step = 0; step < 14 && errors == 0; step++)
+      for (int kind = 0; kind < 3; kind++) begin
+        logic [31:0] value;
+        clear_trial(kind, 5 * step, stored, run, update_key, value);
+        if (kind == 0)
+          occupancy_values.push_back(value);
+        if (kind == 1)
+          peak_values.push_back(value);
+      end
+
+    foreach (occupancy_values[step]) begin
+      logic [31:0] occupancy = occupancy_values[step];
+      logic [31:0] peak = peak_values[step];
+      int next = occupancy == count ? 0 : occupancy == count + 1 ? 1 : occupancy == 0 ? 2 : -1;
+      $display("clear sweep step %0d: OCCUPANCY %0d, OCCUPANCY_PEAK %0d", step, occupancy, peak);
+      if (next < stage)
+        fail($sformatf("step %0d: OCCUPANCY reads %0d beside the clear, expected %0d, %0d or 0 in that order",
+                       step, occupancy, count, count + 1));
+      else
+        stage = next;
+      if (next == 1 && first_count < 0)
+        first_count = step;
+      if (next == 2 && first_zero < 0)
+        first_zero = step;
+      if ((peak == 0) != (occupancy == 0))
+        fail($sformatf("step %0d: OCCUPANCY_PEAK reads %0d and OCCUPANCY %0d at the same cycle of the clear",
+                       step, peak, occupancy));
+      if (peak != 0 && peak != count && !(peak == count + 1 && occupancy == count + 1))
+        fail($sformatf("step %0d: OCCUPANCY_PEAK reads %0d beside the clear with OCCUPANCY at %0d",
+                       step, peak, occupancy));
+      if (peak == count + 1)
+        peak_counted = 1;
+    end
+    if (first_count < 2 || first_zero < 0 || first_zero + 3 > occupancy_values.size())
+      fail($sformatf("the sweep did not cover the clear: insert counted from step %0d, zero from step %0d of %0d",
+                     first_count, first_zero, occupancy_values.size()));
+
+    // A count that the peak took before the clear would show at one step at
+    // least, as the steps are shorter than a clk period.
+    if (peak_counted)
+      fail("the insert was counted at or before the clear's start, so the sweep missed an insert counted at the first edge after it");
+  endtask
+
   // PARITY rises by 32 in every cycle until it passes 2^29, which takes about
   // 17 million cycles and far more than the sign-off runs may spend, so this run
   // is started by hand with +time_limit_us=25000
@@ -2471,6 +3053,9 @@
     check_counters(0, "after PARITY passed 2^29");
   endtask
 
+  // +test takes a list of tests separated by commas. Each one starts from
+  // power-on with +seed plus its place in the list, which repeats its run
+  // alone, and the run stops after the first test that fails.
   // Each test runs in a process of its own, which the main process starts and
   // waits for. Verilator copies every task into each process that calls it, and
   // g++ takes far longer over one process that calls every test than over one
@@ -2491,31 +3076,53 @@
   initial forever begin @(test_begins); if (test_name == "occupancy") begin test_occupancy(); -> test_ends; end end
   initial forever begin @(test_begins); if (test_name == "occupancy_clear") begin test_occupancy_clear(); -> test_ends; end end
   initial forever begin @(test_begins); if (test_name == "window_fill") begin test_window_fill(); -> test_ends; end end
+  initial forever begin @(test_begins); if (test_name == "peak") begin test_peak(); -> test_ends; end end
+  initial forever begin @(test_begins); if (test_name == "peak_cycle") begin test_peak_cycle(); -> test_ends; end end
+  initial forever begin @(test_begins); if (test_name == "peak_write") begin test_peak_write(); -> test_ends; end end
+  initial forever begin @(test_begins); if (test_name == "peak_clear") begin test_peak_clear(); -> test_ends; end end
+  initial forever begin @(test_begins); if (test_name == "peak_wrap") begin test_peak_wrap(); -> test_ends; end end
+  initial forever begin @(test_begins); if (test_name == "peak_reset") begin test_peak_reset(); -> test_ends; end end
 
   initial begin
-    void'($value$plusargs("test=%s", test_name));
+    string list;
+    string tests [$];
+    int first = 0;
+
+    list = test_name;
+    void'($value$plusargs("test=%s", list));
     void'($value$plusargs("seed=%d", run_seed));
     void'($value$plusargs("window_depth=%d", window_depth));
-    random_state ^= {32'(run_seed), 32'(run_seed) * 32'h9E37_79B9};
-    repeat (8)
-      void'(random32());
-    model = new();
-
-    power_on();
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list[i] == ",") begin
+        tests.push_back(list.substr(first, i - 1));
+        first = i + 1;
+      end
+
+    for (int i = 0; i < tests.size() && errors == 0; i++) begin
+      if (i > 0)
+        restart_run();
+      test_name = tests[i];
+      seed_random(run_seed + i);
+      model = new();
+      $display("test %s, seed %0d", test_name, run_seed + i);
+
+      power_on();
+
+      if (test_name inside {"workload", "latency", "update", "conflict", "regport", "parity", "seeds", "reset_traffic", "reset_transfer", "counter_top", "occupancy", "occupancy_clear", "window_fill", "peak", "peak_cycle", "peak_write", "peak_clear", "peak_wrap", "peak_reset"}) begin
+        -> test_begins;
+        @(test_ends);
+      end
+      else
+        fail($sformatf("unknown test %s", test_name));
 
-    if (test_name inside {"workload", "latency", "update", "conflict", "regport", "parity", "seeds", "reset_traffic", "reset_transfer", "counter_top", "occupancy", "occupancy_clear", "window_fill"}) begin
-      -> test_begins;
-      @(test_ends);
+      wait_drained();
+      $display("checked %0d results, %0d updates and %0d register accesses; largest latency %0d cycles; longest register access %0.1f ns",
+               results_checked, updates_finished, register_accesses, max_latency, longest_transfer_ns);
+      $display("grant model: %0d deferral cycles, %0d edges issuing two keys, %0d edges with the window short of room, %0d update keys taken, at most %0d keys in the window, %0d edges with it full (%0d of them with some key not blocked by the write)",
+               model_deferrals, room_pair_edges, room_full_edges, room_injections, room_window_most, room_window_full,
+               room_window_full_partial);
     end
-    else
-      fail($sformatf("unknown test %s", test_name));
 
-    wait_drained();
-    $display("checked %0d results, %0d updates and %0d register accesses; largest latency %0d cycles; longest register access %0.1f ns",
-             results_checked, updates_finished, register_accesses, max_latency, longest_transfer_ns);
-    $display("grant model: %0d deferral cycles, %0d edges issuing two keys, %0d edges with the window short of room, %0d update keys taken, at most %0d keys in the window, %0d edges with it full (%0d of them with some key not blocked by the write)",
-             model_deferrals, room_pair_edges, room_full_edges, room_injections, room_window_most, room_window_full,
-             room_window_full_partial);
     if (errors == 0) begin
       $display("BENCH PASS");
       $finish;
