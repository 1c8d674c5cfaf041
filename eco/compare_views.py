#!/usr/bin/env python3
"""Compare the changed slice's abstract and clock latency with the base's."""
import argparse
import re
import sys


def say(text):
    print(f"views: {text}", flush=True)


def lef_pins(path):
    """Each pin's direction, use and shapes, and the obstructions, in any order."""
    pins = {}
    name = None
    with open(path) as handle:
        text = handle.read()
    for block in re.findall(r"^\s*(PIN \S+|OBS)\s*$(.*?)^\s*END(?: \S+)?\s*$", text, re.M | re.S):
        head, body = block
        lines = sorted(line.strip() for line in body.splitlines() if line.strip())
        pins.setdefault(head, []).append(lines)
    for match in re.finditer(r"^\s*(SIZE .*?;)", text, re.M):
        pins.setdefault("SIZE", []).append([match.group(1)])
    if not pins:
        raise ValueError(f"no pin read from {path}")
    return {head: sorted(blocks) for head, blocks in pins.items()}


def latencies(path):
    """Least and most clock latency and skew by corner and edge."""
    figures = {}
    corner = edge = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"latency: corner (\w+)", line)
            if match:
                corner = match.group(1)
            match = re.match(r"(rise|fall) -> ", line)
            if match:
                edge = match.group(1)
            match = re.match(r"\s+([\d.]+)\s+([\d.]+) latency", line)
            if match and corner and edge:
                figures[(corner, edge)] = (float(match.group(1)), float(match.group(2)))
    if not figures:
        raise ValueError(f"no latency read from {path}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs=2, required=True, metavar=("BASE", "CHANGED"))
    parser.add_argument("--latency", nargs=2, required=True, metavar=("BASE", "CHANGED"))
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps of latency change allowed")
    args = parser.parse_args()
    faults = []
    try:
        base, changed = lef_pins(args.lef[0]), lef_pins(args.lef[1])
        base_latency, changed_latency = latencies(args.latency[0]), latencies(args.latency[1])
    except (OSError, ValueError) as error:
        say(f"FAIL {error}")
        return 1

    if base == changed:
        say(f"abstract: {len(base) - 1} pins and obstructions and the size equal to the base's (order aside)")
    else:
        differing = sorted(set(base) ^ set(changed) | {head for head in base if base.get(head) != changed.get(head)})
        faults.append(f"abstract differs from the base's in {len(differing)} entries: {differing[:5]}")

    say("latency: corner edge  base least  base most  change least  change most  (ps)")
    for key in sorted(base_latency):
        if key not in changed_latency:
            faults.append(f"no latency for {key} in the change")
            continue
        (b1, b2), (c1, c2) = base_latency[key], changed_latency[key]
        say(f"latency: {key[0]} {key[1]}  {b1:.1f}  {b2:.1f}  {c1:.1f}  {c2:.1f}")
        if abs(b1 - c1) > args.tolerance or abs(b2 - c2) > args.tolerance:
            faults.append(f"clock latency at {key} moved by more than {args.tolerance} ps")
    for fault in faults:
        say(f"FAIL {fault}")
    if faults:
        return 1
    say("PASS abstract and clock latency as the base's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
