const
  -- broken variants and the check that each must fail
  NONE : 0;
  INSTALL_FIRST_NO_EXCLUSION : 1;   -- "replaying flow stays resident"
  OUTSTANDING_CLEARED_AT_FILL : 2;  -- "one fetch per flow"
  SET_HOLD_ONE_CYCLE : 3;           -- "read misses the latest write"
  NO_BUFFER_BYPASS : 4;             -- "read misses the latest write"
  NO_BANK_HOLD : 5;                 -- "write lost: write buffer overflow"
  INSTALL_BEFORE_REPLAY : 6;        -- "accepted events do not complete"
  TAG_WRITTEN_AT_W : 7;             -- "replaying flow stays resident"
  REPLAY_YOUNGEST_FIRST : 8;        -- "event overtakes an older event of its flow"
  LINK_ROOM_AS_WRITTEN : 9;         -- "request lost: request queue overflow"
  MQ_ROOM_OCCUPANCY_ONLY : 10;      -- "event lost: miss queue overflow"
  BUFFER_RETIRES_LATE : 11;         -- "read misses the latest write"
  INSTALL_APPLIES_MISSED_EVENT : 12; -- "event completes twice"
  WRITE_BACK_BEHIND_FETCH : 13;     -- "one copy per flow"
  FAULT : NONE;

  FLOWS : 4;
  SETS : 2;
  WAYS : 2;
  BANKS : 1;
  TIMER_SETS : 1;
  MQ_DEPTH : 3;

  -- the request queue collides with in-flight write-backs only at depth 1 with these flows
  LINK_DEPTH : FAULT = LINK_ROOM_AS_WRITTEN ? 1 : 2;
  DRAIN_CYCLES : 64;

type
  flow_t : 0..FLOWS-1;
  owner_t : 0..FLOWS;
  set_t : 0..SETS-1;
  way_t : 0..WAYS-1;
  bank_t : 0..BANKS-1;

  -- versions count back from the flow's newest: 0 is current, 2 is two or more behind
  behind_t : 0..2;

  -- issue order among the pending events of one flow
  rank_t : 0..MQ_DEPTH+3;

  kind_t : enum { REQUEST, TIMER, INSTALL, REPLAY };
  entry_state_t : enum { FETCHING, FILLED, INSTALLING, WAITING, READY, REPLAYING };
  mq_index_t : 0..MQ_DEPTH-1;
  mq_count_t : 0..MQ_DEPTH;
  link_index_t : 0..LINK_DEPTH-1;
  link_count_t : 0..LINK_DEPTH;

  -- 0 offers nothing, 1..FLOWS a port event, then one timer event per set and way
  offer_t : 0..FLOWS+TIMER_SETS*WAYS;
  fill_pick_t : 0..FLOWS;

  tag_t : record
    valid : boolean;
    flow : flow_t;
  end;

  -- owner FLOWS marks a location that never held a context
  value_t : record
    owner : owner_t;
    behind : behind_t;
  end;

  stage_t : record
    valid : boolean;
    kind : kind_t;
    flow : flow_t;
    set : set_t;
    way : way_t;
    rank : rank_t;
    tags : array [way_t] of tag_t;
    value : value_t;
    fill : value_t;
    victim : boolean;
    victim_flow : flow_t;
  end;

  entry_t : record
    flow : flow_t;
    state : entry_state_t;
    rank : rank_t;
    fill : value_t;
  end;

  buffer_t : record
    valid : boolean;
    set : set_t;
    way : way_t;
    value : value_t;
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

  tag_table_t : array [set_t] of array [way_t] of tag_t;
  data_table_t : array [set_t] of array [way_t] of value_t;
  buffer_table_t : array [bank_t] of buffer_t;
  mq_t : array [mq_index_t] of entry_t;
  link_t : array [link_index_t] of request_t;
  fill_table_t : array [flow_t] of fill_t;
  memory_t : array [flow_t] of behind_t;

