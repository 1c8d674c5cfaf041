#!/usr/bin/env python3
"""DRC markers of the top on the SRAMs nested in its slices, of which none may remain."""
import argparse
import re
import sys

SLICE_ORIENTATIONS = ("N", "FS")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def placed(def_text, pattern):
    found = []
    for line in def_text.splitlines():
        match = re.match(r"\s+- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", line)
        if match and re.fullmatch(pattern, match.group(2)):
            found.append((match.group(2), int(match.group(3)) / 1000, int(match.group(4)) / 1000, match.group(5)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("violations")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the SRAM LEFs and the slice abstract")
    parser.add_argument("--rule", nargs="+", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    with open(args.slice_def) as handle:
        srams = placed(handle.read(), r"fakeram\S+")
    with open(args.top_def) as handle:
        slices = placed(handle.read(), "bfd_slice")
    if not srams or not slices or "bfd_slice" not in sizes:
        print("black boxes: FAIL no SRAM, no slice or no slice size found")
        return 1
    height = sizes["bfd_slice"][1]

    # SRAM footprints in the top's coordinates
    boxes = []
    for _, slice_x, slice_y, orientation in slices:
        if orientation not in SLICE_ORIENTATIONS:
            print(f"black boxes: FAIL slice orientation {orientation} is not handled")
            return 1
        for master, x, y, _ in srams:
            width, tall = sizes[master]
            low = y if orientation == "N" else height - y - tall
            boxes.append((slice_x + x, slice_y + low, slice_x + x + width, slice_y + low + tall))
    print(f"black boxes: {len(slices)} slices, {len(boxes)} SRAM footprints")

    # Each marker of the rules, by its centre
    inside = []
    outside = []
    try:
        handle = open(args.violations)
    except OSError as error:
        print(f"black boxes: FAIL {error}")
        return 1
    with handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] not in args.rule:
                continue
            if len(fields) != 5:
                print(f"black boxes: FAIL unreadable marker line: {line.strip()}")
                return 1
            x = (float(fields[1]) + float(fields[3])) / 2
            y = (float(fields[2]) + float(fields[4])) / 2
            if any(x0 - 1e-3 <= x <= x1 + 1e-3 and y0 - 1e-3 <= y <= y1 + 1e-3 for x0, y0, x1, y1 in boxes):
                inside.append((fields[0], x, y))
            else:
                outside.append((fields[0], x, y))
    print(f"black boxes: {len(inside)} markers of {', '.join(args.rule)} inside the SRAMs, {len(outside)} outside")
    for rule, x, y in outside[:10]:
        print(f"FAIL {rule} marker at ({x:.3f}, {y:.3f}) lies outside every SRAM")
    for rule, x, y in inside[:10]:
        print(f"FAIL {rule} marker at ({x:.3f}, {y:.3f}) lies inside an SRAM")
    if inside or outside:
        return 1
    print(f"black boxes: PASS no marker of {', '.join(args.rule)}")
    return 0

if __name__ == "__main__":
    sys.exit(main())
