#!/usr/bin/env bash
# =============================================================================
# handoff_check.sh
# Hand-off views checked as the chip reads them
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: handoff_check.sh HANDOFF VERIFY_BUILD [WORK]" >&2
    exit 2
fi
handoff=${1%/}
verify=${2%/}
work=${3:-${handoff}_check}
limit=${CHECK_TIMEOUT:-1800}
rm -rf "$work" && mkdir -p "$work"

failed=()
passed=()
verdict() {
    local name=$1 status=$2 line=${3#*: }
    if [ "$status" -eq 0 ]; then passed+=("$name"); else failed+=("$name"); fi
    [ -n "$line" ] || line="FAIL, no verdict (exit $status)"
    [ "$status" -eq 0 ] || [[ $line == FAIL* ]] || line="FAIL, $line"
    echo "$name: $line"
}

# =============================================================================
# Files
# =============================================================================
# The list is the check's own, so a hand-off that leaves a view out of its
# manifest fails too
required=(
    MANIFEST.txt
    pfc_tile/pfc_tile.gds pfc_tile/pfc_tile.lef pfc_tile/pfc_tile.v pfc_tile/pfc_tile_latency.txt
    pfc_tile/pfc_tile.sdc pfc_tile/pfc_tile_chains.txt pfc_tile/pfc_tile_scan.txt
    pfc_cluster/pfc_cluster.gds pfc_cluster/pfc_cluster.lef pfc_cluster/pfc_cluster.v
    pfc_cluster/pfc_cluster_common.sdc pfc_cluster/pfc_cluster_chains.txt pfc_cluster/pfc_cluster_scan.txt
    pfc_cluster/ir/shift_VDD.rpt pfc_cluster/ir/shift_VSS.rpt
)
for level in pfc_tile pfc_cluster; do
    for corner in SS TT FF; do
        required+=("$level/${level}_$corner.lib" "$level/${level}_$corner.spef")
    done
    for mode in func capture shift; do
        required+=("$level/${level}_$mode.sdc")
    done
    for net in VDD VSS; do
        required+=("$level/ir/workload_$net.voltage.csv" "$level/ir/workload_$net.current.csv"
                   "$level/ir/shift_$net.voltage.csv")
    done
    required+=("$level/ir/shift_power.rpt")
done

faults=()
for file in "${required[@]}"; do
    [ -s "$handoff/$file" ] || faults+=("$file is missing or empty")
    [ "$file" = MANIFEST.txt ] || [ ! -s "$handoff/MANIFEST.txt" ] \
        || grep -q "^$file " "$handoff/MANIFEST.txt" || faults+=("$file is not in the manifest")
done
listed=0
if [ -s "$handoff/MANIFEST.txt" ]; then
    while read -r file bytes digest _; do
        case $file in '#'*|'') continue ;; esac
        listed=$((listed + 1))
        if [ ! -s "$handoff/$file" ]; then
            faults+=("$file of the manifest is missing or empty")
        elif [ "$(stat -L -c %s "$handoff/$file")" != "$bytes" ] \
             || [ "$(sha256sum < "$handoff/$file" | cut -d' ' -f1)" != "$digest" ]; then
            faults+=("$file differs from its manifest entry")
        fi
    done < "$handoff/MANIFEST.txt"
fi
printf '%s\n' "${faults[@]}" > "$work/files.txt"
if [ ${#faults[@]} -eq 0 ]; then
    verdict files 0 "files: ${#required[@]} required, $listed listed, all present and as listed"
else
    verdict files 1 "files: FAIL, ${#faults[@]} faults, first: ${faults[0]}"
fi

# =============================================================================
# Links
# =============================================================================
# The tile's views in the cluster's own netlist, and the cluster's views in
# a wrapper of four clusters
link() {
    local name=$1 block=$2 netlist=$3 top=$4 status line
    local views=$handoff/$block
    python3 scripts/handoff_ports.py "$netlist" "$top" "$block" "$work/${name}_ports.txt" \
        > "$work/$name.log" 2>&1
    status=$?
    if [ $status -eq 0 ]; then
        timeout "$limit" env LINK_BLOCK="$block" LINK_LEF="$views/$block.lef" \
            LINK_LIBS="$views/${block}_SS.lib $views/${block}_TT.lib $views/${block}_FF.lib" \
            LINK_NETLIST="$netlist" LINK_TOP="$top" LINK_PORTS="$work/${name}_ports.txt" \
            LINK_REPORT="$work/$name.rpt" \
            openroad -exit -no_init -no_splash -threads 1 scripts/handoff_link.tcl >> "$work/$name.log" 2>&1
        status=$?
    fi
    line=$(grep -h '^link:\|^ports: FAIL\|^ports: no' "$work/$name.log" | tail -n 1)

    # Kit Liberty notes aside, any warning of the session is a fault
    local warnings
    warnings=$(grep '^\[WARNING' "$work/$name.log" | grep -cv 'STA-1212')
    if [ $status -eq 0 ] && [ "$warnings" -gt 0 ]; then
        status=1
        line="link: FAIL, $warnings warnings in $work/$name.log"
    fi
    [ $status -ne 124 ] || line="link: FAIL, no verdict within $limit s"
    [ $status -eq 0 ] || [ -n "$line" ] || line="link: FAIL, exit $status, see $work/$name.log"
    verdict "$name" $status "$line"
}
link tile-link pfc_tile "$handoff/pfc_cluster/pfc_cluster.v" pfc_cluster
link cluster-link pfc_cluster scripts/handoff_wrapper.v pfc_cluster_wrapper

# =============================================================================
# Chains against the shift runs
# =============================================================================
chains() {
    local name=$1 status
    shift
    python3 scripts/handoff_chains.py check "$@" > "$work/$name.log" 2>&1
    status=$?
    verdict "$name" $status "$(head -n 1 "$work/$name.log")"
}
chains tile-chains \
    --chains "$handoff/pfc_tile/pfc_tile_chains.txt" --netlist "$handoff/pfc_tile/pfc_tile.v" \
    --summary "$handoff/pfc_tile/pfc_tile_scan.txt" \
    --run-log "$verify/shift-tile/run.log" --run-tables "$verify/shift-tile/chain_tables.svh"
chains cluster-chains \
    --chains "$handoff/pfc_cluster/pfc_cluster_chains.txt" --netlist "$handoff/pfc_cluster/pfc_cluster.v" \
    --summary "$handoff/pfc_cluster/pfc_cluster_scan.txt" \
    --tile-chains "$handoff/pfc_tile/pfc_tile_chains.txt" --tile-netlist "$handoff/pfc_tile/pfc_tile.v" \
    --run-log "$verify/shift-cluster/cluster/run.log" \
    --run-tables "$verify/shift-cluster/cluster/chain_tables.txt"

# =============================================================================
# Verdict
# =============================================================================
if [ ${#failed[@]} -eq 0 ]; then
    echo "handoff-check: PASS, ${#passed[@]} checks (${passed[*]})"
    exit 0
fi
echo "handoff-check: FAIL, ${#failed[@]} of $(( ${#failed[@]} + ${#passed[@]} )) checks (${failed[*]}), details in $work"
exit 1
