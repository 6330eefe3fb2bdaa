-- one clk edge is a firing of "clock edge" followed by one of
-- "port transfers", whose parameters are the port inputs at that edge

const
  DEPTH: 4;
  ROB_SIZE: 2 * DEPTH;
  SUBTABLES: 2;
  BANKS: 2;
  ROWS: 2;
  KEYS: 3;
  LANE_KEYS: 2;
  VALUES: 1;
  OLDEST_WAIT_LIMIT: 1;
  HEAD_AGE_LIMIT: 2;

type
  sub_t: 0..SUBTABLES-1;
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  key_t: 0..KEYS-1;
  val_t: 0..VALUES-1;
  result_t: 0..VALUES;
  seq_t: 0..ROB_SIZE-1;
  rob_count_t: 0..ROB_SIZE;
  lane_t: 0..1;
  pos_t: 0..DEPTH-1;
  window_count_t: 0..DEPTH;
  lane_count_t: 0..2;
  oldest_wait_t: 0..OLDEST_WAIT_LIMIT;
  head_age_t: 0..HEAD_AGE_LIMIT;
  lane_input_t: 0..LANE_KEYS;
  update_input_t: 0..KEYS*VALUES+KEYS;
  bank_users_t: 0..4;

  fill_t: enum { Empty, Held, Garbage };
  slot_t: record
    fill: fill_t;
    key: key_t;
    val: val_t;
  end;
  table_t: array [sub_t] of array [bank_t] of array [row_t] of slot_t;

  key_in_t: record
    key: key_t;
    seq: seq_t;
    probe: boolean;
  end;

  entry_t: record
    key: key_t;
    seq: seq_t;
    probe: boolean;
  end;

  issue_t: record
    valid: boolean;
    key: key_t;
    seq: seq_t;
    probe: boolean;
    merged: array [sub_t] of boolean;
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
  update_state_t: enum { UpdIdle, UpdHeld, UpdInject, UpdProbe, UpdChosen, UpdWrite, UpdDone };
  clear_state_t: enum { ClearNone, ClearPending, ClearRunning };

var
  table: table_t;
  reference: table_t;

  lanes: array [lane_t] of entry_t;
  lane_count: lane_count_t;
  window: array [pos_t] of entry_t;
  window_count: window_count_t;
  conflict: array [pos_t] of array [pos_t] of boolean;
  merge: array [pos_t] of array [pos_t] of array [sub_t] of boolean;
  issue: array [lane_t] of issue_t;

  rob: array [seq_t] of rob_entry_t;
  rob_head: seq_t;
  rob_tail: seq_t;
  rob_used: rob_count_t;

  lookup_ready: boolean;
  update_ready: boolean;
  clear_state: clear_state_t;
  clear_row: row_t;

  update_state: update_state_t;
  update_op: op_t;
  update_key: key_t;
  update_val: val_t;
  update_write: boolean;
  update_sub: sub_t;
  update_status: status_t;
  write_data: array [sub_t] of slot_t;

  expected_status: status_t;
  prior_result: result_t;
  oldest_wait: oldest_wait_t;
  head_age: head_age_t;
  transfers: boolean;

-- hashes: every key shares one bucket in subtable 0; in subtable 1 key 1
-- conflicts with keys 0 and 2, which share a bucket, so inserting keys 1
-- and 2 fills both buckets of key 0
function bank_of(k: key_t; s: sub_t): bank_t;
begin
  return 0;
end;

function row_of(k: key_t; s: sub_t): row_t;
begin
  if s = 1 & k = 1 then
    return 1;
  end;
  return 0;
end;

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

function lookup_in(t: table_t; k: key_t): result_t;
begin
  for s: sub_t do
    if holds(t[s][bank_of(k, s)][row_of(k, s)], k) then
      return t[s][bank_of(k, s)][row_of(k, s)].val;
    end;
  end;
  return VALUES;
end;

function conflicts(a: key_t; b: key_t): boolean;
begin
  for s: sub_t do
    if bank_of(a, s) = bank_of(b, s) & row_of(a, s) != row_of(b, s) then
      return true;
    end;
  end;
  return false;
end;

