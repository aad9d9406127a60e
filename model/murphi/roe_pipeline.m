-- reorder buffer pipeline, one rule firing per clock edge

const
  IDS: 2;
  SLOT: 4;
  CAPACITY: IDS * SLOT;
  BEATS: 14;
  BURSTS: 6;
  RECORDS: 2;
  QUEUE: 1;
  WRAP: CAPACITY + SLOT;
  NONE: CAPACITY;

  -- rules decided here; setting one to 0 gives its failing variant
  LOOKAHEAD: 1;
  STALL_LOAD: 1;
  DRAIN_AT_LEAVE: 1;
  BYPASS_CLEAR: 1;
  START_CLEAR: 1;

type
  id_t: 0..IDS-1;
  position_t: 0..CAPACITY-1;
  beat_t: 0..BEATS-1;
  count_t: 0..BEATS;
  burst_t: 0..BURSTS-1;
  record_t: 0..RECORDS-1;

  word_t: record
    valid: boolean;
    beat: beat_t;
    first: boolean;
    last: boolean;
  end;

var
  -- walker, reader and memory
  issued: 0..BURSTS;
  pushed: 0..RECORDS;
  popped: 0..RECORDS;
  open: array [id_t] of 0..CAPACITY;
  returned: array [id_t] of count_t;

  -- reorder buffer
  r_valid: boolean;
  r_id: id_t;
  r_beat: beat_t;
  table_valid: array [position_t] of boolean;
  table_beat: array [position_t] of beat_t;
  written: array [id_t] of 0..SLOT-1;
  taken: count_t;
  left: 0..BEATS;
  port: word_t;
  hold: word_t;
  rdata: word_t;

  -- downstream
  xbar: word_t;
  outreg: word_t;
  delivered: count_t;

  fresh: 0..NONE;
  readouts: 0..1;

-- read sequence, as in the message model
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

function record_of(b: burst_t): record_t;
begin
  if b < 3 then return 0; else return 1; end;
end;

function record_start(r: record_t): burst_t;
begin
  if r = 0 then return 0; else return 3; end;
end;

function record_length(r: record_t): count_t;
begin
  return 7;
end;

function starts_record(g: beat_t): boolean;
begin
  return g = 0 | g = 7;
end;

function ends_record(g: beat_t): boolean;
begin
  return g = 6 | g = 13;
end;

function slot_of(g: beat_t): id_t;
begin
  return (g / SLOT) % IDS;
end;

function position_of(g: beat_t): position_t;
begin
  return slot_of(g) * SLOT + g % SLOT;
end;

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

-- credit
function drain_count(): count_t;
begin
  if DRAIN_AT_LEAVE = 1 & port.valid then
    return taken - 1;
  end;
  return taken;
end;

function can_issue(): boolean;
begin
  return issued < BURSTS
    & pushed > record_of(issued)
    & (last_beat(issued) + WRAP - drain_count() % WRAP) % WRAP < CAPACITY;
end;

procedure empty(var w: word_t);
begin
  undefine w;
  w.valid := false;
end;

-- head check takes beat `taken` and tags it from the descriptor queue
procedure take(var w: word_t);
begin
  assert taken < BEATS "head past the read sequence";
  w.valid := true;
  w.beat := taken;
  if left = 0 then
    assert popped < pushed "descriptor queue empty at a record's first beat";
    left := record_length(popped);
    popped := popped + 1;
    w.first := true;
  else
    w.first := false;
  end;
  left := left - 1;
  w.last := left = 0;
  taken := taken + 1;
end;

procedure start_read(var w: word_t);
var p: position_t;
begin
  p := taken % CAPACITY;
  assert table_beat[p] = taken "table holds another beat at the head";
  table_valid[p] := false;
  undefine table_beat[p];
  take(w);
end;

procedure begin_readout();
begin
  issued := 0;
  pushed := 0;
  popped := 0;
  for i: id_t do
    open[i] := 0;
    returned[i] := 0;
    if START_CLEAR = 1 | readouts = 0 then
      written[i] := 0;
    end;
  end;
  r_valid := false;
  undefine r_id;
  undefine r_beat;
  for p: position_t do
    table_valid[p] := false;
    undefine table_beat[p];
  end;
  taken := 0;
  left := 0;
  empty(port);
  empty(hold);
  empty(rdata);
  empty(xbar);
  empty(outreg);
  delivered := 0;
  fresh := NONE;
end;

startstate "reset"
  readouts := 0;
  begin_readout();
end;

ruleset ar_ready: boolean; r_choice: 0..IDS; out_ready: boolean do
rule "edge"
  (r_choice = IDS | returned[r_choice] < requested(r_choice))
  & (!ar_ready | can_issue())
==>
var
  enable_out, enable_xbar, enable_read: boolean;
  head: position_t;
  r_position: position_t;
  r_head, table_head, bypassed, stalled_load: boolean;
  next_port, next_hold, next_rdata: word_t;
  i: id_t;