var
  tag : tag_table_t;
  data : data_table_t;
  buffer : buffer_table_t;
  t_stage : stage_t;
  c_stage : stage_t;
  x0_stage : stage_t;
  x1_stage : stage_t;
  x2_stage : stage_t;
  w_stage : stage_t;
  mq : mq_t;
  mq_count : mq_count_t;
  link : link_t;
  link_count : link_count_t;
  fill : fill_table_t;
  memory : memory_t;

function set_of(f : flow_t) : set_t;
begin
  if f = FLOWS - 1 then
    return SETS - 1;
  end;
  return 0;
end;

function bank_of(s : set_t) : bank_t;
begin
  return s % BANKS;
end;

function older(b : behind_t) : behind_t;
begin
  if b = 2 then
    return 2;
  end;
  return b + 1;
end;

function resident(f : flow_t) : boolean;
begin
  return exists w : way_t do tag[set_of(f)][w].valid & tag[set_of(f)][w].flow = f end;
end;

function has_entries(f : flow_t) : boolean;
begin
  return exists i : mq_index_t do i < mq_count & mq[i].flow = f end;
end;

function has_state(f : flow_t; s : entry_state_t) : boolean;
begin
  return exists i : mq_index_t do i < mq_count & mq[i].flow = f & mq[i].state = s end;
end;

function is_request(var s : stage_t) : boolean;
begin
  return s.valid & s.kind = REQUEST;
end;

function is_install(var s : stage_t) : boolean;
begin
  return s.valid & s.kind = INSTALL;
end;

function writes_bank(var s : stage_t; b : bank_t) : boolean;
begin
  return s.valid & bank_of(s.set) = b;
end;

function fetches(f : flow_t) : 0..20;
var n : 0..20;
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
    if i < mq_count & mq[i].flow = f & (mq[i].state = FILLED | mq[i].state = INSTALLING) then
      n := n + 1;
    end;
  end;
  return n;
end;

function install_first() : boolean;
begin
  return FAULT = INSTALL_BEFORE_REPLAY | FAULT = INSTALL_FIRST_NO_EXCLUSION;
end;

function carries_victim(var s : stage_t; f : flow_t) : boolean;
begin
  return s.valid & s.kind = INSTALL & s.victim & s.victim_flow = f;
end;

function copies(f : flow_t) : 0..20;
var n : 0..20;
begin
  n := 0;
  for s : set_t do
    for w : way_t do
      if tag[s][w].valid & tag[s][w].flow = f then
        n := n + 1;
      end;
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
    if i < mq_count & mq[i].flow = f & (mq[i].state = FILLED | mq[i].state = INSTALLING) then
      n := n + 1;
    end;
  end;
  if carries_victim(x0_stage, f) then
    n := n + 1;
  end;
  return n;
end;

-- arbiter conditions

function held(s : set_t) : boolean;
begin
  return (t_stage.valid & t_stage.set = s) |
         (FAULT != SET_HOLD_ONE_CYCLE & c_stage.valid & c_stage.set = s);
end;

function tag_port_busy() : boolean;
begin
  if FAULT = TAG_WRITTEN_AT_W then
    return is_install(w_stage);
  end;
  return is_install(c_stage);
end;

function requests_ahead() : 0..20;
var n : 0..20;
begin
  n := 0;
  if is_request(t_stage) then
    n := n + 1;
  end;
  if is_request(c_stage) then
    n := n + 1;
  end;
  return n;
end;

function installs_ahead() : 0..20;
var n : 0..20;
begin
  n := 0;
  if is_install(t_stage) then
    n := n + 1;
  end;
  if is_install(c_stage) then
    n := n + 1;
  end;
  if is_install(x0_stage) then
    n := n + 1;
  end;
  return n;
end;

function mq_room() : boolean;
begin
  if FAULT = MQ_ROOM_OCCUPANCY_ONLY then
    return mq_count < MQ_DEPTH;
  end;
  return mq_count + requests_ahead() < MQ_DEPTH;
