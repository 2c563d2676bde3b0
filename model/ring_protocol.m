-- Ring protocol of one slice: credit, allocation, export, read, retirement, release

const
  -- 0 is the design as specified, 1 to 18 enable one faulty rule each
  FAULT: 0;

  -- core resets allowed in one run
  RESETS: 1;

  WAVES: 2;
  VERTICES: 2;
  BLOCKS: 4;
  MAX_LINES: 2;
  CREDIT_BLOCKS: 2;
  MAX_CREDITS: 2;
  RASTERS: 2;
  PRIMS: 1;
  LINK_DEPTH: 1;
  MAX_COUNT: 7;
  BEATS: VERTICES * MAX_LINES;

  -- faulty rules
  RETIRE_BEFORE_RESPONSE: 1;
  HANDOFF_AT_PORT: 2;
  CREDIT_IGNORES_HELD_LINES: 3;
  NO_LOWER_CLAMP: 4;
  NO_UPPER_CLAMP: 5;
  ALLOCATION_WITHOUT_CREDIT_TAKEN: 6;
  RELEASE_ANY_FINISHED: 7;
  RASTER_KEEPS_PRIMITIVES: 8;
  ENGINE_KEEPS_CREDITS: 9;
  FINISH_ON_RETIREMENT_ONLY: 10;
  CREDIT_IGNORES_HELD_ENTRIES: 11;
  ALLOCATION_TAKES_NEWEST_CREDIT: 12;
  LINE_HEAD_ADVANCES_ONE: 13;
  EXPORT_DONE_ONE_BEAT_EARLY: 14;
  CREDIT_NAMES_HEAD: 15;
  BEAT_TO_NEWEST_WAVE: 16;
  LOWER_CLAMP_ONE_WAVE: 17;
  LOWER_CLAMP_ONE_CREDIT: 18;

type
  entry_t: 0..WAVES-1;
  wave_count_t: 0..WAVES;
  vertex_t: 0..VERTICES-1;
  block_t: 0..BLOCKS-1;
  block_count_t: 0..BLOCKS;
  line_t: 0..BLOCKS*VERTICES-1;
  lines_t: 1..MAX_LINES;
  attr_t: 0..MAX_LINES-1;
  beat_t: 0..BEATS;
  count_t: 0..MAX_COUNT;
  raster_t: 0..RASTERS-1;
  prim_t: 0..PRIMS-1;
  shape_t: 0..3;
  credit_count_t: 0..MAX_CREDITS;
  link_count_t: 0..LINK_DEPTH;
  wave_limit_t: 0..WAVES+1;
  block_limit_t: 0..BLOCKS+1;

  -- line contents: the slot and attribute of the beat that wrote the line
  data_t: record
    entry: entry_t;
    vertex: vertex_t;
    attr: attr_t;
  end;

  wave_t: record
    live: boolean;
    lines: lines_t;
    base: block_t;
    beats: beat_t;
    count: array [vertex_t] of count_t;
    finished: boolean;
  end;

  link_kind_t: enum { AllocMessage, BeatMessage };

  link_message_t: record
    kind: link_kind_t;
    lines: lines_t;
    entry: entry_t;
    vertex: vertex_t;
    attr: attr_t;
    count: count_t;
    data: data_t;
  end;

  -- Primitive k of a wave goes to raster k, and shape is its vertex 0 references. In a
  -- wave that reaches, primitive 0 names vertex 0 of the next wave as its third vertex.
  planned_prim_t: record
    valid: boolean;
    shape: shape_t;
  end;

  engine_wave_t: record
    entry: entry_t;
    lines: lines_t;
    beats: beat_t;
    prim: array [raster_t] of planned_prim_t;
    reach: boolean;
  end;

  prim_state_t: enum { PrimFree, PrimHeld };
  read_state_t: enum { Unread, Reading, ReadDone };
  tag_state_t: enum { TagIdle, TagPending };

  -- lines are those of the wave that the primitive reads
  prim_rec_t: record
    state: prim_state_t;
    entry: entry_t;
    lines: lines_t;
    shape: shape_t;
    reach: boolean;
    next: entry_t;
    read: read_state_t;
  end;

  tag_rec_t: record
    state: tag_state_t;
    entry: entry_t;
    vertex: vertex_t;
    attr: attr_t;
  end;

