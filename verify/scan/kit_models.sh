#!/usr/bin/env bash
# =============================================================================
# kit_models.sh
# Run-time copies of the kit cell models for netlist simulation
# =============================================================================
set -euo pipefail

out=$1
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
files=(SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020)
mkdir -p "$out"

# The kit has models of the RVT cells only. LVT and SLVT cells have the same
# function, so copies with the cell names renamed stand in for them. The
# primitives are guarded, so the copies do not define them twice.
#
# Flops and latches get a 10 ps output delay. In a zero-delay netlist a
# clock gate output rises a delta after its input clock, and a flop behind
# the gate would take the new value of a flop on the ungated clock.
for file in "${files[@]}"; do
    source_file=$cells/asap7sc7p5t_$file.v
    [ -f "$source_file" ] || { echo "kit_models: $source_file is missing" >&2; exit 1; }
    for flavour in R L SL; do
        copy=$out/${flavour}_$file.v
        if [ ! -f "$copy" ] || [ "$source_file" -nt "$copy" ] || [ "$0" -nt "$copy" ]; then
            sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
                   -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.01) (\2, \3);/' \
                   "$source_file" > "$copy.tmp"
            mv "$copy.tmp" "$copy"
        fi
        echo "$copy"
    done
done
