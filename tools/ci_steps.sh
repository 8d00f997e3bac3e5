#!/usr/bin/env bash
# Runs each CI step in order, keeps going after a failure, and closes with the count. The unit
# benches run beside the other steps, since the time base's loop bench alone takes about 9 minutes
# on one thread.
set -uo pipefail
cd "$(dirname "$0")/.."

background=(
  "unit"
)

steps=(
  "model-test"
  "crossing-bounds"
  "check-cases"
  "proofs"
  "bench"
  "mutants"
  "place"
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

declare -A pids
for step in "${background[@]}"; do
  rm -f "build/ci/$step.result"
  run_step "$step" &
  pids[$step]=$!
done

for step in "${steps[@]}"; do
  run_step "$step"
  read -r result seconds <"build/ci/$step.result"
  [ "$result" = PASS ] && passed=$((passed + 1)) || failed=$((failed + 1))
  report "$step" "$result" "$seconds"
done

# A background step that left no result has failed.
for step in "${background[@]}"; do
  wait "${pids[$step]}"
  result=FAIL
  seconds=0
  [ -f "build/ci/$step.result" ] && read -r result seconds <"build/ci/$step.result"
  [ "$result" = PASS ] && passed=$((passed + 1)) || failed=$((failed + 1))
  report "$step" "$result" "$seconds"
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
