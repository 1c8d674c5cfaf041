#!/usr/bin/env python3
"""Cut a routed net back from a pin that it loses, keeping its upper wires."""
import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
VIA_LAYERS = re.compile(r"^VIA(\d)(\d)")
# A wire on the kept layer shorter than this, left as a stub, gets a patch
# of PATCH_LENGTH along it (M4: 24 nm wide, 0.002 um2 at the least)
STUB_LENGTH = 60
PATCH_LENGTH = 100
ORIENTED = {"N", "S", "FN", "FS"}


def say(text):
    print(f"cut: {text}", flush=True)


def fail(text):
    print(f"cut: FAIL {text}", flush=True)
    sys.exit(1)


def read_cells(lef_paths):
    """Cell sizes and signal pin rectangles on M1 and M2, in um, by master."""
    cells = {}
    master = pin = layer = None
    for path in lef_paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master, pin = words[1], None
                    cells[master] = {"size": None, "pins": {}}
                elif master and words[:1] == ["SIZE"]:
                    cells[master]["size"] = (float(words[1]), float(words[3]))
                elif master and words[:1] == ["PIN"]:
                    pin = words[1]
                elif master and pin and words[:1] == ["LAYER"]:
                    layer = words[1]
                elif master and pin and words[:1] == ["RECT"] and layer in ("M1", "M2"):
                    x1, y1, x2, y2 = (float(word) for word in words[1:5])
                    cells[master]["pins"].setdefault(pin, []).append((int(layer[1:]), x1, y1, x2, y2))
                elif words[:2] == ["END", pin]:
                    pin = None
    return cells


def place_rect(rect, origin, size, orient, units):
    """A cell's rectangle in DEF units at its place and orientation."""
    level, x1, y1, x2, y2 = rect
    width, height = size
    if orient in ("S", "FN"):
        x1, x2 = width - x2, width - x1
    if orient in ("S", "FS"):
        y1, y2 = height - y2, height - y1
    return (level, origin[0] + round(x1 * units), origin[1] + round(y1 * units),
            origin[0] + round(x2 * units), origin[1] + round(y2 * units))


def statements(body):
    """A net entry's routing, one statement a line: + ROUTED or NEW, layer, and the rest."""
    text = body.replace("\n", " ")
    parts = re.split(r"(\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD|NEW)", text)
    found = []
    for index in range(1, len(parts) - 1, 2):
        rest = parts[index + 1].strip()
        rest = re.split(r"\s\+ (?!RECT|MASK)", " " + rest)[0].strip()
        if rest:
            found.append(rest)
    return found


def parse(statement):
    """A statement as (kind, layer, points, extra): a wire, a via or a patch."""
    words = statement.split()
    layer = words[0]
    points = []
    x = y = None
    for match in POINT.finditer(statement.split("RECT")[0]):
        px, py = match.groups()
        x = x if px == "*" else int(px)
        y = y if py == "*" else int(py)
        points.append((x, y))
    tail = POINT.sub("", statement.split("RECT")[0]).split()[1:]
    names = [word for word in tail if not word.isdigit() and word not in ("MASK",) and not re.match(r"^\d+$", word)]
    if "RECT" in statement:
        return "patch", layer, points, None
    if len(points) == 1 and names:
        return "via", layer, points, names[-1]
    if len(points) >= 2:
        return "wire", layer, points, None
    return "other", layer, points, None


def metal(layer):
    return int(layer[1:]) if re.match(r"^M\d+$", layer) else 0


