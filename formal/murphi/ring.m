-- Ring messages between three tiles and their ring stops, cycle by cycle
--
-- Scaled: three tiles with one core each, so at most two probes are outstanding against
-- a tile (probe queue of 2 for 28) and the inject queue holds 3. The wait bound is 2 cycles
-- instead of 16, and the decoder's hold-back after a broadcast is the loop of 3 cycles.
-- Left out: the take/steal arbiter and pop port (deque.m, here a pop is a take that
-- only matters in the race at count 1), the push ports and the
-- distributor, STEAL_THRESHOLD (a core may probe in any cycle the other rules allow),
-- victim mode and probe enable (rotate mode only), FLOW_TABLE, reset. Each of the stop's
-- eject registers is one stage with the tile's register behind it, and the tile's ring_out
-- register is the head of its inject queue. Descriptor 0 is plain and starts at tile 0,
-- descriptor 1 is atomic and starts at tile 1. The decoder sends two tile configuration
-- writes to one register, numbered 1 and 2.
-- Configuration and steal traffic together exceed five minutes with a second plain
-- descriptor, so make model also runs a steal setting: no configuration writes and a
-- third descriptor (plain, at tile 2), which a kept-slot overwrite needs.
-- At three stops no entering flit waits 2 cycles for a slot, so the starvation mark is
-- never set here. The slot model (slots.m) checks the slot and mark rules.
--
-- FAULT selects a broken rule for make model-faults (0 is the rule as specified).

const
  FAULT: 0;
  TILES: 3;
  WAIT_BOUND: 2;
  WAIT_LIMIT: 3;
  WAIT_CAP: 31;
  PROBE_SLOTS: 2;
  INJECT_SLOTS: 3;
  DESCRIPTORS: 2;
  DEQUE_SLOTS: DESCRIPTORS;
  ATOMIC_DESCRIPTOR: 1;
  WRITES: 2;

type
  Tile: 0..TILES-1;
  Descriptor: 0..DESCRIPTORS-1;
  Sequence: 0..WRITES;
  Wait: 0..WAIT_CAP;
  Kind: enum { Probe, Stolen, Refusal, Config };

  Flit: record
    valid: boolean;
    kind: Kind;
    dest: Tile;
    source: Tile;
    broadcast: boolean;
    reserved: boolean;
    holder: Tile;
    descriptor: Descriptor;
    sequence: Sequence;
  end;

  TileState: record
    inject: array [0..INJECT_SLOTS-1] of Flit;
    inject_fill: 0..INJECT_SLOTS;
    probe_queue: array [0..PROBE_SLOTS-1] of Tile;
    probe_fill: 0..PROBE_SLOTS;
    deque: array [0..DEQUE_SLOTS-1] of Descriptor;
    deque_count: 0..DEQUE_SLOTS;
    kept: Descriptor;
    outstanding: boolean;
    victim: Tile;
    config_value: Sequence;
  end;

var
  tile: array [Tile] of TileState;
  ring: array [Tile] of Flit;
  eject: array [Tile] of Flit;
  neighbour: array [Tile] of Flit;
  holds_mark: array [Tile] of boolean;
  entry_wait: array [Tile] of Wait;
  config_flit: Flit;
  config_wait: Wait;
  config_first: boolean;
  config_sent: Sequence;
  config_taken_last: boolean;
  broadcast_flight: 0..TILES;

function upstream(k: Tile): Tile;
begin
  return (k + TILES - 1) % TILES;
end;

function downstream(k: Tile): Tile;
begin
  return (k + 1) % TILES;
end;

-- A free slot keeps only its mark, so clear every other field.
procedure clear_flit(var f: Flit);
begin
  undefine f;
  f.valid := false;
  f.reserved := false;
end;

procedure strip_payload(var f: Flit);
begin
  if f.kind != Stolen then
    undefine f.descriptor;
  end;
  if f.kind != Config then
    undefine f.sequence;
    undefine f.broadcast;
  end;
  if !f.reserved then
    undefine f.holder;
  end;
end;

