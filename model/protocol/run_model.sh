#!/bin/bash
# Run one Murphi model with rumur, or every fault variant of it (--faults)
set -u

model=$1
work=$2
mode=${3:-}
time_limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-2}
summary=$work/summary.txt
mkdir -p "$work"

# one verifier run, judged as "pass" or as caught by the given message
run_one() {
  local source=$1 name=$2 expect=$3 threads=$4
  local log=$work/$name.log

  if ! rumur --deadlock-detection stuck --colour off --threads "$threads" \
       "$source" --output "$work/$name.c" > "$work/$name.rumur.log" 2>&1; then
    echo "$name: FAIL, rumur could not generate the verifier (see $work/$name.rumur.log)"
    return 1
  fi
  if ! cc -std=c11 -O2 -mcx16 "$work/$name.c" -o "$work/$name" -lpthread \
       > "$work/$name.cc.log" 2>&1; then
    echo "$name: FAIL, the verifier did not compile (see $work/$name.cc.log)"
    return 1
  fi

  local start=${EPOCHREALTIME/./}
  timeout "$time_limit" "$work/$name" > "$log" 2>&1
  local status=$?
  local seconds
  seconds=$(awk -v t=$(( ${EPOCHREALTIME/./} - start )) 'BEGIN { printf "%.1f", t / 1e6 }')

  if [ $status -eq 124 ]; then
    echo "$name: FAIL, timed out after $time_limit s"
    return 1
  fi

  # The closing summary of a finished run, for example
  #   "	1429292 states, 13394331 rules fired in 34s."
  local counts
  counts=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, \([0-9][0-9]*\) rules fired in [0-9][0-9]*s\.$/\1 \2/p' "$log" | tail -n 1)
  if [ -z "$counts" ] || ! grep -q '^Status:' "$log"; then
    echo "$name: FAIL, output is not a finished run (exit $status, see $log)"
    return 1
  fi
  local states=${counts% *} rules=${counts#* }
  local found
  found=$(grep -A 2 -E 'error trace for the error|liveness property .* violated|[Dd]eadlock' "$log" \
          | grep -v -E '^(--)?$|error trace for the error' | head -n 1 \
          | sed 's/^[[:space:]]*//; s/^Assertion failed: [^ ]*: /assertion: /')

  if [ -z "$expect" ]; then
    if [ $status -ne 0 ] || ! grep -q 'No error found\.' "$log" || grep -q 'error(s) found' "$log"; then
      echo "$name: FAIL, ${found:-error} (see $log)"
      return 1
    fi
    printf '%s: pass, %s states, %s rules fired, %s s\n' "$name" "$states" "$rules" "$seconds" | tee -a "$summary"
  else
    if [ $status -eq 0 ] || ! grep -q 'error(s) found' "$log" || ! grep -qF "$expect" "$log"; then
      echo "$name: FAIL, not caught by \"$expect\" (exit $status, ${found:-no error}, see $log)"
      return 1
    fi
    printf '%s: caught, %s, after %s states, %s rules fired, %s s\n' "$name" "$found" "$states" "$rules" "$seconds" | tee -a "$summary"
  fi
}

base=$(basename "$model" .m)

if [ "$mode" != "--faults" ]; then
  run_one "$model" "$base" "" "$threads"
  exit
fi

# A fault switch is a line "  NAME: 0;  -- "message"". Its variant sets
# NAME to 1 and must stop on an error whose text contains the message.
# Variants run on one thread so that each counterexample is the same on
# every run.
switches=$(sed -n 's/^  \([A-Z][A-Z_]*\): 0; *-- "\(.*\)"$/\1/p' "$model")
if [ -z "$switches" ]; then
  echo "$base: FAIL, no fault switches found"
  exit 1
fi
status=0
for switch in $switches; do
  expect=$(sed -n "s/^  $switch: 0; *-- \"\(.*\)\"$/\1/p" "$model")
  name=$base-$(echo "$switch" | tr 'A-Z_' 'a-z-')
  sed "s/^  $switch: 0;/  $switch: 1;/" "$model" > "$work/$name.m"
  if cmp -s "$model" "$work/$name.m"; then
    echo "$name: FAIL, switch not set"
    status=1
    continue
  fi
  run_one "$work/$name.m" "$name" "$expect" 1 || status=1
done
exit $status
