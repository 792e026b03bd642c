const
  CONNS: 2;
  LANES: 2;
  SEGMENTS: 3;          -- non-retransmitted segments sent on each connection
  RETRANSMITS: 1;
  COMMITS: 1;           -- key commit attempts, accepted or refused

  -- Reverted rules, each set true only to reproduce its counterexample
  PLAN_TABLE: false;
  BUSY_FROM_TABLE: false;
  DISPATCH_DURING_KINV: false;

type
  conn_t: scalarset(CONNS);
  lane_t: scalarset(LANES);
  depth_t: 0..2;
  position_t: 0..1;
  msg_t: 0..SEGMENTS;
  seg_t: 0..SEGMENTS-1;
  count_t: 0..SEGMENTS;
  version_t: 0..COMMITS;
  kind_t: enum { SINGLE, FIRST, MIDDLE, LAST };
  phase_t: enum { KEY, STATE, WAIT, WORK, SAVE, TAG };

  job_t: record
    conn: conn_t;
    kind: kind_t;
    retx: boolean;
    msg: msg_t;             -- message number on its connection
    seg: seg_t;             -- segment number inside the message
    key: version_t;         -- key version when the descriptor was accepted
    phase: phase_t;
  end;

  holder_t: record
    valid: boolean;
    job: job_t;
  end;

  lane_state_t: record
    count: depth_t;
    queue: array [position_t] of job_t;   -- 0 running, 1 next
    request: boolean;                     -- state request outstanding
    request_conn: conn_t;
  end;

  -- Scoreboard entry. PLAN_TABLE uses owner, waiter, waiter_lane and handover only.
  entry_t: record
    owner: boolean;
    owner_lane: lane_t;
    taken: boolean;
    waiter: boolean;
    waiter_lane: lane_t;
    handover: boolean;
  end;

  saved_t: record
    valid: boolean;
    msg: msg_t;
    seg: seg_t;
  end;

  cache_t: record
    valid: boolean;
    version: version_t;
  end;

var
  -- HOST
  sent: array [conn_t] of count_t;
  in_message: array [conn_t] of boolean;
  next_msg: array [conn_t] of msg_t;
  next_seg: array [conn_t] of seg_t;
  retransmits: 0..RETRANSMITS;
  commits: 0..COMMITS;

  -- DESCRIPTOR PORT AND DISPATCHER
  accepted: holder_t;
  table: array [conn_t] of entry_t;

  -- KEY STORE
  key_version: array [conn_t] of version_t;
  key_lock: array [conn_t] of boolean;
  invalidate: array [lane_t] of array [conn_t] of boolean;

  -- CONNECTION STATE AND LANES
  state: array [conn_t] of saved_t;
  lanes: array [lane_t] of lane_state_t;
  cache: array [lane_t] of array [conn_t] of cache_t;

  -- REFERENCE
  expect_msg: array [conn_t] of msg_t;
  expect_seg: array [conn_t] of seg_t;

-- HELPERS

function is_release_kind(k: kind_t): boolean;
begin
  return k = SINGLE | k = LAST;
end;

function in_flight(c: conn_t): boolean;
begin
  if accepted.valid & accepted.job.conn = c then
    return true;
  end;
  for l: lane_t do
    for i: position_t do
      if i < lanes[l].count & lanes[l].queue[i].conn = c then
        return true;
      end;
    end;
  end;
  return false;
end;

function busy(c: conn_t): boolean;
begin
  if BUSY_FROM_TABLE then
    return table[c].owner | table[c].waiter;
  end;
  return in_flight(c);
end;

function holds_state(p: phase_t): boolean;
begin
  return p = WORK | p = SAVE | p = TAG;
end;

function lane_loaded(l: lane_t): boolean;
begin
  return holds_state(lanes[l].queue[0].phase);
end;

-- The next job may fetch its key and state once the running job holds both.
function may_prepare(l: lane_t; i: position_t): boolean;
begin
  if i >= lanes[l].count then
    return false;
  end;
  if i = 0 then
    return true;
  end;
  return lane_loaded(l) & !lanes[l].request;
end;

-- Answer to a state request from lane l, or hold it.
function answerable(l: lane_t): boolean;
var c: conn_t;
begin
  c := lanes[l].request_conn;
  if PLAN_TABLE then
    return table[c].owner & !(table[c].waiter & table[c].waiter_lane = l);
  end;
  return table[c].owner & table[c].owner_lane = l & !table[c].taken;
end;

function held(l: lane_t): boolean;
var c: conn_t;
begin
  c := lanes[l].request_conn;
  return table[c].waiter & table[c].waiter_lane = l;
end;

procedure clear_entry(c: conn_t);
begin
  table[c].owner := false;
  undefine table[c].owner_lane;
  undefine table[c].taken;
  table[c].waiter := false;
  undefine table[c].waiter_lane;
  table[c].handover := false;
