
const
  CORES: 3;
  LINES: 2;
  WAYS: 1;
  REQ_DEPTH: 2;
  SNP_DEPTH: 4;
  RSP_DEPTH: 6;
  CMP_DEPTH: 2;

type
  core_t: 0..CORES-1;
  line_t: 0..LINES-1;
  way_t: 0..WAYS-1;
  group_t: 0..1;
  queue_index_t: 0..CORES;
  queue_count_t: 0..CORES+1;

  data_t: enum { D_INVALID, D_EXCLUSIVE, D_SHARED };
  tags_t: enum { T_NONE, T_SHARED, T_OWNED };
  request_kind_t: enum { RD_SHARED, RD_UNIQUE, UPGRADE, TAG_RD_SHARED, TAG_RD_OWNED, TAG_RELEASE, EVICT };
  snoop_kind_t: enum { DOWN_DATA, INV_DATA, INV_TAG, INV_BOTH, DOWN_TAG };
  txn_state_t: enum { TXN_READY, TXN_WAIT_ANY, TXN_SNOOP, TXN_SEND, TXN_ACK };

  core_set_t: array [core_t] of boolean;

  entry_t: record
    data: data_t;
    line: line_t;
    owner: core_t;
    groups: array [group_t] of boolean;
    tags: tags_t;
    tag_owner: core_t;
  end;

  request_msg_t: record
    kind: request_kind_t;
    line: line_t;
  end;

  snoop_msg_t: record
    kind: snoop_kind_t;
    line: line_t;
    recall: boolean;
  end;

  response_msg_t: record
    ack: boolean;
    line: line_t;
    recall: boolean;
  end;

  completion_msg_t: record
    kind: request_kind_t;
    line: line_t;
    data: data_t;
    tags: tags_t;
    failed: boolean;
    ack: boolean;
  end;

  waiter_t: record
    core: core_t;
    kind: request_kind_t;
  end;

  line_control_t: record
    count: queue_count_t;
    queue: array [queue_index_t] of waiter_t;
    state: txn_state_t;
    targets: core_set_t;
    grant_data: data_t;
    grant_tags: tags_t;
    grant_error: boolean;
    recall_open: boolean;
    recall_targets: core_set_t;
  end;

  cache_line_t: record
    data: data_t;
    tags: tags_t;
    pending: boolean;
    kind: request_kind_t;
  end;

var
  dir: array [way_t] of entry_t;
  pointer: way_t;
  ctl: array [line_t] of line_control_t;
  cache: array [core_t] of array [line_t] of cache_line_t;

  req_chan: array [core_t] of record
    count: 0..REQ_DEPTH;
    msg: array [0..REQ_DEPTH-1] of request_msg_t;
  end;
  snp_chan: array [core_t] of record
    count: 0..SNP_DEPTH;
    msg: array [0..SNP_DEPTH-1] of snoop_msg_t;
  end;
  rsp_chan: array [core_t] of record
    count: 0..RSP_DEPTH;
    msg: array [0..RSP_DEPTH-1] of response_msg_t;
  end;
  cmp_chan: array [core_t] of record
    count: 0..CMP_DEPTH;
    msg: array [0..CMP_DEPTH-1] of completion_msg_t;
  end;
  quiet: boolean;

-- channel helpers

procedure send_request(c: core_t; kind: request_kind_t; l: line_t);
begin
  assert req_chan[c].count < REQ_DEPTH "request channel overflow";
  req_chan[c].msg[req_chan[c].count].kind := kind;
  req_chan[c].msg[req_chan[c].count].line := l;
  req_chan[c].count := req_chan[c].count + 1;
end;

procedure pop_request(c: core_t);
begin
  for i := 0 to REQ_DEPTH-2 do
    req_chan[c].msg[i] := req_chan[c].msg[i+1];
  end;
  undefine req_chan[c].msg[REQ_DEPTH-1];
  req_chan[c].count := req_chan[c].count - 1;
end;

procedure respond(c: core_t; ack: boolean; l: line_t; recall: boolean);
begin
  assert rsp_chan[c].count < RSP_DEPTH "response channel overflow";
  rsp_chan[c].msg[rsp_chan[c].count].ack := ack;
  rsp_chan[c].msg[rsp_chan[c].count].line := l;
  rsp_chan[c].msg[rsp_chan[c].count].recall := recall;
  rsp_chan[c].count := rsp_chan[c].count + 1;
