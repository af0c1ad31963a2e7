-- One deque of one core, with its take/steal arbiter, push merge and pop port, cycle by cycle
--
-- Scaled: depth 3, distributor FIFO 2 entries (6 in the tile), one distributor entry
-- for another deque stands for all of them.
-- Left out: the steal engine and ring (a steal request and a stolen descriptor for the
-- kept slot arrive at any cycle the rules allow), credits (the distributor sends only
-- when the FIFO has room), configuration, reset, data bits other than the tags below.
-- Descriptors carry a tag only: Plain, Atomic, or Marked (at most one live at a time).
-- Atomic descriptors come from the distributor only, because both sources write the
-- same entry path and a core source multiplies the states eightfold.
-- One marked descriptor, placed anywhere, catches loss, duplication and wrong order of
-- any single descriptor, so the others stay anonymous.
--
-- FAULT selects a broken rule for make model-faults (0 is the rule as specified).

const
  FAULT: 0;
  DEPTH: 3;
  PUSH_SLOTS: 3;
  DIST_SLOTS: 2;
  TAKE_SLOTS: 2;
  WAIT_LIMIT: 1;
  DIST_LIMIT: 1;

type
  Slot: 0..DEPTH-1;
  Count: 0..DEPTH;
  Tag: enum { Plain, Atomic, Marked };
  Entry: record
    tag: Tag;
    from_dist: boolean;
  end;
  DistEntry: record
    own: boolean;
    tag: Tag;
  end;

var
  -- deque and arbiter
  entry: array [Slot] of Entry;
  head: Slot;
  tail: Slot;
  count: Count;
  tail_atomic: boolean;

  -- reference list, oldest first
  reference: array [Slot] of Tag;
  reference_count: Count;

  -- push port and distributor FIFO
  push_queue: array [0..PUSH_SLOTS-1] of Tag;
  push_fill: 0..PUSH_SLOTS;
  push_ready: boolean;
  dist_queue: array [0..DIST_SLOTS-1] of DistEntry;
  dist_fill: 0..DIST_SLOTS;
  core_first: boolean;

  -- pop port
  take_queue: array [0..TAKE_SLOTS-1] of Tag;
  take_fill: 0..TAKE_SLOTS;
  shown: Tag;
  shown_valid: boolean;
  shown_stolen: boolean;
  kept_full: boolean;

  -- checks
  marked_live: boolean;
  core_wait: 0..WAIT_LIMIT+1;
  dist_wait: 0..DIST_LIMIT+1;

function next_slot(s: Slot): Slot;
begin
  return (s + 1) % DEPTH;
end;

function previous_slot(s: Slot): Slot;
begin
  return (s + DEPTH - 1) % DEPTH;
end;

function pop_tag(t: Tag): Tag;
begin
  if t = Marked then
    return Marked;
  end;
  return Plain;
end;

function marked_copies(): 0..20;
var n: 0..20;
begin
  n := 0;
  for s: Slot do
    if !isundefined(entry[s].tag) & entry[s].tag = Marked then n := n + 1; end;
  end;
  for i: 0..PUSH_SLOTS-1 do
    if i < push_fill & push_queue[i] = Marked then n := n + 1; end;
  end;
  for i: 0..DIST_SLOTS-1 do
    if i < dist_fill & dist_queue[i].own & dist_queue[i].tag = Marked then n := n + 1; end;
  end;
  for i: 0..TAKE_SLOTS-1 do
    if i < take_fill & take_queue[i] = Marked then n := n + 1; end;
  end;
  if shown_valid & !shown_stolen & shown = Marked then n := n + 1; end;
  return n;
end;

startstate
begin
  undefine entry;
  head := DEPTH - 1;
  tail := 0;
  count := 0;
  tail_atomic := false;
  undefine reference;
  reference_count := 0;
  undefine push_queue;
  push_fill := 0;
  push_ready := true;
  undefine dist_queue;
  dist_fill := 0;
  core_first := false;
  undefine take_queue;
  take_fill := 0;
  undefine shown;
  shown_valid := false;
  undefine shown_stolen;
  kept_full := false;
  marked_live := false;
  core_wait := 0;
  dist_wait := 0;
end;

-- core_push: 0 none, 1 Plain, 2 Marked
-- dist_in: 0 none, 1 for another deque, 2 Plain, 3 Atomic, 4 Marked
ruleset core_push: 0..2; dist_in: 0..4; other_drain: boolean; pop_ready: boolean;
        steal_request: boolean; kept_arrive: boolean do