function same_bucket(a: key_t; b: key_t; s: sub_t): boolean;
begin
  return bank_of(a, s) = bank_of(b, s) & row_of(a, s) = row_of(b, s);
end;

function update_pending_for(k: key_t): boolean;
begin
  if update_state = UpdIdle then
    return false;
  end;
  return update_key = k;
end;

function next_seq(q: seq_t): seq_t;
begin
  return (q + 1) % ROB_SIZE;
end;

function older_waiting(q: seq_t): boolean;
var
  i: seq_t;
begin
  i := rob_head;
  while i != q do
    if rob[i].state = Waiting then
      return true;
    end;
    i := next_seq(i);
  end;
  return false;
end;

procedure empty_slot(var slot: slot_t);
begin
  slot.fill := Empty;
  undefine slot.key;
  undefine slot.val;
end;

procedure hold_slot(var slot: slot_t; k: key_t; v: val_t);
begin
  slot.fill := Held;
  slot.key := k;
  slot.val := v;
end;

-- reference semantics of one update, applied at its acceptance
procedure apply_update(op: op_t; k: key_t; v: val_t; var t: table_t; var status: status_t);
var
  found: boolean;
  free: boolean;
  target: sub_t;
begin
  found := false;
  for s: sub_t do
    if !found & holds(t[s][bank_of(k, s)][row_of(k, s)], k) then
      found := true;
      target := s;
    end;
  end;

  if op = Insert then
    if found then
      t[target][bank_of(k, target)][row_of(k, target)].val := v;
      status := Replaced;
    else
      free := false;
      for s: sub_t do
        if !free & t[s][bank_of(k, s)][row_of(k, s)].fill = Empty then
          free := true;
          target := s;
        end;
      end;
      if free then
        hold_slot(t[target][bank_of(k, target)][row_of(k, target)], k, v);
        status := Inserted;
      else
        status := Full;
      end;
    end;
  else
    if found then
      empty_slot(t[target][bank_of(k, target)][row_of(k, target)]);
      status := Deleted;
    else
      status := NotFound;
    end;
  end;
end;

procedure clear_window_position(p: pos_t);
begin
  undefine window[p];
  for q: pos_t do
    undefine conflict[p][q];
    undefine conflict[q][p];
    undefine merge[p][q];
    undefine merge[q][p];
  end;
end;

procedure free_rob_entry(q: seq_t);
begin
  undefine rob[q];
  rob[q].state := Free;
end;

startstate "reset"
begin
  for s: sub_t do
    for b: bank_t do
      for r: row_t do
        undefine table[s][b][r];
        table[s][b][r].fill := Garbage;
        empty_slot(reference[s][b][r]);
      end;
    end;
  end;

  for l: lane_t do
    undefine issue[l];
    issue[l].valid := false;
  end;

  undefine lanes;
  lane_count := 0;
  for p: pos_t do
    clear_window_position(p);
  end;
  window_count := 0;

  for q: seq_t do
    free_rob_entry(q);
  end;
  rob_head := 0;
  rob_tail := 0;
  rob_used := 0;

  lookup_ready := false;
  update_ready := false;
  clear_state := ClearPending;
  undefine clear_row;

  update_state := UpdIdle;
  undefine update_op;
  undefine update_key;
  undefine update_val;
  undefine update_write;
  undefine update_sub;
  undefine update_status;
  undefine write_data;
  undefine expected_status;
  undefine prior_result;
  oldest_wait := 0;
  head_age := 0;
  transfers := false;
end;

-- sequence number at acceptance into the lane registers
procedure accept_key(var key_in: key_in_t; update_pending: boolean);
begin
  assert rob[rob_tail].state = Free "sequence number reused while outstanding";
  assert rob_used < ROB_SIZE "reorder buffer overflow";
  key_in.seq := rob_tail;
  rob[rob_tail].state := Waiting;
  rob[rob_tail].probe := key_in.probe;
  if !key_in.probe then
    rob[rob_tail].key := key_in.key;
    for v: result_t do
      rob[rob_tail].allowed[v] := false;
    end;
    rob[rob_tail].allowed[lookup_in(reference, key_in.key)] := true;
    if update_pending then
      if key_in.key = update_key then
        rob[rob_tail].allowed[prior_result] := true;
      end;
    end;
  end;
  rob_tail := next_seq(rob_tail);
  rob_used := rob_used + 1;

  lanes[lane_count].key := key_in.key;
  lanes[lane_count].seq := key_in.seq;
  lanes[lane_count].probe := key_in.probe;
  lane_count := lane_count + 1;
