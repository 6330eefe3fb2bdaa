-- every rule is one unit taking one message or one port event, and a
-- message can wait in its channel for any number of steps

const
  DEPTH: 1;
  ROB_SIZE: 2 * DEPTH;
  SUBTABLES: 2;
  KEYS: 3;
  LOOKUP_KEYS: 1;
  VALUES: 2;
  QUEUE: ROB_SIZE + 1;

type
  sub_t: 0..SUBTABLES-1;
  key_t: 0..KEYS-1;
  lookup_key_t: 0..LOOKUP_KEYS-1;
  val_t: 0..VALUES-1;
  result_t: 0..VALUES;
  seq_t: 0..ROB_SIZE-1;
  rob_count_t: 0..ROB_SIZE;
  pos_t: 0..DEPTH-1;
  queue_pos_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;

  fill_t: enum { Empty, Held, Garbage };
  slot_t: record
    fill: fill_t;
    key: key_t;
    val: val_t;
  end;

  key_message_t: record
    valid: boolean;
    key: key_t;
    probe: boolean;
  end;

  bank_op_t: enum { Read, Write };
  bank_message_t: record
    op: bank_op_t;
    seq: seq_t;
    slot: slot_t;
  end;

  slot_message_t: record
    valid: boolean;
    slot: slot_t;
  end;

  finish_t: enum { NoFinish, LookupResult, ProbeFinished };
  finish_message_t: record
    kind: finish_t;
    result: result_t;
  end;

  rob_state_t: enum { Free, Waiting, Finished };
  rob_entry_t: record
    state: rob_state_t;
    probe: boolean;
    key: key_t;
    allowed: array [result_t] of boolean;
  end;

  op_t: enum { Insert, Delete };
  status_t: enum { Inserted, Replaced, Deleted, NotFound, Full };
  update_state_t: enum { UpdIdle, UpdHeld, UpdProbe, UpdWrite, UpdDone };
  clear_state_t: enum { ClearNone, ClearPending, ClearRunning };

var
  table: array [sub_t] of slot_t;
  reference: array [sub_t] of slot_t;

  to_window: array [seq_t] of key_message_t;
  window: array [pos_t] of key_message_t;
  window_seq: array [pos_t] of seq_t;
  to_bank: array [sub_t] of array [queue_pos_t] of bank_message_t;
  to_bank_count: array [sub_t] of queue_count_t;
  to_compare: array [seq_t] of array [sub_t] of slot_message_t;
  compare_key: array [seq_t] of key_message_t;
  compare_slot: array [seq_t] of array [sub_t] of slot_message_t;
  to_rob: array [seq_t] of finish_message_t;
  to_update: array [sub_t] of slot_message_t;
  write_request: slot_message_t;
  write_sub: sub_t;
  write_ack: boolean;

  rob: array [seq_t] of rob_entry_t;
  rob_head: seq_t;
  rob_tail: seq_t;
  rob_used: rob_count_t;

  enable: boolean;
  clear_state: clear_state_t;

  update_state: update_state_t;
  update_op: op_t;
  update_key: key_t;
  update_val: val_t;
  update_status: status_t;

  expected_status: status_t;
  prior_result: result_t;

-- every key hashes to the same bucket of both subtables
function holds(slot: slot_t; k: key_t): boolean;
begin
  if slot.fill = Held then
    return slot.key = k;
  end;
  return false;
end;

function same_slot(a: slot_t; b: slot_t): boolean;
begin
  if a.fill != b.fill then
    return false;
  end;
  if a.fill = Held then
    return a.key = b.key & a.val = b.val;
  end;
  return true;
end;

function reference_result(k: key_t): result_t;
begin
  for s: sub_t do
    if holds(reference[s], k) then
      return reference[s].val;
    end;
  end;
  return VALUES;
end;

function window_free(): boolean;
begin
  return exists p: pos_t do !window[p].valid end;
end;

function in_flight_to_window(): rob_count_t;
var
  n: rob_count_t;
begin
  n := 0;
  for q: seq_t do
    if to_window[q].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- room for one more key in window and reorder buffer, counting keys on the way
function room(): boolean;
var
  used: rob_count_t;
begin
  used := in_flight_to_window();
  for p: pos_t do
    if window[p].valid then
      used := used + 1;
    end;
  end;
  return used < DEPTH & rob_used < ROB_SIZE;
