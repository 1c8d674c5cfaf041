#!/usr/bin/env python3
"""Splice routed patch nets into a DEF"""
import argparse
import sys
from collections import Counter

from def_wiring import (Def, Net, read_patch_list, say, set_count, shape_layers, split_wiring, technology_for,
                        write_lines)


def main():
    parser = argparse.ArgumentParser(description="Copy the patch nets' wiring from the routed scratch DEF into "
                                     "the patched DEF, in place of their own.")
    parser.add_argument("patched", help="the patched DEF")
    parser.add_argument("routed", help="the routed scratch DEF")
    parser.add_argument("patch_nets", help="file of the patch nets' names, one a line")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then any LEF with vias")
    parser.add_argument("--top-layer", default="M4", help="highest layer that a patch net may use")
    parser.add_argument("--out", required=True, help="the spliced DEF")
    args = parser.parse_args()

    try:
        patched = Def(args.patched)
        routed = Def(args.routed)
        patch = read_patch_list(args.patch_nets)
        technology = technology_for(routed, args.lef)
        technology.add_def_vias(patched.body("VIAS"))
        rules = routed.rules()
        patched_entries = dict(patched.entries("NETS"))
        routed_entries = dict(routed.entries("NETS"))
    except (OSError, ValueError) as error:
        say("splice", f"FAIL {error}")
        return 1
    if args.top_layer not in technology.metals:
        say("splice", f"FAIL {args.top_layer} is no routing layer of the LEF")
        return 1
    say("splice", f"{len(patch)} patch nets from {args.routed} into {args.patched}")

    # Check each patch net's routing
    faults = []
    wiring = {}
    layers = Counter()
    vias = set()
    for name in patch:
        if name not in patched_entries:
            faults.append(f"{name} is not in the patched DEF")
            continue
        if name not in routed_entries:
            faults.append(f"{name} is not in the routed DEF")
            continue
        before = Net(patched_entries[name])
        after = Net(routed_entries[name])
        if sorted(before.pins) != sorted(after.pins):
            faults.append(f"{name} has other pins in the routed DEF")
            continue
        if len(after.pins) > 1 and not after.routed():
            faults.append(f"{name} is not routed")
            continue
        try:
            shapes = after.shapes(technology, rules)
        except (KeyError, ValueError) as error:
            faults.append(f"{name}: {error}")
            continue
        high = set()
        for shape in shapes:
            for layer in shape_layers(shape, technology):
                layers[layer] += 1
                if technology.above(layer, args.top_layer):
                    high.add(layer)
            if shape[0] == "via":
                vias.add(shape[1])
        if high:
            faults.append(f"{name} has wiring on {' '.join(sorted(high, key=technology.order.get))} above {args.top_layer}")
            continue
        wiring[name] = split_wiring(routed_entries[name])[1]

    for fault in faults:
        say("splice", f"FAIL {fault}")
    if faults:
        say("splice", f"FAIL {len(faults)} of {len(patch)} patch nets refused")
        return 1

    # Take over the definitions of vias that only the routed DEF has
    known = {name for name, _ in patched.entries("VIAS")}
    new_vias = [(name, lines) for name, lines in routed.entries("VIAS") if name in vias and name not in known]

    # Write the patched DEF with the new wiring
    out = []
    nets_first, nets_last = patched.sections["NETS"]
    lines = patched.lines
    if new_vias:
        if "VIAS" not in patched.sections:
            say("splice", "FAIL the patched DEF has no VIAS section for the new vias")
            return 1
        vias_first, vias_last = patched.sections["VIAS"]
        out.extend(lines[:vias_first])
        out.append(set_count(lines[vias_first], len(patched.entries("VIAS")) + len(new_vias)))
        out.extend(lines[vias_first + 1:vias_last])
        for _, via_lines in new_vias:
            out.extend(via_lines)
        out.extend(lines[vias_last:nets_first + 1])
    else:
        out.extend(lines[:nets_first + 1])
    for name, entry in patched.entries("NETS"):
        if name not in wiring:
            out.extend(entry)
            continue
        head = split_wiring(entry)[0]
        out.extend(head + wiring[name])
        out[-1] += " ;"
    out.extend(lines[nets_last:])
    write_lines(args.out, out)

    used = ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items(), key=lambda item: technology.order[item[0]]))
    say("splice", f"shapes by layer, vias on both of theirs: {used}")
    if new_vias:
        say("splice", f"{len(new_vias)} via definitions taken from the routed DEF")
    say("splice", f"PASS {len(wiring)} patch nets spliced, none above {args.top_layer}; wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