end;

-- window entry and its matrix rows, one edge after acceptance
procedure enter_window(key_in: entry_t);
var
  n: window_count_t;
begin
  n := window_count;
  assert n < DEPTH "probe window overflow";
  window[n] := key_in;
  for p: pos_t do
    if p < n then
      conflict[n][p] := conflicts(key_in.key, window[p].key);
      conflict[p][n] := conflict[n][p];
      for s: sub_t do
        merge[n][p][s] := same_bucket(key_in.key, window[p].key, s);
        merge[p][n][s] := merge[n][p][s];
      end;
    end;
  end;
  conflict[n][n] := false;
  for s: sub_t do
    merge[n][n][s] := true;
  end;
  window_count := n + 1;
end;

rule "clock edge"
  !transfers
==>
var
  old_update: update_state_t;
  old_clear: clear_state_t;
  lane_result: array [lane_t] of boolean;
  stop: boolean;
  probe_arrived: boolean;
  users: array [sub_t] of array [bank_t] of bank_users_t;
  result: result_t;
  bucket: slot_t;
  blocked: boolean;
  blocked_sub: sub_t;
  blocked_bank: bank_t;
  blocked_window: boolean;
  eligible: array [pos_t] of boolean;
  first: window_count_t;
  second: window_count_t;
  kept: array [pos_t] of entry_t;
  kept_from: array [pos_t] of pos_t;
  kept_count: window_count_t;
  new_conflict: array [pos_t] of array [pos_t] of boolean;
  new_merge: array [pos_t] of array [pos_t] of array [sub_t] of boolean;
  n: window_count_t;
  accepted: key_in_t;
  idle: boolean;
  found: boolean;
  free: boolean;
  target: sub_t;