end;

function engine_idle(): boolean;
begin
  return rob_used = 0 & update_state = UpdIdle;
end;

procedure empty_slot(var slot: slot_t);
begin
  slot.fill := Empty;
  undefine slot.key;
  undefine slot.val;
end;

procedure allocate(k: key_t; probe: boolean);
begin
  assert rob[rob_tail].state = Free "sequence number reused while outstanding";
  rob[rob_tail].state := Waiting;
  rob[rob_tail].probe := probe;
  if !probe then
    rob[rob_tail].key := k;
    for v: result_t do
      rob[rob_tail].allowed[v] := false;
    end;
    rob[rob_tail].allowed[reference_result(k)] := true;
    if update_state != UpdIdle then
      if update_key = k then
        rob[rob_tail].allowed[prior_result] := true;
      end;
    end;
  end;
  assert !to_window[rob_tail].valid "key message already in flight for this sequence number";
  to_window[rob_tail].valid := true;
  to_window[rob_tail].key := k;
  to_window[rob_tail].probe := probe;
  rob_tail := (rob_tail + 1) % ROB_SIZE;
  rob_used := rob_used + 1;
end;

procedure push_bank(s: sub_t; op: bank_op_t; q: seq_t; slot: slot_t);
begin
  assert to_bank_count[s] < QUEUE "bank queue overflow";
  undefine to_bank[s][to_bank_count[s]];
  to_bank[s][to_bank_count[s]].op := op;
  if op = Read then
    to_bank[s][to_bank_count[s]].seq := q;
  else
    to_bank[s][to_bank_count[s]].slot := slot;
  end;
  to_bank_count[s] := to_bank_count[s] + 1;
end;

startstate "reset"
begin
  for s: sub_t do
    undefine table[s];
    table[s].fill := Garbage;
    empty_slot(reference[s]);
    undefine to_bank[s];
    to_bank_count[s] := 0;
    undefine to_update[s];
    to_update[s].valid := false;
  end;
  for q: seq_t do
    undefine to_window[q];
    to_window[q].valid := false;
    undefine compare_key[q];
    compare_key[q].valid := false;
    for s: sub_t do
      undefine to_compare[q][s];
      to_compare[q][s].valid := false;
      undefine compare_slot[q][s];
      compare_slot[q][s].valid := false;
    end;
    undefine to_rob[q];
    to_rob[q].kind := NoFinish;
    undefine rob[q];
    rob[q].state := Free;
  end;
  for p: pos_t do
    undefine window[p];
    window[p].valid := false;
    undefine window_seq[p];
  end;
  undefine write_request;
  write_request.valid := false;
  undefine write_sub;
  write_ack := false;
  rob_head := 0;
  rob_tail := 0;
  rob_used := 0;
  enable := false;
  clear_state := ClearPending;
  update_state := UpdIdle;
  undefine update_op;
  undefine update_key;
  undefine update_val;
  undefine update_status;
  undefine expected_status;
  undefine prior_result;
end;

-- lookup port
ruleset k: lookup_key_t do
rule "lookup accepted"
  enable & clear_state = ClearNone & update_state != UpdHeld & room()
==>
begin
  allocate(k, false);
end;
end;

-- update port
ruleset k: key_t; v: val_t; op: op_t do
rule "update accepted"
  enable & clear_state = ClearNone & update_state = UpdIdle & (op = Insert | v = 0)
==>
var
  found: boolean;
  free: boolean;
  target: sub_t;
begin
  update_state := UpdHeld;
  update_op := op;
  update_key := k;
  if op = Insert then
    update_val := v;
  end;
  prior_result := reference_result(k);

  found := false;
  for s: sub_t do
    if !found & holds(reference[s], k) then
      found := true;
      target := s;
    end;
  end;
  if op = Insert then
    if found then
      reference[target].val := v;
      expected_status := Replaced;
    else
      free := false;
      for s: sub_t do
        if !free & reference[s].fill = Empty then
          free := true;
          target := s;
        end;
      end;
      if free then
        reference[target].fill := Held;
        reference[target].key := k;
        reference[target].val := v;
        expected_status := Inserted;
      else
        expected_status := Full;
      end;
    end;
  else
    if found then
      empty_slot(reference[target]);
      expected_status := Deleted;
    else
      expected_status := NotFound;
    end;
  end;

  for q: seq_t do
    if rob[q].state = Waiting then
      if !rob[q].probe then
        rob[q].allowed[reference_result(rob[q].key)] := true;
      end;
    end;
  end;
