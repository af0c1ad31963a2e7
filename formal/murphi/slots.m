-- Ring stops alone with free traffic, cycle by cycle
--
-- Each tile may send a flit to any other tile in any cycle in which its ring_out is free, and
-- the tiles take every flit ejected to them, so the eject and neighbour eject registers are
-- not kept as state. Scaled: STOPS stops instead of 8, and the 16-cycle wait bound is
-- WAIT_BOUND. The wait limits follow the interface specification's derivation at this scale
-- (16 + 2 x 8 - 1 and 16 + 4 x 8 - 1 in the fabric).
-- At four stops and a bound of 1, free traffic sets marks at three stops at once. A bound of
-- 2 does not, and the decoder together with free traffic runs far past five minutes, so make
-- model also runs a decoder setting: DECODER 1 lets the decoder load a unicast or a broadcast
-- in any cycle after its last flit was taken, and TRAFFIC 1 sends every flit of a tile as far
-- as it can go (STOPS - 2 stops on).
-- Left out: flit kinds and payloads (the ring model covers them), the tile 0 hold-back after a
-- broadcast (it only removes decoder traffic), reset.
--
-- FAULT selects a broken rule for make model-faults (0 is the rule as specified).

const
  FAULT: 0;
  TRAFFIC: 0;
  DECODER: 0;
  STOPS: 4;
  WAIT_BOUND: 1;
  STOP_LIMIT: WAIT_BOUND + 2 * STOPS - 1;
  ZERO_LIMIT: WAIT_BOUND + 4 * STOPS - 1;
  WAIT_CAP: ZERO_LIMIT + 1;

type
  Stop: 0..STOPS-1;
  Wait: 0..WAIT_CAP;

  Slot: record
    valid: boolean;
    dest: Stop;
    broadcast: boolean;
    reserved: boolean;
    holder: Stop;
  end;

  Entry: record
    valid: boolean;
    dest: Stop;
    broadcast: boolean;
  end;

  Decision: record
    slot: Slot;
    t_taken: boolean;
    c_taken: boolean;
    c_broadcast_in: boolean;
    mark_set: boolean;
    mark_clear: boolean;
    flip: boolean;
    passed_destination: boolean;
    returned_full: boolean;
  end;

var
  ring: array [Stop] of Slot;
  entry: array [Stop] of Entry;
  entry_wait: array [Stop] of Wait;
  holds_mark: array [Stop] of boolean;
  config: Entry;
  config_wait: Wait;
  config_first: boolean;
  config_skip: boolean;
  config_gap: boolean;
  loading: 0..STOPS+1;

-- Fault 8 brings back the offer in every other cycle only.
function config_offered(): boolean;
begin
  return config.valid & (FAULT != 8 | !config_skip);
end;

function upstream(k: Stop): Stop;
begin
  return (k + STOPS - 1) % STOPS;
end;

procedure clear_slot(var s: Slot);
begin
  undefine s;
  s.valid := false;
  s.reserved := false;
end;

procedure clear_entry(var e: Entry);
begin
  undefine e;
  e.valid := false;
end;

-- Stops from k to d going downstream, 1 for the next stop
function distance(k: Stop; d: Stop): Stop;
begin
  return (d + STOPS - k) % STOPS;
end;

-- Rule 4: an empty slot without a mark, or one marked by another stop when the flit
-- leaves the ring no later than the holder.
function usable(s: Slot; k: Stop; f: Entry): boolean;
var reach: 0..STOPS;
begin
  if s.valid then
    return false;
  end;
  if !s.reserved then
    return true;
  end;
  if f.broadcast then
    return FAULT = 7;
  end;
  reach := distance(k, s.holder);
  if FAULT = 1 then
    reach := reach + 1;
  end;
  return distance(k, f.dest) >= 1 & distance(k, f.dest) <= reach;
end;

-- One stop's cycle, from the state at the start of the cycle
function decide(k: Stop): Decision;
var
  d: Decision;
  u: Slot;
  t: Entry;
  c: Entry;
  t_local: boolean;
  c_local: boolean;
  t_slot: boolean;
  c_slot: boolean;
  passing: boolean;
  wants_mark: boolean;
  mark_free: boolean;
  e_busy: boolean;
