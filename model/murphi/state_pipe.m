const
  CONNS: 2;
  LANES: 2;
  SEGMENTS: 3;              -- segments sent on each connection
  HANDOFF_LIMIT: 8;         -- cycles from sv_ accept to ld_ accept, uncontended

  -- Reverted rules, each set true only to reproduce its counterexample
  NO_TABLE_BYPASS: false;
  QUEUED_REQUESTS: false;

type
  conn_t: 0..CONNS-1;
  lane_t: 0..LANES-1;
  depth_t: 0..2;
  position_t: 0..1;
  msg_t: 0..SEGMENTS;
  seg_t: 0..SEGMENTS-1;
  count_t: 0..SEGMENTS;
  cycles_t: 0..15;
  choice_t: 0..(1 << LANES) - 1;
  kind_t: enum { SINGLE, FIRST, MIDDLE, LAST };
  phase_t: enum { STATE, WAIT, WORK, SAVE, TAG };
  operation_t: enum { DISPATCH, LOOKUP, RELEASE };
  request_t: enum { IDLE, ARRIVED, LOOKING, HELD, GRANTED, READING };

  job_t: record
    conn: conn_t;
    kind: kind_t;
    msg: msg_t;
    seg: seg_t;
    phase: phase_t;
  end;

  saved_t: record
    valid: boolean;
    msg: msg_t;
    seg: seg_t;
  end;

  entry_t: record
    owner: boolean;
    owner_lane: lane_t;
    taken: boolean;
    waiter: boolean;
    waiter_lane: lane_t;
  end;

  -- Scoreboard operation read last cycle, written this cycle
  stage_t: record
    valid: boolean;
    operation: operation_t;
    conn: conn_t;
    lane: lane_t;
    entry: entry_t;
  end;

  lane_state_t: record
    count: depth_t;
    queue: array [position_t] of job_t;   -- 0 running, 1 next
    ldreq: boolean;                       -- ldreq_ output flop
    ldreq_conn: conn_t;
    outstanding: boolean;
  end;

  request_reg_t: record
    status: request_t;
    conn: conn_t;
  end;

  capture_t: record
    valid: boolean;
    conn: conn_t;
    data: saved_t;
  end;

  load_t: record
    valid: boolean;
    lane: lane_t;
    data: saved_t;
  end;

  release_t: record
    valid: boolean;
    conn: conn_t;
  end;

var
  -- HOST AND DISPATCHER
  sent: array [conn_t] of count_t;
  in_message: array [conn_t] of boolean;
  next_msg: array [conn_t] of msg_t;
  next_seg: array [conn_t] of seg_t;
  accepted: boolean;
  accepted_job: job_t;
  dispatch_issued: boolean;

  -- SCOREBOARD
  table: array [conn_t] of entry_t;
  stage: stage_t;

  -- STATE UNIT
  request: array [lane_t] of request_reg_t;
  arrival: array [lane_t] of 0..LANES;    -- request order, for QUEUED_REQUESTS only
  capture: array [lane_t] of capture_t;
  release: array [lane_t] of release_t;
  sram: array [conn_t] of saved_t;
  macro_out: load_t;
  read_data: load_t;
  load: array [lane_t] of load_t;

  -- LANES
  lanes: array [lane_t] of lane_state_t;

  -- REFERENCE
  expect_msg: array [conn_t] of msg_t;
  expect_seg: array [conn_t] of seg_t;
  handoff: boolean;
  handoff_conn: conn_t;
  handoff_lane: lane_t;
  handoff_cycles: cycles_t;
  handoff_contended: boolean;

-- HELPERS

function is_release_kind(k: kind_t): boolean;
begin
  return k = SINGLE | k = LAST;
end;

function holds_state(p: phase_t): boolean;
begin
  return p = WORK | p = SAVE | p = TAG;
end;

function may_request(l: lane_t; i: position_t): boolean;
begin
  if i >= lanes[l].count then
    return false;
  end;
  if lanes[l].queue[i].phase != STATE | lanes[l].ldreq | lanes[l].outstanding then
    return false;
  end;
  return i = 0 | holds_state(lanes[l].queue[0].phase);
end;

function pending_save(): boolean;
begin
  return exists l: lane_t do capture[l].valid end;
end;

