#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# merge_gds.py -- final DEF streamed out with every cell's GDS
# ----------------------------------------------------------------------------
import argparse
import fnmatch
import sys

import klayout.db as db


def lefdef_options(technology_file, lefs):
    """Reader options of the kit's technology file, with the LEFs by full path."""
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    # Macro cells come from their GDS below, not from their LEF shapes
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    return options


def copy_cell(layout, target, library, source, filled):
    """Copy a library cell's shapes and instances into a cell of the layout.

    Child cells are shared by name, so a cell that both the level and a
    partition use is written once.
    """
    for index in library.layer_indexes():
        shapes = source.shapes(index)
        if not shapes.is_empty():
            target.shapes(layout.layer(library.get_info(index))).insert(shapes)
    for instance in source.each_inst():
        child_source = instance.cell
        child = layout.cell(child_source.name)
        if child is None:
            child = layout.create_cell(child_source.name)
        if child.cell_index() not in filled:
            filled.add(child.cell_index())
            copy_cell(layout, child, library, child_source, filled)
        array = instance.cell_inst.dup()
        array.cell_index = child.cell_index()
        target.insert(array)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--technology", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", action="append", default=[])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.def_file, lefdef_options(args.technology, args.lef))
    top = layout.top_cell()

    # Cell libraries, standard cells first, then partitions
    libraries = []
    for gds in args.gds:
        library = db.Layout()
        library.read(gds)
        if abs(library.dbu - layout.dbu) > 1e-9:
            sys.exit(f"merge_gds: {gds} has a database unit of {library.dbu}, the DEF {layout.dbu}")
        libraries.append(library)

    filled = set()
    empty = []
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.cell_index() in filled:
            continue
        source = None
        for library in libraries:
            source = library.cell(cell.name)
            if source is not None:
                break
        if source is not None:
            cell.clear()
            filled.add(cell.cell_index())
            copy_cell(layout, cell, library, source, filled)
        elif not cell.is_ghost_cell():
            continue
        elif any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
            empty.append(cell.name)
        else:
            missing.append(cell.name)

    if missing:
        sys.exit("merge_gds: no GDS for " + ", ".join(sorted(set(missing))))
    if empty:
        print("merge_gds: left empty (no GDS): " + ", ".join(sorted(set(empty))))

    layout.write(args.output)
    print(f"merge_gds: wrote {args.output}, top cell {top.name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
