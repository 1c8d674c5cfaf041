#!/usr/bin/env python3
"""Compare two DEFs of one level: only supply metal inside macros may differ."""
import argparse
import re
import sys

SHAPE = re.compile(r"(?:\+ ROUTED|NEW) (M\d) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) "
                   r"(?:\( (-?\d+|\*) (-?\d+|\*) \)|(\S+))")
COMPONENT = re.compile(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
MACRO = re.compile(r"^MACRO (\S+)")
SIZE = re.compile(r"^\s*SIZE ([\d.]+) BY ([\d.]+)")


def say(text):
    print(f"def compare: {text}", flush=True)


def sections(path):
    """Split a DEF into its sections, SPECIALNETS apart."""
    outside, special = [], []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                inside = False
                continue
            (special if inside else outside).append(line.rstrip("\n"))
    if not special:
        raise ValueError(f"{path}: no SPECIALNETS section")
    return outside, special


def shapes(lines):
    """Each special wire segment as (net, layer, width, points), counted."""
    found = {}
    net = None
    for line in lines:
        text = line.strip()
        if text.startswith("- "):
            net = text.split()[1]
        for match in SHAPE.finditer(text):
            layer, width, _, x0, y0, x1, y1, via = match.groups()
            end = via if via else f"{x1} {y1}"
            key = (net, layer, int(width), f"{x0} {y0}", end)
            found[key] = found.get(key, 0) + 1
    return found


def footprints(outside, lefs, units):
    """Boxes of the macros placed in the DEF, in database units."""
    sizes = {}
    for path in lefs:
        name = None
        with open(path) as handle:
            for line in handle:
                match = MACRO.match(line)
                if match:
                    name = match.group(1)
                match = SIZE.match(line)
                if match and name:
                    sizes[name] = (round(float(match.group(1)) * units), round(float(match.group(2)) * units))
    boxes = []
    for line in outside:
        match = COMPONENT.match(line)
        if not match or match.group(2) not in sizes:
            continue
        width, height = sizes[match.group(2)]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(match.group(3)), int(match.group(4))
        boxes.append((x, y, x + width, y + height))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("changed")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the macros whose footprint may change")
    parser.add_argument("--layer", default="M4")
    args = parser.parse_args()

    try:
        old_outside, old_special = sections(args.reference)
        new_outside, new_special = sections(args.changed)
    except (OSError, ValueError) as error:
        say(f"FAIL {error}")
        return 1

    # Every section but the supply nets, line by line
    failures = 0
    if old_outside != new_outside:
        changed = sum(1 for a, b in zip(old_outside, new_outside) if a != b) + abs(len(old_outside) - len(new_outside))
        say(f"FAIL {changed} lines differ outside SPECIALNETS (components, pins, signal nets)")
        failures += 1
    else:
        say(f"components, pins and signal nets equal ({len(old_outside)} lines)")

    units = 1000
    for line in new_outside:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
    boxes = footprints(new_outside, args.lef, units)
    if not boxes:
        say("FAIL no macro of the given LEFs is placed in the changed DEF")
        return 1

    # Supply shapes: none removed, every new one inside a macro
    old_shapes, new_shapes = shapes(old_special), shapes(new_special)
    removed = [key for key in old_shapes if new_shapes.get(key, 0) < old_shapes[key]]
    added = [key for key in new_shapes if new_shapes[key] > old_shapes.get(key, 0)]
    outside = []
    for net, layer, width, start, end in added:
        x0, y0 = map(int, start.split())
        try:
            x1, y1 = map(int, end.split())
        except ValueError:
            outside.append((net, layer, start, end))
            continue
        half = width // 2
        low_x, high_x = min(x0, x1), max(x0, x1)
        low_y, high_y = min(y0, y1), max(y0, y1)
        if y0 == y1:
            low_y, high_y = y0 - half, y0 + half
        else:
            low_x, high_x = x0 - half, x0 + half
        inside = layer == args.layer and any(
            bx0 <= low_x and high_x <= bx1 and by0 <= low_y and high_y <= by1 for bx0, by0, bx1, by1 in boxes)
        if not inside:
            outside.append((net, layer, start, end))
    say(f"supply shapes: {len(removed)} removed, {len(added)} added, {len(added) - len(outside)} of them "
        f"{args.layer} inside the {len(boxes)} macro footprints")
    for net, layer, start, end in removed[:10]:
        say(f"FAIL removed {net} {layer} ({start}) ({end})")
    for net, layer, start, end in outside[:10]:
        say(f"FAIL added outside a macro or on another layer: {net} {layer} ({start}) ({end})")
    if removed or outside:
        failures += 1
    if failures:
        say("FAIL")
        return 1
    say("PASS only supply metal inside the macros differs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
