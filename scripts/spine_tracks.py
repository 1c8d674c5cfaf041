#!/usr/bin/env python3
"""Routed wires across the top's spine."""
import argparse
import re
import sys

HORIZONTAL = ("M2", "M4", "M6")
CUTS = (96.0, 150.0, 200.0, 250.0, 301.0, 315.5, 350.0, 400.0, 430.0, 470.0, 501.0, 543.5, 600.0, 650.0, 700.0, 760.0)
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(message):
    print(f"spine: FAIL {message}")
    sys.exit(1)


def statements(path):
    """Yield (section, statement) for every statement of the DEF."""
    section = None
    buffer = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not buffer:
                word = stripped.split(maxsplit=1)[0] if stripped else ""
                if word in ("COMPONENTS", "SPECIALNETS", "NETS", "PINS", "VIAS"):
                    section = word
                    continue
                if word == "END":
                    section = None
                    continue
            buffer.append(stripped)
            if stripped.endswith(";"):
                yield section, " ".join(buffer)
                buffer = []


def wire_parts(statement):
    """Routed parts of a net: (layer, width or None, text)."""
    body = re.split(r"\+ (?:ROUTED|FIXED|COVER)\s", statement, maxsplit=1)
    if len(body) < 2:
        return
    for part in re.split(r"\sNEW\s", body[1]):
        fields = part.split(None, 2)
        if len(fields) < 2:
            continue
        width = int(fields[1]) if fields[1].isdigit() else None
        yield fields[0], width, part


def segments(text):
    """Straight pieces between the points of one routed part."""
    text = re.sub(r"(RECT|VIRTUAL) \([^)]*\)", "", text)
    points = []
    for x, y in POINT.findall(text):
        x = points[-1][0] if x == "*" else int(x)
        y = points[-1][1] if y == "*" else int(y)
        points.append((x, y))
    return zip(points, points[1:])