begin
  old_update := update_state;
  old_clear := clear_state;

  -- upd_done sampled
  if old_update = UpdDone then
    for s: sub_t do
      for b: bank_t do
        for r: row_t do
          assert same_slot(table[s][b][r], reference[s][b][r]) "table differs from the reference at upd_done";
        end;
      end;
    end;
    assert update_status = expected_status "upd_status differs from the reference";
  end;

  -- retirement, up to two entries
  for l: lane_t do
    lane_result[l] := false;
  end;
  -- age of the oldest key once it has left the lane registers
  if rob[rob_head].state != Finished & rob_used > lane_count then
    assert head_age < HEAD_AGE_LIMIT "oldest key not retired within the bound";
    head_age := head_age + 1;
  else
    head_age := 0;
  end;
  stop := false;
  for i: lane_t do
    if !stop & rob[rob_head].state = Finished then
      if !rob[rob_head].probe then
        if lane_result[0] then
          lane_result[1] := true;
        else
          lane_result[0] := true;
        end;
      end;
      free_rob_entry(rob_head);
      rob_head := next_seq(rob_head);
      rob_used := rob_used - 1;
    else
      stop := true;
    end;
  end;
  assert !lane_result[1] | lane_result[0] "res1_valid without res0_valid";
  cover "two results in one cycle" lane_result[1];

  -- bank port owners in this cycle
  for s: sub_t do
    for b: bank_t do
      users[s][b] := 0;
      if old_clear = ClearRunning then
        users[s][b] := users[s][b] + 1;
      end;
    end;
  end;
  if old_update = UpdWrite then
    users[update_sub][bank_of(update_key, update_sub)] := users[update_sub][bank_of(update_key, update_sub)] + 1;
  end;
  for l: lane_t do
    if issue[l].valid then
      for s: sub_t do
        if l = 1 & issue[1].merged[s] then
          assert issue[0].valid "merge flag on lane 1 without a lane 0 key";
          assert same_bucket(issue[0].key, issue[1].key, s) "merge flag without a shared bucket";
        else
          users[s][bank_of(issue[l].key, s)] := users[s][bank_of(issue[l].key, s)] + 1;
        end;
      end;
    end;
  end;
  for s: sub_t do
    for b: bank_t do
      assert users[s][b] <= 1 "bank port has two owners in one cycle";
    end;
  end;

  -- bank reads, compare and reorder write
  probe_arrived := false;
  for l: lane_t do
    if issue[l].valid then
      assert rob[issue[l].seq].state = Waiting "reorder entry written that is not waiting";
      assert rob[issue[l].seq].probe = issue[l].probe "reorder entry kind differs";
      for s: sub_t do
        assert table[s][bank_of(issue[l].key, s)][row_of(issue[l].key, s)].fill != Garbage "bucket read before the table clear reached it";
      end;
      if issue[l].probe then
        assert old_update = UpdProbe "write-data registers loaded outside the probe";
        for s: sub_t do
          write_data[s] := table[s][bank_of(issue[l].key, s)][row_of(issue[l].key, s)];
        end;
        probe_arrived := true;
      else
        result := lookup_in(table, issue[l].key);
        assert rob[issue[l].seq].allowed[result] "result is neither the value before nor after an overlapping update";
        cover "lookup finishes ahead of an older key" older_waiting(issue[l].seq);
        cover "lookup overlapping an update sees the old contents" update_pending_for(issue[l].key) & result = prior_result & result != lookup_in(reference, issue[l].key);
        cover "lookup overlapping an update sees the new contents" update_pending_for(issue[l].key) & result != prior_result & result = lookup_in(reference, issue[l].key);
      end;
      undefine rob[issue[l].seq];
      rob[issue[l].seq].state := Finished;
      rob[issue[l].seq].probe := issue[l].probe;
    end;
  end;

  -- bank write by the update
  if old_update = UpdWrite then
    bucket := table[update_sub][bank_of(update_key, update_sub)][row_of(update_key, update_sub)];
    assert same_slot(bucket, write_data[update_sub]) "write-data register is stale";
    if update_op = Insert then
      assert bucket.fill = Empty | holds(bucket, update_key) "insert evicts a live key";
      hold_slot(table[update_sub][bank_of(update_key, update_sub)][row_of(update_key, update_sub)], update_key, update_val);
    else
      empty_slot(table[update_sub][bank_of(update_key, update_sub)][row_of(update_key, update_sub)]);
    end;
  end;

  -- table clear
  if old_clear = ClearRunning then
    for s: sub_t do
      for b: bank_t do
        empty_slot(table[s][b][clear_row]);
      end;
    end;
  end;

  -- grant
  blocked := (old_update = UpdChosen);
  if blocked then
    blocked := update_write;
  end;
  if blocked then
    blocked_sub := update_sub;
    blocked_bank := bank_of(update_key, update_sub);
  end;
  first := DEPTH;
  blocked_window := blocked & window_count > 0;
  for p: pos_t do
    eligible[p] := p < window_count;
    if eligible[p] & blocked then
      eligible[p] := bank_of(window[p].key, blocked_sub) != blocked_bank;
    end;
    if eligible[p] then
      blocked_window := false;
    end;
    if eligible[p] & first = DEPTH then
      first := p;
    end;
  end;
  second := DEPTH;
  if first != DEPTH then
    for p: pos_t do
      if eligible[p] & p != first & second = DEPTH then
        if !conflict[first][p] then
          second := p;
        end;
      end;
    end;
  end;

  cover "oldest window entry held back by the update write" window_count > 0 & first != 0;
  cover "two keys share one bank read" second != DEPTH & exists s: sub_t do merge[first][second][s] end;
  cover "younger key issued past a conflicting older one" second != DEPTH & second > first + 1;
  cover "probe issued with a lookup" second != DEPTH & (window[first].probe | window[second].probe);
  if window_count > 0 & first != 0 then
    assert oldest_wait < OLDEST_WAIT_LIMIT "oldest window entry deferred more than once";
    oldest_wait := oldest_wait + 1;
  else
    oldest_wait := 0;
  end;

  -- issue registers
  for l: lane_t do
    undefine issue[l];
    issue[l].valid := false;
  end;
  if first != DEPTH then
    issue[0].valid := true;
    issue[0].key := window[first].key;
    issue[0].seq := window[first].seq;
    issue[0].probe := window[first].probe;
    for s: sub_t do
      issue[0].merged[s] := false;
    end;
  end;
  if second != DEPTH then
    issue[1].valid := true;
    issue[1].key := window[second].key;
    issue[1].seq := window[second].seq;
    issue[1].probe := window[second].probe;
    for s: sub_t do
      issue[1].merged[s] := merge[first][second][s];
    end;
  end;

  -- drop the issued entries
  kept_count := 0;
  for p: pos_t do
    if p < window_count & p != first & p != second then
      kept[kept_count] := window[p];
      kept_from[kept_count] := p;
      kept_count := kept_count + 1;
    end;
  end;
  undefine new_conflict;
  undefine new_merge;
  for i: pos_t do
    for j: pos_t do
      if i < kept_count & j < kept_count then
        new_conflict[i][j] := conflict[kept_from[i]][kept_from[j]];
        new_merge[i][j] := merge[kept_from[i]][kept_from[j]];
      end;
    end;
  end;
  for p: pos_t do
    clear_window_position(p);
  end;
  for p: pos_t do
    if p < kept_count then
      window[p] := kept[p];
    end;
  end;
  conflict := new_conflict;
  merge := new_merge;
  n := kept_count;
  window_count := n;

  -- keys taken at the last edge enter the window
  for l: lane_t do
    if l < lane_count then
      enter_window(lanes[l]);
    end;
  end;
  undefine lanes;
  lane_count := 0;
  -- Every key uses bank 0 of both subtables, so a write at the last grant
  -- (the update now in UpdWrite) blocked the whole window there.
  cover "probe window full" window_count = DEPTH;
  if window_count = DEPTH then
    assert blocked_window | old_update = UpdWrite "probe window full without an update write blocking it";
  end;

  -- update probe enters through lane 1
  if old_update = UpdInject then
    assert !lookup_ready "update injected while the lookup readies are high";
    undefine accepted;
    accepted.key := update_key;
    accepted.probe := true;
    accept_key(accepted, false);
  end;

  -- update unit
  switch old_update
  case UpdIdle:
  case UpdHeld:
  case UpdInject:
    update_state := UpdProbe;
  case UpdProbe:
    if probe_arrived then
      found := false;
      for s: sub_t do
        if !found & holds(write_data[s], update_key) then
          found := true;
          target := s;
        end;
      end;
      if update_op = Insert then
        if found then
          update_write := true;
          update_sub := target;
          update_status := Replaced;
        else
          free := false;
          for s: sub_t do
            if !free & write_data[s].fill = Empty then
              free := true;
              target := s;
            end;
          end;
          update_write := free;
          if free then
            update_sub := target;
            update_status := Inserted;
          else
            cover "insert finds its buckets full" true;
            update_status := Full;
          end;
        end;
      else
        update_write := found;
        if found then
          update_sub := target;
          update_status := Deleted;
        else
          update_status := NotFound;
        end;
      end;
      update_state := UpdChosen;
    end;
  case UpdChosen:
    if update_write then
      update_state := UpdWrite;
    else
      update_state := UpdDone;
    end;
  case UpdWrite:
    update_state := UpdDone;
  case UpdDone:
    update_state := UpdIdle;
    undefine update_op;
    undefine update_key;
    undefine update_val;
    undefine update_write;
    undefine update_sub;
    undefine update_status;
    undefine write_data;
    undefine expected_status;
    undefine prior_result;
  end;

  -- table clear, which waits for an idle engine
  idle := window_count = 0 & rob_used = 0 & update_state = UpdIdle;
  switch old_clear
  case ClearNone:
  case ClearPending:
    if idle then
      clear_state := ClearRunning;
      clear_row := 0;
    end;
  case ClearRunning:
    if clear_row = ROWS-1 then
      clear_state := ClearNone;
      undefine clear_row;
      for s: sub_t do
        for b: bank_t do
          for r: row_t do
            empty_slot(reference[s][b][r]);
          end;
        end;
      end;
    else
      clear_row := clear_row + 1;
    end;
  end;

  transfers := true;