begin
  -- output port
  if outreg.valid & out_ready then
    assert outreg.beat = delivered "output out of order";
    assert outreg.first = starts_record(outreg.beat) "first tag wrong";
    assert outreg.last = ends_record(outreg.beat) "last tag wrong";
    delivered := delivered + 1;
  end;

  -- stage enables from registered valid bits
  enable_out := out_ready | !outreg.valid;
  enable_xbar := enable_out | !xbar.valid;
  enable_read := enable_xbar | !rdata.valid;

  -- head check
  head := taken % CAPACITY;
  if r_valid then
    r_position := r_id * SLOT + written[r_id];
  end;
  r_head := r_valid & taken < BEATS & r_position = head;
  table_head := taken < BEATS & table_valid[head];
  assert !(hold.valid & port.valid) "hold register and read port both loaded";

  next_port := port;
  next_hold := hold;
  next_rdata := rdata;
  bypassed := false;

  if enable_read then
    if hold.valid | port.valid then
      if hold.valid then
        next_rdata := hold;
      else
        next_rdata := port;
      end;
      empty(next_hold);
      empty(next_port);
      if r_head then
        take(next_hold);
        bypassed := true;
      elsif table_head then
        start_read(next_port);
      end;
    elsif r_head then
      take(next_rdata);
      bypassed := true;
      if LOOKAHEAD = 1 & taken < BEATS then
        if table_valid[taken % CAPACITY] then
          start_read(next_port);
        end;
      end;
    else
      if table_head then
        assert fresh = head "read data idle while the head beat waited in the table";
        start_read(next_port);
      end;
      empty(next_rdata);
    end;
  elsif STALL_LOAD = 1 & !hold.valid & !port.valid then
    if r_head then
      take(next_hold);
      bypassed := true;
    elsif table_head then
      start_read(next_port);
    end;
  end;

  -- ROB write of the beat in the R input register
  fresh := NONE;
  if r_valid then
    if open[r_id] = 0 then
      error "beat on an ID with no outstanding beat";
    end;
    open[r_id] := open[r_id] - 1;
    if !bypassed | BYPASS_CLEAR = 0 then
      if table_valid[r_position] then
        error "beat written over an undrained beat";
      end;
      if next_port.valid & position_of(next_port.beat) = r_position then
        error "beat written at the address on the read port";
      end;
      table_valid[r_position] := true;
      table_beat[r_position] := r_beat;
      fresh := r_position;
    end;
    written[r_id] := (written[r_id] + 1) % SLOT;
  end;

  -- downstream stages
  if enable_out then
    outreg := xbar;
  end;
  if enable_xbar then
    xbar := rdata;
  end;
  rdata := next_rdata;
  hold := next_hold;
  port := next_port;

  -- R input register
  if r_choice = IDS then
    r_valid := false;
    undefine r_id;
    undefine r_beat;
  else
    r_valid := true;
    r_id := r_choice;
    r_beat := nth_beat(r_choice, returned[r_choice]);
    returned[r_choice] := returned[r_choice] + 1;
  end;

  -- descriptor push and AR handshake
  if pushed < RECORDS & pushed - popped < QUEUE & issued = record_start(pushed) then
    pushed := pushed + 1;
  end;
  if ar_ready then
    i := slot_of(first_beat(issued));
    open[i] := open[i] + last_beat(issued) - first_beat(issued) + 1;
    issued := issued + 1;
  end;
end;
end;

-- next readout
rule "done"
  delivered = BEATS
==>
begin
  assert issued = BURSTS & !r_valid "reads left at the end";
  for i: id_t do
    assert open[i] = 0 "beats outstanding at the end";
  end;
  for p: position_t do
    assert !table_valid[p] "beat left in the table";
  end;
  assert !port.valid & !hold.valid & !rdata.valid & !xbar.valid & !outreg.valid "word left in the pipeline";
  readouts := 1;
  begin_readout();
end;

invariant "at most one slot outstanding on one ID"
  forall i: id_t do open[i] <= SLOT end;

invariant "tracker counts the memory's outstanding beats"
  forall i: id_t do open[i] + returned[i] = requested(i) + (r_valid & r_id = i ? 1 : 0) end;

invariant "beats in order through the pipeline"
  (!outreg.valid | outreg.beat = delivered)
  & (!xbar.valid | xbar.beat = delivered + (outreg.valid ? 1 : 0))
  & (!rdata.valid | rdata.beat = delivered + (outreg.valid ? 1 : 0) + (xbar.valid ? 1 : 0))
  & (!(hold.valid | port.valid) | (hold.valid ? hold.beat : port.beat) + 1 = taken);

invariant "no beat lost or duplicated"
  taken = delivered + (outreg.valid ? 1 : 0) + (xbar.valid ? 1 : 0) + (rdata.valid ? 1 : 0)
          + (hold.valid ? 1 : 0) + (port.valid ? 1 : 0);

liveness "readout completes"
  delivered = BEATS;
