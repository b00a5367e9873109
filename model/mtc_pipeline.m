-- slice pipeline cycle by cycle, one set of one slice

const
  KEYS: 2;
  WAYS: 2;
  ENTRIES: 2;
  RAYS_PER_ENTRY: 2;
  RAYS: 3;
  QUEUE: 2;

type
  key_t: 0..KEYS-1;
  way_t: 0..WAYS-1;
  entry_t: 0..ENTRIES-1;
  slot_t: 0..RAYS_PER_ENTRY-1;
  count_t: 0..RAYS_PER_ENTRY;
  ray_t: 0..RAYS-1;
  arrive_t: 0..RAYS;
  queue_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;

  kind_t: enum { EMPTY, LOOKUP, FILL, FORWARD };
  stage_t: record
    kind: kind_t;
    ray: ray_t;
    key: key_t;
    read: array [way_t] of key_t;
  end;

  entry_rec_t: record
    valid: boolean;
    key: key_t;
    count: count_t;
    rays: array [slot_t] of ray_t;
  end;

  fill_state_t: enum { FILL_NONE, FILL_WAITING, FILL_ISSUED, FILL_FORWARDING };
  fill_rec_t: record
    state: fill_state_t;
    key: key_t;
    ray: ray_t;
  end;

  buffer_t: record
    full: boolean;
    key: key_t;
  end;

  replay_t: enum { NO_REPLAY, REPLAY_READY, REPLAY_BLOCKED };
  ray_state_t: enum { IDLE, OUT };
  ray_rec_t: record
    state: ray_state_t;
    key: key_t;
  end;

var
  queue: array [queue_t] of ray_t;
  queued: queue_count_t;
  compare_stage: stage_t;

  tag_sram: array [way_t] of key_t;
  write_buffer: array [way_t] of buffer_t;
  valid: array [way_t] of boolean;
  stored: array [way_t] of key_t;
  victim: way_t;
  table: array [entry_t] of entry_rec_t;
  fill: fill_rec_t;
  decoding: array [key_t] of boolean;
  replays: array [ray_t] of replay_t;
  rays: array [ray_t] of ray_rec_t;

procedure answer(r: ray_t);
begin
  if rays[r].state != OUT then
    error "return for a ray that is not waiting";
  end;
  undefine rays[r];
  rays[r].state := IDLE;
end;

procedure compare_lookup(r: ray_t; k: key_t; seen: array [way_t] of key_t);
var
  placed: boolean;
begin
  for w: way_t do
    if valid[w] & seen[w] = k then
      victim := 1 - w;
      answer(r);
      return;
    end;
  end;
  for e: entry_t do
    if table[e].valid & table[e].key = k then
      if table[e].count < RAYS_PER_ENTRY then
        table[e].rays[table[e].count] := r;
        table[e].count := table[e].count + 1;
      else
        replays[r] := REPLAY_BLOCKED;
      end;
      return;
    end;
  end;
  placed := false;
  for e: entry_t do
    if !placed & !table[e].valid then
      table[e].valid := true;
      table[e].key := k;
      table[e].count := 1;
      table[e].rays[0] := r;
      if decoding[k] then
        error "second miss for one key";
      end;
      decoding[k] := true;
      placed := true;
    end;
  end;
  if !placed then
    replays[r] := REPLAY_BLOCKED;
  end;
end;

procedure compare_fill(k: key_t; seen: array [way_t] of key_t);
var
  target: way_t;
  chosen: boolean;
begin
  for e: entry_t do
    if table[e].valid & table[e].key = k then
      chosen := false;
      for w: way_t do
        if !chosen & valid[w] & seen[w] = k then
          target := w;
          chosen := true;
        end;
      end;
      for w: way_t do
        if !chosen & !valid[w] then
          target := w;
          chosen := true;
        end;
      end;
      if !chosen then
        target := victim;
      end;
      if write_buffer[target].full then
        error "tag write buffer overrun";
      end;
      write_buffer[target].full := true;
      write_buffer[target].key := k;
      valid[target] := true;
      stored[target] := k;
      victim := 1 - target;

      answer(table[e].rays[0]);
      if table[e].count > 1 then
        fill.state := FILL_FORWARDING;
        fill.ray := table[e].rays[1];
      else
        undefine fill;
        fill.state := FILL_NONE;
      end;
      undefine table[e];
      table[e].valid := false;
      for r: ray_t do
        if replays[r] = REPLAY_BLOCKED then
          replays[r] := REPLAY_READY;
        end;
      end;
      return;
    end;
  end;
  undefine fill;
  fill.state := FILL_NONE;
end;

