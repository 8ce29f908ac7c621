#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_chains.py  Scan chains traced through a netlist's SI pins
# ---------------------------------------------------------------------------

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
BUFFER    = re.compile(r"^(BUFx\d+\w*|HB\dx\w+)_ASAP7_75t_(L|R|SL)$")
INVERTER  = re.compile(r"^INVx\d+\w*_ASAP7_75t_(L|R|SL)$")
SPARE     = "spare_"
STITCH    = re.compile(r"scan stitch: chain (\d+) on (\S+), (\d+) flops")

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:#=])
""", re.VERBOSE)

DIRECTIONS = ("input", "output", "inout")
TYPES      = ("wire", "reg", "logic", "signed", "unsigned", "tri", "supply0", "supply1")


class ChainError(Exception):
    pass


# ---------------------------------------------------------------------------
# Reading Verilog
# ---------------------------------------------------------------------------
def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        result.append((kind, value))
    return result


def split_modules(tokens):
    modules = []
    index = 0
    while index < len(tokens):
        kind, value = tokens[index]
        if kind == "name" and value == "module":
            end = index + 1
            while end < len(tokens) and tokens[end] != ("name", "endmodule"):
                end += 1
            modules.append(tokens[index + 1:end])
            index = end + 1
        else:
            index += 1
    return modules


def read_range(tokens, index):
    # [msb:lsb] at index, or nothing
    if index < len(tokens) and tokens[index] == ("symbol", "["):
        msb = int(tokens[index + 1][1])
        if tokens[index + 2] == ("symbol", ":"):
            lsb = int(tokens[index + 3][1])
            return (msb, lsb), index + 5
        return (msb, msb), index + 3
    return None, index


class Module:
    def __init__(self, name):
        self.name      = name
        self.ports     = {}
        self.widths    = {}
        self.instances = []
        self.assigns   = []

    def bits(self, net):
        # Bit names of a whole net, most significant first
        if net in self.widths and self.widths[net] is not None:
            msb, lsb = self.widths[net]
            step = -1 if msb >= lsb else 1
            return [f"{net}[{i}]" for i in range(msb, lsb + step, step)]
        return [net]


def parse_declarations(module, tokens):
    # Directions and ranges of ports and nets, ANSI or not
    direction = None
    width = None
    depth = 0
    index = 0
    while index < len(tokens):
        kind, value = tokens[index]
        if kind == "name" and value in DIRECTIONS:
            direction = value
            width = None
            index += 1
            while index < len(tokens) and tokens[index][0] == "name" and tokens[index][1] in TYPES:
                index += 1
            width, index = read_range(tokens, index)
            continue
        if kind == "name" and value in ("wire", "reg", "logic") and direction is None:
            index += 1
            width, index = read_range(tokens, index)
            while index < len(tokens) and tokens[index] != ("symbol", ";"):
                if tokens[index][0] in ("name", "escaped"):
                    module.widths.setdefault(tokens[index][1], width)
                index += 1
            continue
        if direction is not None:
            if kind in ("name", "escaped"):
                module.ports[value] = direction
                module.widths[value] = width
            elif value == ";" or (value == ")" and depth == 0):
                direction = None
            elif value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
        index += 1


def expression_bits(module, tokens, start, end):
    # Bit names of a connection or assign expression, most significant first
    bits = []
    index = start
    while index < end:
        kind, value = tokens[index]
        if kind in ("name", "escaped"):
            if index + 1 < end and tokens[index + 1] == ("symbol", "["):
                high = int(tokens[index + 2][1])
                if tokens[index + 3] == ("symbol", ":"):
                    low = int(tokens[index + 4][1])
                    step = -1 if high >= low else 1
                    bits.extend(f"{value}[{i}]" for i in range(high, low + step, step))
                    index += 6
                else:
                    bits.append(f"{value}[{high}]")
                    index += 4
                continue
            bits.extend(module.bits(value) if kind == "name" else [value])
        elif kind == "number":
            match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.+)", value)
            if match:
                width = int(match.group(1)) if match.group(1) else 32
                bits.extend(["<constant>"] * width)
            else:
                bits.append("<constant>")
        index += 1
    return bits


def parse_body(module, tokens):
    statement = []
    for token in tokens:
        statement.append(token)
        if token == ("symbol", ";"):
            parse_statement(module, statement)
            statement = []


def parse_statement(module, tokens):
    head = tokens[0]
    if head[0] != "name" and head[0] != "escaped":
        return
    if head[1] in DIRECTIONS or head[1] in TYPES or head[1] in ("parameter", "localparam", "timescale"):
        return
    if head[1] == "assign":
        equal = tokens.index(("symbol", "="))
        targets = expression_bits(module, tokens, 1, equal)
        sources = expression_bits(module, tokens, equal + 1, len(tokens) - 1)
        for target, source in zip(reversed(targets), reversed(sources)):
            module.assigns.append((target, source))
        return
    index = 1
    if index < len(tokens) and tokens[index] == ("symbol", "#"):
        depth = 0
        index += 1
        while index < len(tokens):
            if tokens[index] == ("symbol", "("):
                depth += 1
            elif tokens[index] == ("symbol", ")"):
                depth -= 1
                if depth == 0:
                    index += 1
                    break
            index += 1
    if index >= len(tokens) or tokens[index][0] not in ("name", "escaped"):
        return
    name = tokens[index][1]
    index += 1
    if index < len(tokens) and tokens[index] == ("symbol", "["):
        while tokens[index] != ("symbol", "]"):
            index += 1
        index += 1
    if index >= len(tokens) or tokens[index] != ("symbol", "("):
        return
    pins = {}
    index += 1
    while index < len(tokens):
        if tokens[index] == ("symbol", "."):
            pin = tokens[index + 1][1]
            start = index + 3
            depth = 1
            end = start
            while depth:
                if tokens[end] == ("symbol", "("):
                    depth += 1
                elif tokens[end] == ("symbol", ")"):
                    depth -= 1
                end += 1
            pins[pin] = (start, end - 1)
            index = end
        elif tokens[index] == ("symbol", ")"):
            break
        else:
            index += 1
    connections = {pin: expression_bits(module, tokens, start, end) for pin, (start, end) in pins.items()}
    module.instances.append((head[1], name, connections))


def read_modules(paths, with_bodies):
    modules = {}
    for path in paths:
        try:
            with open(path, errors="replace") as handle:
                text = handle.read()
        except OSError as error:
            raise ChainError(f"can't read {path}: {error}")
        for tokens in split_modules(tokens_of(text)):
            module = Module(tokens[0][1])
            parse_declarations(module, tokens)
            if with_bodies:
                parse_body(module, tokens)
            modules[module.name] = module
    return modules


# ---------------------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------------------
class Design:
    def __init__(self, netlists, models):
        self.modules = read_modules(netlists, True)
        self.masters = read_modules(models, False)
        self.masters.update(self.modules)
        self.drivers = {}
        for module in self.modules.values():
            self.drivers[module.name] = self.index_drivers(module)

    def index_drivers(self, module):
        drivers = {}
        unknown = set()
        for master_name, instance, connections in module.instances:
            master = self.masters.get(master_name)
            if master is None:
                unknown.add(master_name)
                continue
            for pin, bits in connections.items():
                if master.ports.get(pin) != "output":
                    continue
                pin_bits = master.bits(pin)
                if len(pin_bits) != len(bits):
                    raise ChainError(f"{module.name}: {instance}.{pin} has {len(bits)} bits, {master_name} {len(pin_bits)}")
                for net, pin_bit in zip(bits, pin_bits):
                    if net != "<constant>":
                        drivers[net] = (master_name, instance, pin_bit, connections)
        if unknown:
            raise ChainError(f"{module.name}: no model of " + ", ".join(sorted(unknown)[:5]))
        for target, source in module.assigns:
            drivers[target] = ("<assign>", "assign", source, None)
        return drivers


# ---------------------------------------------------------------------------
# Tracing
# ---------------------------------------------------------------------------
def single_bit(connections, pin, where):
    bits = connections.get(pin)
    if not bits or len(bits) != 1:
        raise ChainError(f"{where}: pin {pin} is not connected")
    return bits[0]


def trace_enable(design, module, net, stack, cache):
    # Scan enable reaches the top's scan_en through buffers and pairs of inverters
    key = (module.name, net, tuple(instance for _, instance, _ in stack))
    if key in cache:
        return cache[key]
    inversions = 0
    result = False
    for _ in range(10000):
        if net == "<constant>":
            break
        base = net.split("[")[0]
        driver = design.drivers[module.name].get(net)
        if driver is None:
            if module.ports.get(base) != "input":
                break
            if not stack:
                result = net == "scan_en" and inversions % 2 == 0
                break
            parent, _, connections = stack[-1]
            stack = stack[:-1]
            net = connections[base][module.bits(base).index(net)]
            module = parent
            continue
        master, instance, pin, connections = driver
        if master == "<assign>":
            net = pin
        elif BUFFER.match(master):
            net = single_bit(connections, "A", instance)
        elif INVERTER.match(master):
            inversions += 1
            net = single_bit(connections, "A", instance)
        else:
            break
    cache[key] = result
    return result


def source_port(design, module, net, stack):
    # The top port that drives a net through buffers and inverters, if any
    for _ in range(10000):
        if net == "<constant>":
            return None
        driver = design.drivers[module.name].get(net)
        if driver is None:
            base = net.split("[")[0]
            if module.ports.get(base) != "input":
                return None
            if not stack:
                return net
            parent, _, connections = stack[-1]
            stack = stack[:-1]
            net = connections[base][module.bits(base).index(net)]
            module = parent
            continue
        master, instance, pin, connections = driver
        if master == "<assign>":
            net = pin
        elif master in design.modules:
            stack = stack + [(module, instance, connections)]
            module = design.modules[master]
            net = pin
        elif BUFFER.match(master) or INVERTER.match(master):
            net = single_bit(connections, "A", instance)
        else:
            return None
    return None


def trace_chain(design, top, port_bit):
    # Back from a scan output to the scan input that feeds it
    module = design.modules[top]
    net = port_bit
    stack = []
    flops = []
    inversions = 0
    path = ""
    enable_cache = {}
    last_data = None
    for _ in range(1_000_000):
        if net == "<constant>":
            raise ChainError(f"{port_bit}: chain tied to a constant after {len(flops)} flops")
        driver = design.drivers[module.name].get(net)
        if driver is None:
            base = net.split("[")[0]
            if module.ports.get(base) != "input":
                raise ChainError(f"{port_bit}: net {path}{net} has no driver after {len(flops)} flops")
            if not stack:
                return net, list(reversed(flops)), inversions, last_data
            parent, instance_name, connections = stack.pop()
            bits = connections.get(base)
            if bits is None:
                raise ChainError(f"{port_bit}: {path}{base} is not connected")
            net = bits[module.bits(base).index(net)]
            module = parent
            path = "".join(f"{name}/" for _, name, _ in stack)
            continue

        master, instance, pin, connections = driver
        where = f"{path}{instance}"
        if master == "<assign>":
            net = pin
        elif master in design.modules:
            stack.append((module, instance, connections))
            module = design.modules[master]
            path = "".join(f"{name}/" for _, name, _ in stack)
            net = pin
        elif BUFFER.match(master):
            net = single_bit(connections, "A", where)
        elif INVERTER.match(master):
            inversions += 1
            net = single_bit(connections, "A", where)
        elif SCAN_FLOP.match(master) and pin in ("QN", "Q"):
            enable = single_bit(connections, "SE", where)
            if not trace_enable(design, module, enable, stack, enable_cache):
                raise ChainError(f"{port_bit}: SE of {where} is not scan_en through buffers and inverter pairs")
            if not flops:
                last_data = (module, single_bit(connections, "D", where), list(stack))
            flops.append((module.name, where, instance))
            if pin == "QN":
                inversions += 1
            net = single_bit(connections, "SI", where)
        else:
            raise ChainError(f"{port_bit}: chain broken at {where} ({master} pin {pin}) after {len(flops)} flops")
    raise ChainError(f"{port_bit}: chain does not end, a loop is likely")


def scan_flops(design, module_name):
    module = design.modules[module_name]
    return {instance for master, instance, _ in module.instances if SCAN_FLOP.match(master)}


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def read_stitch_logs(paths):
    expected = {}
    for path in paths:
        try:
            with open(path, errors="replace") as handle:
                for line in handle:
                    match = STITCH.search(line)
                    if match:
                        expected[int(match.group(1))] = int(match.group(3))
        except OSError as error:
            raise ChainError(f"can't read {path}: {error}")
        if not expected:
            raise ChainError(f"{path}: no chain lengths in the log")
    return expected


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains from scan_out back to scan_in.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="netlist, repeated for each level")
    parser.add_argument("--models", action="append", default=[], help="cell and macro models, for pin directions")
    parser.add_argument("--chains", type=int, required=True, help="number of scan_in and scan_out bits")
    parser.add_argument("--stitch-log", action="append", default=[], help="log with the chain lengths that were stitched")
    parser.add_argument("--bench", help="chain table for the shift simulation")
    parser.add_argument("--report", help="chain report")
    parser.add_argument("--async-input", action="append", default=[],
                        help="asynchronous top input, whose synchronizer's first stage must not end a chain")
    arguments = parser.parse_args()

    lines = []
    errors = []
    table = []
    try:
        design = Design(arguments.netlist, arguments.models)
        if arguments.top not in design.modules:
            raise ChainError(f"no module {arguments.top} in the netlists")
        top = design.modules[arguments.top]
        width = len(top.bits("scan_out"))
        if top.ports.get("scan_out") != "output" or width != arguments.chains:
            raise ChainError(f"{arguments.top} has {width} scan outputs, expected {arguments.chains}")
        expected = read_stitch_logs(arguments.stitch_log)
    except ChainError as error:
        print(f"scan chains: {error}", file=sys.stderr)
        return 1

    on_chain = {}
    for chain in range(arguments.chains):
        try:
            source, flops, inversions, last_data = trace_chain(design, arguments.top, f"scan_out[{chain}]")
            data_port = source_port(design, *last_data) if last_data else None
        except ChainError as error:
            errors.append(str(error))
            continue
        if source != f"scan_in[{chain}]":
            errors.append(f"scan_out[{chain}] is fed from {source}")
        if not flops:
            errors.append(f"scan_out[{chain}] passes no flop")
            continue
        # A first synchronizer stage at the end would put its unsettled
        # capture straight on scan_out
        if data_port in arguments.async_input:
            errors.append(f"chain {chain} ends on {flops[-1][1]}, whose D is the asynchronous input {data_port}")
        if chain in expected and expected[chain] != len(flops):
            errors.append(f"chain {chain} has {len(flops)} flops, the stitch log says {expected[chain]}")
        for module_name, where, instance in flops:
            if where in on_chain:
                errors.append(f"{where} is on chains {on_chain[where][0]} and {chain}")
            on_chain[where] = (chain, module_name, instance)
        table.append((chain, len(flops), inversions % 2))
        lines.append(f"chain {chain:3d}  flops {len(flops):6d}  inverting {inversions % 2}  "
                     f"first {flops[0][1]}  last {flops[-1][1]}")

    # Every scan flop of each level on some chain. Spare flops join no chain:
    # their inputs are tied and their outputs open until a metal fix uses them.
    for module_name in design.modules:
        placed = scan_flops(design, module_name)
        spares = {instance for instance in placed if instance.startswith(SPARE)}
        reached = {instance for _, name, instance in on_chain.values() if name == module_name}
        if spares & reached:
            errors.append(f"{module_name}: spare flop {sorted(spares & reached)[0]} is on a chain")
        missing = placed - reached - spares
        if missing:
            errors.append(f"{module_name}: {len(missing)} of {len(placed)} scan flops on no chain, "
                          f"such as {sorted(missing)[0]}")
        if spares:
            lines.append(f"{module_name}: {len(spares)} spare flops on no chain, by design: "
                         + " ".join(sorted(spares)))

    lines.append(f"scan flops on chains: {len(on_chain)}")
    for error in errors:
        lines.append(f"ERROR {error}")
    print("\n".join(lines))

    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if arguments.bench and not errors:
        with open(arguments.bench, "w") as handle:
            for chain, length, inverting in table:
                handle.write(f"{chain} {length} {inverting}\n")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
