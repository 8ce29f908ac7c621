#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py  Placed layout against floorplan and scan targets
# ---------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
# Utilization is cells, taps and macros over the core, in percent, with the
# band that the floorplan allows around its starting figure. Both outlines
# share the design's names, so the targets follow the OUTLINE setting of the
# level's layout settings. The row partition stands its four macro pairs in
# one row 3.5 to 5 um below the north edge, the deep partition in two rows
# of two, the second 4.5 to 6.5 um under the first, with its north pins in
# the east half of its narrower edge. The row top stands its pacing macros
# in two stacks between the record pairs, the deep top in two facing pairs
# under them.
TARGETS = {
    ("fpin_part", "row"): {
        "utilization":     (60.0, 10.0),
        "max_layer":       "M6",
        "chains":          {"clk_core": 4},
        "channel_um":      (6.5, 8.0),
        "north_east_part": 0.35,
        "macro_rows":      [[0, 1, 2, 3]],
        "north_gap_um":    (3.5, 5.0),
        "row_gap_um":      None,
    },
    ("fpin_part", "deep"): {
        "utilization":     (60.0, 10.0),
        "max_layer":       "M6",
        "chains":          {"clk_core": 4},
        "channel_um":      (6.5, 8.0),
        "north_east_part": 0.50,
        "macro_rows":      [[0, 1], [2, 3]],
        "north_gap_um":    (3.5, 5.0),
        "row_gap_um":      (4.5, 6.5),
    },
    ("fpin_top", "row"): {
        "utilization":     (40.0, 10.0),
        "die_utilization": (52.0, 10.0),
        "max_layer":       "M7",
        "chains":          {"clk_core": 3, "clk_axi": 1, "fpin_part": 16},
        "pacing":          "stacks",
        "aspect":          (5.5, 0.25),
    },
    ("fpin_top", "deep"): {
        "utilization":     (40.0, 10.0),
        "die_utilization": (52.0, 10.0),
        "max_layer":       "M7",
        "chains":          {"clk_core": 3, "clk_axi": 1, "fpin_part": 16},
        "pacing":          "pairs",
        "aspect":          (3.0, 0.25),
    },
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
FLOP_PATTERN = re.compile(r"^(SDF|DFF|DHL|DLL)")
SCAN_FLOP_PATTERN = re.compile(r"^SDF[HL]x")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
SPARE = "spare_"


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------
def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    pins = defaultdict(dict)
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    name = words[1]
                elif name and words[0] == "CLASS":
                    classes[name] = " ".join(w for w in words[1:] if w != ";")
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                elif name and pin and words[0] == "RECT" and pin not in pins[name]:
                    x0, y0, x1, y1 = (float(v) for v in words[1:5])
                    pins[name][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
                elif name and words[0] == "END" and len(words) >= 2 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) >= 2 and words[1] == name:
                    name = None
    if not sizes:
        raise CheckError("no cell sizes read from the LEF files")
    return sizes, classes, pins


# Settings files include others by the project's root, as the flow runs them
PROJECT_ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def read_config(path, settings=None, depth=0):
    settings = {} if settings is None else settings
    if depth > 4:
        raise CheckError("settings include themselves: %s" % path)
    with open(path) as config:
        for line in config:
            include = re.match(r"^\s*include\s+(\S+)\s*$", line)
            if include:
                read_config(include.group(1).replace("$(PROJECT_ROOT)", PROJECT_ROOT), settings, depth + 1)
                continue
            match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def statements(text):
    """DEF statements of one section, each a list of words."""
    words = []
    for token in re.findall(r"\(|\)|[^\s()]+", text):
        if token == ";":
            yield words
            words = []
        else:
            words.append(token)
    if words:
        raise CheckError("a DEF statement has no closing ';'")


def read_def(path):
    with open(path) as source:
        text = source.read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CheckError("DEF lacks UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = tuple(int(v) / scale for v in die.groups())

    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale))

    def section(name):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not match:
            raise CheckError("DEF has no %s section" % name)
        return match.group(1)

    for words in statements(section("COMPONENTS")):
        if words[0] != "-":
            raise CheckError("unread COMPONENTS line: %s" % " ".join(words[:4]))
        name, master = words[1], words[2]
        status, x, y, orient = None, None, None, None
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                status = word
                x, y, orient = int(words[i + 2]) / scale, int(words[i + 3]) / scale, words[i + 5]
        design["components"][name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}

    for words in statements(section("PINS")):
        if words[0] != "-":
            raise CheckError("unread PINS line: %s" % " ".join(words[:4]))
        pin = {"layer": None, "x": None, "y": None, "special": "SPECIAL" in words}
        for i, word in enumerate(words):
            if word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[i + 1]
            if word in ("PLACED", "FIXED", "FIRM", "COVER") and pin["x"] is None:
                pin["x"], pin["y"] = int(words[i + 2]) / scale, int(words[i + 3]) / scale
        design["pins"][words[1]] = pin

    for words in statements(section("NETS")):
        if words[0] != "-":
            raise CheckError("unread NETS line: %s" % " ".join(words[:4]))
        connections = []
        i = 2
        while i < len(words) and words[i] == "(":
            connections.append((words[i + 1], words[i + 2]))
            i += 4
        design["nets"][words[1]] = connections
    return design


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
def cell_area(design, sizes, classes, spares=None):
    # spares: None counts every cell, True only the spare cells, False the rest
    total = 0.0
    for name, component in design["components"].items():
        if spares is not None and name.startswith(SPARE) != spares:
            continue
        master = component["master"]
        if master not in sizes:
            raise CheckError("no LEF size for %s" % master)
        if "SPACER" in classes.get(master, "") or master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        total += width * height
    return total


