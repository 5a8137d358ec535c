#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# voter_mutants.sh : the 1.1 bench against mutants of the changed voter line
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

work=${1:-build/eco/voter_mutants}
original='expire[x]         = held[x] && !resync_voted[x] && (aged[x] || buffer_full[x]);'
# Dropping !resync_voted[x] is left out: expire feeds only pop, which the
# voted resync already raises for a held entry, so that mutant is equivalent.
declare -A mutants=(
    [full_stuck_0]="expire[x]         = held[x] && !resync_voted[x] && (aged[x] || 1'b0);"
    [full_stuck_1]="expire[x]         = held[x] && !resync_voted[x] && (aged[x] || 1'b1);"
    [aged_stuck_0]="expire[x]         = held[x] && !resync_voted[x] && (1'b0 || buffer_full[x]);"
    [or_to_and]="expire[x]         = held[x] && !resync_voted[x] && (aged[x] && buffer_full[x]);"
    [held_ignored]="expire[x]         = !resync_voted[x] && (aged[x] || buffer_full[x]);"
)

make -s eco-src || exit 1
grep -qF "$original" build/eco/src/rtl/voter.sv || { echo "voter_mutants: FAIL, the changed line is not in the patched voter"; exit 1; }

rm -rf "$work"
mkdir -p "$work"
caught=0
total=0
for name in "${!mutants[@]}"; do
    tree=$work/$name
    mkdir -p "$tree"
    cp -r build/eco/src "$tree/src"
    python3 -c 'import sys; p, old, new = sys.argv[1:]; t = open(p).read(); open(p, "w").write(t.replace(old, new))' \
        "$tree/src/rtl/voter.sv" "$original" "${mutants[$name]}"
    if cmp -s build/eco/src/rtl/voter.sv "$tree/src/rtl/voter.sv"; then
        echo "voter_mutants: FAIL, mutant $name did not apply"
        exit 1
    fi
    python3 eco/design_json.py design.json "$tree/src" > "$tree/design.json"
    {
        echo 'include = ["signoff/vmc_chip.limits.toml", "signoff/vmc_common.toml"]'
        echo "name    = \"vmc_chip-voter-$name\""
        echo "design  = \"$tree/design.json\""
        awk '/^\[\[corner\]\]/ { on = 1 } on && /^# =+$/ { exit } on' signoff/vmc_eco.toml
    } > "$tree/bench.toml"
    signoff run "$tree/bench.toml" --only bench -j 4 --out "$tree/signoff" > "$tree/signoff.log" 2>&1
    total=$((total + 1))
    if grep -q '^FAIL  bench' "$tree/signoff.log"; then
        caught=$((caught + 1))
        echo "voter_mutants: $name caught by $(grep -o 'fail run/test=[^:]*' "$tree/signoff.log" | sed 's#fail run/##' | paste -sd ' ' -)"
    elif grep -q '^PASS  bench' "$tree/signoff.log"; then
        echo "voter_mutants: $name SURVIVES"
    else
        echo "voter_mutants: FAIL, no bench verdict for $name, see $tree/signoff.log"
        exit 1
    fi
done
echo "voter_mutants: $caught of $total caught"
[[ $caught -eq $total ]]