end;

procedure pop_response(c: core_t);
begin
  for i := 0 to RSP_DEPTH-2 do
    rsp_chan[c].msg[i] := rsp_chan[c].msg[i+1];
  end;
  undefine rsp_chan[c].msg[RSP_DEPTH-1];
  rsp_chan[c].count := rsp_chan[c].count - 1;
end;

procedure send_snoop(c: core_t; kind: snoop_kind_t; l: line_t; recall: boolean);
begin
  assert snp_chan[c].count < SNP_DEPTH "snoop channel overflow";
  snp_chan[c].msg[snp_chan[c].count].kind := kind;
  snp_chan[c].msg[snp_chan[c].count].line := l;
  snp_chan[c].msg[snp_chan[c].count].recall := recall;
  snp_chan[c].count := snp_chan[c].count + 1;
end;

procedure pop_snoop(c: core_t);
begin
  for i := 0 to SNP_DEPTH-2 do
    snp_chan[c].msg[i] := snp_chan[c].msg[i+1];
  end;
  undefine snp_chan[c].msg[SNP_DEPTH-1];
  snp_chan[c].count := snp_chan[c].count - 1;
end;

procedure pop_completion(c: core_t);
begin
  for i := 0 to CMP_DEPTH-2 do
    cmp_chan[c].msg[i] := cmp_chan[c].msg[i+1];
  end;
  undefine cmp_chan[c].msg[CMP_DEPTH-1];
  cmp_chan[c].count := cmp_chan[c].count - 1;
end;

-- directory helpers

-- cores 0 and 1 share group 0, core 2 is alone in group 1
function group_of(c: core_t): group_t;
begin
  return c / 2;
end;

function is_holder(e: entry_t; c: core_t): boolean;
begin
  if e.data = D_EXCLUSIVE then
    return e.owner = c;
  elsif e.data = D_SHARED then
    return e.groups[group_of(c)];
  else
    return false;
  end;
end;

function line_open(l: line_t): boolean;
begin
  return ctl[l].count > 0 | ctl[l].recall_open;
end;

function find_way(l: line_t): 0..WAYS;
begin
  for w: way_t do
    if dir[w].data != D_INVALID & dir[w].line = l then
      return w;
    end;
  end;
  return WAYS;
end;

procedure clear_entry(w: way_t);
begin
  dir[w].data := D_INVALID;
  undefine dir[w].line;
  undefine dir[w].owner;
  undefine dir[w].groups;
  dir[w].tags := T_NONE;
  undefine dir[w].tag_owner;
end;

procedure make_exclusive(w: way_t; l: line_t; c: core_t);
begin
  dir[w].data := D_EXCLUSIVE;
  dir[w].line := l;
  dir[w].owner := c;
  undefine dir[w].groups;
  dir[w].tags := T_NONE;
  undefine dir[w].tag_owner;
end;

procedure clear_tags(w: way_t);
begin
  dir[w].tags := T_NONE;
  undefine dir[w].tag_owner;
end;

-- transaction end and wake-up

procedure wake_waiters();
begin
  for l: line_t do
    if ctl[l].count > 0 & ctl[l].state = TXN_WAIT_ANY then
      ctl[l].state := TXN_READY;
    end;
  end;
end;

procedure end_request(l: line_t);
begin
  for i := 0 to CORES-1 do
    ctl[l].queue[i] := ctl[l].queue[i+1];
  end;
  undefine ctl[l].queue[CORES];
  ctl[l].count := ctl[l].count - 1;
  if ctl[l].count > 0 then
    ctl[l].state := TXN_READY;
  else
    undefine ctl[l].state;
  end;
  undefine ctl[l].grant_data;
  undefine ctl[l].grant_tags;
  undefine ctl[l].grant_error;
  wake_waiters();
end;

procedure end_recall(l: line_t);
begin
  ctl[l].recall_open := false;
  wake_waiters();
end;