-- Oldest granted request, or the lowest lane when requests are not queued
function read_winner(l: lane_t): boolean;
begin
  if request[l].status != GRANTED then
    return false;
  end;
  if QUEUED_REQUESTS then
    return forall m: lane_t do
      (request[m].status != IDLE & m != l) -> arrival[m] > arrival[l]
    end;
  end;
  return forall m: lane_t do m < l -> request[m].status != GRANTED end;
end;

function lookup_winner(l: lane_t): boolean;
begin
  if request[l].status != ARRIVED then
    return false;
  end;
  if QUEUED_REQUESTS then
    return forall m: lane_t do
      (request[m].status != IDLE & m != l) -> arrival[m] > arrival[l]
    end;
  end;
  return forall m: lane_t do m < l -> request[m].status != ARRIVED end;
end;

function stage_result(target: lane_t): entry_t;
var e: entry_t;
begin
  e := stage.entry;
  switch stage.operation
  case DISPATCH:
    if !e.owner then
      e.owner := true;
      e.owner_lane := target;
      e.taken := false;
    elsif !e.waiter then
      e.waiter := true;
      e.waiter_lane := target;
    end;
  case LOOKUP:
    if e.owner & e.owner_lane = stage.lane & !e.taken then
      e.taken := true;
    end;
  case RELEASE:
    if e.waiter then
      e.owner_lane := e.waiter_lane;
      e.taken := request[e.waiter_lane].status = HELD
                 & request[e.waiter_lane].conn = stage.conn;
      e.waiter := false;
      undefine e.waiter_lane;
    else
      e.owner := false;
      undefine e.owner_lane;
      undefine e.taken;
    end;
  end;
  return e;
end;

function dispatch_places(): boolean;
begin
  return stage.valid & stage.operation = DISPATCH
         & !(stage.entry.owner & stage.entry.waiter);
end;

procedure clear_load(var x: load_t);
begin
  x.valid := false;
  undefine x.lane;
  undefine x.data;
end;

-- START

startstate begin
  for c: conn_t do
    sent[c] := 0;
    in_message[c] := false;
    next_msg[c] := 0;
    next_seg[c] := 0;
    table[c].owner := false;
    undefine table[c].owner_lane;
    undefine table[c].taken;
    table[c].waiter := false;
    undefine table[c].waiter_lane;
    sram[c].valid := false;
    undefine sram[c].msg;
    undefine sram[c].seg;
    expect_msg[c] := 0;
    expect_seg[c] := 0;
  end;
  accepted := false;
  undefine accepted_job;
  dispatch_issued := false;
  stage.valid := false;
  undefine stage.operation;
  undefine stage.conn;
  undefine stage.lane;
  undefine stage.entry;
  clear_load(macro_out);
  clear_load(read_data);
  for l: lane_t do
    request[l].status := IDLE;
    undefine request[l].conn;
    arrival[l] := 0;
    capture[l].valid := false;
    undefine capture[l].conn;
    undefine capture[l].data;
    release[l].valid := false;
    undefine release[l].conn;
    clear_load(load[l]);
    lanes[l].count := 0;
    undefine lanes[l].queue;
    lanes[l].ldreq := false;
    undefine lanes[l].ldreq_conn;
    lanes[l].outstanding := false;
  end;
  handoff := false;
  undefine handoff_conn;
  undefine handoff_lane;
  undefine handoff_cycles;
  undefine handoff_contended;
end;

-- CLOCK CYCLE
-- Bit l of finish ends the work of lane l's running segment. The host offers kind k on
-- connection c when send is set. A dispatch picks its lane (target) as it writes its entry.

