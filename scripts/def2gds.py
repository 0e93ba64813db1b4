#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the cells' own layouts in place of their LEF views."""

import argparse
import re
import sys

import klayout.db as db


def reader_options(lyt, lefs):
    technology = db.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # The technology file names its LEF relative to a flow folder; give the
    # full list here so that nothing depends on where the DEF lies.
    lefdef.read_lef_with_def = False
    lefdef.lef_files = lefs
    # 2: never draw a macro from its LEF, so that every cell is either taken
    # from a GDS file below or stays empty and is reported
    lefdef.macro_resolution_mode = 2
    return options


def fill_cells(layout, gds_files):
    for path in gds_files:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            target = layout.cell(cell.name)
            if target is None or not target.is_empty():
                continue
            source = library.cell(cell.name)
            target.copy_tree(source)


def empty_cells(layout, top):
    used = set(top.called_cells())
    return sorted(layout.cell(index).name for index in used if layout.cell(index).is_empty())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="technology file with the DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.def_file, reader_options(args.lyt, args.lef))
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"def2gds: expected one top cell, found {[cell.name for cell in tops]}")
    top = tops[0]

    fill_cells(layout, args.gds)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = [name for name in empty_cells(layout, top) if not (allowed and allowed.fullmatch(name))]
    if missing:
        sys.exit(f"def2gds: {len(missing)} cells have no layout: {', '.join(missing[:20])}")

    # Cells read from the libraries but not placed go, so that the file holds
    # one top cell.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    layout.write(args.output)
    print(f"def2gds: {top.name}, {len(list(top.each_inst()))} instances, "
          f"{len(list(top.called_cells()))} cells, written to {args.output}")


if __name__ == "__main__":
    main()
