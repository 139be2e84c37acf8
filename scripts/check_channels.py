#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_channels.py -- widths of the channels between partitions at the top
# ----------------------------------------------------------------------------
"""Channel widths between the hardened partitions of the placed top.

A channel is the gap between two partitions whose facing edges overlap, with
no third partition between them. Partitions that stand side by side leave a
plain channel: the floorplan declares the one between the bank columns and
the one between the east column and the factorization partition as such.
Partitions stacked north and south leave the spine, which carries the pivot
logic and is exempt from the limit. A spine in which the top has placed no
standard cell is judged as a plain channel as well.

Partition sizes come from their abstracts, so the LEFs given must be the ones
that the top was placed with.
"""
import argparse
import glob
import os
import re
import sys

LIMIT_UM = 12.0
ROTATED = {"E", "W", "FE", "FW"}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            macro = None
            for line in lef:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words == ["END", macro]:
                    macro = None
    return sizes


def read_components(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    components = []
    for entry in section.group(2).split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        if head and place:
            name, master = head.groups()
            x, y, orient = place.groups()
            components.append((name, master, float(x) / units, float(y) / units, orient))
    if len(components) != int(section.group(1)):
        raise ValueError(f"COMPONENTS declares {section.group(1)} instances, {len(components)} placed ones read")
    return components


def box_of(x, y, orient, size):
    width, height = size
    if orient in ROTATED:
        width, height = height, width
    return (x, y, x + width, y + height)


def cell_area_in(cells, box):
    area = 0.0
    count = 0
    for cell in cells:
        share = max(0.0, min(cell[2], box[2]) - max(cell[0], box[0])) * \
            max(0.0, min(cell[3], box[3]) - max(cell[1], box[1]))
        if share > 0:
            area += share
            count += 1
    return count, area


# ============================================================================
# Gaps between partitions
# ============================================================================
def gaps(partitions):
    found = []
    names = sorted(partitions)
    for first in names:
        for second in names:
            a, b = partitions[first], partitions[second]
            # side by side, a west of b
            low, high = max(a[1], b[1]), min(a[3], b[3])
            if b[0] >= a[2] and high > low:
                box = (a[2], low, b[0], high)
                if not any(blocks(partitions[o], box) for o in names if o not in (first, second)):
                    found.append(("across x", first, second, box, b[0] - a[2]))
            # stacked, a south of b
            low, high = max(a[0], b[0]), min(a[2], b[2])
            if b[1] >= a[3] and high > low:
                box = (low, a[3], high, b[1])
                if not any(blocks(partitions[o], box) for o in names if o not in (first, second)):
                    found.append(("across y", first, second, box, b[1] - a[3]))
    return found


def blocks(other, box):
    return other[0] < box[2] and box[0] < other[2] and other[1] < box[3] and box[1] < other[3]


# ============================================================================
# Check
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", default=["build/asd_bank/asd_bank.lef", "build/asd_factor/asd_factor.lef"],
                        help="abstracts of the hardened partitions")
    parser.add_argument("--limit", type=float, default=LIMIT_UM)
    args = parser.parse_args()

    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    try:
        partition_sizes = lef_sizes(args.lef)
        cell_sizes = lef_sizes(glob.glob(os.path.join(kit, "asap7sc7p5t_*.lef")))
        components = read_components(args.def_file)
    except (OSError, ValueError, AttributeError) as problem:
        print(f"FAIL  channels: cannot read the inputs: {problem}")
        return 1
    if not partition_sizes or not cell_sizes:
        print("FAIL  channels: no partition or cell LEF sizes read")
        return 1

    partitions = {}
    cells = []
    for name, master, x, y, orient in components:
        if master in partition_sizes:
            partitions[name] = box_of(x, y, orient, partition_sizes[master])
        elif master in cell_sizes and not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            cells.append(box_of(x, y, orient, cell_sizes[master]))

    found = gaps(partitions)
    if len(partitions) < 2 or not found:
        print(f"FAIL  channels: {len(partitions)} partitions and {len(found)} channels found in {args.def_file}")
        return 1

    widest = None
    faults = 0
    for direction, first, second, box, width in sorted(found, key=lambda g: (g[0], g[1], g[2])):
        count, area = cell_area_in(cells, box)
        density = area / ((box[2] - box[0]) * (box[3] - box[1])) if width > 0 else 0.0
        spine = direction == "across y" and count > 0
        kind = "spine" if spine else "plain"
        verdict = "ok" if spine or width <= args.limit + 1e-6 else "FAIL"
        if not spine:
            faults += verdict == "FAIL"
            widest = width if widest is None else max(widest, width)
        print(f"{verdict:4}  {kind:5} {first:9} {second:9} {direction} {width:7.2f} um, "
              f"{count} top cells at {100 * density:.0f}% of its area")

    if widest is None:
        print(f"FAIL  channels: no plain channel found in {args.def_file}")
        return 1
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict}  channels: widest plain channel {widest:.2f} um (limit {args.limit:.0f} um), "
          f"{sum(1 for g in found)} gaps between {len(partitions)} partitions, {args.def_file}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
