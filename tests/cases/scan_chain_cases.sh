#!/usr/bin/env bash
# =============================================================================
# scan_chain_cases.sh
# Chain definitions writer against broken scan databases
# =============================================================================
# usage: scan_chain_cases.sh SOURCE_DB WORK_DIR [TILE_CHAIN_FILE]
# The source database must pass. Each broken copy must fail with its own
# message. The status is 1 when any case does not behave so.
set -uo pipefail

source_db=$1
work=$2
export CHAIN_TILE_FILE=${3:-}
cases=$(dirname "$0")
mkdir -p "$work"
misses=0

run_chains() {
    env CHAIN_DB="$1" CHAIN_FILE="$work/$2.chains" \
        openroad -exit -no_init -threads 1 flow/common/write_chains.tcl > "$work/$2.log" 2>&1
}

# Good database
if run_chains "$source_db" good; then
    echo "PASS  good: $(grep -c 'write_chains: .* chain' "$work/good.log") chains traced"
else
    echo "MISS  good: write_chains failed, see $work/good.log"
    misses=$((misses + 1))
fi

# Broken copies
for entry in "cut:is not reached" "loop:again (loop" "unknown:meets unknown cell"; do
    name=${entry%%:*}
    message=${entry#*:}
    if ! env CASE_SOURCE_DB="$source_db" CASE_DB="$work/$name.odb" \
            openroad -exit -no_init -threads 1 "$cases/scan_chain_$name.tcl" > "$work/$name.make.log" 2>&1; then
        echo "MISS  $name: the broken database was not made, see $work/$name.make.log"
        misses=$((misses + 1))
    elif run_chains "$work/$name.odb" "$name"; then
        echo "MISS  $name: write_chains passed"
        misses=$((misses + 1))
    elif ! grep -qF "$message" "$work/$name.log"; then
        echo "MISS  $name: write_chains failed without \"$message\", see $work/$name.log"
        misses=$((misses + 1))
    else
        echo "PASS  $name: $(grep -m1 '^Error' "$work/$name.log")"
    fi
    rm -f "$work/$name.odb"
done

exit $((misses > 0))
