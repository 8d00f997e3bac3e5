#!/usr/bin/env bash
# Rebuilds the layout to GDS, runs the sign-off command and the own checks, builds the hand-off views,
# and closes with the count.
set -uo pipefail
cd "$(dirname "$0")/.."

steps=(
  "unit"
  "gds"
  "signoff-run"
  "check-scan"
  "check-scan-fail"
  "check-clock-ss"
  "check-clock-ff"
  "check-cells"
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
for step in "${steps[@]}"; do
  start=$(date +%s)
  if make --no-print-directory "$step" >"build/signoff-steps/$step.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  echo "$result $step ($(( $(date +%s) - start )) s)"
  grep -E "^(SIGNOFF|PASS|FAIL|ERROR)|passed|failed" "build/signoff-steps/$step.log" | tail -n 20
done

echo "signoff steps: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
