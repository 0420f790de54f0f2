#!/bin/bash
# usage: model/run.sh [runs file], by default model/runs.txt
set -u

here=$(cd "$(dirname "$0")" && pwd)
runs_file=${1:-$here/runs.txt}
build=${MODEL_BUILD:-$here/../build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}

for tool in rumur cc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "model: $tool not found (apt-get install -y rumur)" >&2
    exit 1
  fi
done
if [ ! -r "$runs_file" ]; then
  echo "model: no runs file $runs_file" >&2
  exit 1
fi
mkdir -p "$build" || exit 1

# one run per line: name | model | constant overrides | pass, or the failing
# properties as an extended regular expression, which may itself hold a |
runs=()
while IFS= read -r line; do
  case "$line" in
    ''|'#'*) continue ;;
  esac
  fields=$(awk -F'|' '{ print NF }' <<< "$line")
  if [ "$fields" -lt 4 ]; then
    echo "model: unparsed line in $runs_file: $line" >&2
    exit 1
  fi
  runs+=("$line")
done < "$runs_file"
if [ ${#runs[@]} = 0 ]; then
  echo "model: no runs in $runs_file" >&2
  exit 1
fi

passed=0
failed=0
printf '%-36s %-15s %-6s %10s %11s %8s  %s\n' run expected result states rules seconds detail

for entry in "${runs[@]}"; do
  name=${entry%%|*}
  rest=${entry#*|}
  model=${rest%%|*}
  rest=${rest#*|}
  overrides=${rest%%|*}
  expect=${rest#*|}
  source_file=$here/$model.m
  work=$build/$name
  rm -rf "$work"
  mkdir -p "$work"

  # constant overrides, each of which must match exactly one line
  bad_override=""
  if [ ! -r "$source_file" ]; then
    bad_override="model $model.m"
  else
    cp "$source_file" "$work/$name.m"
  fi
  for pair in $overrides; do
    [ -n "$bad_override" ] && break
    key=${pair%%=*}
    value=${pair#*=}
    if [ "$(grep -c "^  $key : [^;]*;" "$work/$name.m")" != 1 ]; then
      bad_override="constant $key"
      break
    fi
    sed -i "s/^  $key : [^;]*;/  $key : $value;/" "$work/$name.m"
  done

  result=fail
  detail=""
  states=-
  rules=-
  seconds=-
  if [ -n "$bad_override" ]; then
    detail="no $bad_override"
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
    summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$work/$name.log" | tail -1)
    if [ -n "$summary" ]; then
      states=$(awk '{ print $1 }' <<< "$summary")
      rules=$(awk '{ print $3 }' <<< "$summary")
    fi
    reason=$(grep -m1 -E '^[[:space:]]*(invariant .* failed|Assertion failed|deadlock|liveness property .* violated|cover .* not hit)' "$work/$name.log" | sed 's/^[[:space:]]*//')

    if [ $status = 124 ]; then
      detail="time limit of ${limit}s reached"
    elif ! grep -q '^Status:' "$work/$name.log" || [ -z "$summary" ]; then
      detail="no result (exit $status), see $work/$name.log"
    elif [ "$expect" = pass ]; then
      if [ $status = 0 ] && grep -q 'No error found' "$work/$name.log"; then
        result=pass
      else
        detail=${reason:-"exit $status"}
      fi
    else
      found=$(grep -o -m1 -E "$expect" "$work/$name.log")
      if [ $status != 0 ] && [ -n "$found" ] && [ -n "$reason" ]; then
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
  printf '%-36s %-15s %-6s %10s %11s %8s  %s\n' "$name" "$kind" "$result" "$states" "$rules" "$seconds" "$detail"
done

echo "model: $passed passed, $failed failed"
[ $failed = 0 ]