def core_box(design):
    if not design["rows"]:
        raise CheckError("DEF has no rows")
    return (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + 0.27)


def macro_boxes(design, sizes, classes):
    boxes = {}
    for name, component in design["components"].items():
        if classes.get(component["master"], "").startswith("BLOCK"):
            width, height = sizes[component["master"]]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
    return boxes


# The floorplan's aims hold the design's own cells. Spare cells came after the
# outline was frozen and are given apart.
def check_utilization(design, sizes, classes, target, report):
    x0, y0, x1, y1 = core_box(design)
    core = (x1 - x0) * (y1 - y0)
    utilization = 100.0 * cell_area(design, sizes, classes, spares=False) / core
    spare = 100.0 * cell_area(design, sizes, classes, spares=True) / core
    aim, band = target
    report("utilization", abs(utilization - aim) <= band,
           "%.1f%% of the core, aim %.0f%% +/- %.0f; spare cells add %.1f%%" % (utilization, aim, band, spare))


def check_placed(design, report):
    unplaced = [n for n, c in design["components"].items() if c["status"] is None]
    report("placed", not unplaced, "%d unplaced, such as %s" % (len(unplaced), unplaced[:1]) if unplaced else "every instance placed")


def check_halos(design, sizes, classes, settings, report):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    boxes = macro_boxes(design, sizes, classes)
    inside = []
    for name, component in design["components"].items():
        if name in boxes or component["x"] is None:
            continue
        width, height = sizes[component["master"]]
        cx0, cy0 = component["x"], component["y"]
        cx1, cy1 = cx0 + width, cy0 + height
        for macro, (mx0, my0, mx1, my1) in boxes.items():
            if cx0 < mx1 + halo_x - 1e-3 and cx1 > mx0 - halo_x + 1e-3 and cy0 < my1 + halo_y - 1e-3 and cy1 > my0 - halo_y + 1e-3:
                inside.append("%s in the keep-out of %s" % (name, macro))
    overlaps = []
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                overlaps.append("%s over %s" % (first, second))
    report("keep-outs", not inside, "%d cells inside macro keep-outs%s" % (len(inside), ", such as " + inside[0] if inside else ""))
    report("macro overlap", not overlaps, "; ".join(overlaps) if overlaps else "%d macros apart" % len(boxes))