procedure send_completion(l: line_t);
var c: core_t; grants: boolean;
begin
  c := ctl[l].queue[0].core;
  grants := !ctl[l].grant_error & (ctl[l].grant_data != D_INVALID | ctl[l].grant_tags != T_NONE);
  assert cmp_chan[c].count < CMP_DEPTH "completion channel overflow";
  alias m: cmp_chan[c].msg[cmp_chan[c].count] do
    m.kind := ctl[l].queue[0].kind;
    m.line := l;
    m.data := ctl[l].grant_data;
    m.tags := ctl[l].grant_tags;
    m.failed := ctl[l].grant_error;
    m.ack := grants;
  end;
  cmp_chan[c].count := cmp_chan[c].count + 1;
  if grants then
    ctl[l].state := TXN_ACK;
  else
    end_request(l);
  end;
end;

-- victim way, or WAYS when every way is busy
function choose_victim(): 0..WAYS;
var best: 0..WAYS; w: way_t;
begin
  best := WAYS;
  for step := 0 to WAYS-1 do
    w := (pointer + step) % WAYS;
    if !line_open(dir[w].line) then
      if best = WAYS then
        best := w;
      elsif dir[w].data = D_EXCLUSIVE & dir[best].data = D_SHARED then
        best := w;
      end;
    end;
  end;
  return best;
end;

procedure start_recall(w: way_t);
var v: line_t;
begin
  v := dir[w].line;
  assert !ctl[v].recall_open "recall of a line already recalled";
  ctl[v].recall_open := true;
  for c: core_t do
    ctl[v].recall_targets[c] := is_holder(dir[w], c);
    if ctl[v].recall_targets[c] then
      send_snoop(c, INV_BOTH, v, true);
    end;
  end;
  clear_entry(w);
end;

-- one lookup pass of the head request of line l
procedure lookup(l: line_t);
var
  r: core_t;
  kind: request_kind_t;
  w: 0..WAYS;
  hit: boolean;
  holder: boolean;
  own_tags: tags_t;
  d_r: data_t;
  snoop: boolean;
  snoop_kind: snoop_kind_t;
  any_target: boolean;
