const
  SLOTS : 2;
  TAGS : 4;
  WRITES : 3;
  BUS_DEPTH : 2;
  FAULTS : 1;

  -- protocol choices, each set to false by a run that shows why it is needed
  CREDIT_ON_MISSING : true;
  SKIP_CREDITED : true;
  SLOT_TRACKING : true;
  MASKED_CONSUME : true;

  -- tag[0] in rotation over the writes, as a sequencer that only counts credits needs
  SLOTS_IN_ROTATION : false;

  CAPACITY : SLOTS * 2;

type
  half_t : 0..1;
  slot_t : 0..SLOTS-1;
  tag_t : 0..TAGS-1;
  index_t : 0..WRITES-1;
  count_t : 0..WRITES;
  bus_count_t : 0..BUS_DEPTH;
  credit_t : 0..CAPACITY+WRITES*2;

  write_t : record
    tag : tag_t;
    issued : boolean;
    sent : array [half_t] of boolean;
    done : array [half_t] of boolean;
    acked : array [half_t] of boolean;
    lost : array [half_t] of boolean;
  end;

  -- a stale field belongs to a write whose window has already passed
  field_t : record
    slot : slot_t;
    half : half_t;
    write : index_t;
    stale : boolean;
  end;

  store_t : record
    full : boolean;
    write : index_t;
    stale : boolean;
  end;

var
  writes : array [index_t] of write_t;
  write_count : count_t;

  bus : array [0..BUS_DEPTH-1] of field_t;
  bus_count : bus_count_t;

  lane : array [slot_t] of array [half_t] of store_t;
  credit_pulses : credit_t;

  credits : credit_t;
  last_slot : slot_t;

  faults : 0..FAULTS;
  missing_flags : 0..FAULTS;
  overrun_flags : 0..FAULTS;

function slot_of(tag : tag_t) : slot_t;
begin
  return tag % SLOTS;
end;

function live_data(slot : slot_t; half : half_t) : boolean;
begin
  return lane[slot][half].full & !lane[slot][half].stale;
end;

-- the window that the lane processes next, in command order
function next_window() : count_t;
begin
  for i : index_t do
    if i < write_count & writes[i].issued & !writes[i].done[1] then
      return i;
    end;
  end;
  return WRITES;
end;

-- the next half to send, in command order
function next_send() : count_t;
begin
  for i : index_t do
    if i < write_count & !writes[i].sent[1] then
      return i;
    end;
  end;
  return WRITES;
end;

function slot_free_for(i : index_t; half : half_t) : boolean;
begin
  for j : index_t do
    if j < i & slot_of(writes[j].tag) = slot_of(writes[i].tag) & !writes[j].acked[half] then
      return false;
    end;
  end;
  return true;
end;

function next_half(i : index_t) : half_t;
begin
  return writes[i].done[0] ? 1 : 0;
end;

function send_half(i : index_t) : half_t;
begin
  return writes[i].sent[0] ? 1 : 0;
end;

function window_ready(i : index_t) : boolean;
var
  s : slot_t;
  h : half_t;
begin
  s := slot_of(writes[i].tag);
  h := next_half(i);
  return writes[i].lost[h] | (live_data(s, h) & lane[s][h].write = i);
end;

function can_send(i : index_t) : boolean;
var
  h : half_t;
begin
  h := send_half(i);
  if SKIP_CREDITED & writes[i].acked[h] then
    return true;
  end;
  return credits > 0 & bus_count < BUS_DEPTH & (!SLOT_TRACKING | slot_free_for(i, h));
end;

function window_halves_uncredited() : credit_t;
var
  n : credit_t;
begin
  n := 0;
  for i : index_t do
    if i < write_count then
      for h : half_t do
        if writes[i].done[h] & !writes[i].acked[h] then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function waiting_for_slot() : boolean;
var
  i : count_t;
begin
  i := next_send();
  if i = WRITES | credits = 0 | bus_count = BUS_DEPTH then
    return false;
  end;
  return !slot_free_for(i, send_half(i));