var
  -- slice
  wave: array [entry_t] of wave_t;
  head: entry_t;
  tail: entry_t;
  occupancy: wave_count_t;
  line_head: block_t;
  line_used: block_count_t;
  credits: credit_count_t;
  ring: array [line_t] of data_t;
  wave_limit: wave_limit_t;
  block_limit: block_limit_t;
  limits_written: boolean;
  limits_fresh: boolean;
  error_beat: boolean;
  error_retirement: boolean;
  error_read: boolean;
  resets: 0..RESETS;

  -- export link from the engine to the slice
  export_link: array [0..LINK_DEPTH-1] of link_message_t;
  export_link_count: link_count_t;

  -- engine
  held: array [0..MAX_CREDITS-1] of entry_t;
  held_count: credit_count_t;
  exporting: array [0..MAX_CREDITS-1] of engine_wave_t;
  exporting_count: credit_count_t;

  -- raster units
  prim: array [raster_t] of array [prim_t] of prim_rec_t;
  tag: array [raster_t] of array [prim_t] of tag_rec_t;

function line_of(base: block_t; attr: attr_t; vertex: vertex_t): line_t;
begin
  return ((base + attr) % BLOCKS) * VERTICES + vertex;
end;

function references(shape: shape_t; reach: boolean; vertex: vertex_t): 0..3;
begin
  return vertex = 0 ? shape : 3 - shape - (reach ? 1 : 0);
end;

function export_done(e: entry_t): boolean;
begin
  return wave[e].live
    & wave[e].beats + (FAULT = EXPORT_DONE_ONE_BEAT_EARLY ? 1 : 0)
      >= VERTICES * wave[e].lines;
end;

-- oldest live wave that still takes beats, WAVES if none
function export_target(): wave_count_t;
var
  e: entry_t;
begin
  for k: 0..WAVES-1 do
    if FAULT = BEAT_TO_NEWEST_WAVE then
      e := (tail + occupancy + WAVES - 1 - k) % WAVES;
    else
      e := (tail + k) % WAVES;
    end;
    if k < occupancy & !export_done(e) then
      return e;
    end;
  end;
  return WAVES;
end;

function beat_in_link(e: entry_t): boolean;
begin
  return exists k: 0..LINK_DEPTH-1 do
    k < export_link_count & export_link[k].kind = BeatMessage
    & export_link[k].data.entry = e
  end;
end;

-- the slice has taken every beat of the engine's wave k
function taken(k: 0..MAX_CREDITS-1): boolean;
begin
  return k < exporting_count
    & exporting[k].beats = VERTICES * exporting[k].lines
    & (FAULT = HANDOFF_AT_PORT | !beat_in_link(exporting[k].entry));
end;

procedure check_finish(e: entry_t);
begin
  if export_done(e) & forall v: vertex_t do wave[e].count[v] = 0 end then
    wave[e].finished := true;
  end;
end;

procedure clear_wave(e: entry_t);
begin
  undefine wave[e];
  wave[e].live := false;
end;

procedure clear_prim(r: raster_t; i: prim_t);
begin
  undefine prim[r][i];
  prim[r][i].state := PrimFree;
end;

procedure clear_tag(r: raster_t; i: prim_t);
begin
  undefine tag[r][i];
  tag[r][i].state := TagIdle;
end;

procedure clear_slice();
begin
  for e: entry_t do
    clear_wave(e);
  end;
  undefine ring;
  head := 0;
  tail := 0;
  occupancy := 0;
  line_head := 0;
  line_used := 0;
  credits := 0;
  error_beat := false;
  error_retirement := false;
  error_read := false;
  undefine export_link;
  export_link_count := 0;
end;

procedure allocate(lines: lines_t; e: entry_t);
begin
  wave[e].live := true;
  wave[e].lines := lines;
  wave[e].base := line_head;
  wave[e].beats := 0;
  for v: vertex_t do
    wave[e].count[v] := 0;
  end;
  wave[e].finished := false;
  head := (e + 1) % WAVES;
  occupancy := occupancy + 1;
  line_head := (line_head + (FAULT = LINE_HEAD_ADVANCES_ONE ? 1 : lines)) % BLOCKS;
  line_used := line_used + lines;
end;

procedure pop_export_link();
var
  k: link_count_t;
begin
  k := 0;
  while k + 1 < export_link_count do
    export_link[k] := export_link[k + 1];
    k := k + 1;
  end;
  undefine export_link[export_link_count - 1];
  export_link_count := export_link_count - 1;
end;

procedure pop_held();
begin
  for k: 0..MAX_CREDITS-2 do
    if k + 1 < held_count then
      held[k] := held[k + 1];
    end;
  end;
  undefine held[MAX_CREDITS - 1];
  held_count := held_count - 1;
end;

