#!/usr/bin/env bash
# Own clock and cell checks on a database and on copies of it with one planted fault each.
# The unchanged database may pass or miss its targets; only the planted faults must be caught.
set -uo pipefail
cd "$(dirname "$0")/.."

database=${DB:-build/flow/results/6_final.odb}
constraints=${SDC:-constraints/ftm_func.sdc}
work=${WORK:-build/clockcheck/test}
mkdir -p "$work"
misses=0

# make_copy NAME FAULT [OPTIONS]
make_copy() {
  local name=$1
  shift
  rm -f "$work/$name.odb"
  if ! openroad -python -exit -no_init tools/bad_copy.py "$@" "$database" "$work/$name.odb" \
      >"$work/$name.copy.log" 2>&1; then
    echo "MISS $name: copy not written (see $work/$name.copy.log)"
    misses=$((misses + 1))
  fi
}

# expect NAME CODE [LINE ...]: the run exited with CODE (a pattern such as 0|1) and printed each line that
# starts with LINE
expect() {
  local name=$1 code=$2
  shift 2
  local actual
  actual=$(cat "$work/$name.rc")
  local problems=()
  [[ "$actual" =~ ^($code)$ ]] || problems+=("exit $actual, expected $code")
  for line in "$@"; do
    grep -Eq "^$line( |$)" "$work/$name.log" || problems+=("no line '$line'")
  done
  if [ ${#problems[@]} -eq 0 ]; then
    echo "ok   $name: exit $actual"
  else
    echo "MISS $name: ${problems[*]}"
    misses=$((misses + 1))
  fi
  for line in "$@"; do
    grep -E "^$line( |$)" "$work/$name.log" | sed 's/^/       /'
  done
}

# clock_check NAME DB SDC [OPTIONS]
clock_check() {
  local name=$1 db=$2 sdc=$3
  shift 3
  openroad -python -exit -no_init -threads 2 tools/check_clock.py --corner ss "$@" "$db" "$sdc" \
    >"$work/$name.log" 2>&1
  echo $? >"$work/$name.rc"
}

# cell_check NAME DB
cell_check() {
  openroad -python -exit -no_init tools/check_cells.py "$2" >"$work/$1.log" 2>&1
  echo $? >"$work/$1.rc"
}

# Clock check
clock_check clock_reference "$database" "$constraints"
expect clock_reference "0|1" "(PASS|FAIL) skew fab_clk" "(PASS|FAIL) pair"

make_copy clock_sram_on_root sram-on-root --pin u_ingress/u_fifo/u_macro/wclk --clock phy_clk
clock_check clock_sram_on_root "$work/clock_sram_on_root.odb" "$constraints"
expect clock_sram_on_root 1 "FAIL sram_lead phy_clk"

# Three delay cells, about 270 ps at SS, ahead of one port register
make_copy clock_late_register delay-pin --pin "u_fab_pipe/*/CLK" --count 3
clock_check clock_late_register "$work/clock_late_register.odb" "$constraints"
expect clock_late_register 1 "FAIL skew fab_clk" "FAIL insertion fab_clk" "FAIL fab_ports"

# Six delay cells at the ctl_clk root make it about 270 ps late on core_clk
make_copy clock_ctl_late delay-root --clock ctl_clk --count 6
clock_check clock_ctl_late "$work/clock_ctl_late.odb" "$constraints"
expect clock_ctl_late 1 "FAIL pair" "FAIL insertion ctl_clk"

# Parasitics from a SPEF, and from one that lacks a leaf net of the fab_clk tree
clock_spef=$work/estimate.spef
cat >"$work/estimate.tcl" <<EOF
read_db $database
read_liberty ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
source ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $clock_spef
EOF
openroad -exit -no_init -threads 2 "$work/estimate.tcl" >"$work/estimate.log" 2>&1
clock_check clock_spef "$database" "$constraints" --spef "$clock_spef"
expect clock_spef "0|1" "(PASS|FAIL) skew fab_clk" "(PASS|FAIL) pair"
leaf=$(grep -m1 -oE '^\*D_NET clknet_[0-9_]*leaf_[0-9_]*fab_clk' "$clock_spef" | cut -d' ' -f2)
awk -v net="$leaf" '$1 == "*D_NET" { skip = ($2 == net) } !skip { print } $1 == "*END" { skip = 0 }' \
  "$clock_spef" >"$work/missing_net.spef"
clock_check clock_spef_missing_net "$database" "$constraints" --spef "$work/missing_net.spef"
expect clock_spef_missing_net 2 "ERROR clock net of"

# Inputs that cannot be measured
clock_check clock_missing_database "$work/missing.odb" "$constraints"
expect clock_missing_database 2 "ERROR missing file"

: >"$work/no_clock.sdc"
clock_check clock_no_clock "$database" "$work/no_clock.sdc"
expect clock_no_clock 2 "ERROR no clock"

make_copy clock_open_pin open-clock --pin "u_fab_pipe/*/CLK"
clock_check clock_open_pin "$work/clock_open_pin.odb" "$constraints"
expect clock_open_pin 2 "ERROR 1 clock pins not measured"

# Cell check
cell_check cells_reference "$database"
expect cells_reference "0|1" "(PASS|FAIL) hold_area" "(PASS|FAIL) slvt_share" "(PASS|FAIL) utilization"

# 5,000 BUFx24 named as repair_timing names hold buffers, about 2,200 um2
make_copy cells_hold hold-buffers --count 5000 --master BUFx24_ASAP7_75t_R
cell_check cells_hold "$work/cells_hold.odb"
expect cells_hold 1 "FAIL hold_area"

make_copy cells_slvt slvt --count 5000
cell_check cells_slvt "$work/cells_slvt.odb"
expect cells_slvt 1 "FAIL slvt_share"

make_copy cells_small_core small-core
cell_check cells_small_core "$work/cells_small_core.odb"
expect cells_small_core 1 "FAIL utilization"

cell_check cells_missing_database "$work/missing.odb"
expect cells_missing_database 2 "ERROR cannot read"

if [ "$misses" -ne 0 ]; then
  echo "FAIL $misses own-check cases missed"
  exit 1
fi
echo "PASS every own-check case"