begin
  u := ring[upstream(k)];
  t := entry[k];
  if k = 0 & config_offered() then
    c := config;
  else
    clear_entry(c);
  end;
  d.t_taken := false;
  d.c_taken := false;
  d.c_broadcast_in := false;
  d.mark_set := false;
  d.mark_clear := false;
  d.flip := false;
  d.passed_destination := false;
  d.returned_full := false;

  -- rule 1: eject, remove or pass the upstream flit
  d.slot := u;
  e_busy := false;
  if u.valid then
    if u.broadcast then
      e_busy := true;
      if k = 0 & FAULT != 10 then
        d.slot.valid := false;
      end;
    elsif u.dest = k then
      e_busy := true;
      d.slot.valid := false;
    end;
  end;
  if d.slot.valid & ((d.slot.broadcast & k = 0) | (!d.slot.broadcast & d.slot.dest = k)) then
    d.passed_destination := true;
  end;

  -- rule 2: own mark back
  if d.slot.reserved & d.slot.holder = k then
    d.returned_full := d.slot.valid;
    d.slot.reserved := false;
    d.mark_clear := true;
  end;
  passing := d.slot.valid;

  -- rule 3: a flit for the stop's own tile goes to the neighbour eject register. Fault 3
  -- brings back the single eject register: it waits while the upstream flit claims it,
  -- and after WAIT_BOUND cycles displaces that flit, which stays on the ring.
  t_local := t.valid & !t.broadcast & t.dest = k;
  c_local := c.valid & !c.broadcast & c.dest = k;
  if FAULT = 3 & t_local then
    if !e_busy then
      d.t_taken := true;
    elsif entry_wait[k] >= WAIT_BOUND & u.valid & !u.broadcast then
      d.t_taken := true;
      d.slot.valid := true;
      d.passed_destination := true;
      passing := true;
    end;
  elsif t_local & c_local then
    if config_first then
      d.c_taken := true;
    else
      d.t_taken := true;
    end;
  else
    d.t_taken := t_local;
    d.c_taken := c_local;
  end;

  -- rule 4: the slot
  t_slot := t.valid & !t_local & usable(d.slot, k, t);
  c_slot := c.valid & !c_local & usable(d.slot, k, c);
  if t_slot & c_slot then
    if config_first then
      t_slot := false;
    else
      c_slot := false;
    end;
  end;
  if t_slot | c_slot then
    assert FAULT != 9 | !d.slot.reserved "cover-marked-fill: a flit entered a slot marked by another stop";
    if t_slot then
      d.slot.dest := t.dest;
      d.slot.broadcast := t.broadcast;
      d.t_taken := true;
    else
      d.slot.dest := c.dest;
      d.slot.broadcast := c.broadcast;
      d.c_taken := true;
      d.c_broadcast_in := c.broadcast;
    end;
    d.slot.valid := true;
    if !d.slot.reserved then
      undefine d.slot.holder;
    end;
  end;

  -- the priority passes when its holder enters while the other side offers a flit
  if t.valid & c.valid & FAULT != 6 then
    d.flip := (config_first & d.c_taken) | (!config_first & d.t_taken);
  end;

  -- rule 5: mark the next passing flit without a mark
  wants_mark := (t.valid & !t_local & !d.t_taken & entry_wait[k] >= WAIT_BOUND)
              | (c.valid & !c_local & !d.c_taken & config_wait >= WAIT_BOUND);
  mark_free := !holds_mark[k] | d.mark_clear | FAULT = 4;
  if wants_mark & mark_free & passing & !d.slot.reserved & FAULT != 2 then
    d.slot.reserved := true;
    d.slot.holder := k;
    d.mark_set := true;
  end;
  if !d.slot.valid then
    undefine d.slot.dest;
    undefine d.slot.broadcast;
    if !d.slot.reserved then
      undefine d.slot.holder;
    end;
  end;
  return d;
