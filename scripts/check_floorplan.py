#!/usr/bin/env python3
"""Floorplan and scan targets of the placed slice."""
import argparse
import glob
import math
import os
import re
import sys

# Plan targets
UTILIZATION = (0.45, 0.60)
# Stacked SRAMs stand eight rows apart, a whole number of M4 tracks
STACK_GAP_UM = 2.16
MACRO_HALO_UM = 2.0
# Channels are equal and follow from the settings' outline, to within the
# column positions' snap to two sites
CHANNEL_TOLERANCE_UM = 0.108
CHAIN_MAX = 600
TOP_LAYER = 6
PIN_ORDER = ["txs_", "rec_", "crd_", "clk", "rst_n", "tick", "evs_", "scan_"]
CENTRE_TOLERANCE_UM = 2.0
ORIENTATIONS = {
    "template_mem": "FN",
    "tunnel_mem": "N",
    "state_mem": "FN",
    "hash_mem0": "N",
    "hash_mem1": "FN",
    "wheel_mem": "N",
}
SCAN_FLOP = re.compile(r"^SDFH")

faults = []


def fault(text):
    faults.append(text)
    print("FAIL " + text)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set()}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = match.groups()
        x, y = float(x) / units, float(y) / units
        design["rows"].append((x, y, x + int(count_x) * float(step_x) / units,
                               y + max(int(count_y), 1) * 0.27))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)
        elif entry.strip().startswith("-"):
            name, master = entry.split()[1:3]
            design["components"][name.replace("\\", "")] = (master, None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+\S+", entry)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        design["pins"][name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "at": (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in section.group(1).split(";\n"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        design["nets"][match.group(1).replace("\\", "")] = [(c.replace("\\", ""), p.replace("\\", "")) for c, p in pins]

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section.group(1)))
    return design


def layer_number(name):
    match = re.match(r"M(\d+)$", name or "")
    return int(match.group(1)) if match else 0


def box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def gap(first, second):
    dx = max(second[0] - first[2], first[0] - second[2], 0.0)
    dy = max(second[1] - first[3], first[1] - second[3], 0.0)
    return math.hypot(dx, dy) if dx and dy else max(dx, dy)


def check_placement(design, sizes, core_width):
    print("check: macros and keep-outs")
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[3] for r in design["rows"]))
    macros = {n: c for n, c in design["components"].items() if c[0].startswith("fakeram")}
    if len(macros) != 7:
        fault(f"expected 7 SRAMs, found {len(macros)}")
    for name, component in macros.items():
        key = next((k for k in ORIENTATIONS if k in name), None)
        if key is None:
            fault(f"SRAM {name} has no place in the plan")
        elif component[3] != ORIENTATIONS[key]:
            fault(f"SRAM {name} is {component[3]}, the plan has {ORIENTATIONS[key]}")
    boxes = {n: box(c, sizes) for n, c in macros.items()}
    for name, bounds in boxes.items():
        below = [b for other, b in boxes.items() if other != name and abs(bounds[1] - b[3] - STACK_GAP_UM) < 0.01
                 and b[0] < bounds[2] and bounds[0] < b[2]]
        if abs(bounds[1] - core[1]) > 0.01 and not below:
            fault(f"SRAM {name} neither stands on the south core edge nor {STACK_GAP_UM} um above another SRAM")

    # Columns, by x extent of the SRAMs that overlap
    spans = sorted((box(c, sizes)[0], box(c, sizes)[2]) for c in macros.values())
    columns = []
    for left, right in spans:
        if columns and left <= columns[-1][1] + 0.01:
            columns[-1][1] = max(columns[-1][1], right)
        else:
            columns.append([left, right])
    if len(columns) != 4:
        fault(f"expected 4 SRAM columns, found {len(columns)}")
    else:
        if abs(columns[0][0] - core[0]) > 0.06 or abs(core[2] - columns[-1][1]) > 0.06:
            fault("the SRAM columns are not flush with the west and east core edges")
        expected = (core_width - sum(right - left for left, right in columns)) / (len(columns) - 1)
        for first, second in zip(columns, columns[1:]):
            channel = second[0] - first[1]
            if abs(channel - expected) > CHANNEL_TOLERANCE_UM:
                fault(f"channel of {channel:.2f} um between columns, the settings' outline gives {expected:.2f} um")
        print(f"check: channels {', '.join(f'{b[0] - a[1]:.2f}' for a, b in zip(columns, columns[1:]))} um")

    # Keep-outs round the SRAMs
    macro_boxes = [box(c, sizes) for c in macros.values()]
    near = 0
    cell_area = 0.0
    for name, component in design["components"].items():
        if component[0].startswith("fakeram") or component[1] is None:
            continue
        if component[0] not in sizes:
            fault(f"no LEF size for {component[0]}")
            continue
        bounds = box(component, sizes)
        cell_area += (bounds[2] - bounds[0]) * (bounds[3] - bounds[1])
        if any(gap(bounds, m) < MACRO_HALO_UM - 1e-3 for m in macro_boxes):
            near += 1
    if near:
        fault(f"{near} cells inside the {MACRO_HALO_UM} um keep-out of the SRAMs")

    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in macro_boxes)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cell_area + macro_area) / core_area
    print(f"check: utilization {100 * utilization:.1f}% of {core_area:.0f} um2")
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        fault(f"utilization {100 * utilization:.1f}%, target {UTILIZATION[0] * 100:.0f} to {UTILIZATION[1] * 100:.0f}%")


