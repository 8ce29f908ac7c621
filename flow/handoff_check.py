#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_check.py  Content checks of the hand-off views
# ---------------------------------------------------------------------------

import argparse
import fnmatch
import glob
import os
import re
import sys


class Checks:
    def __init__(self):
        self.failures = 0

    def result(self, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {text}")
        if not ok:
            self.failures += 1
        return ok

    def note(self, text):
        print(f"NOTE  {text}")


def read(path):
    with open(path, errors="replace") as handle:
        return handle.read()


def bits(name):
    return re.sub(r"\[\d+\]$", "", name)


def file_name(path):
    return os.path.basename(path)


# ---------------------------------------------------------------------------
# Paths of the build machine
# ---------------------------------------------------------------------------
# An absolute path into this machine's folders means nothing to the
# integrator. A hierarchical name such as u_a/tmp/b is no path, since a name
# character comes before its slash.
MACHINE_PATH = re.compile(r"(?<![\w.\-/\\])/(?:opt|work|var|home|tmp|root|usr|etc|mnt|srv|scratch|proj|nfs)/"
                          r"[^\s\"'{}\[\];,)]*")


def check_paths(checks, path, found=None, name=None):
    if found is None:
        found = MACHINE_PATH.findall(read(path))
    checks.result(not found, f"{name or file_name(path)}: " + (f"{len(found)} paths of the build machine, e.g. {found[0]}"
                                                         if found else "no path of the build machine"))


# ---------------------------------------------------------------------------
# Netlist ports
# ---------------------------------------------------------------------------
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);")


def netlist_ports(path, module):
    ports = {}
    inside = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            if line.strip().startswith("endmodule"):
                break
            found = DECLARATION.match(line)
            if not found:
                continue
            direction, high, low, names = found.groups()
            for name in (part.strip() for part in names.split(",")):
                if high is None:
                    ports[name] = direction
                    continue
                step = 1 if int(low) <= int(high) else -1
                for index in range(int(low), int(high) + step, step):
                    ports[f"{name}[{index}]"] = direction
    return ports


