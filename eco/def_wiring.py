"""Nets and wiring of a routed DEF"""
import re
from collections import Counter

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def say(tool, text):
    print(f"{tool}: {text}", flush=True)


class Technology:
    """Layer order, default widths and via layers from LEF files."""

    def __init__(self, lef_paths, units):
        self.units = units
        self.order = {}
        self.metals = set()
        self.widths = {}
        self.spacings = {}
        self.extensions = {}
        self.vias = {}
        for path in lef_paths:
            self._read(path)

    def _read(self, path):
        layer = via = None
        with open(path) as handle:
            for line in handle:
                words = line.split("#")[0].split()
                if not words:
                    continue
                if words[0] == "LAYER" and len(words) == 2 and via is None:
                    layer = words[1]
                    self.order.setdefault(layer, len(self.order))
                elif words[0] == "VIA" and len(words) >= 2:
                    via = words[1]
                    self.vias[via] = []
                elif words[0] == "LAYER" and via is not None:
                    self.vias[via].append(words[1])
                elif words[0] == "END" and len(words) == 2 and words[1] in (layer, via):
                    layer = via = None
                elif layer and words[:2] == ["TYPE", "ROUTING"]:
                    self.metals.add(layer)
                elif layer and words[0] == "WIDTH" and len(words) == 3 and layer not in self.widths:
                    self.widths[layer] = round(float(words[1]) * self.units)
                elif layer and words[0] == "SPACING" and len(words) == 3 and layer not in self.spacings:
                    self.spacings[layer] = round(float(words[1]) * self.units)
                elif layer and words[0] == "WIREEXTENSION":
                    self.extensions[layer] = round(float(words[1]) * self.units)

    def add_def_vias(self, lines):
        """Vias of the DEF's own VIAS section, by the layers they name."""
        text = " ".join(lines)
        for entry in text.split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            if "LAYERS" in words:
                start = words.index("LAYERS")
                self.vias[words[1]] = words[start + 1:start + 4]
            else:
                self.vias[words[1]] = [words[index + 1] for index, word in enumerate(words) if word in ("RECT", "POLYGON")]

    def via_layers(self, name):
        """The metal layers of a via, lower first."""
        if name not in self.vias:
            raise ValueError(f"via {name} is not defined")
        metals = sorted({layer for layer in self.vias[name] if layer in self.metals}, key=self.order.get)
        if len(metals) != 2:
            raise ValueError(f"via {name} does not join two metal layers")
        return metals

    def above(self, layer, limit):
        return self.order[layer] > self.order[limit]


class Def:
    """A DEF's lines, with its sections found by name."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.sections = {}
        self.units = None
        start = None
        for index, line in enumerate(self.lines):
            words = line.split()
            if not words:
                continue
            if words[0] in ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS", "COMPONENTS", "PINS") and start is None:
                start = (words[0], index)
            elif words[0] == "END" and start and len(words) > 1 and words[1] == start[0]:
                self.sections[start[0]] = (start[1], index)
                start = None
            elif words[0] == "UNITS":
                self.units = int(words[3])
        if "NETS" not in self.sections:
            raise ValueError(f"{path}: no NETS section")

    def body(self, name):
        """Lines between a section's heading and its END line."""
        if name not in self.sections:
            return []
        first, last = self.sections[name]
        return self.lines[first + 1:last]

    def entries(self, name):
        """Each entry of a section as (name, lines), in order."""
        found = []
        current = None
        for line in self.body(name):
            text = line.strip()
            if current is None:
                if not text.startswith("- "):
                    continue
                current = [line]
            else:
                current.append(line)
            if text.endswith(";"):
                found.append((current[0].split()[1], current))
                current = None
        if current is not None:
            raise ValueError(f"{self.path}: {name} ends inside an entry")
        return found

    def rules(self):
        """Layer widths and extensions of the DEF's non-default rules."""
        rules = {}
        text = " ".join(self.body("NONDEFAULTRULES"))
        for entry in text.split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            layers = {}
            for index, word in enumerate(words):
                if word != "LAYER":
                    continue
                end = words.index("+", index) if "+" in words[index:] else len(words)
                fields = words[index + 2:end]
                settings = dict(zip(fields[::2], fields[1::2]))
                layers[words[index + 1]] = {"width": int(settings["WIDTH"]), "spacing": int(settings.get("SPACING", 0))}
                if "WIREEXT" in settings:
                    layers[words[index + 1]]["extension"] = int(settings["WIREEXT"])
            rules[words[1]] = layers
        return rules


class Net:
    """A NETS entry split into its connections, options and wiring."""

    def __init__(self, lines):
        self.lines = lines
        tokens = " ".join(lines).split()
        if tokens[-1] != ";":
            tokens[-1] = tokens[-1].rstrip(";")
            tokens.append(";")
        self.name = tokens[1]
        self.pins = []
        self.options = []
        self.wiring = []
        self.rule = None
        index = 2
        while tokens[index] == "(":
            close = tokens.index(")", index)
            self.pins.append(" ".join(tokens[index + 1:close]))
            index = close + 1
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise ValueError(f"net {self.name}: unexpected {tokens[index]}")
            end = index + 1
            while tokens[end] not in ("+", ";"):
                end += 1
            group = tokens[index + 1:end]
            if group[0] in WIRING:
                self.wiring.append(group)
            else:
                self.options.append(group)
                if group[0] == "NONDEFAULTRULE":
                    self.rule = group[1]
            index = end

    def routed(self):
        return any(len(group) > 1 for group in self.wiring)

    def shapes(self, technology, rules):
        """Every shape of the wiring: wire and rect boxes by layer, and vias."""
        if self.rule and self.rule not in rules:
            raise ValueError(f"net {self.name}: rule {self.rule} is not defined")
        shapes = []
        for group in self.wiring:
            statements = [[]]
            for token in group[1:]:
                if token == "NEW":
                    statements.append([])
                else:
                    statements[-1].append(token)
            for statement in statements:
                if statement:
                    shapes.extend(_statement_shapes(statement, technology, rules.get(self.rule, {}), self.name))
        return shapes


