const
  CORES: 2;
  LINES: 4;
  SETS: 2;
  WAYS: 2;
  TXN_ENTRIES: 3;
  RECALL_ENTRIES: 1;
  QUEUE_DEPTH: 2;
  CREDIT_MAX: 1;

type
  core_t: 0..CORES-1;
  line_t: 0..LINES-1;
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  txn_t: 0..TXN_ENTRIES-1;
  recall_t: 0..RECALL_ENTRIES-1;
  -- request entries first, then recall entries
  id_t: 0..TXN_ENTRIES+RECALL_ENTRIES-1;
  queue_count_t: 0..QUEUE_DEPTH;
  credit_t: 0..CREDIT_MAX;

  entry_state_t: enum { FREE, WAIT, READY, ISSUED, WAIT_ANY, SNOOP, SEND, ACK };
  outcome_t: enum { OUT_COMPLETE, OUT_SNOOP, OUT_REPLAY, OUT_WAIT };

  way_entry_t: record
    valid: boolean;
    line: line_t;
    owner: core_t;
  end;

  txn_entry_t: record
    state: entry_state_t;
    core: core_t;
    line: line_t;
    tail: boolean;
    ahead: id_t;
    replayed: boolean;
    target: core_t;
    snoop_out: boolean;
    response_due: boolean;
    ack_due: boolean;
  end;

  recall_entry_t: record
    open: boolean;
    line: line_t;
    tail: boolean;
    target: core_t;
    snoop_out: boolean;
    response_due: boolean;
  end;

  snoop_flit_t: record
    id: id_t;
    target: core_t;
  end;

  completion_flit_t: record
    entry: txn_t;
    core: core_t;
    line: line_t;
  end;

  stage_t: record
    valid: boolean;
    entry: txn_t;
    ce: boolean;
  end;

  write_stage_t: record
    valid: boolean;
    entry: txn_t;
    outcome: outcome_t;
    writes: boolean;
    way: way_t;
    value: way_entry_t;
    snoop: boolean;
    snoop_flit: snoop_flit_t;
    completion: boolean;
    saw_end: boolean;
  end;

var
  dir: array [set_t] of array [way_t] of way_entry_t;
  pointer: way_t;
  txn: array [txn_t] of txn_entry_t;
  recall: array [recall_t] of recall_entry_t;
  older: array [txn_t] of array [txn_t] of boolean;

  head_valid: boolean;
  head_core: core_t;
  head_line: line_t;

  stage_l: stage_t;
  stage_u: stage_t;
  stage_w: write_stage_t;

  snoop_queue: record
    count: queue_count_t;
    flit: array [0..QUEUE_DEPTH-1] of snoop_flit_t;
    credits: credit_t;
  end;
  completion_queue: record
    count: queue_count_t;
    flit: array [0..QUEUE_DEPTH-1] of completion_flit_t;
    credits: credit_t;
  end;

  -- caches as seen by the checks
  holds: array [line_t] of array [core_t] of boolean;
  asked: array [line_t] of array [core_t] of boolean;
  quiet: boolean;

-- lines 0 to 2 share set 0 so that a third line needs a victim
function set_of(l: line_t): set_t;
begin
  return (l = LINES-1) ? 1 : 0;
end;

function txn_open(e: txn_t): boolean;
begin
  return txn[e].state != FREE;
end;

function line_busy(l: line_t): boolean;
begin
  return (exists e: txn_t do txn_open(e) & txn[e].line = l end)
    | (exists r: recall_t do recall[r].open & recall[r].line = l end);
end;

function reservations(): 0..3;
var n: 0..3;
begin
  n := 0;
  if stage_l.valid then n := n + 1; end;
  if stage_u.valid then n := n + 1; end;
  if stage_w.valid then n := n + 1; end;
  return n;
end;

procedure clear_txn(e: txn_t);
begin
  txn[e].state := FREE;
  undefine txn[e].core;
  undefine txn[e].line;
  undefine txn[e].tail;
  undefine txn[e].ahead;
  undefine txn[e].replayed;
  undefine txn[e].target;
  undefine txn[e].snoop_out;
  undefine txn[e].response_due;
  undefine txn[e].ack_due;
  for i: txn_t do
    older[e][i] := false;
    older[i][e] := false;
  end;
end;

procedure clear_recall(r: recall_t);
begin
  recall[r].open := false;
  undefine recall[r].line;
  undefine recall[r].tail;
  undefine recall[r].target;
  undefine recall[r].snoop_out;
  undefine recall[r].response_due;
