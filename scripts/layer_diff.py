#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layer_diff.py -- layers that differ between two GDS of one top
# ----------------------------------------------------------------------------
"""Compare the top cell of two GDS files of the same level.

Cell instances of the top are matched by cell name and placement. Shapes
drawn in the top itself and in its via instances (the routed wiring) are
compared layer by layer. For the instances that only one side has, the shapes that their
cells draw are compared under their footprints, so that the base layers
that an added or removed cell changes are named. Layer names come from the
kit's KLayout layer properties."""

import argparse
import re
import sys
from collections import Counter

import klayout.db as pya


def layer_names(path):
    names = {}
    text = open(path).read()
    for number, datatype, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]+?)\s*</name>", text):
        names[(int(number), int(datatype))] = name
    return names


def read(path, top_name):
    layout = pya.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"FAIL  layer diff: no cell {top_name} in {path}")
    return layout, top


def placements(layout, top):
    found = Counter()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if instance.is_regular_array() and (instance.na > 1 or instance.nb > 1):
            sys.exit(f"FAIL  layer diff: array instance of {name} is not handled")
        found[(name, str(instance.trans))] += 1
    return found


def own_region(layout, top, info):
    index = layout.find_layer(info)
    if index is None:
        return pya.Region()
    return pya.Region(top.shapes(index))


def footprint_region(layout, entries, info):
    """Shapes of the given (cell, trans) placements on one layer, flattened"""
    region = pya.Region()
    index = layout.find_layer(info)
    if index is None:
        return region
    for name, trans_text in entries:
        cell = layout.cell(name)
        trans = pya.Trans.from_s(trans_text)
        region += pya.Region(cell.begin_shapes_rec(index)).transformed(trans)
    return region


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
    args = parser.parse_args()

    names = layer_names(args.layers)
    before_layout, before_top = read(args.before, args.top)
    after_layout, after_top = read(args.after, args.top)
    dbu = before_layout.dbu

    before_places = placements(before_layout, before_top)
    after_places = placements(after_layout, after_top)
    removed_all = sorted((before_places - after_places).elements())
    added_all = sorted((after_places - before_places).elements())

    # The router's vias stand as cells of their own in the stream, and
    # belong to the wiring, not to the base layers
    def is_via(entry):
        return entry[0].startswith("VIA_")

    removed = [entry for entry in removed_all if not is_via(entry)]
    added = [entry for entry in added_all if not is_via(entry)]
    vias_removed = [entry for entry in removed_all if is_via(entry)]
    vias_added = [entry for entry in added_all if is_via(entry)]

    infos = {}
    for layout in (before_layout, after_layout):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            infos[(info.layer, info.datatype)] = pya.LayerInfo(info.layer, info.datatype)

    print(f"layer diff: {args.top}, {sum(before_places.values())} placements before, "
          f"{len(added)} cells added, {len(removed)} removed, {len(vias_added)} vias added, "
          f"{len(vias_removed)} removed")
    for name, trans in added:
        print(f"  added    {name} {trans}")
    for name, trans in removed:
        print(f"  removed  {name} {trans}")

    print("layer diff: layer, where, area changed um2")
    changed_base = []
    changed_wiring = []
    for key in sorted(infos):
        info = infos[key]
        label = names.get(key, f"{key[0]}/{key[1]}")
        wiring = (own_region(before_layout, before_top, info) + footprint_region(before_layout, vias_removed, info)) \
            ^ (own_region(after_layout, after_top, info) + footprint_region(after_layout, vias_added, info))
        cells = footprint_region(before_layout, removed, info) ^ footprint_region(after_layout, added, info)
        wiring_area = wiring.area() * dbu * dbu
        cell_area = cells.area() * dbu * dbu
        if not wiring.is_empty():
            changed_wiring.append(label)
            print(f"  {label:<24} wiring {wiring_area:10.4f}")
        if not cells.is_empty():
            changed_base.append(label)
            print(f"  {label:<24} cells  {cell_area:10.4f}")
    print(f"layer diff: under added or removed cells: {', '.join(changed_base) or 'none'}")
    print(f"layer diff: in the top's own wiring: {', '.join(changed_wiring) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
