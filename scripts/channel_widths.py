#!/usr/bin/env python3
"""Channel widths between the slice columns of the top."""
import argparse
import sys

from layout_reader import LayoutError, pick_def, placed_box, read_def, read_lef

LIMIT_UM = 12.0


def find_columns(design, block, size):
    """Slices grouped into columns by their x extent, west to east."""
    slices = sorted((placed_box(c, size), c[0], c[5]) for c in design["components"] if c[1] == block)
    if not slices:
        raise LayoutError(f"{design['name']} holds no {block}")
    columns = []
    for entry in slices:
        box = entry[0]
        if columns and box[0] < columns[-1]["right"]:
            columns[-1]["slices"].append(entry)
            columns[-1]["right"] = max(columns[-1]["right"], box[2])
        else:
            columns.append({"left": box[0], "right": box[2], "slices": [entry]})
    for column in columns:
        column["slices"].sort(key=lambda entry: entry[0][1])
    return slices, columns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="placed DEF of the top, or its build folder")
    parser.add_argument("--lef", required=True, help="abstract of the slice")
    parser.add_argument("--block", default="bfd_slice")
    parser.add_argument("--limit", type=float, default=LIMIT_UM, help="widest channel between columns, um")
    arguments = parser.parse_args()

    # Read the placed top and the slice outline
    try:
        path, label, notes = pick_def(arguments.level)
        for note in notes:
            print(f"channels: note: {note}")
        print(f"channels: reading {path} ({label})")
        design = read_def(path)
        masters, _ = read_lef([arguments.lef])
        if arguments.block not in masters:
            raise LayoutError(f"{arguments.lef} gives no size for {arguments.block}")
        size = masters[arguments.block]
        slices, columns = find_columns(design, arguments.block, size)
    except (LayoutError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    die = design["die"]
    print(f"channels: {design['name']} die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
          f"{arguments.block} {size[0]:.3f} x {size[1]:.3f} um")
    print(f"channels: {len(slices)} slices in {len(columns)} columns")

    # List the columns and the spine between the two rows
    faults = 0
    for number, column in enumerate(columns, 1):
        members = ", ".join(f"{name} {orient} at y {box[1]:.3f}" for box, name, orient in column["slices"])
        print(f"channels: column {number} x {column['left']:.3f} to {column['right']:.3f}: {members}")
        for below, above in zip(column["slices"], column["slices"][1:]):
            gap = above[0][1] - below[0][3]
            print(f"channels: column {number} spine {gap:.3f} um between {below[1]} and {above[1]}")
            if gap < 0:
                print(f"FAIL {below[1]} and {above[1]} overlap by {-gap:.3f} um")
                faults += 1
        if len(column["slices"]) == 1:
            print(f"channels: column {number} holds one slice, so it has no spine gap of its own")

    # Check each channel between neighbouring columns
    if len(columns) < 2:
        print("FAIL fewer than two slice columns, so there is no channel to measure")
        faults += 1
    for number, (west, east) in enumerate(zip(columns, columns[1:]), 1):
        width = east["left"] - west["right"]
        print(f"channels: channel between columns {number} and {number + 1}: {width:.3f} um "
              f"(limit {arguments.limit:.0f} um)")
        if width > arguments.limit + 1e-6:
            print(f"FAIL channel between columns {number} and {number + 1} is {width:.3f} um, "
                  f"over the {arguments.limit:.0f} um limit")
            faults += 1
    if die:
        print(f"channels: west region {columns[0]['left'] - die[0]:.3f} um, "
              f"east column to die edge {die[2] - columns[-1]['right']:.3f} um")

    if faults:
        print(f"channels: {faults} failed")
        return 1
    print("channels: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
