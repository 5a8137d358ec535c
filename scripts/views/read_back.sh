#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# read_back.sh : every hand-off view loaded by the tool that uses it
# -----------------------------------------------------------------------------
#
# scripts/views/read_back.sh build/views build/views_work/read_back

set -uo pipefail

views=$(realpath -m "$1")
work=$(realpath -m "$2")
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
threads=${VMC_THREADS:-4}

corners=(slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C)
wires=("${corners[@]}")
modes=(func shift capture mbist jtag)

# Pad nets join their bond pads without wires: 36 input ports and 32 output
# pad pins. Two more drivers in the request FIFO (request_head bits 52 and
# 53) have no load and so no wire.
unannotated_limit=70

rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

item() {
    if [[ $1 == 0 ]]; then
        echo "PASS  $2"
        passed=$((passed + 1))
    else
        echo "FAIL  $2"
        failed=$((failed + 1))
    fi
}

# =============================================================================
# Files
# =============================================================================

files=(vmc_chip.gds vmc_chip.lef vmc_chip.v vmc_chip_pg.v vmc_chip_pads.csv)
for corner in "${corners[@]}"; do
    files+=("vmc_chip_$corner.lib")
done
for corner in "${wires[@]}"; do
    files+=("vmc_chip_$corner.spef")
done
for mode in "${modes[@]}"; do
    files+=("vmc_chip_$mode.sdc")
done
for name in "${files[@]}"; do
    if [[ -s $views/$name ]]; then
        item 0 "$name present, $(du -h "$views/$name" | cut -f1)"
    else
        item 1 "$name missing or empty"
    fi
done

# =============================================================================
# Sessions
# =============================================================================

# session NAME TOOL ALLOWED [VARIABLE=VALUE...]: read_back.tcl in the tool.
# It fails on an error, a missing end line, or a warning that the
# expression ALLOWED does not match.
session() {
    local name=$1 tool=$2 allowed=$3
    shift 3
    local log=$work/$name.log
    env VMC_VIEWS="$views" "$@" "$tool" -no_init -no_splash -threads "$threads" -exit "$here/read_back.tcl" \
        > "$log" 2>&1
    local status=$?
    local warnings
    warnings=$(grep -E '^(Warning|Error)|\[(WARNING|ERROR) ' "$log" | grep -Evc "${allowed:-^$}")
    if [[ $status != 0 ]] || ! grep -q "^read back: .* done$" "$log"; then
        item 1 "$name: did not load (exit $status), see $log"
        grep -E '^(Error|\[ERROR)' "$log" | head -n 3 | sed 's/^/      /'
    elif [[ $warnings != 0 ]]; then
        item 1 "$name: $warnings unexpected warnings, see $log"
        grep -E '^(Warning|Error)|\[(WARNING|ERROR) ' "$log" | grep -Ev "${allowed:-^$}" | head -n 3 | sed 's/^/      /'
    else
        local expected
        expected=$(grep -E '^(Warning|Error)|\[(WARNING|ERROR) ' "$log" | grep -c . )
        item 0 "$name: loaded$( ((expected)) && echo ", $expected expected warnings")"
    fi
}

# figure NAME KEY: a number that a session printed as "read back: KEY N"
figure() {
    sed -n "s/^read back: $2 \([0-9]*\)$/\1/p" "$work/$1.log" | tail -n 1
}

session lef openroad "" VMC_CHECK=lef
sed -n 's/^read back: \(size\|supply pins\|obstructions\)/      \1/p' "$work/lef.log"

for corner in "${corners[@]}"; do
    session "liberty_$corner" sta "" VMC_CHECK=liberty VMC_CORNER="$corner"
done

# The pad ring's corner and filler cells have no timing view.
black_boxes="module sg13g2_(Corner|Filler[0-9]+) not found\. Creating black box"
session netlist sta "$black_boxes" VMC_CHECK=netlist

# The kit's Liberty names no supply pins, and the bond pad has no timing view.
session powered sta "port (VDD|VSS|VDD!|VSS!|VDDARRAY!|iovdd|iovss|vdd|vss) not found\.|module bondpad_70x70 not found" \
    VMC_CHECK=powered

for corner in "${wires[@]}"; do
    session "spef_$corner" sta "$black_boxes" VMC_CHECK=spef VMC_CORNER="$corner"
    log=$work/spef_$corner.log
    unannotated=$(sed -n 's/^Found \([0-9]*\) unannotated drivers\.$/\1/p' "$log")
    partial=$(sed -n 's/^Found \([0-9]*\) partially unannotated drivers\.$/\1/p' "$log")
    [[ -n $unannotated && -n $partial ]] && (( unannotated <= unannotated_limit && partial == 0 ))
    item $? "spef_$corner: ${unannotated:-no count of} unannotated drivers (at most $unannotated_limit), ${partial:-no count of} partially annotated"
done

