# ---------------------------------------------------------------------------
# eco_patch.py  Smallest logic patch from a base netlist to a resynthesis
# ---------------------------------------------------------------------------
# Both netlists are evaluated on random patterns from the same leaves
# (register outputs, ports and block pins, matched by name). The register
# inputs whose signatures differ are the targets. A base net is a
# rectification point when forcing it, pattern by pattern, can make every
# register input, port and block pin in its fan-out equal to the
# resynthesis; its on-set and off-set then bound the function it needs.
# Points are taken greedily, most targets first, and each is driven by the
# cheapest of: an existing net, an existing net through one new gate with
# the point's old function, or a copy of a resynthesized net's cone that
# stops at nets the base already has. Signatures show equality with high
# probability only; sign-off's equivalence check gives the proof.

import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
BLOCKS = ("fakeram", "fakeregfile", "fpin_part")
CONSTANTS = {"1'b0": 0, "1'h0": 0, "1'b1": 1, "1'h1": 1}

# Gates that join a point's old function with one more net, as cell names
JOIN_CELLS = {
    "and":      ("AND2x2_ASAP7_75t_R", False),
    "or":       ("OR2x2_ASAP7_75t_R", False),
    "and_not":  ("AND2x2_ASAP7_75t_R", True),
    "or_not":   ("OR2x2_ASAP7_75t_R", True),
}
INVERTER = "INVx1_ASAP7_75t_R"

# Logic levels that a base net may lie deeper than the resynthesized net it
# stands in for, and the levels that count as one step in the choice
DEPTH_SLACK = 2
DEPTH_STEP = 3