end;

procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.entry;
  undefine s.ce;
end;

procedure clear_write_stage();
begin
  undefine stage_w;
  stage_w.valid := false;
end;

-- an entry or recall ends: wake its waiter and every wait-any entry
procedure wake(id: id_t);
begin
  for e: txn_t do
    if txn[e].state = WAIT & txn[e].ahead = id then
      txn[e].state := READY;
      undefine txn[e].ahead;
    end;
    if txn[e].state = WAIT_ANY then
      txn[e].state := READY;
    end;
  end;
end;

-- deliver the oldest flit of each egress while it holds a credit
procedure drain_snoops();
var f: snoop_flit_t;
begin
  if snoop_queue.credits > 0 & snoop_queue.count > 0 then
    f := snoop_queue.flit[0];
    for i := 0 to QUEUE_DEPTH-2 do
      snoop_queue.flit[i] := snoop_queue.flit[i+1];
    end;
    undefine snoop_queue.flit[QUEUE_DEPTH-1];
    snoop_queue.count := snoop_queue.count - 1;
    snoop_queue.credits := snoop_queue.credits - 1;

    if f.id < TXN_ENTRIES then
      assert txn[f.id].state = SNOOP & txn[f.id].snoop_out "snoop flit of an entry not snooping";
      txn[f.id].snoop_out := false;
      txn[f.id].response_due := true;
      holds[txn[f.id].line][f.target] := false;
    else
      alias r: recall[f.id - TXN_ENTRIES] do
        assert r.open & r.snoop_out "snoop flit of a closed recall";
        r.snoop_out := false;
        r.response_due := true;
        holds[r.line][f.target] := false;
      end;
    end;
  end;
end;

procedure drain_completions();
var f: completion_flit_t;
begin
  if completion_queue.credits > 0 & completion_queue.count > 0 then
    f := completion_queue.flit[0];
    for i := 0 to QUEUE_DEPTH-2 do
      completion_queue.flit[i] := completion_queue.flit[i+1];
    end;
    undefine completion_queue.flit[QUEUE_DEPTH-1];
    completion_queue.count := completion_queue.count - 1;
    completion_queue.credits := completion_queue.credits - 1;

    assert txn[f.entry].state = ACK & !txn[f.entry].ack_due "completion of an entry not waiting";
    assert forall c: core_t do !holds[f.line][c] end "completion grants a line still held";
    asked[f.line][f.core] := false;
    holds[f.line][f.core] := true;
    txn[f.entry].ack_due := true;
  end;
end;

procedure queue_snoop(id: id_t; target: core_t);
begin
  assert snoop_queue.count < QUEUE_DEPTH "snoop queue overflow";
  snoop_queue.flit[snoop_queue.count].id := id;
  snoop_queue.flit[snoop_queue.count].target := target;
  snoop_queue.count := snoop_queue.count + 1;
end;

procedure queue_completion(e: txn_t);
begin
  assert completion_queue.count < QUEUE_DEPTH "completion queue overflow";
  completion_queue.flit[completion_queue.count].entry := e;
  completion_queue.flit[completion_queue.count].core := txn[e].core;
  completion_queue.flit[completion_queue.count].line := txn[e].line;
  completion_queue.count := completion_queue.count + 1;
end;

-- decide the pass of the operation in U; c_line is the line admitted at C in this cycle
procedure update(c_valid: boolean; c_line: line_t; any_end: boolean);
var
  e: txn_t;
  s: set_t;
  hit: 0..WAYS;
  way: 0..WAYS;
  r: 0..RECALL_ENTRIES;
  candidate: way_t;
