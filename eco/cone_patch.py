#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cone_patch.py : functional patch between two synthesised netlists
# -----------------------------------------------------------------------------
"""Find the gates that release 1.1 adds to release 1.0's netlist.

Both netlists come from the same hierarchical synthesis, but a changed module
comes back from ABC restructured throughout, so gates are matched by function,
not by structure. Registers, submodule outputs and module inputs are the cut
points, matched by name. A cone endpoint (register, clock gate or submodule
input, module output) is changed when SAT shows that its new function differs
from its old one. Each changed endpoint's new cone is walked back to the first
nets that some 1.0 net equals, proved by SAT. The gates met on the way are the
patch, written as JSON for eco/eco_route.tcl.
"""

import argparse
import json
import random
import re
import sys

from pysat.solvers import Cadical153

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl|lgcp|slgcp|sighold)|^RM_IHPSG13|^sg13g2_IOPad")
PATTERN_BITS = 4096


def fail(message):
    print(f"cone_patch: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def clean(name):
    return name[1:] if name.startswith("\\") else name


# =============================================================================
# Cell functions from Liberty
# =============================================================================

def read_functions(path):
    """Output pin functions of the combinational cells, as Python expressions."""
    text = open(path).read()
    functions = {}
    for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = cell.group(1)
        start = cell.end()
        depth = 1
        position = start
        while depth and position < len(text):
            character = text[position]
            depth += character == "{"
            depth -= character == "}"
            position += 1
        body = text[start:position]
        pieces = re.split(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body)
        for pin, attributes in zip(pieces[1::2], pieces[2::2]):
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', attributes)
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)', attributes)
            if function and direction and direction.group(1) == "output":
                functions.setdefault(name, {})[pin] = function.group(1)
    return functions


def to_python(function):
    expression = function.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\s+", " ", expression).strip()


def inputs_of(function):
    return sorted(set(re.findall(r"[A-Za-z_]\w*", function)))


# =============================================================================
# Netlist modules
# =============================================================================

class Module:
    def __init__(self, name, body, directions, functions):
        self.name = name
        self.cells = {clean(cell): data for cell, data in body["cells"].items()}
        self.ports = body["ports"]
        self.directions = directions
        self.functions = functions
        self.driver = {}
        self.loads = {}
        for cell, data in self.cells.items():
            pins = self.pin_directions(data["type"])
            for pin, bits in data["connections"].items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if pins.get(pin) == "output":
                        self.driver[bit] = (cell, pin, index)
                    else:
                        self.loads.setdefault(bit, []).append((cell, pin, index))
        self.port_bit = {}
        for port, data in self.ports.items():
            for index, bit in enumerate(data["bits"]):
                if not isinstance(bit, str):
                    self.port_bit.setdefault(bit, (port, index, data["direction"]))

    def pin_directions(self, cell_type):
        if cell_type not in self.directions:
            fail(f"{self.name}: no definition of {cell_type}")
        return self.directions[cell_type]

    def is_gate(self, cell):
        cell_type = self.cells[cell]["type"]
        return cell_type.startswith("sg13g2_") and not SEQUENTIAL.match(cell_type)

    def leaf_key(self, bit):
        """Name of a cut point, or None for a gate output."""
        if isinstance(bit, str):
            return f"const:{bit}"
        origin = self.driver.get(bit)
        if origin is None:
            port = self.port_bit.get(bit)
            if port is None or port[2] != "input":
                return f"undriven:{self.name}:{bit}"
            return f"in:{port[0]}[{port[1]}]"
        cell, pin, index = origin
        if not self.is_gate(cell):
            return f"out:{cell}.{pin}[{index}]"
        return None

    def gate_inputs(self, cell):
        data = self.cells[cell]
        pins = self.pin_directions(data["type"])
        return {pin: bits[0] for pin, bits in data["connections"].items() if pins.get(pin) != "output"}

    def endpoints(self):
        found = {}
        for cell, data in self.cells.items():
            if self.is_gate(cell):
                continue
            pins = self.pin_directions(data["type"])
            for pin, bits in data["connections"].items():
                if pins.get(pin) != "output":
                    for index, bit in enumerate(bits):
                        found[f"pin:{cell}.{pin}[{index}]"] = bit
        for port, data in self.ports.items():
            if data["direction"] == "output":
                for index, bit in enumerate(data["bits"]):
                    found[f"port:{port}[{index}]"] = bit
        return found

    def order(self):
        """Gate output bits, each after the gates that feed it."""
        done = set()
        ordered = []
        for start in self.driver:
            if start in done or self.leaf_key(start) is not None:
                continue
            stack = [(start, False)]
            while stack:
                bit, expanded = stack.pop()
                if bit in done:
                    continue
                if expanded:
                    done.add(bit)
                    ordered.append(bit)
                    continue
                stack.append((bit, True))
                cell = self.driver[bit][0]
                for source in self.gate_inputs(cell).values():
                    if not isinstance(source, str) and source not in done and self.leaf_key(source) is None:
                        stack.append((source, False))
        return ordered


