-- Count and release pipeline of one slice, one core clock cycle per "clock" rule

const
  -- 0 is the design as specified, 1 to 12 enable one faulty rule each
  FAULT: 0;

  -- two entries of two slots, or three entries of one slot
  WAVES: 2;
  VERTICES: 2;
  SLOTS: WAVES * VERTICES;
  BLOCKS: WAVES * 2;
  MAX_LINES: 2;
  CREDIT_BLOCKS: 2;
  MAX_CREDITS: 2;
  MAX_COUNT: 3;
  INDICES: 3;

  -- faulty rules
  EXPORT_DONE_KEPT_AT_RELEASE: 1;
  EXPORT_DONE_NOT_DELAYED: 2;
  GATE_IGNORES_EXPORT_DONE: 3;
  ENTRY_CLEARED_LATE: 4;
  WALK_STOPS_AT_HEAD: 5;
  RELEASE_ANY_FINISHED: 6;
  RETIREMENT_DROPPED_WHOLE: 7;
  SATURATION_COUNTED_PER_SLOT: 8;
  RELEASE_FREES_FIRST_LINES_ONLY: 9;
  LOAD_TO_HEAD_ENTRY: 10;
  CREDIT_IGNORES_HELD_ENTRIES: 11;
  NO_CREDIT_CAP: 12;

type
  entry_t: 0..WAVES-1;
  wave_count_t: 0..WAVES;
  slot_t: 0..SLOTS-1;
  -- SLOTS stands for an index at or above SLOTS, and for an ignored index after predecode
  index_t: 0..SLOTS;
  position_t: 0..INDICES-1;
  matches_t: 0..INDICES;
  count_t: 0..MAX_COUNT;
  lines_t: 1..MAX_LINES;
  beat_t: 0..VERTICES*MAX_LINES-1;
  block_count_t: 0..BLOCKS;
  credit_count_t: 0..MAX_CREDITS+1;

var
  -- engine inputs of this cycle
  presented: boolean;
  engine_allocation: 0..MAX_LINES;
  engine_beat: boolean;
  engine_load: count_t;

  -- predecode register
  decoded_valid: boolean;
  decoded: array [position_t] of index_t;

  -- count array and its wave zero flags
  count: array [slot_t] of count_t;
  wave_zero: array [entry_t] of boolean;

  -- export writer
  exporting: wave_count_t;
  export_wave: entry_t;
  export_beat: beat_t;
  done_delayed: boolean;
  done_wave: entry_t;

  -- wave table, coalescer and credits
  allocated: array [entry_t] of boolean;
  export_done: array [entry_t] of boolean;
  lines: array [entry_t] of lines_t;
  release_delayed: array [entry_t] of boolean;
  head: entry_t;
  tail: entry_t;
  occupancy: wave_count_t;
  free_blocks: block_count_t;
  credits: credit_count_t;

  -- engine
  held: credit_count_t;

  -- model only
  live: array [entry_t] of boolean;
  references: array [slot_t] of count_t;
  decoded_legal: array [position_t] of boolean;
  next_release: entry_t;

function wave_of(s: slot_t): entry_t;
begin
  return s / VERTICES;
end;

function retirable(e: entry_t): boolean;
begin
  return allocated[e] & (export_done[e] | FAULT = GATE_IGNORES_EXPORT_DONE);
end;

-- An index is legal when its wave is exported complete and a reference is left for it.
-- Any other index is an error: out of range, in a free entry or a wave not yet
-- export-done, or beyond the references left.
function legal_index(i0: index_t; i1: index_t; i2: index_t; k: position_t): boolean;
var
  i: index_t;
  earlier: matches_t;
begin
  i := (k = 0 ? i0 : (k = 1 ? i1 : i2));
  if i = SLOTS | !live[wave_of(i)] | !export_done[wave_of(i)] then
    return false;
  end;
  earlier := 0;
  if k >= 1 & i0 = i then earlier := earlier + 1; end;
  if k >= 2 & i1 = i then earlier := earlier + 1; end;
  return references[i] > earlier;
end;

function live_waves(): wave_count_t;
var
  n: wave_count_t;
begin
  n := 0;
  for e: entry_t do
    if live[e] then n := n + 1; end;
  end;
  return n;
end;

function live_blocks(): block_count_t;
var
  n: block_count_t;
begin
  n := 0;
  for e: entry_t do
    if live[e] then n := n + lines[e]; end;
  end;
  return n;
end;

