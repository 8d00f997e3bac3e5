#!/usr/bin/env bash
# Routed-database ECO between detailed routing and fill (flow/eco.tcl, threshold swaps only).
# Usage: flow/eco.sh RESULTS_DIR ORFS-COMMAND...
# The router's database is kept as 5_2_route_router.odb; eco.tcl reads it and lists its swaps, and
# eco_apply.tcl applies them to it and writes 5_2_route.odb again. eco_hold_ff.tcl then checks the registers
# that it made faster at the fast corner alone, adds its changes to the list, and eco_apply.tcl runs again.
set -euo pipefail
results=$1
shift
flow=$(cd "$(dirname "$0")" && pwd)
stamp=$results/5_2_route.eco
# The stamp holds the checksum of the database that the ECO left and that of its scripts and the flow settings.
# With the same routed database and new scripts, the ECO runs again from the router's database.
scripts=$(cat "$flow/eco.tcl" "$flow/eco_common.tcl" "$flow/eco_hold_ff.tcl" "$flow/eco_apply.tcl" "$flow/flow_sdc.tcl" \
  "$flow/config.mk" | sha1sum)
if [[ -f $stamp ]] && [[ "$(sha1sum <"$results/5_2_route.odb")" == "$(sed -n 1p "$stamp")" ]]; then
  if [[ "$scripts" == "$(sed -n 2p "$stamp")" ]]; then
    echo "ECO: done for this routed database"
    exit 0
  fi
  echo "ECO: scripts changed, again from the router's database"
  cp "$results/5_2_route_router.odb" "$results/5_2_route.odb"
else
  cp "$results/5_2_route.odb" "$results/5_2_route_router.odb"
fi
rm -f "$results/5_2_eco_swaps.txt" "$results/5_2_eco_faster.txt"
"$@" NUM_CORES="${ECO_CORES:-8}" run RUN_SCRIPT="$flow/eco.tcl" RUN_LOG_NAME_STEM=5_2_eco
[[ -f $results/5_2_eco_swaps.txt ]] || { echo "ECO: no swap list written"; exit 1; }
"$@" NUM_CORES=1 run RUN_SCRIPT="$flow/eco_apply.tcl" RUN_LOG_NAME_STEM=5_2_eco_apply
# The faster registers checked at the fast corner alone, then the list applied again from the router's database
"$@" CORNERS=fast NUM_CORES="${ECO_CORES:-8}" run RUN_SCRIPT="$flow/eco_hold_ff.tcl" RUN_LOG_NAME_STEM=5_2_eco_hold_ff
"$@" NUM_CORES=1 run RUN_SCRIPT="$flow/eco_apply.tcl" RUN_LOG_NAME_STEM=5_2_eco_apply_ff
{ sha1sum <"$results/5_2_route.odb"; echo "$scripts"; } >"$stamp"
