-- index test and primitive assembly, one rule firing per clock cycle. The
-- index source, launch and setup are free in every cycle, and the shader
-- returns a token's credit at the end of the cycle in which setup takes it.
-- The index test compares the beat it holds with the tags at the start of
-- the cycle, and every table is written at its end.
--
-- stages: beat in the index test, one register stage to primitive assembly
-- (the beat's triangles and the token released in the same cycle), the
-- primitive assembly queue, the setup port. Triangles are formed by a copy of
-- the primitive assembly state kept in the index test, which gives the same
-- triangles as primitive assembly forming them one stage later.
--
-- every vertex that a triangle names is checked when the triangle is formed:
-- its slot must be live and not allocated again since primitive assembly took
-- the vertex. What happens to a triangle after that is the slot protocol
-- model's concern, so queue entries keep only their kind and their gate.

const
  SLOTS: 5;
  LANES: 2;
  RELEASE_AHEAD: 2;
  QUEUE_DEPTH: 3;
  VERTEX_DEPTH: 4;
  INDICES: 12;
  MASKED: INDICES;
  STALL_LIMIT: 6;

  -- 0: beats drawn freely each cycle from RANDOM_INDICES values, topology
  -- RANDOM_TOPOLOGY (0 list, 1 strip, 2 fan, 3 any, chosen by first beats),
  -- restarts (RANDOM_RESTART) on lanes from RANDOM_RESTART_LANE on, masked
  -- lanes (RANDOM_MASK), first and last beats (RANDOM_DRAWS)
  -- 1 and up: the fixed beat sequences in script_beat
  SCENARIO: 0;
  RANDOM_INDICES: 6;
  RANDOM_TOPOLOGY: 2;
  RANDOM_RESTART: 0;
  RANDOM_RESTART_LANE: 0;
  RANDOM_MASK: 0;
  RANDOM_DRAWS: 0;

  -- held set seen by the release logic
  --   0: primitive assembly's own state, one stage late, and the references
  --      of the beat in the index test
  --   1: the state after the beat in the index test, whether or not it is
  --      accepted in the cycle, and the beat's references
  --   2: the state after the last accepted beat, and the references of the
  --      beat in the index test
  HELD_RULE: 2;

  -- 1: the slots that the beat in the index test references are held
  HOLD_BEAT: 1;

  -- gate of triangles and tokens: 1 waits for the launch of every earlier
  -- miss, 0 for the latest miss of each slot named
  GATE_ALL_EARLIER: 1;

  -- 1: a token leaves only after its vertex was launched
  TOKEN_GATE: 1;

  -- 1 fails at the first triangle formed by a beat that follows a last beat
  -- without a first beat, which shows that a run reaches such triangles
  FAIL_ON_CONTINUATION: 0;

  -- 1 renumbers slots in allocation order after every cycle (and the
  -- indices of random beats), which keeps states few; 0 keeps the numbers
  -- of the design, for readable traces
  RENUMBER: 1;

  -- partners: 1 lets setup_ready fall and launches wait in any cycle, 0
  -- keeps setup ready and launches every vertex that holds a credit
  SETUP_STALLS: 1;
  LAUNCH_STALLS: 1;

type
  slot_t: 0..SLOTS-1;
  index_t: 0..INDICES-1;
  lane_t: 0..LANES-1;
  topology_t: enum { LIST, STRIP, FAN };

  -- reallocated: the slot was allocated again since the vertex took it
  vertex_t: record
    slot: slot_t;
    reallocated: boolean;
  end;

  -- list: open vertices in first, previous; strip: previous, last; fan:
  -- first, previous, last
  assembly_t: record
    topology: topology_t;
    count: 0..3;
    odd: boolean;
    first: vertex_t;
    previous: vertex_t;
    last: vertex_t;
  end;

  -- a masked lane has no index
  beat_t: record
    valid: boolean;
    index: array [lane_t] of index_t;
    restart: array [lane_t] of boolean;
    first: boolean;
    last: boolean;
    topology: topology_t;
  end;

  -- wait: launches still to come before the entry may leave
  entry_kind_t: enum { TRIANGLE, TOKEN };
  entry_t: record
    kind: entry_kind_t;
    wait: 0..VERTEX_DEPTH;
  end;

  slot_set_t: array [slot_t] of boolean;
  lane_slots_t: array [lane_t] of slot_t;
  lane_flags_t: array [lane_t] of boolean;
  lane_counts_t: array [lane_t] of 0..VERTEX_DEPTH;
  stage_entries_t: array [0..LANES] of entry_t;

var
  -- index test
  beat: beat_t;
  tag: array [slot_t] of index_t;
  live: array [slot_t] of boolean;
  fifo: array [0..SLOTS-1] of slot_t;
  fifo_count: 0..SLOTS;
  credits: 0..2*SLOTS;
  assembly: assembly_t;

  -- live slots in allocation order, oldest first
  order: array [0..SLOTS-1] of slot_t;
  order_count: 0..SLOTS;

  -- register stage to primitive assembly, and the state that primitive
  -- assembly itself has recorded (HELD_RULE 0 only)
  stage: stage_entries_t;
  stage_count: 0..LANES+1;
  stage_has_beat: boolean;
  stage_assembly: assembly_t;
  recorded: assembly_t;

  -- primitive assembly queue
  queue: array [0..QUEUE_DEPTH-1] of entry_t;
  queue_count: 0..QUEUE_DEPTH;

  -- slots of the misses waiting for launch, in miss order
  rob: array [0..VERTEX_DEPTH-1] of slot_t;
  rob_count: 0..VERTEX_DEPTH;

  -- index source and drain check
  script_position: 0..15;
  draining: boolean;
  stalled: 0..STALL_LIMIT;

  -- a last beat was accepted and no first beat since, kept only with
  -- FAIL_ON_CONTINUATION so that it adds no states otherwise
  closed: boolean;

-- index source

function no_beat(): beat_t;
var
  b: beat_t;
begin
  undefine b;
  b.valid := false;
  return b;
end;

function make_beat(i0: 0..INDICES; r0: boolean; i1: 0..INDICES; r1: boolean;
                   first: boolean; last: boolean; topology: topology_t): beat_t;
var
  b: beat_t;
begin
  undefine b;
  b.valid := true;
  if i0 < INDICES then
    b.index[0] := i0;
  endif;
  if i1 < INDICES then
    b.index[1] := i1;
  endif;
  b.restart[0] := r0;
  b.restart[1] := r1;
  b.first := first;
  b.last := last;
  b.topology := topology;
  return b;
end;

function script_length(): 0..15;
begin
  switch SCENARIO
    case 1: return 6;
    case 2: return 7;
    case 3: return 7;
    case 4: return 7;
    case 5: return 7;
    case 6: return 8;
    case 7: return 4;
    case 8: return 6;
    case 9: return 7;
    case 10: return 7;
  else
    return 0;
  endswitch;
end;

function script_beat(n: 0..15): beat_t;
begin
  switch SCENARIO

  -- fan of 12 vertices, every index new, so the fan is longer than SLOTS
  case 1:
    switch n
      case 0: return make_beat(0, false, 1, false, true, false, FAN);
      case 1: return make_beat(2, false, 3, false, false, false, FAN);
      case 2: return make_beat(4, false, 5, false, false, false, FAN);
      case 3: return make_beat(6, false, 7, false, false, false, FAN);
      case 4: return make_beat(8, false, 9, false, false, false, FAN);
      case 5: return make_beat(10, false, 11, false, false, true, FAN);
    endswitch;

  -- strip whose beats end on a hit of the oldest slot, so that primitive
  -- assembly holds a slot that the release is about to take
  case 2:
    switch n
      case 0: return make_beat(0, false, 1, false, true, false, STRIP);
      case 1: return make_beat(2, false, 3, false, false, false, STRIP);
      case 2: return make_beat(4, false, 1, false, false, false, STRIP);
      case 3: return make_beat(5, false, 3, false, false, false, STRIP);
      case 4: return make_beat(6, false, 4, false, false, false, STRIP);
      case 5: return make_beat(7, false, 5, false, false, false, STRIP);
      case 6: return make_beat(8, false, 6, false, false, true, STRIP);
    endswitch;

  -- list with a restart after every two indices: no triangle is formed, so
  -- every slot is released before or soon after its vertex is launched
  case 3:
    switch n
      case 0: return make_beat(0, false, 1, false, true, false, LIST);
      case 1: return make_beat(2, true, 3, false, false, false, LIST);
      case 2: return make_beat(4, true, 5, false, false, false, LIST);
      case 3: return make_beat(6, true, 7, false, false, false, LIST);
      case 4: return make_beat(8, true, 9, false, false, false, LIST);
      case 5: return make_beat(10, true, 11, false, false, false, LIST);
      case 6: return make_beat(0, true, 1, false, false, true, LIST);
    endswitch;

  -- list triangles split across beats, with hits on the oldest slots
  case 4:
    switch n
      case 0: return make_beat(0, false, 1, false, true, false, LIST);
      case 1: return make_beat(2, false, 3, false, false, false, LIST);
      case 2: return make_beat(4, false, 0, false, false, false, LIST);
      case 3: return make_beat(5, false, 6, false, false, false, LIST);
      case 4: return make_beat(1, false, 7, false, false, false, LIST);
      case 5: return make_beat(8, false, 2, false, false, false, LIST);
      case 6: return make_beat(9, false, 10, false, false, true, LIST);
    endswitch;

  -- fan restarted in the middle of a beat, while the beat may wait for
  -- released slots: the old first vertex is still named by the beat
  case 5:
    switch n
      case 0: return make_beat(0, false, 1, false, true, false, FAN);
      case 1: return make_beat(2, false, 3, false, false, false, FAN);
      case 2: return make_beat(4, false, 5, true, false, false, FAN);
      case 3: return make_beat(6, false, 7, true, false, false, FAN);
      case 4: return make_beat(8, false, 9, true, false, false, FAN);
      case 5: return make_beat(10, false, 11, true, false, false, FAN);
      case 6: return make_beat(0, false, 1, false, false, true, FAN);
    endswitch;

  -- two draws with the same indices: the second must miss on every index
  -- while the first draw's slots are still live, and masked lanes
  case 6:
    switch n
      case 0: return make_beat(0, false, 1, false, true, false, STRIP);
      case 1: return make_beat(2, false, MASKED, false, false, false, STRIP);
      case 2: return make_beat(3, false, 0, false, false, true, STRIP);
      case 3: return make_beat(MASKED, false, MASKED, false, true, true, FAN);
      case 4: return make_beat(0, false, 1, false, true, false, FAN);
      case 5: return make_beat(2, false, 2, false, false, false, FAN);
      case 6: return make_beat(3, false, MASKED, false, false, false, FAN);
      case 7: return make_beat(1, false, 4, false, false, true, FAN);
    endswitch;

  -- strip of three vertices closed on one triangle, then without a first
  -- beat a strip of four vertices closed again
  case 7:
    switch n
      case 0: return make_beat(0, false, 1, false, true, false, STRIP);
      case 1: return make_beat(2, false, MASKED, false, false, true, STRIP);
      case 2: return make_beat(3, false, 4, false, false, false, STRIP);
      case 3: return make_beat(5, false, 6, false, false, true, STRIP);
    endswitch;

  -- list draws continued after a last beat that drops a pending vertex, the
  -- continuation hitting the slots of the closed draw
  case 8:
    switch n
      case 0: return make_beat(0, false, 1, false, true, false, LIST);
      case 1: return make_beat(2, false, 3, false, false, true, LIST);
      case 2: return make_beat(3, false, 1, false, false, false, LIST);
      case 3: return make_beat(4, false, 0, false, false, true, LIST);
      case 4: return make_beat(5, false, 2, false, false, false, LIST);
      case 5: return make_beat(3, false, 6, false, false, true, LIST);
    endswitch;

  -- strip draws continued after closing on two and on three triangles, the
  -- continuation hitting the slots of the closed draw
  case 9:
    switch n
      case 0: return make_beat(0, false, 1, false, true, false, STRIP);
      case 1: return make_beat(2, false, 3, false, false, true, STRIP);
      case 2: return make_beat(2, false, 3, false, false, false, STRIP);
      case 3: return make_beat(1, false, 4, false, false, false, STRIP);
      case 4: return make_beat(5, false, MASKED, false, false, true, STRIP);
      case 5: return make_beat(0, false, 6, false, false, false, STRIP);
      case 6: return make_beat(5, false, 7, false, false, true, STRIP);
    endswitch;

  -- fan draws continued after a last beat, each continuation's first vertex
  -- a hit on the closed draw's last vertex
  case 10:
    switch n
      case 0: return make_beat(0, false, 1, false, true, false, FAN);
      case 1: return make_beat(2, false, 3, false, false, true, FAN);
      case 2: return make_beat(3, false, 0, false, false, false, FAN);
      case 3: return make_beat(4, false, 5, false, false, false, FAN);
      case 4: return make_beat(6, false, MASKED, false, false, true, FAN);
      case 5: return make_beat(6, false, 7, false, false, false, FAN);
      case 6: return make_beat(1, false, 8, false, false, true, FAN);
    endswitch;
  endswitch;
  return no_beat();
end;

-- random beats: per lane an index, optionally with a restart or masked
const
  LANE_CHOICES: RANDOM_INDICES * (1 + RANDOM_RESTART) + RANDOM_MASK;
  FLAG_CHOICES: (RANDOM_TOPOLOGY = 3) ? 5 : ((RANDOM_DRAWS = 1) ? 3 : 1);
  RANDOM_BEATS: LANE_CHOICES * LANE_CHOICES * FLAG_CHOICES;

-- after renumbering the tags hold indices 0 up to the number of tags less
-- one, so a lane takes one of those or the next unused index, which is
-- enough to reach every pattern of equal indices
function canonical_beat(c: 0..RANDOM_BEATS-1): boolean;
var
  tags: 0..SLOTS;
  next: 0..INDICES;
  lane_choice: 0..LANE_CHOICES-1;
  rest: 0..RANDOM_BEATS-1;
begin
  tags := 0;
  for s: slot_t do
    if !isundefined(tag[s]) then
      tags := tags + 1;
    endif;
  endfor;
  next := tags;
  rest := c;
  for l: lane_t do
    lane_choice := rest % LANE_CHOICES;
    rest := rest / LANE_CHOICES;
    if lane_choice < RANDOM_INDICES * (1 + RANDOM_RESTART) then
      if lane_choice >= RANDOM_INDICES & l < RANDOM_RESTART_LANE then
        return false;
      endif;
      if lane_choice % RANDOM_INDICES > next then
        return false;
      endif;
      if lane_choice % RANDOM_INDICES = next then
        next := next + 1;
      endif;
    endif;
  endfor;
  return true;
end;

function random_beat(c: 0..RANDOM_BEATS-1): beat_t;
var
  b: beat_t;
  lane_choice: 0..LANE_CHOICES-1;
  rest: 0..RANDOM_BEATS-1;
  flags: 0..4;
begin
  undefine b;
  b.valid := true;
  rest := c;
  for l: lane_t do
    lane_choice := rest % LANE_CHOICES;
    rest := rest / LANE_CHOICES;
    b.restart[l] := false;
    if lane_choice < RANDOM_INDICES * (1 + RANDOM_RESTART) then
      b.index[l] := lane_choice % RANDOM_INDICES;
      b.restart[l] := lane_choice >= RANDOM_INDICES;
    endif;
  endfor;
  flags := rest;

  -- with any topology: plain beat, first beat of a list, strip or fan, or
  -- last beat; with one topology: plain, first or last beat
  if RANDOM_TOPOLOGY = 3 then
    b.first := flags >= 1 & flags <= 3;
    b.last := flags = 4;
    switch flags
      case 1: b.topology := LIST;
      case 2: b.topology := STRIP;
      case 3: b.topology := FAN;
    endswitch;
  else
    b.first := flags = 1;
    b.last := flags = 2;
    if b.first then
      b.topology := assembly.topology;
    endif;
  endif;
  return b;
end;

-- primitive assembly

procedure clear_assembly(var a: assembly_t);
begin
  a.count := 0;
  a.odd := false;
  undefine a.first;
  undefine a.previous;
  undefine a.last;
end;

function held(a: assembly_t): slot_set_t;
var
  h: slot_set_t;
begin
  for s: slot_t do
    h[s] := false;
  endfor;
  if !isundefined(a.first.slot) then
    h[a.first.slot] := true;
  endif;
  if !isundefined(a.previous.slot) then
    h[a.previous.slot] := true;
  endif;
  if !isundefined(a.last.slot) then
    h[a.last.slot] := true;
  endif;
  return h;
end;

-- gate: the block knows a vertex by its slot only, so it waits for the
-- slot's latest miss
function launches_before(s: slot_t): 0..VERTEX_DEPTH;
var
  w: 0..VERTEX_DEPTH;
begin
  w := 0;
  for i: 0..VERTEX_DEPTH-1 do
    if i < rob_count then
      if rob[i] = s then
        w := i + 1;
      endif;
    endif;
  endfor;
  return w;
end;

-- a triangle of an accepted beat; a probe of a beat that is not accepted
-- only follows the state
procedure emit(var entries: stage_entries_t; var count: 0..LANES+1; formed: boolean;
               misses: 0..VERTEX_DEPTH; a: vertex_t; b: vertex_t; c: vertex_t);
var
  w: 0..VERTEX_DEPTH;
begin
  if formed then
    assert live[a.slot] & live[b.slot] & live[c.slot] "triangle names a released slot";
    assert !a.reallocated & !b.reallocated & !c.reallocated "triangle names a reallocated slot";
    if GATE_ALL_EARLIER = 1 then
      w := misses;
    else
      w := launches_before(a.slot);
      if launches_before(b.slot) > w then
        w := launches_before(b.slot);
      endif;
      if launches_before(c.slot) > w then
        w := launches_before(c.slot);
      endif;
    endif;
    entries[count].kind := TRIANGLE;
    entries[count].wait := w;
    count := count + 1;
  endif;
end;

procedure add_vertex(var a: assembly_t; v: vertex_t; var entries: stage_entries_t;
                     var count: 0..LANES+1; formed: boolean; misses: 0..VERTEX_DEPTH);
begin
  switch a.topology
  case LIST:
    if a.count = 0 then
      a.first := v;
      a.count := 1;
    elsif a.count = 1 then
      a.previous := v;
      a.count := 2;
    else
      emit(entries, count, formed, misses, a.first, a.previous, v);
      clear_assembly(a);
    endif;
  case STRIP:
    if a.count = 0 then
      a.last := v;
      a.count := 1;
    elsif a.count = 1 then
      a.previous := a.last;
      a.last := v;
      a.count := 2;
    else
      if a.odd then
        emit(entries, count, formed, misses, a.last, a.previous, v);
      else
        emit(entries, count, formed, misses, a.previous, a.last, v);
      endif;
      a.odd := !a.odd;
      a.previous := a.last;
      a.last := v;
    endif;
  case FAN:
    if a.count = 0 then
      a.first := v;
      a.count := 1;
    elsif a.count = 1 then
      a.last := v;
      a.count := 2;
    else
      emit(entries, count, formed, misses, a.first, a.last, v);
      a.previous := a.last;
      a.last := v;
      a.count := 3;
    endif;
  endswitch;
end;

-- lane slots of a beat against the tags at the start of the cycle; misses
-- take the released FIFO in lane order, and a slot stays unknown where the
-- FIFO is short
procedure look_up(b: beat_t; var slot: lane_slots_t; var hit: lane_flags_t;
                  var misses: 0..LANES);
var
  found: boolean;
begin
  misses := 0;
  for l: lane_t do
    undefine slot[l];
    hit[l] := false;
    if !isundefined(b.index[l]) then
      found := false;
      for j: lane_t do
        if j < l & !found & !isundefined(b.index[j]) then
          if b.index[j] = b.index[l] then
            if !isundefined(slot[j]) then
              slot[l] := slot[j];
            endif;
            hit[l] := hit[j];
            found := true;
          endif;
        endif;
      endfor;
      if !found & !b.first then
        for s: slot_t do
          if !isundefined(tag[s]) then
            if tag[s] = b.index[l] then
              slot[l] := s;
              hit[l] := true;
              found := true;
            endif;
          endif;
        endfor;
      endif;
      if !found then
        if misses < fifo_count then
          slot[l] := fifo[misses];
        endif;
        misses := misses + 1;
      endif;
    endif;
  endfor;
end;

procedure assemble_beat(var a: assembly_t; b: beat_t; slot: lane_slots_t;
                        var entries: stage_entries_t; var count: 0..LANES+1;
                        formed: boolean; misses: lane_counts_t);
var
  v: vertex_t;
begin
  if b.first then
    a.topology := b.topology;
    clear_assembly(a);
  endif;
  for l: lane_t do
    if !isundefined(b.index[l]) then
      if b.restart[l] then
        clear_assembly(a);
      endif;
      undefine v;
      if !isundefined(slot[l]) then
        v.slot := slot[l];
        v.reallocated := false;
      endif;
      add_vertex(a, v, entries, count, formed, misses[l]);
    endif;
  endfor;
  if b.last then
    clear_assembly(a);
  endif;
end;

procedure mark_vertex(var v: vertex_t; s: slot_t);
begin
  if !isundefined(v.slot) then
    if v.slot = s then
      v.reallocated := true;
    endif;
  endif;
end;

procedure mark_assembly(var a: assembly_t; s: slot_t);
begin
  mark_vertex(a.first, s);
  mark_vertex(a.previous, s);
  mark_vertex(a.last, s);
end;

procedure mark_reallocated(s: slot_t);
begin
  mark_assembly(assembly, s);
  if HELD_RULE = 0 then
    mark_assembly(recorded, s);
    if stage_has_beat then
      mark_assembly(stage_assembly, s);
    endif;
  endif;
end;

-- state reduction. Slots are told apart only by the state that names them,
-- so live slots are numbered in allocation order and released slots after
-- them in FIFO order. Random beats take any index, so only the pattern of
-- equal indices matters, and indices are renumbered in order of first use.

procedure renumber_vertex(var v: vertex_t; map: array [slot_t] of slot_t);
begin
  if !isundefined(v.slot) then
    v.slot := map[v.slot];
  endif;
end;

procedure renumber_assembly(var a: assembly_t; map: array [slot_t] of slot_t);
begin
  renumber_vertex(a.first, map);
  renumber_vertex(a.previous, map);
  renumber_vertex(a.last, map);
end;

procedure renumber_slots();
var
  map: array [slot_t] of slot_t;
  old_tag: array [slot_t] of index_t;
  old_live: array [slot_t] of boolean;
begin
  undefine map;
  for i: 0..SLOTS-1 do
    if i < order_count then
      assert isundefined(map[order[i]]) "renumbering is a bijection";
      map[order[i]] := i;
    endif;
  endfor;
  for i: 0..SLOTS-1 do
    if i < fifo_count then
      assert isundefined(map[fifo[i]]) "renumbering is a bijection";
      map[fifo[i]] := order_count + i;
    endif;
  endfor;
  for s: slot_t do
    assert !isundefined(map[s]) "renumbering is a bijection";
    for t: slot_t do
      assert s = t | map[s] != map[t] "renumbering is a bijection";
    endfor;
  endfor;

  old_tag := tag;
  old_live := live;
  for s: slot_t do
    if isundefined(old_tag[s]) then
      undefine tag[map[s]];
    else
      tag[map[s]] := old_tag[s];
    endif;
    live[map[s]] := old_live[s];
  endfor;
  for i: 0..SLOTS-1 do
    if i < order_count then
      order[i] := map[order[i]];
    endif;
    if i < fifo_count then
      fifo[i] := map[fifo[i]];
    endif;
  endfor;
  for i: 0..VERTEX_DEPTH-1 do
    if i < rob_count then
      rob[i] := map[rob[i]];
    endif;
  endfor;
  renumber_assembly(assembly, map);
  if HELD_RULE = 0 then
    renumber_assembly(recorded, map);
    if stage_has_beat then
      renumber_assembly(stage_assembly, map);
    endif;
  endif;
end;

procedure renumber_indices();
var
  map: array [index_t] of index_t;
  used: 0..INDICES;
begin
  undefine map;
  used := 0;
  for s: slot_t do
    if !isundefined(tag[s]) then
      if isundefined(map[tag[s]]) then
        map[tag[s]] := used;
        used := used + 1;
      endif;
      tag[s] := map[tag[s]];
    endif;
  endfor;
  if beat.valid then
    for l: lane_t do
      if !isundefined(beat.index[l]) then
        if isundefined(map[beat.index[l]]) then
          map[beat.index[l]] := used;
          used := used + 1;
        endif;
        beat.index[l] := map[beat.index[l]];
      endif;
    endfor;
  endif;
end;

-- launches go in miss order, so the live slots whose latest miss still waits
-- for launch are the newest in the allocation order, in the same order
function latest_misses_in_order(): boolean;
var
  place: 0..SLOTS;
  later: boolean;
begin
  place := order_count;
  for k: 0..VERTEX_DEPTH-1 do
    if k < rob_count then
      later := false;
      for j: 0..VERTEX_DEPTH-1 do
        if j > rob_count - 1 - k & j < rob_count then
          if rob[j] = rob[rob_count - 1 - k] then
            later := true;
          endif;
        endif;
      endfor;
      if live[rob[rob_count - 1 - k]] & !later then
        if place = 0 then
          return false;
        endif;
        place := place - 1;
        if order[place] != rob[rob_count - 1 - k] then
          return false;
        endif;
      endif;
    endif;
  endfor;
  return true;
end;

function same_vertex(a: vertex_t; b: vertex_t): boolean;
begin
  if isundefined(a.slot) | isundefined(b.slot) then
    return isundefined(a.slot) & isundefined(b.slot);
  endif;
  return a.slot = b.slot & a.reallocated = b.reallocated;
end;

function same_assembly(a: assembly_t; b: assembly_t): boolean;
begin
  return same_vertex(a.first, b.first) & same_vertex(a.previous, b.previous)
         & same_vertex(a.last, b.last);
end;

function drained(): boolean;
begin
  return !beat.valid & stage_count = 0 & !stage_has_beat & queue_count = 0 & rob_count = 0;
end;

procedure clock(choice: 0..RANDOM_BEATS; launch_go: boolean; setup_go: boolean);
var
  progress: boolean;
  slot: lane_slots_t;
  hit: lane_flags_t;
  misses: 0..LANES;
  accept: boolean;
  stage_free: boolean;
  new_stage: stage_entries_t;
  new_count: 0..LANES+1;
  new_assembly: assembly_t;
  hold: slot_set_t;
  probe: assembly_t;
  scratch: stage_entries_t;
  scratch_count: 0..LANES+1;
  released_slot: slot_t;
  released_place: 0..SLOTS-1;
  start_fifo_count: 0..SLOTS;
  start_order_count: 0..SLOTS;
  start_credits: 0..2*SLOTS;
  start_recorded: assembly_t;
  misses_up_to: lane_counts_t;
begin
  progress := false;
  start_fifo_count := fifo_count;
  start_order_count := order_count;
  start_credits := credits;
  start_recorded := recorded;
  for l: lane_t do
    misses_up_to[l] := 0;
  endfor;

  -- a beat that the source offers enters the index test now: its content
  -- matters from its first compare on, so it is chosen only then
  if !beat.valid & !draining then
    if SCENARIO = 0 then
      if choice < RANDOM_BEATS then
        beat := random_beat(choice);
      endif;
    elsif choice = 0 & script_position < script_length() then
      beat := script_beat(script_position);
      script_position := script_position + 1;
    endif;
  endif;

  -- setup port; the shader returns a token's credit
  if setup_go & queue_count > 0 then
    if queue[0].wait = 0 then
      if queue[0].kind = TOKEN then
        credits := credits + 1;
      endif;
      for i: 0..QUEUE_DEPTH-2 do
        if i + 1 < queue_count then
          queue[i] := queue[i+1];
        else
          undefine queue[i];
        endif;
      endfor;
      undefine queue[QUEUE_DEPTH-1];
      queue_count := queue_count - 1;
      progress := true;
    endif;
  endif;

  -- stage to primitive assembly queue
  stage_free := true;
  if stage_count > 0 | stage_has_beat then
    if queue_count + stage_count <= QUEUE_DEPTH then
      for i: 0..LANES do
        if i < stage_count then
          queue[queue_count] := stage[i];
          queue_count := queue_count + 1;
        endif;
      endfor;
      if HELD_RULE = 0 & stage_has_beat then
        recorded := stage_assembly;
      endif;
      undefine stage;
      stage_count := 0;
      stage_has_beat := false;
      undefine stage_assembly;
      progress := true;
    else
      stage_free := false;
    endif;
  endif;

  -- index test: compare, allocate, form triangles
  undefine new_stage;
  new_count := 0;
  accept := false;
  if beat.valid then
    look_up(beat, slot, hit, misses);
    accept := misses <= start_fifo_count & rob_count + LANES <= VERTEX_DEPTH & stage_free;
  endif;

  if accept then
    for l: lane_t do
      if hit[l] then
        assert live[slot[l]] "hit names a released slot";
      endif;
    endfor;

    if beat.first then
      for s: slot_t do
        undefine tag[s];
      endfor;
    endif;

    fifo_count := fifo_count - misses;
    for i: 0..SLOTS-1 do
      if i + misses < start_fifo_count then
        fifo[i] := fifo[i + misses];
      else
        undefine fifo[i];
      endif;
    endfor;

    for l: lane_t do
      if !isundefined(beat.index[l]) & !hit[l] then
        if !live[slot[l]] then
          for s: slot_t do
            if !isundefined(tag[s]) then
              assert tag[s] != beat.index[l] "miss on an index that a tag holds";
            endif;
          endfor;
          mark_reallocated(slot[l]);
          tag[slot[l]] := beat.index[l];
          live[slot[l]] := true;
          order[order_count] := slot[l];
          order_count := order_count + 1;
          rob[rob_count] := slot[l];
          rob_count := rob_count + 1;
        endif;
      endif;
      misses_up_to[l] := rob_count;
    endfor;

    new_assembly := assembly;
    assemble_beat(new_assembly, beat, slot, new_stage, new_count, true, misses_up_to);
    progress := true;

    if FAIL_ON_CONTINUATION = 1 then
      assert !closed | beat.first | new_count = 0 "triangle after idx_last without idx_first";
      if beat.first then
        closed := false;
      endif;
      if beat.last then
        closed := true;
      endif;
    endif;
  endif;

  -- release
  undefine released_slot;
  if start_fifo_count < RELEASE_AHEAD & stage_free then
    switch HELD_RULE
    case 0:
      hold := held(start_recorded);
    case 1:
      probe := assembly;
      if beat.valid then
        undefine scratch;
        scratch_count := 0;
        assemble_beat(probe, beat, slot, scratch, scratch_count, false, misses_up_to);
      endif;
      hold := held(probe);
    else
      hold := held(assembly);
    endswitch;
    if beat.valid & HOLD_BEAT = 1 then
      for l: lane_t do
        if !isundefined(slot[l]) then
          hold[slot[l]] := true;
        endif;
      endfor;
    endif;

    -- the slots live at the start of the cycle lead the order, ahead of any
    -- that this cycle's misses took
    for i: 0..SLOTS-1 do
      if i < start_order_count then
        if !hold[order[i]] & isundefined(released_slot) then
          released_slot := order[i];
          released_place := i;
        endif;
      endif;
    endfor;

    if !isundefined(released_slot) then
      if accept then
        for l: lane_t do
          if hit[l] then
            assert slot[l] != released_slot "slot released in the cycle that a beat hits it";
          endif;
        endfor;
      endif;
      live[released_slot] := false;
      undefine tag[released_slot];
      fifo[fifo_count] := released_slot;
      fifo_count := fifo_count + 1;
      for i: 0..SLOTS-2 do
        if i >= released_place & i + 1 < order_count then
          order[i] := order[i+1];
        endif;
      endfor;
      order_count := order_count - 1;
      undefine order[order_count];

      new_stage[new_count].kind := TOKEN;
      if TOKEN_GATE = 1 then
        if GATE_ALL_EARLIER = 1 then
          new_stage[new_count].wait := rob_count;
        else
          new_stage[new_count].wait := launches_before(released_slot);
        endif;
      else
        new_stage[new_count].wait := 0;
      endif;
      new_count := new_count + 1;
      progress := true;
    endif;
  endif;

  if new_count > 0 | accept & HELD_RULE = 0 then
    stage := new_stage;
    stage_count := new_count;
    stage_has_beat := accept;
    if HELD_RULE = 0 & accept then
      stage_assembly := new_assembly;
    endif;
  endif;
  if accept then
    assembly := new_assembly;
  endif;

  -- launch of the oldest miss, one credit each; the gate sees it next cycle
  if launch_go & rob_count > 0 & start_credits > 0 then
    credits := credits - 1;
    for i: 0..VERTEX_DEPTH-2 do
      if i + 1 < rob_count then
        rob[i] := rob[i+1];
      else
        undefine rob[i];
      endif;
    endfor;
    undefine rob[VERTEX_DEPTH-1];
    rob_count := rob_count - 1;
    for i: 0..QUEUE_DEPTH-1 do
      if i < queue_count then
        if queue[i].wait > 0 then
          queue[i].wait := queue[i].wait - 1;
        endif;
      endif;
    endfor;
    for i: 0..LANES do
      if i < stage_count then
        if stage[i].wait > 0 then
          stage[i].wait := stage[i].wait - 1;
        endif;
      endif;
    endfor;
    progress := true;
  endif;

  if accept then
    beat := no_beat();
  endif;

  if RENUMBER = 1 then
    renumber_slots();
    if SCENARIO = 0 then
      renumber_indices();
    endif;
  endif;

  if draining & !drained() then
    if progress then
      stalled := 0;
    else
      assert stalled < STALL_LIMIT - 1 "no progress while draining: deadlock";
      stalled := stalled + 1;
    endif;
  endif;
end;

startstate "reset"
begin
  beat := no_beat();
  undefine tag;
  for s: slot_t do
    live[s] := false;
    fifo[s] := s;
  endfor;
  fifo_count := SLOTS;
  undefine order;
  order_count := 0;
  credits := SLOTS;
  undefine assembly;
  switch RANDOM_TOPOLOGY
    case 0: assembly.topology := LIST;
    case 1: assembly.topology := STRIP;
  else
    assembly.topology := FAN;
  endswitch;
  clear_assembly(assembly);
  undefine stage;
  stage_count := 0;
  stage_has_beat := false;
  undefine stage_assembly;
  recorded := assembly;
  if HELD_RULE != 0 then
    undefine recorded;
  endif;
  undefine queue;
  queue_count := 0;
  undefine rob;
  rob_count := 0;
  script_position := 0;
  draining := false;
  stalled := 0;
  closed := false;
end;

-- partners and source are free in every cycle
ruleset choice: 0..RANDOM_BEATS; launch_go: boolean; setup_go: boolean do
  rule "cycle"
    !draining
    & (SCENARIO = 0 | choice <= 1)
    & (choice = ((SCENARIO = 0) ? RANDOM_BEATS : 1) | !beat.valid)
    & (SCENARIO != 0 | RENUMBER = 0 | choice = RANDOM_BEATS | canonical_beat(choice))
    & (launch_go -> rob_count > 0 & credits > 0)
    & (setup_go -> queue_count > 0)
    & (LAUNCH_STALLS = 0 -> launch_go = (rob_count > 0 & credits > 0))
    & (SETUP_STALLS = 0 -> setup_go = (queue_count > 0))
  ==>
  begin
    clock(choice, launch_go, setup_go);
  end;
end;

-- deadlock check: after the source stops, with every partner ready, some
-- progress must come within STALL_LIMIT cycles until the block is empty
rule "source stops"
  !draining
==>
begin
  draining := true;
  stalled := 0;
end;

rule "drain cycle"
  draining & !drained()
==>
begin
  clock(RANDOM_BEATS, true, true);
end;

invariant "credit count within SLOTS"
  credits <= SLOTS;

invariant "tags only on live slots"
  forall s: slot_t do
    isundefined(tag[s]) | live[s]
  end;

invariant "every slot is either live or released"
  forall s: slot_t do
    live[s] != (exists i: 0..SLOTS-1 do i < fifo_count & fifo[i] = s end)
  end;

invariant "allocation order holds exactly the live slots"
  order_count + fifo_count = SLOTS
  & forall s: slot_t do
      live[s] = (exists i: 0..SLOTS-1 do i < order_count & order[i] = s end)
    end;

invariant "misses waiting for launch follow the allocation order"
  latest_misses_in_order();

-- primitive assembly's own state lags the index test's copy by the stage
invariant "recorded state follows the index test"
  HELD_RULE != 0
  | (stage_has_beat ? same_assembly(stage_assembly, assembly)
                    : same_assembly(recorded, assembly));
