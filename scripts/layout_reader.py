"""DEF and LEF reading for the layout checks."""
import glob
import os
import re

# Stages that hold a placed design, latest first
PLACED_STAGES = [
    ("8_route", "routed"),
    ("7_clock", "clock tree"),
    ("6_detail", "detail placed"),
    ("5_stitch", "scan stitched"),
    ("4_global", "globally placed"),
]
STAGE_LABELS = dict(PLACED_STAGES + [("3_scan", "scan swapped"), ("2_pdn", "power grid"),
                                     ("1_floorplan", "floorplan")])

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ROTATED = ("E", "W", "FE", "FW")
NET_HEAD = re.compile(r"\s*-\s+(\S+)((?:\s*\([^()]*\))*)\s*[+;]")
NET_CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)[^()]*\)")


class LayoutError(Exception):
    pass


def stage_label(path):
    stage = os.path.basename(path).split(".")[0]
    return STAGE_LABELS.get(stage, "as given")


def pick_def(path, stages=PLACED_STAGES):
    """The DEF of the latest stage in a build folder, or the file given.

    A stage DEF older than the DEF of a stage before it is left out, because
    a rebuild has reached the earlier stage but not yet this one.
    """
    if os.path.isfile(path):
        return path, stage_label(path), []
    if not os.path.isdir(path):
        raise LayoutError(f"{path} is neither a DEF nor a build folder")
    order = sorted(STAGE_LABELS)
    notes = []
    for stage, label in stages:
        candidate = os.path.join(path, stage + ".def")
        if not os.path.isfile(candidate):
            continue
        time = os.path.getmtime(candidate)
        newer = [earlier for earlier in order[:order.index(stage)]
                 if os.path.isfile(os.path.join(path, earlier + ".def"))
                 and os.path.getmtime(os.path.join(path, earlier + ".def")) > time]
        if newer:
            notes.append(f"{stage}.def is older than {newer[-1]}.def, so it is left out")
            continue
        return candidate, label, notes
    names = ", ".join(stage + ".def" for stage, _ in stages)
    raise LayoutError("; ".join([f"{path} holds no up-to-date DEF of {names}"] + notes))


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Header, rows and components of a DEF, up to the end of its components."""
    design = {"path": path, "name": None, "units": None, "die": None, "rows": [], "components": []}
    declared = None
    statement = ""
    in_components = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if in_components:
                if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                    in_components = False
                    break
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    design["components"].append(parse_component(statement, path))
                    statement = ""
                continue
            if words[0] == "DESIGN" and len(words) >= 2:
                design["name"] = words[1]
            elif words[0] == "UNITS":
                match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line.strip())
                if not match:
                    raise LayoutError(f"{path}:{number}: unreadable UNITS line")
                design["units"] = float(match.group(1))
            elif words[0] == "DIEAREA":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(points) < 2 or design["units"] is None:
                    raise LayoutError(f"{path}:{number}: unreadable DIEAREA line")
                xs = [int(x) / design["units"] for x, _ in points]
                ys = [int(y) / design["units"] for _, y in points]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                design["rows"].append(parse_row(line, design["units"], f"{path}:{number}"))
            elif words[0] == "COMPONENTS":
                if len(words) < 2 or not words[1].isdigit():
                    raise LayoutError(f"{path}:{number}: unreadable COMPONENTS line")
                declared = int(words[1])
                in_components = True
    if design["name"] is None:
        raise LayoutError(f"{path}: no DESIGN line")
    if design["units"] is None:
        raise LayoutError(f"{path}: no UNITS DISTANCE MICRONS line")
    if declared is None:
        raise LayoutError(f"{path}: no COMPONENTS section")
    if in_components or statement.strip():
        raise LayoutError(f"{path}: the COMPONENTS section ends early")
    if len(design["components"]) != declared:
        raise LayoutError(f"{path}: read {len(design['components'])} components, the DEF declares {declared}")
    units = design["units"]
    design["components"] = [(name, master, status, None if x is None else x / units,
                             None if y is None else y / units, orient)
                            for name, master, status, x, y, orient in design["components"]]
    return design


def parse_component(statement, path):
    match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
    if not match:
        raise LayoutError(f"{path}: unreadable component '{statement.strip()[:80]}'")
    name, master = unescape(match.group(1)), match.group(2)
    place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
    if place:
        status, x, y, orient = place.groups()
        return name, master, status, int(x), int(y), orient
    return name, master, "UNPLACED", None, None, None


def parse_row(line, units, where):
    match = re.match(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                     r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;", line.strip())
    if not match or units is None:
        raise LayoutError(f"{where}: unreadable ROW line")
    _, site, x, y, _, count_x, count_y, step_x, step_y = match.groups()
    return {"site": site, "x": int(x) / units, "y": int(y) / units,
            "count_x": int(count_x or 1), "count_y": int(count_y or 1),
            "step_x": int(step_x or 0) / units, "step_y": int(step_y or 0) / units}


def row_box(row, sites):
    if row["site"] not in sites:
        raise LayoutError(f"no LEF size for site {row['site']}")
    width, height = sites[row["site"]]
    span_x = (row["count_x"] - 1) * row["step_x"] + width if row["count_x"] > 1 else width
    span_y = (row["count_y"] - 1) * row["step_y"] + height if row["count_y"] > 1 else height
    return (row["x"], row["y"], row["x"] + span_x, row["y"] + span_y)


def read_lef(paths):
    """MACRO and SITE sizes of LEF files."""
    masters = {}
    sites = {}
    for path in paths:
        name = None
        kind = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] in ("MACRO", "SITE") and kind is None:
                    kind, name = words[0], words[1]
                elif name and words[:1] == ["END"] and words[1:2] == [name]:
                    kind = name = None
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    table = masters if kind == "MACRO" else sites
                    table[name] = (float(words[1]), float(words[3].rstrip(";")))
    return masters, sites


def read_lef_pins(paths):
    """Direction and use of every pin of the LEF macros."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    macros[macro] = {}
                elif macro is None:
                    continue
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    macros[macro][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin and words[0] in ("DIRECTION", "USE") and len(words) >= 2:
                    macros[macro][pin][words[0].lower()] = words[1].rstrip(";")
                elif words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                elif words[0] == "END" and words[1:2] == [macro]:
                    macro = pin = None
    return macros


def read_nets(path):
    """Port directions and the connections of every net, routing left out.

    Each net maps to its (instance, pin) pairs, with ("PIN", port) for a
    port of the design.
    """
    ports = {}
    nets = {}
    section = None
    statement = ""
    head = None
    found = set()
    declared = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if words[:1] in (["PINS"], ["NETS"]) and len(words) >= 2:
                    section = words[0]
                    found.add(section)
                    if section == "NETS":
                        if not words[1].isdigit():
                            raise LayoutError(f"{path}:{number}: unreadable NETS line")
                        declared = int(words[1])
                continue
            if stripped in ("END PINS", "END NETS"):
                if statement.strip():
                    raise LayoutError(f"{path}:{number}: the {section} section ends inside a statement")
                found.add("END " + section)
                if section == "NETS":
                    break
                section = None
                continue
            if section == "PINS":
                statement += " " + stripped
                if stripped.endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)\s.*?\+\s+DIRECTION\s+(\w+)", statement)
                    if match:
                        ports[unescape(match.group(1))] = match.group(2)
                    statement = ""
                continue

            # Keep a net's head up to its first option and skip its routing
            if head is None:
                statement += " " + stripped
                head = NET_HEAD.match(statement)
                if head:
                    name = unescape(head.group(1))
                    nets[name] = [(unescape(instance), unescape(pin))
                                  for instance, pin in NET_CONNECTION.findall(head.group(2))]
                elif stripped.endswith(";"):
                    raise LayoutError(f"{path}:{number}: unreadable net '{statement.strip()[:80]}'")
            if stripped.endswith(";"):
                statement = ""
                head = None
    if "NETS" not in found:
        raise LayoutError(f"{path}: no NETS section")
    if "END NETS" not in found:
        raise LayoutError(f"{path}: the NETS section ends early")
    if len(nets) != declared:
        raise LayoutError(f"{path}: read {len(nets)} nets, the DEF declares {declared}")
    return ports, nets


def kit_lef_files(directory=None):
    directory = directory or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    files = sorted(glob.glob(os.path.join(directory, "*.lef")))
    if not files:
        raise LayoutError(f"no LEF files in {directory}")
    return files


def placed_box(component, size):
    name, master, status, x, y, orient = component
    if x is None:
        raise LayoutError(f"{name} ({master}) is not placed")
    width, height = size
    if orient in ROTATED:
        width, height = height, width
    return (x, y, x + width, y + height)


def read_settings(path):
    """Plain 'set name value' lines of a flow settings file."""
    if not os.path.isfile(path):
        raise LayoutError(f"no settings file {path}")
    with open(path) as handle:
        return dict(re.findall(r"^set\s+(\w+)\s+(\S+)\s*$", handle.read(), re.M))


def is_cell(master):
    return bool(CELL_SUFFIX.search(master))


def is_physical(master):
    return bool(PHYSICAL.match(master))