startstate "reset"
begin
  clear_slice();
  wave_limit := WAVES;
  block_limit := BLOCKS;
  limits_written := false;
  limits_fresh := false;
  resets := 0;
  undefine held;
  held_count := 0;
  undefine exporting;
  exporting_count := 0;
  for r: raster_t do
    for i: prim_t do
      clear_prim(r, i);
      clear_tag(r, i);
    end;
  end;
end;

-- Slice

rule "slice grants a credit"
  credits < MAX_CREDITS
  & occupancy + (FAULT = CREDIT_IGNORES_HELD_ENTRIES ? 0 : credits) + 1 <= wave_limit
  & line_used + CREDIT_BLOCKS
    + (FAULT = CREDIT_IGNORES_HELD_LINES ? 0 : credits * CREDIT_BLOCKS)
    <= block_limit
==>
begin
  assert held_count < MAX_CREDITS "engine receives a credit beyond two";
  held[held_count] := (head + (FAULT = CREDIT_NAMES_HEAD ? 0 : credits)) % WAVES;
  held_count := held_count + 1;
  credits := credits + 1;
  limits_fresh := false;
end;

rule "slice takes an allocation"
  export_link_count > 0 & export_link[0].kind = AllocMessage
==>
var
  e: entry_t;
begin
  -- an allocation without a credit is ignored
  if credits > 0 then
    e := (FAULT = ALLOCATION_TAKES_NEWEST_CREDIT ? (head + credits - 1) % WAVES : head);
    assert export_link[0].entry = e "allocation gets the entry its credit named";
    allocate(export_link[0].lines, e);
    credits := credits - 1;
  end;
  pop_export_link();
end;

rule "slice takes a beat"
  export_link_count > 0 & export_link[0].kind = BeatMessage
==>
var
  e: wave_count_t;
  m: link_message_t;
begin
  m := export_link[0];
  e := export_target();
  if e = WAVES then
    error_beat := true;
  else
    assert m.data.entry = e "export beat belongs to the oldest wave still exporting";
    ring[line_of(wave[e].base, m.attr, m.vertex)] := m.data;
    if m.attr = 0 then
      wave[e].count[m.vertex] := m.count;
    end;
    wave[e].beats := wave[e].beats + 1;
    if FAULT != FINISH_ON_RETIREMENT_ONLY then
      check_finish(e);
    end;
  end;
  pop_export_link();
end;

ruleset lines: lines_t do
  rule "engine port presents an allocation without a credit"
    credits = 0
  ==>
  begin
    if FAULT = ALLOCATION_WITHOUT_CREDIT_TAKEN & occupancy < WAVES then
      allocate(lines, head);
    end;
  end;
end;

ruleset e: entry_t do
  rule "coalescer releases the oldest wave"
    wave[e].live & wave[e].finished
    & (FAULT = RELEASE_ANY_FINISHED | e = tail)
  ==>
  begin
    assert e = tail & wave[e].base = (line_head + BLOCKS - line_used) % BLOCKS
      "release frees the oldest wave and the oldest lines";
    for a: attr_t do
      for v: vertex_t do
        if a < wave[e].lines then
          undefine ring[line_of(wave[e].base, a, v)];
        end;
      end;
    end;
    line_used := line_used - wave[e].lines;
    occupancy := occupancy - 1;
    tail := (tail + 1) % WAVES;
    clear_wave(e);
  end;
end;

-- Software writes each limit once, as zero or beyond the ring, and the clamps bring it
-- to its smallest or largest value. The smallest limits hold two waves of the largest
-- size, because a primitive may name vertices of two consecutive waves.
ruleset wave_high: boolean; block_high: boolean do
  rule "limits written"
    !limits_written & (!wave_high | !block_high | FAULT = NO_UPPER_CLAMP)
  ==>
  var
    lowest_waves: wave_limit_t;
    lowest_blocks: block_limit_t;
  begin
    lowest_waves := (FAULT = LOWER_CLAMP_ONE_WAVE ? 1 : 2);
    lowest_blocks := (FAULT = LOWER_CLAMP_ONE_CREDIT ? 1 : 2) * CREDIT_BLOCKS;

    wave_limit := (wave_high ? WAVES + 1 : 0);
    block_limit := (block_high ? BLOCKS + 1 : 0);
    if FAULT != NO_UPPER_CLAMP then
      if wave_limit > WAVES then wave_limit := WAVES; end;
      if block_limit > BLOCKS then block_limit := BLOCKS; end;
    end;
    if FAULT != NO_LOWER_CLAMP then
      if wave_limit < lowest_waves then wave_limit := lowest_waves; end;
      if block_limit < lowest_blocks then block_limit := lowest_blocks; end;
    end;
    limits_written := true;
    limits_fresh := true;
  end;