end;

-- room in the request queue for every fetch and write-back that can be queued ahead, and one more
function link_room_for_event() : boolean;
begin
  if FAULT = LINK_ROOM_AS_WRITTEN then
    return link_count + requests_ahead() < LINK_DEPTH;
  end;
  return link_count + requests_ahead() + installs_ahead() < LINK_DEPTH;
end;

function link_room_for_install() : boolean;
begin
  if FAULT = LINK_ROOM_AS_WRITTEN then
    return link_count < LINK_DEPTH;
  end;
  return link_count + requests_ahead() + installs_ahead() < LINK_DEPTH;
end;

-- write buffer occupancy after one cycle, counting every event at T or C as a read
function buffer_next(full : boolean; read : boolean; write : boolean) : boolean;
begin
  return (read & (write | full)) | (write & full);
end;

function bank_conflict(s : set_t) : boolean;
var b : bank_t;
var full : boolean;
begin
  if FAULT = NO_BANK_HOLD then
    return false;
  end;
  b := bank_of(s);
  full := buffer[b].valid;
  full := buffer_next(full, c_stage.valid & bank_of(c_stage.set) = b, writes_bank(w_stage, b));
  full := buffer_next(full, t_stage.valid & bank_of(t_stage.set) = b, writes_bank(x2_stage, b));
  return full & writes_bank(x1_stage, b);
end;

-- queues

procedure append(f : flow_t; s : entry_state_t; r : rank_t);
begin
  assert mq_count < MQ_DEPTH "event lost: miss queue overflow";
  undefine mq[mq_count];
  mq[mq_count].flow := f;
  mq[mq_count].state := s;
  mq[mq_count].rank := r;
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

procedure send(write : boolean; f : flow_t; d : behind_t);
begin
  assert link_count < LINK_DEPTH "request lost: request queue overflow";
  undefine link[link_count];
  link[link_count].write := write;
  link[link_count].flow := f;
  if write then
    link[link_count].data := d;
  end;
  link_count := link_count + 1;
end;

procedure pop_link(i : link_index_t);
begin
  for j : link_index_t do
    if j >= i & j + 1 < link_count then
      link[j] := link[j + 1];
    end;
  end;
  link_count := link_count - 1;
  undefine link[link_count];
end;

procedure flush(var s : stage_t);
begin
  undefine s;
  s.valid := false;
end;

-- one update of flow f; every other copy falls one version behind
procedure age(f : flow_t);
begin
  for s : set_t do
    for w : way_t do
      if data[s][w].owner = f then
        data[s][w].behind := older(data[s][w].behind);
      end;
    end;
  end;
  for b : bank_t do
    if buffer[b].valid & buffer[b].value.owner = f then
      buffer[b].value.behind := older(buffer[b].value.behind);
    end;
  end;
  if x1_stage.valid & x1_stage.value.owner = f then
    x1_stage.value.behind := older(x1_stage.value.behind);
  end;
  if x2_stage.valid & x2_stage.value.owner = f then
    x2_stage.value.behind := older(x2_stage.value.behind);
  end;
  if w_stage.valid & w_stage.value.owner = f then
    w_stage.value.behind := older(w_stage.value.behind);
  end;
  for i : mq_index_t do
    if i < mq_count & mq[i].flow = f & (mq[i].state = FILLED | mq[i].state = INSTALLING) then
      mq[i].fill.behind := older(mq[i].fill.behind);
    end;
  end;
  if fill[f].valid then
    fill[f].data := older(fill[f].data);
  end;
  for i : link_index_t do
    if i < link_count & link[i].write & link[i].flow = f then
      link[i].data := older(link[i].data);
    end;
  end;
  memory[f] := older(memory[f]);
end;