end;

function marks_held(): 0..STOPS;
var n: 0..STOPS;
begin
  n := 0;
  for k: Stop do
    if holds_mark[k] then n := n + 1; end;
  end;
  return n;
end;

function allowed_dest(k: Stop; d: Stop): boolean;
begin
  if d = upstream(k) then
    return false;
  end;
  if TRAFFIC = 1 then
    return distance(k, d) = STOPS - 2;
  end;
  return true;
end;

startstate
begin
  for k: Stop do
    clear_slot(ring[k]);
    clear_entry(entry[k]);
    entry_wait[k] := 0;
    holds_mark[k] := false;
  end;
  clear_entry(config);
  config_wait := 0;
  config_first := false;
  config_skip := false;
  config_gap := false;
  loading := 0;
end;

-- A cycle is taken in two parts: first each free ring_out (and the decoder) may load a new
-- flit, one stop after the other so that each choice is made once, then every stop steps.
ruleset k: Stop; dest: Stop do
rule "load"
  loading = k & !entry[k].valid & dest != upstream(k) & allowed_dest(k, dest)
==>
begin
  entry[k].valid := true;
  entry[k].dest := dest;
  entry[k].broadcast := false;
  loading := k + 1;
end;
end;

ruleset k: Stop do
rule "no load"
  loading = k
==>
begin
  loading := k + 1;
end;
end;

-- choice: 1..STOPS unicast to tile choice - 1, STOPS + 1 broadcast
ruleset choice: 1..STOPS+1 do
rule "decoder load"
  loading = STOPS & !config.valid & !config_gap & DECODER = 1
==>
begin
  config.valid := true;
  if choice = STOPS + 1 then
    config.broadcast := true;
    config.dest := 0;
  else
    config.broadcast := false;
    config.dest := choice - 1;
  end;
  loading := STOPS + 1;
end;
end;

rule "cycle"
  loading >= STOPS
==>
var
  decision: array [Stop] of Decision;
  flip: boolean;
begin
  for k: Stop do
    decision[k] := decide(k);
  end;
  flip := false;

  for k: Stop do
    assert !decision[k].passed_destination "ring-lap: flit passed its destination stop";
    assert !decision[k].returned_full "mark-return: marked slot reached its holder full";
    ring[k] := decision[k].slot;
    if decision[k].mark_clear then
      holds_mark[k] := false;
    end;
    if decision[k].mark_set then
      holds_mark[k] := true;
    end;
    if decision[k].flip then
      flip := true;
    end;

    -- tile k-1's ring_out
    if entry[k].valid & !decision[k].t_taken then
      if entry_wait[k] < WAIT_CAP then
        entry_wait[k] := entry_wait[k] + 1;
      end;
    else
      entry_wait[k] := 0;
      clear_entry(entry[k]);
    end;
  end;

  -- decoder: the next flit is loaded in the cycle after a take at the earliest
  config_skip := config_offered() & !decision[0].c_taken;
  config_gap := decision[0].c_taken;
  if config.valid & !decision[0].c_taken then
    if config_wait < WAIT_CAP then
      config_wait := config_wait + 1;
    end;
  else
    config_wait := 0;
    clear_entry(config);
  end;
  if flip then
    config_first := !config_first;
  end;
  loading := 0;

  assert FAULT != 5 | marks_held() < 3 "cover-three-marks: three stops hold marks";
end;

invariant "inject-wait: every entering flit waits a bounded time"
  config_wait <= ZERO_LIMIT & entry_wait[0] <= ZERO_LIMIT
  & forall k: Stop do k = 0 | entry_wait[k] <= STOP_LIMIT end;

function marks(k: Stop): 0..STOPS;
var n: 0..STOPS;
begin
  n := 0;
  for j: Stop do
    if ring[j].reserved & ring[j].holder = k then n := n + 1; end;
  end;
  return n;
end;

invariant "reservation: one mark per stop"
  forall k: Stop do marks(k) = (holds_mark[k] ? 1 : 0) end;
