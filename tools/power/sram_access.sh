#!/usr/bin/env bash
# SRAM clock edges and accesses, and register group activity, on the workload run: sram_access.sh [RTL_DIR [BUILD_DIR]]
# SRAM_GATES=0 measures a design without the SRAM clock gates (release 1.0).
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(realpath -m "${1:-$root/rtl}")
out=$(realpath -m "${2:-$root/build/power}")
jobs=4
limit=${SRAM_ACCESS_TIMEOUT:-900}
gates=${SRAM_GATES:-1}

fail() {
  echo "sram_access: FAIL $*"
  exit 1
}

for tool in verilator yosys python3; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -d "$rtl" ] || fail "no RTL folder $rtl"
mkdir -p "$out"
cd "$root"

# Every macro clock port of the block, with the block clock that drives it and whether it has a clock gate
# of its own. A gated port may see an edge without an access only while its gate is held open, in reset
# and in shift, so such edges must stay under 1% of its clock's edges.
ports="$out/ports.txt"
cat >"$ports" <<'EOF'
u_ingress.u_fifo.u_macro write phy_clk
u_ingress.u_fifo.u_macro read core_clk gated
u_window.u_weights.u_macro clk core_clk gated
u_ifft.g_stage[1].u_stage.g_ram_line.u_line.g_bank[0].g_128.u_ram.u_macro write core_clk
u_ifft.g_stage[1].u_stage.g_ram_line.u_line.g_bank[0].g_128.u_ram.u_macro read core_clk
u_ifft.g_stage[1].u_stage.g_ram_line.u_line.g_bank[1].g_128.u_ram.u_macro write core_clk
u_ifft.g_stage[1].u_stage.g_ram_line.u_line.g_bank[1].g_128.u_ram.u_macro read core_clk
u_ifft.g_stage[2].u_stage.g_ram_line.u_line.g_bank[0].g_128.u_ram.u_macro write core_clk
u_ifft.g_stage[2].u_stage.g_ram_line.u_line.g_bank[0].g_128.u_ram.u_macro read core_clk
u_ifft.g_stage[3].u_stage.g_ram_line.u_line.g_bank[0].g_64.u_ram.u_macro write core_clk
u_ifft.g_stage[3].u_stage.g_ram_line.u_line.g_bank[0].g_64.u_ram.u_macro read core_clk
u_firstpath.g_ram[0].u_ram.u_macro clk core_clk gated
u_firstpath.g_ram[1].u_ram.u_macro clk core_clk gated
u_firstpath.g_ram[2].u_ram.u_macro clk core_clk gated
u_firstpath.g_ram[3].u_ram.u_macro clk core_clk gated
u_session.u_record_low.u_macro clk core_clk gated
u_session.u_record_high.u_macro clk core_clk gated
u_mac_if.u_reports.u_macro write core_clk gated
u_mac_if.u_reports.u_macro read mac_clk
EOF

# Register list from the RTL
design="$out/design.json"
{
  echo "read_slang --top ftm_top $rtl/*.sv tb/macros/*.v tb/cells/*.v"
  echo "hierarchy -top ftm_top"
  echo "proc"
  echo "write_json $design"
} >"$out/registers.ys"
TMPDIR=/tmp yosys -q -l "$out/yosys.log" "$out/registers.ys" >/dev/null 2>&1 \
  || fail "yosys could not read $rtl, see $out/yosys.log"
python3 tools/power/register_activity.py "$design" "$out/register_activity.sv" --groups tools/power/register_groups.txt \
  || fail "no register monitor"

# Bench build, the bench's own files unchanged
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
[ "${#bench[@]}" -gt 0 ] || fail "no bench files in design.json"
rm -rf "$out/obj"
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --x-initial unique --x-assign unique --top-module ftm_tb -Mdir "$out/obj" -o bench \
    "${bench[@]}" "$rtl"/*.sv tb/macros/*.v tb/cells/*.v \
    tools/power/ftm_access_monitor.sv "$out/register_activity.sv" >"$out/build.log" 2>&1 \
  || fail "bench build failed, see $out/build.log"

# Workload run
log="$out/workload.log"
timeout "$limit" "$out/obj/bench" +verilator+seed+1 +test=workload +period_ns=0.888889 >"$log" 2>&1
status=$?
grep -q "BENCH FAIL" "$log" && fail "$(grep -m1 'BENCH FAIL' "$log")"
grep -q "^BENCH PASS" "$log" || fail "the bench did not end with BENCH PASS (exit $status), see $log"
[ "$status" -eq 0 ] || fail "the bench exited with $status, see $log"
grep -E "^NOTE case|^FIGURE" "$log"
echo "received frames $(grep -c '^NOTE received header' "$log"), run $(grep -o 'finish at [^;]*' "$log")"

# Tables
awk -v ports="$ports" -v gates="$gates" '
  BEGIN {
    while ((getline line < ports) > 0) {
      split(line, field, " ")
      key = field[1] " " field[2]
      order[++count] = key
      clock[key] = field[3]
      gated[key] = (gates == 1 && field[4] == "gated")
    }
  }
  $1 == "CLOCK" { edges[$2] = $3 }
  $1 == "ACCESS" {
    path = $2
    sub(/^ftm_tb\.dut\./, "", path)
    sub(/\.u_access_[a-z]+$/, "", path)
    key = path " " $3
    if (!(key in clock)) { print "sram_access: FAIL port not in the list: " key; bad = 1; next }
    pin[key] = $4
    access[key] = $5
  }
  $1 == "REGISTERS" { groups[++group] = $0 }
  END {
    printf "%-76s %-5s %-8s %8s %8s %8s %7s\n", "instance", "port", "clock", "edges", "at pin", "accesses", "share"
    for (i = 1; i <= count; i++) {
      key = order[i]
      split(key, part, " ")
      if (!(key in pin)) { print "sram_access: FAIL missing port " key; bad = 1; continue }
      total = edges[clock[key]] + 0
      if (total == 0 || pin[key] == 0 || access[key] == 0) {
        print "sram_access: FAIL zero count at " key " (" total " edges, " pin[key] " at pin, " access[key] " accesses)"
        bad = 1
        continue
      }
      idle = pin[key] - access[key]
      printf "%-76s %-5s %-8s %8d %8d %8d %6.2f%%%s\n", part[1], part[2], clock[key], total, pin[key], access[key], 100 * access[key] / total, gated[key] ? "  gated" : ""
      if (gated[key] && idle > total / 100) {
        print "sram_access: FAIL gate open at " key ": " idle " edges without an access, over 1% of " total
        bad = 1
      }
    }
    if (group == 0) { print "sram_access: FAIL no register group counted"; bad = 1 }
    printf "\n%-28s %-8s %6s %8s %8s %7s  %s\n", "register group", "clock", "bits", "cycles", "changed", "share", "busiest register (share)"
    for (i = 1; i <= group; i++) {
      split(groups[i], field, " ")
      if (field[5] == 0) { print "sram_access: FAIL no clock cycle counted for " field[2]; bad = 1 }
      printf "%-28s %-8s %6d %8d %8d %6.2f%%  %s (%.2f%%)\n", field[2], field[3], field[4], field[5], field[6], field[5] ? 100 * field[6] / field[5] : 0, field[7], field[5] ? 100 * field[8] / field[5] : 0
    }
    printf "\nsram_access: %d ports, %d register groups, %s\n", count, group, bad ? "FAIL" : "PASS"
    exit bad
  }
' "$log"
