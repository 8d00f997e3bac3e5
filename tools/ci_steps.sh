#!/usr/bin/env bash
# Runs each CI step in order, keeps going after a failure, and closes with the count.
set -uo pipefail
cd "$(dirname "$0")/.."

steps=(
  "model-test"
  "check-cases"
  "unit"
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
for step in "${steps[@]}"; do
  start=$(date +%s)
  if make --no-print-directory "$step" >"build/ci/$step.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  echo "$result $step ($(( $(date +%s) - start )) s)"
  if [ "$result" = FAIL ]; then
    tail -n 40 "build/ci/$step.log"
  else
    grep -E "^(SIGNOFF|PASS|FAIL|OPEN)|passed|failed" "build/ci/$step.log" | tail -n 12
  fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