begin
  r := ctl[l].queue[0].core;
  kind := ctl[l].queue[0].kind;
  w := find_way(l);
  hit := w != WAYS;
  holder := hit & is_holder(dir[w], r);

  -- a data request never changes the requester's own tags
  own_tags := T_NONE;
  if holder & dir[w].tags = T_OWNED & dir[w].tag_owner = r then
    own_tags := T_OWNED;
  elsif holder & dir[w].tags = T_SHARED then
    own_tags := T_SHARED;
  end;
  snoop := false;
  ctl[l].grant_error := false;
  ctl[l].grant_data := D_INVALID;
  ctl[l].grant_tags := T_NONE;
  for c: core_t do
    ctl[l].targets[c] := false;
  end;

  -- earlier transactions on the line have collected every response
  for c: core_t do
    assert !ctl[l].recall_targets[c] "lookup while a recall of the line is open";
    for i := 0 to RSP_DEPTH-1 do
      if i < rsp_chan[c].count then
        assert rsp_chan[c].msg[i].line != l | rsp_chan[c].msg[i].recall
          "lookup before an earlier response or acknowledgement of the line";
      end;
    end;
  end;

  -- allocating miss
  if !hit & (kind = RD_SHARED | kind = RD_UNIQUE | kind = UPGRADE) then
    for v: way_t do
      if w = WAYS & dir[v].data = D_INVALID then
        w := v;
      end;
    end;
    if w = WAYS then
      w := choose_victim();
      if w = WAYS then
        ctl[l].state := TXN_WAIT_ANY;
        undefine ctl[l].grant_data;
        undefine ctl[l].grant_tags;
        undefine ctl[l].grant_error;
        return;
      end;
      start_recall(w);
      pointer := (w + 1) % WAYS;
    end;
    make_exclusive(w, l, r);
    ctl[l].grant_data := D_EXCLUSIVE;

  elsif kind = RD_SHARED then
    if dir[w].data = D_EXCLUSIVE & dir[w].owner = r then
      ctl[l].grant_data := D_EXCLUSIVE;
      ctl[l].grant_tags := own_tags;
    elsif dir[w].data = D_EXCLUSIVE then
      snoop := true;
      snoop_kind := DOWN_DATA;
      ctl[l].targets[dir[w].owner] := true;
      dir[w].groups[0] := false;
      dir[w].groups[1] := false;
      dir[w].groups[group_of(dir[w].owner)] := true;
      dir[w].groups[group_of(r)] := true;
      undefine dir[w].owner;
      dir[w].data := D_SHARED;
      ctl[l].grant_data := D_SHARED;
    else
      dir[w].groups[group_of(r)] := true;
      ctl[l].grant_data := D_SHARED;
      ctl[l].grant_tags := own_tags;
    end;

  elsif kind = RD_UNIQUE | kind = UPGRADE then
    if dir[w].data = D_EXCLUSIVE & dir[w].owner = r then
      ctl[l].grant_data := D_EXCLUSIVE;
      ctl[l].grant_tags := own_tags;
    else
      snoop := true;
      snoop_kind := (dir[w].tags = T_NONE) ? INV_DATA : INV_BOTH;
      for c: core_t do
        ctl[l].targets[c] := is_holder(dir[w], c) & c != r;
      end;
      make_exclusive(w, l, r);
      if own_tags = T_OWNED then
        dir[w].tags := T_OWNED;
        dir[w].tag_owner := r;
      elsif own_tags = T_SHARED then
        dir[w].tags := T_SHARED;
      end;
      ctl[l].grant_data := D_EXCLUSIVE;
      ctl[l].grant_tags := own_tags;
    end;

  elsif kind = TAG_RD_SHARED | kind = TAG_RD_OWNED then
    if !holder then
      ctl[l].grant_error := true;
    else
      d_r := dir[w].data;
      ctl[l].grant_data := d_r;
      if kind = TAG_RD_SHARED then
        if dir[w].tags = T_OWNED & dir[w].tag_owner = r then
          ctl[l].grant_tags := T_OWNED;
        elsif dir[w].tags = T_OWNED then
          snoop := true;
          snoop_kind := DOWN_TAG;
          ctl[l].targets[dir[w].tag_owner] := true;
          dir[w].tags := T_SHARED;
          undefine dir[w].tag_owner;
          ctl[l].grant_tags := T_SHARED;
        else
          dir[w].tags := T_SHARED;
          ctl[l].grant_tags := T_SHARED;
        end;
      else
        if dir[w].tags = T_SHARED then
          snoop_kind := INV_TAG;
          for c: core_t do
            ctl[l].targets[c] := is_holder(dir[w], c) & c != r;
          end;
          -- an exclusive entry with shared tags has no holder but the requester
          snoop := dir[w].data = D_SHARED;
        elsif dir[w].tags = T_OWNED & dir[w].tag_owner != r then
          snoop := true;
          snoop_kind := INV_TAG;
          ctl[l].targets[dir[w].tag_owner] := true;
        end;
        dir[w].tags := T_OWNED;
        dir[w].tag_owner := r;
        ctl[l].grant_tags := T_OWNED;
      end;
    end;

  elsif kind = TAG_RELEASE then
    if hit & dir[w].tags = T_OWNED & dir[w].tag_owner = r then
      clear_tags(w);
    end;

  else
    if hit & dir[w].data = D_EXCLUSIVE & dir[w].owner = r then
      clear_entry(w);
    elsif hit & dir[w].data = D_SHARED & dir[w].tags = T_OWNED & dir[w].tag_owner = r then
      clear_tags(w);
    end;
  end;

  -- snoop now, complete after the last response
  if snoop then
    any_target := false;
    for c: core_t do
      if ctl[l].targets[c] then
        any_target := true;
        send_snoop(c, snoop_kind, l, false);
      end;
    end;
    assert any_target "snoop pass with no target";
    ctl[l].state := TXN_SNOOP;
  else
    send_completion(l);
  end;
end;

-- cache side

