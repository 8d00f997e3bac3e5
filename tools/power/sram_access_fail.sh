#!/usr/bin/env bash
# sram_access.sh must fail on an RTL copy without the 256x32 wrapper, on one whose weight macro is renamed and
# on one whose report FIFO write gate is stuck open
# Usage: tools/power/sram_access_fail.sh [RTL_DIR [WORK_DIR]]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(realpath "${1:-$root/rtl}")
work=$(realpath -m "${2:-$root/build/power_fail}")
misses=0

# expect NAME LINE: the tool exits 1 on the copy work/NAME/rtl and prints LINE
expect() {
  local name=$1 line=$2
  "$root/tools/power/sram_access.sh" "$work/$name/rtl" "$work/$name/build" >"$work/$name.log" 2>&1
  local status=$?
  if [ "$status" = 1 ] && grep -q -F -- "$line" "$work/$name.log"; then
    echo "ok   $name: $(grep -m1 -F -- "$line" "$work/$name.log")"
  else
    echo "MISS $name: exit $status, no line '$line' (see $work/$name.log)"
    misses=$((misses + 1))
  fi
}

rm -rf "$work"
mkdir -p "$work/no-wrapper" "$work/renamed-macro"

cp -r "$rtl" "$work/no-wrapper/rtl"
rm "$work/no-wrapper/rtl/ftm_sram_256x32.sv"
expect no-wrapper "sram_access: FAIL"

cp -r "$rtl" "$work/renamed-macro/rtl"
sed -i 's/\bu_macro\b/u_weight_macro/' "$work/renamed-macro/rtl/ftm_sram_256x32.sv"
grep -q u_weight_macro "$work/renamed-macro/rtl/ftm_sram_256x32.sv" || { echo "MISS renamed-macro: no u_macro to rename"; exit 1; }
expect renamed-macro "sram_access: FAIL missing port u_window.u_weights.u_macro clk"

mkdir -p "$work/gate-open"
cp -r "$rtl" "$work/gate-open/rtl"
sed -i 's/\.en      (wen | ~core_side_rst_n),/.en      (1'"'"'b1),/' "$work/gate-open/rtl/ftm_mac_if.sv"
cmp -s "$rtl/ftm_mac_if.sv" "$work/gate-open/rtl/ftm_mac_if.sv" && { echo "MISS gate-open: no gate enable to break"; exit 1; }
expect gate-open "sram_access: FAIL gate open at u_mac_if.u_reports.u_macro write"

[ "$misses" -eq 0 ]
