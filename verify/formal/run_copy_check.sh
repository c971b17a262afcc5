#!/usr/bin/env bash
# =============================================================================
# run_copy_check.sh
# Proof of the copy window between dispatcher and loader
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

[ $# -ge 1 ] && [ $# -le 2 ] || { echo "usage: run_copy_check.sh OUT [CASE_FOLDER]" >&2; exit 2; }
out=$1
case_dir=${2:-}
root=$(pwd)

# A case folder replaces the RTL files of the same path
sources=(rtl/pfc_pkg.sv verify/formal/free_units.sv rtl/pfc_dispatch.sv rtl/pfc_prog_loader.sv
         verify/formal/pfc_copy_check.sv)
if [ -n "$case_dir" ]; then
    [ -d "$case_dir" ] || { echo "copy-check: no case folder $case_dir" >&2; exit 1; }
    replaced=0
    for i in "${!sources[@]}"; do
        if [ -f "$case_dir/${sources[$i]}" ]; then
            sources[i]=$case_dir/${sources[$i]}
            replaced=$((replaced + 1))
        fi
    done
    [ $replaced -gt 0 ] || { echo "copy-check: case $case_dir replaces no file" >&2; exit 1; }
fi
paths=()
for file in "${sources[@]}"; do
    [ -f "$file" ] || { echo "copy-check: $file is missing" >&2; exit 1; }
    paths+=("$(cd "$(dirname "$file")" && pwd)/$(basename "$file")")
done

rm -rf "$out"
mkdir -p "$out"
cat > "$out/copy_check.sby" <<SBY
[options]
mode prove
depth 8

[engines]
smtbmc yices

[script]
read_slang ${paths[*]} --top pfc_copy_check
prep -top pfc_copy_check
SBY

# A proof that does not finish fails, as does an unknown induction
status=0
(cd "$root" && TMPDIR=/tmp timeout "${PROOF_TIMEOUT:-1800}" sby -f -d "$out/work" "$out/copy_check.sby") \
    > "$out/sby.log" 2>&1 || status=$?
if grep -q 'DONE (PASS' "$out/sby.log"; then
    echo "PROOF PASS: no tile is dispatched to while its program store is written"
elif grep -q 'DONE (FAIL' "$out/sby.log"; then
    grep 'failed assertion' "$out/sby.log" | sed 's/^.*summary: *//'
    echo "PROOF FAIL: see $out/sby.log"
    exit 1
else
    tail -n 5 "$out/sby.log"
    echo "copy-check: the proof did not finish (status $status), log $out/sby.log" >&2
    exit 1
fi