function holds(f: Flit; d: Descriptor): boolean;
begin
  return f.valid & f.kind = Stolen & f.descriptor = d;
end;

function copies(d: Descriptor): 0..40;
var n: 0..40;
begin
  n := 0;
  for t: Tile do
    for i: 0..DEQUE_SLOTS-1 do
      if i < tile[t].deque_count & tile[t].deque[i] = d then n := n + 1; end;
    end;
    if !isundefined(tile[t].kept) & tile[t].kept = d then n := n + 1; end;
    for i: 0..INJECT_SLOTS-1 do
      if i < tile[t].inject_fill & holds(tile[t].inject[i], d) then n := n + 1; end;
    end;
    if holds(ring[t], d) then n := n + 1; end;
    if holds(eject[t], d) then n := n + 1; end;
    if holds(neighbour[t], d) then n := n + 1; end;
  end;
  return n;
end;

function outside_home(d: Descriptor; home: Tile): boolean;
begin
  for t: Tile do
    for i: 0..INJECT_SLOTS-1 do
      if i < tile[t].inject_fill & holds(tile[t].inject[i], d) then return true; end;
    end;
    if holds(ring[t], d) | holds(eject[t], d) | holds(neighbour[t], d) then return true; end;
    if !isundefined(tile[t].kept) & tile[t].kept = d then return true; end;
    if t != home then
      for i: 0..DEQUE_SLOTS-1 do
        if i < tile[t].deque_count & tile[t].deque[i] = d then return true; end;
      end;
    end;
  end;
  return false;
end;

-- Entering flit for the stop's own tile (goes to the neighbour eject register)
function wants_eject(f: Flit; k: Tile): boolean;
begin
  return f.valid & f.dest = k & !(f.kind = Config & f.broadcast);
end;

-- Ring flit that the stop ejects (unicast for k, or a broadcast copy)
function for_stop(f: Flit; k: Tile): boolean;
begin
  return f.valid & ((f.kind = Config & f.broadcast) | f.dest = k);
end;

function distance(k: Tile; d: Tile): Tile;
begin
  return (d + TILES - k) % TILES;
end;

-- An empty slot without a mark, or one marked by another stop when the flit leaves the
-- ring no later than the holder. A broadcast leaves only at stop 0, a whole loop on.
function usable(s: Flit; k: Tile; f: Flit): boolean;
begin
  if s.valid then
    return false;
  end;
  if !s.reserved then
    return true;
  end;
  if f.kind = Config & f.broadcast then
    return false;
  end;
  return distance(k, f.dest) >= 1 & distance(k, f.dest) <= distance(k, s.holder);
end;

-- The decoder offers its flit in every cycle, except a unicast for tile 0 while a
-- broadcast is still on its way round.
function config_offered(): boolean;
begin
  return config_flit.valid
       & (config_flit.broadcast | config_flit.dest != 0 | broadcast_flight = 0);
end;

function next_victim(v: Tile; t: Tile): Tile;
var n: Tile;
begin
  n := downstream(v);
  if n = t & FAULT != 4 then
    n := downstream(n);
  end;
  return n;
end;

-- A core that pops accepts its kept slot and requests a take. A take and the push back
-- of the same descriptor leave the deque as it was, so only the take's race with a
-- steal at count 1 is kept.
function may_act(t: Tile): boolean;
begin
  return !isundefined(tile[t].kept)
       | (tile[t].deque_count = 1 & tile[t].probe_fill > 0);
end;

function may_probe(t: Tile): boolean;
begin
  if FAULT = 3 then
    return !tile[t].outstanding;
  end;
  return !tile[t].outstanding & isundefined(tile[t].kept) & (tile[t].victim != t | FAULT = 4);
end;