def check_pins(design):
    print("check: pin side and order")
    die = design["die"]
    signals = [(n, p) for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")]
    placed = []
    for name, pin in signals:
        if pin["at"] is None:
            fault(f"pin {name} is not placed")
            continue
        if abs(pin["at"][1] - die[3]) > 0.5:
            fault(f"pin {name} is not on the north edge")
        if layer_number(pin["layer"]) > TOP_LAYER:
            fault(f"pin {name} is on {pin['layer']}, above M{TOP_LAYER}")
        group = next((i for i, prefix in enumerate(PIN_ORDER)
                      if name == prefix or name.startswith(prefix)), None)
        if group is None:
            fault(f"pin {name} belongs to no group of the plan")
            continue
        placed.append((pin["at"][0], group, name))
    placed.sort()
    out_of_order = [name for (_, group, name), (_, before, _) in zip(placed[1:], placed) if group < before]
    if out_of_order:
        fault(f"{len(out_of_order)} pins out of the plan's order, first {out_of_order[0]}")
    record = [x for x, group, _ in placed if group == PIN_ORDER.index("rec_")]
    if record:
        centre = (min(record) + max(record)) / 2
        middle = (die[0] + die[2]) / 2
        if abs(centre - middle) > CENTRE_TOLERANCE_UM:
            fault(f"rec_ pins are centred at {centre:.2f} um, the edge at {middle:.2f} um")
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") and pin["layer"] and layer_number(pin["layer"]) != TOP_LAYER:
            fault(f"supply pin {name} is on {pin['layer']}, the plan has M{TOP_LAYER}")


def check_chains(design, chain_count):
    print("check: scan chains")
    loads = {}
    for net, pins in design["nets"].items():
        for component, pin in pins:
            loads.setdefault(net, []).append((component, pin))
    flops = {n for n, c in design["components"].items() if SCAN_FLOP.match(c[0])}
    pin_of = {}
    for net, pins in design["nets"].items():
        for component, pin in pins:
            pin_of[(component, pin)] = net
    def next_flop(net, depth=0):
        """The scan flop whose SI the net reaches, through buffers."""
        for component, pin in loads.get(net, []):
            if component in flops and pin == "SI":
                return component
        if depth < 8:
            for component, pin in loads.get(net, []):
                master = design["components"].get(component, ("",))[0]
                if master.startswith(("BUF", "INV", "HB")) and pin == "A":
                    found = next_flop(pin_of.get((component, "Y")), depth + 1)
                    if found:
                        return found
        return None

    def reaches(net, port, depth=0):
        if ("PIN", port) in loads.get(net, []):
            return True
        return depth < 8 and any(
            reaches(pin_of.get((c, "Y")), port, depth + 1) for c, p in loads.get(net, [])
            if design["components"].get(c, ("",))[0].startswith(("BUF", "INV", "HB")) and p == "A")

    lengths = []
    for chain in range(chain_count):
        port = f"scan_in[{chain}]"
        net = next((n for n, pins in design["nets"].items() if ("PIN", port) in pins), None)
        length = 0
        seen = set()
        while net is not None:
            flop = next_flop(net)
            if flop is None or flop in seen:
                break
            seen.add(flop)
            length += 1
            net = pin_of.get((flop, "QN"))
        if net is None or not reaches(net, f"scan_out[{chain}]"):
            fault(f"chain {chain} does not reach scan_out[{chain}]")
        lengths.append(length)
        if length > CHAIN_MAX:
            fault(f"chain {chain} holds {length} flops, more than {CHAIN_MAX}")
    stitched = sum(lengths)
    if stitched != len(flops):
        fault(f"{len(flops) - stitched} of {len(flops)} scan flops are on no chain")
    print(f"check: {chain_count} chains of {min(lengths)} to {max(lengths)} flops")


def check_settings(path):
    print("check: flow settings")
    with open(path) as handle:
        text = handle.read()
    values = dict(re.findall(r"^set (\w+) (\S+)$", text, re.M))
    for key in ("signal_layers", "clock_layers"):
        top = values.get(key, "").split("-")[-1]
        if layer_number(top) != TOP_LAYER:
            fault(f"{key} ends at {top or 'nothing'}, the plan has M{TOP_LAYER}")
    if float(values.get("macro_halo", 0)) < MACRO_HALO_UM:
        fault(f"macro_halo is below {MACRO_HALO_UM} um")
    if int(values.get("scan_max_length", 0)) > CHAIN_MAX or "scan_max_length" not in values:
        fault(f"scan_max_length is not at most {CHAIN_MAX}")
    margin = re.search(r"^set core_margin \{([^}]*)\}", text, re.M)
    if "die_width" not in values or not margin or len(margin.group(1).split()) != 4:
        fault("the settings give no die_width or no core_margin of four edges")
        return None
    _, _, west, east = (float(value) for value in margin.group(1).split())
    return float(values["die_width"]) - west - east



def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/bfd_slice/setup.tcl")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    arguments = parser.parse_args()

    lefs = glob.glob(os.path.join(arguments.lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))
    lefs += [os.path.join(arguments.lef_dir, f"{m}.lef")
             for m in ("fakeram_256x128", "fakeram_256x64", "fakeram7_64x256")]
    missing = [path for path in lefs if not os.path.exists(path)]
    if missing or not lefs:
        print(f"FAIL LEF files missing: {missing}")
        return 1
    print(f"check: reading {arguments.def_file}")
    sizes = read_lef_sizes(lefs)
    design = read_def(arguments.def_file)
    if not design["components"] or not design["pins"]:
        print("FAIL the DEF holds no components or pins")
        return 1
    core_width = check_settings(arguments.settings)
    if core_width is None:
        print(f"floorplan check: {len(faults)} failed")
        return 1
    chain_count = len([name for name in design["pins"] if name.startswith("scan_in[")])
    check_placement(design, sizes, core_width)
    check_pins(design)
    check_chains(design, chain_count)
    if faults:
        print(f"floorplan check: {len(faults)} failed")
        return 1
    print("floorplan check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
