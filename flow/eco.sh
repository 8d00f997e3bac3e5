#!/usr/bin/env bash
# Routed-database ECO between detailed routing and fill, in two OpenROAD sessions.
# Usage: flow/eco.sh RESULTS_DIR ORFS-COMMAND...
# The router's database is kept as 5_2_route_router.odb; eco.tcl repairs it and writes
# 5_2_eco_repaired.odb, eco_route.tcl routes that and writes 5_2_route.odb again. A stamp holds the
# checksum of the database the ECO wrote (or found nothing to repair on), so that it runs once for
# each new detailed route.
set -euo pipefail
results=$1
shift
flow=$(cd "$(dirname "$0")" && pwd)
stamp=$results/5_2_route.eco
if [[ -f $stamp ]] && [[ "$(sha1sum <"$results/5_2_route.odb")" == "$(cat "$stamp")" ]]; then
  echo "ECO: done for this routed database"
  exit 0
fi
cp "$results/5_2_route.odb" "$results/5_2_route_router.odb"
rm -f "$results/5_2_eco_repaired.odb"
"$@" NUM_CORES="${ECO_CORES:-8}" run RUN_SCRIPT="$flow/eco.tcl" RUN_LOG_NAME_STEM=5_2_eco_repair
if [[ -f $results/5_2_eco_repaired.odb ]]; then
  "$@" NUM_CORES="${ECO_DRT_CORES:-8}" run RUN_SCRIPT="$flow/eco_route.tcl" RUN_LOG_NAME_STEM=5_2_eco_route
fi
sha1sum <"$results/5_2_route.odb" >"$stamp"
