#!/usr/bin/env bash
# Rebuilds the layout to GDS, runs the sign-off command and the own checks, builds the hand-off views,
# and closes with the count. The unit benches run beside the other steps, since the time base's loop
# bench alone takes about 9 minutes on one thread.
set -uo pipefail
cd "$(dirname "$0")/.."

background=(
  "unit"
)

steps=(
  "gds"
  "signoff-run"
  "crossing-bounds"
  "check-scan"
  "check-scan-fail"
  "check-clock-ss"
  "check-clock-ff"
  "check-cells"
  "check-short-gaps"
  "check-short-gaps-fail"
  "test-own-checks"
  "sram-access"
  "sram-access-fail"
  "scan-sim"
  "scan-sim-fail"
  "reset-sim"
  "reset-sim-fail"
  "handoff"
)

passed=0
failed=0
mkdir -p build/signoff-steps

report() {
  local step=$1 result=$2 seconds=$3
  echo "$result $step ($seconds s)"
  grep -E "^(SIGNOFF|PASS|FAIL|ERROR)|passed|failed" "build/signoff-steps/$step.log" | tail -n 20
}

run_step() {
  local step=$1 start
  start=$(date +%s)
  if make --no-print-directory "$step" >"build/signoff-steps/$step.log" 2>&1; then
    echo "PASS $(( $(date +%s) - start ))" >"build/signoff-steps/$step.result"
  else
    echo "FAIL $(( $(date +%s) - start ))" >"build/signoff-steps/$step.result"
  fi
}

declare -A pids
for step in "${background[@]}"; do
  rm -f "build/signoff-steps/$step.result"
  run_step "$step" &
  pids[$step]=$!
done

for step in "${steps[@]}"; do
  run_step "$step"
  read -r result seconds <"build/signoff-steps/$step.result"
  [ "$result" = PASS ] && passed=$((passed + 1)) || failed=$((failed + 1))
  report "$step" "$result" "$seconds"
done

# A background step that left no result has failed.
for step in "${background[@]}"; do
  wait "${pids[$step]}"
  result=FAIL
  seconds=0
  [ -f "build/signoff-steps/$step.result" ] && read -r result seconds <"build/signoff-steps/$step.result"
  [ "$result" = PASS ] && passed=$((passed + 1)) || failed=$((failed + 1))
  report "$step" "$result" "$seconds"
done

echo "signoff steps: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