end;

-- port transfers at the same edge, after the internal work of the edge
-- key0, key1: lane keys, LANE_KEYS when none is offered; lane 1 offers key 0
-- only, which keeps the run within five minutes
-- update_in: 0 none, then the inserts, then the deletes
ruleset key0: lane_input_t; key1: lane_input_t; update_in: update_input_t do
rule "port transfers"
  transfers &
  (key0 = LANE_KEYS | lookup_ready) &
  (key1 = LANE_KEYS | lookup_ready) &
  (key1 = LANE_KEYS | key1 = 0) &
  (update_in = 0 | update_ready)
==>
var
  update_pending: boolean;
  new_key: key_t;
  new_val: val_t;
  accepted: key_in_t;
  offered: lane_input_t;
begin
  -- update accepted
  if update_in != 0 then
    if update_in <= KEYS*VALUES then
      update_op := Insert;
      new_key := (update_in - 1) / VALUES;
      new_val := (update_in - 1) % VALUES;
      update_val := new_val;
    else
      update_op := Delete;
      new_key := update_in - 1 - KEYS*VALUES;
      new_val := 0;
    end;
    update_key := new_key;
    prior_result := lookup_in(reference, new_key);
    apply_update(update_op, new_key, new_val, reference, expected_status);
    for q: seq_t do
      if rob[q].state = Waiting then
        if !rob[q].probe then
          rob[q].allowed[lookup_in(reference, rob[q].key)] := true;
        end;
      end;
    end;
  end;
  update_pending := update_in != 0 | update_state != UpdIdle;

  -- lookup keys, lane 0 first
  for l: lane_t do
    if l = 0 then
      offered := key0;
    else
      offered := key1;
    end;
    if offered != LANE_KEYS then
      undefine accepted;
      accepted.key := offered;
      accepted.probe := false;
      accept_key(accepted, update_pending);
    end;
  end;

  -- injection slot for a held update
  if update_state = UpdHeld & update_in = 0 then
    if window_count + lane_count + 1 <= DEPTH & rob_used < ROB_SIZE then
      update_state := UpdInject;
    end;
  end;
  if update_in != 0 then
    update_state := UpdHeld;
  end;

  cover "reorder buffer within two entries of full" rob_used + 2 > ROB_SIZE;

  -- Registered readies. The room counts one key issued at the next two
  -- grants, which holds because writes are never at consecutive grants.
  lookup_ready := clear_state = ClearNone & update_state != UpdInject &
                  window_count + lane_count + 2 <= DEPTH + 1 & rob_used + 2 <= ROB_SIZE;
  update_ready := clear_state = ClearNone & update_state = UpdIdle;
  transfers := false;
