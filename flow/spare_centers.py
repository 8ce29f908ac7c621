#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_centers.py  Fewest spare clusters that reach every register
# ---------------------------------------------------------------------------

import argparse
import itertools
import math
import sys


def read_points(path):
    points = []
    with open(path) as table:
        for line in table:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                points.append((float(fields[0]), float(fields[1])))
    if not points:
        sys.exit(f"spare centers: no points in {path}")
    return points


def reach_masks(registers, candidates, reach):
    buckets = {}
    for index, (x, y) in enumerate(registers):
        buckets.setdefault((math.floor(x / reach), math.floor(y / reach)), []).append(index)
    masks = []
    for cx, cy in candidates:
        mask = 0
        bx = math.floor(cx / reach)
        by = math.floor(cy / reach)
        for dx, dy in itertools.product((-1, 0, 1), repeat=2):
            for index in buckets.get((bx + dx, by + dy), ()):
                x, y = registers[index]
                if (x - cx) ** 2 + (y - cy) ** 2 <= reach * reach:
                    mask |= 1 << index
        masks.append(mask)
    return masks


def greedy(masks, everything):
    open_bits = everything
    chosen = []
    while open_bits:
        best = max(range(len(masks)), key=lambda index: (masks[index] & open_bits).bit_count())
        chosen.append(best)
        open_bits &= ~masks[best]
    return chosen


def covered_once(masks, chosen, left_out):
    # Registers that only the centers in left_out reach
    others = 0
    for center in chosen:
        if center not in left_out:
            others |= masks[center]
    alone = 0
    for center in left_out:
        alone |= masks[center]
    return alone & ~others


def prune(masks, chosen):
    chosen = list(chosen)
    for center in sorted(chosen, key=lambda index: masks[index].bit_count()):
        if not covered_once(masks, chosen, {center}):
            chosen.remove(center)
    return chosen


def neighbours(candidates, chosen, center, count):
    x, y = candidates[center]
    ranked = sorted((math.hypot(candidates[other][0] - x, candidates[other][1] - y), other)
                    for other in chosen if other != center)
    return [other for _, other in ranked[:count]]


def two_for_one(masks, candidates, chosen):
    # Two neighbouring centers whose own registers one center can take
    for center in chosen:
        for other in neighbours(candidates, chosen, center, 4):
            needed = covered_once(masks, chosen, {center, other})
            for index, mask in enumerate(masks):
                if needed & ~mask == 0:
                    return [c for c in chosen if c not in (center, other)] + [index]
    return None


def three_for_two(masks, candidates, chosen):
    # Three neighbouring centers whose own registers two centers can take
    for center in chosen:
        for first, second in itertools.combinations(neighbours(candidates, chosen, center, 3), 2):
            group = {center, first, second}
            needed = covered_once(masks, chosen, group)
            ranked = sorted(range(len(masks)), key=lambda index: -(masks[index] & needed).bit_count())
            for index in ranked[:20]:
                rest = needed & ~masks[index]
                for other, mask in enumerate(masks):
                    if rest & ~mask == 0:
                        return [c for c in chosen if c not in group] + [index, other]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--registers", required=True)
    parser.add_argument("--candidates", required=True)
    parser.add_argument("--reach", type=float, required=True)
    arguments = parser.parse_args()

    registers = read_points(arguments.registers)
    candidates = read_points(arguments.candidates)
    masks = reach_masks(registers, candidates, arguments.reach)
    everything = (1 << len(registers)) - 1
    reached = 0
    for mask in masks:
        reached |= mask
    if reached != everything:
        missing = [index for index in range(len(registers)) if not reached >> index & 1]
        sys.exit(f"spare centers: {len(missing)} registers lie beyond {arguments.reach} um of every "
                 f"allowed center, the first at {registers[missing[0]]}")

    chosen = prune(masks, greedy(masks, everything))
    print(f"spare centers: greedy cover {len(chosen)} centers", file=sys.stderr)
    while True:
        better = two_for_one(masks, candidates, chosen) or three_for_two(masks, candidates, chosen)
        if better is None:
            break
        chosen = prune(masks, better)
    print(f"spare centers: {len(chosen)} centers after exchanges", file=sys.stderr)

    union = 0
    for center in chosen:
        union |= masks[center]
    assert union == everything
    for center in sorted(chosen, key=lambda index: (candidates[index][1], candidates[index][0])):
        print(center)


if __name__ == "__main__":
    main()
