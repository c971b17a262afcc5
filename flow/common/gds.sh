#!/usr/bin/env bash
# =============================================================================
# gds.sh
# Stream a routed DEF with the kit's cell layouts
# =============================================================================
# usage: gds.sh DESIGN DEF OUT_GDS [--lef FILE]... [--gds FILE]...
# The kit's technology and cell views are read in place. Macros without a
# layout (the register files) are allowed to stay empty.
set -euo pipefail

design=$1
def=$(realpath "$2")
out=$(realpath -m "$3")
shift 3

flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow_home/platforms/asap7
python=${PYTHON_EXE:-python3}

lefs=("$platform/lef/asap7_tech_1x_201209.lef")
gds=()
for vt in R L SL; do
    lefs+=("$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef")
    gds+=("$platform/gds/asap7sc7p5t_28_${vt}_220121a.gds")
done
while [ $# -gt 0 ]; do
    case $1 in
        --lef) lefs+=("$(realpath "$2")") ; shift 2 ;;
        --gds) gds+=("$(realpath "$2")") ; shift 2 ;;
        *) echo "gds.sh: unknown argument $1" >&2 ; exit 2 ;;
    esac
done

# Layer technology with the LEFs, written beside the output
work=$(dirname "$out")/gds_work
mkdir -p "$work"
"$python" "$flow_home/util/generate_klayout_tech.py" \
    --template "$platform/KLayout/asap7.lyt" \
    --output "$work/$design.lyt" \
    --lef-files "${lefs[@]}" \
    --reference-dir "$(dirname "$def")"

export GDS_ALLOW_EMPTY='fake.*'
klayout -zz -rd design_name="$design" \
    -rd in_def="$def" \
    -rd in_files="${gds[*]}" \
    -rd seal_file="" \
    -rd out_file="$out" \
    -rd tech_file="$work/$design.lyt" \
    -rd layer_map="" \
    -r "$flow_home/util/def2stream.py"

[ -s "$out" ] || { echo "gds.sh: no GDS written" >&2; exit 1; }
