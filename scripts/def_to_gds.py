#!/usr/bin/env python3
"""A cell without layout fails the merge unless --allow-empty matches its name, since the
kit's SRAM stand-ins have none."""
import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tech")
    parser.add_argument("top")
    parser.add_argument("layout")
    parser.add_argument("out")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--gds", nargs="+", default=[])
    parser.add_argument("--allow-empty", default="")
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    # LEF paths are taken as absolute, so the DEF may stand in any folder
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.layout, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit("def_to_gds: no cell %s in %s" % (args.top, args.layout))

    # the abstracts of cells give way to their layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(layout.cell(args.top))

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = [cell.name for cell in merged.each_cell()
             if cell.is_empty() and not cell.name.startswith("VIA_")
             and not (allowed and allowed.match(cell.name))]
    if empty:
        sys.exit("def_to_gds: cells without layout: %s" % ", ".join(sorted(empty)[:20]))

    # no write time in the stream, so that the same layout gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(args.out, options)
    print("def_to_gds: wrote %s" % args.out)


if __name__ == "__main__":
    main()