def _statement_shapes(tokens, technology, rule, net):
    """Shapes of one regular wiring statement: layer, options, then points,
    vias and rects. A segment extends past each end by half its width
    unless the point gives its own extension."""
    layer = tokens[0]
    index = 1
    tapered = False
    if tokens[index:index + 1] == ["TAPER"]:
        tapered = True
        index += 1
    elif tokens[index:index + 1] == ["TAPERRULE"]:
        raise ValueError(f"net {net}: TAPERRULE is not handled")
    if tokens[index:index + 1] == ["STYLE"]:
        raise ValueError(f"net {net}: STYLE is not handled")

    def width_of(layer):
        if not tapered and layer in rule:
            return rule[layer]["width"]
        return technology.widths[layer]

    def extension_of(layer):
        if not tapered and layer in rule and "extension" in rule[layer]:
            return rule[layer]["extension"]
        return technology.extensions.get(layer, width_of(layer) // 2)

    shapes = []
    point = None
    extension = None
    mask = None
    while index < len(tokens):
        token = tokens[index]
        if token == "MASK":
            mask = tokens[index + 1]
            index += 2
            continue
        if token in ("(", "VIRTUAL"):
            virtual = token == "VIRTUAL"
            if virtual:
                index += 1
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            end_extension = int(values[2]) if len(values) > 2 else None
            if point is not None and not virtual:
                shapes.append(_segment(layer, point, (x, y), extension, end_extension,
                                       width_of(layer), extension_of(layer), mask, net))
            point, extension, mask = (x, y), end_extension, None
            index = close + 1
        elif token == "RECT":
            close = tokens.index(")", index)
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
            box = (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)
            shapes.append(("rect", layer, box, mask))
            mask = None
            index = close + 1
        else:
            shapes.append(("via", token, point[0], point[1], mask))
            lower, upper = technology.via_layers(token)
            layer = upper if layer == lower else lower
            mask = None
            index += 1
            if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                raise ValueError(f"net {net}: rotated via {token} is not handled")
    return shapes


def _segment(layer, start, end, start_extension, end_extension, width, default, mask, net):
    (x1, y1), (x2, y2) = start, end
    if x1 != x2 and y1 != y2:
        raise ValueError(f"net {net}: diagonal segment on {layer}")
    first = default if start_extension is None else start_extension
    last = default if end_extension is None else end_extension
    half = width // 2
    if x1 == x2 and y1 == y2:
        box = (x1 - first, y1 - half, x1 + last, y1 + half)
    elif y1 == y2:
        low, high = (x1 - first, x2 + last) if x1 < x2 else (x2 - last, x1 + first)
        box = (low, y1 - half, high, y1 + half)
    else:
        low, high = (y1 - first, y2 + last) if y1 < y2 else (y2 - last, y1 + first)
        box = (x1 - half, low, x1 + half, high)
    return ("wire", layer, box, width, mask)


def shape_layers(shape, technology):
    """The metal layers that a shape lies on."""
    if shape[0] == "via":
        return technology.via_layers(shape[1])
    return [shape[1]]


def describe(shape):
    """A shape in words, for a report."""
    if shape[0] == "via":
        return f"via {shape[1]} at ( {shape[2]} {shape[3]} )"
    x1, y1, x2, y2 = shape[2]
    return f"{shape[0]} on {shape[1]} ( {x1} {y1} ) ( {x2} {y2} )"


def read_patch_list(path):
    """Net names, one a line; blank lines and # comments are skipped."""
    names = []
    with open(path) as handle:
        for line in handle:
            text = line.split("#")[0].strip()
            if text:
                names.append(text)
    if not names:
        raise ValueError(f"{path}: no net listed")
    if len(set(names)) != len(names):
        repeated = [name for name, count in Counter(names).items() if count > 1]
        raise ValueError(f"{path}: listed twice: {' '.join(repeated)}")
    return names


def technology_for(design, lef_paths):
    if design.units is None:
        raise ValueError(f"{design.path}: no UNITS line")
    technology = Technology(lef_paths, design.units)
    technology.add_def_vias(design.body("VIAS"))
    return technology


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def set_count(line, count):
    return re.sub(r"\d+", str(count), line, count=1)


def split_wiring(lines):
    """An entry's lines as (other lines, wiring lines), without the
    closing semicolon."""
    lines = list(lines)
    lines[-1] = lines[-1].rstrip()
    if lines[-1].endswith(";"):
        lines[-1] = lines[-1][:-1].rstrip()
    other, wiring = [], []
    inside = False
    for line in lines:
        text = line.strip()
        if text.startswith("+ "):
            inside = text.split()[1] in WIRING
        (wiring if inside and text else other).append(line)
    return [line for line in other if line.strip()], wiring