function may_request(c: core_t; l: line_t; kind: request_kind_t): boolean;
begin
  if exists k: line_t do cache[c][k].pending end then
    return false;
  end;
  -- line 1 only forces recalls, and core 1 makes no tag requests, to keep the run short
  if l = 1 & (c != 2 | (kind != RD_UNIQUE & kind != EVICT)) then
    return false;
  end;
  if c = 1 & (kind = TAG_RD_SHARED | kind = TAG_RD_OWNED | kind = TAG_RELEASE) then
    return false;
  end;

  alias s: cache[c][l] do
    switch kind
    case RD_SHARED, RD_UNIQUE:
      return s.data = D_INVALID;
    case UPGRADE:
      return s.data = D_SHARED;
    case TAG_RD_SHARED:
      return s.data != D_INVALID & s.tags = T_NONE;
    case TAG_RD_OWNED:
      return s.data != D_INVALID & s.tags != T_OWNED;
    case TAG_RELEASE:
      return s.tags = T_OWNED;
    case EVICT:
      return s.data != D_INVALID;
    end;
  end;
end;

ruleset c: core_t; l: line_t; kind: request_kind_t do
  rule "cache sends request"
    !quiet & may_request(c, l, kind)
  ==>
  begin
    cache[c][l].pending := true;
    cache[c][l].kind := kind;
    if kind = EVICT then
      cache[c][l].data := D_INVALID;
      cache[c][l].tags := T_NONE;
    elsif kind = TAG_RELEASE then
      cache[c][l].tags := T_NONE;
    end;
    send_request(c, kind, l);
  end;
end;

-- with requests stopped, a state where nothing moves but a transaction is open is reported as a deadlock
rule "requests stop"
  !quiet
==>
begin
  quiet := true;
end;

rule "requests resume"
  quiet
  & forall c: core_t do
      req_chan[c].count = 0 & snp_chan[c].count = 0 & rsp_chan[c].count = 0 & cmp_chan[c].count = 0
    end
  & forall l: line_t do ctl[l].count = 0 & !ctl[l].recall_open end
==>
begin
  quiet := false;
end;

ruleset c: core_t do
  rule "cache takes snoop"
    snp_chan[c].count > 0
  ==>
  var m: snoop_msg_t;
  begin
    m := snp_chan[c].msg[0];
    pop_snoop(c);
    alias s: cache[c][m.line] do
      switch m.kind
      case DOWN_DATA:
        assert s.data = D_EXCLUSIVE | (s.pending & s.kind = EVICT) "unexpected DOWN_DATA";
        if s.data = D_EXCLUSIVE then
          s.data := D_SHARED;
        end;
      case INV_DATA:
        assert s.tags = T_NONE "INV_DATA to a cache holding tags";
        s.data := D_INVALID;
      case INV_BOTH:
        s.data := D_INVALID;
        s.tags := T_NONE;
      case INV_TAG:
        s.tags := T_NONE;
      case DOWN_TAG:
        assert s.tags = T_OWNED | (s.pending & (s.kind = TAG_RELEASE | s.kind = EVICT)) "unexpected DOWN_TAG";
        if s.tags = T_OWNED then
          s.tags := T_SHARED;
        end;
      end;
    end;
    respond(c, false, m.line, m.recall);
  end;

  rule "cache takes completion"
    cmp_chan[c].count > 0
  ==>
  var m: completion_msg_t;
  begin
    m := cmp_chan[c].msg[0];
    pop_completion(c);
    alias s: cache[c][m.line] do
      assert s.pending & s.kind = m.kind "unexpected completion";
      if !m.failed & m.kind != EVICT & m.kind != TAG_RELEASE then
        assert m.data != D_EXCLUSIVE | m.kind = RD_SHARED | m.kind = RD_UNIQUE | m.kind = UPGRADE
          | s.data = D_EXCLUSIVE "tag completion grants exclusive data not held";
        s.data := m.data;
        s.tags := m.tags;
      end;
      s.pending := false;
      undefine s.kind;
      if m.ack then
        respond(c, true, m.line, false);
      end;
    end;
  end;
end;

-- slice side

ruleset c: core_t do
  rule "slice accepts request"
    req_chan[c].count > 0
  ==>
  var m: request_msg_t;
  begin
    m := req_chan[c].msg[0];
    pop_request(c);
    alias q: ctl[m.line] do
      assert q.count <= CORES "line queue overflow";
      q.queue[q.count].core := c;
      q.queue[q.count].kind := m.kind;
      if q.count = 0 then
        q.state := TXN_READY;
      end;
      q.count := q.count + 1;
    end;
  end;
end;

