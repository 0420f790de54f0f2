const
  DEPTH : 16;
  FILL_MIN : 2;
  FILL_MAX : DEPTH - 6;
  TARGET : 6;
  WL : 8;

  -- the DUT writes one entry more (1) or one less (-1) at most once in N cycles
  N : 8;
  DRIFT : 1;

  -- and leaves at least one idle entry in every IDLE_N
  IDLE_N : 6;

  -- synchronized write pointer trails the written entries by LAG_MIN or LAG_MIN+1
  LAG_MIN : 2;

  -- zero deskew on the op pins and the command clock
  AHEAD_OFFSET_ZERO : false;

  -- the first read pointer lies START_AHEAD entries above the synchronized pointer minus the target
  START_AHEAD : 1;

  -- a start finds the DUT running, as at a restart, instead of idle
  START_WITH_TRAFFIC : true;
  PATTERNS : START_WITH_TRAFFIC ? 2048 : 1;

  -- false where no hold can act (target 3, DUT no slower than clk_core), which is then checked
  HOLDS_ACT : true;

  LANE_OVERFLOW_ABOVE : DEPTH - 3;
  LANE_UNDERFLOW_BELOW : FILL_MIN;

  -- design choices, each set to false by a run that shows why it is needed
  COUNT_IN_ENTRIES : true;
  MARK_BOTH_STEPS : true;
  DECIDE_AFTER_TWO_NORMAL : true;

type
  offset_t : 0..DEPTH+1;
  fill_t : 0..DEPTH+2;
  lag_t : LAG_MIN..LAG_MIN+1;
  window_t : enum { none, first, second };
  step_t : enum { hold, normal, skip, start };
  position_t : -4..WL;

  decode_t : record
    valid : boolean;
    start : position_t;
  end;

var
  -- entries from r up to the last written one: true for a write command
  written : fill_t;
  write_command : array [offset_t] of boolean;

  lag : lag_t;
  lane_lag : lag_t;

  -- window bits: as fifo_master holds them, and where the writes put them
  bitmap : array [0..WL+1] of window_t;
  decoded : array [0..WL+1] of window_t;

  -- writes in the read stage (1) and the decode stage (2)
  decode : array [1..2] of decode_t;

  -- lookahead of entries r+2 and r+3 of the reads one (1) and two (2) cycles ago
  ahead2_nop : array [1..2] of boolean;
  ahead3_nop : array [1..2] of boolean;

  last_step : step_t;
  older_step : step_t;
  oldest_step : step_t;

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

-- entries the window bitmap moves by for a step
function map_advance(step : step_t) : 0..2;
begin
  if COUNT_IN_ENTRIES then
    return advance(step);
  end;
  return (step = hold | step = start) ? 0 : 1;
end;

-- the window that entry x lies in, from every write so far
function window_of(x : 0..DEPTH+WL+4) : window_t;
begin
  if x <= WL+1 then
    if decoded[x] != none then
      return decoded[x];
    end;
  end;
  for k : 1..2 do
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

-- first running cycle: r was set to the synchronized pointer of the cycle before minus the
-- target plus START_AHEAD, and the DUT has written start_count entries since. With traffic, bit o of pattern
-- marks a write at entry r+o (o below 11), and the windows of writes before r are not
-- windows of this run.
ruleset start_lag : lag_t; start_lane_lag : lag_t; previous_lag : lag_t; start_count : 0..2;
        pattern : 0..PATTERNS-1 do
  startstate "start"
  var
    moved : -1..3;
    dut_count : 0..2;
    bits : 0..PATTERNS-1;
    run : 0..IDLE_N;
    usable : boolean;
  begin
    -- combinations the DUT or the synchronizer can't give repeat the plain start
    dut_count := start_count;
    moved := start_count + previous_lag - start_lag;
    if (start_count != 1 & start_count != 1 + DRIFT) | moved < 0 | moved > 2 then
      dut_count := 1;
      moved := 1;
    end;
    lag := start_lag;
    lane_lag := start_lane_lag;
    written := TARGET - START_AHEAD + moved + start_lag;
    for k : 0..WL+1 do
      bitmap[k] := none;
      decoded[k] := none;
    end;
    for k : 1..2 do
      decode[k].valid := false;
      undefine decode[k].start;
      ahead2_nop[k] := false;
      ahead3_nop[k] := false;
    end;

    -- entries present at the start
    bits := (START_WITH_TRAFFIC ? pattern : 0);
    usable := true;
    for o : offset_t do
      if o < written then
        write_command[o] := bits % 2 = 1;
        bits := bits / 2;
        if o > 0 then
          if write_command[o] & write_command[o - 1] then
            usable := false;
          end;
        end;
      else
        undefine write_command[o];
      end;
    end;
    run := 0;
    for o : offset_t do
      if usable & o < written then
        if write_command[o] | window_of(o) != none then
          run := run + 1;
          if run = IDLE_N then
            usable := false;
            run := 0;
          end;
        else
          run := 0;
        end;
      end;
    end;
    busy_run := run;
    if usable then
      usable := stream_ok(0, false, false);
    end;
    if !usable then
      for o : offset_t do
        if o < written then
          write_command[o] := false;
        end;
      end;
      busy_run := 0;
    end;

    last_step := start;
    older_step := start;
    oldest_step := start;
    cycles_since_slip := (dut_count = 1 ? N-1 : 0);
  end;
