#!/usr/bin/env bash
# =============================================================================
# run_tile.sh
# Shift and capture simulation of a tile netlist
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

if [ $# -lt 3 ]; then
    echo "usage: run_tile.sh NETLIST CHAINS OUT [SEED]" >&2
    exit 2
fi
netlist=$1
chains=$2
out=$3
seed=${4:-1}
threads=${THREADS:-3}
for file in "$netlist" "$chains"; do
    [ -f "$file" ] || { echo "shift-tile: $file is missing" >&2; exit 1; }
done
mkdir -p "$out"

# Models and chain tables
mapfile -t models < <(verify/scan/kit_models.sh "${BUILD:-build}/verify/models")
python3 verify/scan/write_tables.py --chains "$chains" --netlist "$netlist" --out "$out/chain_tables.svh"

# Build, again only when an input changed
stamp=$(cat "$netlist" "$out/chain_tables.svh" verify/scan/tile_scan_tb.sv "${models[@]}" | md5sum | cut -d' ' -f1)
if [ "$(cat "$out/stamp" 2>/dev/null)" != "$stamp" ]; then
    rm -f "$out/stamp"
    start=$(date +%s)
    verilator --binary --timing --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
        -Wno-SPECIFYIGN --x-initial unique --x-assign unique \
        -j "$threads" --build-jobs "$threads" -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
        --top-module tile_scan_tb -I"$out" -Mdir "$out/obj" -o tile_scan \
        $(printf -- '-v %s ' "${models[@]}") "$netlist" verify/scan/tile_scan_tb.sv \
        > "$out/build.log" 2>&1 || {
        tail -20 "$out/build.log"
        echo "shift-tile: build failed" >&2
        exit 1
    }
    echo "shift-tile: build $(( $(date +%s) - start )) s"
    echo "$stamp" > "$out/stamp"
fi

# Run
start=$(date +%s)
"$out/obj/tile_scan" +verilator+seed+"$seed" +seed="$seed" > "$out/run.log" 2>&1 || true
echo "shift-tile: run $(( $(date +%s) - start )) s"
grep -E '^(FIGURE|ERROR)' "$out/run.log" | head -20 || true
if [ "$(grep -v '^- ' "$out/run.log" | tail -n 1)" = "SCAN PASS" ] && ! grep -q '^ERROR' "$out/run.log"; then
    echo "shift-tile: PASS ($netlist, $chains)"
else
    echo "shift-tile: FAIL ($netlist, $chains), log $out/run.log" >&2
    exit 1
fi