def check_partition_macros(design, sizes, classes, target, report):
    boxes = macro_boxes(design, sizes, classes)
    pairs = defaultdict(dict)
    for name in boxes:
        match = re.search(r"lane\\?\[?(\d)\\?\]?\..*ram_([ab])\.", name.replace("\\", ""))
        if not match:
            raise CheckError("macro %s belongs to no lane" % name)
        pairs[int(match.group(1))][match.group(2)] = name
    problems = []
    low, high = target["channel_um"]
    for lane in range(4):
        if set(pairs[lane]) != {"a", "b"}:
            problems.append("lane %d has macros %s" % (lane, sorted(pairs[lane])))
            continue
        a, b = pairs[lane]["a"], pairs[lane]["b"]
        if design["components"][a]["orient"] != "FN":
            problems.append("%s is %s, not mirrored (FN)" % (a, design["components"][a]["orient"]))
        if design["components"][b]["orient"] != "N":
            problems.append("%s is %s, not upright (N)" % (b, design["components"][b]["orient"]))
        channel = boxes[b][0] - boxes[a][2]
        if not low <= channel <= high:
            problems.append("lane %d channel %.2f um, not %.1f to %.1f with A west of B" % (lane, channel, low, high))
    report("macro orientation", not problems, "; ".join(problems) if problems else "four facing pairs, A mirrored west of B")

    # Rows of pairs from the north, each pair's two macros level, lanes in
    # order from the west
    problems = []
    edge = design["die"][3]
    for index, lanes in enumerate(target["macro_rows"]):
        names = [pairs[lane][half] for lane in lanes for half in ("a", "b") if half in pairs[lane]]
        if len(names) != 2 * len(lanes):
            problems.append("row %d lacks macros" % index)
            continue
        tops = sorted({round(boxes[n][3], 3) for n in names})
        bottoms = {round(boxes[n][1], 3) for n in names}
        if len(tops) != 1 or len(bottoms) != 1:
            problems.append("row %d (lanes %s) is not level: tops %s" % (index, lanes, tops))
            continue
        gap = edge - tops[0]
        low, high = target["north_gap_um"] if index == 0 else target["row_gap_um"]
        where = "the north edge" if index == 0 else "row %d" % (index - 1)
        if not low <= gap <= high:
            problems.append("row %d (lanes %s) %.2f um below %s, not %.1f to %.1f" % (index, lanes, gap, where, low, high))
        west = [boxes[pairs[lane]["a"]][0] for lane in lanes]
        if west != sorted(west):
            problems.append("row %d lanes %s not in order from the west" % (index, lanes))
        edge = min(bottoms)
    rows = len(target["macro_rows"])
    report("macro rows", not problems, "; ".join(problems) if problems else
           "%d row%s of pairs under the north edge" % (rows, "" if rows == 1 else "s"))


def pin_edge(design, pin):
    x0, y0, x1, y1 = design["die"]
    distances = {"south": pin["y"] - y0, "north": y1 - pin["y"], "west": pin["x"] - x0, "east": x1 - pin["x"]}
    return min(distances, key=distances.get)


def check_pin_layers(design, max_layer, report):
    limit = LAYER_ORDER.index(max_layer)
    high = [n for n, p in design["pins"].items() if not p["special"] and p["layer"] and LAYER_ORDER.index(p["layer"]) > limit]
    missing = [n for n, p in design["pins"].items() if not p["special"] and (p["layer"] is None or p["x"] is None)]
    report("pin layers", not high and not missing,
           "%d pins above %s, %d without a place" % (len(high), max_layer, len(missing)) if high or missing else "all pins placed at or below %s" % max_layer)