# =============================================================================
# Simulation and SAT over one pair of modules
# =============================================================================

class Pair:
    def __init__(self, old, new, functions):
        self.old = old
        self.new = new
        self.functions = functions
        self.leaves = {}
        self.solver = Cadical153()
        self.next_variable = 1
        self.variables = {}
        self.patterns = {}
        self.width = PATTERN_BITS
        self.random = random.Random(1)
        self.compiled = {}

    def variable(self):
        self.next_variable += 1
        return self.next_variable - 1

    def leaf_variable(self, key):
        if key not in self.leaves:
            self.leaves[key] = self.variable()
            if key == "const:0":
                self.solver.add_clause([-self.leaves[key]])
            elif key == "const:1":
                self.solver.add_clause([self.leaves[key]])
        return self.leaves[key]

    def encode(self, side, module):
        """Tseitin clauses of every gate, on variables shared at the cut points."""
        for bit in module.order():
            cell, pin, _ = module.driver[bit]
            data = module.cells[cell]
            function = self.functions.get(data["type"], {}).get(pin)
            if function is None:
                fail(f"{module.name}: no function for {data['type']}.{pin}")
            inputs = module.gate_inputs(cell)
            names = inputs_of(function)
            literals = {name: self.net_variable(side, module, inputs[name]) for name in names}
            output = self.variable()
            self.variables[(side, bit)] = output
            # truth table clauses, at most four inputs a gate here
            evaluate = self.compile(function)
            for row in range(1 << len(names)):
                values = {name: bool((row >> position) & 1) for position, name in enumerate(names)}
                result = evaluate(values)
                clause = [(-literals[name] if values[name] else literals[name]) for name in names]
                clause.append(output if result else -output)
                self.solver.add_clause(clause)

    def compile(self, function):
        if function not in self.compiled:
            expression = to_python(function)
            code = compile(expression, function, "eval")
            self.compiled[function] = lambda values, code=code: bool(eval(code, {}, {k: int(v) for k, v in values.items()}) & 1)
        return self.compiled[function]

    def net_variable(self, side, module, bit):
        key = module.leaf_key(bit)
        if key is not None:
            return self.leaf_variable(key)
        return self.variables[(side, bit)]

    def simulate(self, side, module):
        mask = (1 << self.width) - 1
        values = {}

        def value(bit):
            key = module.leaf_key(bit)
            if key is not None:
                if key == "const:0":
                    return 0
                if key == "const:1":
                    return mask
                if key not in self.patterns:
                    self.patterns[key] = self.random.getrandbits(self.width)
                return self.patterns[key]
            return values[bit]

        for bit in module.order():
            cell, pin, _ = module.driver[bit]
            data = module.cells[cell]
            function = self.functions[data["type"]][pin]
            inputs = module.gate_inputs(cell)
            scope = {name: value(inputs[name]) for name in inputs_of(function)}
            values[bit] = eval(to_python(function), {}, scope) & mask
        return values

    def signatures(self):
        self.old_values = self.simulate("old", self.old)
        self.new_values = self.simulate("new", self.new)

    def add_models(self, old_bit, new_bit, count):
        """Extend every pattern by cut-point values under which the two nets differ."""
        first = self.net_variable("old", self.old, old_bit)
        second = self.net_variable("new", self.new, new_bit)
        differ = self.variable()
        self.solver.add_clause([-differ, first, second])
        self.solver.add_clause([-differ, -first, -second])
        models = []
        for _ in range(count):
            if not self.solver.solve(assumptions=[differ]):
                break
            model = set(literal for literal in self.solver.get_model() if literal > 0)
            values = {key: int(variable in model) for key, variable in self.leaves.items()}
            models.append(values)
            leaves = [variable for key, variable in self.leaves.items() if not key.startswith("const")]
            # the next model differs in some cut point
            self.solver.add_clause([-differ] + [(-v if v in model else v) for v in leaves])
        for values in models:
            for key in set(self.patterns) | set(values):
                if key.startswith("const"):
                    continue
                if key not in self.patterns:
                    self.patterns[key] = self.random.getrandbits(self.width)
                self.patterns[key] = (self.patterns[key] << 1) | values.get(key, self.random.getrandbits(1))
            self.width += 1
        return len(models)

    def covers(self, target_bit, old_bit, delta, form):
        """SAT: new target == old net OR (AND) delta, delta an old or new net."""
        target = self.net_variable("new", self.new, target_bit)
        base = self.net_variable("old", self.old, old_bit)
        side, module, bit = delta
        extra = self.net_variable(side, module, bit)
        joined = self.variable()
        if form == "or":
            self.solver.add_clause([-joined, base, extra])
            self.solver.add_clause([joined, -base])
            self.solver.add_clause([joined, -extra])
        else:
            self.solver.add_clause([joined, -base, -extra])
            self.solver.add_clause([-joined, base])
            self.solver.add_clause([-joined, extra])
        differ = self.variable()
        self.solver.add_clause([-differ, target, joined])
        self.solver.add_clause([-differ, -target, -joined])
        return not self.solver.solve(assumptions=[differ])

    def signature(self, side, bit):
        module = self.old if side == "old" else self.new
        key = module.leaf_key(bit)
        if key is not None:
            if key == "const:0":
                return 0
            if key == "const:1":
                return (1 << self.width) - 1
            if key not in self.patterns:
                self.patterns[key] = self.random.getrandbits(self.width)
            return self.patterns[key]
        return (self.old_values if side == "old" else self.new_values)[bit]

    def equal(self, old_bit, new_bit, inverted=False):
        """SAT: is the new net the old one (or its inverse) for every cut-point value?"""
        first = self.net_variable("old", self.old, old_bit)
        second = self.net_variable("new", self.new, new_bit)
        if inverted:
            second = -second
        if first == second:
            return True
        differ = self.variable()
        self.solver.add_clause([-differ, first, second])
        self.solver.add_clause([-differ, -first, -second])
        return not self.solver.solve(assumptions=[differ])


