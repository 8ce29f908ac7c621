# ---------------------------------------------------------------------------
# cone_compare.py  Register inputs whose function differs between netlists
# ---------------------------------------------------------------------------
# Synthesis restructures logic far from a small RTL change, so cones are
# compared by function, not by structure: every register output, port and
# block output gets the same random values in both netlists (by name), the
# combinational cells are evaluated from their Liberty functions on 4,096
# patterns at once, and each register's data and enable inputs are compared.
# Equal signatures mean equal functions with high probability only; the
# equivalence checks of sign-off give the proof.

import argparse
import gzip
import hashlib
import re
import sys

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
BLOCKS = ("fakeram", "fakeregfile", "fpin_part")


# ---------------------------------------------------------------------------
# Cell functions
# ---------------------------------------------------------------------------
def read_functions(libraries):
    cells = {}
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block[:block.index(")")].strip().strip('"')
            outputs = {}
            for pin, function in re.findall(r"pin\s*\(\s*(\w+)\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", block):
                outputs[pin] = function
            sequential = bool(re.search(r"\bff\s*\(|\blatch\s*\(|clock_gating_integrated_cell", block))
            cells[name] = (outputs, sequential)
    return cells


def python_expression(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
def read_netlist(path, cells):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        connections = dict(CONNECTION.findall(pins))
        # Filler, decap and tap cells have no signal pins
        if connections:
            instances[name.lstrip("\\").strip()] = (cell, connections)
    unknown = sorted({cell for cell, _ in instances.values() if cell not in cells and not cell.startswith(BLOCKS)})
    if unknown:
        sys.exit(f"cone compare: no Liberty function for {' '.join(unknown)}")
    return instances


def leaf_value(name):
    digest = hashlib.shake_256(name.encode()).digest(PATTERNS // 8)
    return int.from_bytes(digest, "little")


class Evaluator:
    def __init__(self, instances, cells):
        self.instances = instances
        self.cells = cells
        self.drivers = {}
        self.compiled = {}
        for name, (cell, connections) in instances.items():
            if cell.startswith(BLOCKS):
                for pin, net in connections.items():
                    self.drivers.setdefault(net, ("block", name, pin))
                continue
            outputs, sequential = cells[cell]
            for pin, net in connections.items():
                if pin in outputs:
                    self.drivers[net] = ("register" if sequential else "gate", name, pin)
        self.values = {}

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        kind, name, pin = self.drivers.get(net, ("port", net, ""))
        if kind == "port":
            result = leaf_value("port " + net)
        elif kind == "block":
            result = leaf_value(f"block {name}.{pin}")
        elif kind == "register":
            state = leaf_value("state " + name)
            function = self.cells[self.instances[name][0]][0][pin]
            result = state ^ MASK if "IQN" in function else state
        else:
            self.values[net] = None
            cell, connections = self.instances[name]
            function = self.cells[cell][0][pin]
            if cell not in self.compiled:
                self.compiled[cell] = {}
            code = self.compiled[cell].get(pin)
            if code is None:
                code = compile(python_expression(function).strip(), cell, "eval")
                self.compiled[cell][pin] = code
            pins = {}
            for input_pin in re.findall(r"\b([A-Za-z_]\w*)\b", function):
                pins[input_pin] = self.value(connections[input_pin])
            result = eval(code, {}, {"pins": pins}) & MASK
        self.values[net] = result
        return result


def register_inputs(path, cells):
    instances = read_netlist(path, cells)
    evaluator = Evaluator(instances, cells)
    signatures = {}
    for name, (cell, connections) in instances.items():
        if cell.startswith(BLOCKS) or not cells[cell][1]:
            continue
        for pin in ("D", "ENA"):
            if pin in connections:
                signatures[f"{name}/{pin}"] = evaluator.value(connections[pin])
    return signatures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sys.setrecursionlimit(100000)
    cells = read_functions(args.lib)
    base = register_inputs(args.base, cells)
    changed = register_inputs(args.changed, cells)
    only = sorted(set(base) ^ set(changed))
    differ = sorted(pin for pin in set(base) & set(changed) if base[pin] != changed[pin])
    with open(args.output, "w") as out:
        for pin in only:
            out.write(f"only in one netlist\t{pin}\n")
        for pin in differ:
            out.write(f"changed\t{pin}\n")
    print(f"cone compare: {len(set(base) & set(changed))} register inputs in both, {len(differ)} changed, "
          f"{len(only)} in one netlist only")


if __name__ == "__main__":
    main()
