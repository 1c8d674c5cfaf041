#!/usr/bin/env python3
"""Top DRC markers on the supply bars of the SRAMs nested in the slices."""
import argparse
import glob
import os
import re
import sys

SLICE_MASTER = "bfd_slice"
M4 = (40, 0)
SIDE_LAYERS = {"x": ((30, 0), (50, 0)), "y": ((20, 0), (40, 0))}


def fail(message):
    print(f"nested drc: FAIL {message}")
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    with open(path) as handle:
        return handle.read()


def def_section(path, name):
    """Lines of one section of a DEF, read without loading the rest."""
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    lines = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith(name + " "):
                inside = True
            elif inside and line.startswith("END " + name):
                return lines
            elif inside:
                lines.append(line)
    fail(f"no {name} section in {path}")


def def_header(path):
    """Units and die area of a DEF."""
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    scale = None
    die = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            if scale and die:
                return scale, die
    fail(f"no units or die area in {path}")


def placements(lines, pattern):
    found = []
    for line in lines:
        match = re.match(r"\s+- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match and re.fullmatch(pattern, match.group(2)):
            found.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
    return found


def to_local(x, y, origin_x, origin_y, width, height, orientation):
    """A point of the parent in the coordinates of a child placed there."""
    dx = x - origin_x
    dy = y - origin_y
    if orientation == "N":
        return dx, dy
    if orientation == "FS":
        return dx, height - dy
    if orientation == "FN":
        return width - dx, dy
    if orientation == "S":
        return width - dx, height - dy
    fail(f"orientation {orientation} is not handled")


def sram_views(paths):
    """Size and M4 supply bars of each SRAM master, from its LEF."""
    views = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            bars = []
            for net in ("VDD", "VSS"):
                pin = re.search(rf"PIN {net}\b(.*?)END {net}\b", body, re.S)
                if not pin:
                    fail(f"{name} has no {net} pin in {path}")
                layer = None
                for line in pin.group(1).splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer == "M4":
                        x1, y1, x2, y2 = (round(float(value) * 1000) for value in words[1:5])
                        bars.append((net, x1, y1, x2, y2))
            views[name] = ((round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000)), bars)
            print(f"nested drc: {name} {len(bars)} M4 supply bars")
    if not views:
        fail("no SRAM macro in the LEFs")
    return views


