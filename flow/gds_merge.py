#!/usr/bin/env python3
"""Stream the routed DEF with the layouts of its cells into one GDS."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # the technology's LEF paths count from the DEF's folder, so every LEF is named by its full path
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top_index = layout.cell(args.top).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for name in args.gds:
        layout.read(name)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(layout.cell(args.top))

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in merged.each_cell():
        if cell.name == args.top:
            continue
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"gds: {cell.name} has no layout; its abstract stands")
            else:
                print(f"gds: {cell.name} has no layout")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"gds: {cell.name} is not placed")
            errors += 1
    merged.write(args.out)
    print(f"gds: {len(list(merged.each_cell()))} cells, {errors} errors, written to {args.out}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