def instances(path, cell):
    pattern = re.compile(rf"^\s*{re.escape(cell)}\s+(\S+)\s*\(")
    with open(path, errors="replace") as handle:
        return [found.group(1) for found in map(pattern.match, handle) if found]


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------
def lef_macro(path, top):
    text = read(path)
    macro = re.search(rf"\nMACRO {re.escape(top)}\n(.*?)\nEND {re.escape(top)}\n", text, re.S)
    if not macro:
        return None
    body = macro.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = {}
    for name, pin in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", body, re.S):
        shapes = []
        layer = None
        for line in pin.splitlines():
            found = re.match(r"\s*LAYER (\S+)", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if found:
                shapes.append((layer, *map(float, found.groups())))
        use = re.search(r"USE (\w+)", pin)
        direction = re.search(r"DIRECTION (\w+)", pin)
        pins[name] = {"use": use.group(1) if use else None,
                      "direction": direction.group(1) if direction else None, "shapes": shapes}
    obstruction = re.search(r"\n  OBS\n(.*?)\n  END\b", body, re.S)
    obs_layers = set(re.findall(r"LAYER (\S+)", obstruction.group(1))) if obstruction else set()
    return {"size": tuple(map(float, size.groups())) if size else None, "pins": pins, "obs": obs_layers}


def pin_edge(shape, width, height, tolerance=0.001):
    _, x1, y1, x2, y2 = shape
    if x1 <= tolerance:
        return "W"
    if x2 >= width - tolerance:
        return "E"
    if y1 <= tolerance:
        return "S"
    if y2 >= height - tolerance:
        return "N"
    return "inside"


def check_lef(checks, args, ports):
    path = os.path.join(args.folder, f"{args.top}.lef")
    macro = lef_macro(path, args.top)
    if not checks.result(macro is not None, f"LEF {file_name(path)} holds MACRO {args.top}"):
        return
    check_paths(checks, path)
    width, height = macro["size"]
    die = tuple(map(float, args.die.split("x")))
    checks.result((width, height) == die, f"LEF size {width} x {height} um, the die {die[0]} x {die[1]} um")

    supplies = dict(item.split("=") for item in args.supply)
    signal_pins = {name: pin for name, pin in macro["pins"].items() if name not in supplies}
    missing = sorted(set(ports) - set(signal_pins))
    extra = sorted(set(signal_pins) - set(ports))
    checks.result(not missing and not extra,
                  f"LEF signal pins equal the netlist's {len(ports)} ports"
                  + (f" (missing {missing[:5]}, extra {extra[:5]})" if missing or extra else ""))

    # Edges and layers by port group
    rules = []
    for rule in args.edge:
        pattern, place = rule.split("=")
        edge, layer = place.split(":")
        rules.append((pattern, edge, layer))
    counts = {}
    wrong = []
    for name, pin in sorted(signal_pins.items()):
        rule = next((rule for rule in rules if fnmatch.fnmatchcase(name, rule[0])), None)
        if rule is None:
            wrong.append(f"{name} has no edge rule")
            continue
        places = {(pin_edge(shape, width, height), shape[0]) for shape in pin["shapes"]}
        if places != {(rule[1], rule[2])}:
            wrong.append(f"{name} on {sorted(places)}, not {rule[1]}:{rule[2]}")
        key = (rule[1], rule[2])
        counts[key] = counts.get(key, 0) + 1
    checks.result(not wrong, "every signal pin on its edge and layer"
                  + (f": {len(wrong)} not, e.g. {wrong[:3]}" if wrong else ""))
    for (edge, layer), count in sorted(counts.items()):
        checks.note(f"edge {edge} layer {layer}: {count} pins")

    # Supply pins
    for name, use in supplies.items():
        pin = macro["pins"].get(name)
        if not checks.result(pin is not None, f"supply pin {name} in the LEF"):
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        checks.result(pin["use"] == use, f"supply pin {name} USE {pin['use']}, expected {use}")
        checks.result(layers == [args.supply_layer],
                      f"supply pin {name} shapes on {layers}, expected {args.supply_layer} alone "
                      f"({len(pin['shapes'])} shapes)")

    # Obstructions
    absent = [layer for layer in args.obs_layers if layer not in macro["obs"]]
    checks.result(not absent, f"OBS on every layer the block uses, {args.obs_layers[0]} to {args.obs_layers[-1]}"
                  + (f": none on {absent}" if absent else ""))
    others = sorted(macro["obs"] - set(args.obs_layers))
    if others:
        checks.note(f"OBS also on {', '.join(others)}")


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
def first_value(group):
    found = re.search(r'values\s*\(\s*"([^"]+)"', group)
    return float(found.group(1).split(",")[0]) if found else None


def liberty(path, top):
    text = read(path)
    library = re.search(r"^\s*library\s*\(\s*\"?([^\")\s]+)", text, re.M)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    cell = text.find(f'cell ("{top}")')
    if cell < 0:
        return None
    pins = {}
    for block in re.split(r'\n\s*pin\s*\(\s*"', text[cell:])[1:]:
        name = block[:block.find('"')]
        direction = re.search(r"direction\s*:\s*(\w+)", block)
        arcs = []
        for timing in re.split(r"\n\s*timing\s*\(\s*\)\s*\{", block)[1:]:
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            rise = re.search(r"(?:cell_rise|rise_constraint)\s*\([^)]*\)\s*\{([^}]*)\}", timing)
            arcs.append({"type": kind.group(1) if kind else "combinational",
                         "related": related.group(1) if related else None,
                         "rise": first_value(rise.group(1)) if rise else None})
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "clock": re.search(r"clock\s*:\s*true", block) is not None, "arcs": arcs}
    return {"name": library.group(1) if library else None,
            "voltage": float(voltage.group(1)) if voltage else None, "pins": pins}


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def mode_patterns(items, mode):
    return [item.split(":", 1)[1] for item in items if item.split(":", 1)[0] == mode]