def via_pads(path):
    """M4 pads of the slice's supply vias, by their side edges: {(x, y_low): (net, box)}."""
    shapes = {}
    for line in def_section(path, "VIAS"):
        match = re.match(r"\s+- (\S+)", line)
        pad = re.search(r"RECT M4 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match and pad:
            shapes[match.group(1)] = tuple(int(value) for value in pad.groups())
    pads = {}
    net = None
    for line in def_section(path, "SPECIALNETS"):
        start = re.match(r"\s+- (\S+)", line)
        if start:
            net = start.group(1)
        match = re.search(r"\( (-?\d+) (-?\d+) \) (\S+)\s*;?\s*$", line)
        if match and match.group(3) in shapes:
            x = int(match.group(1))
            y = int(match.group(2))
            x1, y1, x2, y2 = shapes[match.group(3)]
            box = (x + x1, y + y1, x + x2, y + y2)
            pads[(box[0], box[1])] = (net, box)
            pads[(box[2], box[1])] = (net, box)
    print(f"nested drc: {len(pads) // 2} M4 via pads in the slice's supply vias")
    return pads


def window_extents(folder, klayout):
    """Extent of every window GDS of the slice's run, in nm."""
    if not os.path.isdir(folder):
        fail(f"missing input {folder}")
    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")), key=lambda p: int(re.findall(r"\d+", os.path.basename(p))[0]))
    if not paths:
        fail(f"no window GDS in {folder}")
    windows = []
    for path in paths:
        layout = klayout.Layout()
        layout.read(path)
        top = layout.top_cells()[0]
        sides = {}
        for side, layers in SIDE_LAYERS.items():
            boxes = []
            for layer, datatype in layers:
                index = layout.find_layer(layer, datatype)
                if index is not None:
                    region = klayout.Region(top.begin_shapes_rec(index))
                    if not region.is_empty():
                        boxes.append(region.bbox().to_dtype(layout.dbu))
            if not boxes:
                fail(f"{path} has no routing on which to read its extent")
            if side == "x":
                sides[side] = (min(box.left for box in boxes), max(box.right for box in boxes))
            else:
                sides[side] = (min(box.bottom for box in boxes), max(box.top for box in boxes))
        extent = tuple(round(value * 1000) for value in (sides["x"][0], sides["y"][0], sides["x"][1], sides["y"][1]))
        windows.append((os.path.basename(path)[:-4], path, extent))
    print(f"nested drc: {len(windows)} windows of the slice's run")
    return windows


def merged_shape_at(klayout, path, points):
    """Width and height of the merged M4 shape under each point of a window GDS, in nm."""
    layout = klayout.Layout()
    layout.read(path)
    top = layout.top_cells()[0]
    index = layout.find_layer(*M4)
    if index is None:
        return {point: None for point in points}
    scale = 1000 * layout.dbu
    merged = klayout.Region(top.begin_shapes_rec(index)).merged()
    found = {}
    for point in points:
        probe = klayout.Box(*(round(value / scale) for value in (point[0] - 1, point[1] - 1, point[0] + 1, point[1] + 1)))
        hits = list(merged.interacting(klayout.Region(probe)).each())
        if not hits:
            found[point] = None
            continue
        box = max((shape.bbox() for shape in hits), key=lambda item: item.width())
        found[point] = (round(box.width() * scale), round(box.height() * scale))
    return found


def lyrdb_count(path, rule):
    text = read_text(path)
    return len(re.findall(rf"<category>'{re.escape(rule)}'</category>", text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("violations", help="the top's drc/violations.txt")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice-drc", required=True, help="drc folder of the slice's sign-off run")
    parser.add_argument("--sram-lef", nargs="+", required=True)
    parser.add_argument("--rule", default="M4.W.3")
    parser.add_argument("--margin", type=float, default=0.6, help="um of each window GDS outside the checked window")
    args = parser.parse_args()

    try:
        import klayout.db as klayout
    except ImportError:
        fail("the klayout Python module is needed (run with $PYTHON_EXE)")

    # Slices, SRAMs and the slice's via pads
    top_scale, _ = def_header(args.top_def)
    slice_scale, slice_die = def_header(args.slice_def)
    if top_scale != 1000 or slice_scale != 1000:
        fail("DEF units other than 1000 per um are not handled")
    slice_width, slice_height = slice_die[2] - slice_die[0], slice_die[3] - slice_die[1]
    slices = placements(def_section(args.top_def, "COMPONENTS"), SLICE_MASTER)
    print(f"nested drc: {len(slices)} slices in the top")
    views = sram_views(args.sram_lef)
    srams = placements(def_section(args.slice_def, "COMPONENTS"), "|".join(map(re.escape, views)))
    print(f"nested drc: {len(srams)} SRAMs in the slice")
    if not slices or not srams:
        fail("no slice in the top or no SRAM in the slice")
    pads = via_pads(args.slice_def)
    windows = window_extents(args.slice_drc, klayout)

    # Markers of the rule, as edges in nm
    markers = []
    for line in read_text(args.violations).splitlines():
        fields = line.split()
        if fields[:1] != [args.rule]:
            continue
        if len(fields) != 5:
            fail(f"unreadable marker line: {line}")
        markers.append(tuple(round(float(value) * 1000) for value in fields[1:]))
    print(f"nested drc: {len(markers)} {args.rule} markers in the top")
    if not markers:
        fail(f"no {args.rule} marker in {args.violations}")

    # Map each marker into its slice, SRAM and supply bar
    rows = {}
    unmapped = []
    for x1, y1, x2, y2 in markers:
        middle_x, middle_y = (x1 + x2) // 2, (y1 + y2) // 2
        home = None
        for name, _, sx, sy, orientation in slices:
            if sx <= middle_x <= sx + slice_width and sy <= middle_y <= sy + slice_height:
                home = (name, sx, sy, orientation)
        if home is None:
            unmapped.append(((x1, y1, x2, y2), "outside every slice"))
            continue
        name, sx, sy, orientation = home
        corners = [to_local(x, y, sx, sy, slice_width, slice_height, orientation) for x, y in ((x1, y1), (x2, y2))]
        local = (min(c[0] for c in corners), min(c[1] for c in corners), max(c[0] for c in corners), max(c[1] for c in corners))
        point = ((local[0] + local[2]) // 2, (local[1] + local[3]) // 2)

        sram = None
        for instance, master, mx, my, morient in srams:
            (width, height), bars = views[master]
            if mx <= point[0] <= mx + width and my <= point[1] <= my + height:
                sram = (instance, master, mx, my, morient)
        if sram is None:
            unmapped.append(((x1, y1, x2, y2), "outside every SRAM"))
            continue
        instance, master, mx, my, morient = sram
        (width, height), bars = views[master]
        inner = to_local(point[0], point[1], mx, my, width, height, morient)
        bar = next((net for net, bx1, by1, bx2, by2 in bars
                    if bx1 <= inner[0] <= bx2 and by1 <= inner[1] <= by2), None)
        pad = pads.get((local[0], local[1]))
        row = rows.setdefault(instance, {"master": master, "orientation": morient, "markers": 0,
                                         "VDD": 0, "VSS": 0, "off_bar": 0, "pads": set(), "no_pad": 0,
                                         "net_differs": 0, "slices": set(), "points": set()})
        row["markers"] += 1
        row["slices"].add(name)
        row["points"].add(point)
        if bar is None:
            row["off_bar"] += 1
        else:
            row[bar] += 1
        if pad is None:
            row["no_pad"] += 1
        else:
            row["pads"].add(pad[1])
            if bar is not None and pad[0] != bar:
                row["net_differs"] += 1
    print(f"nested drc: {sum(row['markers'] for row in rows.values())} markers mapped into {len(rows)} SRAMs")

    # Slice-level positions that the slice's own run checked
    margin = round(args.margin * 1000)
    checked = {}
    fringe = 0
    for instance, row in rows.items():
        for point in row["points"]:
            for window, path, (wx1, wy1, wx2, wy2) in windows:
                if wx1 + margin <= point[0] <= wx2 - margin and wy1 + margin <= point[1] <= wy2 - margin:
                    checked.setdefault((window, path), []).append((instance, point))
                elif wx1 <= point[0] <= wx2 and wy1 <= point[1] <= wy2:
                    fringe += 1

    # Look at the slice's window GDS at each of those positions
    window_rows = []
    for (window, path), found in sorted(checked.items()):
        print(f"nested drc: reading {path}")
        shapes = merged_shape_at(klayout, path, [point for _, point in found])
        lyrdb = path[:-4] + ".lyrdb"
        count = lyrdb_count(lyrdb, args.rule)
        for instance in sorted({instance for instance, _ in found}):
            points = [point for name, point in found if name == instance]
            full = min(bx2 - bx1 for _, bx1, _, bx2, _ in views[rows[instance]["master"]][1])
            merged = sum(1 for point in points if shapes[point] and shapes[point][0] >= full)
            alone = sum(1 for point in points if shapes[point] and shapes[point][0] < full)
            missing = sum(1 for point in points if not shapes[point])
            sizes = sorted({shapes[point] for point in points if shapes[point]})
            window_rows.append((window, instance, len(points), merged, alone, missing, sizes, count))

    # Report
    print()
    print(f"{args.rule} markers of the top by nested SRAM, in slice coordinates")
    header = (f"{'SRAM':<36} {'master':<16} {'orient':<6} {'markers':>7} {'slices':>6} {'VDD':>5} {'VSS':>5}"
              f" {'off bar':>7} {'pad edges':>9} {'pads':>5}")
    print(header)
    for instance, row in sorted(rows.items()):
        print(f"{instance:<36} {row['master']:<16} {row['orientation']:<6} {row['markers']:>7} {len(row['slices']):>6}"
              f" {row['VDD']:>5} {row['VSS']:>5} {row['off_bar']:>7} {row['markers'] - row['no_pad']:>9} {len(row['pads']):>5}")
    total = sum(row["markers"] for row in rows.values())
    print(f"{'all':<36} {'':<16} {'':<6} {total:>7} {'':>6} {sum(r['VDD'] for r in rows.values()):>5}"
          f" {sum(r['VSS'] for r in rows.values()):>5} {sum(r['off_bar'] for r in rows.values()):>7}"
          f" {total - sum(r['no_pad'] for r in rows.values()):>9} {sum(len(r['pads']) for r in rows.values()):>5}")
    sizes = sorted({(box[2] - box[0], box[3] - box[1]) for row in rows.values() for box in row["pads"]})
    print("Pad sizes (nm): " + ", ".join(f"{w} x {h}" for w, h in sizes))
    print()
    print(f"Marker positions inside the slice run's {len(windows)} windows ({args.margin} um margin taken off each GDS)")
    print(f"{'window':<10} {'SRAM':<36} {'positions':>9} {'bar merged':>10} {'pad alone':>9} {'no M4':>5}"
          f" {'merged shapes (nm)':<24} {args.rule + ' in lyrdb':>14}")
    for window, instance, positions, merged, alone, missing, sizes, count in window_rows:
        shown = ", ".join(f"{w}x{h}" for w, h in sizes[:2])
        print(f"{window:<10} {instance:<36} {positions:>9} {merged:>10} {alone:>9} {missing:>5} {shown:<24} {count:>14}")
    if not window_rows:
        print("none")
    print(f"{fringe} positions lie only in a window's margin")

    problems = len(unmapped) + sum(row["off_bar"] + row["no_pad"] + row["net_differs"] for row in rows.values())
    for marker, reason in unmapped[:10]:
        print(f"nested drc: FAIL marker {marker} lies {reason}")
    if problems:
        print(f"nested drc: FAIL {problems} markers are not a via pad on an SRAM supply bar")
        return 1
    print("nested drc: every marker is the side of a slice via pad on an SRAM supply bar")
    return 0


if __name__ == "__main__":
    sys.exit(main())
