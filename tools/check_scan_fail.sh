#!/usr/bin/env bash
# The chain check must fail on a stitched database with one scan input cut, and on one without a lockup latch.
# Usage: tools/check_scan_fail.sh STITCHED.odb WORK_DIR
set -uo pipefail
cd "$(dirname "$0")/.."
database=$1
work=$2
mkdir -p "$work"

for mode in si lockup; do
  broken=$work/broken_$mode.odb
  if ! openroad -python -exit tools/break_scan_chain.py "$database" "$broken" --mode "$mode" >"$work/broken_$mode.txt" 2>&1; then
    echo "FAIL could not break $database ($mode)"
    tail -n 5 "$work/broken_$mode.txt"
    exit 1
  fi
  grep -v '^EXPECT ' "$work/broken_$mode.txt" | grep -v -e '^OpenROAD' -e '^Features' -e '^This program' -e '^Components' -e 'ORD-0039'
  expect=$(sed -n 's/^EXPECT //p' "$work/broken_$mode.txt")
  if [ -z "$expect" ]; then
    echo "FAIL the $mode break names no expected failure"
    exit 1
  fi

  openroad -python -exit tools/check_scan_chains.py "$broken" >"$work/check_$mode.log" 2>&1
  status=$?
  grep '^FAIL' "$work/check_$mode.log" | head -n 4
  if [ "$status" -ne 1 ]; then
    echo "FAIL the check exited with $status on the $mode break, expected 1"
    exit 1
  fi
  if ! grep '^FAIL' "$work/check_$mode.log" | grep -F -q -- "$expect"; then
    echo "FAIL the check's failures on the $mode break do not include: $expect"
    exit 1
  fi
  echo "PASS the check fails on the $mode break"
done