def check_liberty_mode(checks, args, ports, mode):
    views = {}
    for corner in args.corners:
        suffix = corner if mode == args.modes[0] else f"{mode}_{corner}"
        path = os.path.join(args.folder, f"{args.top}_{suffix}.lib")
        view = liberty(path, args.top) if os.path.exists(path) else None
        if not checks.result(view is not None, f"Liberty {file_name(path)} holds cell {args.top}"):
            continue
        check_paths(checks, path)
        views[corner] = view
        checks.result(view["name"] == f"{args.top}_{suffix}", f"library name {view['name']}")

        missing = sorted(set(ports) - set(view["pins"]))
        checks.result(not missing, f"{suffix}: every netlist port is a Liberty pin"
                      + (f" (missing {missing[:5]})" if missing else ""))

        # Clock pins carry the tree's latency
        for clock in args.clocks:
            pin = view["pins"].get(clock, {"clock": False, "arcs": []})
            types = {arc["type"] for arc in pin["arcs"]}
            checks.result(pin["clock"] and {"min_clock_tree_path", "max_clock_tree_path"} <= types,
                          f"{suffix}: {clock} is a clock pin with its tree's latency")
            latency = {arc["type"]: arc["rise"] for arc in pin["arcs"] if arc["type"].endswith("clock_tree_path")}
            if len(latency) == 2:
                checks.note(f"{suffix}: {clock} latency {latency['min_clock_tree_path']:.1f} to "
                            f"{latency['max_clock_tree_path']:.1f} ps (rise, at the smallest input slew)")

        # Port arcs and checks
        bare = mode_patterns(args.no_arcs, mode)
        setup_only = mode_patterns(args.setup_only, mode)
        hold_only = mode_patterns(args.hold_only, mode)
        faults = []
        partial = {"hold only": 0, "setup only": 0, "no arc": 0}
        for name, direction in sorted(ports.items()):
            if name in args.clocks or name not in view["pins"]:
                continue
            arcs = view["pins"][name]["arcs"]
            types = {arc["type"] for arc in arcs}
            related = {arc["related"] for arc in arcs} - {None}
            if matches(name, bare):
                partial["no arc"] += 1
                if arcs:
                    faults.append(f"{name} has arcs {sorted(types)}, expected none")
                continue
            if not related or not related <= set(args.clocks):
                faults.append(f"{name} related to {sorted(related)}")
            if direction == "output":
                if "rising_edge" not in types:
                    faults.append(f"{name} has no clock-to-output arc")
                continue
            setup = any(kind.startswith("setup") for kind in types)
            hold = any(kind.startswith("hold") for kind in types)
            expected = (True, False) if matches(name, setup_only) else \
                (False, True) if matches(name, hold_only) else (True, True)
            if expected == (True, False):
                partial["setup only"] += 1
            elif expected == (False, True):
                partial["hold only"] += 1
            if (setup, hold) != expected:
                faults.append(f"{name} setup {setup} hold {hold}, expected setup {expected[0]} hold {expected[1]}")
        checks.result(not faults, f"{suffix}: port arcs as the mode's constraints give them"
                      + (f": {len(faults)} faults, e.g. {faults[:3]}" if faults else ""))
        checks.note(f"{suffix}: ports by rule with " + ", ".join(f"{kind} {count}" for kind, count in partial.items()))

    # Each corner its own: a view written with several corners loaded takes
    # the slow clock-to-output at every corner
    if len(views) == len(args.corners):
        voltages = [views[corner]["voltage"] for corner in args.corners]
        checks.result(voltages == sorted(set(voltages)),
                      f"{mode}: nominal voltages {voltages} rise from {args.corners[0]} to {args.corners[-1]}")
        slower = []
        compared = 0
        for name, pin in views[args.corners[0]]["pins"].items():
            if pin["direction"] != "output":
                continue
            delays = []
            for corner in args.corners:
                values = [arc["rise"] for arc in views[corner]["pins"].get(name, {"arcs": []})["arcs"]
                          if arc["type"] == "rising_edge" and arc["rise"] is not None]
                delays.append(max(values) if values else None)
            if None in delays:
                continue
            compared += 1
            if delays != sorted(delays, reverse=True) or len(set(delays)) != len(delays):
                slower.append(f"{name} {delays}")
        checks.result(compared > 0 and not slower,
                      f"{mode}: clock-to-output falls from {args.corners[0]} to {args.corners[-1]} on "
                      f"{compared} outputs" + (f", not on {slower[:3]}" if slower else ""))


# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
def same_cell(layout, cell, other_layout, other):
    # Shapes are compared as merged regions per layer, since the merge can
    # repeat a kit cell's shapes where both levels bring that cell
    import klayout.db as db
    if cell.bbox() != other.bbox() or cell.child_instances() != other.child_instances():
        return False
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        mine = db.Region(cell.shapes(index))
        twin = other_layout.find_layer(info.layer, info.datatype)
        theirs = db.Region(other.shapes(twin)) if twin is not None else db.Region()
        if not (mine ^ theirs).is_empty():
            return False
    for index in other_layout.layer_indexes():
        info = other_layout.get_info(index)
        if layout.find_layer(info.layer, info.datatype) is None and not other.shapes(index).is_empty():
            return False
    return True


def check_gds(checks, args):
    try:
        import klayout.db as db
    except ImportError as error:
        checks.result(False, f"GDS not read: {error}")
        return
    path = os.path.join(args.folder, f"{args.top}.gds")
    merged = db.Layout()
    merged.read(path)
    tops = [cell.name for cell in merged.top_cells()]
    checks.result(tops == [args.top], f"GDS {file_name(path)} has the single top cell {tops}")

    block = db.Layout()
    block.read(args.block_gds)
    block_top = block.cell(args.block)
    if not checks.result(block_top is not None, f"{file_name(args.block_gds)} holds cell {args.block}"):
        return
    own = [block_top.cell_index()] + list(block_top.called_cells())
    differ = []
    for index in own:
        cell = block.cell(index)
        twin = merged.cell(cell.name)
        if twin is None or not same_cell(block, cell, merged, twin):
            differ.append(cell.name)
    checks.result(not differ, f"the {len(own)} cells of {args.block} in the merged GDS equal its own GDS"
                  + (f", not {differ[:5]}" if differ else ""))

    placed = sum(1 for instance in merged.cell(args.top).each_inst() if instance.cell.name == args.block)
    checks.result(placed == args.block_count, f"{placed} instances of {args.block} in {args.top}, "
                  f"expected {args.block_count}")

    hollow = sorted(cell.name for cell in merged.each_cell()
                    if not cell.child_instances() and cell.is_empty())
    if hollow:
        checks.note(f"cells without layout in the GDS: {', '.join(hollow)}")


# ---------------------------------------------------------------------------
# Netlists, parasitics and constraints
# ---------------------------------------------------------------------------
def check_netlists(checks, args):
    top = os.path.join(args.netlist_folder, f"{args.top}.v")
    block = os.path.join(args.netlist_folder, f"{args.block}.v")
    ports = netlist_ports(top, args.top)
    checks.result(bool(ports), f"{file_name(top)} defines module {args.top} with {len(ports)} port bits")
    check_paths(checks, top)
    copies = instances(top, args.block)
    checks.result(len(copies) == args.block_count, f"{args.top} holds {len(copies)} {args.block} "
                  f"({', '.join(copies)}), expected {args.block_count}")
    block_ports = netlist_ports(block, args.block)
    checks.result(bool(block_ports), f"{file_name(block)} defines module {args.block} with {len(block_ports)} port bits")
    check_paths(checks, block)
    for macro in args.macro:
        name, netlist, count = macro.split(":")
        path = top if netlist == "top" else block
        found = len(instances(path, name))
        checks.result(found == int(count), f"{found} {name} in {os.path.basename(path)}, expected {count}")
    return ports