def read_congestion(path, box, scale):
    """Congestion entries of the global router inside and outside a box."""
    inside = []
    outside = 0
    with open(path) as handle:
        text = handle.read()
    for kind, capacity, usage, over, bbox in re.findall(
            r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+) congestion:(\d+).*?bbox = (\([^)]*\) - \([^)]*\))",
            text, re.S):
        x1, y1, x2, y2 = (float(value) * scale for value in re.findall(r"[\d.]+", bbox))
        if box[0] <= (x1 + x2) / 2 <= box[2] and box[1] <= (y1 + y2) / 2 <= box[3]:
            inside.append((kind, int(capacity), int(usage), int(over), (x1 + x2) / 2 / scale))
        else:
            outside += 1
    return inside, outside


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed DEF of bfd_top")
    parser.add_argument("--cuts", type=float, nargs="+", default=CUTS, help="x of the vertical cuts, um")
    parser.add_argument("--congestion", help="congestion report of the global router")
    parser.add_argument("--lef", nargs="*", default=[], help="cell LEFs, for the cell area in the spine")
    args = parser.parse_args()

    scale = 1000
    die = None
    tracks = {layer: [] for layer in HORIZONTAL}
    pitches = {}
    slices = []
    straps = {layer: [] for layer in HORIZONTAL}
    spine = None
    cuts = None
    crossings = {}
    nets_across = {}
    net_count = 0
    sizes = {}
    placed = []

    # Cell sizes
    for path in args.lef:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail(error)
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = float(width) * float(height)
    if args.lef:
        print(f"spine: {len(sizes)} cell sizes from {len(args.lef)} LEFs")

    print(f"spine: reading {args.def_file}")
    try:
        for section, statement in statements(args.def_file):
            if section is None:
                if statement.startswith("UNITS DISTANCE MICRONS"):
                    scale = int(statement.split()[3])
                elif statement.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", statement)]
                elif statement.startswith("TRACKS Y"):
                    _, _, start, _, count, _, step, _, layer, _ = statement.split()
                    # M2 has seven tracks in each 0.27 um row, on seven
                    # patterns, so it gets their mean pitch
                    if layer in tracks:
                        tracks[layer] += [int(start) + k * int(step) for k in range(int(count))]
                        pitches[layer] = int(step) if layer != "M2" else 270 * scale // 1000 // 7
                continue

            if section == "COMPONENTS":
                match = re.match(r"- (\S+) bfd_slice \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", statement)
                if match:
                    slices.append((match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)))
                elif sizes:
                    match = re.match(r"- \S+ (\S+) .*?\+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", statement)
                    if match:
                        placed.append((match.group(1), int(match.group(2)), int(match.group(3))))
                continue

            # Find the spine once the slices are known. The north row
            # stands flush with the die's north edge, which gives the
            # slice height.
            if spine is None and section in ("SPECIALNETS", "NETS"):
                south = [y for _, _, y, orientation in slices if orientation == "N"]
                north = [y for _, _, y, orientation in slices if orientation == "FS"]
                if not south or not north or not die:
                    fail("no slices in both rows, or no die area")
                slice_height = die[3] - min(north)
                spine = (max(south) + slice_height, min(north))
                cuts = [round(cut * scale) for cut in args.cuts]
                nets_across = {cut: set() for cut in cuts}
                print(f"spine: {len(slices)} slices, spine y {spine[0] / scale:.3f} to {spine[1] / scale:.3f} um"
                      f" ({(spine[1] - spine[0]) / scale:.3f} um)")

            if section == "SPECIALNETS":
                for layer, width, text in wire_parts(statement):
                    if layer in straps and width:
                        for (x1, y1), (x2, y2) in segments(text):
                            if y1 == y2 and spine[0] < y1 < spine[1]:
                                straps[layer].append((min(x1, x2), max(x1, x2), y1, width))
                continue

            if section != "NETS":
                continue
            net_count += 1
            if net_count % 10000 == 0:
                print(f"spine: {net_count} nets read")
            name = statement.split()[1]
            for layer, _, text in wire_parts(statement):
                for (x1, y1), (x2, y2) in segments(text):
                    if y1 != y2 or not spine[0] < y1 < spine[1]:
                        continue
                    low, high = min(x1, x2), max(x1, x2)
                    for cut in cuts:
                        if low < cut < high:
                            crossings[(cut, layer)] = crossings.get((cut, layer), 0) + 1
                            nets_across[cut].add(name)
    except OSError as error:
        fail(error)
    if spine is None or not net_count:
        fail("no routed net found")
    if not all(tracks.values()):
        fail("no horizontal tracks on " + ", ".join(layer for layer in HORIZONTAL if not tracks[layer]))
    print(f"spine: {net_count} nets read")

    # Tracks of each layer inside the spine, and those under the straps.
    # A track is taken when a strap overlaps its wire and spacing.
    low, high = spine
    height = (high - low) / scale
    inside = {layer: [y for y in tracks[layer] if low < y < high] for layer in HORIZONTAL}
    print()
    print(f"Tracks across the spine ({height:.3f} um)")
    print(f"{'x (um)':>8} " + " ".join(f"{layer + ' used/free':>16}" for layer in HORIZONTAL)
          + f" {'all used/free':>16} {'use':>6} {'nets':>6}")
    worst = None
    for cut in cuts:
        used_total = 0
        free_total = 0
        cells = []
        for layer in HORIZONTAL:
            reach = pitches[layer]
            taken = set()
            for x1, x2, y, width in straps[layer]:
                if x1 - width // 2 <= cut <= x2 + width // 2:
                    taken.update(t for t in inside[layer] if abs(t - y) < width / 2 + reach)
            free = len(inside[layer]) - len(taken)
            used = crossings.get((cut, layer), 0)
            used_total += used
            free_total += free
            cells.append(f"{used:>7}/{free:<8}")
        share = used_total / free_total if free_total else float("inf")
        print(f"{cut / scale:>8.1f} " + " ".join(f"{cell:>16}" for cell in cells)
              + f" {used_total:>7}/{free_total:<8} {100 * share:>5.1f}% {len(nets_across[cut]):>6}")
        if worst is None or used_total > worst[1]:
            worst = (cut, used_total, free_total)

    # Height that the busiest cut needs at the router's own capacity
    density = {layer: len(inside[layer]) / height for layer in HORIZONTAL}
    print()
    print("Horizontal tracks per um of spine: " + ", ".join(f"{layer} {density[layer]:.2f}" for layer in HORIZONTAL))
    print(f"Busiest cut: x {worst[0] / scale:.1f} um, {worst[1]} wires on {worst[2]} free tracks"
          f" ({100 * worst[1] / worst[2]:.1f}%)")

    # Cell area in the spine east of the west region, fill and taps apart
    if sizes:
        west = min(x for _, x, _, _ in slices)
        area = sum(sizes.get(master, 0.0) for master, x, y in placed
                   if x >= west and low <= y < high and not master.startswith(("FILLER", "DECAP", "TAPCELL")))
        missing = {master for master, _, _ in placed if master not in sizes}
        if missing:
            fail(f"no size for {len(missing)} masters, such as {sorted(missing)[0]}")
        spine_area = (die[2] - west) * (high - low) / scale ** 2
        print(f"Cells in the spine: {area:.0f} um2 of {spine_area:.0f} um2 ({100 * area / spine_area:.1f}%)")

    if args.congestion:
        try:
            entries, outside = read_congestion(args.congestion, (0, low, die[2], high), scale)
        except OSError as error:
            fail(error)
        print()
        print(f"Congestion entries: {len(entries)} in the spine, {outside} elsewhere")
        for kind in ("Horizontal", "Vertical"):
            chosen = [entry for entry in entries if entry[0] == kind]
            if chosen:
                over = max(entry[3] for entry in chosen)
                xs = [entry[4] for entry in chosen]
                print(f"  {kind}: {len(chosen)} gcells, worst {over} tracks over, x {min(xs):.1f} to {max(xs):.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
