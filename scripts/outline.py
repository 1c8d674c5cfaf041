#!/usr/bin/env python3
"""Slice outline at the starting utilization, from the synthesized netlist."""
import argparse
import glob
import math
import os
import re
import sys

UTILIZATION = 0.52
CORE_WIDTH_UM = 190.08
ROW_UM = 0.27
TAP_UM2 = 0.108 * 0.27
TAP_DISTANCE_UM = 25.0
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}
CORE_MARGIN_UM = (2.16, 2.16)


def lef_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    arguments = parser.parse_args()
    sizes = lef_sizes(arguments.lef_dir)
    with open(arguments.netlist) as handle:
        masters = re.findall(r"^\s*([A-Za-z_][\w]*)\s+\\?\S+\s*\(", handle.read(), re.M)
    cells = macros = flops = 0
    cell_area = macro_area = scan_growth = 0.0
    for master in masters:
        if master not in sizes:
            continue
        if master.startswith("fakeram"):
            macros += 1
            macro_area += sizes[master]
            continue
        cells += 1
        cell_area += sizes[master]
        base, _, flavour = master.partition("_ASAP7_75t_")
        if base in SCAN_TWIN:
            flops += 1
            scan_growth += sizes[f"{SCAN_TWIN[base]}_ASAP7_75t_{flavour}"] - sizes[master]
    if not cells:
        print("FAIL no kit cells found in the netlist")
        return 1

    # Solve for the core height, with taps in every row
    height = (cell_area + scan_growth + macro_area) / UTILIZATION / CORE_WIDTH_UM
    for _ in range(3):
        rows = math.ceil(height / ROW_UM)
        taps = rows * (math.ceil(CORE_WIDTH_UM / TAP_DISTANCE_UM) + 2)
        height = (cell_area + scan_growth + taps * TAP_UM2 + macro_area) / UTILIZATION / CORE_WIDTH_UM
    rows = math.ceil(height / ROW_UM)
    core_height = rows * ROW_UM
    die_height = core_height + sum(CORE_MARGIN_UM)
    print(f"outline: {cells} cells, {flops} flops, {macros} macros")
    print(f"outline: cells {cell_area:.1f} um2, scan growth {scan_growth:.1f} um2, taps {taps * TAP_UM2:.1f} um2, "
          f"macros {macro_area:.1f} um2")
    print(f"outline: core {CORE_WIDTH_UM:.2f} x {core_height:.2f} um ({rows} rows), die height {die_height:.2f} um "
          f"at {100 * UTILIZATION:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
