#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_groups.py  Workload power by group from sign-off's power reports
# ---------------------------------------------------------------------------
"""Split a level's sign-off power into memories, partitions, clock and logic.

The memories' share is each macro's row of the power step's instance table
plus its fixed figure from the limits file. Hardened partitions count with
the power of their own level's run, as sign-off counts them. The clock
network is sign-off's own clock figure, and logic is what remains.
"""

import argparse
import csv
import json
import pathlib
import sys
import tomllib


def fail(message):
    print(f"power groups: {message}", file=sys.stderr)
    sys.exit(1)


def fixed_figures(limits_path):
    data = tomllib.loads(pathlib.Path(limits_path).read_text())
    return data.get("power", {}).get("macro_mw", {})


def level_figures(run_folder):
    report_path = pathlib.Path(run_folder) / "report.json"
    if not report_path.is_file():
        fail(f"no report.json in {run_folder}")
    report = json.loads(report_path.read_text())
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") not in ("pass", "fail"):
        fail(f"{report_path} has no power check that ran")
    figures = {name: entry["value"] for name, entry in power["figures"].items()}
    for name in ("power_mw", "clock_power_mw", "macro_power_mw"):
        if name not in figures:
            fail(f"{report_path} has no figure {name}")
    annotated = next((item["text"] for item in power["items"] if item["name"] == "annotated"), None)
    if annotated is None:
        fail(f"{report_path} has no annotated-pin item")
    return figures, annotated


def group_power(run_folder, limits_path, partition_mw):
    figures, annotated = level_figures(run_folder)
    fixed = fixed_figures(limits_path)
    table_path = pathlib.Path(run_folder) / "power" / "instances.tsv"
    if not table_path.is_file():
        fail(f"no instance table {table_path}")

    memories = {}
    partitions = 0
    with table_path.open() as table:
        for row in csv.DictReader(table, delimiter="\t"):
            cell = row["cell"]
            if cell in fixed:
                count, total = memories.get(cell, (0, 0.0))
                memories[cell] = (count + 1, total + float(row["total_w"]) * 1e3 + fixed[cell])
            elif cell == "fpin_part":
                partitions += 1

    if partitions and partition_mw is None:
        fail(f"{run_folder} holds {partitions} partitions: give --partition-mw")
    groups = []
    for cell, (count, total) in sorted(memories.items()):
        groups.append((f"{cell} x{count}", total))
    if partitions:
        groups.append((f"fpin_part x{partitions}", partitions * partition_mw))
    groups.append(("clock network", figures["clock_power_mw"]))
    counted = sum(value for _, value in groups)
    logic = figures["power_mw"] - counted
    if logic < 0:
        fail(f"groups add to {counted:.2f} mW, over the total of {figures['power_mw']:.2f} mW")
    groups.append(("other logic", logic))
    return groups, figures["power_mw"], annotated


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", action="append", required=True, metavar="LABEL=FOLDER",
                        help="a sign-off run folder of the level, labelled")
    parser.add_argument("--limits", required=True, help="the level's limits file")
    parser.add_argument("--partition-mw", action="append", default=[], metavar="LABEL=MW",
                        help="a partition's own power for the run of that label")
    args = parser.parse_args()

    partition_mw = {}
    for entry in args.partition_mw:
        label, value = entry.split("=", 1)
        partition_mw[label] = float(value)

    columns = []
    for entry in args.run:
        label, folder = entry.split("=", 1)
        columns.append((label, *group_power(folder, args.limits, partition_mw.get(label))))

    names = []
    for _, groups, _, _ in columns:
        for name, _ in groups:
            if name not in names:
                names.append(name)
    width = max(len(name) for name in names + ["total"])
    print(f"{'group':<{width}}" + "".join(f"{label:>12}" for label, *_ in columns))
    for name in names:
        cells = []
        for _, groups, _, _ in columns:
            value = dict(groups).get(name)
            cells.append(f"{value:12.2f}" if value is not None else f"{'-':>12}")
        print(f"{name:<{width}}" + "".join(cells))
    print(f"{'total':<{width}}" + "".join(f"{total:12.2f}" for _, _, total, _ in columns))
    for label, _, _, annotated in columns:
        print(f"annotated pins, {label}: {annotated}")


if __name__ == "__main__":
    main()