ruleset finish: choice_t; send: boolean; c: conn_t; k: kind_t; target: lane_t do
  rule "cycle"
    (forall l: lane_t do
       ((finish >> l) & 1) = 1 -> (lanes[l].count > 0 & lanes[l].queue[0].phase = WORK)
     end)
    & (send -> (!accepted & sent[c] < SEGMENTS
                & (in_message[c] -> (k = MIDDLE | k = LAST))
                & (!in_message[c] -> (k = SINGLE | k = FIRST))
                & ((k = FIRST | k = MIDDLE) -> sent[c] + 2 <= SEGMENTS)))
    & (!send -> (c = 0 & k = SINGLE))
    & (dispatch_places() -> lanes[target].count < 2)
    & (!dispatch_places() -> target = 0)
  ==>
  var next_table: array [conn_t] of entry_t;
  var next_request: array [lane_t] of request_reg_t;
  var next_stage: stage_t;
  var save_ready: array [lane_t] of boolean;
  var conn: conn_t;
  var result: entry_t;
  var write_lane: 0..LANES;
  var read_lane: 0..LANES;
  var issued: boolean;
  var job: job_t;
  var i: position_t;
  begin
    next_table := table;
    next_request := request;

    -- HAND-OFF COUNT
    if handoff then
      assert handoff_cycles < 15 "hand-off counter overflow";
      handoff_cycles := handoff_cycles + 1;
    end;

    for l: lane_t do
      save_ready[l] := !capture[l].valid;
    end;

    -- SCOREBOARD WRITE
    if stage.valid then
      result := stage_result(target);
      next_table[stage.conn] := result;
      switch stage.operation
      case DISPATCH:
        if stage.entry.owner & stage.entry.waiter then
          dispatch_issued := false;
        end;
      case LOOKUP:
        if stage.entry.owner & stage.entry.owner_lane = stage.lane & !stage.entry.taken then
          next_request[stage.lane].status := GRANTED;
        elsif stage.entry.waiter & stage.entry.waiter_lane = stage.lane then
          next_request[stage.lane].status := HELD;
        else
          error "state request from a lane that neither owns nor waits for the connection";
        end;
      case RELEASE:
        assert stage.entry.owner & stage.entry.owner_lane = stage.lane & stage.entry.taken
          "release from a lane that does not own the connection";
        if stage.entry.waiter & result.taken then
          next_request[stage.entry.waiter_lane].status := GRANTED;
        end;
      end;
    end;

    -- SCOREBOARD READ: releases, then lookups, then the dispatcher
    next_stage.valid := false;
    undefine next_stage.operation;
    undefine next_stage.conn;
    undefine next_stage.lane;
    undefine next_stage.entry;
    issued := false;
    for l: lane_t do
      if !issued & release[l].valid then
        if handoff & release[l].conn != handoff_conn then
          handoff_contended := true;
        end;
        next_stage.valid := true;
        next_stage.operation := RELEASE;
        next_stage.conn := release[l].conn;
        next_stage.lane := l;
        release[l].valid := false;
        undefine release[l].conn;
        issued := true;
      end;
    end;
    for l: lane_t do
      if !issued & lookup_winner(l) then
        next_stage.valid := true;
        next_stage.operation := LOOKUP;
        next_stage.conn := request[l].conn;
        next_stage.lane := l;
        next_request[l].status := LOOKING;
        issued := true;
      end;
    end;
    if !issued & accepted & !dispatch_issued then
      next_stage.valid := true;
      next_stage.operation := DISPATCH;
      next_stage.conn := accepted_job.conn;
      dispatch_issued := true;
      issued := true;
    end;
    if next_stage.valid then
      if !NO_TABLE_BYPASS & stage.valid & stage.conn = next_stage.conn then
        next_stage.entry := result;
      else
        next_stage.entry := table[next_stage.conn];
      end;
    end;

    if dispatch_places() then
      job := accepted_job;
      job.phase := STATE;
      lanes[target].queue[lanes[target].count] := job;
      lanes[target].count := lanes[target].count + 1;
      accepted := false;
      undefine accepted_job;
      dispatch_issued := false;
    end;
    stage := next_stage;

    -- LOAD PATH: macro output, read data flop, load flop
    for l: lane_t do
      if load[l].valid & lanes[l].count > 0 then
        if lanes[l].queue[0].phase = WAIT then
          i := 0;
        else
          i := 1;
        end;
        job := lanes[l].queue[i];
        assert job.phase = WAIT "state load with no waiting segment";
        assert job.msg = expect_msg[job.conn] & job.seg = expect_seg[job.conn]
          "state taken out of descriptor order";
        if job.kind = MIDDLE | job.kind = LAST then
          assert load[l].data.valid & load[l].data.msg = job.msg & load[l].data.seg + 1 = job.seg
            "loaded state is not the last one saved";
        end;
        if handoff & handoff_lane = l & handoff_conn = job.conn then
          assert handoff_contended | handoff_cycles <= HANDOFF_LIMIT "uncontended hand-off too slow";
          handoff := false;
          undefine handoff_conn;
          undefine handoff_lane;
          undefine handoff_cycles;
          undefine handoff_contended;
        end;
        lanes[l].queue[i].phase := WORK;
        lanes[l].outstanding := false;
        next_request[l].status := IDLE;
        undefine next_request[l].conn;
        if QUEUED_REQUESTS then
          for m: lane_t do
            if arrival[m] > arrival[l] then
              arrival[m] := arrival[m] - 1;
            end;
          end;
          arrival[l] := 0;
        end;
        clear_load(load[l]);
      end;
    end;
    if read_data.valid then
      load[read_data.lane] := read_data;
    end;
    read_data := macro_out;
    clear_load(macro_out);

    -- MACRO ACCESS: saves first
    write_lane := LANES;
    for l: lane_t do
      if write_lane = LANES & capture[l].valid then
        write_lane := l;
      end;
    end;
    read_lane := LANES;
    if write_lane < LANES then
      if handoff & capture[write_lane].conn != handoff_conn then
        handoff_contended := true;
      end;
      sram[capture[write_lane].conn] := capture[write_lane].data;
      capture[write_lane].valid := false;
      undefine capture[write_lane].conn;
      undefine capture[write_lane].data;
    else
      for l: lane_t do
        if read_lane = LANES & read_winner(l) then
          read_lane := l;
        end;
      end;
    end;
    if read_lane < LANES then
      if handoff & read_lane != handoff_lane then
        handoff_contended := true;
      end;
      macro_out.valid := true;
      macro_out.lane := read_lane;
      conn := request[read_lane].conn;
      macro_out.data := sram[conn];
      next_request[read_lane].status := READING;
    end;

    -- LANE OUTPUTS: ldreq_, sv_, tag_
    for l: lane_t do
      if lanes[l].ldreq then
        assert request[l].status = IDLE "second state request from one lane";
        next_request[l].status := ARRIVED;
        next_request[l].conn := lanes[l].ldreq_conn;
        if QUEUED_REQUESTS then
          arrival[l] := 0;
          for m: lane_t do
            if m != l & next_request[m].status != IDLE then
              arrival[l] := arrival[l] + 1;
            end;
          end;
        end;
        lanes[l].ldreq := false;
        undefine lanes[l].ldreq_conn;
        lanes[l].outstanding := true;
      end;
    end;

    for l: lane_t do
      if lanes[l].count > 0 then
        job := lanes[l].queue[0];
        if (job.phase = SAVE & save_ready[l]) | job.phase = TAG then
          assert !release[l].valid "second release from one lane before the first was issued";
          if job.phase = SAVE then
            capture[l].valid := true;
            capture[l].conn := job.conn;
            capture[l].data.valid := true;
            capture[l].data.msg := job.msg;
            capture[l].data.seg := job.seg;
            expect_seg[job.conn] := job.seg + 1;
          else
            expect_msg[job.conn] := job.msg + 1;
            expect_seg[job.conn] := 0;
          end;
          release[l].valid := true;
          release[l].conn := job.conn;

          if !handoff & table[job.conn].waiter
             & request[table[job.conn].waiter_lane].status = HELD
             & request[table[job.conn].waiter_lane].conn = job.conn then
            handoff := true;
            handoff_conn := job.conn;
            handoff_lane := table[job.conn].waiter_lane;
            handoff_cycles := 0;
            handoff_contended := false;
          end;

          lanes[l].queue[0] := lanes[l].queue[1];
          undefine lanes[l].queue[1];
          lanes[l].count := lanes[l].count - 1;
        elsif ((finish >> l) & 1) = 1 then
          if is_release_kind(job.kind) then
            lanes[l].queue[0].phase := TAG;
          else
            lanes[l].queue[0].phase := SAVE;
          end;
        end;
      end;
    end;

    for l: lane_t do
      for j: position_t do
        if may_request(l, j) then
          lanes[l].ldreq := true;
          lanes[l].ldreq_conn := lanes[l].queue[j].conn;
          lanes[l].queue[j].phase := WAIT;
        end;
      end;
    end;

    -- HOST
    if send then
      accepted := true;
      accepted_job.conn := c;
      accepted_job.kind := k;
      accepted_job.msg := next_msg[c];
      accepted_job.seg := next_seg[c];
      undefine accepted_job.phase;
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

    table := next_table;
    request := next_request;
  end;
end;

-- PROPERTIES

liveness "all traffic drains"
  !accepted & !stage.valid
  & forall c: conn_t do sent[c] = SEGMENTS end
  & forall l: lane_t do lanes[l].count = 0 & !release[l].valid & !capture[l].valid end;
