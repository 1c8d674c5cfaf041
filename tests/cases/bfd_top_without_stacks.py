#!/usr/bin/env python3
"""The routed top with the via stacks over one slice taken out."""
import argparse
import re
import sys

STACK = re.compile(r"\s+NEW M[67] 0 \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) (via6_7|via7_8)_\S+\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True, help="the slice abstract, for its size")
    parser.add_argument("--instance", default="g_slice[0].u_slice")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.lef) as handle:
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", handle.read())
    with open(args.def_file) as handle:
        text = handle.read()
    escaped = re.escape(args.instance.replace("[", "\\[").replace("]", "\\]"))
    placed = re.search(rf"^\s+- {escaped} bfd_slice \+ \w+ \( (\d+) (\d+) \)", text, re.M)
    if not size or not placed:
        print(f"without stacks: FAIL no slice size or no instance {args.instance}")
        return 1
    left, bottom = int(placed.group(1)), int(placed.group(2))
    right = left + round(float(size.group(1)) * 1000)
    top = bottom + round(float(size.group(2)) * 1000)

    # Drop the M6-M7 and M7-M8 vias that land inside the slice outline
    kept = []
    removed = 0
    for line in text.splitlines(keepends=True):
        match = STACK.match(line)
        if match and left <= int(match.group(1)) <= right and bottom <= int(match.group(2)) <= top:
            removed += 1
            continue
        kept.append(line)
    if not removed:
        print(f"without stacks: FAIL no via stack found over {args.instance}")
        return 1
    with open(args.out, "w") as handle:
        handle.writelines(kept)
    print(f"without stacks: removed {removed} vias over {args.instance}, wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
