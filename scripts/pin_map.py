#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_map.py -- the side of the die that each partition pin faces, per placement
# ----------------------------------------------------------------------------
# Usage: pin_map.py TOP.def PARTITION.lef ...
#
# Reads each partition's LEF abstract and every placement of it in the top's
# DEF, turns each signal pin by the placement's orientation and prints, per
# placement, the pins by bus, die side of the partition's outline and layer,
# with the span that they take along that edge. It judges nothing; the
# release notes compare it with the floorplan. A file that can't be read, a
# pin without a shape or an orientation other than N, S, FN and FS stops it.
import collections
import re
import sys

ORIENT = {
    'N': lambda x, y, w, h: (x, y),
    'S': lambda x, y, w, h: (w - x, h - y),
    'FN': lambda x, y, w, h: (w - x, y),
    'FS': lambda x, y, w, h: (x, h - y),
}


def read_lef(path):
    text = open(path).read()
    macro = re.search(r'^MACRO (\S+)', text, re.M)
    size = re.search(r'^\s*SIZE ([\d.]+) BY ([\d.]+)', text, re.M)
    if not macro or not size:
        sys.exit(f'{path}: no MACRO or SIZE')
    pins = {}
    for match in re.finditer(r'^\s*PIN (\S+)$(.*?)^\s*END \1$', text, re.S | re.M):
        name, body = match.groups()
        if re.search(r'USE (POWER|GROUND)', body):
            continue
        rect = re.search(r'LAYER (\S+) ;\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)', body)
        if not rect:
            sys.exit(f'{path}: pin {name} has no shape')
        x0, y0, x1, y1 = map(float, rect.groups()[1:])
        pins[name] = ((x0 + x1) / 2, (y0 + y1) / 2, rect.group(1))
    return macro.group(1), float(size.group(1)), float(size.group(2)), pins


def bus(name):
    base = re.sub(r'\[\d+\]$', '', name)
    for prefix in ('xo_', 'xi_', 'poly_', 'cand_'):
        if base.startswith(prefix):
            return prefix + '*'
    return base


def main():
    if len(sys.argv) < 3:
        sys.exit('usage: pin_map.py TOP.def PARTITION.lef ...')
    lefs = {}
    for path in sys.argv[2:]:
        name, width, height, pins = read_lef(path)
        lefs[name] = (width, height, pins)
    text = open(sys.argv[1]).read()
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M)
    if not units:
        sys.exit(f'{sys.argv[1]}: no UNITS')
    per_um = float(units.group(1))
    found = 0
    for inst, master, x, y, orient in re.findall(
            r'^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)', text, re.M):
        if master not in lefs:
            continue
        if orient not in ORIENT:
            sys.exit(f'{inst}: orientation {orient} not read')
        found += 1
        width, height, pins = lefs[master]
        groups = collections.defaultdict(list)
        for pin, (px, py, layer) in pins.items():
            tx, ty = ORIENT[orient](px, py, width, height)
            gaps = {'west': tx, 'east': width - tx, 'south': ty, 'north': height - ty}
            side = min(gaps, key=gaps.get)
            along = ty if side in ('west', 'east') else tx
            groups[(bus(pin), side, layer)].append(along)
        print(f'{inst} ({master}, {orient}) at ({int(x) / per_um:.3f}, {int(y) / per_um:.3f}) um, '
              f'{width:.3f} x {height:.3f} um')
        for (name, side, layer), spots in sorted(groups.items()):
            edge = height if side in ('west', 'east') else width
            print(f'  {name:14s} {len(spots):4d} pins  {side:5s} {layer:3s}  '
                  f'{min(spots) / edge:5.2f} to {max(spots) / edge:5.2f} of the edge')
    if found == 0:
        sys.exit(f'{sys.argv[1]}: no placement of {", ".join(lefs)}')


if __name__ == '__main__':
    main()
