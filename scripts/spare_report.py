#!/usr/bin/env python3
"""Spare cells of a placed level."""
import argparse
import collections
import math
import os
import re
import sys

from layout_reader import (LayoutError, is_cell, is_physical, pick_def, read_def, read_lef, read_lef_pins,
                           read_nets)

SPARE_NAME = re.compile(r"^spare_([a-z][a-z0-9]*)_(\d\d)_([a-z][a-z0-9]*)(?:_(\d+))?$")

# Kind of each spare master, threshold left out
MASTER_KINDS = {
    "NAND2xp5": "nand2",
    "NAND2x1": "nand2",
    "NOR2x1": "nor2",
    "INVx1": "inv",
    "AO21x1": "ao21",
    "AOI21x1": "aoi21",
    "AOI22x1": "aoi22",
    "OAI22x1": "oai22",
    "XOR2x1": "xor2",
    "XNOR2x1": "xnor2",
    "BUFx2": "buf2",
    "BUFx4": "buf4",
    "HB1xp67": "hold",
    "SDFHx1": "flop",
    "TIELOx1": "tielo",
    "TIEHIx1": "tiehi",
}
KINDS = ("nand2", "nor2", "inv", "ao21", "aoi21", "aoi22", "oai22", "xor2", "xnor2", "buf2", "buf4", "hold", "flop",
         "tielo", "tiehi")
TIE_KINDS = ("tielo", "tiehi")

# Kinds that every cluster must hold, each group met by any one of its kinds
REQUIRED = (("nand2",), ("nor2",), ("inv",), ("ao21", "aoi21"), ("aoi22",), ("oai22",), ("xor2",), ("xnor2",),
            ("buf2",), ("buf4",), ("hold",), ("flop",), ("tielo", "tiehi"))

REGIONS = {
    "bfd_slice": ("rows", "cha", "chb", "chc", "evt", "pins"),
    "bfd_top": ("west", "recwest", "receast", "recbank", "node0", "node1", "node2", "node3"),
}
KIT_STANDARD_LEFS = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                     "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_SRAM_1x_220121a.lef")


def kit_standard_lefs():
    directory = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    return [os.path.join(directory, name) for name in KIT_STANDARD_LEFS]


def master_kind(master):
    """Kind of a spare master and whether it is the regular threshold"""
    match = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL|SRAM)", master)
    if not match or match.group(1) not in MASTER_KINDS:
        return None, None
    return MASTER_KINDS[match.group(1)], match.group(2) == "R"


def centre(component, sizes):
    name, master, _, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


class Level:
    def __init__(self, design, ports, nets, pins):
        self.ports = ports
        self.nets = nets
        self.pins = pins
        self.master = {name: master for name, master, *_ in design["components"]}
        self.net_of = collections.defaultdict(dict)
        for net, connections in nets.items():
            for instance, pin in connections:
                if instance != "PIN":
                    self.net_of[instance][pin] = net

    def signal_pins(self, master, direction):
        return sorted(pin for pin, view in self.pins[master].items()
                      if view["direction"] == direction and view["use"] not in ("POWER", "GROUND"))

    def others(self, instance, pin):
        """The other connections of a pin's net, or None when it has no net"""
        net = self.net_of[instance].get(pin)
        if net is None:
            return None, None
        return net, [connection for connection in self.nets[net] if connection != (instance, pin)]

    def tie_of(self, connections):
        """The tie cell that drives a net, if one does"""
        for instance, _ in connections:
            if instance != "PIN" and self.master.get(instance, "").startswith(("TIELO", "TIEHI")):
                return instance
        return None

    def drives(self, connections):
        """Whether a net has a driver among these connections"""
        for instance, pin in connections:
            if instance == "PIN":
                if self.ports.get(pin) in ("INPUT", "INOUT"):
                    return True
                continue
            master = self.master.get(instance)
            view = self.pins.get(master, {}).get(pin) if master else None
            if view is None or view["direction"] in ("OUTPUT", "INOUT"):
                return True
        return False


def describe(connections, limit=3):
    shown = [f"port {pin}" if instance == "PIN" else f"{instance} {pin}" for instance, pin in connections[:limit]]
    more = len(connections) - limit
    return ", ".join(shown) + (f" and {more} more" if more > 0 else "")


def check_spare(level, spare, cluster_of, used_mode):
    """Faults of one spare, and the reasons that it is used"""
    name, kind = spare["name"], spare["kind"]
    master = level.master[name]
    faults = []
    used = []

    inputs = level.signal_pins(master, "INPUT")
    outputs = level.signal_pins(master, "OUTPUT")
    if kind == "flop":
        tied_pins = ["D"]
        for pin in ("CLK", "SE", "SI"):
            net, others = level.others(name, pin)
            if net is None:
                faults.append(f"{pin} is not connected")
            elif level.tie_of(others):
                faults.append(f"{pin} is tied to {level.tie_of(others)}")
            elif not level.drives(others):
                faults.append(f"{pin} is on net {net}, which nothing drives")
    else:
        tied_pins = inputs
        for pin in outputs:
            net, others = level.others(name, pin)
            if others:
                used.append(f"output {pin} drives {describe(others)}")

    for pin in tied_pins:
        net, others = level.others(name, pin)
        if net is None:
            faults.append(f"input {pin} is not connected")
            continue
        tie = level.tie_of(others)
        if tie is None:
            used.append(f"input {pin} is on net {net}, which no tie cell drives")
            if used_mode and not level.drives(others):
                faults.append(f"input {pin} is on net {net}, which nothing drives")
        elif cluster_of.get(tie) != spare["cluster"] and not used_mode:
            faults.append(f"input {pin} is tied to {tie}, which is no tie cell of cluster {spare['label']}")
    return faults, used


