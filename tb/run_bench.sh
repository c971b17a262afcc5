#!/usr/bin/env bash
# =============================================================================
# run_bench.sh
# Build the cluster bench and run every listed test
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

design=designs/pfc_cluster.json
out=${BUILD:-build}/bench
threads=${THREADS:-4}

# A case folder replaces the design files of the same path, for example
# tests/cases/shift_phase1/rtl/pfc_test_clkgen.sv, and RUNS (entries
# separated by ';') replaces the listed runs
case_dir=${CASE:-}
if [ -n "$case_dir" ]; then
    [ -d "$case_dir" ] || { echo "bench: no case folder $case_dir" >&2; exit 1; }
    out=$out-$(basename "$case_dir")
fi

# NETLIST stands for the RTL of the top, and its tiles stay RTL as in the
# sign-off's netlist simulation, for example
# NETLIST=build/pfc_cluster/final.v RUNS="+test=registers,shift"
netlist=${NETLIST:-}
if [ -n "$netlist" ]; then
    [ -f "$netlist" ] || { echo "bench: no netlist $netlist" >&2; exit 1; }
    [ -z "$case_dir" ] || { echo "bench: CASE and NETLIST together" >&2; exit 1; }
    out=$out-$(basename "$netlist" .v)
fi
mkdir -p "$out"

# Sources from the design description
mapfile -t sources < <(python3 -c '
import json, sys
d = json.load(open(sys.argv[1]))
rtl = json.load(open(sys.argv[3]))["files"] if sys.argv[2] else d["files"]
for f in rtl: print(f)
if sys.argv[2]: print(sys.argv[2])
for f in ["macros/fakeregfile_128x64.sv", "macros/fakeram_256x64.sv"]: print(f)
for f in d["bench"]["files"]: print(f)
' "$design" "$netlist" designs/pfc_tile.json)

# Clock probes of the shift run, which bind into the tiles and memories. The
# sign-off's bench may not reach inside the design, so they are left out of
# design.json and the sign-off takes them through an extra bench.
sources+=(tb/pfc_clock_probes.sv)
mapfile -t runs < <(python3 -c '
import json, sys
for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]: print(p)
' "$design")
if [ -n "${RUNS:-}" ]; then
    IFS=';' read -r -a runs <<< "$RUNS"
fi
if [ -n "$case_dir" ]; then
    replaced=0
    for i in "${!sources[@]}"; do
        if [ -f "$case_dir/${sources[$i]}" ]; then
            sources[i]=$case_dir/${sources[$i]}
            replaced=$((replaced + 1))
        fi
    done
    [ $replaced -gt 0 ] || { echo "bench: case $case_dir replaces no design file" >&2; exit 1; }
    echo "bench: case $case_dir replaces $replaced file(s)"
fi
period=$(python3 -c '
import json, sys
print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])
' "$design")
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")

# Kit cells that the RTL instantiates, or those of the netlist
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
models=("$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$cells"/asap7sc7p5t_AO_RVT_TT_201020.v
        "$cells"/asap7sc7p5t_INVBUF_RVT_TT_201020.v)
if [ -n "$netlist" ]; then
    mapfile -t kit < <(verify/scan/kit_models.sh "$out/models")
    python3 verify/scan/cell_models.py --out "$out/cells.v" --models "${kit[@]}" --netlists "$netlist"
    models=("$out/cells.v")
fi

# Build
# The bench's main process makes one very large C++ file unless the output
# is split. The compiler took over 20 minutes on that file at -Os or -O1 and
# under a minute at -O0, so the model is compiled without optimisation.
verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique -j "$threads" --build-jobs "$threads" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    --output-split 20000 --output-split-cfuncs 2000 \
    --top-module "$top" -Mdir "$out/obj" -o bench "${models[@]}" "${sources[@]}" > "$out/build.log" 2>&1 || {
    tail -40 "$out/build.log"
    echo "bench: build failed" >&2
    exit 1
}

# Runs
failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/+//g; s/ /,/g')
    start=$(date +%s%N)
    # shellcheck disable=SC2086
    "$out/obj/bench" +verilator+seed+1 $run +period_ns="$period" > "$out/$name.log" 2>&1 || true
    milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
    last=$(grep -v "^- " "$out/$name.log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/$name.log"; then
        status=PASS
    else
        status=FAIL
        failed=$((failed + 1))
    fi
    printf '%-4s %-28s %6d ms  %s\n' "$status" "$name" "$milliseconds" \
        "$(grep '^FIGURE' "$out/$name.log" | tr '\n' ' ')"
done

if [ $failed -ne 0 ]; then
    echo "bench: $failed of ${#runs[@]} runs failed" >&2
    exit 1
fi
echo "bench: all ${#runs[@]} runs passed"
