#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_table.py : idle and full-load power of two releases by part
# -----------------------------------------------------------------------------
#
# scripts/power_table.py 1.1=build/power_1_1 1.2=build/power
#
# Reads the breakdown and group tables that scripts/idle_power leaves in its
# work folder and prints an RST table of both runs by part of the chip.
import csv
import pathlib
import sys

parts = [
    ("Core tree, ungated branch", lambda key: key.startswith("clock tree, core free")),
    ("Core ungated registers and gates", lambda key: key.startswith("free registers, core ")
     or key == "free registers, top level"),
    ("Port tree, ungated trunk", lambda key: key.startswith("clock tree, port free trunk")),
    ("Port tree, ungated copy branches", lambda key: key.startswith("clock tree, port free port ")),
    ("Port ungated registers and gates of the copies", lambda key: key.startswith("free registers, port ")
     and key.split(", port ")[1].split()[0] in ("A", "B", "C", "align")),
    ("Port ungated link, voter gate and copy gates", lambda key: key in (
        "free registers, port link", "free registers, port voter", "free registers, port copy_gate")),
    ("Gated logic and gated clock trees", lambda key: key.startswith("gated registers")
     or key.startswith("clock tree, core gated") or key.startswith("clock tree, port gated")),
    ("TAP", lambda key: key.startswith("tck")),
    ("Other cells, filler and tap cells included", lambda key: key == "other cells"),
]


def table(path):
    rows = {}
    with open(path) as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if row[0] in ("part", "group"):
                continue
            rows[row[0]] = row
    if not rows:
        sys.exit(f"power_table: {path} holds no rows")
    return rows


def run(folder):
    folder = pathlib.Path(folder)
    figures = {}
    for load in ("idle", "full"):
        breakdown = table(folder / f"{load}.breakdown.tsv")
        groups = table(folder / f"{load}.power.tsv")
        placed = set()
        for name, member in parts:
            keys = [key for key in breakdown if member(key)]
            placed.update(keys)
            cells = sum(int(breakdown[key][1]) for key in keys)
            figures[(name, load)] = (cells, sum(float(breakdown[key][2]) for key in keys))
        left = set(breakdown) - placed
        if left:
            sys.exit(f"power_table: parts of no row in {folder}: {', '.join(sorted(left))}")
        pads = groups.get("core nets driven by input pads")
        figures[("Core nets driven by input pads", load)] = (0, float(pads[5]) if pads else 0.0)
        total = groups.get("standard cells")
        if not total:
            sys.exit(f"power_table: no standard-cell total in {folder}")
        figures[("Standard cells", load)] = (int(total[1]), float(total[5]))
    return figures


def main():
    runs = [argument.split("=", 1) for argument in sys.argv[1:]]
    if len(runs) != 2 or any(len(entry) != 2 for entry in runs):
        sys.exit("power_table: give two LABEL=FOLDER arguments")
    figures = [(label, run(folder)) for label, folder in runs]
    names = [name for name, _ in parts] + ["Core nets driven by input pads", "Standard cells"]
    widths = [46, 10, 10, 10, 10, 10, 10]
    heads = ["Part"] + [f"{text} {label}" for label, _ in figures for text in ("Cells", "Idle", "Full")]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(heads, widths)).rstrip())
    print(rule)
    for name in names:
        cells = [name]
        for _, found in figures:
            count, idle = found[(name, "idle")]
            _, full = found[(name, "full")]
            cells += [f"{count}", f"{idle:.3f}", f"{full:.3f}"]
        print("  ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
