`timescale 1ns/1ps

module hlu_tb;

  import hlu_model::*;

  localparam int LATENCY = 8;
  localparam int LATENCY_LIMIT = 10;
  localparam int RESULT_TIMEOUT = 400;
  localparam int UPDATE_TIMEOUT = 400;
  localparam int REGISTER_TIMEOUT = 64;

  // run options
  string test_name = "workload";
  int unsigned run_seed = 1;
  // the design's default WINDOW_DEPTH, which the bench cannot read
  int window_depth = 8;
  real period_ns = 1.111;
  real reg_period_ns = 4.0;
  real time_limit_us = 400.0;

  // clocks, resets and ports
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  logic lk0_valid = 1'b0;
  logic [45:0] lk0_key = '0;
  logic lk1_valid = 1'b0;
  logic [45:0] lk1_key = '0;
  wire lk0_ready;
  wire lk1_ready;

  wire res0_valid;
  wire res0_hit;
  wire [15:0] res0_result;
  wire res1_valid;
  wire res1_hit;
  wire [15:0] res1_result;

  logic upd_valid = 1'b0;
  logic [1:0] upd_op = 2'd0;
  logic [45:0] upd_key = '0;
  logic [15:0] upd_result = '0;
  wire upd_ready;
  wire upd_done;
  wire [2:0] upd_status;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  hlu dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lk0_valid(lk0_valid),
    .lk0_ready(lk0_ready),
    .lk0_key(lk0_key),
    .lk1_valid(lk1_valid),
    .lk1_ready(lk1_ready),
    .lk1_key(lk1_key),
    .res0_valid(res0_valid),
    .res0_hit(res0_hit),
    .res0_result(res0_result),
    .res1_valid(res1_valid),
    .res1_hit(res1_hit),
    .res1_result(res1_result),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_op(upd_op),
    .upd_key(upd_key),
    .upd_result(upd_result),
    .upd_done(upd_done),
    .upd_status(upd_status),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // random numbers from the +seed plusarg, independent of process order
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic key_t random_key();
    return {random32(), random32()};
  endfunction

  // failures
  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL test=%s cycle=%0d time=%0.3f ns: %s", test_name, cycle, $realtime, message);
    if (errors >= 20)
      $fatal(1, "BENCH FAIL too many errors");
  endfunction

  // clocks
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // register clock: own phase, asynchronous to clk
  initial begin
    void'($value$plusargs("reg_period_ns=%f", reg_period_ns));
    #(1.4142);
    forever begin
      reg_clk = 1'b1;
      #(reg_period_ns / 2.0);
      reg_clk = 1'b0;
      #(reg_period_ns / 2.0);
    end
  end

  // read here, because the delay is taken at time 0
  initial begin
    void'($value$plusargs("time_limit_us=%f", time_limit_us));
    #(time_limit_us * 1000.0);
    $fatal(1, "BENCH FAIL watchdog: run %s still going after %0.0f us", test_name, time_limit_us);
  end

  hlu_reference model;

  class pending_key;
    key_t key;
    longint accepted;
    probe_t options [$];
  endclass

  typedef struct packed {
    logic [1:0] op;
    key_t key;
    result_t result;
  } update_t;

  // lookup source
  typedef enum int {SOURCE_IDLE, SOURCE_QUEUE, SOURCE_RANDOM} source_t;
  typedef enum int {LANES_BOTH, LANES_ZERO, LANES_ONE, LANES_GAPS} lanes_t;

  source_t source = SOURCE_IDLE;
  lanes_t lanes = LANES_BOTH;
  key_t lookup_queue [$];
  int present_percent = 50;

  // table contents as the update port left them, for picking keys
  key_t present_keys [$];
  int present_index [key_t];

  // bench state kept by the core process
  pending_key outstanding [$];
  update_t update_queue [$];
  update_t update_current;
  bit update_busy = 0;
  longint update_accepted = 0;
  logic [2:0] last_status = 3'd7;
  int updates_finished = 0;
  realtime update_done_time = 0.0;
  bit occupancy_watch = 0;
  logic [15:0] occupancy_seen [$];
  bit ports_closed = 1;
  bit clear_pending = 0;
  bit checks_on = 0;
  bit check_latency = 0;
  bit check_open = 0;
  bit check_bound = 0;
  int max_latency = 0;
  longint last_result_cycle = 0;
  longint keys_accepted = 0;
  longint results_checked = 0;
  longint register_accesses = 0;
  longint accepted_at_done = 0;
  longint lookups_offered_in_reset = 0;

  // next values of the inputs, applied at the falling edge
  logic next_lk0_valid = 1'b0;
  logic [45:0] next_lk0_key = '0;
  logic next_lk1_valid = 1'b0;
  logic [45:0] next_lk1_key = '0;
  logic next_upd_valid = 1'b0;
  update_t next_update = '0;

  function automatic void add_present(key_t key);
    if (!present_index.exists(key)) begin
      present_index[key] = present_keys.size();
      present_keys.push_back(key);
    end
  endfunction

  function automatic void remove_present(key_t key);
    if (present_index.exists(key)) begin
      int position = present_index[key];
      key_t last = present_keys[present_keys.size() - 1];
      present_keys[position] = last;
      present_index[last] = position;
      void'(present_keys.pop_back());
      present_index.delete(key);
    end
  endfunction

  function automatic key_t pick_key();
    if (present_keys.size() > 0 && random_below(100) < present_percent)
      return present_keys[random_below(present_keys.size())];
    return random_key();
  endfunction

  // every state the table passes through while a key is in flight is a possible answer
  function automatic void accept_lookup(key_t key);
    pending_key entry = new();
    entry.key = key;
    entry.accepted = cycle;
    entry.options.push_back(model.lookup(key));
    outstanding.push_back(entry);
    keys_accepted++;
  endfunction

  function automatic void check_result(int lane, logic hit, result_t result);
    pending_key entry;
    int low = 32;
    int high = 0;
    bit matched = 0;
    int latency;

    if (outstanding.size() == 0) begin
      fail($sformatf("result on lane %0d with no key outstanding (hit %0d, result 0x%0h)", lane, hit, result));
      return;
    end
    entry = outstanding.pop_front();
    latency = int'(cycle - entry.accepted);

    if (!hit && result != 16'd0)
      fail($sformatf("key 0x%0h: miss with result 0x%0h, expected 0", entry.key, result));
    foreach (entry.options[i])
      if (entry.options[i].hit == hit && (!hit || entry.options[i].result == result)) begin
        matched = 1;
        if (entry.options[i].errors < low)
          low = entry.options[i].errors;
        if (entry.options[i].errors > high)
          high = entry.options[i].errors;
      end
    if (!matched) begin
      string allowed = "";
      foreach (entry.options[i])
        allowed = {allowed, $sformatf(" %s 0x%0h", entry.options[i].hit ? "hit" : "miss", entry.options[i].result)};
      fail($sformatf("key 0x%0h accepted at cycle %0d: result lane %0d gave %s 0x%0h, expected%s",
                     entry.key, entry.accepted, lane, hit ? "hit" : "miss", result, allowed));
      low = 0;
      high = 16;
    end
    model.count_result(hit);
    model.count_parity(low, high);
    results_checked++;

    if (latency > max_latency)
      max_latency = latency;
    if (check_latency && latency != LATENCY)
      fail($sformatf("key 0x%0h: latency %0d cycles without bank conflicts, expected %0d (limit %0d)",
                     entry.key, latency, LATENCY, LATENCY_LIMIT));
    // a deferred key waits at most WINDOW_DEPTH - 1 cycles when no update writes meet it,
    // and a younger key may then retire right behind it
    if (check_bound && latency > LATENCY_LIMIT + window_depth - 1 && cycle > last_result_cycle + 1)
      fail($sformatf("key 0x%0h: latency %0d cycles, more than %0d plus %0d deferred cycles, and not held behind an older result",
                     entry.key, latency, LATENCY_LIMIT, window_depth - 1));
    last_result_cycle = cycle;
  endfunction

  function automatic void finish_update();
    logic [2:0] expected;
    if (!update_busy) begin
      fail($sformatf("upd_done with status %0d and no update in progress", upd_status));
      return;
    end
    expected = model.update(update_current.op, update_current.key, update_current.result);
    if (model.last_subtable >= 0)
      room_write(model.last_subtable, model.hash(model.last_subtable, update_current.key));
    if (upd_status !== expected)
      fail($sformatf("update op %0d key 0x%0h result 0x%0h: status %s, expected %s",
                     update_current.op, update_current.key, update_current.result,
                     status_name(upd_status), status_name(expected)));
    last_status = upd_status;
    if (expected == ST_INSERTED)
      add_present(update_current.key);
    if (expected == ST_DELETED)
      remove_present(update_current.key);
    foreach (outstanding[i])
      outstanding[i].options.push_back(model.lookup(outstanding[i].key));
    update_busy = 0;
    updates_finished++;
    update_done_time = $realtime;
    if (occupancy_watch)
      occupancy_seen.push_back(model.entries);
  endfunction

  // Grant and retirement model, exact to the edge. It runs two edges behind the
  // ports, because an update's write blocks its bank for the issue two edges
  // before the upd_done that reveals it.
  localparam int REORDER_DEPTH = 32;
  localparam int HISTORY = 8;

  class room_entry;
    key_t key;
    index_t index [SUBTABLES];
    bit update;
    longint done = -1;
  endclass

  bit room_check = 0;
  longint room_start = 0;
  longint model_deferrals = 0;
  room_entry room_window [$];
  room_entry room_lanes [$];
  room_entry room_reorder [$];
  bit room_waiting = 0;
  key_t room_update_key;
  longint room_full_edges = 0;
  longint room_pair_edges = 0;
  longint room_injections = 0;
  longint room_window_full = 0;
  longint room_window_full_partial = 0;
  int room_window_most = 0;

  bit history_ready [HISTORY];
  int history_count [HISTORY];
  key_t history_key [HISTORY][2];
  bit history_update [HISTORY];
  key_t history_update_key [HISTORY];
  logic [15:0] history_block [HISTORY];
  bit history_stalled [HISTORY];
  bit history_all_blocked [HISTORY];
  int history_results [HISTORY];

  function automatic room_entry room_new(key_t key, bit update);
    room_entry entry = new();
    entry.key = key;
    entry.update = update;
    for (int s = 0; s < SUBTABLES; s++)
      entry.index[s] = model.hash(s, key);
    return entry;
  endfunction

  function automatic bit room_conflict(room_entry a, room_entry b);
    for (int s = 0; s < SUBTABLES; s++)
      if (a.index[s][1:0] == b.index[s][1:0] && a.index[s][9:2] != b.index[s][9:2])
        return 1;
    return 0;
  endfunction

  function automatic bit room_blocked(room_entry entry, logic [15:0] block);
    for (int s = 0; s < SUBTABLES; s++)
      if (block[4 * s + entry.index[s][1:0]])
        return 1;
    return 0;
  endfunction

  function automatic void room_reset();
    room_window.delete();
    room_lanes.delete();
    room_reorder.delete();
    room_waiting = 0;
    model_deferrals = 0;
    room_check = 0;
  endfunction

  // what the ports show at edge e
  function automatic void room_record(longint e, bit accepted0, bit accepted1);
    int slot = int'(e % HISTORY);
    history_ready[slot] = lk0_ready;
    history_count[slot] = 0;
    if (accepted0)
      history_key[slot][history_count[slot]++] = lk0_key;
    if (accepted1)
      history_key[slot][history_count[slot]++] = lk1_key;
    history_update[slot] = upd_valid && upd_ready && !upd_op[1];
    history_update_key[slot] = upd_key;
    history_block[slot] = '0;
    history_stalled[slot] = 0;
    history_all_blocked[slot] = 0;
    history_results[slot] = int'(res0_valid) + int'(res1_valid);
  endfunction

  // the bank an update wrote, known at its upd_done
  function automatic void room_write(int s, index_t index);
    history_block[int'((cycle - 2) % HISTORY)][4 * s + index[1:0]] = 1'b1;
  endfunction

  // issue at edge i, readies at edge i + 1, keys taken at edge i
  function automatic void room_step(longint i);
    int slot = int'(i % HISTORY);
    logic [15:0] block = history_block[slot];
    bit first = 0;
    int second = -1;
    bit held = 0;
    int pending;
    int outstanding;
    int arrivals;
    int retired = 0;
    int returned = 0;
    bit inject;
    bit room;
    bit expected;
    bit observed = history_ready[int'((i + 1) % HISTORY)];

    // window bound after edge i - 1
    if (room_window.size() > room_window_most)
      room_window_most = room_window.size();
    if (room_window.size() > window_depth)
      fail($sformatf("%0d keys in the window after edge %0d, more than %0d", room_window.size(), i - 1, window_depth));
    // A full window needs a grant that issued nothing in one of the two cycles
    // before. The write that stops it blocks the oldest key, and the younger
    // keys may be blocked or may conflict with the oldest.
    if (room_window.size() == window_depth) begin
      room_window_full++;
      if (!history_stalled[int'((i - 1) % HISTORY)] && !history_stalled[int'((i - 2) % HISTORY)])
        fail($sformatf("%0d keys in the window after edge %0d, but the grant issued keys at edges %0d and %0d",
                       room_window.size(), i - 1, i - 2, i - 1));
      else if (!history_all_blocked[int'((i - 1) % HISTORY)] && !history_all_blocked[int'((i - 2) % HISTORY)])
        room_window_full_partial++;
    end

    // writes are never in consecutive cycles, which the room rule relies on
    if (block != '0 && history_block[int'((i - 1) % HISTORY)] != '0)
      fail($sformatf("update writes block the grant at edges %0d and %0d", i - 1, i));

    // grant
    history_all_blocked[slot] = block != '0 && room_window.size() > 0;
    foreach (room_window[p])
      if (!room_blocked(room_window[p], block))
        history_all_blocked[slot] = 0;
    if (room_window.size() > 0) begin
      first = !room_blocked(room_window[0], block);
      for (int p = 0; p < room_window.size(); p++) begin
        if (room_blocked(room_window[p], block) || (p > 0 && room_conflict(room_window[0], room_window[p])))
          held = 1;
        if (p > 0 && second < 0 && !room_window[p].update && !room_blocked(room_window[p], block)
            && !room_conflict(room_window[0], room_window[p]))
          second = p;
      end
    end
    history_stalled[slot] = room_window.size() > 0 && !first && second < 0;
    if (held)
      model_deferrals++;
    if (first && second >= 0)
      room_pair_edges++;
    if (second >= 0) begin
      room_window[second].done = i + 4;
      room_window.delete(second);
    end
    if (first) begin
      room_window[0].done = i + 4;
      void'(room_window.pop_front());
    end

    // retirement at edge i - 1, whose results are sampled at edge i
    while (retired < 2 && room_reorder.size() > 0) begin
      room_entry oldest = room_reorder[0];
      if (oldest.done < 0 || oldest.done > i - 2)
        break;
      if (!oldest.update)
        returned++;
      void'(room_reorder.pop_front());
      retired++;
    end
    if (returned != history_results[slot])
      fail($sformatf("%0d results at edge %0d, expected %0d from the grant and retirement order",
                     history_results[slot], i, returned));

    // readies and injection from the room after this issue
    pending = room_window.size() + room_lanes.size();
    outstanding = room_reorder.size();
    arrivals = history_ready[slot] ? 2 : int'(room_waiting);
    inject = room_waiting && !history_ready[slot] && pending + 1 <= window_depth && outstanding + 1 <= REORDER_DEPTH;
    room = pending + arrivals + 2 <= window_depth + 1 && outstanding + arrivals + 2 <= REORDER_DEPTH;
    expected = room && (!room_waiting || inject);
    if (pending + arrivals + 2 > window_depth + 1)
      room_full_edges++;
    if (observed && !expected)
      fail($sformatf("readies 1 at edge %0d with %0d keys pending, %0d outstanding, %0d arriving%s (window depth %0d)",
                     i + 1, pending, outstanding, arrivals, room_waiting && !inject ? " and an update waiting" : "", window_depth));
    if (room_check && !observed && expected)
      fail($sformatf("readies 0 at edge %0d with room: %0d keys pending, %0d outstanding, %0d arriving (window depth %0d)",
                     i + 1, pending, outstanding, arrivals, window_depth));

    // keys taken at edge i - 1 enter the window, keys taken at edge i the lane registers
    foreach (room_lanes[k])
      room_window.push_back(room_lanes[k]);
    room_lanes.delete();
    if (inject) begin
      room_lanes.push_back(room_new(room_update_key, 1));
      room_injections++;
    end
    for (int k = 0; k < history_count[slot]; k++)
      room_lanes.push_back(room_new(history_key[slot][k], 0));
    foreach (room_lanes[k])
      room_reorder.push_back(room_lanes[k]);
    if (history_update[slot]) begin
      room_waiting = 1;
      room_update_key = history_update_key[slot];
    end
    else if (inject)
      room_waiting = 0;
  endfunction

  function automatic void plan_lookups(bit accepted0, bit accepted1);
    case (source)
      SOURCE_IDLE: begin
        next_lk0_valid = 1'b0;
        next_lk1_valid = 1'b0;
      end

      SOURCE_RANDOM: begin
        // a key that was not taken may be changed or withdrawn
        if (accepted0 || !lk0_valid || random_below(8) == 0)
          next_lk0_key = pick_key();
        if (accepted1 || !lk1_valid || random_below(8) == 0)
          next_lk1_key = pick_key();
        next_lk0_valid = 1'b1;
        next_lk1_valid = 1'b1;
      end

      SOURCE_QUEUE: begin
        bit offer0;
        bit offer1;
        case (lanes)
          LANES_BOTH: begin
            offer0 = 1;
            offer1 = 1;
          end
          LANES_ZERO: begin
            offer0 = 1;
            offer1 = 0;
          end
          LANES_ONE: begin
            offer0 = 0;
            offer1 = 1;
          end
          default: begin
            offer0 = random_below(3) != 0;
            offer1 = random_below(3) != 0;
          end
        endcase
        next_lk0_valid = 1'b0;
        next_lk1_valid = 1'b0;
        if (offer0 && lookup_queue.size() > 0) begin
          next_lk0_valid = 1'b1;
          next_lk0_key = lookup_queue[0];
          if (offer1 && lookup_queue.size() > 1) begin
            next_lk1_valid = 1'b1;
            next_lk1_key = lookup_queue[1];
          end
        end
        else if (offer1 && lookup_queue.size() > 0) begin
          next_lk1_valid = 1'b1;
          next_lk1_key = lookup_queue[0];
        end
      end
    endcase
  endfunction

  // core clock: checks and bookkeeping in a fixed order at every rising edge
  always @(posedge clk) begin
    bit accepted0;
    bit accepted1;

    cycle++;

    if (checks_on) begin
      if (!rst_n) begin
        if (lk0_ready || lk1_ready || upd_ready)
          fail($sformatf("ready while rst_n is asserted (lk0 %0d lk1 %0d upd %0d)", lk0_ready, lk1_ready, upd_ready));
        if (res0_valid || res1_valid || upd_done)
          fail($sformatf("valid while rst_n is asserted (res0 %0d res1 %0d upd_done %0d)", res0_valid, res1_valid, upd_done));
      end
      if (!reg_rst_n && reg_ack)
        fail("reg_ack while reg_rst_n is asserted");
      if (lk0_ready !== lk1_ready)
        fail($sformatf("lk0_ready %0d differs from lk1_ready %0d", lk0_ready, lk1_ready));
      if (ports_closed && (lk0_ready || upd_ready))
        fail($sformatf("port ready while the engine is disabled or in reset (lk %0d upd %0d)", lk0_ready, upd_ready));
      if (update_busy && !upd_done && upd_ready)
        fail("upd_ready while an update is in progress");
      if (!upd_done && upd_status !== 3'd0)
        fail($sformatf("upd_status %0d without upd_done", upd_status));
      if (res1_valid && !res0_valid)
        fail("res1_valid without res0_valid");

      if (upd_done)
        finish_update();
      if (res0_valid)
        check_result(0, res0_hit, res0_result);
      if (res1_valid)
        check_result(1, res1_hit, res1_result);

      if (upd_valid && upd_ready) begin
        update_current.op = upd_op;
        update_current.key = upd_key;
        update_current.result = upd_result;
        update_busy = 1;
        update_accepted = cycle;
        void'(update_queue.pop_front());
      end

      accepted0 = lk0_valid && lk0_ready;
      accepted1 = lk1_valid && lk1_ready;
      if (check_open && ((lk0_valid && !lk0_ready) || (lk1_valid && !lk1_ready)))
        fail("a lane stalls on keys without bank conflicts");
      if (!rst_n && (lk0_valid || lk1_valid))
        lookups_offered_in_reset++;
      if (upd_done && (accepted0 || accepted1))
        accepted_at_done++;
      if (accepted0) begin
        accept_lookup(lk0_key);
        if (source == SOURCE_QUEUE)
          void'(lookup_queue.pop_front());
      end
      if (accepted1) begin
        accept_lookup(lk1_key);
        if (source == SOURCE_QUEUE)
          void'(lookup_queue.pop_front());
      end

      if (outstanding.size() > 0 && cycle - outstanding[0].accepted > RESULT_TIMEOUT)
        fail($sformatf("no result for key 0x%0h accepted at cycle %0d", outstanding[0].key, outstanding[0].accepted));
      if (update_busy && cycle - update_accepted > UPDATE_TIMEOUT) begin
        fail($sformatf("no upd_done for the update accepted at cycle %0d", update_accepted));
        update_busy = 0;
      end

      // a requested clear starts only once the engine is idle
      if (clear_pending && outstanding.size() == 0 && !update_busy) begin
        model.clear();
        clear_pending = 0;
      end

      room_record(cycle, accepted0, accepted1);
      if (!rst_n) begin
        room_reset();
        room_start = cycle + 1;
      end
      else if (cycle - 2 >= room_start)
        room_step(cycle - 2);

      plan_lookups(accepted0, accepted1);
      next_upd_valid = update_queue.size() > 0;
      if (update_queue.size() > 0)
        next_update = update_queue[0];
    end
  end

  always @(negedge clk) begin
    lk0_valid = next_lk0_valid;
    lk0_key = next_lk0_key;
    lk1_valid = next_lk1_valid;
    lk1_key = next_lk1_key;
    upd_valid = next_upd_valid;
    upd_op = next_update.op;
    upd_key = next_update.key;
    upd_result = next_update.result;
  end

  // keys and an update in flight are dropped by a core reset, and the model restarts
  always @(negedge rst_n) begin
    checks_on = 1;
    outstanding.delete();
    update_busy = 0;
    clear_pending = 0;
    ports_closed = 1;
    model.reset();
    room_reset();
    room_start = cycle + 2;
    present_keys.delete();
    present_index.delete();
    #0.001;
    if (lk0_ready || lk1_ready || upd_ready || res0_valid || res1_valid || upd_done)
      fail($sformatf("outputs not cleared as rst_n asserts (lk0 %0d lk1 %0d upd %0d res0 %0d res1 %0d done %0d)",
                     lk0_ready, lk1_ready, upd_ready, res0_valid, res1_valid, upd_done));
  end

  realtime clk_rise_time = 0.0;

  always @(posedge clk)
    clk_rise_time = $realtime;

  always @(negedge reg_rst_n) begin
    #0.001;
    if (reg_ack)
      fail("reg_ack not cleared as reg_rst_n asserts");
  end

  // register port: reg_ack only answers a request
  bit ack_allowed = 0;

  always @(posedge reg_clk) begin
    if (checks_on) begin
      if (!reg_rst_n) begin
        if (reg_ack)
          fail("reg_ack while reg_rst_n is asserted");
        ack_allowed = 0;
      end
      else begin
        if (reg_ack && !ack_allowed)
          fail("reg_ack without a request");
        if (reg_req)
          ack_allowed = 1;
        else if (!reg_ack)
          ack_allowed = 0;
      end
    end
  end

  // register master
  bit transfer_acked = 0;
  realtime acked_time = 0.0;
  real longest_transfer_ns = 0.0;

  task automatic register_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] rdata);
    int waited = 0;
    realtime start;
    transfer_acked = 0;
    rdata = '0;
    while (!reg_rst_n)
      @(negedge reg_clk);
    @(negedge reg_clk);
    start = $realtime;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : random32();
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        @(negedge reg_clk);
        reg_req = 1'b0;
        return;
      end
      if (reg_ack)
        break;
      if (++waited > REGISTER_TIMEOUT) begin
        fail($sformatf("no reg_ack for %s of 0x%03h", write ? "write" : "read", address));
        reg_req = 1'b0;
        return;
      end
    end
    rdata = reg_rdata;
    transfer_acked = 1;
    acked_time = $realtime;
    register_accesses++;
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_ack || !reg_rst_n)
        break;
      if (++waited > REGISTER_TIMEOUT) begin
        fail($sformatf("reg_ack stays 1 after the request of 0x%03h fell", address));
        break;
      end
    end
    if (reg_rst_n && $realtime - start > longest_transfer_ns)
      longest_transfer_ns = $realtime - start;
  endtask

  // repeated after a register port reset until acknowledged
  task automatic write_register_raw(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    do
      register_transfer(1, address, data, unused);
    while (!transfer_acked && errors == 0);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    do
      register_transfer(0, address, 0, data);
    while (!transfer_acked && errors == 0);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    if ({address[11:2], 2'b00} == REG_CTRL && !data[0])
      room_check = 0;
    if ({address[11:2], 2'b00} == REG_CTRL && data[0])
      ports_closed = 0;
    write_register_raw(address, data);
    if (model.write_register(address, data))
      clear_pending = 1;
    if ({address[11:2], 2'b00} == REG_CTRL && !data[0])
      ports_closed = 1;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  task automatic expect_register_model(logic [11:0] address, string what);
    expect_register(address, model.read_register(address), what);
  endtask

  // engine state
  task automatic wait_status(int bit_index, bit value, string what);
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      read_register(REG_STATUS, status);
      if (status[bit_index] == value)
        return;
    end
    fail($sformatf("STATUS bit %0d never became %0d (%s)", bit_index, value, what));
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_drained();
    int waited = 0;
    @(negedge clk);
    while (lookup_queue.size() > 0 || update_queue.size() > 0 || outstanding.size() > 0
           || update_busy || clear_pending || (source != SOURCE_QUEUE && source != SOURCE_IDLE)) begin
      @(negedge clk);
      if (++waited > 200000) begin
        fail("traffic never drained");
        return;
      end
    end
    // the readies and the window take a few cycles to settle
    wait_cycles(4);
  endtask

  task automatic enable_engine();
    write_register(REG_CTRL, 1);
    wait_status(STATUS_OPEN, 1, "enable");
    room_check = 1;
  endtask

  task automatic disable_engine();
    write_register(REG_CTRL, 0);
  endtask

  task automatic write_seed(int s, int k, logic [9:0] value);
    write_register(seed_address(s, k), {22'(random32()), value});
  endtask

  typedef enum int {SEEDS_RANDOM, SEEDS_BANK, SEEDS_LOW, SEEDS_CONFLICT, SEEDS_COMPLEMENT, SEEDS_LAST} seeds_t;

  // RANDOM: every row; BANK: bank bits follow key[1:0] in every subtable; LOW: only
  // key[9:0] count; CONFLICT: subtable 0 indexes key[9:0], the others take bucket 0;
  // COMPLEMENT: every bit of the rows written last inverted; LAST: subtable 3
  // indexes key[9:0], the others take bucket 0
  task automatic program_seeds(seeds_t kind);
    for (int s = 0; s < SUBTABLES; s++)
      for (int k = 0; k < KEY_BITS; k++) begin
        logic [9:0] value;
        case (kind)
          SEEDS_RANDOM: value = 10'(random32());
          SEEDS_BANK: value = k < 2 ? 10'(1 << k) : {8'(random32()), 2'b00};
          SEEDS_LOW: value = k < 10 ? 10'(random32()) : 10'd0;
          SEEDS_COMPLEMENT: value = ~model.seed_written[s][k];
          SEEDS_LAST: value = (s == 3 && k < 10) ? 10'(1 << k) : 10'd0;
          default: value = (s == 0 && k < 10) ? 10'(1 << k) : 10'd0;
        endcase
        if (value != model.seed_written[s][k] || kind == SEEDS_RANDOM)
          write_seed(s, k, value);
      end
  endtask

  // updates from the test sequence
  task automatic update(logic [1:0] op, key_t key, result_t result);
    update_t request;
    request.op = op;
    request.key = key;
    request.result = result;
    @(negedge clk);
    update_queue.push_back(request);
  endtask

  task automatic update_wait(logic [1:0] op, key_t key, result_t result, logic [2:0] expected, string what);
    int finished;
    int waited = 0;
    update(op, key, result);
    finished = updates_finished + update_queue.size() + (update_busy ? 1 : 0);
    while (updates_finished < finished && errors == 0) begin
      @(negedge clk);
      if (++waited > 100000) begin
        fail($sformatf("%s: update never finished", what));
        return;
      end
    end
    if (last_status !== expected)
      fail($sformatf("%s: status %s, expected %s", what, status_name(last_status), status_name(expected)));
  endtask

  task automatic insert_keys(int count);
    for (int i = 0; i < count; i++)
      update(OP_INSERT, random_key(), 16'(random32()));
  endtask

  task automatic lookups(key_t keys [$], lanes_t lane_policy);
    @(negedge clk);
    lanes = lane_policy;
    source = SOURCE_QUEUE;
    foreach (keys[i])
      lookup_queue.push_back(keys[i]);
  endtask

  task automatic lookup_one(key_t key);
    key_t keys [$];
    keys.push_back(key);
    lookups(keys, LANES_ZERO);
    wait_drained();
  endtask

  task automatic expect_lookup(key_t key, bit hit, string what);
    probe_t probe = model.lookup(key);
    if (probe.hit != hit)
      fail($sformatf("%s: the model has key 0x%0h %s", what, key, hit ? "absent" : "present"));
    lookup_one(key);
  endtask

  task automatic check_counters(int deferrals, string what);
    logic [31:0] value;
    expect_register(REG_LOOKUPS, model.lookups, {what, ", LOOKUPS"});
    expect_register(REG_HITS, model.hits, {what, ", HITS"});
    expect_register(REG_UPDATES, model.updates, {what, ", UPDATES"});
    expect_register(REG_FULL, model.full, {what, ", FULL"});
    expect_register(REG_OCCUPANCY, model.read_register(REG_OCCUPANCY), {what, ", OCCUPANCY"});
    read_register(REG_PARITY, value);
    if (value < model.parity_low || value > model.parity_high)
      fail($sformatf("%s, PARITY: reads %0d, expected %0d to %0d", what, value, model.parity_low, model.parity_high));
    if (deferrals >= 0 && deferrals != model_deferrals)
      fail($sformatf("%s: the grant model counts %0d deferrals, the test expects %0d", what, model_deferrals, deferrals));
    expect_register(REG_DEFERRALS, 32'(model_deferrals), {what, ", DEFERRALS"});
  endtask

  // PARITY under traffic lies between the count of the results returned before the
  // request and 16 more for every key accepted and not yet returned
  task automatic read_counter_in_flight(logic [11:0] address, output logic [31:0] value);
    logic [31:0] low = address == REG_PARITY ? model.parity_low : model.read_register(address);
    logic [31:0] high;

    // OCCUPANCY can fall, so it must equal one of the counts that the model held
    if (address == REG_OCCUPANCY) begin
      bit found = 0;
      occupancy_seen = '{model.entries};
      occupancy_watch = 1;
      read_register(address, value);
      occupancy_watch = 0;
      foreach (occupancy_seen[i])
        if (value === {16'd0, occupancy_seen[i]})
          found = 1;
      if (!found)
        fail($sformatf("OCCUPANCY read under traffic gave 0x%08h, expected one of %p", value, occupancy_seen));
      return;
    end
    read_register(address, value);
    high = address == REG_PARITY ? model.parity_high + 32'(16 * outstanding.size()) : model.read_register(address);
    if (value < low || value > high)
      fail($sformatf("counter 0x%03h read under traffic gave %0d, expected %0d to %0d", address, value, low, high));
  endtask

  // the count of the core cycle in which the read is carried out, between request and acknowledge
  task automatic expect_counter_in_flight(logic [11:0] address);
    logic [31:0] value;
    read_counter_in_flight(address, value);
  endtask

  // A counter that rises by the same step in every cycle crosses a multiple of
  // 65536 at a cycle that its last read predicts. A read is aimed at that
  // cycle by pausing the lanes for a few cycles before it. Reads start whole
  // reg_clk periods apart, and each one measures how many core cycles the last
  // spacing took.
  task automatic read_at_crossing(logic [11:0] address, int step);
    logic [31:0] value;
    realtime request;
    int spacing_error = 0;
    int aimed = 0;
    bit met = 0;

    @(negedge reg_clk);
    request = $realtime + reg_period_ns;
    read_counter_in_flight(address, value);
    while (!met && aimed < 6 && errors == 0) begin
      logic [31:0] previous = value;
      int crossing = (65536 - int'(value[15:0]) + step - 1) / step;
      int periods = 30;
      int pause = 0;

      if (crossing > 110 && crossing <= 250) begin
        periods = 10;
        while (int'(periods * reg_period_ns / period_ns) + spacing_error < crossing)
          periods += 10;
        pause = int'(periods * reg_period_ns / period_ns) + spacing_error - crossing;
        aimed++;
      end
      if (pause > 0) begin
        @(negedge clk);
        source = SOURCE_IDLE;
        wait_cycles(pause);
        source = SOURCE_RANDOM;
      end

      request += periods * reg_period_ns;
      if ($realtime > request - reg_period_ns / 2.0)
        fail("counter reads fell behind their schedule");
      #(request - reg_period_ns / 2.0 - $realtime);
      read_counter_in_flight(address, value);
      spacing_error = int'(value - previous) / step + pause - int'(periods * reg_period_ns / period_ns);
      met = int'(value[15:0]) < step;
    end
    $display("counter 0x%03h read in the cycle of a crossing: %0d, after %0d aimed reads", address, met, aimed);
    if (!met)
      fail($sformatf("no read of counter 0x%03h met the cycle in which it crosses a multiple of 65536", address));
  endtask

  // resets
  task automatic core_reset(real length_ns);
    #(period_ns * (0.15 + 0.7 * random_below(1000) / 1000.0));
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic register_reset(real length_ns);
    #(reg_period_ns * (0.15 + 0.7 * random_below(1000) / 1000.0));
    reg_rst_n = 1'b0;
    #(length_ns);
    reg_rst_n = 1'b1;
  endtask

  task automatic power_on();
    #(0.37);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(20 * period_ns + 10 * reg_period_ns);
    reg_rst_n = 1'b1;
    #(period_ns * 0.41);
    rst_n = 1'b1;
    wait_status(STATUS_CLEAR_BUSY, 0, "clear after reset");
    expect_register(REG_STATUS, 32'h2, "STATUS after reset");
  endtask

  task automatic stop_source();
    @(negedge clk);
    source = SOURCE_IDLE;
    lookup_queue.delete();
  endtask

  task automatic start_traffic();
    @(negedge clk);
    present_percent = 50;
    source = SOURCE_RANDOM;
  endtask

  // updates not yet accepted are withdrawn too
  task automatic stop_traffic();
    @(negedge clk);
    source = SOURCE_IDLE;
    lookup_queue.delete();
    update_queue.delete();
  endtask

  // tests

  task automatic test_workload();
    logic [11:0] counter_addresses [5] = '{REG_LOOKUPS, REG_HITS, REG_UPDATES, REG_FULL, REG_OCCUPANCY};
    longint start_cycle;
    longint start_keys;
    realtime start_time;
    real keys_per_cycle;

    program_seeds(SEEDS_RANDOM);
    enable_engine();
    insert_keys(2500);
    wait_drained();

    @(negedge clk);
    present_percent = 50;
    source = SOURCE_RANDOM;
    fork
      begin
        repeat (7000 / 64) begin
          int choice = random_below(100);
          key_t key = present_keys.size() > 0 ? present_keys[random_below(present_keys.size())] : random_key();
          wait_cycles(64);
          if (choice < 40)
            update(OP_INSERT, random_key(), 16'(random32()));
          else if (choice < 60)
            update(OP_INSERT, key, 16'(random32()));
          else if (choice < 85)
            update(OP_DELETE, key, 0);
          else if (choice < 95)
            update(OP_DELETE, random_key(), 0);
          else
            update(2'(2 + random_below(2)), key, 16'(random32()));
        end
      end
      begin
        wait_cycles(500);
        start_cycle = cycle;
        start_keys = keys_accepted;
        start_time = $realtime;
        wait_cycles(6000);
        keys_per_cycle = real'(keys_accepted - start_keys) / real'(cycle - start_cycle);
        $display("FIGURE keys_per_cycle %0.3f", keys_per_cycle);
        $display("FIGURE workload_start_ns %0.1f", start_time);
        $display("FIGURE workload_end_ns %0.1f", $realtime);
        if (keys_per_cycle < 1.4)
          fail($sformatf("%0.3f keys per cycle on the workload, less than 1.4", keys_per_cycle));
      end
      begin
        wait_cycles(1000);
        expect_register(REG_STATUS, 32'h4, "STATUS under traffic");
        while (cycle < start_cycle + 6000)
          expect_counter_in_flight(counter_addresses[random_below(5)]);
      end
    join
    stop_source();
    wait_drained();
    check_counters(-1, "after the workload");
  endtask

  task automatic test_latency();
    key_t by_bank [4][$];
    key_t stream [$];

    program_seeds(SEEDS_BANK);
    enable_engine();
    for (int i = 0; i < 400; i++) begin
      key_t key = random_key();
      by_bank[key[1:0]].push_back(key);
      update(OP_INSERT, key, 16'(random32()));
    end
    wait_drained();

    // consecutive keys never share a bank, so no two keys in the window conflict
    for (int i = 0; i < 2400; i++) begin
      key_t key = random_key();
      if (random_below(2) == 0 && by_bank[i % 4].size() > 0)
        key = by_bank[i % 4][random_below(by_bank[i % 4].size())];
      key[1:0] = 2'(i % 4);
      stream.push_back(key);
    end
    // without conflicts the window and the reorder buffer never fill, so the
    // lanes stay open
    check_latency = 1;
    check_open = 1;
    lookups(stream[0:1599], LANES_BOTH);
    wait_drained();
    lookups(stream[1600:1699], LANES_ONE);
    wait_drained();
    lookups(stream[1700:1799], LANES_ZERO);
    wait_drained();
    lookups(stream[1800:2399], LANES_GAPS);
    wait_drained();
    check_latency = 0;
    check_open = 0;
    $display("FIGURE latency_cycles %0d", max_latency);
    if (max_latency > LATENCY_LIMIT)
      fail($sformatf("largest latency %0d cycles, more than %0d", max_latency, LATENCY_LIMIT));
    check_counters(0, "after the latency stream");
  endtask

  task automatic test_update();
    key_t keys [$];
    key_t stream [$];

    // seeds at zero: every key has bucket 0 in all four subtables
    for (int i = 0; i < 17; i++)
      keys.push_back(random_key());
    enable_engine();
    for (int i = 0; i < 16; i++)
      update_wait(OP_INSERT, keys[i], 16'(i + 1), ST_INSERTED, $sformatf("colliding insert %0d", i));
    update_wait(OP_INSERT, keys[16], 16'hABCD, ST_FULL, "seventeenth colliding insert");
    lookups(keys, LANES_BOTH);
    wait_drained();

    // every outcome while both lanes keep looking up the keys being changed
    for (int i = 0; i < 400; i++)
      stream.push_back(keys[random_below(17)]);
    lookups(stream, LANES_BOTH);
    update_wait(OP_INSERT, keys[3], 16'h5A5A, ST_REPLACED, "replace");
    update_wait(OP_DELETE, keys[5], 0, ST_DELETED, "delete");
    update_wait(OP_DELETE, keys[5], 0, ST_NOT_FOUND, "delete of an absent key");
    update_wait(2'd2, keys[7], 16'h1111, ST_BAD_OP, "operation 2");
    update_wait(2'd3, keys[16], 16'h2222, ST_BAD_OP, "operation 3");
    update_wait(OP_INSERT, keys[16], 16'h3333, ST_INSERTED, "insert into the freed slot");
    update_wait(OP_INSERT, keys[5], 16'h4444, ST_FULL, "insert into full buckets");
    update_wait(OP_DELETE, keys[0], 0, ST_DELETED, "delete of the first key");
    update_wait(OP_INSERT, keys[0], 16'h6666, ST_INSERTED, "insert again");
    wait_drained();
    if (accepted_at_done == 0)
      fail("no lookup was accepted at an upd_done edge");
    check_counters(-1, "after the outcomes");

    // seventeen keys that share their buckets under random seeds, then under the
    // complement, so every seed bit is 1 once; the stream of 34 keys puts each
    // key on both lanes
    for (int round = 0; round < 2; round++) begin
      key_t twice [$];
      disable_engine();
      program_seeds(round == 0 ? SEEDS_RANDOM : SEEDS_COMPLEMENT);
      wait_drained();
      model.colliding_keys(random_key(), 17, keys);
      enable_engine();
      for (int i = 0; i < 16; i++)
        update_wait(OP_INSERT, keys[i], 16'(random32()), ST_INSERTED, $sformatf("insert %0d under random seeds", i));
      update_wait(OP_INSERT, keys[16], 16'h7777, ST_FULL, "seventeenth insert under random seeds");
      lookups(keys, LANES_GAPS);
      wait_drained();
      twice = {keys, keys};
      lookups(twice, LANES_BOTH);
      wait_drained();
    end

    // random updates under random lookups
    insert_keys(200);
    wait_drained();
    @(negedge clk);
    present_percent = 70;
    source = SOURCE_RANDOM;
    for (int i = 0; i < 300; i++) begin
      key_t key = present_keys[random_below(present_keys.size())];
      int choice = random_below(10);
      if (choice < 4)
        update(OP_INSERT, random_key(), 16'(random32()));
      else if (choice < 6)
        update(OP_INSERT, key, 16'(random32()));
      else if (choice < 9)
        update(OP_DELETE, key, 0);
      else
        update(OP_DELETE, random_key(), 0);
      while (update_queue.size() > 0)
        @(negedge clk);
    end
    stop_source();
    wait_drained();
    check_counters(-1, "after random updates");
  endtask

  task automatic test_conflict();
    key_t inserted [$];
    key_t pattern [$];
    int reference_deferrals;
    logic [31:0] value;

    program_seeds(SEEDS_CONFLICT);
    enable_engine();

    // keys 0 to 19: bank 1 of subtable 0, rows 0 to 19; the keys after them share
    // bucket 0 everywhere, so they merge and conflict with nothing
    for (int i = 0; i < 20; i++)
      pattern.push_back((46'(i) << 2) | 46'd1 | (46'(random32()) << 10));
    for (int i = 0; i < 40; i++)
      pattern.push_back(46'(i + 1) << 10);
    for (int i = 0; i < 20; i += 2)
      update(OP_INSERT, pattern[i], 16'(random32()));
    for (int i = 20; i < 60; i += 5)
      update(OP_INSERT, pattern[i], 16'(random32()));
    wait_drained();

    check_bound = 1;
    lookups(pattern, LANES_BOTH);
    wait_drained();
    lookups(pattern, LANES_GAPS);
    wait_drained();
    lookups(pattern, LANES_ONE);
    wait_drained();
    // younger keys conflicting too, with the oldest still waiting
    begin
      key_t mixed [$];
      for (int i = 0; i < 300; i++)
        mixed.push_back(random_below(3) == 0 ? pattern[random_below(20)] : pattern[20 + random_below(40)]);
      lookups(mixed, LANES_BOTH);
      wait_drained();
    end
    check_bound = 0;

    // long runs on bank 1 of subtable 0 fill the window, with one or two arrivals a cycle
    begin
      key_t run [$];
      for (int i = 0; i < 300; i++)
        run.push_back((46'(random_below(256)) << 2) | 46'd1 | (46'(random32()) << 10));
      lookups(run, LANES_GAPS);
      wait_drained();
      lookups(run, LANES_BOTH);
      wait_drained();
    end

    // the same runs with partners that conflict with nothing, while updates arrive
    // back to back and wait for room in a full window
    begin
      key_t run [$];
      for (int i = 0; i < 1200; i++)
        run.push_back(random_below(3) != 0 ? (46'(random_below(256)) << 2) | 46'd1 | (46'(random32()) << 10)
                                            : pattern[20 + random_below(40)]);
      lookups(run, LANES_BOTH);
      for (int i = 0; i < 90; i++)
        case (i % 3)
          0: update(OP_DELETE, random_key(), 0);
          1: update(OP_INSERT, pattern[20 + random_below(40)], 16'(random32()));
          default: update(OP_INSERT, run[random_below(run.size())], 16'(random32()));
        endcase
      wait_drained();
    end

    // merges: both lanes on one bucket, the same key or two keys
    begin
      key_t merges [$];
      for (int i = 0; i < 40; i++) begin
        key_t key = pattern[random_below(60)];
        merges.push_back(key);
        merges.push_back(random_below(2) == 0 ? key : key ^ (46'(random32()) << 10));
      end
      lookups(merges, LANES_BOTH);
      wait_drained();
    end

    // stored keys through every window place: all but three of them go to
    // subtable 3, where they share bank 1 and fill the window
    disable_engine();
    program_seeds(SEEDS_LAST);
    wait_drained();
    enable_engine();
    begin
      key_t stored [$];
      key_t run [$];
      for (int i = 0; i < 80; i++) begin
        stored.push_back((random_key() << 10) | (46'(random_below(256)) << 2) | 46'd1);
        update(OP_INSERT, stored[i], 16'(random32()));
      end
      wait_drained();
      for (int i = 0; i < 600; i++)
        run.push_back(stored[random_below(stored.size())]);
      lookups(run, LANES_BOTH);
      wait_drained();
      lookups(run, LANES_GAPS);
      wait_drained();
    end
    disable_engine();
    program_seeds(SEEDS_CONFLICT);
    wait_drained();
    enable_engine();

    // one deferral: two keys on bank 1 of subtable 0 at different rows, taken together
    read_register(REG_DEFERRALS, value);
    reference_deferrals = int'(value);
    if (reference_deferrals == 0)
      fail("DEFERRALS is 0 after the conflict pattern");
    begin
      key_t pair [$];
      pair.push_back(pattern[0]);
      pair.push_back(pattern[1]);
      lookups(pair, LANES_BOTH);
      wait_drained();
    end
    check_counters(reference_deferrals + 1, "after one conflicting pair");

    // pairs that share buckets in some subtables under random seeds, taken together
    disable_engine();
    program_seeds(SEEDS_RANDOM);
    wait_drained();
    enable_engine();
    insert_keys(200);
    wait_drained();
    begin
      key_t pairs [$];
      for (int i = 0; i < 400; i++) begin
        key_t key = pick_key();
        key_t partner = model.sharing_key(key, 4'(1 + random_below(15)), {random32(), random32()});
        // one key bit away from a shared bucket, to catch a false merge
        if (i % 3 == 1)
          partner[random_below(KEY_BITS)] ^= 1'b1;
        if (i % 4 == 0)
          update(OP_INSERT, partner, 16'(random32()));
        pairs.push_back(key);
        pairs.push_back(partner);
      end
      wait_drained();
      lookups(pairs, LANES_BOTH);
      wait_drained();
    end
  endtask

  // Lookups on both lanes while an update key is inserted and deleted 40 times.
  // Every key uses the bank that the update writes, at a row other than the key
  // before it, so the grant issues one key a cycle and each write blocks the
  // whole window. The window then reaches its last place.
  task automatic fill_behind_writes(key_t update_key, int subtable, key_t run [$], string what);
    longint full_before = room_window_full;
    longint partial_before = room_window_full_partial;

    lookups(run, LANES_BOTH);
    for (int i = 0; i < 40 && errors == 0; i++) begin
      update_wait(OP_INSERT, update_key, 16'(random32()), ST_INSERTED, {what, ", insert beside a full window"});
      if (model.last_subtable != subtable)
        fail($sformatf("%s: insert went to subtable %0d, not %0d", what, model.last_subtable, subtable));
      update_wait(OP_DELETE, update_key, 0, ST_DELETED, {what, ", delete beside a full window"});
      if (model.last_subtable != subtable)
        fail($sformatf("%s: delete wrote subtable %0d, not %0d", what, model.last_subtable, subtable));
    end
    if (lookup_queue.size() == 0)
      fail($sformatf("%s: the lookup run ended before the updates", what));
    stop_source();
    wait_drained();

    $display("FIGURE window_full_edges_%s %0d", what, room_window_full - full_before);
    if (room_window_full == full_before)
      fail($sformatf("%s: the window never held %0d keys", what, window_depth));
    if (room_window_full_partial != partial_before)
      fail($sformatf("%s: %0d full-window edges after a write that did not block every key",
                     what, room_window_full_partial - partial_before));
  endtask

  task automatic test_window_fill();
    key_t update_key;
    key_t run [$];
    key_t stored [$];
    int rows [$];

    // random seeds, keys on one bank of subtable 0 picked with the model's hash;
    // an insert into the empty table goes to subtable 0 and its delete writes
    // the same bucket
    program_seeds(SEEDS_RANDOM);
    enable_engine();
    update_key = random_key();
    while (run.size() < 4000) begin
      key_t key = random_key();
      index_t index = model.hash(0, key);
      if (index[1:0] == model.hash(0, update_key)[1:0] && index != model.hash(0, update_key)
          && (run.size() == 0 || index != model.hash(0, run[run.size() - 1])))
        run.push_back(key);
    end
    fill_behind_writes(update_key, 0, run, "random");
    check_counters(-1, "after the window fill under random seeds");

    // Stored keys on bank 1 of subtable 3, where the other subtables hold a
    // key each in bucket 0. The lanes take the keys in pairs, the older key
    // of each pair with key bit 42 set and the younger one without, and half
    // of the rows have bit 7 set. A key corrupted on its way through the last
    // places then reads the wrong bucket or compares a wrong key and misses.
    disable_engine();
    program_seeds(SEEDS_LAST);
    wait_drained();
    enable_engine();
    for (int r = 0; r < 256; r++)
      rows.insert(random_below(rows.size() + 1), r);
    for (int s = 0; s < 3; s++)
      update_wait(OP_INSERT, (random_key() << 10) | 46'd2, 16'(random32()), ST_INSERTED, "bucket 0 filler");
    for (int i = 0; i < 64; i++) begin
      key_t key = (random_key() << 10) | (46'(rows[i]) << 2) | 46'd1;
      key[42] = i % 2 == 0;
      stored.push_back(key);
      update_wait(OP_INSERT, key, 16'(random32()), ST_INSERTED, "stored key on subtable 3");
      if (model.last_subtable != 3)
        fail($sformatf("stored key went to subtable %0d, not 3", model.last_subtable));
    end
    update_key = (random_key() << 10) | (46'(rows[64]) << 2) | 46'd1;
    run.delete();
    for (int i = 0; i < 4000; i++)
      run.push_back(stored[i % 64]);
    fill_behind_writes(update_key, 3, run, "stored");
    check_counters(-1, "after the window fill on stored keys");
  endtask

  task automatic test_regport();
    logic [31:0] value;
    logic [11:0] plain [5] = '{REG_CTRL, REG_CLEAR, REG_ERRINJ, REG_ID, REG_LOOKUPS};
    logic [31:0] seeds_before;
    key_t keys [$];
    key_t conflict [$];
    int reference_deferrals;
    logic [11:0] unmapped [12] = '{12'h014, 12'h018, 12'h01C, 12'h03C, 12'h0FC, 12'h3FC,
                                   12'h4B8, 12'h4FC, 12'h5B8, 12'h7B8, 12'h800, 12'hFFC};
    logic [11:0] read_only [9] = '{REG_ID, REG_STATUS, REG_LOOKUPS, REG_HITS, REG_UPDATES,
                                   REG_FULL, REG_PARITY, REG_DEFERRALS, REG_OCCUPANCY};

    // identity, status and plain registers
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_ID | 12'h3, ID_VALUE, "ID at an unaligned address");
    expect_register(REG_STATUS, 32'h2, "STATUS while disabled");
    write_register(REG_CTRL, 32'hFFFF_FFFE);
    expect_register(REG_CTRL, 0, "CTRL unused bits");
    write_register(REG_ERRINJ, 32'hFFFF_FEFF);
    expect_register(REG_ERRINJ, 32'h0FF, "ERRINJ unused bits");
    write_register(REG_ERRINJ, 32'h0000_0155);
    expect_register_model(REG_ERRINJ, "ERRINJ");
    write_register(REG_ERRINJ, 0);
    expect_register(REG_ERRINJ, 0, "ERRINJ cleared");
    expect_register(REG_STATUS, 32'h2, "STATUS after plain writes");

    // unmapped addresses and read-only registers
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 0, "unmapped address");
    end
    foreach (read_only[i])
      write_register(read_only[i], 32'h5A5A_5A5A);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(REG_STATUS, 32'h2, "STATUS after a write");
    check_counters(0, "counters after writes");

    // seeds: every row written with junk above bit 9, then read back after writes
    // to every other kind of register
    program_seeds(SEEDS_RANDOM);
    foreach (plain[i])
      write_register(plain[i], 32'hFFFF_FEFE);
    foreach (unmapped[i])
      write_register(unmapped[i], 32'h0000_03FF);
    write_register(REG_ERRINJ, 0);
    for (int s = 0; s < SUBTABLES; s++)
      for (int k = 0; k < KEY_BITS; k++)
        expect_register_model(seed_address(s, k), $sformatf("SEED[%0d][%0d]", s, k));
    wait_status(STATUS_CLEAR_BUSY, 0, "clear after the seeds");
    enable_engine();
    expect_register(REG_STATUS, 32'h6, "STATUS while enabled and idle");
    expect_register(REG_CTRL, 1, "CTRL while enabled");

    for (int i = 0; i < 8; i++)
      keys.push_back(random_key());
    foreach (keys[i])
      update_wait(OP_INSERT, keys[i], 16'(i + 100), ST_INSERTED, "insert before the register checks");
    update_wait(OP_DELETE, random_key(), 0, ST_NOT_FOUND, "delete of an absent key");
    lookups(keys, LANES_BOTH);
    wait_drained();

    // seed and clear writes while enabled are ignored and clear nothing
    seeds_before = model.read_register(seed_address(2, 13));
    write_register(seed_address(2, 13), ~seeds_before);
    expect_register(seed_address(2, 13), seeds_before, "seed written while enabled");
    for (int s = 0; s < SUBTABLES; s++)
      for (int k = 0; k < KEY_BITS; k++)
        write_register(seed_address(s, k), ~model.read_register(seed_address(s, k)));
    for (int s = 0; s < SUBTABLES; s++)
      for (int k = 0; k < KEY_BITS; k++)
        expect_register_model(seed_address(s, k), $sformatf("SEED[%0d][%0d] after a write while enabled", s, k));
    write_register(REG_CLEAR, 1);
    expect_register(REG_STATUS, 32'h6, "STATUS after ignored seed and clear writes");
    lookups(keys, LANES_BOTH);
    wait_drained();
    foreach (keys[i])
      if (!model.lookup(keys[i]).hit)
        fail("the model lost a key after ignored writes");

    // one deferral: two keys on one bank of one subtable at different rows
    do begin
      conflict.delete();
      conflict.push_back(random_key());
      conflict.push_back(random_key());
    end while (!(model.hash(1, conflict[0]) != model.hash(1, conflict[1])
                 && model.hash(1, conflict[0]) % 4 == model.hash(1, conflict[1]) % 4));
    read_register(REG_DEFERRALS, value);
    reference_deferrals = int'(value);
    lookups(conflict, LANES_BOTH);
    wait_drained();
    check_counters(reference_deferrals + 1, "counters after one conflicting pair");

    // a write of 0 to CTRL closes the ports while traffic runs; accepted work finishes
    start_traffic();
    insert_keys(20);
    wait_cycles(30 + random_below(40));
    disable_engine();
    stop_traffic();
    wait_drained();
    expect_register(REG_STATUS, 32'h2, "STATUS after disabling with traffic");
    enable_engine();
    lookups(keys, LANES_ZERO);
    wait_drained();
    check_counters(-1, "counters after disabling with traffic");
  endtask

  // seeds at zero: sixteen stored keys, each then replaced with an error in its own slot
  task automatic bucket_zero_in_error();
    key_t keys [$];
    int slots [$];
    for (int i = 0; i < 16; i++) begin
      keys.push_back(random_key());
      update_wait(OP_INSERT, keys[i], 16'(i), ST_INSERTED, "fill bucket 0");
      slots.push_back(model.last_slot);
    end
    foreach (keys[i]) begin
      write_register(REG_ERRINJ, 32'h100 | 32'(64 * slots[i] + 46));
      update_wait(OP_INSERT, keys[i], 16'(i + 16), ST_REPLACED, "replace with an error in its own slot");
    end
    if (model.lookup(random_key()).errors != 16)
      fail("the model does not hold sixteen slots in error");
    check_counters(0, "after sixteen slots in error");
  endtask

  task automatic test_parity();
    key_t keys [$];
    logic [31:0] value;

    // seeds at zero: every key has bucket 0 in all four subtables
    enable_engine();
    for (int i = 0; i < 12; i++)
      keys.push_back(random_key());
    for (int i = 0; i < 8; i++)
      update_wait(OP_INSERT, keys[i], 16'(i + 10), ST_INSERTED, "fill");

    // the delete of keys[0] (subtable 0, slot 0) inverts a result bit of keys[4] in slot 1
    write_register(REG_ERRINJ, 32'h100 | (64 + 46 + 4));
    expect_register(REG_ERRINJ, 32'h100 | (64 + 46 + 4), "ERRINJ armed");
    update_wait(OP_DELETE, keys[0], 0, ST_DELETED, "delete with injection");
    expect_register(REG_ERRINJ, 64 + 46 + 4, "ERRINJ after the write");
    check_counters(0, "after the injection");
    for (int i = 0; i < 8; i++)
      expect_lookup(keys[i], i != 0 && i != 4, "lookups with a slot in error");
    check_counters(0, "slot in error counted by every probe");

    // an insert into slot 0 of that bucket writes slot 1 back with its error
    update_wait(OP_INSERT, keys[8], 16'h88, ST_INSERTED, "insert beside the error");
    expect_lookup(keys[4], 0, "error kept through a write to the bucket");
    expect_lookup(keys[8], 1, "key beside the error");
    check_counters(0, "after the insert beside the error");

    // an armed injection waits for an update that writes
    write_register(REG_ERRINJ, 32'h100 | 8'd3);
    update_wait(OP_DELETE, keys[0], 0, ST_NOT_FOUND, "delete of an absent key while armed");
    update_wait(2'd2, keys[1], 0, ST_BAD_OP, "reserved operation while armed");
    expect_register(REG_ERRINJ, 32'h100 | 8'd3, "ERRINJ still armed");
    write_register(REG_ERRINJ, 0);

    // the slot in error counts as free
    update_wait(OP_INSERT, keys[9], 16'h99, ST_INSERTED, "insert into the slot in error");
    if (model.last_subtable != 0 || model.last_slot != 1)
      fail($sformatf("the model placed the key in subtable %0d slot %0d", model.last_subtable, model.last_slot));
    expect_lookup(keys[9], 1, "key in the former slot in error");
    expect_lookup(keys[4], 0, "overwritten key");
    check_counters(0, "after the error was overwritten");

    // an error on the key of an empty slot, then lane 1 alone
    write_register(REG_ERRINJ, 32'h100 | (192 + 62));
    update_wait(OP_INSERT, keys[10], 16'hAA, ST_INSERTED, "insert with injection into slot 3");
    for (int i = 0; i < 12; i++) begin
      key_t single [$];
      single.push_back(keys[i]);
      lookups(single, LANES_ONE);
      wait_drained();
    end
    lookup_one('0);
    check_counters(0, "after an error in an empty slot");
    read_register(REG_PARITY, value);
    if (value == 0)
      fail("PARITY is 0 after injected errors");

    // two injections turn the key in subtable 0 into the key held in subtable 1,
    // with even parity, so the lowest subtable must answer
    disable_engine();
    write_register(REG_CLEAR, 1);
    wait_drained();
    enable_engine();
    keys.delete();
    keys.push_back(random_key());
    keys.push_back(keys[0] ^ 46'd3);
    for (int i = 0; i < 4; i++)
      keys.push_back(random_key());
    update_wait(OP_INSERT, keys[1], 16'h1111, ST_INSERTED, "key in subtable 0");
    update_wait(OP_INSERT, keys[0], 16'h2222, ST_INSERTED, "key in subtable 1");
    for (int i = 2; i < 5; i++)
      update_wait(OP_INSERT, keys[i], 16'(i), ST_INSERTED, "filler");
    write_register(REG_ERRINJ, 32'h100 | 8'd0);
    update_wait(OP_INSERT, keys[4], 16'h4444, ST_REPLACED, "replace with injection into key bit 0");
    write_register(REG_ERRINJ, 32'h100 | 8'd1);
    update_wait(OP_INSERT, keys[4], 16'h5555, ST_REPLACED, "replace with injection into key bit 1");
    if (!model.lookup(keys[0]).hit || model.lookup(keys[0]).result != 16'h1111)
      fail("the model does not answer the duplicate key from subtable 0");
    expect_lookup(keys[0], 1, "duplicate key after two injections");
    expect_lookup(keys[1], 0, "key changed by two injections");
    check_counters(0, "after two injections");

    // all sixteen slots of bucket 0 in error
    disable_engine();
    write_register(REG_CLEAR, 1);
    wait_drained();
    enable_engine();
    bucket_zero_in_error();

    // both lanes add 32 to PARITY in every cycle
    start_traffic();
    wait_cycles(20);
    read_at_crossing(REG_PARITY, 32);
    stop_source();
    wait_drained();
    check_counters(0, "after PARITY crossed a multiple of 65536");

    // sixteen stored keys on both lanes add 2 to LOOKUPS and HITS in every cycle
    disable_engine();
    write_register(REG_CLEAR, 1);
    wait_drained();
    enable_engine();
    present_keys.delete();
    present_index.delete();
    for (int i = 0; i < 16; i++)
      update(OP_INSERT, random_key(), 16'(random32()));
    wait_drained();
    @(negedge clk);
    present_percent = 100;
    source = SOURCE_RANDOM;
    wait_cycles(20);
    if (model.lookups[15:0] >= model.hits[15:0]) begin
      read_at_crossing(REG_LOOKUPS, 2);
      read_at_crossing(REG_HITS, 2);
    end
    else begin
      read_at_crossing(REG_HITS, 2);
      read_at_crossing(REG_LOOKUPS, 2);
    end
    stop_source();
    wait_drained();
    check_counters(0, "after LOOKUPS and HITS crossed a multiple of 65536");
  endtask

  task automatic test_seeds();
    key_t keys [$];
    logic [31:0] value;

    program_seeds(SEEDS_LOW);
    enable_engine();
    for (int i = 0; i < 60; i++) begin
      keys.push_back(random_key());
      update(OP_INSERT, keys[i], 16'(random32()));
    end
    wait_drained();
    lookups(keys, LANES_BOTH);
    wait_drained();

    // disable with keys and an update in flight, rewrite the seeds at once and
    // enable before the clear ends
    start_traffic();
    insert_keys(20);
    wait_cycles(20 + random_below(20));
    disable_engine();
    stop_traffic();
    program_seeds(SEEDS_RANDOM);
    write_register(REG_CTRL, 1);
    read_register(REG_STATUS, value);
    if (value[STATUS_CLEAR_BUSY] != 1 || value[STATUS_OPEN] != 0)
      fail($sformatf("STATUS 0x%0h just after the last seed write, expected a clear running and the ports closed", value));
    @(negedge clk);
    source = SOURCE_QUEUE;
    lanes = LANES_BOTH;
    for (int i = 0; i < 200; i++)
      lookup_queue.push_back(keys[i % keys.size()]);
    wait_status(STATUS_OPEN, 1, "enable after the seeds");
    wait_drained();
    foreach (keys[i])
      if (model.lookup(keys[i]).hit)
        fail("the model kept a key across a seed write");
    foreach (keys[i])
      update_wait(OP_INSERT, keys[i], 16'(i), ST_INSERTED, "insert again after the seeds");
    lookups(keys, LANES_GAPS);
    wait_drained();

    // each seed row written while disabled clears the table, even with its old value
    for (int i = 0; i < 6; i++) begin
      int s = i < 4 ? i : random_below(4);
      int k = i == 0 ? 0 : i == 1 ? 45 : random_below(KEY_BITS);
      disable_engine();
      write_seed(s, k, model.seed_written[s][k]);
      wait_drained();
      enable_engine();
      expect_lookup(keys[i], 0, $sformatf("key after a write of SEED[%0d][%0d]", s, k));
      update_wait(OP_INSERT, keys[i], 16'h4321, ST_INSERTED, "insert after the clear");
      expect_lookup(keys[i], 1, "key inserted after the clear");
    end

    // a write to CLEAR while disabled, then a second one restarts the clear
    disable_engine();
    write_register(REG_CLEAR, 1);
    write_register(REG_CLEAR, 1);
    wait_drained();
    enable_engine();
    expect_lookup(keys[0], 0, "key after CLEAR");
    disable_engine();
    write_register(REG_CLEAR, 1);
    wait_cycles(140);
    write_register(REG_CLEAR, 1);
    wait_cycles(140);
    read_register(REG_STATUS, value);
    if (!value[STATUS_CLEAR_BUSY])
      fail("the second CLEAR write did not restart the clear");
    wait_drained();
    check_counters(-1, "after the clears");
  endtask


  task automatic setup_after_reset();
    wait_status(STATUS_CLEAR_BUSY, 0, "clear after reset");
    expect_register(REG_CTRL, 0, "CTRL after reset");
    expect_register(REG_ERRINJ, 0, "ERRINJ after reset");
    expect_register(seed_address(3, 45), 0, "seed after reset");
    check_counters(0, "counters after reset");
    program_seeds(SEEDS_LOW);
    enable_engine();
    insert_keys(40);
    wait_drained();
  endtask

  task automatic test_reset_traffic();
    logic [31:0] value;

    program_seeds(SEEDS_LOW);
    enable_engine();
    insert_keys(40);
    wait_drained();

    for (int round = 0; round < 3; round++) begin
      realtime release_time;

      // core reset alone in mid-traffic with an update in flight; the ports stay
      // offered through the reset and after it
      start_traffic();
      update(OP_INSERT, random_key(), 16'(random32()));
      wait_cycles(20 + random_below(40));
      fork
        core_reset(round == 0 ? 16 * period_ns : (16 + random_below(30)) * period_ns);
        begin
          logic [31:0] id;
          wait_cycles(2);
          read_register(REG_ID, id);
          if (id != ID_VALUE)
            fail($sformatf("ID read across a core reset gave 0x%08h", id));
        end
      join
      release_time = $realtime;
      update(OP_INSERT, random_key(), 16'(random32()));
      expect_register(REG_CTRL, 0, "CTRL read in the first cycle after the core reset");
      if ($realtime - release_time > reg_period_ns * 12)
        fail("the read after the core reset took too long");
      wait_cycles(40);
      stop_source();
      @(negedge clk);
      update_queue.delete();
      setup_after_reset();

      // register port reset alone in mid-traffic with accesses running
      start_traffic();
      update(OP_INSERT, random_key(), 16'(random32()));
      fork
        register_reset(round == 0 ? 8 * reg_period_ns : (8 + random_below(10)) * reg_period_ns);
        begin
          logic [31:0] read_value;
          repeat (3) begin
            register_transfer(0, REG_ID, 0, read_value);
            if (transfer_acked && read_value != ID_VALUE)
              fail("ID read around a register port reset");
            register_transfer(1, REG_ERRINJ, 32'h0AB, read_value);
          end
        end
      join
      expect_register(REG_ID, ID_VALUE, "ID read in the first cycle after the register port reset");
      write_register(REG_ERRINJ, 32'h0CD);
      expect_register_model(REG_ERRINJ, "ERRINJ after the register port reset");
      write_register(REG_ERRINJ, 0);
      stop_source();
      wait_drained();
      check_counters(-1, "after the register port reset");
    end

    // both resets at their minimum lengths, alone and together, from traffic
    for (int round = 0; round < 4; round++) begin
      start_traffic();
      update(OP_INSERT, random_key(), 16'(random32()));
      wait_cycles(random_below(100));
      case (round)
        0: core_reset(16 * period_ns);
        1: register_reset(8 * reg_period_ns);
        default: fork
          core_reset(16 * period_ns);
          begin
            #(random_below(20) * 1.0);
            register_reset(8 * reg_period_ns);
          end
        join
      endcase
      expect_register(REG_ID, ID_VALUE, "ID read in the first cycle after the reset");
      stop_source();
      @(negedge clk);
      if (round != 1) begin
        update_queue.delete();
        setup_after_reset();
      end
      else
        wait_drained();
      lookups(present_keys, LANES_BOTH);
      wait_drained();
    end
    if (lookups_offered_in_reset == 0)
      fail("no key was offered during a reset");
  endtask

  // a register transfer with each reset asserted at every core cycle of it
  task automatic test_reset_transfer();
    // every core cycle from the request to the end of the handshake, and a few more
    int phases = int'(longest_transfer_ns / period_ns) + 4;
    $display("resets at %0d phases of a register transfer", phases);
    for (int kind = 0; kind < 3; kind++)
      for (int phase = 0; phase < phases; phase++)
        for (int access = 0; access < 2; access++) begin
          int s = random_below(SUBTABLES);
          int k = random_below(KEY_BITS);
          logic [9:0] old_value = 10'(random32()) | 10'd1;
          logic [9:0] new_value = ~old_value;
          logic [11:0] address = access == 0 ? seed_address(s, k) : REG_ERRINJ;
          logic [31:0] written = access == 0 ? 32'(new_value) : 32'(new_value[8:0]);
          logic [31:0] previous = access == 0 ? 32'(old_value) : 32'(old_value[8:0]) & 32'h0FF;
          logic [31:0] value;
          bit acked;

          write_register(address, previous);
          fork
            begin
              register_transfer(1, address, written, value);
              acked = transfer_acked;
            end
            begin
              @(posedge reg_req);
              #(phase * period_ns + 0.1 + 0.8 * period_ns * random_below(100) / 100.0);
              case (kind)
                0: core_reset(16 * period_ns);
                1: register_reset(8 * reg_period_ns);
                default: fork
                  core_reset(16 * period_ns);
                  register_reset(8 * reg_period_ns);
                join
              endcase
            end
          join
          wait (rst_n && reg_rst_n);
          read_register(address, value);
          case (kind)
            // the access is finished after the core leaves reset if needed
            0: begin
              if (!acked)
                fail($sformatf("phase %0d: the write to 0x%03h was not acknowledged across a core reset", phase, address));
              if (value != 0 && value != written)
                fail($sformatf("phase %0d: core reset during a write to 0x%03h left 0x%0h, expected 0 or 0x%0h",
                               phase, address, value, written));
            end
            // done once or not at all, and repeated by the master if not acknowledged
            1: begin
              if (value != previous && value != written)
                fail($sformatf("phase %0d: register port reset during a write to 0x%03h left 0x%0h, expected 0x%0h or 0x%0h",
                               phase, address, value, previous, written));
              if (acked && value != written)
                fail($sformatf("phase %0d: acknowledged write to 0x%03h lost", phase, address));
              if (!acked)
                write_register_raw(address, written);
              expect_register(address, written, "write repeated after the register port reset");
            end
            // not done, or done before the reset that clears the register anyway
            default: begin
              if (value != 0)
                fail($sformatf("phase %0d: both resets during a write to 0x%03h left 0x%0h, expected 0",
                               phase, address, value));
            end
          endcase

          // neighbours untouched, and the port still works
          if (kind == 1 && access == 0)
            expect_register_model(seed_address(s, k ^ 1), "neighbouring seed row");
          if (kind != 1) begin
            model.reset();
            void'(model.write_register(address, value));
          end
          else
            void'(model.write_register(address, written));
          expect_register(REG_ID, ID_VALUE, "ID after the reset");
          write_register(REG_ERRINJ, 0);
        end

    // a read with each reset at each phase
    for (int kind = 0; kind < 2; kind++)
      for (int phase = 0; phase < phases; phase++) begin
        logic [31:0] value;
        logic [9:0] stored = 10'(random32()) | 10'd1;
        write_seed(0, 7, stored);
        fork
          register_transfer(0, seed_address(0, 7), 0, value);
          begin
            @(posedge reg_req);
            #(phase * period_ns + 0.1 + 0.8 * period_ns * random_below(100) / 100.0);
            if (kind == 0)
              core_reset(16 * period_ns);
            else
              register_reset(8 * reg_period_ns);
          end
        join
        if (transfer_acked && value != 32'(stored) && !(kind == 0 && value == 0))
          fail($sformatf("phase %0d: read across a %s reset gave 0x%0h, expected 0x%0h%s", phase,
                         kind == 0 ? "core" : "register port", value, stored, kind == 0 ? " or 0" : ""));
        if (kind == 0 && !transfer_acked)
          fail($sformatf("phase %0d: read not acknowledged across a core reset", phase));
        wait (rst_n && reg_rst_n);
        expect_register_model(seed_address(0, 7), "seed after the read");
      end

    wait_status(STATUS_CLEAR_BUSY, 0, "clear after the resets");
    program_seeds(SEEDS_LOW);
    enable_engine();
    insert_keys(20);
    wait_drained();
    lookups(present_keys, LANES_BOTH);
    wait_drained();
  endtask

  // OCCUPANCY while no update is in flight, against the model after the read so
  // that a clear started by the last write is taken into account
  task automatic expect_occupancy(string what);
    logic [31:0] value;
    read_register(REG_OCCUPANCY, value);
    if (value !== model.read_register(REG_OCCUPANCY))
      fail($sformatf("%s: OCCUPANCY reads 0x%08h, expected 0x%08h", what, value, model.read_register(REG_OCCUPANCY)));
  endtask

  task automatic wait_update();
    int waited = 0;
    @(negedge clk);
    while ((update_queue.size() > 0 || update_busy) && waited < UPDATE_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic clear_table();
    disable_engine();
    write_register(REG_CLEAR, 1);
    wait_drained();
    enable_engine();
  endtask

  // seeds at zero: the first insert after a clear takes slot 0 of subtable 0,
  // and every later write of that key goes to the same bucket
  task automatic occupancy_parity();
    key_t key = random_key() | 46'd1;
    key_t other = key ^ 46'd2;

    enable_engine();
    write_register(REG_ERRINJ, 32'h100 | (64 + 62));
    update_wait(OP_INSERT, key, 16'h0A0A, ST_INSERTED, "insert with a flip of the valid bit of slot 1");
    if (model.last_subtable != 0 || model.last_slot != 0)
      fail($sformatf("the model placed the first key in subtable %0d slot %0d", model.last_subtable, model.last_slot));
    expect_occupancy("insert with slot 1 in error");
    write_register(REG_ERRINJ, 32'h100 | (64 + 63));
    update_wait(OP_INSERT, key, 16'h0B0B, ST_REPLACED, "replace with a flip of the parity bit of slot 1");
    expect_lookup('0, 1, "entry that no insert stored");
    if (model.entries != 1 || model.stored_entries() != 2)
      fail($sformatf("the model counts %0d with %0d entries stored, expected 1 and 2", model.entries, model.stored_entries()));
    expect_occupancy("one insert and two entries stored");

    // two deletes: to 0 with the key still stored, then below zero
    update_wait(OP_DELETE, '0, 0, ST_DELETED, "delete of the entry that no insert stored");
    expect_occupancy("count 0 with a key stored");
    expect_lookup(key, 1, "key stored at count 0");
    update_wait(OP_DELETE, key, 0, ST_DELETED, "delete below zero");
    expect_register(REG_OCCUPANCY, 32'h0000_FFFF, "OCCUPANCY below zero");
    expect_occupancy("count below zero");
    check_counters(-1, "after OCCUPANCY fell below zero");
    update_wait(OP_INSERT, other, 16'h0C0C, ST_INSERTED, "insert from 65,535");
    expect_register(REG_OCCUPANCY, 0, "OCCUPANCY wrapped up to 0");

    // a flip frees a stored entry without DELETED, and the same key is counted again
    clear_table();
    update_wait(OP_INSERT, key, 16'h0D0D, ST_INSERTED, "insert after the clear");
    expect_occupancy("one insert after the clear");
    write_register(REG_ERRINJ, 32'h100 | 32'(64 * model.last_slot + 62));
    update_wait(OP_INSERT, key, 16'h0E0E, ST_REPLACED, "replace with a flip of its own valid bit");
    expect_lookup(key, 0, "key freed by the flip");
    expect_occupancy("entry freed by a flip");
    update_wait(OP_INSERT, key, 16'h0F0F, ST_INSERTED, "insert of the freed key");
    expect_lookup(key, 1, "freed key inserted again");
    if (model.entries != 2 || model.stored_entries() != 1)
      fail($sformatf("the model counts %0d with %0d entries stored, expected 2 and 1", model.entries, model.stored_entries()));
    expect_occupancy("count above the entries stored");
    check_counters(-1, "after the freed key was inserted again");
    clear_table();
    expect_occupancy("clear after the errors");
  endtask

  // one-bit neighbours of 0x038, its byte offsets and a write to it
  task automatic occupancy_address();
    for (int b = 0; b < 12; b++) begin
      logic [11:0] address = REG_OCCUPANCY ^ 12'(1 << b);
      if (b < 2)
        expect_register(address, model.read_register(REG_OCCUPANCY), "OCCUPANCY at a byte offset");
      else if (address != REG_PARITY)
        expect_register_model(address, $sformatf("address 0x%03h beside OCCUPANCY", address));
    end
    write_register(REG_OCCUPANCY, 32'h5A5A_A5A5);
    expect_occupancy("after a write to OCCUPANCY");
  endtask

  function automatic real clk_edge_distance(realtime t);
    real high = $floor(period_ns * 500.0) / 1000.0;
    real phase = t - clk_rise_time;
    real distance;
    phase -= period_ns * $floor(phase / period_ns);
    distance = phase < period_ns - phase ? phase : period_ns - phase;
    if (phase > high - distance && phase < high + distance)
      distance = phase > high ? phase - high : high - phase;
    return distance;
  endfunction

  // An update is offered lead core cycles after a chosen reg_clk falling edge,
  // and a read of address is requested a fixed time after that edge. The first
  // call picks an edge at least 100 ps from every clk edge, and a second call
  // with its phase picks one within 40 ps of the same phase to clk, so both
  // calls with the same lead see the update counted at the same cycle of the read.
  task automatic read_beside_update(logic [11:0] address, logic [1:0] op, key_t key, int lead,
                                    inout real phase, output bit counted);
    int periods = int'($ceil(24.0 * period_ns / reg_period_ns));
    int searched = 0;
    realtime request;
    real request_phase;
    logic [31:0] old_count;
    logic [31:0] new_count;
    logic [31:0] value;

    forever begin
      @(negedge reg_clk);
      request = $realtime + (periods + 1.5) * reg_period_ns;
      request_phase = request - clk_rise_time;
      request_phase -= period_ns * $floor(request_phase / period_ns);
      if (phase < 0.0 ? clk_edge_distance($realtime) > 0.1 && clk_edge_distance(request) > 0.1
                      : request_phase > phase - 0.04 && request_phase < phase + 0.04)
        break;
      if (++searched > 10000) begin
        fail($sformatf("no reg_clk edge within 40 ps of phase %0.3f ns to clk", phase));
        break;
      end
    end
    phase = request_phase;
    old_count = model.read_register(address);
    fork
      begin
        wait_cycles(lead);
        update(op, key, 16'(random32()));
      end
      begin
        repeat (periods)
          @(negedge reg_clk);
        read_register(address, value);
      end
    join
    wait_update();
    new_count = model.read_register(address);
    if (value !== old_count && value !== new_count)
      fail($sformatf("register 0x%03h read beside an update gave 0x%08h, expected 0x%08h or 0x%08h",
                     address, value, old_count, new_count));
    counted = value === new_count;
  endtask

  // OCCUPANCY and UPDATES read at the same cycle of an update's count, for every
  // cycle around it, must both see it counted or both not
  task automatic occupancy_count_cycle();
    key_t keys [2][$];
    int seen [2][2];

    for (int pass = 0; pass < 2; pass++)
      for (int lead = 0; lead < 32 && errors == 0; lead++) begin
        real phase = -1.0;
        bit occupancy_counted;
        bit updates_counted;
        if (pass == 0) begin
          keys[0].push_back(random_key());
          keys[1].push_back(random_key());
        end
        read_beside_update(REG_OCCUPANCY, pass == 0 ? OP_INSERT : OP_DELETE, keys[0][lead], lead,
                           phase, occupancy_counted);
        read_beside_update(REG_UPDATES, pass == 0 ? OP_INSERT : OP_DELETE, keys[1][lead], lead,
                           phase, updates_counted);
        if (last_status != (pass == 0 ? ST_INSERTED : ST_DELETED))
          fail($sformatf("update beside a read finished with %s", status_name(last_status)));
        if (occupancy_counted != updates_counted)
          fail($sformatf("%s offered %0d cycles after the read was set up: OCCUPANCY %s it, UPDATES %s it",
                         pass == 0 ? "insert" : "delete", lead,
                         occupancy_counted ? "counted" : "did not count",
                         updates_counted ? "counted" : "did not count"));
        seen[pass][occupancy_counted]++;
      end
    $display("reads beside an update: inserts counted %0d and not %0d, deletes counted %0d and not %0d",
             seen[0][1], seen[0][0], seen[1][1], seen[1][0]);
    for (int pass = 0; pass < 2; pass++)
      if (seen[pass][0] == 0 || seen[pass][1] == 0)
        fail("the reads beside an update never met the cycle in which it is counted");
    expect_occupancy("after the reads beside updates");
  endtask

  // CLEAR and seed writes right behind the write that closes the ports, with an
  // update accepted as late as possible before them
  task automatic occupancy_clear_behind_update();
    int overlaps [2];
    int accepted [2];
    int closing;
    logic [31:0] value;

    update_wait(OP_INSERT, random_key(), 16'h1, ST_INSERTED, "insert before the clears");
    expect_occupancy("before a clear with the engine idle");
    write_register(REG_CTRL, 0);
    write_register(REG_CLEAR, 1);
    expect_occupancy("read just after the CLEAR write");
    read_register(REG_STATUS, value);
    if (!value[STATUS_CLEAR_BUSY])
      fail("the clear ended before OCCUPANCY was read");
    wait_status(STATUS_CLEAR_BUSY, 0, "clear with the engine idle");
    enable_engine();
    update_wait(OP_INSERT, random_key(), 16'h2, ST_INSERTED, "first insert after the clear");
    expect_occupancy("first insert after the clear");
    disable_engine();
    write_seed(0, 0, model.seed_written[0][0]);
    expect_occupancy("read just after a seed write");
    wait_drained();
    enable_engine();

    // the sweep ends where the CTRL write closes the update port
    fork
      disable_engine();
      begin
        longint start = cycle;
        @(negedge upd_ready);
        closing = int'(cycle - start);
      end
    join
    enable_engine();

    for (int trial = 0; trial < 24 && errors == 0; trial++) begin
      int kind = trial % 2;
      int lead = closing - 10 + trial / 2;
      key_t key = random_key();
      int finished;
      realtime request_acked;

      update_wait(OP_INSERT, random_key(), 16'h3, ST_INSERTED, "insert before the clear");
      finished = updates_finished;
      fork
        disable_engine();
        begin
          wait_cycles(lead);
          update(OP_INSERT, key, 16'(lead));
        end
      join
      if (kind == 0)
        write_register(REG_CLEAR, 1);
      else
        write_seed(trial % SUBTABLES, trial % KEY_BITS, model.seed_written[trial % SUBTABLES][trial % KEY_BITS]);
      request_acked = acked_time;
      @(negedge clk);
      if (update_queue.size() > 0)
        update_queue.delete();
      else begin
        accepted[kind]++;
        wait_update();
        if (updates_finished == finished)
          fail("the update accepted before the clear never finished");
        else if (request_acked < update_done_time)
          overlaps[kind]++;
      end
      wait_drained();
      wait_status(STATUS_CLEAR_BUSY, 0, "clear behind an update");
      expect_occupancy(kind == 0 ? "after a CLEAR write behind an update" : "after a seed write behind an update");
      expect_register_model(REG_UPDATES, "update behind the clear counted");
      enable_engine();
      expect_lookup(key, 0, "key inserted before the clear");
    end
    $display("clears behind an update: %0d and %0d updates accepted, %0d and %0d requested before upd_done (CLEAR, seed)",
             accepted[0], accepted[1], overlaps[0], overlaps[1]);
    if (accepted[0] == 0 || accepted[1] == 0)
      fail("no update was accepted just before a clear");
    // the register port turns around in fewer core cycles than an update takes
    // only when reg_clk is much faster than clk
    if (reg_period_ns < period_ns && (overlaps[0] == 0 || overlaps[1] == 0))
      fail("no clear was requested while an update was in progress");
  endtask

  // random updates of every outcome under lookups, without errors
  task automatic occupancy_random();
    key_t colliding [$];
    int seen [8];

    disable_engine();
    program_seeds(SEEDS_RANDOM);
    wait_drained();
    enable_engine();
    present_keys.delete();
    present_index.delete();
    model.colliding_keys(random_key(), 17, colliding);
    for (int i = 0; i < 16; i++)
      update(OP_INSERT, colliding[i], 16'(random32()));
    insert_keys(30);
    wait_drained();
    expect_occupancy("after the first inserts");
    update_wait(OP_INSERT, colliding[16], 16'h1717, ST_FULL, "insert into four full buckets");
    seen[last_status]++;
    expect_occupancy("after FULL");

    start_traffic();
    for (int i = 0; i < 150 && errors == 0; i++) begin
      int choice = random_below(12);
      logic [1:0] op = OP_INSERT;
      key_t key = present_keys[random_below(present_keys.size())];
      if (choice < 3)
        key = random_key();
      else if (choice < 5)
        op = OP_INSERT;
      else if (choice < 8)
        op = OP_DELETE;
      else if (choice < 9) begin
        op = OP_DELETE;
        key = random_key();
      end
      else if (choice < 10)
        op = 2'(2 + random_below(2));
      else
        key = colliding[random_below(17)];
      update(op, key, 16'(random32()));
      wait_update();
      seen[last_status]++;
      expect_occupancy($sformatf("after %s", status_name(last_status)));
      if (model.entries != 16'(model.stored_entries()))
        fail($sformatf("the model counts %0d with %0d entries stored and no errors", model.entries, model.stored_entries()));
    end
    stop_source();
    wait_drained();
    for (int status = 0; status < 6; status++)
      if (seen[status] == 0)
        fail($sformatf("no random update finished with %s", status_name(3'(status))));
    check_counters(-1, "after random updates");
  endtask

  // core reset with an update in flight, and right after an update finishes
  task automatic occupancy_core_reset();
    for (int round = 0; round < 3; round++) begin
      logic [31:0] value;
      insert_keys(5 + round);
      wait_drained();
      expect_occupancy("before a core reset");
      update(OP_INSERT, random_key(), 16'(random32()));
      if (round < 2) begin
        while (!update_busy)
          @(negedge clk);
        wait_cycles(round == 0 ? 1 : 8);
        if (!update_busy)
          fail("the update finished before the core reset");
      end
      else
        @(posedge upd_done);
      fork
        core_reset(16 * period_ns);
        begin
          // requested in reset, so carried out after it
          wait_cycles(2);
          read_register(REG_OCCUPANCY, value);
          if (value != 0)
            fail($sformatf("OCCUPANCY read across a core reset gave 0x%08h, expected 0", value));
        end
      join
      expect_register(REG_OCCUPANCY, 0, "OCCUPANCY read in the first cycle after the core reset");
      @(negedge clk);
      update_queue.delete();
      setup_after_reset();
      expect_occupancy("after the core reset and new inserts");
    end
  endtask

  // register port reset alone, in mid-read and between reads
  task automatic occupancy_register_reset();
    logic [31:0] expected = model.read_register(REG_OCCUPANCY);
    for (int round = 0; round < 3; round++) begin
      fork
        register_reset((8 + 4 * round) * reg_period_ns);
        begin
          logic [31:0] value;
          repeat (3) begin
            register_transfer(0, REG_OCCUPANCY, 0, value);
            if (transfer_acked && value != expected)
              fail($sformatf("OCCUPANCY read around a register port reset gave 0x%08h, expected 0x%08h", value, expected));
          end
        end
      join
      expect_occupancy("read in the first cycle after the register port reset");
      update_wait(OP_INSERT, random_key(), 16'(round), ST_INSERTED, "insert after the register port reset");
      expect_occupancy("insert after the register port reset");
      expected = model.read_register(REG_OCCUPANCY);
    end
    register_reset(8 * reg_period_ns);
    check_counters(-1, "after a register port reset alone");
  endtask

  task automatic test_occupancy();
    occupancy_parity();
    disable_engine();
    program_seeds(SEEDS_RANDOM);
    wait_drained();
    enable_engine();
    insert_keys(7);
    wait_drained();
    occupancy_address();
    occupancy_count_cycle();
    occupancy_clear_behind_update();
    occupancy_random();
    occupancy_register_reset();
    occupancy_core_reset();
  endtask

  // with reg_clk faster than clk, so that a clear can be requested while an update
  // is in progress
  task automatic test_occupancy_clear();
    program_seeds(SEEDS_RANDOM);
    wait_drained();
    enable_engine();
    insert_keys(7);
    wait_drained();
    occupancy_count_cycle();
    occupancy_clear_behind_update();
    check_counters(-1, "after the clears behind updates");
  endtask

  // PARITY rises by 32 in every cycle until it passes 2^29, which takes about
  // 17 million cycles and far more than the sign-off runs may spend, so this run
  // is started by hand with +time_limit_us=25000
  task automatic test_counter_top();
    logic [31:0] value;

    enable_engine();
    bucket_zero_in_error();
    start_traffic();
    while (model.parity_low < 32'h2000_0000 && errors == 0)
      wait_cycles(65536);
    stop_source();
    wait_drained();
    read_register(REG_PARITY, value);
    $display("PARITY reads 0x%08h after %0d cycles", value, cycle);
    if (value != model.parity_low)
      fail($sformatf("PARITY reads 0x%08h, expected 0x%08h", value, model.parity_low));
    check_counters(0, "after PARITY passed 2^29");
  endtask

  // Each test runs in a process of its own, which the main process starts and
  // waits for. Verilator copies every task into each process that calls it, and
  // g++ takes far longer over one process that calls every test than over one
  // process for each test.
  event test_begins;
  event test_ends;

  initial forever begin @(test_begins); if (test_name == "workload") begin test_workload(); -> test_ends; end end
  initial forever begin @(test_begins); if (test_name == "latency") begin test_latency(); -> test_ends; end end
  initial forever begin @(test_begins); if (test_name == "update") begin test_update(); -> test_ends; end end
  initial forever begin @(test_begins); if (test_name == "conflict") begin test_conflict(); -> test_ends; end end
  initial forever begin @(test_begins); if (test_name == "regport") begin test_regport(); -> test_ends; end end
  initial forever begin @(test_begins); if (test_name == "parity") begin test_parity(); -> test_ends; end end
  initial forever begin @(test_begins); if (test_name == "seeds") begin test_seeds(); -> test_ends; end end
  initial forever begin @(test_begins); if (test_name == "reset_traffic") begin test_reset_traffic(); -> test_ends; end end
  initial forever begin @(test_begins); if (test_name == "reset_transfer") begin test_reset_transfer(); -> test_ends; end end
  initial forever begin @(test_begins); if (test_name == "counter_top") begin test_counter_top(); -> test_ends; end end
  initial forever begin @(test_begins); if (test_name == "occupancy") begin test_occupancy(); -> test_ends; end end
  initial forever begin @(test_begins); if (test_name == "occupancy_clear") begin test_occupancy_clear(); -> test_ends; end end
  initial forever begin @(test_begins); if (test_name == "window_fill") begin test_window_fill(); -> test_ends; end end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", run_seed));
    void'($value$plusargs("window_depth=%d", window_depth));
    random_state ^= {32'(run_seed), 32'(run_seed) * 32'h9E37_79B9};
    repeat (8)
      void'(random32());
    model = new();

    power_on();

    if (test_name inside {"workload", "latency", "update", "conflict", "regport", "parity", "seeds", "reset_traffic", "reset_transfer", "counter_top", "occupancy", "occupancy_clear", "window_fill"}) begin
      -> test_begins;
      @(test_ends);
    end
    else
      fail($sformatf("unknown test %s", test_name));

    wait_drained();
    $display("checked %0d results, %0d updates and %0d register accesses; largest latency %0d cycles; longest register access %0.1f ns",
             results_checked, updates_finished, register_accesses, max_latency, longest_transfer_ns);
    $display("grant model: %0d deferral cycles, %0d edges issuing two keys, %0d edges with the window short of room, %0d update keys taken, at most %0d keys in the window, %0d edges with it full (%0d of them with some key not blocked by the write)",
             model_deferrals, room_pair_edges, room_full_edges, room_injections, room_window_most, room_window_full,
             room_window_full_partial);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else
      $fatal(1, "BENCH FAIL %0d errors in test %s", errors, test_name);
  end

endmodule
