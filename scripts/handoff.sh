#!/usr/bin/env bash
# =============================================================================
# handoff.sh
# Hand-off views of both levels gathered for the chip
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 2 ]; then
    echo "usage: handoff.sh BUILD OUT" >&2
    exit 2
fi
build=$1
out=$2
threads=${HANDOFF_THREADS:-2}
tile=$build/pfc_tile
cluster=$build/pfc_cluster
shift_ir=${HANDOFF_SHIFT_IR:-$build/analysis/shift_ir}

fail() {
    echo "handoff: FAIL, $*" >&2
    exit 1
}

# =============================================================================
# Inputs
# =============================================================================
# Every input is needed, and a missing one stops the hand-off
inputs=(
    "$tile/final.gds" "$tile/final.v" "$tile/8_final.odb" "$tile/pfc_tile_chains.txt"
    "$tile/views/pfc_tile.lef" "$tile/views/pfc_tile_SS.lib" "$tile/views/pfc_tile_TT.lib"
    "$tile/views/pfc_tile_FF.lib" "$tile/views/pfc_tile_latency.txt"
    "$cluster/final.gds" "$cluster/final.v" "$cluster/8_final.odb" "$cluster/pfc_cluster_chains.txt"
    "$cluster/views/pfc_cluster.lef" "$cluster/views/pfc_cluster_SS.lib"
    "$cluster/views/pfc_cluster_TT.lib" "$cluster/views/pfc_cluster_FF.lib"
    constraints/pfc_tile.sdc constraints/pfc_cluster_common.sdc constraints/pfc_cluster_func.sdc
    constraints/pfc_cluster_capture.sdc constraints/pfc_cluster_shift.sdc
)
for level in pfc_tile pfc_cluster; do
    for net in VDD VSS; do
        inputs+=("$build/signoff/$level/ir/$net.voltage.csv" "$build/signoff/$level/ir/$net.current.csv"
                 "$build/signoff/$level/ir/$net.log" "$shift_ir/${level}_$net.voltage.csv")
    done
    inputs+=("$shift_ir/${level}_power.rpt")
done
for net in VDD VSS; do
    inputs+=("$shift_ir/cluster_$net.rpt")
    for copy in 0 1 2 3 4 5 6 7; do
        inputs+=("$shift_ir/tile${copy}_$net.rpt")
    done
done
missing=0
for file in "${inputs[@]}"; do
    if [ ! -s "$file" ]; then
        echo "handoff: $file is missing or empty" >&2
        missing=1
    fi
done
[ $missing -eq 0 ] || fail "inputs missing, see above"

rm -rf "$out"
mkdir -p "$out/pfc_tile/ir" "$out/pfc_cluster/ir" "$out/logs"
manifest=()
deliver() {
    local source=$1 target=$2 use=$3
    cp "$source" "$out/$target"
    manifest+=("$target|$source|$use")
}
written() {
    local target=$1 source=$2 use=$3
    [ -s "$out/$target" ] || fail "$target was not written"
    manifest+=("$target|$source|$use")
}

# =============================================================================
# Layout, abstracts, timing models and netlists
# =============================================================================
for level in pfc_tile pfc_cluster; do
    from=$build/$level
    deliver "$from/final.gds" "$level/$level.gds" "layout"
    deliver "$from/views/$level.lef" "$level/$level.lef" "abstract"
    for corner in SS TT FF; do
        deliver "$from/views/${level}_$corner.lib" "$level/${level}_$corner.lib" "timing model, $corner"
    done
    deliver "$from/final.v" "$level/$level.v" "netlist after scan insertion and ECO"
done
deliver "$tile/views/pfc_tile_latency.txt" pfc_tile/pfc_tile_latency.txt "mean register clock arrival at SS, ps"

# =============================================================================
# Parasitics
# =============================================================================
# The flow extracts once (final.spef). Each corner is extracted again from
# the final database in a session of its own.
for level in pfc_tile pfc_cluster; do
    for corner in SS TT FF; do
        target=$level/${level}_$corner.spef
        env SPEF_DB="$build/$level/8_final.odb" SPEF_CORNER=$corner SPEF_OUT="$out/$target" \
            openroad -exit -no_init -no_splash -threads "$threads" scripts/handoff_spef.tcl \
            > "$out/logs/${level}_${corner}_spef.log" 2>&1 \
            || { tail -3 "$out/logs/${level}_${corner}_spef.log" >&2; fail "extraction of $level at $corner"; }
        grep '^spef:' "$out/logs/${level}_${corner}_spef.log"
        written "$target" "$build/$level/8_final.odb" "parasitics, kit RC model, for $corner"
    done
