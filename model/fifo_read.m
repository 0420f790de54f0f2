const
  DEPTH : 16;
  FILL_MIN : 2;
  FILL_MAX : DEPTH - 6;
  TARGET : 5;
  WL : 6;

  -- the DUT is one entry in N faster (1) or slower (-1) than clk_core
  N : 8;
  DRIFT : 1;

  -- and leaves at least one idle entry in every IDLE_N
  IDLE_N : 7;

  -- synchronized write pointer trails the written entries by LAG_MIN or LAG_MIN+1
  LAG_MIN : 2;

  -- cycles from the read of a write command to its window bits in the bitmap
  DECODE : 3;

  LANE_OVERFLOW_ABOVE : DEPTH - 3;
  LANE_UNDERFLOW_BELOW : FILL_MIN;

  -- implementation choices, each set to false by a run that shows why it is needed
  COUNT_IN_ENTRIES : true;
  FLAGS_AFTER_NORMAL : true;

type
  offset_t : 0..DEPTH+1;
  fill_t : 0..DEPTH+2;
  lag_t : LAG_MIN..LAG_MIN+1;
  window_t : enum { none, first, second };
  step_t : enum { hold, normal, skip, stopped };
  start_t : -4..WL;

  decode_t : record
    valid : boolean;
    start : start_t;
  end;

var
  -- entries from r up to the last written one: true for a write command
  written : fill_t;
  write_command : array [offset_t] of boolean;

  lag : lag_t;
  lane_lag : lag_t;

  -- window bits of decoded writes: as fifo_master holds them, and as they are
  bitmap : array [0..WL+1] of window_t;
  decoded : array [0..WL+1] of window_t;
  decode : array [1..DECODE-1] of decode_t;

  next_idle : boolean;
  after_next_idle : boolean;
  last_step : step_t;
  step_before : step_t;

  cycles_since_slip : 0..N-1;
  busy_run : 0..IDLE_N-1;

function advance(step : step_t) : 0..2;
begin
  switch step
    case hold : return 0;
    case normal : return 1;
    case skip : return 2;
  else
    return 0;
  end;
end;

-- the window that entry x lies in, from every write so far
function window_of(x : 0..DEPTH+WL+4) : window_t;
begin
  if x <= WL+1 then
    if decoded[x] != none then
      return decoded[x];
    end;
  end;
  for k : 1..DECODE-1 do
    if decode[k].valid then
      if decode[k].start = x then
        return first;
      end;
      if decode[k].start + 1 = x then
        return second;
      end;
    end;
  end;
  for o : offset_t do
    if o < written then
      if write_command[o] then
        if o + WL = x then
          return first;
        end;
        if o + WL + 1 = x then
          return second;
        end;
      end;
    end;
  end;
  return none;
end;

function idle(x : offset_t) : boolean;
begin
  return !write_command[x] & window_of(x) = none;
end;

-- lookahead as fifo_master sees it: an entry counts only once it and its deskew tail are synchronized
function seen_idle(x : offset_t; fill : fill_t) : boolean;
begin
  if x + 1 >= fill then
    return false;
  end;
  return !write_command[x] & bitmap[x] = none;
end;

-- the DUT leaves one idle entry in N: the new entries and a NOP-only future must keep that
function stream_ok(count : 0..2; write0 : boolean; write1 : boolean) : boolean;
var
  run : 0..IDLE_N;
  busy : boolean;
  x : 0..DEPTH+WL+4;
begin
  run := busy_run;
  for j : 0..1 do
    if j < count then
      x := written + j;
      busy := (j = 0 ? write0 : write1) | window_of(x) != none;
      if busy then
        run := run + 1;
        if run = IDLE_N then
          return false;
        end;
      else
        run := 0;
      end;
    end;
  end;

  for k : 0..WL+1 do
    x := written + count + k;
    busy := window_of(x) != none;
    if write0 & (x = written + WL | x = written + WL + 1) then
      busy := true;
    end;
    if write1 & (x = written + 1 + WL | x = written + 1 + WL + 1) then
      busy := true;
    end;
    if busy then
      run := run + 1;
      if run = IDLE_N then
        return false;
      end;
    else
      run := 0;
    end;
  end;
  return true;
end;

function dut_ok(count : 0..2; write0 : boolean; write1 : boolean; new_lag : lag_t) : boolean;
var
  sync_step : -1..3;
begin
  if count != 1 & (cycles_since_slip != N-1 | count != 1 + DRIFT) then
    return false;
  end;
  if (count < 1 & write0) | (count < 2 & write1) then
    return false;
  end;
  if write0 & written > 0 then
    if write_command[written - 1] then
      return false;
    end;
  end;
  if write0 & write1 then
    return false;
  end;
  sync_step := count - new_lag + lag;
  if sync_step < 0 | sync_step > 2 then
    return false;
  end;
  return stream_ok(count, write0, write1);
end;

