-- slice miss and fill rules as messages, one set of one slice

const
  KEYS: 3;
  WAYS: 2;
  ENTRIES: 2;
  RAYS_PER_ENTRY: 2;
  RAYS: 3;

type
  key_t: 0..KEYS-1;
  tag_t: 0..KEYS-1;
  way_t: 0..WAYS-1;
  entry_t: 0..ENTRIES-1;
  slot_t: 0..RAYS_PER_ENTRY-1;
  count_t: 0..RAYS_PER_ENTRY;
  ray_t: 0..RAYS-1;
  data_t: 0..1;

  line_t: record
    valid: boolean;
    key: key_t;
    data: data_t;
    bad: boolean;
  end;

  entry_rec_t: record
    valid: boolean;
    key: key_t;
    count: count_t;
    rays: array [slot_t] of ray_t;
  end;

  fill_msg_t: record
    valid: boolean;
    data: data_t;
  end;

  return_msg_t: record
    valid: boolean;
    data: data_t;
    hit: boolean;
  end;

  replay_t: enum { NO_REPLAY, REPLAY_READY, REPLAY_BLOCKED };
  ray_state_t: enum { IDLE, OUT };
  ray_rec_t: record
    state: ray_state_t;
    key: key_t;
  end;

  invalidate_t: enum { INV_IDLE, INV_WAIT, INV_DONE };

var
  ways: array [way_t] of line_t;
  victim: way_t;
  table: array [entry_t] of entry_rec_t;
  armed: boolean;

  lookups: array [ray_t] of boolean;
  replays: array [ray_t] of replay_t;
  misses: array [key_t] of boolean;
  decoding: array [key_t] of boolean;
  fills: array [key_t] of fill_msg_t;
  returns: array [ray_t] of return_msg_t;

  rays: array [ray_t] of ray_rec_t;

  invalidate: invalidate_t;
  epoch: data_t;
  latest: array [key_t] of data_t;
  did_reset: boolean;
  did_inject: boolean;

-- keys 0 and 2 differ only in a bit that a four-slice tag leaves out
function tag_of(k: key_t): tag_t;
begin
  if k = 2 then
    return 0;
  end;
  return k;
end;

procedure touch(w: way_t);
begin
  victim := 1 - w;
end;

function entry_for(k: key_t): boolean;
begin
  for e: entry_t do
    if table[e].valid & table[e].key = k then
      return true;
    end;
  end;
  return false;
end;

procedure send_return(r: ray_t; d: data_t; hit: boolean);
begin
  if returns[r].valid then
    error "second return for one lookup";
  end;
  returns[r].valid := true;
  returns[r].data := d;
  returns[r].hit := hit;
end;

procedure handle_lookup(r: ray_t; k: key_t);
var
  found: boolean;
  placed: boolean;
begin
  -- tag compare
  for w: way_t do
    if ways[w].valid & tag_of(ways[w].key) = tag_of(k) then
      touch(w);
      if ways[w].bad | ways[w].key != k then
        ways[w].valid := false;
        undefine ways[w].key;
        undefine ways[w].data;
        undefine ways[w].bad;
        replays[r] := REPLAY_READY;
      else
        assert ways[w].data = latest[k] "hit returns data older than the key's latest fill";
        send_return(r, ways[w].data, true);
      end;
      return;
    end;
  end;

  -- merge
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

  -- allocate
  placed := false;
  for e: entry_t do
    if !placed & !table[e].valid then
      table[e].valid := true;
      table[e].key := k;
      table[e].count := 1;
      table[e].rays[0] := r;
      if misses[k] then
        error "second miss message for one key";
      end;
      misses[k] := true;
      placed := true;
    end;
  end;
  if !placed then
    replays[r] := REPLAY_BLOCKED;
  end;
end;

procedure handle_fill(k: key_t; d: data_t);
var
  target: way_t;
  chosen: boolean;
begin
  for e: entry_t do
    if table[e].valid & table[e].key = k then
      -- the way with an equal valid tag, else an invalid way, else the victim
      chosen := false;
      for w: way_t do
        if !chosen & ways[w].valid & tag_of(ways[w].key) = tag_of(k) then
          target := w;
          chosen := true;
        end;
      end;
      for w: way_t do
        if !chosen & !ways[w].valid then
          target := w;
          chosen := true;
        end;
      end;
      if !chosen then
        target := victim;
      end;
      ways[target].valid := true;
      ways[target].key := k;
      ways[target].data := d;
      ways[target].bad := armed;
      armed := false;
      touch(target);
      latest[k] := d;

      -- forward and free the entry
      for s: slot_t do
        if s < table[e].count then
          send_return(table[e].rays[s], d, false);
        end;
      end;
      undefine table[e];
      table[e].valid := false;

      -- wake every blocked replay
      for r: ray_t do
        if replays[r] = REPLAY_BLOCKED then
          replays[r] := REPLAY_READY;
        end;
      end;
      return;
    end;
  end;
  -- no entry: dropped
end;

