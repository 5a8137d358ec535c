#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# worst_paths.py : worst sign-off paths of each mode, for run records
# -----------------------------------------------------------------------------
#
# scripts/worst_paths.py build/signoff/vmc_chip/timing [count]
#
# Reads setup.rpt at the slow corner and hold.rpt at the fast corner of every
# mode, and prints the worst paths over all path groups with the tool's own
# start, end, group and slack lines.
import pathlib
import re
import sys

timing = pathlib.Path(sys.argv[1])
count = int(sys.argv[2]) if len(sys.argv) > 2 else 5
modes = ["func", "shift", "capture", "mbist", "jtag"]
checks = [("setup", "slow_1p08V_125C"), ("hold", "fast_1p32V_m40C")]


def paths(report):
    text = report.read_text()
    found = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split("\n", 1)[0].strip()
        end = re.search(r"^Endpoint: (.*)$", block, re.M)
        group = re.search(r"^Path Group: (.*)$", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (end and group and slack):
            sys.exit(f"worst_paths: unparsed path in {report}")
        found.append((float(slack.group(1)), start, end.group(1).strip(), group.group(1).strip(), slack.group(2)))
    if not found:
        sys.exit(f"worst_paths: no path in {report}")
    return sorted(found)


for mode in modes:
    for check, corner in checks:
        report = timing / mode / corner / f"{check}.rpt"
        if not report.is_file():
            sys.exit(f"worst_paths: {report} is missing")
        print(f"{mode}, {check}, {corner}")
        for slack, start, end, group, verdict in paths(report)[:count]:
            print(f"  {slack:8.4f} slack ({verdict})  {group}: {start} -> {end}")
