#!/usr/bin/env bash
# ==============================================================================
# stage.sh   Runs a stage when its inputs' content changes
# ==============================================================================

# Usage: flow/stage.sh TARGET LOG INPUT... -- COMMAND...
# The stamp beside TARGET holds a hash of the command line and of every input's
# content. Dates are never read, because the checkout is laid anew while the
# build folder survives.

set -o pipefail
target=$1
log=$2
shift 2

inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
if [ "$1" != "--" ] || [ $# -lt 2 ]; then
    echo "stage.sh: no command for $target" >&2
    exit 2
fi
shift

# ------------------------------------------------------------------------------
# Hash of the inputs
# ------------------------------------------------------------------------------

stamp=$target.stamp
mkdir -p "$(dirname "$target")"

# One stage of a level runs at a time, so that two make runs that share a
# level wait for each other instead of writing the same files. The hash is
# compared once the lock is held.
exec 9> "$(dirname "$target")/.stage.lock"
flock 9

hash=$(
    {
        printf '%s\n' "$*"
        for input in "${inputs[@]}"; do
            if [ ! -f "$input" ]; then
                echo "stage.sh: input $input of $target is missing" >&2
                exit 3
            fi
            printf '%s ' "$input"
            sha256sum < "$input"
        done
    } | sha256sum | cut -d' ' -f1
) || exit 3

if [ -f "$target" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    exit 0
fi

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

rm -f "$stamp"
echo "== $(basename "$(dirname "$target")") $(basename "$target")"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
    tail -30 "$log"
    exit 1
fi
if [ ! -f "$target" ]; then
    echo "stage.sh: $target was not written, see $log" >&2
    exit 1
fi
echo "$hash" > "$stamp"
echo "   $(( $(date +%s) - start )) s"