startstate "reset"
  undefine queue;
  queued := 0;
  undefine compare_stage;
  compare_stage.kind := EMPTY;
  -- the SRAM holds some tag from power-up, so it is never undefined
  for w: way_t do
    tag_sram[w] := 0;
  end;
  for w: way_t do
    undefine write_buffer[w];
    write_buffer[w].full := false;
    valid[w] := false;
  end;
  undefine stored;
  victim := 0;
  for e: entry_t do
    undefine table[e];
    table[e].valid := false;
  end;
  undefine fill;
  fill.state := FILL_NONE;
  for k: key_t do
    decoding[k] := false;
  end;
  for r: ray_t do
    replays[r] := NO_REPLAY;
    undefine rays[r];
    rays[r].state := IDLE;
  end;
end;

-- one rising edge: a lane may deliver one new lookup, the decoder may deliver one fill
ruleset arrive: arrive_t; k: key_t; fill_key: key_t; deliver: boolean do
  rule "clock"
    (arrive = RAYS | (rays[arrive].state = IDLE & queued < QUEUE))
    & (!deliver | (decoding[fill_key] & fill.state = FILL_NONE))
    & (arrive != RAYS | k = 0)
  ==>
  var
    issued: stage_t;
    reads: boolean;
    seen: array [way_t] of key_t;
    full_way: boolean;
  begin
    undefine issued;
    issued.kind := EMPTY;

    -- issue: forwards, then fills, then replays, then the input queue
    full_way := false;
    for w: way_t do
      if write_buffer[w].full & compare_stage.kind = FILL then
        full_way := true;
      end;
    end;
    if fill.state = FILL_FORWARDING then
      issued.kind := FORWARD;
      issued.ray := fill.ray;
      undefine fill;
      fill.state := FILL_NONE;
    elsif full_way then
      issued.kind := EMPTY;
    elsif fill.state = FILL_WAITING then
      issued.kind := FILL;
      issued.key := fill.key;
      fill.state := FILL_ISSUED;
    else
      for r: ray_t do
        if issued.kind = EMPTY & replays[r] = REPLAY_READY then
          issued.kind := LOOKUP;
          issued.ray := r;
          issued.key := rays[r].key;
          replays[r] := NO_REPLAY;
        end;
      end;
      if issued.kind = EMPTY & queued > 0 then
        issued.kind := LOOKUP;
        issued.ray := queue[0];
        issued.key := rays[queue[0]].key;
        if queued = 2 then
          queue[0] := queue[1];
        end;
        undefine queue[queued - 1];
        queued := queued - 1;
      end;
    end;

    -- tag read, or tag writes in a slot that reads nothing
    reads := issued.kind = LOOKUP | issued.kind = FILL;
    if reads then
      for w: way_t do
        issued.read[w] := tag_sram[w];
      end;
    end;

    -- compare, with the write buffer bypassed
    if compare_stage.kind != EMPTY then
      for w: way_t do
        if write_buffer[w].full then
          seen[w] := write_buffer[w].key;
        elsif compare_stage.kind != FORWARD then
          seen[w] := compare_stage.read[w];
        end;
        if valid[w] & compare_stage.kind != FORWARD then
          assert seen[w] = stored[w] "compare sees a stale tag";
        end;
      end;
    end;

    if !reads then
      for w: way_t do
        if write_buffer[w].full then
          tag_sram[w] := write_buffer[w].key;
          undefine write_buffer[w];
          write_buffer[w].full := false;
        end;
      end;
    end;

    if compare_stage.kind != EMPTY then
      switch compare_stage.kind
      case LOOKUP:
        compare_lookup(compare_stage.ray, compare_stage.key, seen);
      case FILL:
        compare_fill(compare_stage.key, seen);
      case FORWARD:
        answer(compare_stage.ray);
      end;
    end;
    compare_stage := issued;

    -- arrivals
    if arrive != RAYS then
      rays[arrive].state := OUT;
      rays[arrive].key := k;
      queue[queued] := arrive;
      queued := queued + 1;
    end;
    if deliver then
      decoding[fill_key] := false;
      fill.state := FILL_WAITING;
      fill.key := fill_key;
    end;
  end;
end;

invariant "one entry per key"
  forall e1: entry_t do forall e2: entry_t do
    (e1 != e2 & table[e1].valid & table[e2].valid) -> table[e1].key != table[e2].key
  end end;

invariant "at most one valid way per key"
  forall w1: way_t do forall w2: way_t do
    (w1 != w2 & valid[w1] & valid[w2]) -> stored[w1] != stored[w2]
  end end;

invariant "a key is cached or waiting, never both"
  forall w: way_t do forall e: entry_t do
    (valid[w] & table[e].valid) -> stored[w] != table[e].key
  end end;

liveness "every lookup is answered"
  forall r: ray_t do rays[r].state = IDLE end;