def old_reference(module, bit):
    """How the layout finds a 1.0 net: its driver, else the pins it feeds."""
    key = module.leaf_key(bit)
    if isinstance(bit, str):
        return {"const": bit}
    reference = {}
    origin = module.driver.get(bit)
    if origin is not None:
        reference["driver"] = [origin[0], origin[1]]
    loads = [[cell, pin] for cell, pin, _ in module.loads.get(bit, [])]
    if loads:
        reference["loads"] = loads[:8]
    if not reference:
        fail(f"{module.name}: 1.0 net {bit} ({key}) has neither driver nor load")
    return reference


def patch_module(old, new, functions):
    pair = Pair(old, new, functions)
    pair.encode("old", old)
    pair.encode("new", new)
    pair.signatures()

    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    added = sorted(set(new_endpoints) - set(old_endpoints))
    if added:
        fail(f"{new.name}: endpoints with no 1.0 counterpart (new registers?): {added[:5]}")

    changed = []
    for key, bit in sorted(new_endpoints.items()):
        old_bit = old_endpoints[key]
        if pair.signature("new", bit) != pair.signature("old", old_bit) or not pair.equal(old_bit, bit):
            changed.append(key)

    # Cut-point values that tell each changed endpoint's old and new function
    # apart make the signatures sharp where random values seldom reach.
    for key in changed:
        pair.add_models(old_endpoints[key], new_endpoints[key], 64)
    if changed:
        pair.signatures()

    by_signature = {}
    for bit in old.order():
        by_signature.setdefault(pair.signature("old", bit), []).append(bit)

    new_cells = {}
    net_names = {}
    matched = {}
    proofs = {"equal": 0, "inverted": 0, "differ": 0}

    mask = (1 << pair.width) - 1

    def match(bit):
        if bit in matched:
            return matched[bit]
        found = None
        signature = pair.signature("new", bit)
        for inverted, wanted in ((False, signature), (True, signature ^ mask)):
            for candidate in by_signature.get(wanted, [])[:6]:
                if pair.equal(candidate, bit, inverted):
                    found = (candidate, inverted)
                    proofs["inverted" if inverted else "equal"] += 1
                    break
                proofs["differ"] += 1
            if found:
                break
        matched[bit] = found
        return found

    def source(bit):
        if isinstance(bit, str):
            return {"const": bit}
        key = new.leaf_key(bit)
        if key is not None:
            if key.startswith("undriven"):
                fail(f"{new.name}: undriven net in a changed cone")
            old_bit = next((b for b in list(old.driver) + list(old.port_bit) if old.leaf_key(b) == key), None)
            if old_bit is None:
                fail(f"{new.name}: cut point {key} is not in 1.0")
            return old_reference(old, old_bit)
        equal = match(bit)
        if equal is not None:
            return inverse_reference(equal[0]) if equal[1] else old_reference(old, equal[0])
        cell = new.driver[bit][0]
        if cell not in new_cells:
            new_cells[cell] = None
            data = new.cells[cell]
            pins = {}
            for pin, bits in sorted(data["connections"].items()):
                if new.pin_directions(data["type"]).get(pin) == "output":
                    net_names.setdefault(bits[0], f"n{len(net_names)}")
                    pins[pin] = {"new": net_names[bits[0]]}
            for pin, input_bit in sorted(new.gate_inputs(cell).items()):
                pins[pin] = source(input_bit)
            new_cells[cell] = {"type": data["type"], "pins": pins}
        net_names.setdefault(bit, f"n{len(net_names)}")
        return {"new": net_names[bit]}

    def inverse_reference(old_bit):
        """A 1.0 net's inverse: an inverter's input or output if 1.0 has one, else a new inverter."""
        origin = old.driver.get(old_bit)
        if origin and old.is_gate(origin[0]) and old.cells[origin[0]]["type"].startswith("sg13g2_inv_"):
            return old_reference(old, old.gate_inputs(origin[0])["A"])
        for cell, pin, _ in old.loads.get(old_bit, []):
            if old.is_gate(cell) and old.cells[cell]["type"].startswith("sg13g2_inv_"):
                output = old.cells[cell]["connections"]["Y"][0]
                return old_reference(old, output)
        return {"invert": old_reference(old, old_bit)}

    def cost(bit):
        """Gates that walking back from a new net would add, without adding them."""
        seen = set()
        stack = [bit]
        while stack:
            top = stack.pop()
            if top in seen or isinstance(top, str) or new.leaf_key(top) is not None or match(top):
                continue
            seen.add(top)
            stack.extend(new.gate_inputs(new.driver[top][0]).values())
        return len(seen)

    def rectify(key):
        """A 1.0 endpoint net joined with one net by an OR or AND gate, if that is cheaper."""
        bit = new_endpoints[key]
        old_bit = old_endpoints[key]
        target = pair.signature("new", bit)
        base = pair.signature("old", old_bit)
        if old.leaf_key(old_bit) is not None:
            return None
        if target & ~base & mask == 0:
            form = "and"
        elif base & ~target & mask == 0:
            form = "or"
        else:
            return None
        best = None
        limit = cost(bit)
        candidates = [("old", old, b) for b in old.order()] + [("new", new, b) for b in new.order()]
        for side, module, delta in candidates:
            signature = pair.signature(side, delta)
            joined = (base | signature) if form == "or" else (base & signature)
            if joined != target:
                continue
            extra = 0 if side == "old" else cost(delta)
            if extra + 1 >= limit or (best and extra >= best[0]):
                continue
            if pair.covers(bit, old_bit, (side, module, delta), form):
                best = (extra, side, delta)
                if extra == 0:
                    break
        if best is None:
            return None
        extra, side, delta = best
        delta_source = old_reference(old, delta) if side == "old" else source(delta)
        gate = f"rectify_{len(new_cells)}"
        net = f"n{len(net_names)}"
        net_names[("rectify", key)] = net
        new_cells[gate] = {"type": "sg13g2_or2_1" if form == "or" else "sg13g2_and2_1",
                           "pins": {"A": old_reference(old, old_bit), "B": delta_source, "X": {"new": net}}}
        print(f"cone_patch:   {key}: 1.0 net {form.upper()} a {side} net, {extra + 1} gates in place of {limit}")
        return {"new": net}

    rewires = []
    for key in changed:
        bit = new_endpoints[key]
        entry = {"endpoint": key, "source": rectify(key) or source(bit)}
        if key.startswith("port:"):
            old_bit = old_endpoints[key]
            origin = old.driver.get(old_bit)
            if origin is None or not old.is_gate(origin[0]):
                fail(f"{old.name}: {key} is not driven by a gate in 1.0")
            if old.loads.get(old_bit):
                fail(f"{old.name}: {key} also feeds {len(old.loads[old_bit])} pins inside the module")
            entry["old_driver"] = [origin[0], origin[1]]
        else:
            found = re.match(r"pin:(.*)\.(\w+)\[(\d+)\]$", key)
            cell, pin = found.group(1), found.group(2)
            if pin in ("CLK", "GATE_N") or (pin == "GATE" and new.cells[cell]["type"].startswith("sg13g2_dl")):
                fail(f"{new.name}: the clock of {cell} changed")
            entry["cell"] = cell
            entry["pin"] = pin
        rewires.append(entry)

    verify(pair, old, new, new_cells, rewires, new_endpoints)
    cells = [{"name": cell, **data} for cell, data in new_cells.items()]
    return {"module": new.name, "path": hierarchy_path(new.name), "changed_endpoints": changed,
            "cells": cells, "rewires": rewires, "proofs": proofs}


