#!/usr/bin/env bash
# =============================================================================
# scan_stage_cases.sh
# Cluster scan stage against broken inputs
# =============================================================================
# usage: scan_stage_cases.sh PDN_DB TILE_VIEWS WORK_DIR
# Run from the repository with the CLUSTER_VT, CLUSTER_DONT_USE and FLOW_HOME
# of the flow. Each case must stop the stage with its own message. The status
# is 1 when any case does not behave so.
set -uo pipefail

pdn_db=$1
views=$(realpath "$2")
work=$3
cases=$(dirname "$0")
misses=0

run_scan() {
    env CLUSTER_BUILD="$work/$1" CLUSTER_VIEWS="$2" \
        openroad -exit -no_init -threads 2 flow/pfc_cluster/scan.tcl > "$work/$1.log" 2>&1
}

check() {
    local name=$1 status=$2 message=$3
    if [ "$status" -eq 0 ]; then
        echo "MISS  $name: the stage passed"
        misses=$((misses + 1))
    elif ! grep -qF "$message" "$work/$name.log"; then
        echo "MISS  $name: the stage failed without \"$message\", see $work/$name.log"
        misses=$((misses + 1))
    else
        echo "PASS  $name: $(grep -m1 '^Error' "$work/$name.log")"
    fi
}

# Flop behind no clock mux
mkdir -p "$work/no_quarter"
env CASE_SOURCE_DB="$pdn_db" CASE_DB="$work/no_quarter/3_pdn.odb" \
    openroad -exit -no_init -threads 1 "$cases/scan_flop_no_quarter.tcl" > "$work/no_quarter.make.log" 2>&1
run_scan no_quarter "$views"
check no_quarter $? "is in no quarter"

# Tile segment 1 a tenth short in the tile's chain report, so that chains 1
# and 4 come out shorter than the others
mkdir -p "$work/uneven" "$work/uneven_tile/views" "$work/uneven_tile/reports"
cp "$pdn_db" "$work/uneven/3_pdn.odb"
ln -sf "$views"/* "$work/uneven_tile/views/"
awk '$1 == 1 && ++seen % 10 == 0 { next } { print }' \
    "$(dirname "$views")/reports/4_scan_chains.txt" > "$work/uneven_tile/reports/4_scan_chains.txt"
run_scan uneven "$work/uneven_tile/views"
check uneven $? "chain lengths spread"

rm -f "$work"/*/3_pdn.odb "$work"/*/4_scan.odb
exit $((misses > 0))