def cut(body, rects, keep_from):
    """Remove the branch that runs from its end on the pin's rectangles up to
    the first junction, or to the first wire or via wholly on metal
    keep_from or above, which stays with every patch on it."""
    items = [parse(statement) for statement in statements(body)]
    if not items:
        fail("the net has no wiring to cut")
    for statement, (kind, layer, points, name) in zip(statements(body), items):
        if kind == "other" or not points:
            fail(f"cannot read the wiring statement '{statement}'")

    # Graph of nodes (metal, x, y); each item's ends and the points of other
    # items that lie on a wire
    nodes_of = []
    for kind, layer, points, name in items:
        if kind == "via":
            match = VIA_LAYERS.match(name or "")
            if not match:
                fail(f"via {name} has no layer pair in its name")
            low, high = int(match.group(1)), int(match.group(2))
            x, y = points[0]
            nodes_of.append([(low, x, y), (high, x, y)])
        elif kind == "wire":
            nodes_of.append([(metal(layer), x, y) for x, y in points])
        else:
            x, y = points[0]
            nodes_of.append([(metal(layer), x, y)])
    all_nodes = {node for nodes in nodes_of for node in nodes}
    for index, (kind, layer, points, name) in enumerate(items):
        if kind != "wire":
            continue
        level = metal(layer)
        (x1, y1), (x2, y2) = points[0], points[-1]
        for node in all_nodes:
            if node[0] == level and min(x1, x2) <= node[1] <= max(x1, x2) and min(y1, y2) <= node[2] <= max(y1, y2):
                if node not in nodes_of[index]:
                    nodes_of[index].append(node)

    def degree(node, removed):
        return sum(1 for index, nodes in enumerate(nodes_of)
                   if index not in removed and items[index][0] in ("wire", "via") and node in nodes)

    # Start at the end that lands on the pin: a leaf node on one of its
    # rectangles
    starts = [node for node in all_nodes if degree(node, set()) == 1 and any(
        node[0] == level and x1 <= node[1] <= x2 and y1 <= node[2] <= y2 for level, x1, y1, x2, y2 in rects)]
    if len(starts) != 1:
        fail(f"expected one wire end on the pin, found {len(starts)}")
    removed = set()
    patches = []
    frontier = [starts[0]]
    while frontier:
        node = frontier.pop()
        if degree(node, removed) == 1:
            index = next(index for index, nodes in enumerate(nodes_of)
                         if index not in removed and items[index][0] in ("wire", "via") and node in nodes)
            if min(item[0] for item in nodes_of[index]) < keep_from:
                removed.add(index)
                frontier.extend(other for other in nodes_of[index] if other != node)
            elif items[index][0] == "wire" and node[0] == keep_from:
                # A short stub left on its own may fall below the layer's
                # minimum area: widen it along its direction at the cut
                (x1, y1), (x2, y2) = items[index][2][0], items[index][2][-1]
                if abs(x2 - x1) + abs(y2 - y1) < STUB_LENGTH:
                    half = PATCH_LENGTH // 2
                    box = f"( -{half} -12 {half} 12 )" if y1 == y2 else f"( -12 -{half} 12 {half} )"
                    patches.append(f"M{node[0]} ( {node[1]} {node[2]} ) RECT {box}")

        # Patches go with a node that nothing reaches any more
        if degree(node, removed) == 0:
            for index, nodes in enumerate(nodes_of):
                if items[index][0] == "patch" and node in nodes:
                    removed.add(index)
    kept = [statement for index, statement in enumerate(statements(body)) if index not in removed] + patches
    return kept, [statements(body)[index] for index in sorted(removed)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="patched DEF, changed in place")
    parser.add_argument("--cuts", required=True, help="lines of: net instance pin")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the instances' sizes")
    parser.add_argument("--keep-from", type=int, default=4, help="lowest metal whose wires stay")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_cells(args.lef)
    with open(args.def_file) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    with open(args.cuts) as handle:
        cuts = [line.split() for line in handle if line.strip()]
    for net, instance, pin in cuts:
        component = re.search(r"^\s*- " + re.escape(instance) + r" (\S+) .*?\( (-?\d+) (-?\d+) \) (\S+)", text, re.M)
        if not component:
            fail(f"no component {instance}")
        master, x, y, orient = component.group(1), int(component.group(2)), int(component.group(3)), component.group(4)
        if orient not in ORIENTED or master not in cells or pin not in cells[master]["pins"]:
            fail(f"{instance}: unknown orientation {orient}, master {master} or pin {pin}")
        rects = [place_rect(rect, (x, y), cells[master]["size"], orient, units) for rect in cells[master]["pins"][pin]]
        nets = re.search(r"^NETS \d+ ;", text, re.M)
        entry = nets and re.compile(r"(^\s*- " + re.escape(net) + r" [^;]*?)(\+ ROUTED[^;]*?)(\s*;)", re.M).search(
            text, nets.end())
        if not entry:
            fail(f"net {net} has no routed entry")
        kept, removed = cut(entry.group(2), rects, args.keep_from)
        if not kept:
            fail(f"net {net} would keep no wire")
        wiring = "+ ROUTED " + "\n      NEW ".join(kept)
        text = text[:entry.start(2)] + wiring + text[entry.end(2):]
        say(f"{net}: {len(removed)} shapes taken off towards {instance}/{pin}, {len(kept)} kept")
        for statement in removed:
            say(f"  {statement}")
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