end;

procedure clear_store(slot : slot_t; half : half_t);
begin
  lane[slot][half].full := false;
  undefine lane[slot][half].write;
  undefine lane[slot][half].stale;
end;

-- window processed while its field is still on the bus: the field arrives stale
procedure mark_in_flight_stale(i : index_t; half : half_t);
begin
  for k : 0..BUS_DEPTH-1 do
    if k < bus_count & !bus[k].stale & bus[k].write = i & bus[k].half = half then
      bus[k].stale := true;
      undefine bus[k].write;
    end;
  end;
end;

-- drop the oldest write once both halves are processed, sent and credited
procedure retire();
var
  finished : boolean;
begin
  finished := write_count > 0;
  if finished then
    for h : half_t do
      if !(writes[0].done[h] & writes[0].sent[h] & writes[0].acked[h]) then
        finished := false;
      end;
    end;
  end;

  if finished then
    for k : 0..BUS_DEPTH-1 do
      if k < bus_count & !bus[k].stale then
        assert bus[k].write != 0 "field of a finished write still on the bus";
        bus[k].write := bus[k].write - 1;
      end;
    end;

    for s : slot_t do
      for h : half_t do
        if live_data(s, h) then
          assert lane[s][h].write != 0 "live data of a finished write in a slot";
          lane[s][h].write := lane[s][h].write - 1;
        end;
      end;
    end;

    for i : index_t do
      if i + 1 < write_count then
        writes[i] := writes[i + 1];
      end;
    end;
    write_count := write_count - 1;
    undefine writes[write_count];
  end;
end;

startstate "reset"
begin
  undefine writes;
  write_count := 0;
  undefine bus;
  bus_count := 0;
  for s : slot_t do
    for h : half_t do
      clear_store(s, h);
    end;
  end;
  credit_pulses := 0;
  credits := CAPACITY;
  last_slot := SLOTS - 1;
  faults := 0;
  missing_flags := 0;
  overrun_flags := 0;
end;

-- test program
ruleset tag : tag_t do
  rule "plan write"
    write_count < WRITES & (!SLOTS_IN_ROTATION | slot_of(tag) = (last_slot + 1) % SLOTS)
  ==>
  begin
    if SLOTS_IN_ROTATION then
      last_slot := slot_of(tag);
    end;
    writes[write_count].tag := tag;
    writes[write_count].issued := false;
    for h : half_t do
      writes[write_count].sent[h] := false;
      writes[write_count].done[h] := false;
      writes[write_count].acked[h] := false;
      writes[write_count].lost[h] := false;
    end;
    write_count := write_count + 1;
  end;
end;

-- dut
rule "write command"
  exists i : index_t do i < write_count & !writes[i].issued endexists
==>
var
  first : boolean;
begin
  first := true;
  for i : index_t do
    if first & i < write_count & !writes[i].issued then
      writes[i].issued := true;
      first := false;
    end;
  end;
end;

-- sequencer
rule "send expected half"
  next_send() < WRITES & can_send(next_send())
==>
var
  i : index_t;
  h : half_t;
  s : slot_t;
begin
  i := next_send();
  h := send_half(i);
  s := slot_of(writes[i].tag);

  if SKIP_CREDITED & writes[i].acked[h] then
    writes[i].sent[h] := true;
  else
    bus[bus_count].slot := s;
    bus[bus_count].half := h;
    bus[bus_count].stale := writes[i].done[h];
    if writes[i].done[h] then
      undefine bus[bus_count].write;
    else
      bus[bus_count].write := i;
    end;
    bus_count := bus_count + 1;
    credits := credits - 1;
    writes[i].sent[h] := true;
  end;
  retire();
end;

rule "credit pulse"
  credit_pulses > 0
==>
var
  found : boolean;
begin
  credit_pulses := credit_pulses - 1;
  found := false;
  for i : index_t do
    for h : half_t do
      if !found & i < write_count & !writes[i].acked[h] then
        found := true;
        assert writes[i].done[h] "credit for a window half not yet processed";
        writes[i].acked[h] := true;
        if writes[i].sent[h] | !SKIP_CREDITED then
          credits := credits + 1;
        end;
      end;
    end;
  end;
  assert found "credit with no window outstanding";
  retire();