startstate
begin
  for t: Tile do
    undefine tile[t];
    tile[t].inject_fill := 0;
    tile[t].probe_fill := 0;
    tile[t].deque_count := 0;
    tile[t].outstanding := false;
    tile[t].victim := downstream(t);
    tile[t].config_value := 0;
    clear_flit(ring[t]);
    clear_flit(eject[t]);
    clear_flit(neighbour[t]);
    holds_mark[t] := false;
    entry_wait[t] := 0;
  end;
  tile[0].deque[0] := 0;
  tile[0].deque_count := 1;
  tile[1].deque[0] := ATOMIC_DESCRIPTOR;
  tile[1].deque_count := 1;
  if DESCRIPTORS > 2 then
    tile[2].deque[0] := 2;
    tile[2].deque_count := 1;
  end;
  clear_flit(config_flit);
  config_wait := 0;
  config_first := false;
  config_sent := 0;
  config_taken_last := false;
  broadcast_flight := 0;
end;

-- config_choice: 0 none, 1..TILES unicast to tile config_choice - 1, TILES + 1 broadcast
ruleset act0: boolean; act1: boolean; act2: boolean;
        probe0: boolean; probe1: boolean; probe2: boolean;
        config_choice: 0..TILES+1 do
rule "cycle"
  (act0 -> may_act(0)) & (act1 -> may_act(1)) & (act2 -> may_act(2))
  & (probe0 -> may_probe(0)) & (probe1 -> may_probe(1)) & (probe2 -> may_probe(2))
  & (config_choice > 0 -> (!config_flit.valid | FAULT = 8) & config_sent < WRITES)
==>
var
  act: array [Tile] of boolean;
  probe: array [Tile] of boolean;
  old_ring: array [Tile] of Flit;
  old_eject: array [Tile] of Flit;
  old_neighbour: array [Tile] of Flit;
  old_tile: array [Tile] of TileState;
  old_wait: array [Tile] of Wait;
  taken: array [Tile] of boolean;
  flip: boolean;
  u: Flit;
  t_flit: Flit;
  c_flit: Flit;
  t_valid: boolean;
  c_valid: boolean;
  t_local: boolean;
  c_local: boolean;
  to_eject: Flit;
  to_neighbour: Flit;
  to_ring: Flit;
  t_out: boolean;
  c_out: boolean;
  passing: boolean;
  t_slot: boolean;
  c_slot: boolean;
  wants_mark: boolean;
  config_taken: boolean;
  source: Tile;
  holder: Tile;
  answer: Flit;
  new_probe: Flit;
  arrived: Flit;
  took: boolean;
  stolen: boolean;
  thief: Tile;
