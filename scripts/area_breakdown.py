#!/usr/bin/env python3
"""Cells, registers and area by unit and by layout stage."""
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

STAGES = ("3_scan", "4_global", "4_spare", "5_stitch", "6_detail", "7_clock", "8_route", "9_eco", "final")
CELL_MASTER = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
SRAM_MASTER = re.compile(r"^fakeram7?_\d+x\d+$")
CELL_OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SRAM_OUTPUTS = {"rd_out"}
REGISTER_MASTER = re.compile(r"^(DFFHQN|SDFH)x\d_ASAP7_75t_(R|L|SL)$")
OWN = ""
SHARED = "(shared by units)"
TO_PORTS = "(to ports only)"
TO_SLICES = "(to slices only)"
UNLOADED = "(unloaded)"
SPARES = "(spare cells)"

# Kinds of the cells that layout stages add, by instance name
ADDED_KINDS = (
    ("spare cell", re.compile(r"^spare_")),
    ("port buffer", re.compile(r"^(input|output)\d+$|^scan_(in|out)_buffer_\d+$")),
    ("scan port gate", re.compile(r"^scan_(in|out)_gate_\d+$")),
    ("planned tree buffer", re.compile(r"^scan_en_tree_\d+_\d+$")),
    ("clock buffer", re.compile(r"^clkbuf_|^clkload\d+$|_clock_buffer$|_clock_delay_\d+$")),
    ("hold cell", re.compile(r"^hold\d+$")),
    ("repair buffer", re.compile(r"^(rebuffer|load_slew|max_length|max_cap|split|wire|fanout)\d+$")),
    ("rebuilt logic", re.compile(r"^remap\d+$")),
)
KIND_ORDER = ("port buffer", "scan port gate", "planned tree buffer", "clock buffer", "hold cell", "repair buffer",
              "rebuilt logic", "spare cell",
              "tie cell", "resized, drive", "resized, threshold", "resized, function", "removed")
PHYSICAL = ("tap", "fill", "decap")
SLICE_REGIONS = ("pin band", "macro channels", "rest", "not placed")
TOP_REGIONS = ("west region", "record bank", "transmit nodes", "spine", "rest", "not placed")


class Refusal(Exception):
    pass


def fail(message):
    raise Refusal(message)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"{path} cannot be read ({error.strerror})")


def strip_indices(path):
    return re.sub(r"\[[^\]]*\]", "", path)


# RTL hierarchy

def rtl_modules(paths):
    modules = {}
    for path in paths:
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            modules[match.group(1)] = match.group(2)
    return modules


