const
  FLOWS : 3;
  WAYS : 2;
  MQ_DEPTH : 3;
  LINK_DEPTH : 2;

  -- broken variants and the check that each must fail
  NONE : 0;
  NO_VICTIM_EXCLUSION : 1;          -- "replaying flow stays resident"
  OUTSTANDING_CLEARED_AT_FILL : 2;  -- "one fetch per flow"
  WRITE_BACK_BEHIND_FETCH : 3;      -- "one copy per flow"
  NO_WRITE_BACK : 4;                -- "newest version is live"
  HIT_PASSES_QUEUE : 5;             -- "event overtakes an older event of its flow"
  INSTALL_BEFORE_REPLAY : 6;        -- "every accepted event completes"
  FILL_SURVIVES_RESET : 7;          -- "one fetch per flow"
  FAULT : NONE;

type
  flow_t : scalarset(FLOWS);
  way_t : scalarset(WAYS);

  -- versions count back from the flow's newest: 0 is current, 2 is two or more behind
  behind_t : 0..2;

  entry_state_t : enum { FETCHING, FILLED, WAITING, READY };
  mq_index_t : 0..MQ_DEPTH-1;
  mq_count_t : 0..MQ_DEPTH;
  link_index_t : 0..LINK_DEPTH-1;
  link_count_t : 0..LINK_DEPTH;

  line_t : record
    valid : boolean;
    flow : flow_t;
    behind : behind_t;
  end;

  entry_t : record
    flow : flow_t;
    state : entry_state_t;
    fill : behind_t;
  end;

  request_t : record
    write : boolean;
    flow : flow_t;
    data : behind_t;
  end;

  fill_t : record
    valid : boolean;
    data : behind_t;
  end;

var
  line : array [way_t] of line_t;
  mq : array [mq_index_t] of entry_t;
  mq_count : mq_count_t;
  link : array [link_index_t] of request_t;
  link_count : link_count_t;
  fill : array [flow_t] of fill_t;
  memory : array [flow_t] of behind_t;
  resets : 0..1;

function older(b : behind_t) : behind_t;
begin
  if b = 2 then
    return 2;
  end;
  return b + 1;
end;

function resident(f : flow_t) : boolean;
begin
  return exists w : way_t do line[w].valid & line[w].flow = f end;
end;

function has_entries(f : flow_t) : boolean;
begin
  return exists i : mq_index_t do i < mq_count & mq[i].flow = f end;
end;

function has_state(f : flow_t; s : entry_state_t) : boolean;
begin
  return exists i : mq_index_t do i < mq_count & mq[i].flow = f & mq[i].state = s end;
end;

function has_filled() : boolean;
begin
  return exists i : mq_index_t do i < mq_count & mq[i].state = FILLED end;
end;

function lane_stalled() : boolean;
begin
  -- the broken arbiter keeps choosing the oldest install and waits for its victim
  return FAULT = INSTALL_BEFORE_REPLAY & has_filled();
end;

function fetches(f : flow_t) : 0..10;
var n : 0..10;
begin
  n := 0;
  for i : link_index_t do
    if i < link_count & !link[i].write & link[i].flow = f then
      n := n + 1;
    end;
  end;
  if fill[f].valid then
    n := n + 1;
  end;
  for i : mq_index_t do
    if i < mq_count & mq[i].flow = f & mq[i].state = FILLED then
      n := n + 1;
    end;
  end;
  return n;
end;

function copies(f : flow_t) : 0..10;
var n : 0..10;
begin
  n := 0;
  for w : way_t do
    if line[w].valid & line[w].flow = f then
      n := n + 1;
    end;
  end;
  for i : link_index_t do
    if i < link_count & link[i].write & link[i].flow = f then
      n := n + 1;
    end;
  end;
  if fill[f].valid then
    n := n + 1;
  end;
  for i : mq_index_t do
    if i < mq_count & mq[i].flow = f & mq[i].state = FILLED then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure append(f : flow_t; s : entry_state_t);
begin
  assert mq_count < MQ_DEPTH "miss queue overflow";
  mq[mq_count].flow := f;
  mq[mq_count].state := s;
  undefine mq[mq_count].fill;
  mq_count := mq_count + 1;
end;

procedure remove(i : mq_index_t);
begin
  for j : mq_index_t do
    if j >= i & j + 1 < mq_count then
      mq[j] := mq[j + 1];
    end;
  end;
  mq_count := mq_count - 1;
  undefine mq[mq_count];
end;

procedure send(write : boolean; f : flow_t; data : behind_t);
begin
  assert link_count < LINK_DEPTH "request queue overflow";
  link[link_count].write := write;
  link[link_count].flow := f;
  if write then
    link[link_count].data := data;
  else
    undefine link[link_count].data;
  end;
  link_count := link_count + 1;
end;

procedure pop(i : link_index_t);
begin
  for j : link_index_t do
    if j >= i & j + 1 < link_count then
      link[j] := link[j + 1];
    end;
  end;
  link_count := link_count - 1;
  undefine link[link_count];
end;

-- one update of flow f on its resident line; every other copy falls one version behind
procedure execute(f : flow_t);
begin
  memory[f] := older(memory[f]);
  if fill[f].valid then
    fill[f].data := older(fill[f].data);
  end;
  for i : link_index_t do
    if i < link_count & link[i].write & link[i].flow = f then
      link[i].data := older(link[i].data);
    end;
  end;
  for i : mq_index_t do
    if i < mq_count & mq[i].flow = f & mq[i].state = FILLED then
      mq[i].fill := older(mq[i].fill);
    end;
  end;
  for w : way_t do
    if line[w].valid & line[w].flow = f then
      assert line[w].behind = 0 "an event reads a stale context";
      line[w].behind := 0;
    end;
  end;