def verify(pair, old, new, cells, rewires, new_endpoints):
    """SAT: 1.0's module with the patch gives every changed endpoint its new function."""
    nets = {}

    def literal(reference):
        if "new" in reference:
            return nets[reference["new"]]
        if "invert" in reference:
            return -literal(reference["invert"])
        if "const" in reference:
            return pair.leaf_variable(f"const:{reference['const']}")
        if "driver" in reference:
            cell, pin = reference["driver"]
            bit = old.cells[cell]["connections"][pin][0]
        else:
            cell, pin = reference["loads"][0]
            bit = old.cells[cell]["connections"][pin][0]
        return pair.net_variable("old", old, bit)

    pending = dict(cells)
    while pending:
        progress = False
        for name, data in list(pending.items()):
            inputs = {pin: ref for pin, ref in data["pins"].items() if "new" not in ref or ref["new"] in nets}
            outputs = [pin for pin in data["pins"] if pair.functions[data["type"]].get(pin)]
            if len(inputs) + len(outputs) < len(data["pins"]) and \
                    any("new" in ref and ref["new"] not in nets for pin, ref in data["pins"].items() if pin not in outputs):
                continue
            for pin in outputs:
                function = pair.functions[data["type"]][pin]
                names = inputs_of(function)
                literals = {n: literal(data["pins"][n]) for n in names}
                output = pair.variable()
                evaluate = pair.compile(function)
                for row in range(1 << len(names)):
                    values = {n: bool((row >> k) & 1) for k, n in enumerate(names)}
                    clause = [(-literals[n] if values[n] else literals[n]) for n in names]
                    clause.append(output if evaluate(values) else -output)
                    pair.solver.add_clause(clause)
                nets[data["pins"][pin]["new"]] = output
            del pending[name]
            progress = True
        if not progress:
            fail(f"{new.name}: the patch has a loop")

    for entry in rewires:
        patched = literal(entry["source"])
        target = pair.net_variable("new", new, new_endpoints[entry["endpoint"]])
        differ = pair.variable()
        pair.solver.add_clause([-differ, patched, target])
        pair.solver.add_clause([-differ, -patched, -target])
        if pair.solver.solve(assumptions=[differ]):
            fail(f"{new.name}: the patched {entry['endpoint']} differs from the new netlist")
    print(f"cone_patch: {new.name}: patch proved, {len(rewires)} endpoints equal to the new netlist")


