#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ir_sum.py  Static IR drop of both levels added per rail
# ---------------------------------------------------------------------------

import argparse
import json
import re
import sys

DROP       = re.compile(r"^drop/(.+)$")
PERCENT    = re.compile(r"^\s*([-+0-9.eE]+)\s*%")
BLOCK_NOTE = re.compile(r"each (\S+) counts with the ([-+0-9.eE]+) mW of its own run")


class SumError(Exception):
    pass


# ---------------------------------------------------------------------------
# Sign-off reports
# ---------------------------------------------------------------------------
def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise SumError(f"can't read {path}: {error}")


def figure(report, name):
    # The run's figures are plain numbers, a check's carry their value in a table
    value = report.get("figures", {}).get(name)
    if value is None:
        for check in report.get("checks", {}).values():
            entry = check.get("figures", {}).get(name)
            if entry is not None:
                value = entry.get("value") if isinstance(entry, dict) else entry
                break
    return value if isinstance(value, (int, float)) else None


def drops(report, path):
    # Drop of each supply net in percent of its supply
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise SumError(f"{path}: the run has no ir check")
    result = {}
    for item in check.get("items", []):
        match = DROP.match(item.get("name", ""))
        if not match:
            continue
        if item.get("status") == "error":
            raise SumError(f"{path}: no drop for {match.group(1)}: {item.get('text')}")
        value = PERCENT.match(item.get("text", ""))
        if not value:
            raise SumError(f"{path}: can't read the drop of {match.group(1)} from '{item.get('text')}'")
        result[match.group(1)] = float(value.group(1))
    if not result:
        failed = [item for item in check.get("items", []) if item.get("status") != "pass"]
        reason = f": {failed[0].get('name')} {failed[0].get('text')}" if failed else ""
        raise SumError(f"{path}: the ir check gives no drop per net{reason}")
    return result


def block_power_in_top(report, block, path):
    # The top's power check names the power that each copy of the block adds
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    for note in notes:
        match = BLOCK_NOTE.search(note)
        if match and match.group(1) == block:
            return float(match.group(2))
    raise SumError(f"{path}: the top's power does not state the power of each {block}")


def main():
    parser = argparse.ArgumentParser(description="Add the IR drop of a block and its top per supply net.")
    parser.add_argument("--block", required=True, help="the block's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    parser.add_argument("--block-name", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest sum per net in percent")
    arguments = parser.parse_args()

    rows = []
    try:
        block = load(arguments.block)
        top = load(arguments.top)

        block_drops = drops(block, arguments.block)
        top_drops = drops(top, arguments.top)

        # Power of the block, on its own and as the top counts each copy
        block_mw = figure(block, "power_mw")
        if block_mw is None or block_mw <= 0:
            raise SumError(f"{arguments.block}: the block's power_mw is {block_mw}, missing or not above zero")
        top_mw = block_power_in_top(top, arguments.block_name, arguments.top)
        if top_mw <= 0 or abs(top_mw - block_mw) > 0.01 * block_mw:
            raise SumError(f"the top counts each {arguments.block_name} with {top_mw:g} mW, its own run gives {block_mw:g} mW")
        print(f"block power   {block_mw:8.3f} mW, counted by the top for each copy as {top_mw:.3f} mW")

        if set(block_drops) != set(top_drops):
            raise SumError(f"the levels analysed other nets: block {sorted(block_drops)}, top {sorted(top_drops)}")
        for net in sorted(block_drops):
            rows.append((net, block_drops[net], top_drops[net], block_drops[net] + top_drops[net]))
    except SumError as error:
        print(f"FAIL ir sum: {error}")
        return 1

    print(f"{'net':<8s} {'block %':>8s} {'top %':>8s} {'sum %':>8s}")
    passed = True
    for net, block_share, top_share, total in rows:
        verdict = "PASS" if total <= arguments.limit else "FAIL"
        passed = passed and verdict == "PASS"
        print(f"{net:<8s} {block_share:8.3f} {top_share:8.3f} {total:8.3f}  {verdict} (at most {arguments.limit:g})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
