#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and closes with the count. The flow through
# detailed placement (about 20 minutes, most of it single-threaded synthesis) and the unit benches
# (the time base's loop bench alone takes about 9 minutes on one thread) start at once; the steps that
# don't read the layout run one after another beside them, and the steps on the placed database run
# side by side once the flow has ended. Results are reported in the order of the lists below.
set -uo pipefail
cd "$(dirname "$0")/.."

background=(
  "unit"
  "place"
)

steps=(
  "model-test"
  "crossing-bounds"
  "check-cases"
  "check-short-gaps-fail"
  "proofs"
  "bench"
  "mutants"
)

# on build/flow/results/3_place.odb, after place
placed=(
  "early"
  "check-floorplan"
  "check-constraints"
)

passed=0
failed=0
mkdir -p build/ci

report() {
  local step=$1 result=$2 seconds=$3
  echo "$result $step ($seconds s)"
  if [ "$result" = FAIL ]; then
    tail -n 40 "build/ci/$step.log"
  else
    grep -E "^(SIGNOFF|PASS|FAIL|OPEN)|passed|failed" "build/ci/$step.log" | tail -n 12
  fi
}

run_step() {
  local step=$1 start
  start=$(date +%s)
  if make --no-print-directory "$step" >"build/ci/$step.log" 2>&1; then
    echo "PASS $(( $(date +%s) - start ))" >"build/ci/$step.result"
  else
    echo "FAIL $(( $(date +%s) - start ))" >"build/ci/$step.result"
  fi
}

# Waits for a step started in the background and counts it; one that left no result has failed.
collect() {
  local step=$1 pid=$2 result=FAIL seconds=0
  wait "$pid"
  [ -f "build/ci/$step.result" ] && read -r result seconds <"build/ci/$step.result"
  [ "$result" = PASS ] && passed=$((passed + 1)) || failed=$((failed + 1))
  report "$step" "$result" "$seconds"
}

declare -A pids
for step in "${background[@]}" "${placed[@]}"; do
  rm -f "build/ci/$step.result"
done
for step in "${background[@]}"; do
  run_step "$step" &
  pids[$step]=$!
done

for step in "${steps[@]}"; do
  run_step "$step"
  read -r result seconds <"build/ci/$step.result"
  [ "$result" = PASS ] && passed=$((passed + 1)) || failed=$((failed + 1))
  report "$step" "$result" "$seconds"
done

# The placed-database steps run even when place failed: each then fails on the missing database.
collect place "${pids[place]}"
for step in "${placed[@]}"; do
  run_step "$step" &
  pids[$step]=$!
done
for step in "${placed[@]}"; do
  collect "$step" "${pids[$step]}"
done

collect unit "${pids[unit]}"

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
