#!/usr/bin/env python3
"""Slice outline at the starting utilization, from the synthesized netlist."""
import argparse
import fnmatch
import math
import os
import re
import sys
import tomllib

from layout_reader import LayoutError, kit_lef_files, read_lef, read_settings

# Targets of the specification
UTILIZATION = 0.52
ASPECT = 1.5

# Kit grid: sites, rows and the M5 tracks of the pins
SITE_UM = 0.054
ROW_UM = 0.27
# The core is a whole number of eight-row bands, as the margins are, so
# that its height is a whole number of M4 tracks
ROW_BAND_UM = 8 * ROW_UM
TAP = "TAPCELL_ASAP7_75t_R"
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}

# Grid of the slice origins at the top, the least common grid of the
# sites and the M5 tracks
TOP_GRID_UM = 0.432
TOP_LIMITS = {6: "signoff/bfd_top.limits.toml", 8: "signoff/bfd_top8.limits.toml"}


def top_settings(path):
    """West region, channel limit and spine heights of the top's settings,
    and the die goal of each engine."""
    settings = read_settings(path)
    with open(path) as handle:
        spines = re.search(r"^set spine_heights \{([^}]*)\}", handle.read(), re.M)
    if "west_region" not in settings or "channel_limit" not in settings or not spines:
        raise LayoutError(f"{path} sets no west_region, channel_limit or spine_heights")
    words = spines.group(1).split()
    heights = {int(count): float(height) for count, height in zip(words[0::2], words[1::2])}
    goals = {}
    for count, limits in TOP_LIMITS.items():
        with open(limits, "rb") as handle:
            found = [goal["max"] for goal in tomllib.load(handle).get("goal", [])
                     if goal.get("figure") == "die_area_um2" and "max" in goal]
        if not found:
            raise LayoutError(f"{limits} has no die area goal")
        goals[count] = found[0]
    return float(settings["west_region"]), float(settings["channel_limit"]), heights, goals


def netlist_masters(path):
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^\s*module\s", text, re.M):
        raise LayoutError(f"{path} holds no module")
    return re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", text, re.M)