# One file for each corner, named by it
def check_parasitics(checks, args):
    for design in (args.top, args.block):
        for corner in args.corners:
            path = os.path.join(args.folder, f"{design}_{corner}.spef")
            if not checks.result(os.path.exists(path), f"{file_name(path)} is handed off"):
                continue
            named = None
            nets = 0
            found = []
            with open(path, errors="replace") as handle:
                for line in handle:
                    if line.startswith("*DESIGN "):
                        named = line.split('"')[1]
                    elif line.startswith("*D_NET "):
                        nets += 1
                    found.extend(MACHINE_PATH.findall(line))
            checks.result(named == design and nets > 0, f"{file_name(path)}: design {named}, {nets} nets with parasitics")
            check_paths(checks, path, found)


# The integrator's timer reads the constraints as SDC, not as a Tcl script
# of this machine: no sourced file, no control flow, no variable and no
# substitution of one. Braces keep their text as it stands, so a name such
# as u_reg$_DFF_P_ in braces is no substitution.
TCL_WORDS = {
    "source": ["source"],
    "Tcl control flow": ["if", "elseif", "for", "foreach", "while", "proc", "switch", "eval", "uplevel", "catch"],
    "Tcl variables": ["set", "unset", "lappend", "append", "incr", "global", "upvar", "variable"],
}
COMMAND_WORD = re.compile(r"(?:^|[;\[])\s*(\w+)(?=[\s;\]]|$)", re.M)
SUBSTITUTION = re.compile(r"(?<!\\)\$(?=[\w:{(])")


def outside_braces(text):
    kept = []
    depth = 0
    escaped = False
    for character in text:
        if escaped:
            escaped = False
            kept.append("_" if depth else character)
            continue
        if character == "\\":
            escaped = True
        elif character == "{":
            depth += 1
        elif character == "}" and depth:
            depth -= 1
            kept.append("}")
            continue
        kept.append("_" if depth and character != "\n" else character)
    return "".join(kept)


def check_plain_sdc(checks, path, text):
    lines = [("" if line.lstrip().startswith("#") else line) for line in text.splitlines()]
    bare = outside_braces("\n".join(lines)).splitlines()
    for kind, words in TCL_WORDS.items():
        found = [f"{number} ({match.group(1)})" for number, line in enumerate(bare, 1)
                 for match in COMMAND_WORD.finditer(line) if match.group(1) in words]
        checks.result(not found, f"{file_name(path)}: " + (f"{kind}: {len(found)} found, first at line {found[0]}"
                                                     if found else f"no {kind}"))
    found = [str(number) for number, line in enumerate(bare, 1) if SUBSTITUTION.search(line)]
    checks.result(not found, f"{file_name(path)}: " + (f"variable substitution: {len(found)} lines, first line {found[0]}"
                                                 if found else "no variable substitution"))


# Port delays count from one register for each clock. A spare flop's clock
# pin can move in a metal fix, so that register must be a functional one.
REFERENCE = re.compile(r"-clock \[get_clocks \{?([^\s}\]]+)\}?\][^\n]*-reference_pin \[get_pins (?:\{([^}]+)\}|([^\s\]]+))\]")


def check_references(checks, args, path, text):
    found = {}
    for clock, braced, bare in REFERENCE.findall(text):
        found.setdefault(clock, set()).add(braced or bare)
    for clock in args.clocks:
        pins = sorted(found.get(clock, ()))
        if not checks.result(len(pins) <= 1, f"{file_name(path)}: {clock} counts from one register"
                             + (f", not from {len(pins)}: {pins[:3]}" if len(pins) > 1 else "")):
            continue
        if not pins:
            checks.note(f"{file_name(path)}: {clock} has no reference register")
            continue
        instance = pins[0].rpartition("/")[0]
        checks.result(args.spare_mark is None or not re.search(args.spare_mark, instance),
                      f"{file_name(path)}: reference register of {clock} {pins[0]}"
                      + (", a spare flop" if args.spare_mark and re.search(args.spare_mark, instance) else ""))