def hierarchy_path(module_name):
    # a kept module is named after its instance: type$top.inst.inst
    if "$" not in module_name:
        return ""
    return "/".join(module_name.split("$", 1)[1].split(".")[1:])


def structure(module):
    return json.dumps({cell: (data["type"], data["connections"]) for cell, data in sorted(module.cells.items())},
                      sort_keys=True) + json.dumps(module.ports, sort_keys=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old", help="release 1.0 netlist as yosys JSON")
    parser.add_argument("new", help="patched netlist as yosys JSON")
    parser.add_argument("--liberty", required=True, help="cell functions")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    functions = read_functions(arguments.liberty)
    netlists = [json.load(open(path)) for path in (arguments.old, arguments.new)]
    directions = {}
    for netlist in netlists:
        for name, body in netlist["modules"].items():
            directions[clean(name)] = {port: data["direction"] for port, data in body["ports"].items()}
    designs = [{clean(name): body for name, body in netlist["modules"].items()
                if body.get("cells") is not None and not body.get("attributes", {}).get("blackbox")}
               for netlist in netlists]
    if set(designs[0]) != set(designs[1]):
        fail(f"module lists differ: {sorted(set(designs[0]) ^ set(designs[1]))}")

    modules = []
    for name in sorted(designs[1]):
        old = Module(name, designs[0][name], directions, functions)
        new = Module(name, designs[1][name], directions, functions)
        if structure(old) == structure(new):
            continue
        result = patch_module(old, new, functions)
        print(f"cone_patch: {name}: restructured, {len(result['changed_endpoints'])} endpoints changed, "
              f"{len(result['cells'])} gates to add ({result['proofs']['equal']} nets proved equal to 1.0 nets, "
              f"{result['proofs']['inverted']} to their inverse)")
        for key in result["changed_endpoints"]:
            print(f"cone_patch:   changed {key}")
        if result["changed_endpoints"]:
            modules.append(result)

    json.dump({"modules": modules}, open(arguments.out, "w"), indent=1)
    print(f"cone_patch: {len(modules)} modules to patch, {sum(len(m['cells']) for m in modules)} gates to add, "
          f"written to {arguments.out}")


if __name__ == "__main__":
    main()