end;

procedure pop(l: lane_t);
begin
  lanes[l].queue[0] := lanes[l].queue[1];
  undefine lanes[l].queue[1];
  lanes[l].count := lanes[l].count - 1;
end;

-- START

startstate begin
  for c: conn_t do
    sent[c] := 0;
    in_message[c] := false;
    next_msg[c] := 0;
    next_seg[c] := 0;
    clear_entry(c);
    key_version[c] := 0;
    key_lock[c] := false;
    state[c].valid := false;
    undefine state[c].msg;
    undefine state[c].seg;
    expect_msg[c] := 0;
    expect_seg[c] := 0;
  end;
  retransmits := 0;
  commits := 0;
  accepted.valid := false;
  undefine accepted.job;
  for l: lane_t do
    lanes[l].count := 0;
    undefine lanes[l].queue;
    lanes[l].request := false;
    undefine lanes[l].request_conn;
    for c: conn_t do
      invalidate[l][c] := false;
      cache[l][c].valid := false;
      undefine cache[l][c].version;
    end;
  end;
end;

-- HOST

ruleset c: conn_t; k: kind_t do
  rule "host offers a segment"
    !accepted.valid & (DISPATCH_DURING_KINV | !key_lock[c]) & sent[c] < SEGMENTS
    & (in_message[c] -> (k = MIDDLE | k = LAST))
    & (!in_message[c] -> (k = SINGLE | k = FIRST))
    & ((k = FIRST | k = MIDDLE) -> sent[c] + 2 <= SEGMENTS)
  ==>
  begin
    accepted.valid := true;
    accepted.job.conn := c;
    accepted.job.kind := k;
    accepted.job.retx := false;
    accepted.job.msg := next_msg[c];
    accepted.job.seg := next_seg[c];
    accepted.job.key := key_version[c];
    sent[c] := sent[c] + 1;

    if is_release_kind(k) then
      next_msg[c] := next_msg[c] + 1;
      next_seg[c] := 0;
      in_message[c] := false;
    else
      next_seg[c] := next_seg[c] + 1;
      in_message[c] := true;
    end;
  end;
end;

ruleset c: conn_t do
  rule "host offers a retransmission"
    !accepted.valid & (DISPATCH_DURING_KINV | !key_lock[c])
    & retransmits < RETRANSMITS & sent[c] > 0
  ==>
  begin
    accepted.valid := true;
    accepted.job.conn := c;
    accepted.job.retx := true;
    accepted.job.key := key_version[c];
    retransmits := retransmits + 1;
  end;
end;

ruleset c: conn_t do
  rule "host commits a key"
    commits < COMMITS
  ==>
  begin
    commits := commits + 1;
    if !busy(c) then
      assert !in_flight(c) "key commit accepted while a segment of the connection is in flight";
      key_version[c] := key_version[c] + 1;
      key_lock[c] := true;
      for l: lane_t do
        invalidate[l][c] := true;
      end;
    end;
  end;
end;

-- DISPATCHER

ruleset l: lane_t do
  rule "dispatch to lane"
    accepted.valid & lanes[l].count < 2
    & (accepted.job.retx
       | !table[accepted.job.conn].owner
       | !(table[accepted.job.conn].waiter | table[accepted.job.conn].handover))
  ==>
  var c: conn_t;
  begin
    c := accepted.job.conn;
    if !accepted.job.retx then
      if !table[c].owner then
        table[c].owner := true;
        if !PLAN_TABLE then
          table[c].owner_lane := l;
          table[c].taken := false;
        end;
      else
        table[c].waiter := true;
        table[c].waiter_lane := l;
      end;
    end;

    lanes[l].queue[lanes[l].count] := accepted.job;
    lanes[l].queue[lanes[l].count].phase := KEY;
    lanes[l].count := lanes[l].count + 1;
    accepted.valid := false;
    undefine accepted.job;
  end;
end;

-- LANES

ruleset l: lane_t; i: position_t do
  rule "lane looks up the key"
    may_prepare(l, i) & lanes[l].queue[i].phase = KEY
  ==>
  var c: conn_t;
  begin
    c := lanes[l].queue[i].conn;
    if !cache[l][c].valid then
      cache[l][c].valid := true;
      cache[l][c].version := key_version[c];
    end;
    assert cache[l][c].version = lanes[l].queue[i].key "segment encrypted under a stale key";

    if lanes[l].queue[i].retx then
      lanes[l].queue[i].phase := WORK;
    else
      lanes[l].queue[i].phase := STATE;
    end;
  end;
end;

ruleset l: lane_t; i: position_t do
  rule "lane requests the state"
    may_prepare(l, i) & lanes[l].queue[i].phase = STATE & !lanes[l].request
  ==>
  begin
    lanes[l].request := true;
    lanes[l].request_conn := lanes[l].queue[i].conn;
    lanes[l].queue[i].phase := WAIT;
  end;