def pin_groups(netlist, settings_path):
    """Port bits of the module in the west, centre and east pin groups."""
    with open(netlist) as handle:
        text = handle.read()
    bits = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in (word.strip() for word in names.split(",")):
            if width:
                high, low = (int(value) for value in width.strip("[]").split(":"))
                bits += [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            else:
                bits.append(name)
    with open(settings_path) as handle:
        settings = handle.read()
    groups = []
    for side in ("west", "centre", "east"):
        match = re.search(rf"^set pin_groups_{side} \{{([^}}]*)\}}", settings, re.M)
        if not match:
            raise LayoutError(f"{settings_path} sets no pin_groups_{side}")
        patterns = match.group(1).split()
        groups.append([bit for bit in bits if bit != "clk" or "clk" in patterns
                       if any(fnmatch.fnmatchcase(bit, pattern) for pattern in patterns)])
    if not all(groups):
        raise LayoutError(f"{netlist}: a pin group of the settings matches no port")
    return groups


def macro_columns(settings_path, sizes):
    """Columns of the settings as {name: (width, height)} in order."""
    with open(settings_path) as handle:
        text = handle.read()
    block = re.search(r"^set macro_columns \{(.*?)^\}", text, re.M | re.S)
    if not block:
        raise LayoutError(f"{settings_path} sets no macro_columns")
    gap = re.search(r"^set stack_gap (\S+)", text, re.M)
    if not gap:
        raise LayoutError(f"{settings_path} sets no stack_gap")
    stack_gap = float(gap.group(1))
    columns = {}
    for name, arrangement, members in re.findall(r"(\w+)\s+(stack|side)\s+\{(.*?)\n\s*\}", block.group(1), re.S):
        masters = re.findall(r"\{(\S+)\s+\S+\s+\S+\}", members)
        if not masters or any(master not in sizes for master in masters):
            raise LayoutError(f"column {name} names no macro with a LEF size")
        widths = [sizes[master][0] for master in masters]
        heights = [sizes[master][1] for master in masters]
        if arrangement == "side":
            columns[name] = (sum(widths), max(heights))
        else:
            columns[name] = (max(widths), sum(heights) + (len(heights) - 1) * stack_gap)
        columns[name] = columns[name] + (arrangement, len(masters))
    if not columns:
        raise LayoutError(f"{settings_path}: no column in macro_columns")
    return columns


def row_segments(core_width, core_height, columns, halo):
    """Row pieces left between the columns and their keep-outs, summed over
    the rows. The columns stand flush with the west and east edges with
    equal channels between them."""
    channel = (core_width - sum(width for width, _ in columns)) / (len(columns) - 1)
    spans = []
    left = 0.0
    for width, height in columns:
        spans.append((left - halo, left + width + halo, height + halo))
        left += width + channel
    total = 0
    for row in range(int(round(core_height / ROW_UM))):
        y = (row + 0.5) * ROW_UM
        pieces = 0
        edge = 0.0
        for low, high, top in spans:
            if y >= top:
                continue
            if low > edge:
                pieces += 1
            edge = max(edge, high)
        total += pieces + (1 if edge < core_width else 0)
    return total


def derive(cell_area, macro_area, columns, settings):
    """Core and die for the area, with taps counted on the trial core."""
    halo = float(settings["macro_halo"])
    tap_distance = float(settings["tap_distance"])
    south, north, west, east = (float(value) for value in settings["core_margin"].strip("{}").split())
    tap_area = 0.0
    for _ in range(4):
        core_area = (cell_area + tap_area + macro_area) / UTILIZATION
        height = round(math.sqrt(core_area / ASPECT) / ROW_BAND_UM) * ROW_BAND_UM
        width = math.ceil(core_area / height / SITE_UM - 1e-6) * SITE_UM
        stacks = [(w, h) for w, h, _, _ in columns.values()]
        endcaps = 2 * row_segments(width, height, stacks, halo)
        taps = endcaps + round(height / ROW_UM * width / (4 * tap_distance))
        tap_area = taps * settings["tap_um2"]
    return {"core": (width, height), "die": (width + west + east, height + south + north),
            "tap_area": tap_area, "taps": taps, "margin": (south, north, west, east)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the slice's synthesized netlist")
    parser.add_argument("--settings", default="flow/bfd_slice/setup.tcl")
    parser.add_argument("--top-settings", default="flow/bfd_top/setup.tcl")
    parser.add_argument("--cells", type=int, help="scale the standard cells to this count, for a netlist to come")
    parser.add_argument("--match-settings", action="store_true",
                        help="fail unless the settings' die is the one derived for this netlist")
    parser.add_argument("--kit-lef-dir")
    arguments = parser.parse_args()

    try:
        masters, _ = read_lef(kit_lef_files(arguments.kit_lef_dir))
        settings = read_settings(arguments.settings)
        for key in ("macro_halo", "tap_distance", "die_width", "die_height", "pin_pitch"):
            if key not in settings:
                raise LayoutError(f"{arguments.settings} sets no {key}")
        margin = re.search(r"^set core_margin (\{[^}]*\})", open(arguments.settings).read(), re.M)
        if not margin:
            raise LayoutError(f"{arguments.settings} sets no core_margin")
        settings["core_margin"] = margin.group(1)
        settings["tap_um2"] = masters[TAP][0] * masters[TAP][1]
        columns = macro_columns(arguments.settings, masters)
        names = netlist_masters(arguments.netlist)
    except (LayoutError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    # Sum the netlist's cells, the growth of its flops into scan flops and
    # its macros
    cells = flops = macros = 0
    cell_area = scan_growth = macro_area = 0.0
    unknown = set()
    for name in names:
        if name not in masters:
            if name.endswith(("_R", "_L", "_SL")) or name.startswith("fakeram"):
                unknown.add(name)
            continue
        width, height = masters[name]
        if name.startswith("fakeram"):
            macros += 1
            macro_area += width * height
            continue
        cells += 1
        cell_area += width * height
        base, _, flavour = name.partition("_ASAP7_75t_")
        if base in SCAN_TWIN:
            flops += 1
            twin = masters[f"{SCAN_TWIN[base]}_ASAP7_75t_{flavour}"]
            scan_growth += twin[0] * twin[1] - width * height
    if unknown:
        print(f"FAIL no LEF size for {len(unknown)} masters, first {sorted(unknown)[0]}")
        return 1
    if not cells or not macros:
        print(f"FAIL {arguments.netlist} holds {cells} kit cells and {macros} macros")
        return 1
    print(f"outline: {arguments.netlist}: {cells:,} cells ({flops:,} flops) of {cell_area:,.1f} um2, "
          f"scan flops add {scan_growth:,.1f} um2, {macros} macros of {macro_area:,.1f} um2")
    standard = cell_area + scan_growth
    if arguments.cells:
        standard *= arguments.cells / cells
        print(f"outline: scaled to {arguments.cells:,} cells, {standard:,.1f} um2 with scan flops")

    result = derive(standard, macro_area, columns, settings)
    core_width, core_height = result["core"]
    die_width, die_height = result["die"]
    used = (standard + result["tap_area"] + macro_area) / (core_width * core_height)
    print(f"outline: {result['taps']:,} taps and end caps of {result['tap_area']:,.1f} um2")
    print(f"outline: core {core_width:.3f} x {core_height:.3f} um ({round(core_width / SITE_UM)} sites by "
          f"{round(core_height / ROW_UM)} rows), {100 * used:.1f}% used, {core_width / core_height:.2f}:1")
    print(f"outline: die {die_width:.3f} x {die_height:.3f} um, {die_width * die_height:,.0f} um2")

    # Check the released rules on the derived core: columns flush with the
    # west and east edges, three equal channels, the stacks below the pin
    # band, and the pins on the north edge at least at the pin pitch
    faults = []
    halo = float(settings["macro_halo"])
    column_width = sum(width for width, _, _, _ in columns.values())
    channel = (core_width - column_width) / (len(columns) - 1)
    tallest = max(height for _, height, _, _ in columns.values())
    print(f"outline: columns {column_width:.2f} um wide, channels {channel:.2f} um, "
          f"{channel - 2 * halo:.2f} um free between the keep-outs; tallest column {tallest:.2f} um "
          f"leaves a band of {core_height - tallest - halo:.2f} um below the pins")
    if channel - 2 * halo <= 0:
        faults.append(f"the columns leave no channel in a core of {core_width:.3f} um")
    if tallest + halo >= core_height:
        faults.append(f"the tallest column does not fit under a core of {core_height:.3f} um")
    pitch = float(settings["pin_pitch"])
    stream_pins, record_pins, other_pins = (len(group) for group in pin_groups(arguments.netlist, arguments.settings))
    middle = die_width / 2
    centre_start = middle - (record_pins - 1) * pitch / 2
    west_pitch = (centre_start - 4 * pitch - (result["margin"][2] + 2.0)) / (stream_pins - 1)
    east_pitch = (die_width - result["margin"][3] - 2.0 - (middle + (record_pins - 1) * pitch / 2 + 4 * pitch)) \
        / (other_pins - 1)
    print(f"outline: north edge pins at {west_pitch:.3f} um (txs_), {pitch:.3f} um (rec_), {east_pitch:.3f} um "
          f"(crd_ to scan_)")
    if min(west_pitch, east_pitch) < pitch:
        faults.append(f"the pins east and west of rec_ come closer than {pitch} um")

    # Give the top's outline from this slice, as the top's floorplan
    # derives it from the abstract
    try:
        west_region, channel_limit, spines, goals = top_settings(arguments.top_settings)
    except (LayoutError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    for slices, spine in sorted(spines.items()):
        columns_a_side = (slices + 1) // 2
        slice_pitch = math.floor((die_width + channel_limit) / TOP_GRID_UM + 1e-6) * TOP_GRID_UM
        top_width = west_region + (columns_a_side - 1) * slice_pitch + die_width
        top_height = 2 * die_height + math.floor(spine / ROW_UM + 1e-6) * ROW_UM
        area = top_width * top_height
        print(f"outline: {slices} slices: pitch {slice_pitch:.3f} um, channels {slice_pitch - die_width:.3f} um, "
              f"die {top_width:.3f} x {top_height:.3f} um ({top_width / top_height:.2f}:1), {area:,.0f} um2 "
              f"against at most {goals[slices]:,}")
        if area > goals[slices]:
            faults.append(f"the {slices}-slice die of {area:,.0f} um2 is over its goal")

    released = (float(settings["die_width"]), float(settings["die_height"]))
    print(f"outline: the settings give {released[0]:.3f} x {released[1]:.3f} um; for this netlist set "
          f"die_width {die_width:.3f} and die_height {die_height:.3f}")
    if arguments.match_settings and (abs(released[0] - die_width) > 1e-3 or abs(released[1] - die_height) > 1e-3):
        faults.append(f"the settings' die {released[0]:.3f} x {released[1]:.3f} um is not the one derived "
                      f"for this netlist")
    for text in faults:
        print(f"FAIL {text}")
    if faults:
        return 1
    print("outline: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
