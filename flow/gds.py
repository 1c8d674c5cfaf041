#!/usr/bin/env python3
"""GDS of a routed level"""
import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
    parser.add_argument("--black-box", nargs="*", default=[], help="masters that stay empty")
    args = parser.parse_args()

    # Read the DEF with the kit's layer map, the cells' views coming from
    # their own layouts
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    config.macro_resolution_mode = 0
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds: read {args.def_file}, top cell {top.name}")

    # Every instantiated master must have a layout, black boxes aside
    empty = []
    masters = set()
    for instance in top.each_inst():
        masters.add(instance.cell.name)
    for name in sorted(masters):
        cell = layout.cell(name)
        if cell.is_empty() and not any(name.startswith(box) for box in args.black_box):
            empty.append(name)
    if empty:
        print(f"gds: FAIL {len(empty)} masters have no layout, such as {empty[0]}")
        return 1
    boxes = [name for name in masters if any(name.startswith(box) for box in args.black_box)]
    print(f"gds: {len(masters)} masters, {len(boxes)} black boxes ({', '.join(sorted(boxes))})")

    # Write no time stamps, so that the same layout gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