-- completion of a port event in issue order
procedure complete(f : flow_t; r : rank_t);
begin
  assert r = 0 "event overtakes an older event of its flow";
  for i : mq_index_t do
    if i < mq_count & mq[i].flow = f then
      assert mq[i].rank > 0 "event completes twice";
      mq[i].rank := mq[i].rank - 1;
    end;
  end;
  if is_request(t_stage) & t_stage.flow = f then
    assert t_stage.rank > 0 "event completes twice";
    t_stage.rank := t_stage.rank - 1;
  end;
  if is_request(c_stage) & c_stage.flow = f then
    assert c_stage.rank > 0 "event completes twice";
    c_stage.rank := c_stage.rank - 1;
  end;
end;

procedure write_tag(s : set_t; w : way_t; f : flow_t);
begin
  assert !resident(f) "flow installed twice";
  tag[s][w].valid := true;
  tag[s][w].flow := f;
  for i : mq_index_t do
    if i < mq_count & mq[i].flow = f then
      mq[i].state := READY;
      undefine mq[i].fill;
    end;
  end;
end;

function way_busy(s : set_t; w : way_t) : boolean;
begin
  return (x0_stage.valid & x0_stage.set = s & x0_stage.way = w) |
         (x1_stage.valid & x1_stage.set = s & x1_stage.way = w) |
         (x2_stage.valid & x2_stage.set = s & x2_stage.way = w) |
         (w_stage.valid & w_stage.set = s & w_stage.way = w) |
         (buffer[bank_of(s)].valid & buffer[bank_of(s)].set = s & buffer[bank_of(s)].way = w);
end;

function eligible(var c : stage_t; w : way_t) : boolean;
begin
  if exists v : way_t do !c.tags[v].valid end then
    return !c.tags[w].valid;
  end;
  if way_busy(c.set, w) then
    return false;
  end;
  return FAULT = INSTALL_FIRST_NO_EXCLUSION | !has_entries(c.tags[w].flow);
end;

startstate
begin
  for s : set_t do
    for w : way_t do
      undefine tag[s][w];
      tag[s][w].valid := false;
      data[s][w].owner := FLOWS;
      data[s][w].behind := 0;
    end;
  end;
  for b : bank_t do
    undefine buffer[b];
    buffer[b].valid := false;
  end;
  flush(t_stage);
  flush(c_stage);
  flush(x0_stage);
  flush(x1_stage);
  flush(x2_stage);
  flush(w_stage);
  undefine mq;
  mq_count := 0;
  undefine link;
  link_count := 0;
  for f : flow_t do
    undefine fill[f];
    fill[f].valid := false;
    memory[f] := 0;
  end;
end;