end;

rule "core reset"
  resets < RESETS
==>
begin
  clear_slice();
  resets := resets + 1;

  if FAULT != ENGINE_KEEPS_CREDITS then
    undefine held;
    held_count := 0;
  end;
  undefine exporting;
  exporting_count := 0;

  for r: raster_t do
    for i: prim_t do
      clear_tag(r, i);
      if !(FAULT = RASTER_KEEPS_PRIMITIVES & prim[r][i].state = PrimHeld
           & prim[r][i].read = ReadDone) then
        clear_prim(r, i);
      end;
    end;
  end;
end;

-- Engine

ruleset lines: lines_t; prims: 0..RASTERS; shape0: 1..3; shape1: 1..3; reach: boolean do
  rule "engine allocates a wave"
    held_count > 0 & exporting_count < MAX_CREDITS & export_link_count < LINK_DEPTH
    & shape0 != 2 & shape1 != 2
    & (prims >= 1 | shape0 = 1) & (prims >= 2 | shape1 = 1)
    & (!reach | (prims >= 1 & shape0 = 1))
  ==>
  var
    e: entry_t;
  begin
    e := held[0];
    pop_held();

    exporting[exporting_count].entry := e;
    exporting[exporting_count].lines := lines;
    exporting[exporting_count].beats := 0;
    exporting[exporting_count].reach := reach;
    for r: raster_t do
      exporting[exporting_count].prim[r].valid := r < prims;
      if r < prims then
        exporting[exporting_count].prim[r].shape := (r = 0 ? shape0 : shape1);
      end;
    end;
    exporting_count := exporting_count + 1;

    undefine export_link[export_link_count];
    export_link[export_link_count].kind := AllocMessage;
    export_link[export_link_count].lines := lines;
    export_link[export_link_count].entry := e;
    export_link_count := export_link_count + 1;
  end;
end;

rule "engine sends a beat"
  exists k: 0..MAX_CREDITS-1 do
    k < exporting_count & exporting[k].beats < VERTICES * exporting[k].lines
  end
  & export_link_count < LINK_DEPTH
==>
var
  k: 0..MAX_CREDITS;
  v: vertex_t;
  a: attr_t;
  count: count_t;
begin
  k := 0;
  while exporting[k].beats = VERTICES * exporting[k].lines do
    k := k + 1;
  end;

  -- attribute-major order, so the attribute-0 beats carry the counts first
  v := exporting[k].beats % VERTICES;
  a := exporting[k].beats / VERTICES;
  count := (v = 0 & k > 0 & exporting[k - 1].reach ? 1 : 0);
  for r: raster_t do
    if exporting[k].prim[r].valid then
      count := count + references(exporting[k].prim[r].shape, r = 0 & exporting[k].reach, v);
    end;
  end;

  undefine export_link[export_link_count];
  export_link[export_link_count].kind := BeatMessage;
  export_link[export_link_count].vertex := v;
  export_link[export_link_count].attr := a;
  if a = 0 then
    export_link[export_link_count].count := count;
  end;
  export_link[export_link_count].data.entry := exporting[k].entry;
  export_link[export_link_count].data.vertex := v;
  export_link[export_link_count].data.attr := a;
  export_link_count := export_link_count + 1;
  exporting[k].beats := exporting[k].beats + 1;
end;

-- Primitives reach the raster units once the slice has taken the last beat of every wave
-- they name, so a wave that reaches waits for the next wave's export.
rule "engine hands a wave to the raster units"
  taken(0)
  & (!exporting[0].reach | taken(1))
  & forall r: raster_t do
      !exporting[0].prim[r].valid
      | exists i: prim_t do prim[r][i].state = PrimFree end
    end
==>
var
  i: prim_t;
begin
  for r: raster_t do
    if exporting[0].prim[r].valid then
      i := 0;
      while prim[r][i].state != PrimFree do
        i := i + 1;
      end;
      prim[r][i].state := PrimHeld;
      prim[r][i].entry := exporting[0].entry;
      prim[r][i].shape := exporting[0].prim[r].shape;
      prim[r][i].reach := r = 0 & exporting[0].reach;
      if prim[r][i].reach then
        prim[r][i].next := exporting[1].entry;
        prim[r][i].lines := exporting[1].lines;
      else
        prim[r][i].lines := exporting[0].lines;
      end;
      prim[r][i].read := Unread;
    end;
  end;

  for k: 0..MAX_CREDITS-2 do
    if k + 1 < exporting_count then
      exporting[k] := exporting[k + 1];
    end;
  end;
  undefine exporting[MAX_CREDITS - 1];
  exporting_count := exporting_count - 1;
