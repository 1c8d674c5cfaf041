#!/usr/bin/env python3
"""Hold nets as special wiring"""
import argparse
import sys

from def_wiring import Def, Net, read_patch_list, say, set_count, technology_for, write_lines


def special_wiring(net, technology, rules):
    """The net's shapes as special wiring. A special wire ends flush with
    its points, so each segment is written between the ends that the
    regular wire reached, and one of odd width as a rect."""
    paths = []
    rects = []
    for shape in net.shapes(technology, rules):
        kind = shape[0]
        if kind == "via":
            _, name, x, y, mask = shape
            mask_text = f"MASK {mask} " if mask else ""
            layer = technology.via_layers(name)[0]
            paths.append(f"{layer} 0 ( {x} {y} ) {mask_text}{name}")
            continue
        layer, (x1, y1, x2, y2), mask = shape[1], shape[2], shape[-1]
        width = shape[3] if kind == "wire" else None
        if width is None or width % 2:
            mask_text = f"+ MASK {mask} " if mask else ""
            rects.append(f"+ RECT {layer} {mask_text}( {x1} {y1} ) ( {x2} {y2} )")
            continue
        mask_text = f"MASK {mask} " if mask else ""
        if y2 - y1 == width:
            middle = (y1 + y2) // 2
            paths.append(f"{layer} {width} ( {x1} {middle} ) {mask_text}( {x2} {middle} )")
        else:
            middle = (x1 + x2) // 2
            paths.append(f"{layer} {width} ( {middle} {y1} ) {mask_text}( {middle} {y2} )")
    kind = "ROUTED"
    if net.wiring and net.wiring[0][0] in ("FIXED", "COVER"):
        kind = net.wiring[0][0]
    lines = []
    for index, path in enumerate(paths):
        lines.append(f"      {'+ ' + kind if index == 0 else 'NEW'} {path}")
    lines.extend(f"      {rect}" for rect in rects)
    return lines


def keep_outs(net, technology, rules, layers):
    """Blockages around a held net's wires and rects on the given layers,
    as wide as its rule's spacing exceeds the layer's own."""
    rule = rules.get(net.rule, {})
    blockages = []
    for shape in net.shapes(technology, rules):
        if shape[0] == "via" or shape[1] not in layers or shape[1] not in rule:
            continue
        extra = rule[shape[1]]["spacing"] - technology.spacings.get(shape[1], 0)
        if extra > 0:
            x1, y1, x2, y2 = shape[2]
            blockages.append(f"    - LAYER {shape[1]} RECT ( {x1 - extra} {y1 - extra} ) ( {x2 + extra} {y2 + extra} ) ;")
    return blockages


def entry_head(net, options):
    """The first line of a net entry: name, pins and the given options."""
    pins = " ".join(f"( {pin} )" for pin in net.pins)
    return f"    - {net.name} {pins}" + "".join(f" + {' '.join(option)}" for option in options)


def main():
    parser = argparse.ArgumentParser(description="Move every net but the patch nets to SPECIALNETS, with "
                                     "its wiring as special wires, and strip the patch nets' wiring.")
    parser.add_argument("patched", help="the patched DEF")
    parser.add_argument("patch_nets", help="file of the patch nets' names, one a line")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then any LEF with vias")
    parser.add_argument("--rule-spacing-layers", nargs="+", default=["M4"],
                        help="layers on which the spacing of a held net's non-default rule is kept")
    parser.add_argument("--out", required=True, help="the scratch DEF")
    args = parser.parse_args()

    try:
        design = Def(args.patched)
        patch = read_patch_list(args.patch_nets)
        technology = technology_for(design, args.lef)
        rules = design.rules()
        entries = design.entries("NETS")
    except (OSError, ValueError) as error:
        say("hold nets", f"FAIL {error}")
        return 1
    unknown = [layer for layer in args.rule_spacing_layers if layer not in technology.metals]
    if unknown:
        say("hold nets", f"FAIL {' '.join(unknown)} is no routing layer of the LEF")
        return 1
    say("hold nets", f"{args.patched}: {len(entries)} nets, {len(patch)} patch nets listed")

    # Find every patch net
    names = {name for name, _ in entries}
    missing = [name for name in patch if name not in names]
    for name in missing:
        say("hold nets", f"FAIL patch net {name} is not in NETS")
    if missing:
        return 1

    # Split the nets into held and patch nets
    patch_set = set(patch)
    held_lines = []
    blockages = []
    patch_lines = []
    held = unrouted = stripped = 0
    try:
        for name, lines in entries:
            net = Net(lines)
            if name in patch_set:
                if net.routed():
                    stripped += 1
                patch_lines.append(entry_head(net, net.options) + " ;")
                continue
            held += 1
            if not net.routed() and len(net.pins) > 1:
                unrouted += 1
            held_lines.append(entry_head(net, [option for option in net.options if option[0] == "USE"]))
            held_lines.extend(special_wiring(net, technology, rules))
            held_lines.append("      ;")
            if net.rule:
                blockages.extend(keep_outs(net, technology, rules, args.rule_spacing_layers))
    except (KeyError, ValueError) as error:
        say("hold nets", f"FAIL {error}")
        return 1

    # Write the scratch DEF: SPECIALNETS gains the held nets, NETS keeps
    # only the patch nets, without wiring. A special net has no rule, so
    # the extra spacing of the held clock wires goes in as blockages.
    if "SPECIALNETS" not in design.sections:
        say("hold nets", "FAIL the patched DEF has no SPECIALNETS section")
        return 1
    special_first, special_last = design.sections["SPECIALNETS"]
    nets_first, nets_last = design.sections["NETS"]
    if not special_last < nets_first:
        say("hold nets", "FAIL SPECIALNETS must come before NETS")
        return 1
    supplies = len(design.entries("SPECIALNETS"))
    lines = design.lines
    if any(line.startswith("BLOCKAGES") for line in lines):
        say("hold nets", "FAIL the patched DEF has a BLOCKAGES section already")
        return 1
    out = lines[:special_first]
    if blockages:
        out.append(f"BLOCKAGES {len(blockages)} ;")
        out.extend(blockages)
        out.append("END BLOCKAGES")
    out.append(set_count(lines[special_first], supplies + held))
    out.extend(lines[special_first + 1:special_last])
    out.extend(held_lines)
    out.extend(lines[special_last:nets_first])
    out.append(set_count(lines[nets_first], len(patch)))
    out.extend(patch_lines)
    out.extend(lines[nets_last:])
    write_lines(args.out, out)

    say("hold nets", f"{held} nets held as special wiring, {supplies} supply nets kept")
    say("hold nets", f"{len(blockages)} blockages keep the rule spacing of held nets on "
        f"{' '.join(args.rule_spacing_layers)}")
    say("hold nets", f"{len(patch)} patch nets left to route, {stripped} of them stripped of old wiring")
    if unrouted:
        say("hold nets", f"note: {unrouted} held nets of two or more pins have no wiring")
    say("hold nets", f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
