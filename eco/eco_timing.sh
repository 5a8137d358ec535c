#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# eco_timing.sh : every mode and corner of the ECO, side by side
# -----------------------------------------------------------------------------
set -euo pipefail

database=$1
parasitics=$2
work=$3
modes=$4
corners=$5
threads=${6:-8}
root=$(cd "$(dirname "$0")/.." && pwd)

rm -rf "$work"
mkdir -p "$work"

jobs=()
for mode in $modes; do
    for corner in $corners; do
        jobs+=("$mode $corner")
    done
done

run() {
    local mode=$1 corner=$2
    env VMC_ROOT="$root" VMC_DB="$database" VMC_MODE="$mode" VMC_CORNER="$corner" \
        VMC_SPEF="$parasitics/$corner.spef" VMC_RESULT="$work/$mode.$corner.result" \
        openroad -no_init -no_splash -threads 1 -exit "$root/eco/eco_timing.tcl" > "$work/$mode.$corner.log" 2>&1
}
export -f run
export root database parasitics work

printf '%s\n' "${jobs[@]}" | xargs -P "$threads" -L 1 bash -c 'run $0 $1'

# Every session must have written its line, and no path through the patch
# may miss.
status=0
printf '%-8s %-16s %-4s %10s %14s\n' mode corner path worst "through patch" | tee "$work/summary.txt"
for job in "${jobs[@]}"; do
    read -r mode corner <<< "$job"
    result=$work/$mode.$corner.result
    if [[ ! -s $result ]]; then
        echo "eco timing: $mode $corner gave no result, see $work/$mode.$corner.log" >&2
        status=1
        continue
    fi
    read -r _ _ check worst through < "$result"
    printf '%-8s %-16s %-4s %10.3f %14.3f\n' "$mode" "$corner" "$check" "$worst" "$through" | tee -a "$work/summary.txt"
    if awk -v slack="$through" 'BEGIN { exit !(slack < 0) }'; then
        echo "eco timing: the patch misses a slack or electrical limit in $mode at $corner, see $work/$mode.$corner.log" >&2
        status=1
    fi
done
exit $status