done

# =============================================================================
# Constraints
# =============================================================================
# The tile's file serves every mode through the Tcl variable mode
deliver constraints/pfc_tile.sdc pfc_tile/pfc_tile.sdc "constraints, mode from the variable mode"
for mode in func capture shift; do
    printf '# pfc_tile constraints in %s mode\nset mode %s\nsource [file join [file dirname [info script]] pfc_tile.sdc]\n' \
        "$mode" "$mode" > "$out/pfc_tile/pfc_tile_$mode.sdc"
    written "pfc_tile/pfc_tile_$mode.sdc" constraints/pfc_tile.sdc "constraints, $mode"
done
deliver constraints/pfc_cluster_common.sdc pfc_cluster/pfc_cluster_common.sdc "constraints, sourced by each mode"
for mode in func capture shift; do
    deliver "constraints/pfc_cluster_$mode.sdc" "pfc_cluster/pfc_cluster_$mode.sdc" "constraints, $mode"
done

# =============================================================================
# Scan chains
# =============================================================================
deliver "$tile/pfc_tile_chains.txt" pfc_tile/pfc_tile_chains.txt "chain definitions"
deliver "$cluster/pfc_cluster_chains.txt" pfc_cluster/pfc_cluster_chains.txt "chain definitions"
python3 scripts/handoff_chains.py summary "$out/pfc_tile/pfc_tile_chains.txt" "$out/pfc_tile/pfc_tile_scan.txt"
written pfc_tile/pfc_tile_scan.txt "$tile/pfc_tile_chains.txt" "chain summary: ports, lengths, phases, lock-ups"
python3 scripts/handoff_chains.py summary "$out/pfc_cluster/pfc_cluster_chains.txt" \
    "$out/pfc_cluster/pfc_cluster_scan.txt" --tile-chains "$out/pfc_tile/pfc_tile_chains.txt"
written pfc_cluster/pfc_cluster_scan.txt "$cluster/pfc_cluster_chains.txt" "chain summary: ports, lengths, phases, lock-ups"

# =============================================================================
# IR maps
# =============================================================================
# Workload maps are the sign-off's, at the workload's own power. Shift maps
# are at 1.25 times shift power. Every tile copy is solved in turn, and the
# tile's voltage file is that of the last copy, tile 7.
for level in pfc_tile pfc_cluster; do
    for net in VDD VSS; do
        from=$build/signoff/$level/ir
        deliver "$from/$net.voltage.csv" "$level/ir/workload_$net.voltage.csv" "static drop, workload power"
        deliver "$from/$net.current.csv" "$level/ir/workload_$net.current.csv" "grid currents, workload power"
        deliver "$from/$net.log" "$level/ir/workload_$net.log" "solver summary, workload power"
        deliver "$shift_ir/${level}_$net.voltage.csv" "$level/ir/shift_$net.voltage.csv" \
            "static drop, 1.25 x shift power$([ $level = pfc_tile ] && echo ", tile 7 feeds")"
    done
    deliver "$shift_ir/${level}_power.rpt" "$level/ir/shift_power.rpt" "shift power by group, 1.0 x"
done
for net in VDD VSS; do
    deliver "$shift_ir/cluster_$net.rpt" "pfc_cluster/ir/shift_$net.rpt" "shift drop report"
    for copy in 0 1 2 3 4 5 6 7; do
        deliver "$shift_ir/tile${copy}_$net.rpt" "pfc_tile/ir/shift_tile${copy}_$net.rpt" "shift drop report, tile $copy"
    done
done

# =============================================================================
# Manifest
# =============================================================================
{
    echo "# Topsail-PFC hand-off from $(cd "$build" && pwd)"
    echo "# commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown)"
    echo "#"
    echo "# file bytes sha256 source use"
    for entry in "${manifest[@]}"; do
        IFS='|' read -r target source use <<< "$entry"
        printf '%s %s %s %s %s\n' "$target" "$(stat -c %s "$out/$target")" \
            "$(sha256sum "$out/$target" | cut -d' ' -f1)" "$source" "$use"
    done
} > "$out/MANIFEST.txt"
echo "handoff: ${#manifest[@]} files in $out"