# Each corner's wire capacitance stands to the typical one's as the flow's
# capacitance factors do, within 0.1%.
spef_value() {
    sed -n "s/^read back: $2 \([0-9.]*\)\( pF\)\?$/\1/p" "$work/spef_$1.log" | tail -n 1
}
typical=typ_1p20V_25C
for corner in "${wires[@]}"; do
    [[ $corner == "$typical" ]] && continue
    ratios=$(awk -v cap="$(spef_value "$corner" "wire capacitance")" -v base="$(spef_value $typical "wire capacitance")" \
                 -v factor="$(spef_value "$corner" "capacitance factor")" -v nominal="$(spef_value $typical "capacitance factor")" \
        'BEGIN { if (cap == "" || base == "" || factor == "" || nominal == "" || base == 0 || nominal == 0) exit 1
                 printf "%.4f %.4f", cap / base, factor / nominal }') || ratios=""
    read -r found wanted <<< "$ratios"
    awk -v found="${found:-0}" -v wanted="${wanted:-0}" 'BEGIN { exit !(wanted > 0 && (found / wanted - 1) ^ 2 < 1e-6) }'
    item $? "spef_$corner: wire capacitance ${found:-unknown} times the typical corner's (factor ${wanted:-unknown})"
done

# The mode's own SDC, read beside each written one, shows what check_setup
# should find. With test_mode high, shift and capture leave the first stage
# of the core_alive synchronizer unconstrained; the mission modes time it.
setup_report() {
    sed -n '/^read back: clocks/,/^read back: check_setup/p' "$work/$1.log"
}
for mode in "${modes[@]}"; do
    session "sdc_$mode" sta "$black_boxes|unconstrained endpoints?\.$" VMC_CHECK=sdc VMC_MODE="$mode"
    session "sdc_${mode}_source" sta "$black_boxes|unconstrained endpoints?\.$" \
        VMC_CHECK=sdc VMC_MODE="$mode" VMC_SOURCE=1
    unconstrained=$(grep -Eo '[0-9]+ unconstrained endpoints?' "$work/sdc_$mode.log" || echo "none unconstrained")
    [[ -n $(setup_report "sdc_$mode") && $(setup_report "sdc_$mode") == "$(setup_report "sdc_${mode}_source")" ]]
    item $? "sdc_$mode: clocks and check_setup as with constraints/$mode.sdc ($unconstrained)"

    # Case settings as the mode's case file gives them
    wanted=$(sed -n 's/^set_case_analysis \([01]\) \[get_ports {\?\([a-z_]*\)}\?\]$/\2=\1/p' \
        "$root/constraints/case_$mode.sdc" | sort | xargs)
    found=$(sed -n 's/^set_case_analysis \([01]\) \[get_ports {\?\([a-z_]*\)}\?\]$/\2=\1/p' \
        "$views/vmc_chip_$mode.sdc" 2>/dev/null | sort | xargs)
    [[ -n $wanted && $wanted == "$found" ]]
    item $? "sdc_$mode: case analysis ${found:-none} (case_$mode.sdc: ${wanted:-none})"
done

# One set of ports, supplies included, in the abstract, the models and the
# powered netlist. The models list the supplies as plain inputs.
ports=()
for name in lef "${corners[@]/#/liberty_}" powered; do
    ports+=("$name $(figure "$name" ports)")
done
[[ $(printf '%s\n' "${ports[@]}" | awk '{print $2}' | sort -u | wc -l) == 1 && -n $(figure powered ports) ]]
item $? "ports: $(printf '%s, ' "${ports[@]}" | sed 's/, $//')"

# =============================================================================
# Layout and pad list
# =============================================================================

python3 - "$views/vmc_chip.gds" > "$work/gds.log" 2>&1 <<'EOF'
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
tops = [cell.name for cell in layout.top_cells()]
if tops != ["vmc_chip"]:
    sys.exit(f"top cells {tops}, not vmc_chip alone")
top = layout.top_cell()

# EdgeSeal.drawing, and the fill datatype of Activ and Metal1
for name, layer, datatype in (("seal ring", 39, 0), ("Activ fill", 1, 22), ("Metal1 fill", 8, 22)):
    index = layout.find_layer(layer, datatype)
    if index is None or top.bbox(index).empty():
        sys.exit(f"no {name} ({layer}/{datatype})")
box = top.dbbox()
print(f"read back: gds top vmc_chip, {box.width():.0f} x {box.height():.0f} um, "
      f"{layout.cells()} cells, {layout.layers()} layers, seal ring and fill present")
EOF
item $? "gds: $(tail -n 1 "$work/gds.log" | sed 's/^read back: gds //')"

python3 - "$views/vmc_chip_pads.csv" > "$work/pads.log" 2>&1 <<'EOF'
import csv
import sys

with open(sys.argv[1], newline="") as handle:
    rows = list(csv.DictReader(handle))
needed = {"side", "instance", "pad_cell", "bond_x_um", "bond_y_um", "net"}
if not rows or needed - set(rows[0]):
    sys.exit(f"columns missing: {sorted(needed - set(rows[0] if rows else {}))}")
sides = {row["side"] for row in rows}
for row in rows:
    float(row["bond_x_um"]), float(row["bond_y_um"])
print(f"read back: pads {len(rows)} rows on {len(sides)} sides")
if len(rows) != 86 or sides != {"west", "north", "east", "south"}:
    sys.exit("86 pads on four sides expected")
EOF
item $? "pads: $(tail -n 1 "$work/pads.log" | sed 's/^read back: pads //')"

echo "views-check: $passed passed, $failed failed"
[[ $failed == 0 ]]