def check_tie(level, spare, cluster_of):
    """Loads of a tie cell that are not spares of its own cluster"""
    master = level.master[spare["name"]]
    outside = []
    for pin in level.signal_pins(master, "OUTPUT"):
        _, others = level.others(spare["name"], pin)
        for instance, load in others or []:
            if instance == "PIN" or cluster_of.get(instance) != spare["cluster"]:
                outside.append((instance, load))
    return outside


def coverage(cells, clusters):
    """The cell farthest from its nearest cluster centre"""
    centres = [(label, x, y) for label, (x, y) in clusters.items()]
    worst = (-1.0, None, None)
    for name, x, y in cells:
        nearest = min(centres, key=lambda item: (item[1] - x) ** 2 + (item[2] - y) ** 2)
        distance = math.hypot(nearest[1] - x, nearest[2] - y)
        if distance > worst[0]:
            worst = (distance, (name, x, y), nearest[0])
    return worst


def table_lines(counts, regions, title):
    shown = [kind for kind in KINDS if any(counts[region][kind] for region in regions)]
    lines = [title, f"{'region':10}" + "".join(f" {kind:>6}" for kind in shown) + f" {'total':>7}"]
    for region in regions:
        lines.append(f"{region:10}" + "".join(f" {counts[region][kind]:6}" for kind in shown) +
                     f" {sum(counts[region].values()):7}")
    totals = collections.Counter()
    for region in regions:
        totals.update(counts[region])
    lines.append(f"{'total':10}" + "".join(f" {totals[kind]:6}" for kind in shown) + f" {sum(totals.values()):7}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="placed or routed DEF, or a build folder")
    parser.add_argument("--lef", nargs="*", help="standard cell LEFs, the kit's by default")
    parser.add_argument("--max-distance", type=float, help="largest distance in um from a cell to a cluster")
    parser.add_argument("--min-share", type=float, help="least spare share in percent of standard cells")
    parser.add_argument("--max-share", type=float, help="largest spare share in percent of standard cells")
    parser.add_argument("--used", action="store_true",
                        help="after an ECO: list the used spares and count the ones left")
    parser.add_argument("--tsv", help="write the counts by region and kind here")
    arguments = parser.parse_args()

    # Read the level and the cell views
    try:
        path, label, notes = pick_def(arguments.level)
        for note in notes:
            print(f"spare: note: {note}")
        print(f"spare: reading {path} ({label})", flush=True)
        design = read_def(path)
        ports, nets = read_nets(path)
        lefs = arguments.lef or kit_standard_lefs()
        for lef in lefs:
            if not os.path.isfile(lef):
                raise LayoutError(f"no LEF {lef}")
        sizes, _ = read_lef(lefs)
        pins = read_lef_pins(lefs)
    except (LayoutError, OSError) as error:
        print(f"FAIL {error}")
        print("spare: FAIL")
        return 1
    level_name = design["name"]
    print(f"spare: {level_name}: {len(design['components']):,} components, {len(nets):,} nets")
    faults = []

    def fault(text):
        faults.append(text)
        print(f"FAIL {text}", flush=True)

    # Sort the components
    spares = []
    cells = []
    standard = 0
    for component in design["components"]:
        name, master, _, x, y, _ = component
        if not is_cell(master) or is_physical(master):
            continue
        standard += 1
        if master not in sizes or master not in pins:
            fault(f"{name}: no LEF view of {master}")
            continue
        if x is None:
            fault(f"{name} ({master}) is not placed")
            continue
        if name.startswith("spare_"):
            spares.append(component)
        else:
            cells.append((name, *centre(component, sizes)))
    for name, master, *_ in design["components"]:
        if name.startswith("spare_") and not is_cell(master):
            fault(f"{name}: {master} is no standard cell")
    if not spares:
        fault(f"{path}: no spare cell (no placed standard cell named spare_*)")
        print("spare: FAIL")
        return 1

    # Read each spare's name and master
    known_regions = REGIONS.get(level_name, ())
    records = []
    for component in spares:
        name, master = component[0], component[1]
        match = SPARE_NAME.match(name)
        if not match:
            fault(f"{name}: the name does not read as spare_<region>_<NN>_<kind>[_<k>]")
            continue
        region, index, named_kind, _ = match.groups()
        if named_kind not in KINDS:
            fault(f"{name}: {named_kind} is no spare kind")
            continue
        kind, regular = master_kind(master)
        if kind is None:
            fault(f"{name}: {master} is no spare master")
            continue
        if kind != named_kind:
            fault(f"{name}: {master} is a {kind} spare, the name says {named_kind}")
            continue
        if not regular:
            fault(f"{name}: {master} is not of the regular threshold")
        records.append({"name": name, "kind": kind, "region": region, "cluster": (region, index),
                        "label": f"{region}_{index}", "centre": centre(component, sizes)})
    others = sorted({record["region"] for record in records} - set(known_regions))
    if others:
        print(f"spare: regions that are not {level_name}'s own: {', '.join(others)}")
    regions = [region for region in known_regions if any(record["region"] == region for record in records)] + others

    # Clusters and their kinds
    members = collections.defaultdict(list)
    for record in records:
        members[record["cluster"]].append(record)
    cluster_of = {record["name"]: record["cluster"] for record in records}
    centres = {}
    widest = (0.0, None, None)
    for cluster, group in sorted(members.items()):
        label = f"{cluster[0]}_{cluster[1]}"
        x = sum(record["centre"][0] for record in group) / len(group)
        y = sum(record["centre"][1] for record in group) / len(group)
        centres[label] = (x, y)
        for record in group:
            radius = math.hypot(record["centre"][0] - x, record["centre"][1] - y)
            if radius > widest[0]:
                widest = (radius, label, record["name"])
        held = {record["kind"] for record in group}
        missing = ["/".join(group_kinds) for group_kinds in REQUIRED if not held & set(group_kinds)]
        if missing:
            fault(f"cluster {label}: no {', no '.join(missing)}")

    # Connections of each spare
    level = Level(design, ports, nets, pins)
    used = {}
    for record in records:
        if record["kind"] in TIE_KINDS:
            continue
        found, reasons = check_spare(level, record, cluster_of, arguments.used)
        for text in found:
            fault(f"{record['name']}: {text}")
        if reasons:
            used[record["name"]] = reasons
            if not arguments.used:
                for text in reasons:
                    fault(f"{record['name']}: {text}")
    for record in records:
        if record["kind"] not in TIE_KINDS:
            continue
        outside = check_tie(level, record, cluster_of)
        if outside:
            text = f"ties {describe(outside)}, which are no spares of cluster {record['label']}"
            used[record["name"]] = [text]
            if not arguments.used:
                fault(f"{record['name']}: {text}")

    # Counts by region and kind
    placed = collections.defaultdict(collections.Counter)
    left = collections.defaultdict(collections.Counter)
    for record in records:
        placed[record["region"]][record["kind"]] += 1
        if record["name"] not in used:
            left[record["region"]][record["kind"]] += 1
    for line in table_lines(placed, regions, f"spare: {level_name}: spares by region and kind"):
        print(line)
    share = 100.0 * len(spares) / standard
    print(f"spare: {len(spares):,} spares in {len(members)} clusters, {share:.2f}% of {standard:,} placed standard "
          f"cells (taps, end caps, fill and decap left out, spare tie cells counted)")
    if widest[1]:
        print(f"spare: widest cluster {widest[1]}, with {widest[2]} {widest[0]:.1f} um from its centre")

    # Coverage of the standard cells
    if cells and centres:
        distance, (cell, x, y), nearest = coverage(cells, centres)
        print(f"spare: coverage {distance:.1f} um, from {cell} at ({x:.1f}, {y:.1f}) um to the centre of cluster "
              f"{nearest} at ({centres[nearest][0]:.1f}, {centres[nearest][1]:.1f}) um")
        if arguments.max_distance is not None and distance > arguments.max_distance:
            fault(f"coverage: {cell} is {distance:.1f} um from the nearest cluster, {nearest}, "
                  f"more than {arguments.max_distance:g} um")
    elif arguments.max_distance is not None:
        fault("coverage: no standard cell or no cluster to measure it by")
    if arguments.min_share is not None and share < arguments.min_share:
        fault(f"share: {share:.3f}% of the placed standard cells, less than {arguments.min_share:g}%")
    if arguments.max_share is not None and share > arguments.max_share:
        fault(f"share: {share:.3f}% of the placed standard cells, more than {arguments.max_share:g}%")

    # Spares used by an ECO, and those left
    if arguments.used:
        print(f"spare: {len(used)} used")
        for name in sorted(used):
            print(f"used {name} ({level.master[name]}): {'; '.join(used[name])}")
        for line in table_lines(left, regions, f"spare: {level_name}: spares left by region and kind"):
            print(line)

    if arguments.tsv:
        os.makedirs(os.path.dirname(arguments.tsv) or ".", exist_ok=True)
        with open(arguments.tsv, "w") as handle:
            handle.write("level\tregion\tkind\tplaced\tused\tleft\n")
            for region in regions:
                for kind in KINDS:
                    if placed[region][kind]:
                        handle.write(f"{level_name}\t{region}\t{kind}\t{placed[region][kind]}\t"
                                     f"{placed[region][kind] - left[region][kind]}\t{left[region][kind]}\n")
        print(f"spare: wrote {arguments.tsv}")

    if faults:
        print(f"spare: FAIL, {len(faults)} fault{'' if len(faults) == 1 else 's'}")
        return 1
    print("spare: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
