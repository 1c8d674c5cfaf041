#!/usr/bin/env python3
"""Starting utilization of one level."""
import argparse
import sys

from layout_reader import (LayoutError, is_cell, is_physical, kit_lef_files, pick_def,
                           placed_box, read_def, read_lef, read_settings, row_box)


def union_area(boxes):
    """Area covered by a few rectangles, which may overlap."""
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(box[0] <= left and right <= box[2] and box[1] <= bottom and top <= box[3] for box in boxes):
                area += (right - left) * (top - bottom)
    return area


def clip(box, bounds):
    return (max(box[0], bounds[0]), max(box[1], bounds[1]), min(box[2], bounds[2]), min(box[3], bounds[3]))


def measure(arguments):
    path, label, notes = pick_def(arguments.level, [("3_scan", "scan swapped")])
    for note in notes:
        print(f"utilization: note: {note}")
    print(f"utilization: reading {path} ({label})")
    design = read_def(path)
    masters, sites = read_lef(kit_lef_files(arguments.kit_lef_dir) + arguments.lef)
    settings = read_settings(arguments.settings)
    halo_key = next((key for key in ("macro_halo", "slice_halo") if key in settings), None)
    if halo_key is None or "place_density" not in settings:
        raise LayoutError(f"{arguments.settings} sets no macro keep-out or no place_density")
    halo = float(settings[halo_key])
    density_limit = float(settings["place_density"])

    # Take the core from the extent of the rows
    if not design["rows"]:
        raise LayoutError(f"{path} has no rows")
    rows = [row_box(row, sites) for row in design["rows"]]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"utilization: {design['name']} core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, "
          f"{core_area:,.0f} um2")

    # Sum cells, taps and macros
    cell_area = tap_area = 0.0
    cells = 0
    macros = []
    for component in design["components"]:
        master = component[1]
        if master not in masters:
            raise LayoutError(f"no LEF size for {master}")
        width, height = masters[master]
        if not is_cell(master):
            macros.append(placed_box(component, masters[master]))
        elif master.startswith("TAPCELL"):
            tap_area += width * height
        elif not is_physical(master):
            cell_area += width * height
            cells += 1
    if not macros:
        raise LayoutError(f"{design['name']} holds no macro or block")
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in macros)
    print(f"utilization: {cells:,} standard cells {cell_area:,.0f} um2, taps {tap_area:,.0f} um2, "
          f"{len(macros)} macros {macro_area:,.0f} um2")

    # Subtract the macros and their keep-outs
    kept_out = [clip((b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo), core) for b in macros]
    blocked = union_area([b for b in kept_out if b[0] < b[2] and b[1] < b[3]])
    free_area = core_area - blocked
    print(f"utilization: macros with their {halo:.1f} um keep-outs ({halo_key}) cover {blocked:,.0f} um2, "
          f"{free_area:,.0f} um2 left free")
    if free_area <= 0:
        raise LayoutError("the macros leave no free core")
    return design["name"], (cell_area + tap_area + macro_area) / core_area, (cell_area + tap_area) / free_area, \
        density_limit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="3_scan.def or the build folder that holds it")
    parser.add_argument("--settings", required=True, help="the level's flow settings")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a block that the level holds")
    parser.add_argument("--target", type=float, help="starting utilization, percent")
    parser.add_argument("--tolerance", type=float, default=2.0, help="percentage points either way")
    parser.add_argument("--kit-lef-dir")
    arguments = parser.parse_args()

    try:
        name, utilization, density, density_limit = measure(arguments)
    except (LayoutError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    faults = 0
    line = f"utilization: {name} starting utilization {100 * utilization:.1f}% (cells, taps and macros over the core)"
    if arguments.target is None:
        print(f"{line}, no target")
    else:
        print(f"{line}, target {arguments.target:.0f}% +/- {arguments.tolerance:.0f}")
        if abs(100 * utilization - arguments.target) > arguments.tolerance:
            print(f"FAIL {name} starting utilization {100 * utilization:.1f}% is outside "
                  f"{arguments.target - arguments.tolerance:.0f} to {arguments.target + arguments.tolerance:.0f}%")
            faults += 1
    print(f"utilization: {name} cell density {100 * density:.1f}% of the free core "
          f"(limit place_density {100 * density_limit:.0f}%)")
    if density > density_limit:
        print(f"FAIL {name} cell density {100 * density:.1f}% is over the placement density "
              f"{100 * density_limit:.0f}%")
        faults += 1

    if faults:
        print(f"utilization: {name} {faults} failed")
        return 1
    print(f"utilization: {name} passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
