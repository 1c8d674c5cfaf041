#!/usr/bin/env python3
"""SLVT share of placed levels."""
import argparse
import collections
import sys

from layout_reader import LayoutError, is_cell, is_physical, pick_def, read_def

LIMIT_PERCENT = 32.0


def count_level(design, block_names):
    """Standard cells by threshold voltage, and instances of other levels."""
    by_vt = collections.Counter()
    blocks = collections.Counter()
    others = 0
    for _, master, *_ in design["components"]:
        if master in block_names:
            blocks[master] += 1
        elif is_cell(master):
            if not is_physical(master):
                by_vt[master.rsplit("_", 1)[1]] += 1
        else:
            others += 1
    return by_vt, blocks, others


def share_line(label, by_vt, limit):
    cells = sum(by_vt.values())
    slvt = by_vt["SL"]
    share = 100.0 * slvt / cells if cells else 0.0
    rest = ", ".join(f"{vt} {by_vt[vt]:,}" for vt in ("R", "L", "SRAM") if by_vt[vt])
    print(f"slvt share: {label}: {slvt:,} SLVT of {cells:,} cells ({rest}), {share:.1f}% (limit {limit:.0f}%)")
    return cells, share


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", help="DEF files or build folders, in any order")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="percent of standard cells")
    arguments = parser.parse_args()

    # Read every level
    designs = {}
    try:
        for level in arguments.levels:
            path, label, notes = pick_def(level)
            for note in notes:
                print(f"slvt share: note: {note}")
            print(f"slvt share: reading {path} ({label})")
            design = read_def(path)
            if design["name"] in designs:
                raise LayoutError(f"{design['name']} is given twice")
            designs[design["name"]] = design
    except (LayoutError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    # Count each level's own cells
    faults = 0
    counts = {}
    for name, design in designs.items():
        counts[name] = count_level(design, set(designs) - {name})
    instanced = {block for _, blocks, _ in counts.values() for block in blocks}
    roots = [name for name in designs if name not in instanced]
    if len(roots) != 1:
        print(f"FAIL no one level holds the others ({', '.join(roots) or 'each is held by another'}), "
              "so no lower level instance was found")
        return 1
    root = roots[0]

    # Report each level, lowest first
    order = sorted(designs, key=lambda name: (name == root, name))
    for name in order:
        by_vt, blocks, others = counts[name]
        held = ", ".join(f"{count} x {block}" for block, count in sorted(blocks.items()))
        label = f"{name} own" if blocks else name
        cells, share = share_line(label, by_vt, arguments.limit)
        if held:
            print(f"slvt share: {name} holds {held}")
        if others:
            print(f"slvt share: {name}: {others} macros left out")
        if cells == 0:
            print(f"FAIL {name} holds no standard cells")
            faults += 1
        elif share > arguments.limit:
            print(f"FAIL {name} SLVT share {share:.1f}% is over the {arguments.limit:.0f}% limit")
            faults += 1

    # Count the whole engine, each lower level once per instance
    def expand(name, depth=0):
        if depth > len(designs):
            raise LayoutError(f"{name} holds itself")
        by_vt, blocks, _ = counts[name]
        total = collections.Counter(by_vt)
        for block, count in blocks.items():
            for vt, cells in expand(block, depth + 1).items():
                total[vt] += count * cells
        return total

    if len(designs) > 1:
        try:
            total = expand(root)
        except LayoutError as error:
            print(f"FAIL {error}")
            return 1
        parts = " and ".join([root] + [f"{counts[root][1][n]} x {n}" for n in order if n != root])
        _, share = share_line(f"overall ({parts})", total, arguments.limit)
        if share > arguments.limit:
            print(f"FAIL overall SLVT share {share:.1f}% is over the {arguments.limit:.0f}% limit")
            faults += 1

    if faults:
        print(f"slvt share: {faults} failed")
        return 1
    print("slvt share: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