def fail(message):
    sys.exit(f"eco patch: {message}")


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
class Netlist:
    def __init__(self, path, cells):
        text = open(path).read()
        body = text[text.index(");", text.index("module ")) + 2:]
        self.cells = cells
        self.instances = {}
        for match in INSTANCE.finditer(body):
            cell, name, pins = match.groups()
            if cell in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    connections[pin] = net
            if connections:
                self.instances[name.lstrip("\\").strip()] = [cell, connections]
        self.inputs = set(re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", text, re.M))
        unknown = sorted({cell for cell, _ in self.instances.values()
                          if cell not in cells and not cell.startswith(BLOCKS)})
        if unknown:
            fail(f"no Liberty function for {' '.join(unknown)}")
        self.index()

    def kind(self, name):
        cell = self.instances[name][0]
        if cell.startswith(BLOCKS):
            return "block"
        return "register" if self.cells[cell][1] else "gate"

    def outputs(self, name):
        cell, connections = self.instances[name]
        if cell.startswith(BLOCKS):
            return []
        return [pin for pin in connections if pin in self.cells[cell][0]]

    def index(self):
        self.drivers = {}
        self.loads = defaultdict(list)
        blocks = []
        for name, (cell, connections) in self.instances.items():
            if cell.startswith(BLOCKS):
                blocks.append(name)
                continue
            outputs = self.cells[cell][0]
            for pin, net in connections.items():
                if pin in outputs:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        # A block pin on a net that a cell drives is an input of the block
        for name in blocks:
            for pin, net in self.instances[name][1].items():
                if net.split("[")[0] in self.inputs or (net in self.drivers and self.drivers[net][0] not in blocks):
                    self.loads[net].append((name, pin))
                else:
                    self.drivers.setdefault(net, (name, pin))
        self.block_names = set(blocks)


# ---------------------------------------------------------------------------
# Signatures
# ---------------------------------------------------------------------------
class Evaluator:
    def __init__(self, netlist, patterns, salt=""):
        self.netlist = netlist
        self.patterns = patterns
        self.salt = salt
        self.mask = (1 << patterns) - 1
        self.values = {}
        self.compiled = {}

    def leaf(self, label):
        digest = hashlib.shake_256((self.salt + label).encode()).digest(self.patterns // 8)
        return int.from_bytes(digest, "little")

    def function(self, cell, pin):
        code = self.compiled.get((cell, pin))
        if code is None:
            function = self.netlist.cells[cell][0][pin]
            code = (compile(python_expression(function).strip(), cell, "eval"),
                    re.findall(r"\b([A-Za-z_]\w*)\b", function))
            self.compiled[(cell, pin)] = code
        return code

    def gate(self, name, pin, value_of):
        cell, connections = self.netlist.instances[name]
        code, inputs = self.function(cell, pin)
        pins = {input_pin: value_of(connections[input_pin]) for input_pin in inputs}
        return eval(code, {}, {"pins": pins}) & self.mask

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in CONSTANTS:
                self.values[current] = self.mask if CONSTANTS[current] else 0
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                self.values[current] = self.leaf("port " + current)
                stack.pop()
                continue
            name, pin = driver
            kind = self.netlist.kind(name)
            if kind == "block":
                self.values[current] = self.leaf(f"block {name}.{pin}")
                stack.pop()
                continue
            cell, connections = self.netlist.instances[name]
            if kind == "register":
                state = self.leaf("state " + name)
                function = self.netlist.cells[cell][0][pin]
                self.values[current] = state ^ self.mask if "IQN" in function else state
                stack.pop()
                continue
            _, inputs = self.function(cell, pin)
            missing = [connections[p] for p in inputs if connections[p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = self.gate(name, pin, self.values.__getitem__)
            stack.pop()
        return self.values[net]


def logic_depth(netlist, net, memo):
    """Gates between a net and the registers, ports and blocks before it."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        driver = netlist.drivers.get(current)
        if driver is None or netlist.kind(driver[0]) != "gate":
            memo[current] = 0
            stack.pop()
            continue
        name = driver[0]
        inputs = [n for p, n in netlist.instances[name][1].items() if p not in netlist.outputs(name)]
        missing = [n for n in inputs if n not in memo]
        if missing:
            stack.extend(missing)
            continue
        # Buffers are repeaters, not logic levels
        step = 0 if netlist.instances[name][0].startswith(("BUF", "HB")) else 1
        memo[current] = step + max((memo[n] for n in inputs), default=0)
        stack.pop()
    return memo[net]


def sinks(netlist, outputs, scope=""):
    """Register data and enable pins, block inputs and output ports."""
    result = []
    for name, (cell, connections) in netlist.instances.items():
        if not name.startswith(scope):
            continue
        if cell.startswith(BLOCKS):
            for pin, net in connections.items():
                if netlist.drivers.get(net, (name,))[0] != name:
                    result.append((f"{name}/{pin}", net))
            continue
        if netlist.cells[cell][1]:
            for pin in ("D", "ENA"):
                if pin in connections:
                    result.append((f"{name}/{pin}", connections[pin]))
    if not scope:
        for net in netlist.drivers:
            if net.split("[")[0] in outputs:
                result.append((f"port {net}", net))
    return result


# ---------------------------------------------------------------------------
# Fan-out of a base net
# ---------------------------------------------------------------------------
def fanout(netlist, net):
    """Gates in topological order after net, and the sink pins reached."""
    order = []
    seen = set()
    reached = []

    def visit(current):
        for name, pin in netlist.loads.get(current, []):
            kind = netlist.kind(name)
            if kind != "gate":
                reached.append(f"{name}/{pin}")
                continue
            if name in seen:
                continue
            seen.add(name)
            for output in netlist.outputs(name):
                visit(netlist.instances[name][1][output])
            order.append(name)

    visit(net)
    order.reverse()
    return order, reached


def forced_values(netlist, evaluator, order, net, forced):
    local = {net: forced}

    def value_of(current):
        if current in local:
            return local[current]
        return evaluator.value(current)

    for name in order:
        for pin in netlist.outputs(name):
            local[netlist.instances[name][1][pin]] = evaluator.gate(name, pin, value_of)
    return local


# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------
def read_positions(path):
    """Placed instances of a DEF, by name, in database units."""
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    positions = {}
    for match in re.finditer(r"- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section):
        positions[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return positions


class Patch:
    def __init__(self, base, patched, patterns, prefix, outputs, scope):
        self.outputs = outputs
        self.scope = scope
        self.base = base
        self.patched = patched
        self.patterns = patterns
        self.prefix = prefix
        self.reference_depths = {}
        self.positions = {}
        self.anchor = None
        self.count = 0
        self.edits = []
        self.new_cells = []
        self.refresh()
        self.target_values = {}
        reference = Evaluator(patched, patterns)
        self.reference = reference
        for pin, net in sinks(patched, outputs):
            self.target_values[pin] = reference.value(net)
        self.reference_by_signature = {}
        for net in list(reference.values):
            self.reference_by_signature.setdefault(reference.values[net], net)

    def refresh(self):
        self.base.index()
        self.base_depths = {}
        self.evaluator = Evaluator(self.base, self.patterns)
        self.sink_nets = dict(sinks(self.base, self.outputs))

    def wrong_anywhere(self):
        return sorted(pin for pin, net in self.sink_nets.items()
                      if pin in self.target_values and self.evaluator.value(net) != self.target_values[pin])

    def new_name(self, kind):
        self.count += 1
        return f"{self.prefix}{kind}{self.count}"

    def wrong(self):
        result = []
        for pin, net in self.sink_nets.items():
            if not pin.startswith(self.scope):
                continue
            if pin in self.target_values and self.evaluator.value(net) != self.target_values[pin]:
                result.append(pin)
        return sorted(result)

    def sink_value(self, pin, local):
        net = self.sink_nets.get(pin)
        if net is None:
            return None
        return local.get(net, self.evaluator.value(net))

    def requirement(self, net, targets):
        """On-set and off-set of net that fix the targets it reaches and
        keep every other sink it reaches as it is."""
        order, reached = fanout(self.base, net)
        mask = self.evaluator.mask
        low = forced_values(self.base, self.evaluator, order, net, 0)
        high = forced_values(self.base, self.evaluator, order, net, mask)
        good_low = good_high = mask
        fixed = []
        for pin in sorted(set(reached)):
            if pin not in self.sink_nets:
                continue
            if pin in self.target_values:
                expected = self.target_values[pin]
            else:
                expected = self.evaluator.value(self.sink_nets[pin])
            pin_low = ~(self.sink_value(pin, low) ^ expected) & mask
            pin_high = ~(self.sink_value(pin, high) ^ expected) & mask
            if pin in targets:
                if (pin_low | pin_high) != mask:
                    continue
                if ((good_low & pin_low) | (good_high & pin_high)) != mask:
                    continue
                fixed.append(pin)
            good_low &= pin_low
            good_high &= pin_high
            if (good_low | good_high) != mask:
                return None
        if not fixed:
            return None
        on = good_high & ~good_low & mask
        off = good_low & ~good_high & mask
        return fixed, on, off, reached

    # Implementation of a function bounded by an on-set and an off-set
    def usable_base_nets(self, blocked):
        for net, value in self.evaluator.values.items():
            if net in blocked or net in CONSTANTS:
                continue
            yield net, value

    def base_depth(self, net):
        return logic_depth(self.base, net, self.base_depths)

    def reference_depth(self, net):
        return logic_depth(self.patched, net, self.reference_depths)

    def usable(self, reference_net, known):
        """A base net stands in for a reference net only where it is no
        deeper than the reference net plus the slack, so that the patch
        does not hang fast logic behind slow base logic."""
        value = self.reference.value(reference_net)
        if value not in known:
            return False
        driver = self.patched.drivers.get(reference_net)
        if driver is None or self.patched.kind(driver[0]) != "gate":
            return True
        return self.base_depth(known[value]) <= self.reference_depth(reference_net) + DEPTH_SLACK

    def cone_cost(self, net, blocked, known):
        """Cells and depth of a reference net built on base nets."""
        cells = set()
        depths = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in depths:
                stack.pop()
                continue
            if self.usable(current, known):
                depths[current] = self.base_depth(known[self.reference.value(current)])
                stack.pop()
                continue
            driver = self.patched.drivers.get(current)
            if driver is None or self.patched.kind(driver[0]) != "gate":
                return None
            name, _ = driver
            inputs = [n for p, n in self.patched.instances[name][1].items() if p not in self.patched.outputs(name)]
            missing = [n for n in inputs if n not in depths]
            if missing:
                stack.extend(missing)
                continue
            cells.add(name)
            if len(cells) > 200:
                return None
            depths[current] = 1 + max((depths[n] for n in inputs), default=0)
            stack.pop()
        return len(cells), depths[net]

    def place_of(self, net):
        driver = self.base.drivers.get(net)
        if driver is None:
            return None
        return self.positions.get(driver[0])

    def nearest(self, nets):
        """Of equal nets, the one whose driver lies nearest the point."""
        if self.anchor is None:
            return nets[0]

        def distance(net):
            place = self.place_of(net)
            if place is None:
                return float("inf")
            return abs(place[0] - self.anchor[0]) + abs(place[1] - self.anchor[1])
        return min(nets, key=lambda net: (distance(net), net))

    def implement(self, net, on, off, blocked):
        mask = self.evaluator.mask
        self.anchor = self.place_of(net)
        candidates = defaultdict(list)
        for base_net, value in self.usable_base_nets(blocked):
            candidates[value].append(base_net)
        known = {value: self.nearest(nets) for value, nets in candidates.items()}
        choices = []
        old = self.evaluator.value(net)

        def fits(value):
            return (on & ~value) == 0 and (off & value) == 0

        for value, base_net in known.items():
            if fits(value):
                choices.append((0, self.base_depth(base_net), "net", base_net, None))
            elif fits(~value & mask):
                choices.append((1, self.base_depth(base_net) + 1, "inverted", base_net, None))
        for reference_net, value in self.reference.values.items():
            if reference_net in CONSTANTS or not fits(value):
                continue
            found = self.cone_cost(reference_net, blocked, known)
            if found is not None:
                choices.append((found[0], found[1], "copy", reference_net, None))
        old_depth = self.base_depth(net)
        for reference_net, value in self.reference.values.items():
            if reference_net in CONSTANTS:
                continue
            for join, (_, inverted) in JOIN_CELLS.items():
                operand = ~value & mask if inverted else value
                joined = (old & operand) if join.startswith("and") else (old | operand)
                if fits(joined):
                    found = self.cone_cost(reference_net, blocked, known)
                    if found is not None:
                        extra = 1 + (1 if inverted else 0)
                        choices.append((found[0] + extra, max(old_depth + 1, found[1] + extra), "join", reference_net, join))
        if not choices:
            return None
        choices.sort(key=lambda choice: (choice[1] // DEPTH_STEP, choice[0], choice[2], choice[3]))
        best = choices[0]
        return (best[0], best[2], best[3], best[4], best[1]), known

    # Edits on the base netlist
    def add_cell(self, cell, connections, reason):
        name = self.new_name("cell")
        self.base.instances[name] = [cell, dict(connections)]
        self.new_cells.append(name)
        self.edits.append(("add", name, cell, reason))
        for pin, net in connections.items():
            self.edits.append(("connect", name, pin, net, reason))
        return name

    def add_net(self, reason):
        net = self.new_name("net")
        self.edits.append(("net", net, reason))
        return net

    def reconnect(self, instance, pin, net, reason):
        self.base.instances[instance][1][pin] = net
        self.edits.append(("connect", instance, pin, net, reason))

    def build(self, reference_net, known, reason, output=None):
        """Copy of a reference net's cone onto base nets; returns its net."""
        value = self.reference.value(reference_net)
        if output is None and self.usable(reference_net, known):
            return known[value]
        name, pin = self.patched.drivers[reference_net]
        cell, connections = self.patched.instances[name]
        inputs = {}
        for input_pin, input_net in connections.items():
            if input_pin in self.patched.outputs(name):
                continue
            inputs[input_pin] = self.build(input_net, known, reason)
        outputs = [p for p in self.patched.outputs(name)]
        wiring = dict(inputs)
        result = output
        for output_pin in outputs:
            if output_pin == pin and output is not None:
                wiring[output_pin] = output
            else:
                wiring[output_pin] = self.add_net(reason)
                if output_pin == pin:
                    result = wiring[output_pin]
        self.add_cell(cell, wiring, f"{reason}, as resynthesized {name}")
        self.evaluator.values[result] = value
        self.base_depths[result] = 1 + max((self.base_depth(n) for p, n in wiring.items() if p not in outputs), default=0)
        if value not in known or not self.usable(reference_net, known):
            known[value] = result
        return result

    def drive(self, net, choice, known, reason):
        """The point's loads get the new function; the old driver keeps its
        output on a net of its own, which is dropped if nothing reads it."""
        cost, kind, source, join, _ = choice
        old_driver, old_pin = self.base.drivers[net]
        loads = list(self.base.loads[net])
        if kind == "net":
            for instance, pin in loads:
                self.reconnect(instance, pin, source, reason)
            return
        old_net = self.add_net(f"{reason}, old function of {net}")
        self.reconnect(old_driver, old_pin, old_net, f"{reason}, old driver of {net}")
        if kind == "inverted":
            self.add_cell(INVERTER, {"A": source, "Y": net}, reason)
        elif kind == "copy":
            self.build(source, known, reason, output=net)
        else:
            cell, inverted = JOIN_CELLS[join]
            operand = self.build(source, known, reason)
            if inverted:
                inverted_net = self.add_net(reason)
                self.add_cell(INVERTER, {"A": operand, "Y": inverted_net}, reason)
                operand = inverted_net
            self.add_cell(cell, {"A": old_net, "B": operand, "Y": net}, reason)

    def remove_dead(self, keep, loaded):
        """Cells whose outputs were read in the base and are read no more,
        repeatedly. Spare cells and other cells with open outputs stay."""
        removed = []
        while True:
            self.base.index()
            dead = []
            for name in list(self.base.instances):
                if name in keep or self.base.kind(name) != "gate":
                    continue
                outputs = self.base.outputs(name)
                nets = [self.base.instances[name][1][pin] for pin in outputs]
                if nets and all(not self.base.loads.get(n) and n.split("[")[0] not in self.outputs
                                and (n in loaded or n.startswith(self.prefix)) for n in nets):
                    dead.append(name)
            if not dead:
                return removed
            for name in dead:
                cell = self.base.instances[name][0]
                del self.base.instances[name]
                removed.append(name)
                self.edits.append(("remove", name, cell, "reads only logic that the patch replaced"))


def read_outputs(path):
    text = open(path).read()
    return set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", text, re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--patterns", type=int, default=1 << 16)
    parser.add_argument("--scope", required=True, help="instance prefix of the changed unit")
    parser.add_argument("--def", dest="defin", help="placed base, so that of equal nets the nearest is taken")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--max-points", type=int, default=40)
    parser.add_argument("--verify-patterns", type=int, default=1 << 18)
    parser.add_argument("--ignore", action="append", default=[],
                        help="sinks left out, such as the scan outputs that stitching reorders")
    args = parser.parse_args()

    cells = read_functions(args.lib)
    base = Netlist(args.base, cells)
    patched = Netlist(args.patched, cells)
    outputs = read_outputs(args.base)
    if not outputs:
        fail(f"no output ports in {args.base}")
    loaded = {net for net, loads in base.loads.items() if loads}
    patch = Patch(base, patched, args.patterns, args.prefix, outputs, args.scope)
    if args.defin:
        patch.positions = read_positions(args.defin)
    for pin in list(patch.target_values):
        if any(re.fullmatch(pattern, pin) for pattern in args.ignore):
            del patch.target_values[pin]
    log = open(args.report, "w")

    targets = patch.wrong_anywhere()
    outside = [pin for pin in targets if not pin.startswith(args.scope)]
    if outside:
        fail(f"register inputs outside {args.scope} differ: {' '.join(outside[:10])}")
    print(f"eco patch: {len(targets)} register inputs differ", file=log)
    for pin in targets:
        print(f"target\t{pin}", file=log)

    points = 0
    while targets:
        points += 1
        if points > args.max_points:
            fail(f"{len(targets)} register inputs still differ after {args.max_points} points")
        candidates = set()
        for pin in targets:
            stack = [patch.sink_nets[pin]]
            while stack:
                net = stack.pop()
                if net in candidates:
                    continue
                driver = base.drivers.get(net)
                if driver is None or base.kind(driver[0]) != "gate":
                    continue
                candidates.add(net)
                name = driver[0]
                for input_pin, input_net in base.instances[name][1].items():
                    if input_pin not in base.outputs(name):
                        stack.append(input_net)
        ranked = []
        for net in sorted(candidates):
            found = patch.requirement(net, set(targets))
            if found:
                fixed, on, off, reached = found
                ranked.append((len(fixed), net, on, off, reached, fixed))
        if not ranked:
            fail(f"no base net can fix any of {len(targets)} register inputs")
        ranked.sort(key=lambda entry: (-entry[0], entry[1]))
        best = None
        for count, net, on, off, reached, fixed in ranked[:60]:
            if best is not None and count < best[0]:
                break
            order, _ = fanout(base, net)
            blocked = {net} | {base.instances[name][1][pin] for name in order for pin in base.outputs(name)}
            found = patch.implement(net, on, off, blocked)
            if found is None:
                continue
            choice, known = found
            score = (count, -(choice[4] // DEPTH_STEP), -choice[0])
            if best is None or score > best[5]:
                best = (count, net, choice, known, fixed, score)
        if best is None:
            fail("no implementation found for the best points")
        count, net, choice, known, fixed, _ = best
        reason = f"point {points}: {net} fixes {count} register inputs"
        print(f"point\t{points}\t{net}\t{choice[1]}\t{choice[2]}\t{choice[3] or ''}\tcost {choice[0]}\t"
              f"depth {choice[4]}\tfixes {count}", file=log)
        patch.drive(net, choice, known, reason)
        patch.refresh()
        before = len(targets)
        targets = patch.wrong()
        print(f"after point {points}: {len(targets)} register inputs differ (was {before})", file=log)
        log.flush()

    removed = patch.remove_dead(set(patch.new_cells), loaded)
    removed_new = [name for name in removed if name.startswith(args.prefix)]
    if removed_new:
        fail(f"new cells left without loads: {' '.join(removed_new)}")
    patch.refresh()
    left = patch.wrong_anywhere()
    if left:
        fail(f"{len(left)} sinks differ after the dead cells were removed: {' '.join(left[:10])}")

    # Every sink again on other, more patterns
    check = Evaluator(base, args.verify_patterns, salt="verify ")
    reference = Evaluator(patched, args.verify_patterns, salt="verify ")
    base.index()
    differ = []
    patched_sinks = dict(sinks(patched, outputs))
    for pin, net in sinks(base, outputs):
        if pin in patch.target_values and check.value(net) != reference.value(patched_sinks[pin]):
            differ.append(pin)
    print(f"verify: {len(patch.target_values)} sinks on {args.verify_patterns} other patterns, {len(differ)} differ", file=log)
    if differ:
        fail(f"{len(differ)} sinks differ on the verification patterns: {' '.join(differ[:10])}")

    # Edits on cells that were removed in the end, and nets left with no pin
    removed_cells = set(removed)
    final_nets = {net for _, connections in base.instances.values() for net in connections.values()}
    edits = [edit for edit in patch.edits
             if not (edit[0] == "connect" and edit[1] in removed_cells)
             and not (edit[0] == "net" and edit[1] not in final_nets)]

    with open(args.output, "w") as out:
        out.write("# edit\tobject\tdetail\treason\n")
        for edit in edits:
            out.write("\t".join(edit) + "\n")
    added = sum(1 for edit in patch.edits if edit[0] == "add")
    print(f"eco patch: {points} points, {added} cells added, {len(removed)} removed", file=log)
    print(f"eco patch: {points} points, {added} cells added, {len(removed)} removed")


if __name__ == "__main__":
    main()