def check_constraints(checks, args):
    for mode in args.modes:
        path = os.path.join(args.folder, f"{args.top}_{mode}.sdc")
        if not checks.result(os.path.exists(path), f"{file_name(path)} is handed off"):
            continue
        text = read(path)
        clocks = {}
        for line in re.findall(r"^\s*create_clock\s.*$", text, re.M):
            name = re.search(r"-name\s+(\S+)", line)
            period = re.search(r"-period\s+(\S+)", line)
            if name:
                clocks[name.group(1)] = period.group(1) if period else "not given"
        checks.result(set(args.clocks) <= set(clocks), f"{file_name(path)} creates {sorted(clocks)}")
        checks.note(f"{file_name(path)}: " + ", ".join(f"{clock} period {period}" for clock, period in sorted(clocks.items())))
        check_plain_sdc(checks, path, text)
        check_references(checks, args, path, text)
        check_paths(checks, path, MACHINE_PATH.findall(text))


# A grade's constraints source the file of the other grade beside them,
# which counts as part of them here
SOURCED_BESIDE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]", re.M)


def check_view_constraints(checks, args):
    for path in args.view_sdc:
        text = read(path)
        for name in SOURCED_BESIDE.findall(text):
            text += read(os.path.join(os.path.dirname(path), name))
        checks.result("set_driving_cell" not in text and "create_clock" in text,
                      f"{os.path.basename(path)}, from which the views were written, has clocks and no driving cell")


# The manifest, and the check reports beside it that it lists
def check_manifest(checks, args):
    path = os.path.join(args.folder, "MANIFEST.txt")
    if not checks.result(os.path.exists(path), f"{file_name(path)} is handed off"):
        return
    check_paths(checks, path)
    for report in sorted(glob.glob(os.path.join(args.folder, "check*.txt"))
                         + glob.glob(os.path.join(args.folder, "*", "check*.txt"))):
        check_paths(checks, report, name=os.path.relpath(report, args.folder))


VIEWS = ["lef", "liberty", "gds", "spef", "sdc", "manifest"]


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of a hardened top")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--netlist-folder", help="the folder of the netlists, if not --folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--block-count", type=int, required=True)
    parser.add_argument("--block-gds")
    parser.add_argument("--die", required=True, help="WIDTHxHEIGHT in um")
    parser.add_argument("--corners", nargs="+", required=True, help="slowest first")
    parser.add_argument("--modes", nargs="+", required=True, help="the first has views without a mode name")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--supply", nargs="+", required=True, help="NET=USE")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--obs-layers", nargs="+", required=True)
    parser.add_argument("--edge", nargs="+", required=True, help="PATTERN=EDGE:LAYER")
    parser.add_argument("--macro", nargs="*", default=[], help="CELL:top|block:COUNT")
    parser.add_argument("--no-arcs", nargs="*", default=[], help="MODE:PATTERN")
    parser.add_argument("--setup-only", nargs="*", default=[], help="MODE:PATTERN")
    parser.add_argument("--hold-only", nargs="*", default=[], help="MODE:PATTERN")
    parser.add_argument("--view-sdc", nargs="*", default=[])
    parser.add_argument("--spare-mark", help="regular expression that a spare cell's instance name matches")
    parser.add_argument("--views", nargs="+", default=VIEWS, choices=VIEWS,
                        help="views to check besides the netlists, which give the ports")
    args = parser.parse_args()
    args.netlist_folder = args.netlist_folder or args.folder

    checks = Checks()
    try:
        ports = check_netlists(checks, args)
        if "lef" in args.views:
            check_lef(checks, args, ports)
        if "liberty" in args.views:
            for mode in args.modes:
                check_liberty_mode(checks, args, ports, mode)
        if "gds" in args.views:
            check_gds(checks, args)
        if "spef" in args.views:
            check_parasitics(checks, args)
        if "sdc" in args.views:
            check_constraints(checks, args)
        check_view_constraints(checks, args)
        if "manifest" in args.views:
            check_manifest(checks, args)
    except (OSError, ValueError, AttributeError, IndexError) as error:
        checks.result(False, f"check stopped: {error}")

    if checks.failures:
        print(f"HANDOFF FAIL: {checks.failures} checks failed")
        return 1
    print("HANDOFF PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