end;

-- vector bus
rule "field arrives"
  bus_count > 0
==>
var
  s : slot_t;
  h : half_t;
begin
  s := bus[0].slot;
  h := bus[0].half;
  if lane[s][h].full then
    assert lane[s][h].stale "live expected data overwritten";
    assert faults > 0 "expected_overrun without a fault";
    if overrun_flags < FAULTS then
      overrun_flags := overrun_flags + 1;
    end;
  end;
  lane[s][h].full := true;
  lane[s][h].stale := bus[0].stale;
  if bus[0].stale then
    undefine lane[s][h].write;
  else
    lane[s][h].write := bus[0].write;
  end;

  for k : 0..BUS_DEPTH-2 do
    bus[k] := bus[k + 1];
  end;
  bus_count := bus_count - 1;
  undefine bus[bus_count];
end;

rule "fault: field lost"
  bus_count > 0 & faults < FAULTS
==>
begin
  faults := faults + 1;
  if !bus[0].stale then
    writes[bus[0].write].lost[bus[0].half] := true;
  end;
  for k : 0..BUS_DEPTH-2 do
    bus[k] := bus[k + 1];
  end;
  bus_count := bus_count - 1;
  undefine bus[bus_count];
end;

-- lane window; a window without its data is a late-data fault
ruleset masked : boolean do
  rule "window"
    next_window() < WRITES & (faults < FAULTS | window_ready(next_window()))
  ==>
  var
    i : index_t;
    h : half_t;
    s : slot_t;
    ready : boolean;
  begin
    i := next_window();
    h := next_half(i);
    s := slot_of(writes[i].tag);
    ready := window_ready(i);

    if !ready then
      faults := faults + 1;
    end;
    writes[i].lost[h] := false;

    if masked then
      if MASKED_CONSUME then
        if lane[s][h].full then
          clear_store(s, h);
        end;
        credit_pulses := credit_pulses + 1;
      end;
    elsif lane[s][h].full then
      assert !lane[s][h].stale "window compared with stale data";
      assert lane[s][h].write = i "window compared with another write's data";
      clear_store(s, h);
      credit_pulses := credit_pulses + 1;
    else
      if missing_flags < FAULTS then
        missing_flags := missing_flags + 1;
      end;
      if CREDIT_ON_MISSING then
        credit_pulses := credit_pulses + 1;
      end;
    end;

    mark_in_flight_stale(i, h);
    writes[i].done[h] := true;
    retire();
  end;
end;

invariant "every processed window half returns one credit"
  credit_pulses = window_halves_uncredited();

invariant "credit count within its start value"
  credits <= CAPACITY;

invariant "flags only after a fault"
  missing_flags <= faults & overrun_flags <= faults;

liveness "returns to idle with every credit home"
  write_count = 0 & bus_count = 0 & credit_pulses = 0 & credits = CAPACITY
  & (forall s : slot_t do forall h : half_t do !lane[s][h].full endforall endforall);

cover "two outstanding writes share a slot"
  exists i : index_t do exists j : index_t do
    i < j & j < write_count & slot_of(writes[i].tag) = slot_of(writes[j].tag) endexists endexists;

-- unreachable when slots rotate, which is what makes counting enough there
cover "sequencer waits for a slot with credits in hand"
  SLOTS_IN_ROTATION | waiting_for_slot();

cover "expected data arrives stale"
  exists s : slot_t do exists h : half_t do
    lane[s][h].full & lane[s][h].stale endexists endexists;

cover "expected_missing"
  missing_flags > 0;

cover "expected_overrun"
  overrun_flags > 0;

cover "credit returned before the half was sent"
  exists i : index_t do i < write_count & writes[i].acked[1] & !writes[i].sent[1] endexists;

cover "all credits spent"
  credits = 0;