end;
end;

invariant "conflict and merge matrices match the window entries"
  forall i: pos_t do
    forall j: pos_t do
      (i < window_count & j < window_count & i != j) ->
        (conflict[i][j] = conflicts(window[i].key, window[j].key) &
         forall s: sub_t do merge[i][j][s] = same_bucket(window[i].key, window[j].key, s) end)
    end
  end;

invariant "reorder count matches the pointers"
  rob_used = ((rob_tail + ROB_SIZE - rob_head) % ROB_SIZE) |
  (rob_used = ROB_SIZE & rob_tail = rob_head);

invariant "every window entry owns a waiting reorder entry"
  forall p: pos_t do
    p < window_count -> (rob[window[p].seq].state = Waiting & rob[window[p].seq].probe = window[p].probe)
  end;

invariant "every lane key owns a waiting reorder entry"
  forall l: lane_t do
    l < lane_count -> (rob[lanes[l].seq].state = Waiting & rob[lanes[l].seq].probe = lanes[l].probe)
  end;

invariant "every issued key owns a waiting reorder entry"
  forall l: lane_t do
    issue[l].valid -> (rob[issue[l].seq].state = Waiting & rob[issue[l].seq].probe = issue[l].probe)
  end;

invariant "readies closed while the table clear is pending or running"
  clear_state != ClearNone -> (!lookup_ready & !update_ready);

liveness "engine drains"
  window_count = 0 & rob_used = 0 & update_state = UpdIdle & clear_state = ClearNone;