begin
  e := stage_u.entry;
  s := set_of(txn[e].line);
  undefine stage_w;
  stage_w.valid := true;
  stage_w.entry := e;
  stage_w.saw_end := any_end;
  stage_w.snoop := false;
  stage_w.completion := false;
  stage_w.writes := true;

  assert !exists q: recall_t do recall[q].open & recall[q].line = txn[e].line end
    "request reaches U with its line under recall";

  -- correctable error: write the row back and replay once
  if stage_u.ce then
    stage_w.outcome := OUT_REPLAY;
    stage_w.way := 0;
    stage_w.value := dir[s][0];
    return;
  end;

  hit := WAYS;
  for w: way_t do
    if dir[s][w].valid & dir[s][w].line = txn[e].line then
      hit := w;
    end;
  end;

  -- hit
  if hit != WAYS then
    stage_w.way := hit;
    stage_w.value.valid := true;
    stage_w.value.line := txn[e].line;
    stage_w.value.owner := txn[e].core;
    if dir[s][hit].owner = txn[e].core then
      stage_w.outcome := OUT_COMPLETE;
      stage_w.completion := true;
    else
      stage_w.outcome := OUT_SNOOP;
      stage_w.snoop := true;
      stage_w.snoop_flit.id := e;
      stage_w.snoop_flit.target := dir[s][hit].owner;
    end;
    return;
  end;

  -- miss: lowest invalid way, else a victim
  way := WAYS;
  for w: way_t do
    if way = WAYS & !dir[s][w].valid then
      way := w;
    end;
  end;
  if way = WAYS then
    for step := 0 to WAYS-1 do
      candidate := (pointer + step) % WAYS;
      if way = WAYS & !line_busy(dir[s][candidate].line)
         & !(c_valid & c_line = dir[s][candidate].line) then
        way := candidate;
      end;
    end;
    r := RECALL_ENTRIES;
    for q: recall_t do
      if r = RECALL_ENTRIES & !recall[q].open then
        r := q;
      end;
    end;
    if way = WAYS | r = RECALL_ENTRIES then
      stage_w.outcome := OUT_WAIT;
      stage_w.writes := false;
      return;
    end;

    -- recall entry written at the end of U
    recall[r].open := true;
    recall[r].line := dir[s][way].line;
    recall[r].tail := true;
    recall[r].target := dir[s][way].owner;
    recall[r].snoop_out := true;
    recall[r].response_due := false;
    pointer := (way + 1) % WAYS;
    stage_w.snoop := true;
    stage_w.snoop_flit.id := TXN_ENTRIES + r;
    stage_w.snoop_flit.target := dir[s][way].owner;
  end;
  stage_w.outcome := OUT_COMPLETE;
  stage_w.way := way;
  stage_w.value.valid := true;
  stage_w.value.line := txn[e].line;
  stage_w.value.owner := txn[e].core;
  stage_w.completion := true;
end;

-- one mesh_clk cycle
procedure cycle(response: 0..2*TXN_ENTRIES+RECALL_ENTRIES);
var
  ending: array [id_t] of boolean;
  any_end: boolean;
  to_send: 0..TXN_ENTRIES;
  deferred: 0..TXN_ENTRIES;
  completion_free: -3..QUEUE_DEPTH;
  snoop_free: -3..QUEUE_DEPTH;
  c_valid: boolean;
  c_line: line_t;
  new_entry: 0..TXN_ENTRIES;
  tail: 0..TXN_ENTRIES+RECALL_ENTRIES;
  issue: 0..TXN_ENTRIES;
  e: txn_t;
  s: set_t;
  write_set: set_t;
  w_entry: txn_t;
  waiting: 0..TXN_ENTRIES;
  waiting_woken: boolean;
