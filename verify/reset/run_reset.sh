#!/usr/bin/env bash
# =============================================================================
# run_reset.sh
# Four-state reset simulation of the cluster in Icarus
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
    echo "usage: run_reset.sh OUT rtl [RTL_FILE...] [-- PARAMETER=VALUE...]" >&2
    echo "       run_reset.sh OUT netlist CLUSTER_NETLIST TILE_NETLIST [-- PARAMETER=VALUE...]" >&2
    exit 2
}
[ $# -ge 2 ] || usage
out=$1
level=$2
shift 2
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do inputs+=("$1"); shift; done
[ $# -gt 0 ] && shift
parameters=()
for setting in "$@"; do parameters+=("-Preset_x_tb.$setting"); done
mkdir -p "$out"
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

case $level in
rtl)
    # Icarus does not take the RTL's unpacked array parameters, so Yosys
    # elaborates the RTL first. Processes stay behavioural, and the kit
    # cells that the RTL names stay kit cells.
    [ ${#inputs[@]} -gt 0 ] || inputs=(rtl/pfc_pkg.sv $(ls rtl/*.sv | grep -v pfc_pkg))
    for file in "${inputs[@]}"; do
        [ -f "$file" ] || { echo "reset-x: $file is missing" >&2; exit 1; }
    done
    cat > "$out/kit_stubs.v" <<'STUBS'
(* blackbox *) module AO22x2_ASAP7_75t_R (input A1, A2, B1, B2, output Y); endmodule
(* blackbox *) module ICGx1_ASAP7_75t_R (input CLK, ENA, SE, output GCLK); endmodule
(* blackbox *) module INVx2_ASAP7_75t_R (input A, output Y); endmodule
STUBS
    TMPDIR=/tmp yosys -q -l "$out/elaborate.log" -p "read_verilog -lib $out/kit_stubs.v; \
        read_slang ${inputs[*]} macros/fakeram_256x64.sv macros/fakeregfile_128x64.sv --top pfc_cluster; \
        hierarchy -top pfc_cluster; proc; opt_clean; write_verilog -noattr $out/pfc_cluster_rtl.v" \
        > /dev/null || { echo "reset-x: elaboration failed, log $out/elaborate.log" >&2; exit 1; }
    sources=("$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$cells"/asap7sc7p5t_AO_RVT_TT_201020.v
             "$cells"/asap7sc7p5t_INVBUF_RVT_TT_201020.v "$out/pfc_cluster_rtl.v")
    include=verify/reset/rtl
    ;;
netlist)
    [ ${#inputs[@]} -eq 2 ] || usage
    for file in "${inputs[@]}"; do
        [ -f "$file" ] || { echo "reset-x: $file is missing" >&2; exit 1; }
    done
    mapfile -t models < <(verify/scan/kit_models.sh "${BUILD:-build}/verify/models")
    sources=("${models[@]}" macros/fakeram_256x64.sv macros/fakeregfile_128x64.sv "${inputs[1]}" "${inputs[0]}")
    include=verify/reset/netlist
    ;;
*)
    usage
    ;;
esac

# Build and run
start=$(date +%s)
iverilog -g2012 -I"$include" "${parameters[@]}" -o "$out/reset_x.vvp" -s reset_x_tb \
    "${sources[@]}" verify/reset/reset_x_tb.v > "$out/build.log" 2>&1 || {
    grep -v -e warning -e ifnone "$out/build.log" | head -20
    echo "reset-x: build failed" >&2
    exit 1
}
echo "reset-x: build $(( $(date +%s) - start )) s"
start=$(date +%s)
vvp -n "$out/reset_x.vvp" > "$out/run.log" 2>&1 || true
echo "reset-x: run $(( $(date +%s) - start )) s"
grep -E '^(FIGURE|ERROR)' "$out/run.log" | head -20 || true
if grep -q '^RESET PASS' "$out/run.log" && ! grep -q '^ERROR' "$out/run.log"; then
    echo "reset-x: PASS ($level ${inputs[*]} ${parameters[*]})"
else
    echo "reset-x: FAIL ($level ${inputs[*]} ${parameters[*]}), log $out/run.log" >&2
    exit 1
fi