def check_partition_pins(design, target, report):
    wrong = []
    south = []
    x0, y0, x1, y1 = design["die"]
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        edge = pin_edge(design, pin)
        if name.startswith("ll_"):
            if edge != "south":
                wrong.append("%s on the %s edge" % (name, edge))
            bit = int(re.search(r"\[(\d+)\]", name).group(1))
            port = {"ll_ev_valid": bit, "ll_ev_data": bit // 24, "ll_cong_level": bit // 2}[name.split("[")[0]]
            south.append((pin["x"], port, name))
        else:
            if edge != "north":
                wrong.append("%s on the %s edge" % (name, edge))
            elif pin["x"] < x1 - target["north_east_part"] * (x1 - x0):
                wrong.append("%s at x %.1f, west of the east end" % (name, pin["x"]))
    report("pin sides", not wrong, "; ".join(wrong[:3]) if wrong else "link pins south, the rest at the east end of the north edge")

    order = [port for _, port, _ in sorted(south)]
    unordered = [i for i in range(1, len(order)) if order[i] < order[i - 1]]
    report("south pin order", bool(order) and not unordered,
           "%d pins out of port order, first after %s" % (len(unordered), sorted(south)[unordered[0] - 1][2]) if unordered
           else "%d pins grouped by port, port 0 at the west end" % len(order))


def check_scan(design, chains_wanted, report):
    components = design["components"]
    loads = defaultdict(list)
    driver_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            loads[net].append((inst, pin))
            driver_net[(inst, pin)] = net

    flops = {n for n, c in components.items() if FLOP_PATTERN.match(c["master"])}
    plain = sorted(n for n in flops if not SCAN_FLOP_PATTERN.match(components[n]["master"]))
    report("scan flops", not plain, "%d flops without scan, such as %s" % (len(plain), plain[0]) if plain else "%d scan flops" % len(flops))

    def clock_port(inst):
        net = driver_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            for other, pin in loads[net]:
                if other == "PIN":
                    return pin
            drivers = [(i, p) for i, p in loads[net] if p in ("GCLK", "Y") and i in components]
            if not drivers:
                return None
            cell = drivers[0][0]
            net = driver_net.get((cell, "CLK"), driver_net.get((cell, "A")))
        return None

    def successors(net):
        """SI pins and scan outputs that a net reaches through buffers and inverters."""
        found, frontier = [], [net]
        for _ in range(64):
            following = []
            for current in frontier:
                for inst, pin in loads.get(current, []):
                    if inst == "PIN":
                        if pin.startswith("scan_out["):
                            found.append(("PIN", pin))
                    elif pin == "SI":
                        found.append((inst, pin))
                    elif components[inst]["master"] == "fpin_part" and pin.startswith("scan_in["):
                        found.append((inst, pin))
                    elif pin == "A" and PASS_THROUGH.match(components[inst]["master"]):
                        following.append(driver_net.get((inst, "Y")))
            frontier = [n for n in following if n]
        return found

    on_chain = set()
    chains = defaultdict(list)
    broken = []
    ports = sorted((n for n in design["pins"] if n.startswith("scan_in[")), key=lambda n: int(n[8:-1]))
    for port in ports:
        net, length, clocks = port, 0, set()
        while True:
            found = successors(net)
            if len(found) != 1:
                broken.append("%s reaches %d next stages after %d flops" % (port, len(found), length))
                break
            inst, pin = found[0]
            if inst == "PIN":
                break
            if components[inst]["master"] == "fpin_part":
                # A partition's chain passes through its own scan ports
                clocks.add("fpin_part")
                length += 1
                net = driver_net.get((inst, pin.replace("scan_in", "scan_out")))
                continue
            if inst in on_chain:
                broken.append("%s meets %s a second time" % (port, inst))
                break
            on_chain.add(inst)
            clocks.add(clock_port(inst))
            length += 1
            net = driver_net.get((inst, "QN"))
        if len(clocks) > 1:
            broken.append("%s mixes clocks %s" % (port, sorted(map(str, clocks))))
        if length and len(clocks) == 1:
            chains[clocks.pop()].append(length)

    counts = {clock: len(lengths) for clock, lengths in chains.items()}
    report("scan chains", counts == chains_wanted and not broken,
           "; ".join(broken[:3]) if broken else "chains by clock %s, wanted %s" % (counts, chains_wanted))
    # Spare flops join no chain: inputs tied and outputs open until a metal fix
    spares = {name for name in flops if name.startswith(SPARE)}
    off = sorted(flops - on_chain - spares)
    report("flops on chains", not off and not spares & on_chain,
           "%d flops on no chain, such as %s" % (len(off), off[0]) if off
           else "spare flop %s on a chain" % sorted(spares & on_chain)[0] if spares & on_chain
           else "all %d flops on chains, and %d spare flops on none" % (len(flops - spares), len(spares)))
    for clock, lengths in chains.items():
        if clock == "fpin_part":
            continue
        report("chain balance %s" % clock, max(lengths) - min(lengths) <= 1,
               "lengths %s" % lengths)


def check_top_utilization(design, part_design, sizes, classes, target, report):
    x0, y0, x1, y1 = core_box(design)
    core = (x1 - x0) * (y1 - y0)
    parts = [n for n, c in design["components"].items() if c["master"] == "fpin_part"]
    part_width, part_height = sizes["fpin_part"]
    own = cell_area(design, sizes, classes, spares=False) - len(parts) * part_width * part_height
    spare = cell_area(design, sizes, classes, spares=True)
    outside = core - len(parts) * part_width * part_height
    utilization = 100.0 * own / outside
    aim, band = target["utilization"]
    report("own utilization", abs(utilization - aim) <= band,
           "%.1f%% of the area outside the partitions, aim %.0f%% +/- %.0f; spare cells add %.1f%%"
           % (utilization, aim, band, 100.0 * spare / outside))

    # The die's figure, for its cost, counts every cell
    own += spare
    inside = cell_area(part_design, sizes, classes)
    die = (design["die"][2] - design["die"][0]) * (design["die"][3] - design["die"][1])
    utilization = 100.0 * (own + len(parts) * inside) / die
    aim, band = target["die_utilization"]
    report("die utilization", abs(utilization - aim) <= band,
           "%.1f%% of the die with the partitions' cells, aim %.0f%% +/- %.0f" % (utilization, aim, band))


def check_aspect(design, target, report):
    x0, y0, x1, y1 = design["die"]
    aspect = (x1 - x0) / (y1 - y0)
    aim, band = target["aspect"]
    report("aspect ratio", abs(aspect - aim) <= band,
           "die %.2f x %.2f um, %.2f:1, aim %.1f:1 +/- %.2f" % (x1 - x0, y1 - y0, aspect, aim, band))


def check_top_macros(design, sizes, classes, target, report):
    components = design["components"]
    problems = []
    parts = sorted((c["x"], n) for n, c in components.items() if c["master"] == "fpin_part")
    if len(parts) != 4:
        problems.append("%d partitions, not 4" % len(parts))
    problems += ["%s is %s, not upright" % (n, components[n]["orient"]) for _, n in parts if components[n]["orient"] != "N"]

    records = sorted((c["x"], n) for n, c in components.items() if c["master"] == "fakeram_256x128")
    if [components[n]["orient"] for _, n in records] != ["FN", "N", "FN", "N"]:
        problems.append("record macros from the west are %s, not two facing pairs FN N FN N"
                        % [components[n]["orient"] for _, n in records])
    if target["pacing"] == "stacks":
        pacing = defaultdict(list)
        for name, component in components.items():
            if component["master"] == "fakeram7_256x32":
                pacing[component["x"]].append(component["orient"])
        columns = sorted(pacing)
        if len(columns) != 2 or [len(pacing[x]) for x in columns] != [2, 2]:
            problems.append("pacing macros stand in columns %s, not two stacks of two" % {x: len(v) for x, v in pacing.items()})
        elif set(pacing[columns[0]]) != {"FN"} or set(pacing[columns[1]]) != {"N"}:
            problems.append("pacing stacks are %s and %s, not facing each other" % (pacing[columns[0]], pacing[columns[1]]))
        elif records and not records[1][0] < columns[0] < columns[1] < records[2][0]:
            problems.append("pacing stacks are not between the record pairs")
        arrangement = "pacing stacks facing the lookup logic"
    else:
        # Two facing pairs in one row under the record macros
        boxes = macro_boxes(design, sizes, classes)
        pacing = sorted((c["x"], n) for n, c in components.items() if c["master"] == "fakeram7_256x32")
        if [components[n]["orient"] for _, n in pacing] != ["FN", "N", "FN", "N"]:
            problems.append("pacing macros from the west are %s, not two facing pairs FN N FN N"
                            % [components[n]["orient"] for _, n in pacing])
        if len({components[n]["y"] for _, n in pacing}) != 1:
            problems.append("pacing macros are not in one row")
        record_bottom = min([boxes[n][1] for _, n in records] or [0.0])
        high = [n for _, n in pacing if boxes[n][3] > record_bottom]
        if high:
            problems.append("pacing macro %s is not under the record macros" % high[0])
        arrangement = "pacing pairs facing under them"
    report("macro orientation", not problems, "; ".join(problems) if problems else
           "partitions upright, record pairs facing, " + arrangement)


def check_top_pins(design, lef_pins, report):
    components = design["components"]
    wrong = []
    sides = {"ll_": "south", "els_": "north", "clk_": "north", "rst_": "north", "axi_": "west", "scan_": "west"}
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        wanted = [side for prefix, side in sides.items() if name.startswith(prefix)]
        edge = pin_edge(design, pin)
        if not wanted:
            wrong.append("%s belongs to no edge" % name)
        elif edge != wanted[0]:
            wrong.append("%s on the %s edge" % (name, edge))
    report("pin sides", not wrong, "; ".join(wrong[:3]) if wrong else "link south, ELS and clocks north, AXI and scan west")

    # Each link pin must stand under the partition pin that it feeds or is fed by
    loads = defaultdict(list)
    by_pin = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            loads[net].append((inst, pin))
            by_pin[(inst, pin)] = net
    off = []
    checked = 0
    for name, pin in design["pins"].items():
        if not name.startswith("ll_"):
            continue
        frontier, target = [name], None
        for _ in range(64):
            following = []
            for net in frontier:
                for inst, inst_pin in loads.get(net, []):
                    if inst == "PIN":
                        continue
                    if components[inst]["master"] == "fpin_part":
                        target = (inst, inst_pin)
                    elif PASS_THROUGH.match(components[inst]["master"]):
                        other = "Y" if inst_pin == "A" else "A"
                        following.append(by_pin.get((inst, other)))
            if target:
                break
            frontier = [n for n in following if n]
        if not target:
            off.append("%s reaches no partition pin" % name)
            continue
        inst, inst_pin = target
        local_x = lef_pins["fpin_part"].get(inst_pin.replace("\\", ""), (None,))[0]
        if local_x is None:
            off.append("partition view has no pin %s" % inst_pin)
            continue
        distance = abs(components[inst]["x"] + local_x - pin["x"])
        checked += 1
        if distance > 0.5:
            off.append("%s %.2f um from %s/%s" % (name, distance, inst, inst_pin))
    report("south pins under partitions", checked > 0 and not off,
           "; ".join(off[:3]) if off else "%d link pins within 0.5 um of their partition pins" % checked)


def check_layers(settings, max_layer, report):
    value = settings.get("MAX_ROUTING_LAYER")
    report("routing layer", value == max_layer, "MAX_ROUTING_LAYER %s, wanted %s" % (value, max_layer))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted({level for level, _ in TARGETS}))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF file or folder, repeatable")
    parser.add_argument("--part-def", help="the placed partition, for the top's die utilization")
    parser.add_argument("--stage", choices=["floorplan", "placed"], default="placed",
                        help="a floorplan has no placed cells or scan chains yet")
    args = parser.parse_args()

    results = []

    def report(name, passed, detail):
        results.append(passed)
        print("%s %-22s %s" % ("PASS" if passed else "FAIL", name, detail))

    try:
        lef_files = []
        for path in args.lef:
            lef_files += sorted(glob.glob(os.path.join(path, "*.lef"))) if os.path.isdir(path) else [path]
        sizes, classes, lef_pins = read_lef_sizes(lef_files)
        settings = read_config(args.config)
        design = read_def(args.def_file)
        outline = settings.get("OUTLINE")
        if (args.level, outline) not in TARGETS:
            raise CheckError("%s names no outline of %s (OUTLINE %s)" % (args.config, args.level, outline))
        target = TARGETS[(args.level, outline)]
        print("%s, %s outline, %s" % (args.level, outline, args.stage))

        if args.stage == "placed":
            check_placed(design, report)
        check_halos(design, sizes, classes, settings, report)
        check_layers(settings, target["max_layer"], report)
        check_pin_layers(design, target["max_layer"], report)
        if args.level == "fpin_part":
            check_utilization(design, sizes, classes, target["utilization"], report)
            check_partition_macros(design, sizes, classes, target, report)
            check_partition_pins(design, target, report)
        else:
            if not args.part_def:
                raise CheckError("the top needs --part-def for its die utilization")
            check_top_utilization(design, read_def(args.part_def), sizes, classes, target, report)
            check_aspect(design, target, report)
            check_top_macros(design, sizes, classes, target, report)
            check_top_pins(design, lef_pins, report)
        if args.stage == "placed":
            check_scan(design, target["chains"], report)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print("FAIL %-22s %s" % ("read", error))
        results.append(False)

    passed = sum(results)
    print("%d checks, %d failed" % (len(results), len(results) - passed))
    return 0 if results and all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