procedure core_reset();
begin
  for w: way_t do
    undefine ways[w];
    ways[w].valid := false;
  end;
  victim := 0;
  for e: entry_t do
    undefine table[e];
    table[e].valid := false;
  end;
  armed := false;
  for k: key_t do
    misses[k] := false;
    decoding[k] := false;
    undefine fills[k];
    fills[k].valid := false;
  end;
  for r: ray_t do
    lookups[r] := false;
    undefine returns[r];
    returns[r].valid := false;
    undefine rays[r];
    rays[r].state := IDLE;
    replays[r] := NO_REPLAY;
  end;
end;

startstate "reset"
  core_reset();
  invalidate := INV_IDLE;
  epoch := 0;
  for k: key_t do
    latest[k] := 0;
  end;
  did_reset := false;
  did_inject := false;
end;

-- ports
ruleset r: ray_t; k: key_t do
  rule "port sends a lookup"
    rays[r].state = IDLE & invalidate != INV_WAIT
  ==>
  begin
    rays[r].state := OUT;
    rays[r].key := k;
    lookups[r] := true;
  end;
end;

ruleset r: ray_t do
  rule "port takes a return"
    returns[r].valid
  ==>
  begin
    if rays[r].state != OUT then
      error "return for a ray that is not waiting";
    end;
    if invalidate = INV_DONE & returns[r].data = 0 then
      error "return after the invalidate acknowledge carries old data";
    end;
    undefine rays[r];
    rays[r].state := IDLE;
    undefine returns[r];
    returns[r].valid := false;
  end;
end;

-- slice
ruleset r: ray_t do
  rule "slice takes a lookup"
    lookups[r]
  ==>
  begin
    lookups[r] := false;
    if rays[r].state != OUT then
      error "lookup from a ray that did not send it";
    end;
    handle_lookup(r, rays[r].key);
  end;
end;

ruleset r: ray_t do
  rule "slice replays a lookup"
    replays[r] = REPLAY_READY
  ==>
  begin
    replays[r] := NO_REPLAY;
    handle_lookup(r, rays[r].key);
  end;
end;

ruleset k: key_t do
  rule "slice takes a fill"
    fills[k].valid
  ==>
  var
    d: data_t;
  begin
    d := fills[k].data;
    undefine fills[k];
    fills[k].valid := false;
    handle_fill(k, d);
  end;
end;

rule "slice finishes the invalidate"
  invalidate = INV_WAIT
  & forall r: ray_t do !lookups[r] & replays[r] = NO_REPLAY & !returns[r].valid end
  & forall e: entry_t do !table[e].valid end
==>
begin
  for w: way_t do
    undefine ways[w];
    ways[w].valid := false;
  end;
  invalidate := INV_DONE;
end;

-- decoder
ruleset k: key_t do
  rule "decoder takes a miss"
    misses[k]
  ==>
  begin
    misses[k] := false;
    if decoding[k] | fills[k].valid then
      error "second miss for a key that is being decoded";
    end;
    decoding[k] := true;
  end;
end;

ruleset k: key_t do
  rule "decoder sends a fill"
    decoding[k]
  ==>
  begin
    decoding[k] := false;
    fills[k].valid := true;
    fills[k].data := epoch;
  end;
end;

-- register port and resets
rule "register port writes INVALIDATE"
  invalidate = INV_IDLE
==>
begin
  invalidate := INV_WAIT;
  epoch := 1;
end;

rule "register port writes INJECT"
  !did_inject
==>
begin
  armed := true;
  did_inject := true;
end;

rule "core reset, the decoder discarding"
  !did_reset
==>
begin
  core_reset();
  did_reset := true;
end;

-- ownership
invariant "one entry per key"
  forall e1: entry_t do forall e2: entry_t do
    (e1 != e2 & table[e1].valid & table[e2].valid) -> table[e1].key != table[e2].key
  end end;

invariant "at most one valid way per tag"
  forall w1: way_t do forall w2: way_t do
    (w1 != w2 & ways[w1].valid & ways[w2].valid) -> tag_of(ways[w1].key) != tag_of(ways[w2].key)
  end end;

invariant "every entry has exactly one miss, decode or fill in flight"
  forall k: key_t do
    (entry_for(k) ->
      ((misses[k] ? 1 : 0) + (decoding[k] ? 1 : 0) + (fills[k].valid ? 1 : 0)) = 1)
    & (!entry_for(k) -> !misses[k] & !decoding[k] & !fills[k].valid)
  end;

-- order: a ray that waits is held in exactly one place
invariant "every waiting ray is in exactly one place"
  forall r: ray_t do
    rays[r].state = OUT ->
      ((lookups[r] ? 1 : 0)
       + (replays[r] != NO_REPLAY ? 1 : 0)
       + (returns[r].valid ? 1 : 0)
       + (exists e: entry_t do table[e].valid & exists s: slot_t do
            s < table[e].count & table[e].rays[s] = r end end ? 1 : 0)) = 1
  end;

-- data
invariant "no line holds data from before an acknowledged invalidate"
  invalidate = INV_DONE -> forall w: way_t do ways[w].valid -> ways[w].data = 1 end;

invariant "a valid good line holds its key's latest data"
  forall w: way_t do
    (ways[w].valid & !ways[w].bad) -> ways[w].data = latest[ways[w].key]
  end;

-- deadlock
liveness "every lookup is answered"
  forall r: ray_t do rays[r].state = IDLE end;