end;
end;

-- intake injects the held update as a tagged probe
rule "probe injected"
  update_state = UpdHeld & room()
==>
begin
  allocate(update_key, true);
  update_state := UpdProbe;
end;

-- window takes a key message
ruleset q: seq_t do
rule "window takes key"
  to_window[q].valid
==>
var
  placed: boolean;
begin
  assert window_free() "key message with no free window entry";
  placed := false;
  for p: pos_t do
    if !placed & !window[p].valid then
      window[p] := to_window[q];
      window_seq[p] := q;
      placed := true;
    end;
  end;
  compare_key[q] := to_window[q];
  undefine to_window[q];
  to_window[q].valid := false;
end;
end;

-- grant issues one entry to every subtable; any pending entry may go first
ruleset p: pos_t do
rule "grant issues"
  window[p].valid
==>
var
  none: slot_t;
begin
  undefine none;
  for s: sub_t do
    push_bank(s, Read, window_seq[p], none);
  end;
  undefine window[p];
  window[p].valid := false;
  undefine window_seq[p];
end;
end;

-- grant passes the update write to the bank port
rule "grant takes write"
  write_request.valid
==>
var
  none: seq_t;
begin
  undefine none;
  push_bank(write_sub, Write, none, write_request.slot);
  undefine write_request;
  write_request.valid := false;
end;

-- bank port takes the oldest request
ruleset s: sub_t do
rule "bank access"
  to_bank_count[s] > 0
==>
var
  head: bank_message_t;
begin
  head := to_bank[s][0];
  for i: queue_pos_t do
    if i + 1 < to_bank_count[s] then
      to_bank[s][i] := to_bank[s][i + 1];
    end;
  end;
  undefine to_bank[s][to_bank_count[s] - 1];
  to_bank_count[s] := to_bank_count[s] - 1;

  assert clear_state != ClearRunning "bank request during the table clear";
  if head.op = Read then
    assert table[s].fill != Garbage "bucket read before the table clear";
    assert !to_compare[head.seq][s].valid "second read data for one key";
    to_compare[head.seq][s].valid := true;
    to_compare[head.seq][s].slot := table[s];
  else
    assert update_state = UpdWrite "bank write outside an update";
    if update_op = Insert then
      assert table[s].fill = Empty | holds(table[s], update_key) "insert evicts a live key";
    end;
    table[s] := head.slot;
    assert !write_ack "second write acknowledge";
    write_ack := true;
  end;
end;
end;

-- compare takes read data, merges the subtables and reports
ruleset q: seq_t; s: sub_t do
rule "compare takes data"
  to_compare[q][s].valid
==>
var
  result: result_t;
begin
  assert compare_key[q].valid "read data for a key that was never issued";
  assert !compare_slot[q][s].valid "read data twice for one subtable";
  compare_slot[q][s] := to_compare[q][s];
  undefine to_compare[q][s];
  to_compare[q][s].valid := false;

  if forall t: sub_t do compare_slot[q][t].valid end then
    assert to_rob[q].kind = NoFinish "second finish message for one key";
    if compare_key[q].probe then
      for t: sub_t do
        assert !to_update[t].valid "second probe report";
        to_update[t] := compare_slot[q][t];
      end;
      to_rob[q].kind := ProbeFinished;
    else
      result := VALUES;
      for t: sub_t do
        if result = VALUES & holds(compare_slot[q][t].slot, compare_key[q].key) then
          result := compare_slot[q][t].slot.val;
        end;
      end;
      to_rob[q].kind := LookupResult;
      to_rob[q].result := result;
    end;
    undefine compare_key[q];
    compare_key[q].valid := false;
    for t: sub_t do
      undefine compare_slot[q][t];
      compare_slot[q][t].valid := false;
    end;
  end;
end;
end;

-- reorder buffer takes a finish message
ruleset q: seq_t do
rule "reorder buffer takes finish"
  to_rob[q].kind != NoFinish