end;

function victim_allowed(w : way_t) : boolean;
begin
  if exists v : way_t do !line[v].valid end then
    return !line[w].valid;
  end;
  return FAULT = NO_VICTIM_EXCLUSION | !has_entries(line[w].flow);
end;

startstate
begin
  for w : way_t do
    undefine line[w];
    line[w].valid := false;
  end;
  undefine mq;
  mq_count := 0;
  undefine link;
  link_count := 0;
  for f : flow_t do
    undefine fill[f];
    fill[f].valid := false;
    memory[f] := 0;
  end;
  resets := 0;
end;

-- a port event; the arbiter reserves a queue entry and a request slot before it issues
ruleset f : flow_t do
  rule "event"
    mq_count < MQ_DEPTH & link_count < LINK_DEPTH & !lane_stalled()
  ==>
  begin
    if resident(f) then
      if has_entries(f) & FAULT != HIT_PASSES_QUEUE then
        append(f, READY);
      else
        assert !has_entries(f) "event overtakes an older event of its flow";
        execute(f);
      end;
    elsif FAULT = OUTSTANDING_CLEARED_AT_FILL & has_state(f, FETCHING) then
      append(f, WAITING);
    elsif FAULT != OUTSTANDING_CLEARED_AT_FILL & has_entries(f) then
      append(f, WAITING);
    else
      append(f, FETCHING);
      send(false, f, 0);
    end;
  end;
end;

-- the memory serves its oldest request
ruleset i : link_index_t do
  rule "memory serves"
    i < link_count &
    (i = 0 | (FAULT = WRITE_BACK_BEHIND_FETCH & !link[i].write &
              forall j : link_index_t do j >= i | link[j].write end))
  ==>
  var f : flow_t;
  begin
    f := link[i].flow;
    if link[i].write then
      memory[f] := link[i].data;
    else
      assert !fill[f].valid "second fetch while a fill of the flow is on its way";
      fill[f].valid := true;
      fill[f].data := memory[f];
    end;
    pop(i);
  end;
end;

-- fills return in any order
ruleset f : flow_t do
  rule "fill"
    fill[f].valid
  ==>
  var found : boolean;
  begin
    found := false;
    for i : mq_index_t do
      if !found & i < mq_count & mq[i].flow = f & mq[i].state = FETCHING then
        mq[i].state := FILLED;
        mq[i].fill := fill[f].data;
        found := true;
      end;
    end;
    assert found "fill that no entry waits for";
    undefine fill[f];
    fill[f].valid := false;
  end;
end;

-- oldest install, victim by the exclusion rule; with no eligible way it waits
ruleset w : way_t do
  rule "install"
    has_filled() & link_count < LINK_DEPTH & victim_allowed(w)
  ==>
  var i : mq_index_t;
  var f : flow_t;
  var found : boolean;
  begin
    found := false;
    for j : mq_index_t do
      if !found & j < mq_count & mq[j].state = FILLED then
        i := j;
        found := true;
      end;
    end;
    f := mq[i].flow;
    if line[w].valid & FAULT != NO_WRITE_BACK then
      send(true, line[w].flow, line[w].behind);
    end;
    line[w].valid := true;
    line[w].flow := f;
    line[w].behind := mq[i].fill;
    for j : mq_index_t do
      if j < mq_count & mq[j].flow = f then
        mq[j].state := READY;
        undefine mq[j].fill;
      end;
    end;
  end;
end;

-- oldest replay
rule "replay"
  (exists i : mq_index_t do i < mq_count & mq[i].state = READY end) & !lane_stalled()
==>
var i : mq_index_t;
var f : flow_t;
var found : boolean;
begin
  found := false;
  for j : mq_index_t do
    if !found & j < mq_count & mq[j].state = READY then
      i := j;
      found := true;
    end;
  end;
  f := mq[i].flow;
  assert !(exists j : mq_index_t do j < i & mq[j].flow = f end) "event overtakes an older event of its flow";
  assert resident(f) "replay misses";
  remove(i);
  execute(f);
end;

-- core reset of lane and memory unit together; memory contents survive
rule "core reset"
  resets = 0
==>
begin
  resets := 1;
  for w : way_t do
    undefine line[w];
    line[w].valid := false;
  end;
  undefine mq;
  mq_count := 0;
  undefine link;
  link_count := 0;
  for f : flow_t do
    if FAULT = FILL_SURVIVES_RESET & fill[f].valid then
      if fill[f].data != memory[f] then
        fill[f].data := 2;
      else
        fill[f].data := 0;
      end;
    else
      undefine fill[f];
      fill[f].valid := false;
    end;
    memory[f] := 0;
  end;
end;

invariant "one fetch per flow"
  forall f : flow_t do fetches(f) <= 1 end;

invariant "replaying flow stays resident"
  forall i : mq_index_t do i >= mq_count | mq[i].state != READY | resident(mq[i].flow) end;

invariant "one copy per flow"
  forall f : flow_t do copies(f) <= 1 end;

invariant "newest version is live"
  (forall w : way_t do !line[w].valid | line[w].behind = 0 end) &
  (forall i : mq_index_t do i >= mq_count | mq[i].state != FILLED | mq[i].fill = 0 end) &
  (forall i : link_index_t do i >= link_count | !link[i].write | link[i].data = 0 end) &
  (forall f : flow_t do (!fill[f].valid | fill[f].data = 0) & (copies(f) > 0 | memory[f] = 0) end);

-- with the single reset spent this is a real check; before it a reset always drains
liveness "every accepted event completes"
  mq_count = 0;