begin
  act[0] := act0; act[1] := act1; act[2] := act2;
  probe[0] := probe0; probe[1] := probe1; probe[2] := probe2;
  old_ring := ring;
  old_eject := eject;
  old_neighbour := neighbour;
  old_tile := tile;
  old_wait := entry_wait;
  config_taken := false;
  flip := false;
  c_flit := config_flit;

  -- ring stops
  for k: Tile do
    source := upstream(k);
    u := old_ring[source];
    t_valid := old_tile[source].inject_fill > 0;
    if t_valid then
      t_flit := old_tile[source].inject[0];
    else
      clear_flit(t_flit);
    end;
    c_valid := k = 0 & config_offered();
    t_out := false;
    c_out := false;
    clear_flit(to_eject);
    clear_flit(to_neighbour);

    -- eject register: a unicast for tile k, or a copy of a broadcast. Fault 11 brings back
    -- the single eject register, which an entering flit for tile k takes from a ring flit
    -- after waiting, so that the ring flit stays on the ring.
    to_ring := u;
    if for_stop(u, k) then
      if FAULT = 11 & t_valid & wants_eject(t_flit, k) & old_wait[k] >= WAIT_BOUND & u.kind != Config then
        to_eject := t_flit;
        t_out := true;
      elsif FAULT = 11 & c_valid & wants_eject(c_flit, k) & config_wait >= WAIT_BOUND & u.kind != Config then
        to_eject := c_flit;
        c_out := true;
      else
        to_eject := u;
        if !(u.kind = Config & u.broadcast) | (k = 0 & FAULT != 1) then
          to_ring.valid := false;
        end;
      end;
    end;
    if to_eject.valid then
      to_eject.reserved := false;
      undefine to_eject.holder;
    end;
    eject[k] := to_eject;
    if to_ring.valid & u.kind = Config then
      assert !(u.broadcast & k = 0) & !(!u.broadcast & u.dest = k)
        "config-round: configuration flit sent round again";
    end;
    if to_ring.valid then
      assert !(u.kind = Config & u.broadcast & k = 0) & !(!(u.kind = Config & u.broadcast) & u.dest = k)
        "ring-lap: flit passed its destination stop";
    end;
    if !to_ring.valid then
      if to_ring.reserved then
        holder := to_ring.holder;
        clear_flit(to_ring);
        to_ring.reserved := true;
        to_ring.holder := holder;
      else
        clear_flit(to_ring);
      end;
    end;

    -- a mark that is back at its holder is cleared, and its slot is empty
    if to_ring.reserved & to_ring.holder = k then
      assert !to_ring.valid "mark-return: marked slot reached its holder full";
      to_ring.reserved := false;
      undefine to_ring.holder;
      holds_mark[k] := false;
    end;
    passing := to_ring.valid;

    -- neighbour eject register: an entering flit for tile k, tile k-1's or the decoder's
    t_local := t_valid & wants_eject(t_flit, k);
    c_local := c_valid & wants_eject(c_flit, k);
    if FAULT = 11 then
      if t_local & !t_out & !c_out & !to_eject.valid & !(c_local & config_first) then
        eject[k] := t_flit;
        t_out := true;
      elsif c_local & !t_out & !c_out & !to_eject.valid then
        eject[k] := c_flit;
        c_out := true;
      end;
    elsif t_local & c_local then
      if config_first then
        to_neighbour := c_flit;
        c_out := true;
      else
        to_neighbour := t_flit;
        t_out := true;
      end;
    elsif t_local then
      to_neighbour := t_flit;
      t_out := true;
    elsif c_local then
      to_neighbour := c_flit;
      c_out := true;
    end;
    neighbour[k] := to_neighbour;

    -- slot for entering flits
    t_slot := t_valid & !t_local & usable(to_ring, k, t_flit);
    c_slot := c_valid & !c_local & usable(to_ring, k, c_flit);
    if t_slot & c_slot then
      if config_first then
        t_slot := false;
      else
        c_slot := false;
      end;
    end;
    if t_slot | c_slot then
      if to_ring.reserved then
        holder := to_ring.holder;
      end;
      if t_slot then
        if to_ring.reserved then
          to_ring := t_flit;
          to_ring.reserved := true;
          to_ring.holder := holder;
        else
          to_ring := t_flit;
        end;
        t_out := true;
      else
        if to_ring.reserved then
          to_ring := c_flit;
          to_ring.reserved := true;
          to_ring.holder := holder;
        else
          to_ring := c_flit;
        end;
        c_out := true;
      end;
    end;

    -- the priority passes when its holder enters while the other side offers a flit
    if t_valid & c_valid then
      flip := (config_first & c_out) | (!config_first & t_out);
    end;

    -- starvation mark on the next passing flit without a mark
    wants_mark := (t_valid & !t_local & !t_out & old_wait[k] >= WAIT_BOUND)
                | (c_valid & !c_local & !c_out & config_wait >= WAIT_BOUND);
    if wants_mark & !holds_mark[k] & passing & !to_ring.reserved then
      to_ring.reserved := true;
      to_ring.holder := k;
      holds_mark[k] := true;
    end;
    if to_ring.valid then
      strip_payload(to_ring);
    end;
    ring[k] := to_ring;

    -- inject waits
    taken[upstream(k)] := t_out;
    if t_valid & !t_out then
      assert old_wait[k] < WAIT_CAP "inject-wait: counter overflow";
      entry_wait[k] := old_wait[k] + 1;
    else
      entry_wait[k] := 0;
    end;
    if k = 0 then
      config_taken := c_out;
      if c_valid & !c_out then
        assert config_wait < WAIT_CAP "inject-wait: counter overflow";
        config_wait := config_wait + 1;
      elsif c_out then
        config_wait := 0;
      end;
    end;
  end;
  if flip then
    config_first := !config_first;
  end;

  -- decoder: a unicast for tile 0 waits out a broadcast's loop, because the broadcast
  -- reaches tile 0 last
  if config_taken & config_flit.broadcast then
    broadcast_flight := TILES;
    if FAULT = 14 then
      broadcast_flight := TILES - 1;
    end;
    if FAULT = 7 then
      broadcast_flight := 0;
    end;
  elsif broadcast_flight > 0 then
    broadcast_flight := broadcast_flight - 1;
  end;
  if config_taken then
    assert !config_taken_last "decoder-gap: configuration injected in consecutive cycles";
    clear_flit(config_flit);
  end;
  config_taken_last := config_taken;
  if config_choice > 0 & !config_flit.valid then
    config_sent := config_sent + 1;
    config_flit.valid := true;
    config_flit.kind := Config;
    config_flit.sequence := config_sent;
    config_flit.reserved := false;
    if config_choice = TILES + 1 then
      config_flit.broadcast := true;
      config_flit.dest := 0;
    else
      config_flit.broadcast := false;
      config_flit.dest := config_choice - 1;
    end;
  end;

  -- tiles
  for t: Tile do
    clear_flit(answer);
    took := false;

    -- steal engine, one probe a cycle
    if old_tile[t].probe_fill > 0 then
      thief := old_tile[t].probe_queue[0];
      for i: 0..PROBE_SLOTS-2 do
        if i + 1 < tile[t].probe_fill then
          tile[t].probe_queue[i] := tile[t].probe_queue[i + 1];
        end;
      end;
      tile[t].probe_fill := tile[t].probe_fill - 1;
      undefine tile[t].probe_queue[tile[t].probe_fill];
      stolen := old_tile[t].deque_count >= 1
              & (old_tile[t].deque[0] != ATOMIC_DESCRIPTOR | FAULT = 9)
              & !(old_tile[t].deque_count = 1 & act[t] & FAULT != 10);
      answer.valid := true;
      answer.dest := thief;
      answer.source := t;
      answer.reserved := false;
      if stolen then
        answer.kind := Stolen;
        answer.descriptor := old_tile[t].deque[0];
        for i: 0..DEQUE_SLOTS-2 do
          if i + 1 < tile[t].deque_count then
            tile[t].deque[i] := tile[t].deque[i + 1];
          end;
        end;
        tile[t].deque_count := tile[t].deque_count - 1;
        undefine tile[t].deque[tile[t].deque_count];
      else
        answer.kind := Refusal;
      end;
    end;

    -- core pops: the kept slot's descriptor becomes local work
    if act[t] & !isundefined(old_tile[t].kept) then
      assert tile[t].deque_count < DEQUE_SLOTS "exactly-once: local deque overflow";
      tile[t].deque[tile[t].deque_count] := old_tile[t].kept;
      tile[t].deque_count := tile[t].deque_count + 1;
      undefine tile[t].kept;
      if FAULT != 3 then
        tile[t].outstanding := false;
      end;
    end;
    if act[t] & old_tile[t].deque_count = 1 & FAULT = 10 & old_tile[t].probe_fill > 0 then
      assert tile[t].deque_count < DEQUE_SLOTS "exactly-once: local deque overflow";
      tile[t].deque[tile[t].deque_count] := old_tile[t].deque[0];
      tile[t].deque_count := tile[t].deque_count + 1;
    end;

    -- ring_in and ring_in_neighbour decode, ring_in first
    if old_eject[t].valid & old_neighbour[t].valid then
      assert FAULT != 13 "cover-neighbour: a ring flit and a neighbour flit reach one tile";
      assert !(old_eject[t].kind = Config & old_neighbour[t].kind = Config)
        "config-order: two configuration flits at one tile in one cycle";
    end;
    for path: 0..1 do
    if path = 0 then
      arrived := old_eject[t];
    else
      arrived := old_neighbour[t];
    end;
    if arrived.valid then
      switch arrived.kind
        case Probe:
          assert arrived.dest = t "unexpected: probe at another tile";
          assert tile[t].probe_fill < PROBE_SLOTS "probe-queue: more probes than entries";
          tile[t].probe_queue[tile[t].probe_fill] := arrived.source;
          tile[t].probe_fill := tile[t].probe_fill + 1;
        case Stolen:
          assert arrived.dest = t "unexpected: answer at another tile";
          assert old_tile[t].outstanding "unexpected: stolen descriptor without a probe";
          assert arrived.source = old_tile[t].victim "unexpected: answer from another victim";
          assert isundefined(tile[t].kept) "kept-slot: stolen descriptor overwritten";
          tile[t].kept := arrived.descriptor;
          if FAULT = 3 then
            tile[t].outstanding := false;
          end;
        case Refusal:
          assert arrived.dest = t "unexpected: answer at another tile";
          assert old_tile[t].outstanding "unexpected: refusal without a probe";
          assert arrived.source = old_tile[t].victim "unexpected: answer from another victim";
          tile[t].outstanding := false;
          tile[t].victim := next_victim(old_tile[t].victim, t);
        case Config:
          assert arrived.broadcast | arrived.dest = t "unexpected: configuration at another tile";
          assert arrived.sequence > tile[t].config_value "config-order: write applied out of order";
          tile[t].config_value := arrived.sequence;
      end;
    end;
    end;

    -- inject queue: answer, then probe
    if taken[t] then
      for i: 0..INJECT_SLOTS-2 do
        if i + 1 < tile[t].inject_fill then
          tile[t].inject[i] := tile[t].inject[i + 1];
        end;
      end;
      tile[t].inject_fill := tile[t].inject_fill - 1;
      undefine tile[t].inject[tile[t].inject_fill];
    end;
    if answer.valid then
      assert tile[t].inject_fill < INJECT_SLOTS "inject-queue: more flits than entries";
      strip_payload(answer);
      tile[t].inject[tile[t].inject_fill] := answer;
      tile[t].inject_fill := tile[t].inject_fill + 1;
    end;
    if probe[t] then
      clear_flit(new_probe);
      new_probe.valid := true;
      new_probe.kind := Probe;
      new_probe.dest := old_tile[t].victim;
      new_probe.source := t;
      assert tile[t].inject_fill < INJECT_SLOTS "inject-queue: more flits than entries";
      tile[t].inject[tile[t].inject_fill] := new_probe;
      tile[t].inject_fill := tile[t].inject_fill + 1;
      tile[t].outstanding := true;
    end;
  end;
