#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}

for tool in rumur cc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "model: $tool not found (apt-get install -y rumur)" >&2
    exit 1
  fi
done
mkdir -p "$build" || exit 1

# name | model | constant overrides | expected: pass, or the failing properties (extended regular expression)
# with several threads the first counterexample found can differ between runs
runs=(
  "expected_data|expected_data||pass"
  "expected_data_rotation|expected_data|SLOTS_IN_ROTATION=true SLOT_TRACKING=false|pass"
  "expected_data_no_credit_on_missing|expected_data|CREDIT_ON_MISSING=false|every processed window half returns one credit"
  "expected_data_send_credited|expected_data|SKIP_CREDITED=false|credit count within its start value"
  "expected_data_count_only|expected_data|SLOT_TRACKING=false|live expected data overwritten"
  "expected_data_masked_no_credit|expected_data|MASKED_CONSUME=false|every processed window half returns one credit"
  "fifo_fast_target5|fifo_read|DRIFT=1 TARGET=5|pass"
  "fifo_fast_target8|fifo_read|DRIFT=1 TARGET=8|pass"
  "fifo_slow_target5|fifo_read|DRIFT=-1 TARGET=5|pass"
  "fifo_slow_target8|fifo_read|DRIFT=-1 TARGET=8|pass"
  "fifo_fast_wl8|fifo_read|DRIFT=1 TARGET=5 WL=8|pass"
  "fifo_wl5|fifo_read|DRIFT=1 WL=5|skipped an entry with a command or write data"
  "fifo_target_min|fifo_read|DRIFT=1 TARGET=2|FIFO fill out of range"
  "fifo_slow_target4|fifo_read|DRIFT=-1 TARGET=4|FIFO fill out of range"
  "fifo_fast_target9|fifo_read|DRIFT=1 TARGET=9|FIFO fill out of range"
  "fifo_idle_one_in_n|fifo_read|DRIFT=1 IDLE_N=8|FIFO fill out of range"
  "fifo_lane_threshold|fifo_read|DRIFT=1 TARGET=8 LANE_OVERFLOW_ABOVE=DEPTH-4|lane overflow flagged"
  "fifo_count_processed|fifo_read|DRIFT=1 COUNT_IN_ENTRIES=false|window marking of a processed entry is wrong|skipped an entry with a command or write data"
  "fifo_stale_flags|fifo_read|DRIFT=1 FLAGS_AFTER_NORMAL=false|skipped an entry with a command or write data|hold before an entry that is not idle"
)

passed=0
failed=0
printf '%-36s %-15s %-6s %10s %8s  %s\n' run expected result states seconds detail

for entry in "${runs[@]}"; do
  name=${entry%%|*}
  rest=${entry#*|}
  model=${rest%%|*}
  rest=${rest#*|}
  overrides=${rest%%|*}
  expect=${rest#*|}
  source_file=$here/$model.m
  work=$build/$name
  mkdir -p "$work"
  cp "$source_file" "$work/$name.m"

  # constant overrides, each of which must match exactly one line
  bad_override=""
  for pair in $overrides; do
    key=${pair%%=*}
    value=${pair#*=}
    if [ "$(grep -c "^  $key : [^;]*;" "$work/$name.m")" != 1 ]; then
      bad_override=$key
      break
    fi
    sed -i "s/^  $key : [^;]*;/  $key : $value;/" "$work/$name.m"
  done

  result=fail
  detail=""
  states=-
  seconds=-
  if [ -n "$bad_override" ]; then
    detail="no constant $bad_override in $model.m"
  elif ! rumur --quiet --threads "$threads" --colour off "$work/$name.m" --output "$work/$name.c" > "$work/rumur.log" 2>&1; then
    detail="rumur failed, see $work/rumur.log"
  elif ! cc -O2 -mcx16 -pthread -o "$work/$name" "$work/$name.c" > "$work/cc.log" 2>&1; then
    detail="compile failed, see $work/cc.log"
  else
    start=$(date +%s%N)
    timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1
    status=$?
    elapsed=$((($(date +%s%N) - start) / 100000000))
    seconds=$((elapsed / 10)).$((elapsed % 10))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$work/$name.log" | tail -1)
    states=${states:--}
    reason=$(grep -m1 -E '^[[:space:]]*(invariant .* failed|Assertion failed|deadlock|liveness property .* violated|cover .* not hit)' "$work/$name.log" | sed 's/^[[:space:]]*//')

    if [ $status = 124 ]; then
      detail="time limit of ${limit}s reached"
    elif ! grep -q '^Status:' "$work/$name.log"; then
      detail="no result (exit $status), see $work/$name.log"
    elif [ "$expect" = pass ]; then
      if [ $status = 0 ] && grep -q 'No error found' "$work/$name.log"; then
        result=pass
      else
        detail=${reason:-"exit $status"}
      fi
    else
      found=$(grep -o -m1 -E "$expect" "$work/$name.log")
      if [ $status != 0 ] && [ -n "$found" ]; then
        result=pass
        detail="counterexample: $found"
      elif [ $status = 0 ]; then
        detail="expected counterexample not found: $expect"
      else
        detail="other failure: ${reason:-exit $status}"
      fi
    fi
  fi

  if [ $result = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  kind=counterexample
  [ "$expect" = pass ] && kind=holds
  printf '%-36s %-15s %-6s %10s %8s  %s\n' "$name" "$kind" "$result" "$states" "$seconds" "$detail"
done

echo "model: $passed passed, $failed failed"
[ $failed = 0 ]