procedure step(offer : offer_t; pick : fill_pick_t; serve : boolean; lfsr : way_t);
  var next : stage_t;
  var x1_next : stage_t;
  var x0_next : stage_t;
  var operand : value_t;
  var read : array [bank_t] of boolean;
  var hit : boolean;
  var hit_way : way_t;
  var victim : way_t;
  var found : boolean;
  var r : rank_t;
  var slot : mq_index_t;
  var head : link_index_t;
  var f : flow_t;
  var b : bank_t;
  var chosen : boolean;
  begin

    -- arbitration on the state at the start of the cycle
    flush(next);
    chosen := false;
    if !tag_port_busy() then

      -- replays, oldest first
      for i : mq_index_t do
        if (!chosen | FAULT = REPLAY_YOUNGEST_FIRST) & i < mq_count & mq[i].state = READY &
           !held(set_of(mq[i].flow)) & !install_first() then
          chosen := true;
          next.kind := REPLAY;
          next.flow := mq[i].flow;
        end;
      end;

      -- installs, oldest first
      for i : mq_index_t do
        if !chosen & i < mq_count & mq[i].state = FILLED & !held(set_of(mq[i].flow)) &
           link_room_for_install() then
          chosen := true;
          next.kind := INSTALL;
          next.flow := mq[i].flow;
        end;
      end;

      -- replays after installs in the broken arbiter
      for i : mq_index_t do
        if !chosen & i < mq_count & mq[i].state = READY & !held(set_of(mq[i].flow)) &
           install_first() then
          chosen := true;
          next.kind := REPLAY;
          next.flow := mq[i].flow;
        end;
      end;

      -- a new port or timer event
      if !chosen & offer > 0 & mq_room() & link_room_for_event() then
        if offer <= FLOWS then
          if !held(set_of(offer - 1)) then
            chosen := true;
            next.kind := REQUEST;
            next.flow := offer - 1;
          end;
        else
          if !held((offer - FLOWS - 1) / WAYS) then
            chosen := true;
            next.kind := TIMER;
            next.set := (offer - FLOWS - 1) / WAYS;
            next.way := (offer - FLOWS - 1) % WAYS;
          end;
        end;
      end;

      if chosen then
        next.valid := true;
        if next.kind != TIMER then
          next.set := set_of(next.flow);
        end;

        -- the base arbiter stalls on a bank conflict
        if bank_conflict(next.set) then
          flush(next);
        end;
      end;
    end;

    -- memory unit serves its oldest request
    if serve then
      head := 0;
      if FAULT = WRITE_BACK_BEHIND_FETCH then
        for i : link_index_t do
          if i < link_count & !link[i].write & (forall j : link_index_t do j >= i | link[j].write end) then
            head := i;
          end;
        end;
      end;
      f := link[head].flow;
      if link[head].write then
        memory[f] := link[head].data;
      else
        assert !fill[f].valid "second fetch while a fill of the flow is on its way";
        fill[f].valid := true;
        fill[f].data := memory[f];
      end;
      pop_link(head);
    end;

    -- fill into the entry that sent the fetch
    if pick != FLOWS then
      found := false;
      for i : mq_index_t do
        if !found & i < mq_count & mq[i].flow = pick & mq[i].state = FETCHING then
          found := true;
          mq[i].state := FILLED;
          mq[i].fill.owner := pick;
          mq[i].fill.behind := fill[pick].data;
        end;
      end;
      assert found "fill that no entry waits for";
      undefine fill[pick];
      fill[pick].valid := false;
    end;

    -- X0: operand select and bypass
    flush(x1_next);
    if x0_stage.valid then
      alias x : x0_stage do
        if x.kind = INSTALL then
          assert x.fill.owner = x.flow & x.fill.behind = 0 "install writes a stale fill";
          if x.victim then
            assert x.value.owner = x.victim_flow & x.value.behind = 0 "write-back of a stale context";
            send(true, x.victim_flow, x.value.behind);
          end;
          x1_next.victim := false;
          if FAULT = INSTALL_APPLIES_MISSED_EVENT then
            complete(x.flow, 0);
          end;
          x1_next.value := x.fill;
        else
          b := bank_of(x.set);
          if w_stage.valid & w_stage.set = x.set & w_stage.way = x.way then
            operand := w_stage.value;
          elsif FAULT != NO_BUFFER_BYPASS & buffer[b].valid & buffer[b].set = x.set & buffer[b].way = x.way then
            operand := buffer[b].value;
          else
            operand := x.value;
          end;
          assert operand.owner = x.flow & operand.behind = 0 "read misses the latest write";
          if x.kind != TIMER then
            complete(x.flow, x.rank);
          end;
          age(x.flow);
          x1_next.value.owner := x.flow;
          x1_next.value.behind := 0;
        end;
        x1_next.valid := true;
        x1_next.kind := x.kind;
        x1_next.flow := x.flow;
        x1_next.set := x.set;
        x1_next.way := x.way;
      end;
    end;

    -- C: tag compare, miss queue, victim choice and tag write
    flush(x0_next);
    for k : bank_t do
      read[k] := false;
    end;
    if c_stage.valid then
      alias c : c_stage do
        found := false;
        if c.kind = TIMER then
          if c.tags[c.way].valid then
            found := true;
            x0_next.flow := c.tags[c.way].flow;
            x0_next.way := c.way;
          end;
        elsif c.kind = INSTALL then
          if eligible(c, lfsr) then
            victim := lfsr;
            found := true;
          else
            for w : way_t do
              if !found & eligible(c, w) then
                victim := w;
                found := true;
              end;
            end;
          end;
          for i : mq_index_t do
            if i < mq_count & mq[i].flow = c.flow & mq[i].state = INSTALLING then
              if found then
                x0_next.fill := mq[i].fill;
              else
                mq[i].state := FILLED;
              end;
            end;
          end;
          if found then
            x0_next.flow := c.flow;
            x0_next.way := victim;
            x0_next.victim := c.tags[victim].valid;
            if c.tags[victim].valid then
              x0_next.victim_flow := c.tags[victim].flow;
            end;
            if FAULT != TAG_WRITTEN_AT_W then
              write_tag(c.set, victim, c.flow);
            end;
          end;
        else
          hit := false;
          for w : way_t do
            if c.tags[w].valid & c.tags[w].flow = c.flow then
              hit := true;
              hit_way := w;
            end;
          end;
          if c.kind = REPLAY then
            assert hit "replay misses";
            found := false;
            for i : mq_index_t do
              if !found & i < mq_count & mq[i].flow = c.flow then
                assert mq[i].state = REPLAYING "event overtakes an older event of its flow";
                found := true;
                r := mq[i].rank;
                remove(i);
              end;
            end;
            x0_next.rank := r;
          elsif hit & has_entries(c.flow) then
            append(c.flow, READY, c.rank);
          elsif hit then
            found := true;
            x0_next.rank := c.rank;
          elsif (FAULT = OUTSTANDING_CLEARED_AT_FILL & (has_state(c.flow, FETCHING) | has_state(c.flow, WAITING))) |
                (FAULT != OUTSTANDING_CLEARED_AT_FILL & has_entries(c.flow)) then
            append(c.flow, WAITING, c.rank);
          else
            append(c.flow, FETCHING, c.rank);
            send(false, c.flow, 0);
          end;
          if found then
            x0_next.flow := c.flow;
            x0_next.way := hit_way;
          end;
        end;

        -- data read of the way that goes on to X0
        if found then
          x0_next.valid := true;
          x0_next.kind := c.kind;
          x0_next.set := c.set;
          x0_next.value := data[c.set][x0_next.way];
          read[bank_of(c.set)] := true;
        end;
      end;
    end;

    -- W: write to the bank pair or its write buffer; reads win the port
    for k : bank_t do
      if writes_bank(w_stage, k) then
        if FAULT = TAG_WRITTEN_AT_W & w_stage.kind = INSTALL then
          write_tag(w_stage.set, w_stage.way, w_stage.flow);
        end;
        if read[k] then
          assert !buffer[k].valid "write lost: write buffer overflow";
          buffer[k].valid := true;
          buffer[k].set := w_stage.set;
          buffer[k].way := w_stage.way;
          buffer[k].value := w_stage.value;
        elsif buffer[k].valid & FAULT != BUFFER_RETIRES_LATE then
          data[buffer[k].set][buffer[k].way] := buffer[k].value;
          buffer[k].set := w_stage.set;
          buffer[k].way := w_stage.way;
          buffer[k].value := w_stage.value;
        else
          data[w_stage.set][w_stage.way] := w_stage.value;
        end;
      elsif !read[k] & buffer[k].valid then
        data[buffer[k].set][buffer[k].way] := buffer[k].value;
        undefine buffer[k];
        buffer[k].valid := false;
      end;
    end;

    -- advance
    w_stage := x2_stage;
    x2_stage := x1_stage;
    x1_stage := x1_next;
    x0_stage := x0_next;
    c_stage := t_stage;

    -- A: issue into T with the tag read of its set
    if next.valid then
      if next.kind = REPLAY then
        found := false;
        for i : mq_index_t do
          if (!found | FAULT = REPLAY_YOUNGEST_FIRST) & i < mq_count & mq[i].flow = next.flow &
             mq[i].state = READY then
            found := true;
            slot := i;
          end;
        end;
        mq[slot].state := REPLAYING;
      elsif next.kind = INSTALL then
        for i : mq_index_t do
          if i < mq_count & mq[i].flow = next.flow & mq[i].state = FILLED then
            mq[i].state := INSTALLING;
          end;
        end;
      elsif next.kind = REQUEST then
        r := 0;
        for i : mq_index_t do
          if i < mq_count & mq[i].flow = next.flow then
            r := r + 1;
          end;
        end;
        if is_request(c_stage) & c_stage.flow = next.flow then
          r := r + 1;
        end;
        if x0_stage.valid & (x0_stage.kind = REQUEST | x0_stage.kind = REPLAY) & x0_stage.flow = next.flow then
          r := r + 1;
        end;
        next.rank := r;
      end;
      for w : way_t do
        next.tags[w] := tag[next.set][w];
      end;
    end;
    t_stage := next;
  end;