==>
begin
  assert rob[q].state = Waiting "finish message for an entry that is not waiting";
  if to_rob[q].kind = ProbeFinished then
    assert rob[q].probe "probe finish for a lookup entry";
  else
    assert !rob[q].probe "lookup result for a probe entry";
    assert rob[q].allowed[to_rob[q].result] "result is neither the value before nor after an overlapping update";
  end;
  rob[q].state := Finished;
  undefine rob[q].key;
  undefine rob[q].allowed;
  undefine to_rob[q];
  to_rob[q].kind := NoFinish;
end;
end;

-- retirement in sequence order; a probe entry leaves no result
rule "retire"
  rob[rob_head].state = Finished
==>
begin
  undefine rob[rob_head];
  rob[rob_head].state := Free;
  rob_head := (rob_head + 1) % ROB_SIZE;
  rob_used := rob_used - 1;
end;

-- update unit takes the probe report and chooses the bucket
rule "update takes probe report"
  exists s: sub_t do to_update[s].valid end
==>
var
  found: boolean;
  free: boolean;
  target: sub_t;
begin
  assert forall s: sub_t do to_update[s].valid end "probe report incomplete";
  assert update_state = UpdProbe "probe report while no probe is out";

  found := false;
  for s: sub_t do
    if !found & holds(to_update[s].slot, update_key) then
      found := true;
      target := s;
    end;
  end;
  if update_op = Insert & !found then
    free := false;
    for s: sub_t do
      if !free & to_update[s].slot.fill = Empty then
        free := true;
        target := s;
      end;
    end;
  end;

  if update_op = Insert & found then
    update_status := Replaced;
  elsif update_op = Insert & free then
    update_status := Inserted;
  elsif update_op = Insert then
    update_status := Full;
  elsif found then
    update_status := Deleted;
  else
    update_status := NotFound;
  end;

  if update_status = Full | update_status = NotFound then
    update_state := UpdDone;
  else
    write_request := to_update[target];
    if update_op = Insert then
      write_request.slot.fill := Held;
      write_request.slot.key := update_key;
      write_request.slot.val := update_val;
    else
      empty_slot(write_request.slot);
    end;
    write_sub := target;
    update_state := UpdWrite;
  end;
  for s: sub_t do
    undefine to_update[s];
    to_update[s].valid := false;
  end;
end;

rule "update takes write acknowledge"
  write_ack
==>
begin
  assert update_state = UpdWrite "write acknowledge while no write is out";
  write_ack := false;
  undefine write_sub;
  update_state := UpdDone;
end;

-- table manager samples upd_done
rule "update done"
  update_state = UpdDone
==>
begin
  for s: sub_t do
    assert same_slot(table[s], reference[s]) "table differs from the reference at upd_done";
  end;
  assert update_status = expected_status "upd_status differs from the reference";
  update_state := UpdIdle;
  undefine update_op;
  undefine update_key;
  undefine update_val;
  undefine update_status;
  undefine expected_status;
  undefine prior_result;
end;

-- register port
rule "enable toggled"
  true
==>
begin
  enable := !enable;
end;

rule "clear written"
  !enable
==>
begin
  clear_state := ClearPending;
end;

rule "clear starts"
  clear_state = ClearPending & engine_idle()
==>
begin
  clear_state := ClearRunning;
end;

rule "clear finishes"
  clear_state = ClearRunning
==>
begin
  for s: sub_t do
    empty_slot(table[s]);
    empty_slot(reference[s]);
  end;
  clear_state := ClearNone;
end;

invariant "one message per sequence number and stage"
  forall q: seq_t do
    (to_window[q].valid -> (rob[q].state = Waiting & !compare_key[q].valid)) &
    (to_rob[q].kind != NoFinish -> rob[q].state = Waiting) &
    (rob[q].state = Free -> (!to_window[q].valid & !compare_key[q].valid & to_rob[q].kind = NoFinish))
  end;

invariant "window entries hold distinct waiting keys"
  forall p: pos_t do
    window[p].valid -> (rob[window_seq[p]].state = Waiting &
      forall r: pos_t do (r != p & window[r].valid) -> window_seq[r] != window_seq[p] end)
  end;

invariant "one update write in flight"
  (write_request.valid | write_ack) -> update_state = UpdWrite;

liveness "engine drains"
  rob_used = 0 & update_state = UpdIdle & clear_state = ClearNone;
