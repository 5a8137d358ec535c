#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# pin_timing.py : pin timing tables from the chip's timing models
# -----------------------------------------------------------------------------
import pathlib
import re
import sys

views = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "views")
corners = [("slow_1p08V_125C", "Slow"), ("typ_1p20V_25C", "Typical"), ("fast_1p32V_m40C", "Fast")]
load = 10.0

# Functional budgets of constraints/common.sdc
port_period = 25.0
tck_period = 50.0
setup_uncertainty = {"port_clk": 0.5, "tck": 1.0}
hold_uncertainty = 0.05

groups = {
    "request": r"p[abc]_req_(data\[\d\]|frame)",
    "response": r"p[abc]_(rsp_data\[\d\]|rsp_frame|rdy)",
    "tap": r"tms|tdi",
    "tdo": r"tdo",
    "irq": r"err_irq",
}


# =============================================================================
# Liberty reading
# =============================================================================

def pins(text):
    return {match.group(1): match.group(2)
            for match in re.finditer(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}$', text, re.M | re.S)}


def arcs(body, clock):
    for block in re.findall(r"timing\(\) \{(.*?)\n      \}", body, re.S):
        related = re.search(r'related_pin : "([^"]+)"', block)
        kind = re.search(r"timing_type : (\w+)", block)
        # Scan-in pins also carry arcs to the other clocks, which belong to
        # shift and lie outside the port budgets.
        if kind and (related is None or related.group(1) == clock):
            yield kind.group(1), block


def scalars(block):
    return [float(value) for value in re.findall(r'_constraint\(scalar\) \{\s*values\("([-\d.]+)"\)', block)]


def at_load(block, name):
    found = re.search(name + r'\(template_\d+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)', block)
    index = [float(value) for value in found.group(1).split(",")]
    values = [float(value) for value in found.group(2).split(",")]
    for low in range(len(index) - 1):
        if index[low] <= load <= index[low + 1]:
            share = (load - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])
    sys.exit(f"pin_timing: {load} pF outside the table of {name}")


def members(model, group):
    found = [pin for pin in model if re.fullmatch(groups[group], pin)]
    if not found:
        sys.exit(f"pin_timing: no pin of {group}")
    return found


def checks(model, group, clock, kind):
    values = [value for pin in members(model, group)
              for timing_type, block in arcs(model[pin], clock) if timing_type == kind
              for value in scalars(block)]
    return max(values)


def delays(model, group, clock, kind):
    values = [at_load(block, edge) for pin in members(model, group)
              for timing_type, block in arcs(model[pin], clock) if timing_type == kind
              for edge in ("cell_rise", "cell_fall")]
    return min(values), max(values)


def tree(model, clock):
    values = {}
    for kind, block in arcs(model[clock], None):
        if "positive_unate" in block:
            rise = float(re.search(r'cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\)', block).group(1))
            values[kind] = rise
    return values["min_clock_tree_path"], values["max_clock_tree_path"]


# =============================================================================
# Figures per corner
# =============================================================================

figures = {}
margins = {}
for corner, title in corners:
    path = views / f"vmc_chip_{corner}.lib"
    text = path.read_text()
    source = re.search(r"from\s+(\S+ \(sha256 \w+\))", text)
    print(f"{path.name}: {source.group(1) if source else 'no database named'}")
    model = pins(text)

    request_setup = checks(model, "request", "port_clk", "setup_rising")
    request_hold = checks(model, "request", "port_clk", "hold_rising")
    tap_setup = checks(model, "tap", "tck", "setup_rising")
    tap_hold = checks(model, "tap", "tck", "hold_rising")
    response = delays(model, "response", "port_clk", "rising_edge")
    tdo = delays(model, "tdo", "tck", "falling_edge")
    irq = delays(model, "irq", "core_clk", "rising_edge")
    port_tree = tree(model, "port_clk")

    figures[title] = {
        "Request inputs, setup to ``port_clk``": f"{request_setup:.2f}",
        "Request inputs, hold from ``port_clk``": f"{request_hold:.2f}",
        "Responses, ``port_clk`` to pin": f"{response[0]:.2f} to {response[1]:.2f}",
        "``tms``, ``tdi``, setup to ``tck``": f"{tap_setup:.2f}",
        "``tms``, ``tdi``, hold from ``tck``": f"{tap_hold:.2f}",
        "``tdo``, ``tck`` fall to pin": f"{tdo[0]:.2f} to {tdo[1]:.2f}",
        "``err_irq``, ``core_clk`` to pin": f"{irq[0]:.2f} to {irq[1]:.2f}",
        "``port_clk`` tree, fastest to slowest sink": f"{port_tree[0]:.2f} to {port_tree[1]:.2f}",
    }

    margins[title] = {
        "request setup": port_period - 12.0 - request_setup - setup_uncertainty["port_clk"],
        "request hold": 2.0 - request_hold - hold_uncertainty,
        "response setup": port_period - 13.0 - response[1] - setup_uncertainty["port_clk"],
        "tap setup": tck_period - 20.0 - tap_setup - setup_uncertainty["tck"],
        "tap hold": 2.0 - tap_hold - hold_uncertainty,
        "tdo setup": tck_period / 2 - 10.0 - tdo[1] - setup_uncertainty["tck"],
        "err_irq bound": 20.0 - irq[1],
    }


# =============================================================================
# Tables
# =============================================================================

def table(heads, rows):
    widths = [max(len(str(row[column])) for row in [heads] + rows) for column in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(f"{str(cell):{width}}" for cell, width in zip(row, widths)).rstrip()
    print("\n".join([rule, line(heads), rule] + [line(row) for row in rows] + [rule]))


titles = [title for _, title in corners]
print()
table(["Figure (ns)"] + titles, [[name] + [figures[title][name] for title in titles] for name in figures[titles[0]]])
print()
table(["Margin (ns)"] + titles + ["Worst"],
      [[name] + [f"{margins[title][name]:.2f}" for title in titles]
       + [f"{min(margins[title][name] for title in titles):.2f}"] for name in margins[titles[0]]])