function pending() : boolean;
begin
  return mq_count > 0 | is_request(t_stage) | is_request(c_stage) |
         (x0_stage.valid & (x0_stage.kind = REQUEST | x0_stage.kind = REPLAY));
end;

ruleset offer : offer_t; pick : fill_pick_t; serve : boolean; lfsr : way_t do
  rule "cycle"
    (pick = FLOWS | fill[pick].valid) &
    (!serve | link_count > 0) &
    (lfsr = 0 | is_install(c_stage))
  ==>
  begin
    step(offer, pick, serve, lfsr);
  end;
end;

-- from every state, with no new events and a memory unit that answers at once, the lane drains
rule "drain"
  (FAULT = NONE | FAULT = INSTALL_BEFORE_REPLAY) & pending()
==>
var saved_tag : tag_table_t;
var saved_data : data_table_t;
var saved_buffer : buffer_table_t;
var saved_t : stage_t;
var saved_c : stage_t;
var saved_x0 : stage_t;
var saved_x1 : stage_t;
var saved_x2 : stage_t;
var saved_w : stage_t;
var saved_mq : mq_t;
var saved_mq_count : mq_count_t;
var saved_link : link_t;
var saved_link_count : link_count_t;
var saved_fill : fill_table_t;
var saved_memory : memory_t;
var cycles : 0..DRAIN_CYCLES;
var pick : fill_pick_t;
begin
  saved_tag := tag;
  saved_data := data;
  saved_buffer := buffer;
  saved_t := t_stage;
  saved_c := c_stage;
  saved_x0 := x0_stage;
  saved_x1 := x1_stage;
  saved_x2 := x2_stage;
  saved_w := w_stage;
  saved_mq := mq;
  saved_mq_count := mq_count;
  saved_link := link;
  saved_link_count := link_count;
  saved_fill := fill;
  saved_memory := memory;

  cycles := 0;
  while pending() & cycles < DRAIN_CYCLES do
    pick := FLOWS;
    for f : flow_t do
      if pick = FLOWS & fill[f].valid then
        pick := f;
      end;
    end;
    step(0, pick, link_count > 0, 0);
    cycles := cycles + 1;
  end;
  assert !pending() "accepted events do not complete";

  tag := saved_tag;
  data := saved_data;
  buffer := saved_buffer;
  t_stage := saved_t;
  c_stage := saved_c;
  x0_stage := saved_x0;
  x1_stage := saved_x1;
  x2_stage := saved_x2;
  w_stage := saved_w;
  mq := saved_mq;
  mq_count := saved_mq_count;
  link := saved_link;
  link_count := saved_link_count;
  fill := saved_fill;
  memory := saved_memory;
end;

invariant "one fetch per flow"
  forall f : flow_t do fetches(f) <= 1 end;

invariant "replaying flow stays resident"
  forall i : mq_index_t do
    i >= mq_count | (mq[i].state != READY & mq[i].state != REPLAYING) | resident(mq[i].flow)
  end;

invariant "one copy per flow"
  forall f : flow_t do copies(f) <= 1 end;

