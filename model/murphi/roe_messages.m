-- AR requests, R beats and the drain of the reorder buffer, one message at a time

const
  IDS: 2;
  SLOT: 4;
  CAPACITY: IDS * SLOT;
  BEATS: 14;
  BURSTS: 6;

  -- credit counters wrap at the smallest modulus that cannot alias (capacity plus one slot)
  WRAP: CAPACITY + SLOT;

type
  id_t: 0..IDS-1;
  position_t: 0..CAPACITY-1;
  beat_t: 0..BEATS-1;
  count_t: 0..BEATS;
  burst_t: 0..BURSTS-1;
  wrap_t: 0..WRAP-1;

  entry_t: record
    full: boolean;
    beat: beat_t;
  end;

var
  issued: 0..BURSTS;
  drained: count_t;
  drain_count: wrap_t;
  head: position_t;
  open: array [id_t] of 0..CAPACITY;
  written: array [id_t] of 0..SLOT-1;
  returned: array [id_t] of count_t;
  rob: array [position_t] of entry_t;

-- read sequence
-- record 0 is beats 0..6 and wraps after beat 2, record 1 is beats 7..13;
-- burst 4 fills a whole slot, so its credit compare reaches WRAP - 1
function first_beat(b: burst_t): beat_t;
begin
  switch b
    case 0: return 0;
    case 1: return 3;
    case 2: return 4;
    case 3: return 7;
    case 4: return 8;
    else return 12;
  endswitch;
end;

function last_beat(b: burst_t): beat_t;
begin
  switch b
    case 0: return 2;
    case 1: return 3;
    case 2: return 6;
    case 3: return 7;
    case 4: return 11;
    else return 13;
  endswitch;
end;

function slot_of(g: beat_t): id_t;
begin
  return (g / SLOT) % IDS;
end;

function position_of(g: beat_t): position_t;
begin
  return slot_of(g) * SLOT + g % SLOT;
end;

-- memory side
function requested(i: id_t): count_t;
var n: count_t;
begin
  n := 0;
  for b: burst_t do
    if b < issued & slot_of(first_beat(b)) = i then
      n := n + last_beat(b) - first_beat(b) + 1;
    end;
  end;
  return n;
end;

function nth_beat(i: id_t; k: count_t): beat_t;
var n: count_t;
begin
  n := 0;
  for b: burst_t do
    if b < issued & slot_of(first_beat(b)) = i then
      for g := first_beat(b) to last_beat(b) do
        if n = k then
          return g;
        end;
        n := n + 1;
      end;
    end;
  end;
  error "memory has no such beat";
end;

function credit(b: burst_t): boolean;
begin
  return (last_beat(b) + WRAP - drain_count) % WRAP < CAPACITY;
end;

procedure begin_readout();
begin
  issued := 0;
  drained := 0;
  drain_count := 0;
  head := 0;
  for i: id_t do
    open[i] := 0;
    written[i] := 0;
    returned[i] := 0;
  end;
  for p: position_t do
    rob[p].full := false;
    undefine rob[p].beat;
  end;
end;

startstate "start"
  begin_readout();
end;

-- AR handshake
rule "issue"
  issued < BURSTS & credit(issued)
==>
var i: id_t;
begin
  assert last_beat(issued) < drained + CAPACITY "credit compare disagrees with the drain";
  i := slot_of(first_beat(issued));
  open[i] := open[i] + last_beat(issued) - first_beat(issued) + 1;
  issued := issued + 1;
end;

-- R beat, any ID, in order within one ID
ruleset i: id_t do
  rule "beat"
    returned[i] < requested(i)
  ==>
  var g: beat_t;
      p: position_t;
  begin
    g := nth_beat(i, returned[i]);
    returned[i] := returned[i] + 1;

    if open[i] = 0 then
      error "beat on an ID with no outstanding beat";
    end;
    open[i] := open[i] - 1;

    p := i * SLOT + written[i];
    if rob[p].full then
      error "beat written over an undrained beat";
    end;
    rob[p].full := true;
    rob[p].beat := g;
    written[i] := (written[i] + 1) % SLOT;
  end;
end;

-- drain
rule "drain"
  drained < BEATS & rob[head].full
==>
begin
  assert head = position_of(drained) "head pointer out of step";
  assert rob[head].beat = drained "drained beat is not the one of that index";
  rob[head].full := false;
  undefine rob[head].beat;
  head := (head + 1) % CAPACITY;
  drained := drained + 1;
  drain_count := (drain_count + 1) % WRAP;
end;

-- next readout
rule "done"
  drained = BEATS
==>
begin
  assert issued = BURSTS "bursts left at the end";
  for i: id_t do
    assert open[i] = 0 & returned[i] = requested(i) "beats outstanding at the end";
  end;
  begin_readout();
end;

invariant "at most one slot outstanding on one ID"
  forall i: id_t do open[i] <= SLOT end;

invariant "at most the capacity requested and not drained"
  issued = 0 | last_beat(issued - 1) < drained + CAPACITY;

invariant "tracker counts the memory's outstanding beats"
  forall i: id_t do open[i] = requested(i) - returned[i] end;

liveness "readout completes"
  drained = BEATS;