end;
end;

invariant "exactly-once: every descriptor held once"
  forall d: Descriptor do copies(d) = 1 end;

invariant "atomic: atomic descriptor stays on its tile"
  !outside_home(ATOMIC_DESCRIPTOR, 1);

function is_probe_for(f: Flit; v: Tile): boolean;
begin
  return f.valid & f.kind = Probe & f.dest = v;
end;

-- The steal engine may stall behind a full inject queue, so the queue bound rests on
-- the number of probes in flight against a tile, not on its service rate.
function probes_against(v: Tile): 0..20;
var n: 0..20;
begin
  n := tile[v].probe_fill;
  for t: Tile do
    for i: 0..INJECT_SLOTS-1 do
      if i < tile[t].inject_fill & is_probe_for(tile[t].inject[i], v) then n := n + 1; end;
    end;
    if is_probe_for(ring[t], v) then n := n + 1; end;
    if is_probe_for(eject[t], v) then n := n + 1; end;
    if is_probe_for(neighbour[t], v) then n := n + 1; end;
  end;
  return n;
end;

invariant "probe-queue: probes against a tile fit its queue"
  forall v: Tile do probes_against(v) <= PROBE_SLOTS end;

invariant "inject-wait: every entering flit waits a bounded time"
  config_wait <= WAIT_LIMIT & forall k: Tile do entry_wait[k] <= WAIT_LIMIT end;

function marks(k: Tile): 0..TILES;
var n: 0..TILES;
begin
  n := 0;
  for j: Tile do
    if ring[j].reserved & ring[j].holder = k then n := n + 1; end;
  end;
  return n;
end;

invariant "reservation: one mark per stop"
  forall k: Tile do marks(k) = (holds_mark[k] ? 1 : 0) end;
