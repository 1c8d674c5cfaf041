#!/usr/bin/env python3
"""Compare an ECO's DEF with its base"""
import argparse
import sys
from collections import Counter

from def_wiring import Def, Net, describe, read_patch_list, say, shape_layers, technology_for

SECTIONS = ("SPECIALNETS", "COMPONENTS", "PINS", "NONDEFAULTRULES")


def outside(design):
    """Lines outside every section named here, NETS and VIAS."""
    skip = set()
    for name in SECTIONS + ("NETS", "VIAS"):
        if name in design.sections:
            first, last = design.sections[name]
            skip.update(range(first, last + 1))
    return [line for index, line in enumerate(design.lines) if index not in skip]


def upper(shapes, technology, floor):
    """The shapes that lie on the floor layer or above it."""
    return [shape for shape in shapes
            if any(not technology.above(floor, layer) for layer in shape_layers(shape, technology))]


def main():
    parser = argparse.ArgumentParser(description="Check that an ECO changed only its patch nets, on the lower "
                                     "layers, and left every other net, the supplies and the upper layers as in the base.")
    parser.add_argument("base", help="the base's final DEF")
    parser.add_argument("changed", help="the ECO's DEF")
    parser.add_argument("patch_nets", help="file of the patch nets' names, one a line")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then any LEF with vias")
    parser.add_argument("--floor", default="M5", help="lowest layer whose shapes must all stay as in the base")
    parser.add_argument("--cut", help="file of nets cut back from a pin they lose: net instance pin, a line")
    args = parser.parse_args()

    try:
        base = Def(args.base)
        changed = Def(args.changed)
        patch = set(read_patch_list(args.patch_nets))
        cuts = {}
        if args.cut:
            with open(args.cut) as handle:
                for line in handle:
                    if line.strip():
                        net, instance, pin = line.split()
                        cuts.setdefault(net, set()).add(f"{instance} {pin}")
        technology = technology_for(base, args.lef)
        technology.add_def_vias(changed.body("VIAS"))
        base_rules = base.rules()
        changed_rules = changed.rules()
        base_nets = dict(base.entries("NETS"))
        changed_nets = dict(changed.entries("NETS"))
    except (OSError, ValueError) as error:
        say("compare", f"FAIL {error}")
        return 1
    if args.floor not in technology.metals:
        say("compare", f"FAIL {args.floor} is no routing layer of the LEF")
        return 1
    say("compare", f"{args.changed} against {args.base}, {len(patch)} patch nets")
    faults = []

    # Supplies, cells, pins and rules, line by line
    for name in SECTIONS:
        if base.body(name) != changed.body(name):
            faults.append(f"{name} differs from the base")
        else:
            say("compare", f"{name} equal to the base, {len(base.entries(name))} entries")
    if outside(base) != outside(changed):
        faults.append("the lines outside the sections (die, rows, tracks, grid) differ from the base")

    # Every via of the base keeps its definition
    changed_vias = dict(changed.entries("VIAS"))
    for name, lines in base.entries("VIAS"):
        if changed_vias.get(name) != lines:
            faults.append(f"via {name} is missing or defined anew")

    # Every net but the patch nets keeps its pins and wiring
    held = same_text = 0
    net_faults = []
    upper_base = Counter()
    upper_changed = Counter()
    try:
        for name, lines in base_nets.items():
            if name in patch:
                upper_base.update((name, shape) for shape in
                                  upper(Net(lines).shapes(technology, base_rules), technology, args.floor))
                continue
            held += 1
            if name not in changed_nets:
                net_faults.append(f"held net {name} is missing")
                continue
            if changed_nets[name] == lines:
                same_text += 1
                continue
            before, after = Net(lines), Net(changed_nets[name])
            shapes_before = Counter(before.shapes(technology, base_rules))
            shapes_after = Counter(after.shapes(technology, changed_rules))
            if name in cuts:
                # A cut net loses the pins it names and some shapes below
                # the floor, and gains nothing
                left = sorted(pin for pin in before.pins if pin not in cuts[name])
                if left != sorted(after.pins) or len(before.pins) - len(left) != len(cuts[name]):
                    net_faults.append(f"cut net {name} has other pins than the base's less {sorted(cuts[name])}")
                gained = shapes_after - shapes_before
                if upper(list(gained.elements()), technology, args.floor) or sum(gained.values()) > len(cuts[name]):
                    net_faults.append(f"cut net {name} gained {sum(gained.values())} shapes, more than a "
                                      f"patch below {args.floor} at each cut")
                if upper(list((shapes_before - shapes_after).elements()), technology, args.floor):
                    net_faults.append(f"cut net {name} lost shapes on {args.floor} or above")
                say("compare", f"cut net {name}: {sum((shapes_before - shapes_after).values())} shapes below "
                    f"{args.floor} taken off and {sum(gained.values())} patch added towards {sorted(cuts[name])}")
            elif sorted(before.pins) != sorted(after.pins):
                net_faults.append(f"held net {name} has other pins")
            if shapes_before != shapes_after and name not in cuts:
                lost = sum((shapes_before - shapes_after).values())
                gained = sum((shapes_after - shapes_before).values())
                net_faults.append(f"held net {name} changed its wiring: {lost} shapes lost, {gained} gained")
            upper_base.update((name, shape) for shape in upper(list(shapes_before.elements()), technology, args.floor))
            upper_changed.update((name, shape) for shape in upper(list(shapes_after.elements()), technology, args.floor))
        for name, lines in changed_nets.items():
            if name in patch:
                upper_changed.update((name, shape) for shape in
                                     upper(Net(lines).shapes(technology, changed_rules), technology, args.floor))
            elif name not in base_nets:
                net_faults.append(f"net {name} is new but not a patch net")
    except (KeyError, ValueError) as error:
        say("compare", f"FAIL {error}")
        return 1
    say("compare", f"{held} held nets, {same_text} of them written exactly as in the base")
    faults.extend(net_faults[:20])
    if len(net_faults) > 20:
        faults.append(f"{len(net_faults) - 20} more faults of held or new nets")

    # Shapes on the floor layer and above, of every net
    lost = upper_base - upper_changed
    gained = upper_changed - upper_base
    for name, shape in list(lost)[:10]:
        faults.append(f"{args.floor} and above: {name} lost its {describe(shape)}")
    for name, shape in list(gained)[:10]:
        faults.append(f"{args.floor} and above: {name} gained a {describe(shape)}")
    if lost or gained:
        faults.append(f"{args.floor} and above: {sum(lost.values())} shapes lost and {sum(gained.values())} gained")
    else:
        say("compare", f"{args.floor} and above: every shape of the patch and changed nets as in the base "
            f"({sum(upper_base.values())} shapes)")

    for fault in faults:
        say("compare", f"FAIL {fault}")
    if faults:
        say("compare", f"FAIL {len(faults)} faults")
        return 1
    say("compare", "PASS only the patch nets changed, below " + args.floor)
    return 0


if __name__ == "__main__":
    sys.exit(main())