begin
  for i: id_t do
    ending[i] := false;
  end;
  to_send := TXN_ENTRIES;
  waiting := TXN_ENTRIES;
  waiting_woken := false;
  c_line := 0;

  -- table events: at most one response or acknowledgement
  if response > 0 & response <= TXN_ENTRIES then
    to_send := response - 1;
  elsif response > TXN_ENTRIES & response <= 2*TXN_ENTRIES then
    e := response - TXN_ENTRIES - 1;
    ending[e] := true;
  elsif response > 2*TXN_ENTRIES then
    ending[TXN_ENTRIES + response - 2*TXN_ENTRIES - 1] := true;
  end;

  any_end := exists i: id_t do ending[i] end;

  -- deferred completion, ahead of issue
  completion_free := QUEUE_DEPTH - completion_queue.count - reservations();
  snoop_free := QUEUE_DEPTH - snoop_queue.count - reservations();
  deferred := TXN_ENTRIES;
  if completion_free > 0 then
    for i: txn_t do
      if deferred = TXN_ENTRIES & txn[i].state = SEND then
        deferred := i;
      end;
    end;
  end;
  if deferred != TXN_ENTRIES then
    completion_free := completion_free - 1;
  end;

  -- C: admission and line match
  c_valid := false;
  new_entry := TXN_ENTRIES;
  if head_valid then
    for i: txn_t do
      if new_entry = TXN_ENTRIES & !txn_open(i) then
        new_entry := i;
      end;
    end;
  end;
  if new_entry != TXN_ENTRIES then
    c_valid := true;
    c_line := head_line;
    tail := TXN_ENTRIES + RECALL_ENTRIES;
    for i: txn_t do
      if txn_open(i) & !ending[i] & txn[i].line = head_line & txn[i].tail then
        tail := i;
      end;
    end;
    for q: recall_t do
      if recall[q].open & !ending[TXN_ENTRIES + q] & recall[q].line = head_line & recall[q].tail then
        tail := TXN_ENTRIES + q;
      end;
    end;
  end;

  -- R: pick the lowest ready entry that meets the holds
  issue := TXN_ENTRIES;
  for i: txn_t do
    if issue = TXN_ENTRIES & txn[i].state = READY then
      s := set_of(txn[i].line);
      if !stage_w.valid
         & !(stage_l.valid & set_of(txn[stage_l.entry].line) = s)
         & !(stage_u.valid & set_of(txn[stage_u.entry].line) = s)
         & !(stage_w.valid & set_of(txn[stage_w.entry].line) = s)
         & snoop_free > 0 & completion_free > 0 then
        issue := i;
      end;
    end;
  end;
  -- order and lost-update checks at the read
  if issue != TXN_ENTRIES then
    assert !(stage_w.valid & stage_w.writes) "bank read and write in one cycle";
    for i: txn_t do
      if older[i][issue] then
        assert !(txn_open(i) & txn[i].line = txn[issue].line) "read ahead of an older request on the line";
      end;
    end;
  end;

  -- W: write the row and queue flits
  if stage_w.valid then
    w_entry := stage_w.entry;
    write_set := set_of(txn[w_entry].line);
    if stage_w.writes then
      assert !(stage_l.valid & set_of(txn[stage_l.entry].line) = write_set)
        & !(stage_u.valid & set_of(txn[stage_u.entry].line) = write_set)
        "write to a row already read by a younger operation";
      if stage_w.value.valid then
        dir[write_set][stage_w.way] := stage_w.value;
      else
        undefine dir[write_set][stage_w.way];
        dir[write_set][stage_w.way].valid := false;
      end;
    end;
    if stage_w.snoop then
      queue_snoop(stage_w.snoop_flit.id, stage_w.snoop_flit.target);
    end;
    if stage_w.completion then
      queue_completion(w_entry);
    end;
    switch stage_w.outcome
    case OUT_COMPLETE:
      txn[w_entry].state := ACK;
      txn[w_entry].ack_due := false;
    case OUT_SNOOP:
      txn[w_entry].state := SNOOP;
      txn[w_entry].target := stage_w.snoop_flit.target;
      txn[w_entry].snoop_out := true;
      txn[w_entry].response_due := false;
    case OUT_REPLAY:
      txn[w_entry].state := READY;
      txn[w_entry].replayed := true;
    case OUT_WAIT:
      waiting := w_entry;
      waiting_woken := stage_w.saw_end | any_end;
    end;
  end;

  -- deferred completion after the W flit
  if deferred != TXN_ENTRIES then
    queue_completion(deferred);
    txn[deferred].state := ACK;
    txn[deferred].ack_due := false;
  end;

  -- U: decide the pass, recall written at the end of the cycle
  if stage_u.valid then
    update(c_valid, c_line, any_end);
  else
    clear_write_stage();
  end;

  -- L and R advance
  stage_u := stage_l;
  if issue != TXN_ENTRIES then
    txn[issue].state := ISSUED;
    stage_l.valid := true;
    stage_l.entry := issue;
    stage_l.ce := false;
  else
    clear_stage(stage_l);
  end;

  -- responses and ends take effect
  if to_send != TXN_ENTRIES then
    txn[to_send].response_due := false;
    txn[to_send].state := SEND;
  end;
  for i: txn_t do
    if ending[i] then
      txn[i].state := FREE;
      wake(i);
      clear_txn(i);
    end;
  end;
  for q: recall_t do
    if ending[TXN_ENTRIES + q] then
      wake(TXN_ENTRIES + q);
      clear_recall(q);
    end;
  end;

  -- a wait pass leaving W misses the wake-ups of this cycle
  if waiting != TXN_ENTRIES then
    txn[waiting].state := waiting_woken ? READY : WAIT_ANY;
  end;

  -- new entry written
  if c_valid then
    alias t: txn[new_entry] do
      t.core := head_core;
      t.line := head_line;
      t.replayed := false;
      t.tail := true;
      if tail != TXN_ENTRIES + RECALL_ENTRIES then
        t.state := WAIT;
        t.ahead := tail;
        if tail < TXN_ENTRIES then
          txn[tail].tail := false;
        else
          recall[tail - TXN_ENTRIES].tail := false;
        end;
      else
        t.state := READY;
      end;
      for i: txn_t do
        older[i][new_entry] := txn_open(i) & i != new_entry & txn[i].line = head_line;
      end;
    end;
    head_valid := false;
    undefine head_core;
    undefine head_line;
  end;

  -- egress
  drain_snoops();
  drain_completions();