startstate "reset"
begin
  presented := false;
  undefine engine_allocation;
  undefine engine_beat;
  undefine engine_load;
  decoded_valid := false;
  undefine decoded;
  undefine decoded_legal;
  for s: slot_t do
    count[s] := 0;
    references[s] := 0;
  end;
  exporting := 0;
  export_wave := 0;
  export_beat := 0;
  done_delayed := false;
  undefine done_wave;
  for e: entry_t do
    wave_zero[e] := true;
    allocated[e] := false;
    export_done[e] := false;
    release_delayed[e] := false;
    live[e] := false;
  end;
  undefine lines;
  head := 0;
  tail := 0;
  occupancy := 0;
  free_blocks := BLOCKS;
  credits := 0;
  held := 0;
  next_release := 0;
end;

-- The inputs of a cycle are chosen in two steps: first the allocation of 1 or 2 lines
-- per vertex and the export beat with its count, then the retirement in the input
-- register (indices sorted, since their order does not matter), which clocks the cycle.
ruleset allocation: 0..MAX_LINES; beat: boolean; load: count_t do
  rule "engine presents its inputs"
    !presented
    & (allocation = 0 | held > 0)
    & (!beat | exporting > 0)
    & (load = 0 | (beat & export_beat % lines[export_wave] = 0))
  ==>
  begin
    presented := true;
    engine_allocation := allocation;
    engine_beat := beat;
    engine_load := load;
  end;
end;

ruleset retire: boolean; i0: index_t; i1: index_t; i2: index_t do
rule "clock"
  presented
  & (retire | (i0 = 0 & i1 = 0 & i2 = 0))
  & i0 <= i1 & i1 <= i2
==>
var
  allocation: 0..MAX_LINES;
  beat: boolean;
  load: count_t;
  index: array [position_t] of index_t;
  legal: array [position_t] of boolean;
  gated: array [position_t] of index_t;
  finished: array [entry_t] of boolean;
  matches: array [slot_t] of matches_t;
  legal_matches: array [slot_t] of matches_t;
  next_count: array [slot_t] of count_t;
  errors: 0..INDICES;
  expected_errors: 0..INDICES;
  e: entry_t;
  s: slot_t;
  released: wave_count_t;
  run: boolean;
  grant: boolean;