end;

ruleset l: lane_t do
  rule "lane finishes the segment"
    lanes[l].count > 0 & lanes[l].queue[0].phase = WORK
  ==>
  begin
    if lanes[l].queue[0].retx then
      pop(l);
    elsif is_release_kind(lanes[l].queue[0].kind) then
      lanes[l].queue[0].phase := TAG;
    else
      lanes[l].queue[0].phase := SAVE;
    end;
  end;
end;

ruleset l: lane_t; c: conn_t do
  rule "lane takes an invalidate"
    invalidate[l][c]
  ==>
  begin
    invalidate[l][c] := false;
    cache[l][c].valid := false;
    undefine cache[l][c].version;
  end;
end;

-- STATE UNIT

ruleset l: lane_t do
  rule "state unit answers a request"
    lanes[l].request & answerable(l)
  ==>
  var c: conn_t;
  var i: position_t;
  begin
    c := lanes[l].request_conn;
    if lanes[l].queue[0].phase = WAIT then
      i := 0;
    else
      i := 1;
    end;
    assert lanes[l].queue[i].phase = WAIT & lanes[l].queue[i].conn = c "state answer with no waiting job";

    assert lanes[l].queue[i].msg = expect_msg[c] & lanes[l].queue[i].seg = expect_seg[c]
      "state taken out of descriptor order";
    if lanes[l].queue[i].kind = MIDDLE | lanes[l].queue[i].kind = LAST then
      assert state[c].valid & state[c].msg = lanes[l].queue[i].msg
             & state[c].seg + 1 = lanes[l].queue[i].seg
        "loaded state is not the one its predecessor saved";
    end;

    if PLAN_TABLE then
      table[c].handover := false;
    else
      table[c].taken := true;
    end;
    lanes[l].queue[i].phase := WORK;
    lanes[l].request := false;
    undefine lanes[l].request_conn;
  end;
end;

ruleset l: lane_t do
  rule "state request that no table entry expects"
    lanes[l].request & !answerable(l) & !held(l)
  ==>
  begin
    error "state request from a lane that neither owns nor waits for the connection";
  end;
end;

ruleset l: lane_t do
  rule "top accepts a save or a tag"
    lanes[l].count > 0
    & (lanes[l].queue[0].phase = SAVE | lanes[l].queue[0].phase = TAG)
  ==>
  var c: conn_t;
  begin
    c := lanes[l].queue[0].conn;
    if PLAN_TABLE then
      assert table[c].owner "release of a connection with no owner";
    else
      assert table[c].owner & table[c].owner_lane = l & table[c].taken
        "release from a lane that does not own the connection";
    end;

    if lanes[l].queue[0].phase = SAVE then
      state[c].valid := true;
      state[c].msg := lanes[l].queue[0].msg;
      state[c].seg := lanes[l].queue[0].seg;
      expect_seg[c] := lanes[l].queue[0].seg + 1;
    else
      expect_msg[c] := lanes[l].queue[0].msg + 1;
      expect_seg[c] := 0;
    end;

    if table[c].waiter then
      if PLAN_TABLE then
        table[c].handover := true;
      else
        table[c].owner_lane := table[c].waiter_lane;
        table[c].taken := false;
      end;
      table[c].waiter := false;
      undefine table[c].waiter_lane;
    else
      clear_entry(c);
    end;
    pop(l);
  end;
end;

-- KEY STORE

ruleset c: conn_t do
  rule "invalidates done, key commit answered"
    key_lock[c] & forall l: lane_t do !invalidate[l][c] end
  ==>
  begin
    key_lock[c] := false;
  end;
end;

rule "all traffic finished"
  !accepted.valid
  & forall c: conn_t do sent[c] = SEGMENTS & !key_lock[c] end
  & forall l: lane_t do lanes[l].count = 0 end
==>
begin
end;

-- PROPERTIES

invariant "one owner per connection"
  forall c: conn_t do
    forall l1: lane_t do forall i1: position_t do
      forall l2: lane_t do forall i2: position_t do
        (i1 < lanes[l1].count & i2 < lanes[l2].count
         & !(l1 = l2 & i1 = i2)
         & !lanes[l1].queue[i1].retx & !lanes[l2].queue[i2].retx
         & lanes[l1].queue[i1].conn = c & lanes[l2].queue[i2].conn = c)
        -> !(holds_state(lanes[l1].queue[i1].phase) & holds_state(lanes[l2].queue[i2].phase))
      end end
    end end
  end;

invariant "no segment of a connection runs while its key changes"
  forall c: conn_t do
    key_lock[c] -> forall l: lane_t do forall i: position_t do
      (i < lanes[l].count & lanes[l].queue[i].conn = c) -> lanes[l].queue[i].phase = KEY
    end end
  end;