end;

-- environment, at most one of each per cycle

-- one request a core, and lines 1 to 3 have one requester each, to stay under five minutes
ruleset c: core_t; l: line_t do
  rule "RD_UNIQUE arrives"
    !quiet & !head_valid & !exists k: line_t do asked[k][c] end
    & !(c = 0 & l = 2) & !(c = 1 & (l = 1 | l = 3))
    & !holds[l][c]
  ==>
  begin
    head_valid := true;
    head_core := c;
    head_line := l;
    asked[l][c] := true;
  end;
end;

-- with requests stopped, a state where nothing moves but the table is not empty is reported as a deadlock
rule "requests stop"
  !quiet
==>
begin
  quiet := true;
end;

rule "requests resume"
  quiet & !head_valid & (forall e: txn_t do !txn_open(e) end) & (forall r: recall_t do !recall[r].open end)
==>
begin
  quiet := false;
end;

rule "snoop credit returned"
  snoop_queue.credits < CREDIT_MAX
==>
begin
  snoop_queue.credits := snoop_queue.credits + 1;
end;

rule "completion credit returned"
  completion_queue.credits < CREDIT_MAX
==>
begin
  completion_queue.credits := completion_queue.credits + 1;
end;

rule "correctable error in the row read"
  stage_l.valid & !stage_l.ce & !txn[stage_l.entry].replayed
==>
begin
  stage_l.ce := true;
end;

-- the response chosen is the head of the snoop-response queue in this cycle
ruleset response: 0..2*TXN_ENTRIES+RECALL_ENTRIES do
  rule "mesh_clk cycle"
    response = 0
    | (response <= TXN_ENTRIES & txn[(response - 1) % TXN_ENTRIES].state = SNOOP
       & txn[(response - 1) % TXN_ENTRIES].response_due)
    | (response > TXN_ENTRIES & response <= 2*TXN_ENTRIES
       & txn[(response - 1) % TXN_ENTRIES].state = ACK & txn[(response - 1) % TXN_ENTRIES].ack_due)
    | (response > 2*TXN_ENTRIES & recall[response - 2*TXN_ENTRIES - 1].open
       & recall[response - 2*TXN_ENTRIES - 1].response_due)
  ==>
  begin
    cycle(response);
  end;
end;

startstate "reset"
begin
  for s: set_t do
    for w: way_t do
      undefine dir[s][w];
      dir[s][w].valid := false;
    end;
  end;
  pointer := 0;
  for e: txn_t do
    clear_txn(e);
  end;
  for r: recall_t do
    clear_recall(r);
  end;
  head_valid := false;
  undefine head_core;
  undefine head_line;
  clear_stage(stage_l);
  clear_stage(stage_u);
  clear_write_stage();
  snoop_queue.count := 0;
  undefine snoop_queue.flit;
  snoop_queue.credits := 0;
  completion_queue.count := 0;
  undefine completion_queue.flit;
  completion_queue.credits := 0;
  for l: line_t do
    for c: core_t do
      holds[l][c] := false;
      asked[l][c] := false;
    end;
  end;
  quiet := false;
end;

-- properties

invariant "one line per set, in its own set"
  forall s: set_t do
    forall a: way_t do
      dir[s][a].valid ->
        (set_of(dir[s][a].line) = s
         & forall b: way_t do b = a | !dir[s][b].valid | dir[s][b].line != dir[s][a].line end)
    end
  end;

invariant "single owner"
  forall l: line_t do
    forall a: core_t do
      holds[l][a] -> forall b: core_t do b = a | !holds[l][b] end
    end
  end;

invariant "directory is a superset of the owners"
  forall l: line_t do
    forall c: core_t do
      holds[l][c] ->
        ((exists w: way_t do dir[set_of(l)][w].valid & dir[set_of(l)][w].line = l & dir[set_of(l)][w].owner = c end)
         | (exists e: txn_t do txn[e].state = SNOOP & txn[e].line = l & txn[e].target = c & txn[e].snoop_out end)
         | (exists r: recall_t do recall[r].open & recall[r].line = l & recall[r].target = c & recall[r].snoop_out end))
    end
  end;