startstate "start"
begin
  written := TARGET + LAG_MIN;
  for o : offset_t do
    if o < written then
      write_command[o] := false;
    else
      undefine write_command[o];
    end;
  end;
  lag := LAG_MIN;
  lane_lag := LAG_MIN;
  for k : 0..WL+1 do
    bitmap[k] := none;
    decoded[k] := none;
  end;
  for k : 1..DECODE-1 do
    decode[k].valid := false;
    undefine decode[k].start;
  end;
  next_idle := false;
  after_next_idle := false;
  last_step := stopped;
  step_before := stopped;
  cycles_since_slip := N-1;
  busy_run := 0;
end;

ruleset count : 0..2; write0 : boolean; write1 : boolean; new_lag : lag_t; new_lane_lag : lag_t do
  rule "cycle"
    dut_ok(count, write0, write1, new_lag)
  ==>
  var
    fill : fill_t;
    lane_fill : -3..DEPTH+6;
    step : step_t;
    flags_valid : boolean;
    shift : 0..2;
    marking : 0..2;
    busy : boolean;
    x : offset_t;
  begin
    -- command group decision
    fill := written - lag;
    assert fill >= FILL_MIN & fill <= FILL_MAX "FIFO fill out of range";
    assert written + count <= DEPTH "command entry read while it is overwritten";

    if FLAGS_AFTER_NORMAL then
      flags_valid := last_step = normal;
    else
      flags_valid := last_step != stopped;
    end;
    if flags_valid & fill > TARGET & after_next_idle then
      step := skip;
    elsif flags_valid & fill < TARGET & next_idle then
      step := hold;
    else
      step := normal;
    end;

    if step = hold then
      assert idle(0) "hold before an entry that is not idle";
    else
      assert bitmap[0] = window_of(0) "window marking of a processed entry is wrong";
    end;
    if step = skip then
      assert idle(1) "skipped an entry with a command or write data";
    end;

    -- lanes apply the same steps two cycles later
    if step_before != stopped then
      lane_fill := written - lane_lag + advance(last_step) + advance(step_before);
      assert lane_fill <= LANE_OVERFLOW_ABOVE "lane overflow flagged";
      assert lane_fill >= LANE_UNDERFLOW_BELOW "lane underflow flagged";
      assert written + count + advance(last_step) + advance(step_before) <= DEPTH
        "lane entry read while it is overwritten";
    end;

    -- registered lookahead for the next cycle
    next_idle := seen_idle(1, fill);
    after_next_idle := seen_idle(2, fill);

    -- decode pipeline into the bitmap
    if decode[DECODE-1].valid then
      bitmap[decode[DECODE-1].start] := first;
      bitmap[decode[DECODE-1].start + 1] := second;
      decoded[decode[DECODE-1].start] := first;
      decoded[decode[DECODE-1].start + 1] := second;
    end;
    for k := DECODE-1 to 2 by -1 do
      decode[k] := decode[k-1];
    end;
    decode[1].valid := step != hold & write_command[0];
    if decode[1].valid then
      decode[1].start := WL;
    else
      undefine decode[1].start;
    end;

    -- dut writes this cycle
    for j : 0..1 do
      if j < count then
        x := written + j;
        write_command[x] := (j = 0 ? write0 : write1);
        busy := write_command[x] | window_of(x) != none;
        busy_run := busy ? busy_run + 1 : 0;
      end;
    end;
    written := written + count;
    if count = 1 then
      if cycles_since_slip < N-1 then
        cycles_since_slip := cycles_since_slip + 1;
      end;
    else
      cycles_since_slip := 0;
    end;

    -- move everything to the new read pointer
    shift := advance(step);
    if COUNT_IN_ENTRIES then
      marking := shift;
    else
      marking := (step = hold ? 0 : 1);
    end;
    for o : offset_t do
      if o + shift < written then
        write_command[o] := write_command[o + shift];
      else
        undefine write_command[o];
      end;
    end;
    written := written - shift;
    for k : 0..WL+1 do
      if k + shift <= WL+1 then
        decoded[k] := decoded[k + shift];
      else
        decoded[k] := none;
      end;
      if k + marking <= WL+1 then
        bitmap[k] := bitmap[k + marking];
      else
        bitmap[k] := none;
      end;
    end;
    for k : 1..DECODE-1 do
      if decode[k].valid then
        decode[k].start := decode[k].start - shift;
      end;
    end;

    lag := new_lag;
    lane_lag := new_lane_lag;
    step_before := last_step;
    last_step := step;
  end;
end;

cover "idle skip"
  last_step = skip;

cover "hold"
  last_step = hold;

cover "DUT one entry off"
  cycles_since_slip = 0;

cover "fill above target"
  written - lag > TARGET;

cover "fill below target"
  written - lag < TARGET;

cover "window entries next to the read pointer"
  bitmap[0] != none & bitmap[1] != none;

cover "write about to reach the bitmap"
  decode[DECODE-1].valid;

cover "idle entry run at its longest"
  busy_run = IDLE_N - 1;