end;

ruleset count : 0..2; write0 : boolean; write1 : boolean; new_lag : lag_t; new_lane_lag : lag_t do
  rule "cycle"
    dut_ok(count, write0, write1, new_lag)
  ==>
  var
    fill : fill_t;
    lane_fill : -3..DEPTH+8;
    processed : boolean;
    decide : boolean;
    step : step_t;
    marking : 0..4;
    shift : 0..2;
    map_shift : 0..2;
    busy : boolean;
    x : offset_t;
  begin
    -- command group decision
    fill := written - lag;
    assert fill >= FILL_MIN & fill <= FILL_MAX "FIFO fill out of range";
    assert written + count <= DEPTH "command entry read while it is overwritten";

    if DECIDE_AFTER_TWO_NORMAL then
      decide := last_step = normal & older_step = normal;
    else
      decide := last_step = normal;
    end;
    if decide & fill < TARGET & ahead2_nop[2] & bitmap[0] = none then
      step := hold;
    elsif decide & fill > TARGET & ahead3_nop[2] & bitmap[1] = none then
      step := skip;
    else
      step := normal;
    end;

    processed := last_step != hold;
    if processed then
      assert bitmap[0] = window_of(0) "window marking of a processed entry is wrong";
    end;
    if step = hold then
      assert idle(0) "hold before an entry that is not idle";
    end;
    if step = skip then
      assert idle(1) "skipped an entry with a command or write data";
    end;

    -- lanes read the entry of two cycles ago
    if older_step != start & oldest_step != hold then
      lane_fill := written - lane_lag + advance(last_step) + advance(older_step);
      assert lane_fill <= LANE_OVERFLOW_ABOVE "lane overflow flagged";
      assert lane_fill >= LANE_UNDERFLOW_BELOW "lane underflow flagged";
      assert written + count + advance(last_step) + advance(older_step) <= DEPTH
        "lane entry read while it is overwritten";
    end;

    -- decode stage: marks of the write read two cycles ago
    if decode[2].valid & last_step != start & older_step != start then
      if MARK_BOTH_STEPS then
        marking := map_advance(last_step) + map_advance(older_step);
      else
        marking := map_advance(last_step);
      end;
      bitmap[WL - marking] := first;
      bitmap[WL - marking + 1] := second;
      decoded[decode[2].start] := first;
      decoded[decode[2].start + 1] := second;
    end;

    -- read stage: this read, and the lookahead visible at its fill
    decode[2] := decode[1];
    decode[1].valid := processed & write_command[0];
    if decode[1].valid then
      decode[1].start := WL;
    else
      undefine decode[1].start;
    end;
    ahead2_nop[2] := ahead2_nop[1];
    ahead3_nop[2] := ahead3_nop[1];
    if fill >= (AHEAD_OFFSET_ZERO ? 3 : 4) then
      ahead2_nop[1] := !write_command[2];
    else
      ahead2_nop[1] := false;
    end;
    if fill >= (AHEAD_OFFSET_ZERO ? 4 : 5) then
      ahead3_nop[1] := !write_command[3];
    else
      ahead3_nop[1] := false;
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
    map_shift := map_advance(step);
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
      if k + map_shift <= WL+1 then
        bitmap[k] := bitmap[k + map_shift];
      else
        bitmap[k] := none;
      end;
    end;
    for k : 1..2 do
      if decode[k].valid then
        decode[k].start := decode[k].start - shift;
      end;
    end;

    lag := new_lag;
    lane_lag := new_lane_lag;
    oldest_step := older_step;
    older_step := last_step;
    last_step := step;
  end;
end;

cover "idle skip"
  last_step = skip;

cover "hold"
  last_step = hold | !HOLDS_ACT;

invariant "hold where no hold can act"
  HOLDS_ACT | last_step != hold;

cover "DUT one entry off"
  cycles_since_slip = 0;

cover "fill above target"
  written - lag > TARGET;

cover "fill below target"
  written - lag < TARGET | !HOLDS_ACT;

cover "window entries next to the read pointer"
  bitmap[0] != none & bitmap[1] != none;

cover "write about to reach the bitmap"
  decode[2].valid;

cover "lookahead of an idle pair ready for a decision"
  ahead2_nop[2] & ahead3_nop[2] & last_step = normal & older_step = normal;

cover "idle entry run at its longest"
  busy_run = IDLE_N - 1;