begin
  allocation := engine_allocation;
  beat := engine_beat;
  load := engine_load;
  index[0] := i0;
  index[1] := i1;
  index[2] := i2;

  -- predecode: indices outside a retirable wave are ignored
  for k: position_t do
    legal[k] := retire & legal_index(i0, i1, i2, k);
    if retire & index[k] != SLOTS then
      gated[k] := (retirable(wave_of(index[k])) ? index[k] : SLOTS);
    else
      gated[k] := SLOTS;
    end;
  end;

  -- finished waves, from registered state
  for w: entry_t do
    finished[w] := allocated[w] & export_done[w] & wave_zero[w];
  end;

  -- count update from the predecode register
  errors := 0;
  expected_errors := 0;
  for t: slot_t do
    matches[t] := 0;
    legal_matches[t] := 0;
  end;
  if decoded_valid then
    for k: position_t do
      if !decoded_legal[k] then
        expected_errors := expected_errors + 1;
      end;
      if decoded[k] = SLOTS then
        errors := errors + 1;
      else
        matches[decoded[k]] := matches[decoded[k]] + 1;
        if decoded_legal[k] then
          legal_matches[decoded[k]] := legal_matches[decoded[k]] + 1;
        end;
      end;
    end;
  end;
  for t: slot_t do
    if matches[t] > count[t] then
      errors := errors + (FAULT = SATURATION_COUNTED_PER_SLOT ? 1 : matches[t] - count[t]);
    end;
  end;
  if FAULT = RETIREMENT_DROPPED_WHOLE & errors > 0 then
    for t: slot_t do
      matches[t] := 0;
    end;
  end;
  assert errors = expected_errors "every ignored or saturated index is counted once";
  for t: slot_t do
    assert matches[t] >= legal_matches[t] "legal indices still count beside a bad one";
    if matches[t] > count[t] then
      next_count[t] := 0;
    else
      next_count[t] := count[t] - matches[t];
    end;
  end;

  -- export: vertex-major beats, count load on attribute-0 beats, export-done reported
  -- one cycle after the last beat so that the wave zero flags include its load
  if done_delayed then
    export_done[done_wave] := true;
    done_delayed := false;
    undefine done_wave;
  end;
  if beat then
    e := export_wave;
    if export_beat % lines[e] = 0 then
      s := (FAULT = LOAD_TO_HEAD_ENTRY ? head : e) * VERTICES + export_beat / lines[e];
      assert matches[s] = 0 "a load never meets a decrement";
      next_count[s] := load;
      references[s] := load;
    end;
    if export_beat + 1 = VERTICES * lines[e] then
      if FAULT = EXPORT_DONE_NOT_DELAYED then
        export_done[e] := true;
      else
        done_delayed := true;
        done_wave := e;
      end;
      export_beat := 0;
      export_wave := (e + 1) % WAVES;
      exporting := exporting - 1;
    else
      export_beat := export_beat + 1;
    end;
  end;

  -- credit grant on registered state
  grant := credits < MAX_CREDITS + (FAULT = NO_CREDIT_CAP ? 1 : 0)
    & occupancy + (FAULT = CREDIT_IGNORES_HELD_ENTRIES ? 0 : credits) + 1 <= WAVES
    & BLOCKS - free_blocks + (credits + 1) * CREDIT_BLOCKS <= BLOCKS;

  -- release coalescer: the run of finished waves from the tail
  for w: entry_t do
    if release_delayed[w] then
      allocated[w] := false;
      export_done[w] := false;
      release_delayed[w] := false;
    end;
  end;
  released := 0;
  run := true;
  for j: 0..WAVES-1 do
    e := (tail + j) % WAVES;
    if FAULT = WALK_STOPS_AT_HEAD & (j > 0 | head = tail) & e = head then
      run := false;
    end;
    if FAULT = RELEASE_ANY_FINISHED then
      run := true;
    end;
    run := run & finished[e];
    if run then
      assert live[e] "an entry and its lines are freed exactly once";
      assert e = next_release "waves are released in order";
      assert forall v: 0..VERTICES-1 do
          count[e * VERTICES + v] = 0 & references[e * VERTICES + v] = 0
          & legal_matches[e * VERTICES + v] = 0
        end
        "no wave is released before its export is done and all its counts are zero";
      live[e] := false;
      next_release := (e + 1) % WAVES;
      if FAULT = ENTRY_CLEARED_LATE then
        release_delayed[e] := true;
      else
        allocated[e] := false;
        if FAULT != EXPORT_DONE_KEPT_AT_RELEASE then
          export_done[e] := false;
        end;
      end;
      if FAULT != RELEASE_FREES_FIRST_LINES_ONLY | released = 0 then
        free_blocks := free_blocks + lines[e];
      end;
      undefine lines[e];
      released := released + 1;
    end;
  end;
  tail := (tail + released) % WAVES;

  -- wave zero flags, registered from the counts of this cycle
  for w: entry_t do
    wave_zero[w] := forall v: 0..VERTICES-1 do count[w * VERTICES + v] = 0 end;
  end;

  -- allocation takes the oldest credit, which named the head entry
  if allocation > 0 then
    e := head;
    assert !live[e] "an entry and its lines are freed exactly once";
    live[e] := true;
    allocated[e] := true;
    lines[e] := allocation;
    head := (e + 1) % WAVES;
    exporting := exporting + 1;
    free_blocks := free_blocks - allocation;
    held := held - 1;
  end;
  occupancy := occupancy + (allocation > 0 ? 1 : 0) - released;
  credits := credits + (grant ? 1 : 0) - (allocation > 0 ? 1 : 0);

  -- the engine may use a credit from the cycle after its grant
  if grant then
    held := held + 1;
  end;

  -- counts and the predecode register
  for t: slot_t do
    count[t] := next_count[t];
  end;
  decoded_valid := retire;
  if retire then
    for k: position_t do
      decoded[k] := gated[k];
      decoded_legal[k] := legal[k];
      if legal[k] then
        references[index[k]] := references[index[k]] - 1;
      end;
    end;
  else
    undefine decoded;
    undefine decoded_legal;
  end;

  presented := false;
  undefine engine_allocation;
  undefine engine_beat;
  undefine engine_load;
end;
end;

invariant "entries, lines and credits balance"
  occupancy = live_waves() & free_blocks + live_blocks() = BLOCKS & credits = held;

invariant "live waves and credits fit the ring"
  credits <= MAX_CREDITS
  & occupancy + credits <= WAVES
  & BLOCKS - free_blocks + credits * CREDIT_BLOCKS <= BLOCKS;

invariant "a free entry holds zero counts"
  forall s: slot_t do live[wave_of(s)] | count[s] = 0 end;

liveness "the ring drains"
  occupancy = 0 & !decoded_valid;
