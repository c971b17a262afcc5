#!/usr/bin/env bash
# =============================================================================
# run_stage.sh
# Run a flow stage only when its inputs' content changed
# =============================================================================
# usage: run_stage.sh STAMP [--out FILE]... INPUT... -- COMMAND...
# The stage is skipped when STAMP holds the hash of the inputs' content and of
# the command and every --out file exists, so touching a file without changing
# it redoes nothing.
set -euo pipefail

stamp=$1
shift

outputs=()
while [ $# -gt 1 ] && [ "$1" = "--out" ]; do
    outputs+=("$2")
    shift 2
done

inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
if [ $# -eq 0 ]; then
    echo "run_stage: missing -- before the command" >&2
    exit 2
fi
shift

# Content hash
hash_inputs() {
    for item in "${inputs[@]}"; do
        if [ -d "$item" ]; then
            find "$item" -type f -print0 | sort -z | xargs -0 -r sha256sum
        elif [ -f "$item" ]; then
            sha256sum "$item"
        else
            echo "run_stage: missing input $item" >&2
            return 1
        fi
    done
    printf '%s\n' "$*"
}

digest=$(hash_inputs "$@" | sha256sum | cut -d' ' -f1)

present=1
for output in "${outputs[@]}"; do
    [ -e "$output" ] || present=0
done

if [ $present -eq 1 ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    echo "run_stage: $(basename "$stamp") is up to date"
    exit 0
fi

mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
"$@"
echo "$digest" > "$stamp"
