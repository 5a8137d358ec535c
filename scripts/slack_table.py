#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# slack_table.py : setup and hold per mode and corner, two runs
# -----------------------------------------------------------------------------
"""Print an RST table of sign-off's setup and hold slack of two runs.

The figures are sign-off's setup_slack_MODE_CORNER_ns and
hold_slack_MODE_CORNER_ns.

Each argument is LABEL=REPORT, REPORT being a sign-off report.json whose
timing checks ran, or the JSON files of scripts/flow_slack.tcl, separated by
commas. A mode and corner
missing from a report is a failure. --corners=A,B limits the table to those
corners, and --difference adds the second run less the first, with a star
where it exceeds 20 ps.
"""

import json
import re
import sys

MODES = ["func", "shift", "capture", "mbist", "jtag"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


def slacks(paths):
    found = {}
    for path in paths.split(","):
        report = json.load(open(path))
        for name, value in report.get("figures", {}).items():
            match = re.match(r"(setup|hold)_slack_([a-z]+)_(\w+)_ns$", name)
            if match and match.group(3) in CORNERS:
                found[match.groups()] = float(value)
    if not found:
        sys.exit(f"slack_table: {paths} holds no per-mode slack figures")
    return found


def main():
    runs = []
    corners = CORNERS
    difference = False
    for argument in sys.argv[1:]:
        if argument.startswith("--corners="):
            corners = argument.split("=", 1)[1].split(",")
            continue
        if argument == "--difference":
            difference = True
            continue
        label, _, path = argument.partition("=")
        runs.append((label, slacks(path)))
    if len(runs) != 2:
        sys.exit("slack_table: give two LABEL=REPORT arguments")

    widths = [8, 16, 12, 12, 12, 12]
    header = ["Mode", "Corner", f"Setup {runs[0][0]}", f"Setup {runs[1][0]}",
              f"Hold {runs[0][0]}", f"Hold {runs[1][0]}"]
    if difference:
        widths = [8, 16, 12, 12, 10, 12, 12, 10]
        header = header[:4] + ["Difference"] + header[4:] + ["Difference"]
    widths = [max(width, len(text)) for width, text in zip(widths, header)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for mode in MODES:
        for corner in corners:
            cells = [mode, corner.split("_")[0]]
            for check in ("setup", "hold"):
                values = []
                for _, found in runs:
                    key = (check, mode, corner)
                    if key not in found:
                        sys.exit(f"slack_table: no {check} slack of {mode} at {corner}")
                    values.append(found[key])
                    cells.append(f"{found[key]:+.3f}")
                if difference:
                    step = values[1] - values[0]
                    cells.append(f"{step:+.3f}" + (" *" if abs(step) > 0.020 else ""))
            print("  ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
