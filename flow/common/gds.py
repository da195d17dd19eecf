#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the kit's layout in each standard cell."""

import argparse
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for the kit's layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("--allow-empty", default="", help="regular expression for macros that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Routing, pins and labels from the DEF, on the kit's layers
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    design = re.search(r"^DESIGN\s+(\S+)\s*;", open(args.def_file).read(), re.M).group(1)
    if not layout.has_cell(design):
        sys.exit(f"gds: the DEF gave no cell {design}")

    # The kit's cells in place of their LEF views, kept as cells
    replace = db.LoadLayoutOptions()
    replace.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    drawn = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        drawn |= {cell.name for cell in library.each_cell()}
        layout.read(path, replace)

    # Cells of the GDS files that the design does not use
    top = layout.cell(design)
    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.prune_cell(index, -1)

    # Macros without a layout stay as empty cells
    macros = lef_macros(args.lef)
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    used = {layout.cell(index).name for index in top.each_child_cell()}
    missing = []
    emptied = []
    for name in sorted(used & macros - drawn):
        if allowed and allowed.fullmatch(name):
            layout.cell(name).clear()
            emptied.append(name)
        else:
            missing.append(name)
    unmatched = sorted(name for name in used - macros - drawn if re.search(r"_ASAP7_75t_", name))
    if missing or unmatched:
        sys.exit(f"gds: no layout for {', '.join(missing + unmatched)}")

    # Without the time of writing in the headers, so that a rerun gives the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    cells = sum(1 for _ in top.each_inst())
    print(f"gds: {design}, {cells} instances in the top cell, {len(used & drawn)} kit cells, "
          f"{len(emptied)} empty macros ({', '.join(emptied)}), unit {layout.dbu} um")


if __name__ == "__main__":
    main()