def rtl_units(paths, top, blocks):
    """Instance paths without indices, each to its module, and the wrapper paths"""
    modules = rtl_modules(paths)
    if top not in modules:
        fail(f"module {top} is not in the RTL")
    children = {}
    for name, body in modules.items():
        found = []
        pattern = re.compile(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\(")
        for match in pattern.finditer(body):
            labels = []
            for token in re.finditer(r"\bbegin\b(?:\s*:\s*(\w+))?|\bend\b", body[:match.start()]):
                if token.group(0) == "end":
                    if labels:
                        labels.pop()
                else:
                    labels.append(token.group(1))
            scope = [label for label in labels if label]
            found.append((match.group(1), ".".join(scope + [match.group(2)])))
        children[name] = found
    wrappers = {name for name, found in children.items()
                if found and all(kind not in modules for kind, _ in found)}
    units = {}
    wrapped = set()

    def walk(module, prefix):
        for kind, local in children[module]:
            path = f"{prefix}.{local}" if prefix else local
            if kind in blocks:
                units[path] = kind
            elif kind in wrappers:
                wrapped.add(path)
            elif kind in modules:
                units[path] = kind
                walk(kind, path)

    walk(top, "")
    return units, wrapped


class Units:
    def __init__(self, known, wrapped):
        self.known = known
        self.wrapped = wrapped

    def of(self, name, where):
        """Unit of a register source name or a named instance"""
        parts = name.split(".")
        unit = OWN
        for index in range(len(parts) - 1):
            prefix = ".".join(parts[:index + 1])
            bare = strip_indices(prefix)
            if bare in self.known:
                unit = prefix
            elif bare in self.wrapped:
                return unit
            elif parts[index].startswith("u_"):
                fail(f"{where}: {name} lies in unit {prefix}, which the RTL does not instance")
        return unit


# Synthesized netlist

def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            return None
        items = [item.strip() for item in text[1:-1].split(",")]
    else:
        items = [text]
    nets = []
    for item in items:
        if re.fullmatch(r"\d+'[bh][0-9a-fA-FxzXZ_]+", item) or item == "":
            continue
        if not re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*(\[\d+\])?", item):
            return None
        nets.append(item.lstrip("\\"))
    return nets


def read_netlist(path):
    text = read_text(path)
    module = None
    ports = {}
    instances = []
    aliases = []
    statement = []
    start = 0
    in_comment = False
    for number, raw in enumerate(text.splitlines(), start=1):
        line = raw
        if in_comment:
            if "*/" not in line:
                continue
            line = line.split("*/", 1)[1]
            in_comment = False
        line = re.sub(r"/\*.*?\*/", " ", line)
        if "/*" in line:
            line = line.split("/*", 1)[0]
            in_comment = True
        line = line.split("//", 1)[0].strip()
        if not line:
            continue
        if line == "endmodule" and not statement:
            if module is None:
                fail(f"{path} line {number}: endmodule without module")
            continue
        if not statement:
            start = number
        statement.append(line)
        if not line.endswith(";"):
            continue
        body = " ".join(statement)[:-1].strip()
        statement = []
        word = body.split()[0]
        if word == "module":
            if module is not None:
                fail(f"{path} line {start}: a second module, {body.split()[1].split('(')[0]}, where one is expected")
            module = body.split()[1].split("(")[0]
        elif word in ("input", "output", "inout"):
            match = re.fullmatch(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\S+)", body)
            if not match:
                fail(f"{path} line {start}: cannot parse the port declaration")
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = (direction, [name])
            else:
                step = 1 if int(low) <= int(high) else -1
                ports[name] = (direction, [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)])
        elif word == "wire":
            if not re.fullmatch(r"wire\s+(\[\d+:\d+\]\s+)?\S+", body):
                fail(f"{path} line {start}: cannot parse the wire declaration")
        elif word == "assign":
            match = re.fullmatch(r"assign\s+(\S+)\s*=\s*(\S+)", body)
            left = split_nets(match.group(1)) if match else None
            right = split_nets(match.group(2)) if match else None
            if not left or right is None or len(left) != 1 or len(right) > 1:
                fail(f"{path} line {start}: cannot parse the assignment")
            aliases.append((left[0], right[0] if right else None))
        else:
            match = re.fullmatch(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", body, flags=re.S)
            if not match or module is None:
                fail(f"{path} line {start}: cannot parse the line")
            master, name, connections = match.groups()
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", connections):
                nets = split_nets(pin.group(2))
                if nets is None:
                    fail(f"{path} line {start}: cannot parse the connection of {pin.group(1)}")
                pins[pin.group(1)] = nets
            rest = re.sub(r"\.(\w+)\s*\(([^()]*)\)", "", connections).replace(",", "").strip()
            if rest:
                fail(f"{path} line {start}: cannot parse the connections of {name}")
            instances.append((master, name.lstrip("\\"), pins))
    if statement:
        fail(f"{path} line {start}: statement without its semicolon")
    if module is None:
        fail(f"{path}: no module")
    return module, ports, instances, aliases


def read_cells(path, module):
    areas = {}
    counts = {}
    total = None
    seen_module = None
    for number, raw in enumerate(read_text(path).splitlines(), start=1):
        line = raw.strip()
        if not line:
            continue
        match = re.fullmatch(r"=== (\S+) ===", line)
        if match:
            seen_module = match.group(1)
            continue
        if re.fullmatch(r"\d+\s+- port(s| bits)", line):
            continue
        if re.match(r"Chip area for module '\\?\S+': [\d.]+$", line) or \
                re.match(r"of which used for sequential elements: [\d.]+ \([\d.]+%\)$", line):
            continue
        match = re.fullmatch(r"(\d+)\s+([\d.]+)\s+(\S+)", line)
        if not match:
            fail(f"{path} line {number}: cannot parse the line")
        count, area, name = int(match.group(1)), float(match.group(2)), match.group(3)
        if name == "cells":
            total = (count, area)
        else:
            counts[name] = count
            areas[name] = area / count if count else 0.0
    if seen_module != module:
        fail(f"{path}: reports module {seen_module}, the netlist is {module}")
    if total is None:
        fail(f"{path}: no total line")
    return areas, counts, total


def read_registers(path):
    kept = {}
    removed = 0
    for number, raw in enumerate(read_text(path).splitlines(), start=1):
        if not raw.strip() or raw.startswith("#"):
            continue
        fields = raw.split("\t")
        if len(fields) != 6:
            fail(f"{path} line {number}: {len(fields)} fields where the record has 6")
        source, fate, instance = fields[:3]

        # A synthesis that keeps the hierarchy joins module levels with a slash
        source = source.replace("/", ".")
        if fate == "kept":
            kept[instance] = source
        elif fate == "removed":
            removed += 1
        else:
            fail(f"{path} line {number}: unknown fate {fate}")
    if not kept:
        fail(f"{path}: no kept register")
    return kept, removed


def register_group(source):
    return re.sub(r"\[\*\]$", "", re.sub(r"\[\d+\]", "[*]", source))


def outputs_of(master, pin, block_outputs):
    if CELL_MASTER.match(master):
        return pin in CELL_OUTPUTS
    if SRAM_MASTER.match(master):
        return pin in SRAM_OUTPUTS
    return pin in block_outputs[master]


def synthesis(arguments, units):
    print(f"area: reading {arguments.netlist}", flush=True)
    module, ports, instances, aliases = read_netlist(arguments.netlist)
    areas, cell_counts, total = read_cells(arguments.cells, module)
    kept, removed = read_registers(arguments.registers)

    # Port directions of hardened blocks
    block_outputs = {}
    for block, block_netlist in zip(arguments.block, arguments.block_netlist):
        _, block_ports, _, _ = read_netlist(block_netlist)
        block_outputs[block] = {name for name, (direction, _) in block_ports.items() if direction == "output"}

    # Kinds of instance and their units
    netlist_counts = Counter(master for master, _, _ in instances)
    for master, count in sorted(netlist_counts.items()):
        if not (CELL_MASTER.match(master) or SRAM_MASTER.match(master) or master in block_outputs):
            fail(f"{arguments.netlist}: unknown module {master} ({count} instances)")
        if cell_counts.get(master) != count:
            fail(f"{arguments.cells}: {master} counted {cell_counts.get(master, 0)}, the netlist has {count}")
    for master in cell_counts:
        if master not in netlist_counts:
            fail(f"{arguments.cells}: {master} is not in the netlist")
    names = {name for _, name, _ in instances}
    for instance in kept:
        if instance not in names:
            fail(f"{arguments.registers}: kept register {instance} is not in the netlist")

    unit_of = {}
    groups = Counter()
    driver = {}
    loads = defaultdict(list)
    for index, (master, name, pins) in enumerate(instances):
        where = f"{arguments.netlist} instance {name}"
        if name.startswith("spare_"):
            unit_of[index] = SPARES
        elif REGISTER_MASTER.match(master):
            if name not in kept:
                fail(f"{where}: register without a row in {arguments.registers}")
            unit_of[index] = units.of(kept[name], where)
            groups[register_group(kept[name])] += 1
        elif name in kept:
            fail(f"{where}: {master} holds a register row but is no register")
        elif not re.fullmatch(r"_\d+_", name):
            unit_of[index] = units.of(name, where)
        for pin, nets in pins.items():
            for net in nets:
                if outputs_of(master, pin, block_outputs):
                    driver[net] = index
                else:
                    loads[net].append(index)
    for left, right in aliases:
        if right is not None:
            loads[right].append(("alias", left))

    # Sinks of each net: unit bits of registers, clock gates and macros,
    # pseudo sinks for ports and slices
    unit_names = sorted(set(unit_of.values()) | {OWN})
    bit = {unit: 1 << position for position, unit in enumerate(unit_names)}
    port_bit = 1 << len(unit_names)
    slice_bit = port_bit << 1
    output_nets = {net for direction, bits in ports.values() if direction == "output" for net in bits}
    block_instances = {index for index, (master, _, _) in enumerate(instances) if master in block_outputs}
    reach = {}

    def net_reach(net, stack):
        mask = port_bit if net in output_nets else 0
        for load in loads.get(net, ()):
            if isinstance(load, tuple):
                mask |= port_bit if load[1] in output_nets else 0
                mask |= net_reach(load[1], stack)
            elif load in block_instances:
                mask |= slice_bit
            elif load in unit_of:
                mask |= bit[unit_of[load]]
            else:
                stack.append(load)
                mask |= reach.get(load, 0)
        return mask

    # Walk each gate's fan-out cone, deepest first
    gates = [index for index in range(len(instances)) if index not in unit_of and index not in block_instances]
    out_nets = {index: [] for index in gates}
    for net, index in driver.items():
        if index in out_nets:
            out_nets[index].append(net)
    state = {}
    for root in gates:
        if root in reach:
            continue
        work = [(root, False)]
        while work:
            index, expanded = work.pop()
            if index in reach:
                continue
            if expanded:
                mask = 0
                for net in out_nets[index]:
                    mask |= net_reach(net, [])
                reach[index] = mask
                continue
            if state.get(index) == "open":
                fail(f"{arguments.netlist}: combinational loop through {instances[index][1]}")
            state[index] = "open"
            work.append((index, True))
            for net in out_nets[index]:
                pending = []
                net_reach(net, pending)
                for load in pending:
                    if load not in reach:
                        work.append((load, False))

    # Attribute each gate to the deepest unit that holds every register
    # unit of its fan-out
    by_bit = {value: unit for unit, value in bit.items()}
    shared = Counter()
    for index in gates:
        mask = reach[index]
        found = [by_bit[value] for value in by_bit if mask & value]
        if not found:
            unit_of[index] = TO_PORTS if mask & port_bit else TO_SLICES if mask & slice_bit else UNLOADED
            continue
        common = found[0].split(".")
        for unit in found[1:]:
            parts = unit.split(".")
            length = 0
            while length < min(len(common), len(parts)) and common[length] == parts[length]:
                length += 1
            common = common[:length]
        unit = ".".join(common)
        while unit and strip_indices(unit) not in units.known:
            unit = ".".join(unit.split(".")[:-1])
        if len(found) > 1:
            shared[tuple(found)] += 1
        unit_of[index] = SHARED if unit == OWN and len(found) > 1 else unit

    # Totals by unit
    table = defaultdict(lambda: [0, 0, 0.0])
    macros = Counter()
    for index, (master, name, _) in enumerate(instances):
        if index in block_instances or SRAM_MASTER.match(master):
            macros[master] += 1
            continue
        row = table[unit_of[index]]
        row[0] += 1
        row[1] += 1 if REGISTER_MASTER.match(master) else 0
        row[2] += areas[master]
    macro_area = sum(areas[master] * count for master, count in macros.items())
    return {
        "module": module, "table": table, "groups": groups, "macros": macros, "macro_area": macro_area,
        "total": total, "removed": removed, "shared": shared, "instances": instances,
        "registers": sum(1 for master, _, _ in instances if REGISTER_MASTER.match(master)),
    }


# Layout stages

def read_def(path):
    print(f"area: reading {path}", flush=True)
    components = {}
    regions = {}
    die = None
    scale = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path} cannot be read ({error.strerror})")
    with handle:
        section = None
        buffer = ""
        for number, line in enumerate(handle, start=1):
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = values[:4]
                elif line.startswith("REGIONS"):
                    section = "regions"
                elif line.startswith("COMPONENTS"):
                    section = "components"
                continue
            if line.startswith("END REGIONS"):
                section = None
                continue
            if line.startswith("END COMPONENTS"):
                break
            buffer += line
            if not line.rstrip().endswith(";"):
                continue
            words = buffer.split()
            buffer = ""
            if section == "regions":
                values = [int(value) for value in re.findall(r"-?\d+", " ".join(words[2:]))]
                if words[0] != "-" or len(values) < 4 or len(values) % 4:
                    fail(f"{path} line {number}: cannot parse the region")
                regions[words[1]] = [values[offset:offset + 4] for offset in range(0, len(values), 4)]
                continue
            if words[0] != "-" or len(words) < 3:
                fail(f"{path} line {number}: cannot parse the component")
            place = None
            for position, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[position + 1] == "(":
                    place = (int(words[position + 2]), int(words[position + 3]))
            if place is None and words[3:] != [";"] and "UNPLACED" not in words:
                fail(f"{path} line {number}: cannot parse the placement of {words[1]}")
            components[words[1].replace("\\", "")] = (words[2], place)
        else:
            fail(f"{path}: no END COMPONENTS")
    if die is None or scale is None or not components:
        fail(f"{path}: no die area, units or components")
    return components, regions, die, scale


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in read_text(path).splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def setting(path, name):
    match = re.search(rf"^set {name} ([\d.]+)\s*$", read_text(path), flags=re.M)
    if not match:
        fail(f"{path}: no setting {name}")
    return float(match.group(1))


def slice_regions(components, scale, sizes, halo):
    """Pin band above the tallest macro column, channels between columns"""
    boxes = []
    for name, (master, (x, y)) in components.items():
        if SRAM_MASTER.match(master):
            if master not in sizes:
                fail(f"no LEF size for {master}")
            width, height = sizes[master]
            boxes.append((x / scale, y / scale, x / scale + width, y / scale + height))
    if not boxes:
        fail("the slice DEF holds no SRAM")
    columns = []
    for box in sorted(boxes):
        if columns and box[0] <= columns[-1][2] + 1e-6:
            last = columns[-1]
            columns[-1] = (last[0], min(last[1], box[1]), max(last[2], box[2]), max(last[3], box[3]))
        else:
            columns.append(box)
    band = max(box[3] for box in columns) + halo
    channels = [(left[2], right[0]) for left, right in zip(columns, columns[1:])]

    def region(x, y):
        x, y = x / scale, y / scale
        if y >= band:
            return "pin band"
        if any(low <= x < high for low, high in channels):
            return "macro channels"
        return "rest"

    described = f"pin band from y {band:.2f} um, channels at x " + \
        (", ".join(f"{low:.2f} to {high:.2f} um" for low, high in channels) or "none")
    return region, described


def top_regions(regions, scale, path):
    """Fences of the top, with the spine between the slice rows"""
    if not regions:
        fail(f"{path}: no REGIONS, so the top's fences are unknown")
    kinds = []
    for name, boxes in regions.items():
        if name in ("west_rx", "west_tx", "evt_queue"):
            kind = "west region"
        elif re.fullmatch(r"rec_(bank|west|east)", name):
            kind = "record bank"
        elif re.fullmatch(r"tx_node_\d+", name):
            kind = "transmit nodes"
        elif re.fullmatch(r"(evt_node|scan_ends)_\d+", name):
            kind = "spine"
        else:
            fail(f"{path}: unknown region {name}")
        for box in boxes:
            kinds.append((kind, box))
    spine = [box for kind, box in kinds if kind in ("transmit nodes", "record bank")]
    if not spine:
        fail(f"{path}: no transmit node or record bank region to find the spine by")
    low = min(box[1] for box in spine)
    high = max(box[3] for box in spine)
    west = max(box[2] for kind, box in kinds if kind == "west region")

    def region(x, y):
        for kind, box in kinds:
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                return kind
        if low <= y < high and x >= west:
            return "spine"
        return "rest"

    described = f"spine from y {low / scale:.2f} to {high / scale:.2f} um, west region to x {west / scale:.2f} um, " \
        f"{len(regions)} fences"
    return region, described


def physical_kind(master):
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith("FILLER"):
        return "fill"
    if master.startswith("DECAP"):
        return "decap"
    return None


def added_kind(name, master, where):
    for kind, pattern in ADDED_KINDS:
        if pattern.search(name):
            return kind
    if master.startswith("TIE") and re.search(r"_\d+$", name):
        return "tie cell"
    fail(f"{where}: cell {name} ({master}) has a name pattern of no known kind")


def base(master):
    """Function of a cell without its drive and threshold"""
    match = re.fullmatch(r"(.+?)(x\d+\w*|xp\d+)_ASAP7_75t_(R|L|SL)", master)
    return match.group(1) if match else master


def change_kind(before, after):
    if before == after:
        return None
    scan = re.fullmatch(r"DFFHQN(x\d)_ASAP7_75t_(R|L|SL)", before)
    if scan and after.startswith("SDFH"):
        before = f"SDFH{scan.group(1)}_ASAP7_75t_{scan.group(2)}"
        if before == after:
            return None
    if base(before) != base(after):
        return "resized, function"
    if before.rsplit("_", 1)[0] == after.rsplit("_", 1)[0]:
        return "resized, threshold"
    return "resized, drive"


def layout(arguments, result):
    synthesized = {name: master for master, name, _ in result["instances"]}
    paths = arguments.defs or [os.path.join(arguments.level_dir, f"{stage}.def") for stage in STAGES]
    stages = [os.path.basename(path).rsplit(".", 1)[0] for path in paths]
    defs = {stage: read_def(path) for stage, path in zip(stages, paths)}
    where_of = dict(zip(stages, paths))
    final_components, _, _, scale = defs[stages[-1]]
    regions = {}
    for stage in stages:
        if defs[stage][1]:
            regions = defs[stage][1]
    if result["module"] == "bfd_slice":
        sizes = lef_sizes(arguments.lef)
        region_of, described = slice_regions(final_components, scale, sizes,
                                             setting(arguments.settings, "macro_halo"))
        region_names = SLICE_REGIONS
    else:
        region_of, described = top_regions(regions, scale, arguments.level_dir)
        region_names = TOP_REGIONS

    # Stage by stage
    steps = []
    previous = {name: (master, None) for name, master in synthesized.items()}
    kinds = {}
    last_place = {}
    physical = Counter()
    for stage in stages:
        components = defs[stage][0]
        counts = Counter()
        for name, (master, place) in components.items():
            if place:
                last_place[name] = place
            where = where_of[stage]
            if physical_kind(master):
                if name not in previous:
                    counts[physical_kind(master)] += 1
                continue
            if name not in previous:
                if name in synthesized:
                    fail(f"{where}: {name} of the netlist comes back")
                kinds[name] = added_kind(name, master, where)
                counts[kinds[name]] += 1
            elif previous[name][0] != master and not physical_kind(previous[name][0]):
                change = change_kind(previous[name][0], master)
                if change:
                    counts[change] += 1
                else:
                    counts["scan swap"] += 1
        for name, (master, _) in previous.items():
            if name not in components and not physical_kind(master):
                counts["removed" if name in synthesized else "removed, added"] += 1
        steps.append((stage, counts))
        previous = components

    # From synthesis to the final DEF, by kind and region
    net = defaultdict(Counter)
    for name, (master, place) in final_components.items():
        x, y = place if place else (None, None)
        kind = physical_kind(master)
        if kind:
            physical[kind] += 1
            continue
        if master == "bfd_slice" or SRAM_MASTER.match(master):
            continue
        region = region_of(x, y) if x is not None else "not placed"
        if name not in synthesized:
            net[kinds[name]][region] += 1
        else:
            change = change_kind(synthesized[name], master)
            if change:
                net[change][region] += 1
    for name, master in synthesized.items():
        if name not in final_components and not SRAM_MASTER.match(master) and master != "bfd_slice":
            place = last_place.get(name)
            net["removed"][region_of(*place) if place else "not placed"] += 1
    placed = sum(1 for master, _ in final_components.values()
                 if not physical_kind(master) and master != "bfd_slice" and not SRAM_MASTER.match(master))
    return {"steps": steps, "net": net, "physical": physical, "placed": placed, "regions": region_names,
            "described": described}


# Reports

def unit_label(unit, module):
    return f"({module})" if unit == OWN else unit


def report(arguments, result, placement):
    module = result["module"]
    level = arguments.level
    lines = []
    rows = []
    table = result["table"]
    standard = result["total"][0] - sum(result["macros"].values())
    standard_area = result["total"][1] - result["macro_area"]
    breakdown = [sum(row[column] for row in table.values()) for column in range(3)]

    lines.append(f"{level}: synthesis by unit (gates to the unit of the registers in their fan-out)")
    lines.append(f"{'unit':52} {'cells':>8} {'registers':>10} {'area um2':>10}")
    order = sorted(table, key=lambda unit: (unit.startswith("("), unit))
    for unit in order:
        cells, registers, area = table[unit]
        lines.append(f"{unit_label(unit, module):52} {cells:8,} {registers:10,} {area:10.1f}")
        rows.append((level, "synthesis", unit_label(unit, module), "cells", cells))
        rows.append((level, "synthesis", unit_label(unit, module), "registers", registers))
        rows.append((level, "synthesis", unit_label(unit, module), "area", f"{area:.3f}"))
    lines.append(f"{'breakdown total':52} {breakdown[0]:8,} {breakdown[1]:10,} {breakdown[2]:10.1f}")
    lines.append(f"{'netlist total without macros':52} {standard:8,} {result['registers']:10,} {standard_area:10.1f}")
    lines.append(f"macros: " + ", ".join(f"{count} {master}" for master, count in sorted(result["macros"].items())) +
                 f", {result['macro_area']:.1f} um2; {result['removed']:,} registers of the RTL removed as unused;"
                 f" {sum(result['shared'].values()):,} gates feed more than one unit")
    lines.append("gates that feed more than one unit, by their units:")
    for found, count in result["shared"].most_common(arguments.groups):
        lines.append(f"  {count:7,}  " + " + ".join(unit_label(unit, module) for unit in found))
    rows.append((level, "synthesis", "breakdown total", "cells", breakdown[0]))
    rows.append((level, "synthesis", "netlist total", "cells", standard))
    rows.append((level, "synthesis", "breakdown total", "area", f"{breakdown[2]:.3f}"))
    rows.append((level, "synthesis", "netlist total", "area", f"{standard_area:.3f}"))
    lines.append("")

    lines.append(f"{level}: largest register groups")
    for group, count in sorted(result["groups"].items(), key=lambda item: (-item[1], item[0]))[:arguments.groups]:
        lines.append(f"{group:60} {count:7,}")
        rows.append((level, "register group", group, "registers", count))
    lines.append("")

    if placement:
        regions = placement["regions"]
        lines.append(f"{level}: layout changes from synthesis to the final DEF, by kind and region")
        lines.append(f"regions: {placement['described']}")
        lines.append(f"{'kind':20}" + "".join(f" {region:>15}" for region in regions) + f" {'total':>8}")
        for kind in KIND_ORDER:
            counts = placement["net"].get(kind, Counter())
            lines.append(f"{kind:20}" + "".join(f" {counts[region]:15,}" for region in regions) +
                         f" {sum(counts.values()):8,}")
            for region in regions:
                rows.append((level, "layout", kind, region, counts[region]))
        added = sum(sum(placement["net"].get(kind, Counter()).values()) for kind in KIND_ORDER
                    if not kind.startswith("resized") and kind != "removed")
        removed = sum(placement["net"].get("removed", Counter()).values())
        lines.append(f"synthesized {standard:,} + added {added:,} - removed {removed:,} = placed {placement['placed']:,}"
                     + ("" if standard + added - removed == placement["placed"] else " (does not add up)"))
        if standard + added - removed != placement["placed"]:
            fail(f"{level}: synthesized, added and removed cells do not give the placed count")
        spares = sum(placement["net"].get("spare cell", Counter()).values())
        lines.append(f"placed {placement['placed']:,} = design cells {placement['placed'] - spares:,}"
                     f" + spare cells {spares:,}")
        rows.append((level, "layout", "placed", "total", placement["placed"]))
        rows.append((level, "layout", "design cells", "total", placement["placed"] - spares))
        lines.append("taps, fill and decap: " + ", ".join(f"{kind} {placement['physical'][kind]:,}" for kind in PHYSICAL))
        for kind in PHYSICAL:
            rows.append((level, "physical", kind, "total", placement["physical"][kind]))
        lines.append("")

        lines.append(f"{level}: changes at each stage")
        columns = ["scan swap"] + list(KIND_ORDER) + ["removed, added"] + list(PHYSICAL)
        shown = [column for column in columns if any(counts[column] for _, counts in placement["steps"])]
        lines.append(f"{'stage':10}" + "".join(f" {column:>14}" for column in shown))
        for stage, counts in placement["steps"]:
            lines.append(f"{stage:10}" + "".join(f" {counts[column]:14,}" for column in shown))
            for column in columns:
                if counts[column]:
                    rows.append((level, "stage", stage, column, counts[column]))
    return lines, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="name of the level in the report")
    parser.add_argument("--level-dir", help="the level's build folder")
    parser.add_argument("--netlist")
    parser.add_argument("--registers")
    parser.add_argument("--cells")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--top", required=True, help="top module of the level's RTL")
    parser.add_argument("--block", nargs="*", default=[], help="hardened modules that the level instances")
    parser.add_argument("--block-netlist", nargs="*", default=[], help="their netlists, for port directions")
    parser.add_argument("--settings", help="the level's flow settings")
    parser.add_argument("--lef", nargs="*", default=[], help="macro LEF files, for their sizes")
    parser.add_argument("--defs", nargs="*", default=[], help="stage DEFs in order, in place of the level's")
    parser.add_argument("--synthesis-only", action="store_true")
    parser.add_argument("--groups", type=int, default=15)
    parser.add_argument("--label", default="B0", help="name of the run, the TSV's value column")
    parser.add_argument("--out", help="report prefix, written as PREFIX.txt and PREFIX.tsv")
    arguments = parser.parse_args()
    for name in ("netlist", "registers", "cells"):
        if getattr(arguments, name) is None:
            if arguments.level_dir is None:
                parser.error(f"--{name} or --level-dir is needed")
            file_name = {"netlist": "synth.v", "registers": "registers.tsv", "cells": "cells.txt"}[name]
            setattr(arguments, name, os.path.join(arguments.level_dir, "synth", file_name))
    if len(arguments.block) != len(arguments.block_netlist):
        parser.error("--block and --block-netlist must pair up")
    if not arguments.synthesis_only and (not (arguments.level_dir or arguments.defs) or arguments.settings is None):
        parser.error("the layout part needs --level-dir or --defs, and --settings")

    try:
        known, wrapped = rtl_units(arguments.rtl, arguments.top, set(arguments.block))
        units = Units(known, wrapped)
        print(f"area: {arguments.level}: {len(known)} units in the RTL of {arguments.top}", flush=True)
        result = synthesis(arguments, units)
        placement = None if arguments.synthesis_only else layout(arguments, result)
        lines, rows = report(arguments, result, placement)
    except Refusal as refusal:
        print(f"FAIL {refusal}")
        return 1
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
        with open(arguments.out + ".txt", "w") as handle:
            handle.write(text)
        with open(arguments.out + ".tsv", "w") as handle:
            handle.write(f"level\tsection\trow\tcolumn\t{arguments.label}\n")
            for row in rows:
                handle.write("\t".join(str(value) for value in row) + "\n")
        print(f"area: wrote {arguments.out}.txt and {arguments.out}.tsv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