ruleset l: line_t do
  rule "slice looks up"
    ctl[l].count > 0 & ctl[l].state = TXN_READY & !ctl[l].recall_open
  ==>
  begin
    lookup(l);
  end;

  rule "slice sends deferred completion"
    ctl[l].count > 0 & ctl[l].state = TXN_SEND
  ==>
  begin
    send_completion(l);
  end;
end;

ruleset c: core_t do
  rule "slice takes response"
    rsp_chan[c].count > 0
  ==>
  var m: response_msg_t;
  begin
    m := rsp_chan[c].msg[0];
    pop_response(c);
    alias q: ctl[m.line] do
      if m.ack then
        assert q.count > 0 & q.state = TXN_ACK & q.queue[0].core = c "unexpected acknowledgement";
        end_request(m.line);
      elsif m.recall then
        assert q.recall_open & q.recall_targets[c] "unexpected recall response";
        q.recall_targets[c] := false;
        if forall t: core_t do !q.recall_targets[t] end then
          end_recall(m.line);
        end;
      else
        assert q.count > 0 & q.state = TXN_SNOOP & q.targets[c] "unexpected snoop response";
        q.targets[c] := false;
        if forall t: core_t do !q.targets[t] end then
          q.state := TXN_SEND;
        end;
      end;
    end;
  end;
end;

startstate "reset"
begin
  for w: way_t do
    clear_entry(w);
  end;
  pointer := 0;
  for l: line_t do
    ctl[l].count := 0;
    undefine ctl[l].queue;
    undefine ctl[l].state;
    for c: core_t do
      ctl[l].targets[c] := false;
      ctl[l].recall_targets[c] := false;
    end;
    undefine ctl[l].grant_data;
    undefine ctl[l].grant_tags;
    undefine ctl[l].grant_error;
    ctl[l].recall_open := false;
  end;
  for c: core_t do
    for l: line_t do
      cache[c][l].data := D_INVALID;
      cache[c][l].tags := T_NONE;
      cache[c][l].pending := false;
      undefine cache[c][l].kind;
    end;
    req_chan[c].count := 0;
    undefine req_chan[c].msg;
    snp_chan[c].count := 0;
    undefine snp_chan[c].msg;
    rsp_chan[c].count := 0;
    undefine rsp_chan[c].msg;
    cmp_chan[c].count := 0;
    undefine cmp_chan[c].msg;
  end;
  quiet := false;
end;

-- properties

-- the requester of an open transaction keeps its old state until its completion arrives
function snooped(l: line_t; c: core_t): boolean;
begin
  return ctl[l].targets[c] | ctl[l].recall_targets[c];
end;

function entry_holds(l: line_t; c: core_t): boolean;
var w: 0..WAYS;
begin
  w := find_way(l);
  return w != WAYS & is_holder(dir[w], c);
end;

invariant "single writer"
  forall l: line_t do
    forall a: core_t do
      cache[a][l].data = D_EXCLUSIVE ->
        forall b: core_t do b = a | cache[b][l].data = D_INVALID end
    end
  end;

invariant "one tag owner, holding data, no tag sharer"
  forall l: line_t do
    forall a: core_t do
      (cache[a][l].tags != T_NONE -> cache[a][l].data != D_INVALID)
      & (cache[a][l].tags = T_OWNED ->
          forall b: core_t do b = a | cache[b][l].tags = T_NONE end)
    end
  end;

invariant "directory tag owner is a holder"
  forall w: way_t do
    dir[w].tags = T_OWNED -> is_holder(dir[w], dir[w].tag_owner)
  end;

invariant "filter is a superset of the holders"
  forall l: line_t do
    forall c: core_t do
      cache[c][l].data != D_INVALID -> (entry_holds(l, c) | snooped(l, c))
    end
  end;

invariant "tag holders are covered"
  forall l: line_t do
    forall c: core_t do
      cache[c][l].tags != T_NONE ->
        (snooped(l, c)
         | (find_way(l) != WAYS & dir[find_way(l)].tags != T_NONE & entry_holds(l, c)))
    end
  end;

invariant "tag owner is known"
  forall l: line_t do
    forall c: core_t do
      cache[c][l].tags = T_OWNED ->
        (snooped(l, c)
         | (find_way(l) != WAYS & dir[find_way(l)].tags = T_OWNED & dir[find_way(l)].tag_owner = c))
    end
  end;