rule "cycle"
  (core_push > 0 -> push_ready)
  & (core_push = 2 -> !marked_live)
  & (dist_in > 0 -> dist_fill < DIST_SLOTS)
  & (dist_in = 4 -> !marked_live & core_push != 2)
  & (other_drain -> dist_fill > 0 & !dist_queue[0].own)
  & (pop_ready -> shown_valid)
  & (steal_request -> count >= 1 & !tail_atomic)
  & (kept_arrive -> !kept_full & !(shown_valid & shown_stolen))
==>
var
  free: Count;
  core_waiting: boolean;
  dist_waiting: boolean;
  dist_room: boolean;
  core_push_grant: boolean;
  dist_push_grant: boolean;
  push_tag: Tag;
  take_request: boolean;
  take_grant: boolean;
  steal_grant: boolean;
  take_value: Entry;
  steal_value: Entry;
  accepted: boolean;
  take_entries: 0..TAKE_SLOTS;
  new_count: Count;
  start_count: Count;
  start_push_fill: 0..PUSH_SLOTS;
  had_work: boolean;
begin
  start_count := count;
  start_push_fill := push_fill;

  -- take and steal
  -- Grants come before the push merge, because a granted take lets the distributor
  -- fill the last free entry.
  take_entries := take_fill;
  if shown_valid & !shown_stolen then
    take_entries := take_entries + 1;
  end;
  take_request := take_entries < 2;
  take_grant := false;
  steal_grant := false;
  if count = 1 then
    if FAULT = 2 & steal_request then
      steal_grant := true;
    elsif FAULT = 1 then
      take_grant := take_request;
      steal_grant := steal_request;
    else
      take_grant := take_request;
      steal_grant := steal_request & !take_request;
    end;
  elsif count >= 2 then
    take_grant := take_request;
    steal_grant := steal_request;
  end;

  -- push merge
  free := DEPTH - count;
  core_waiting := push_fill > 0;
  dist_waiting := dist_fill > 0 & dist_queue[0].own;
  if FAULT = 12 then
    dist_room := free >= 2;
  elsif FAULT = 14 then
    dist_room := free >= 2 | (free = 1 & (take_grant | steal_grant));
  else
    dist_room := free >= 2 | (free = 1 & take_grant);
  end;
  core_push_grant := false;
  dist_push_grant := false;
  if core_waiting & dist_waiting then
    if dist_room & (FAULT != 16 | free >= 2) then
      core_push_grant := core_first;
      dist_push_grant := !core_first;
      if FAULT != 13 | free >= 2 then
        core_first := !core_first & FAULT != 4;
      end;
    elsif free = 1 then
      if FAULT = 6 then
        dist_push_grant := true;
      else
        core_push_grant := true;
      end;
    end;
  elsif dist_waiting then
    dist_push_grant := dist_room | (FAULT = 7 & free >= 1);
  elsif core_waiting then
    core_push_grant := free >= 1;
  end;

  if core_push_grant then
    push_tag := push_queue[0];
  elsif dist_push_grant then
    push_tag := dist_queue[0].tag;
  end;

  assert (core_waiting & free = 1 & !take_request) -> core_push_grant
    "case-3: last entry refused to a core with takes stopped";
  assert FAULT != 15 | !(dist_push_grant & free = 1)
    "cover-last-entry: distributor filled the last free entry";

  -- arbitration against the reference list
  assert (take_request & reference_count >= 1) -> take_grant "race: take refused with work";
  assert (steal_request & !steal_grant) ->
    (reference_count = 0 | (reference_count = 1 & take_grant)) "race: steal refused with work";

  if take_grant then
    take_value := entry[head];
    assert reference_count >= 1 "exactly-once: descriptor handed out twice";
    assert take_value.tag = reference[reference_count - 1] "lifo: take not newest";
    reference_count := reference_count - 1;
    undefine reference[reference_count];
  end;
  if steal_grant then
    steal_value := entry[tail];
    assert reference_count >= 1 "exactly-once: descriptor handed out twice";
    assert steal_value.tag = reference[0] "lifo: steal not oldest";
    assert steal_value.tag != Atomic "atomic: atomic descriptor stolen";
    for i: Slot do
      if i + 1 < reference_count then
        reference[i] := reference[i + 1];
      end;
    end;
    reference_count := reference_count - 1;
    undefine reference[reference_count];
    if steal_value.tag = Marked then
      marked_live := false;
    end;
  end;

  -- pointer update
  if steal_grant then
    undefine entry[tail];
    tail := next_slot(tail);
  end;
  if core_push_grant | dist_push_grant then
    if take_grant & FAULT != 3 then
      entry[head].tag := push_tag;
      entry[head].from_dist := dist_push_grant;
    else
      head := next_slot(head);
      entry[head].tag := push_tag;
      entry[head].from_dist := dist_push_grant;
    end;
    reference[reference_count] := push_tag;
    reference_count := reference_count + 1;
  elsif take_grant then
    undefine entry[head];
    head := previous_slot(head);
  end;
  new_count := count;
  if core_push_grant | dist_push_grant then new_count := new_count + 1; end;
  if take_grant then new_count := new_count - 1; end;
  if steal_grant then new_count := new_count - 1; end;
  count := new_count;
  if count >= 1 then
    tail_atomic := entry[tail].tag = Atomic;
  else
    tail_atomic := false;
  end;
  if FAULT = 8 & start_count = 0 then
    tail_atomic := false;
  end;

  -- core push wait
  if core_waiting & !core_push_grant & free >= 1 then
    core_wait := core_wait + 1;
  else
    core_wait := 0;
  end;

  -- distributor push wait
  -- Cycles without a take leave the count as it is, so only a push by the distributor clears it.
  if dist_waiting & !dist_push_grant then
    if take_grant & free >= 1 then
      dist_wait := dist_wait + 1;
    end;
  else
    dist_wait := 0;
  end;

  -- push port
  if core_push_grant then
    for i: 0..PUSH_SLOTS-2 do
      if i + 1 < push_fill then
        push_queue[i] := push_queue[i + 1];
      end;
    end;
    push_fill := push_fill - 1;
    undefine push_queue[push_fill];
  end;
  if core_push > 0 then
    assert push_fill < PUSH_SLOTS "push-loss: push at full port";
    switch core_push
      case 1: push_queue[push_fill] := Plain;
      case 2: push_queue[push_fill] := Marked; marked_live := true;
    end;
    push_fill := push_fill + 1;
  end;
  if FAULT = 10 then
    push_ready := start_push_fill < PUSH_SLOTS;
  else
    push_ready := push_fill < PUSH_SLOTS;
  end;

  -- distributor FIFO
  if dist_push_grant | other_drain then
    for i: 0..DIST_SLOTS-2 do
      if i + 1 < dist_fill then
        dist_queue[i] := dist_queue[i + 1];
      end;
    end;
    dist_fill := dist_fill - 1;
    undefine dist_queue[dist_fill];
  end;
  if dist_in > 0 then
    dist_queue[dist_fill].own := dist_in >= 2;
    switch dist_in
      case 1: undefine dist_queue[dist_fill].tag;
      case 2: dist_queue[dist_fill].tag := Plain;
      case 3: dist_queue[dist_fill].tag := Atomic;
      case 4: dist_queue[dist_fill].tag := Marked; marked_live := true;
    end;
    dist_fill := dist_fill + 1;
  end;

  -- pop port
  accepted := shown_valid & pop_ready;
  had_work := start_count >= 1 | take_fill > 0 | kept_full;
  if accepted & !shown_stolen then
    if shown = Marked then
      marked_live := false;
    end;
  end;
  if take_grant then
    take_queue[take_fill] := pop_tag(take_value.tag);
    take_fill := take_fill + 1;
  end;
  if accepted | !shown_valid then
    if kept_full then
      undefine shown;
      shown_valid := true;
      shown_stolen := true;
      kept_full := false;
    -- A take granted this cycle is presented at once when no older take waits,
    -- otherwise a core that pops every cycle sees a gap after each stolen descriptor.
    elsif take_fill > 0 & (FAULT != 9 | !take_grant | take_fill > 1) then
      shown := take_queue[0];
      shown_valid := true;
      shown_stolen := false;
      if FAULT != 11 then
        for i: 0..TAKE_SLOTS-2 do
          if i + 1 < take_fill then
            take_queue[i] := take_queue[i + 1];
          end;
        end;
        take_fill := take_fill - 1;
        undefine take_queue[take_fill];
      end;
    else
      undefine shown;
      shown_valid := false;
      undefine shown_stolen;
    end;
  end;
  if accepted then
    assert had_work -> shown_valid "pop-rate: bubble with work";
  end;
  if kept_arrive then
    kept_full := true;
  end;
end;
end;

invariant "lifo: deque matches reference"
  count = reference_count
  & forall i: Slot do
      i < count -> entry[(tail + i) % DEPTH].tag = reference[i]
    end;

invariant "exactly-once: marked descriptor copies"
  marked_copies() = (marked_live ? 1 : 0);

invariant "case-3: core push wait bounded"
  core_wait <= WAIT_LIMIT;

invariant "case-3: last entry kept for the core"
  count = DEPTH -> !entry[head].from_dist;

invariant "dist-wait: distributor held off by takes"
  dist_wait <= DIST_LIMIT;