end;

-- Raster units and the read path

-- A primitive reads one line: its last attribute of vertex 1, or of vertex 0 when
-- vertex 1 is unused, or of vertex 0 of the next wave when it reaches.
ruleset r: raster_t; i: prim_t do
  rule "raster unit reads a vertex of its primitive"
    prim[r][i].state = PrimHeld & prim[r][i].read = Unread
    & tag[r][i].state = TagIdle
  ==>
  begin
    prim[r][i].read := Reading;
    tag[r][i].state := TagPending;
    if prim[r][i].reach then
      tag[r][i].entry := prim[r][i].next;
      tag[r][i].vertex := 0;
    else
      tag[r][i].entry := prim[r][i].entry;
      tag[r][i].vertex := (prim[r][i].shape = 3 ? 0 : VERTICES - 1);
    end;
    tag[r][i].attr := prim[r][i].lines - 1;
  end;
end;

ruleset r: raster_t; i: prim_t do
  -- reads wait in the crossbar and the slice read queue and are served in any order
  rule "slice serves a read and the raster unit takes the response"
    tag[r][i].state = TagPending
  ==>
  var
    e: entry_t;
    l: line_t;
  begin
    e := tag[r][i].entry;
    if wave[e].live then
      l := line_of(wave[e].base, tag[r][i].attr, tag[r][i].vertex);
      assert !isundefined(ring[l].entry)
        & ring[l].entry = tag[r][i].entry
        & ring[l].vertex = tag[r][i].vertex
        & ring[l].attr = tag[r][i].attr
        "read returns the line exported for its slot";
    else
      error_read := true;
    end;
    if prim[r][i].state = PrimHeld & prim[r][i].read = Reading then
      prim[r][i].read := ReadDone;
    end;
    clear_tag(r, i);
  end;

  rule "raster unit retires a primitive and the slice takes it"
    prim[r][i].state = PrimHeld
    & (prim[r][i].read = ReadDone
       | (FAULT = RETIRE_BEFORE_RESPONSE & prim[r][i].read = Reading))
  ==>
  var
    e: entry_t;
    n: 0..3;
  begin
    e := prim[r][i].entry;
    if export_done(e) then
      for v: vertex_t do
        n := references(prim[r][i].shape, prim[r][i].reach, v);
        if wave[e].count[v] < n then
          wave[e].count[v] := 0;
          error_retirement := true;
        else
          wave[e].count[v] := wave[e].count[v] - n;
        end;
      end;
      check_finish(e);
    else
      error_retirement := true;
    end;

    if prim[r][i].reach then
      e := prim[r][i].next;
      if export_done(e) & wave[e].count[0] > 0 then
        wave[e].count[0] := wave[e].count[0] - 1;
        check_finish(e);
      else
        error_retirement := true;
      end;
    end;
    clear_prim(r, i);
  end;
end;

-- Ownership

invariant "live waves and credits fit the ring"
  line_used + credits * CREDIT_BLOCKS <= BLOCKS
  & occupancy + credits <= WAVES;

invariant "a credit names a free entry"
  forall k: 0..MAX_CREDITS-1 do
    k >= held_count | !wave[held[k]].live
  end;

-- Waves and credits taken before a limit was lowered may exceed it, until the next credit.
invariant "live waves and credits fit the limits"
  limits_fresh
  | (line_used + credits * CREDIT_BLOCKS <= block_limit
     & occupancy + credits <= wave_limit);

invariant "live waves own disjoint lines"
  forall e0: entry_t do forall e1: entry_t do forall b: block_t do
    e0 = e1 | !wave[e0].live | !wave[e1].live
    | (b + BLOCKS - wave[e0].base) % BLOCKS >= wave[e0].lines
    | (b + BLOCKS - wave[e1].base) % BLOCKS >= wave[e1].lines
  end end end;

invariant "no read is pending on a released wave"
  forall r: raster_t do forall i: prim_t do
    tag[r][i].state != TagPending | wave[tag[r][i].entry].live
  end end;

invariant "no primitive is held on a released wave"
  forall r: raster_t do forall i: prim_t do
    prim[r][i].state != PrimHeld | wave[prim[r][i].entry].live
  end end;

invariant "no protocol error is counted"
  !error_beat & !error_retirement & !error_read;

-- Deadlock freedom

liveness "the ring drains"
  occupancy = 0 & export_link_count = 0 & exporting_count = 0
  & forall r: raster_t do forall i: prim_t do
      prim[r][i].state = PrimFree & tag[r][i].state = TagIdle
    end end;

liveness "a credit is granted"
  credits > 0;
