#!/usr/bin/env python3
"""Static IR drop of the top's grid, slices fed at their pins."""
import argparse
import csv
import glob
import os
import re
import sys
import time
import tomllib

import numpy as np

LAYERS = {f"M{level}": level for level in range(1, 10)}
CUTS = {f"V{level}": level for level in range(1, 10)}

# Ohms a square and ohms a cut, as the sign-off run sets them: the kit's
# setRC.tcl at each layer's minimum width, with M8 and M9 at M7's figure
# and V9 at V8's, because the kit gives those layers none.
SHEET_OHMS = {1: 1.268, 2: 0.832, 3: 0.654, 4: 0.487, 5: 0.463, 6: 0.38, 7: 0.401, 8: 0.401, 9: 0.401}
CUT_OHMS = {1: 17.2, 2: 17.2, 3: 17.2, 4: 11.8, 5: 11.8, 6: 8.2, 7: 8.2, 8: 6.3, 9: 6.3}

STATEMENT = re.compile(r"(?:\+ ROUTED|NEW) (M\d) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) "
                       r"(?:\( (-?\d+|\*) (-?\d+|\*) \)|(\S+))\s*;?$")
COMPONENT = re.compile(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


class CheckError(Exception):
    pass


STARTED = time.time()


def say(text):
    print(f"ir drop: [{time.time() - STARTED:4.0f} s] {text}", flush=True)


# DEF and LEF reading

def read_sections(path, names):
    """The lines of the named top-level sections of a DEF, read up to the last of them."""
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    sections = {}
    current = None
    header = {}
    with open(path) as handle:
        for line in handle:
            if current is None:
                word = line.split(" ", 1)[0].strip()
                if word in names and not line.startswith("END"):
                    current = word
                    sections[word] = []
                elif word == "UNITS":
                    header[word] = line
                continue
            if line.startswith(f"END {current}"):
                current = None
                if len(sections) == len(names):
                    break
                continue
            sections[current].append(line)
    if current is not None:
        raise CheckError(f"{path} ends inside its {current} section")
    for name in names:
        if name not in sections:
            raise CheckError(f"{path} has no {name} section")
    units = re.search(r"MICRONS (\d+)", header.get("UNITS", ""))
    if not units or units.group(1) != "1000":
        raise CheckError(f"{path}: expected 1000 units a micron")
    return sections


def def_vias(lines):
    vias = {}
    text = " ".join(line.strip() for line in lines)
    for entry in text.split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        layers = re.search(r"\+ LAYERS (M\d) (V\d) (M\d)", entry)
        if layers:
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
            cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
            vias[name] = (LAYERS[layers.group(1)], LAYERS[layers.group(3)], cuts)
            continue
        rects = re.findall(r"\+ RECT (\w+) ", entry)
        metals = sorted({LAYERS[layer] for layer in rects if layer in LAYERS})
        cuts = sum(1 for layer in rects if layer in CUTS)
        if len(metals) != 2 or not cuts:
            raise CheckError(f"via {name} is not understood")
        vias[name] = (metals[0], metals[1], cuts)
    return vias


def tech_vias(path):
    vias = {}
    with open(path) as handle:
        text = handle.read()
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.M | re.S):
        layers = re.findall(r"LAYER (\w+) ;((?:\s*RECT[^;]*;)*)", body)
        metals = sorted(LAYERS[layer] for layer, _ in layers if layer in LAYERS)
        cuts = sum(rects.count("RECT") for layer, rects in layers if layer in CUTS)
        if len(metals) == 2 and cuts:
            vias[name] = (metals[0], metals[1], cuts)
    return vias


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (round(float(width) * 1000), round(float(height) * 1000))
    return sizes


def lef_pins(path, net, layer):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    pin = re.search(rf"^\s*PIN {net}\b(.*?)^\s*END {net}\b", text, re.M | re.S)
    if not size or not pin:
        raise CheckError(f"{path} has no size or no pin {net}")
    rects = []
    for port_layer, body in re.findall(r"LAYER (\w+) ;((?:\s*RECT[^;]*;)*)", pin.group(1)):
        if port_layer != layer:
            continue
        for numbers in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body):
            rects.append(tuple(round(float(value) * 1000) for value in numbers))
    return (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000)), rects


def special_net(lines, net):
    """Wires and vias of one special net: any statement left unread is an error."""
    start = None
    for index, line in enumerate(lines):
        if re.match(rf"\s*- {net}\b", line):
            start = index
            break
    if start is None:
        raise CheckError(f"no special net {net}")
    wires = []
    vias = []
    for line in lines[start + 1:]:
        text = line.strip()
        if text.startswith("- "):
            break
        if not text or text.startswith("+ USE") or text == ";":
            continue
        match = STATEMENT.match(text)
        if not match:
            raise CheckError(f"unread statement in {net}: {text[:80]}")
        layer, width, shape, x0, y0, x1, y1, via = match.groups()
        if shape == "DRCFILL":
            continue
        x0, y0 = int(x0), int(y0)
        if via:
            vias.append((via, x0, y0))
            continue
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        if x0 != x1 and y0 != y1:
            raise CheckError(f"diagonal wire in {net}: {text[:80]}")
        wires.append((LAYERS[layer], x0, y0, x1, y1, int(width)))
    return wires, vias


def components(lines):
    placed = []
    for line in lines:
        match = COMPONENT.match(line)
        if match:
            name, master, x, y, orientation = match.groups()
            placed.append((name.replace("\\", ""), master, int(x), int(y), orientation))
    if not placed:
        raise CheckError("no placed component")
    return placed


def instance_power(path, macro_mw):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    watts = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            watts[row["instance"].replace("\\", "")] = (row["cell"], float(row["total_w"]))
    if not watts:
        raise CheckError(f"{path} lists no instance")
    for name, (cell, value) in watts.items():
        if cell in macro_mw:
            watts[name] = (cell, value + macro_mw[cell] / 1000)
    return watts


def transform(orientation, width, height, x, y):
    if orientation == "N":
        return x, y
    if orientation == "FS":
        return x, height - y
    if orientation == "FN":
        return width - x, y
    if orientation == "S":
        return width - x, height - y
    raise CheckError(f"orientation {orientation} is not handled")


# Resistor network

class Grid:
    """Wires, vias and points of one net, turned into nodes and conductances."""

    def __init__(self, name):
        self.name = name
        self.wires = []
        self.vias = []
        self.points = []

    def add_point(self, layer, x, y):
        self.points.append((layer, x, y))

    def build(self, via_defs):
        keys = []
        via_ends = []
        for name, x, y in self.vias:
            if name not in via_defs:
                raise CheckError(f"{self.name}: via {name} is not defined")
            bottom, top, cuts = via_defs[name]
            via_ends.append((bottom, top, x, y, cuts))
            keys += [(bottom, x, y), (top, x, y)]
        for layer, x0, y0, x1, y1, _ in self.wires:
            keys += [(layer, x0, y0), (layer, x1, y1)]
        keys += self.points
        table = np.array(sorted(set(keys)), dtype=np.int64).reshape(-1, 3)
        self.layer, self.x, self.y = table[:, 0], table[:, 1], table[:, 2]
        self.index = {key: number for number, key in enumerate(map(tuple, table.tolist()))}
        count = len(table)

        first, second, conductance, merges = [], [], [], []
        for bottom, top, x, y, cuts in via_ends:
            first.append(self.index[(bottom, x, y)])
            second.append(self.index[(top, x, y)])
            conductance.append(cuts / CUT_OHMS[bottom])

        # Chain the points on each wire by their place along it
        for level in sorted({wire[0] for wire in self.wires}):
            on_layer = np.nonzero(self.layer == level)[0]
            by_y = on_layer[np.lexsort((self.x[on_layer], self.y[on_layer]))]
            by_x = on_layer[np.lexsort((self.y[on_layer], self.x[on_layer]))]
            ys, xs = self.y[by_y], self.x[by_x]
            seen = set()
            for wire in self.wires:
                if wire[0] != level or wire in seen:
                    continue
                seen.add(wire)
                _, x0, y0, x1, y1, width = wire
                half = width // 2
                if y0 == y1:
                    low, high = np.searchsorted(ys, y0 - half, side="left"), np.searchsorted(ys, y0 + half, side="right")
                    nodes = by_y[low:high]
                    along = self.x[nodes]
                    start, end = min(x0, x1) - half, max(x0, x1) + half
                else:
                    low, high = np.searchsorted(xs, x0 - half, side="left"), np.searchsorted(xs, x0 + half, side="right")
                    nodes = by_x[low:high]
                    along = self.y[nodes]
                    start, end = min(y0, y1) - half, max(y0, y1) + half
                keep = (along >= start) & (along <= end)
                nodes, along = nodes[keep], along[keep]
                if len(nodes) < 2:
                    continue
                order = np.argsort(along, kind="stable")
                nodes, along = nodes[order], along[order]
                step = np.diff(along)
                apart = step > 0
                first += nodes[:-1][apart].tolist()
                second += nodes[1:][apart].tolist()
                conductance += (width / (SHEET_OHMS[level] * step[apart])).tolist()
                merges += list(zip(nodes[:-1][~apart].tolist(), nodes[1:][~apart].tolist()))

        # Points at one place on a wide wire are one node
        parent = np.arange(count)

        def root(node):
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        for a, b in merges:
            ra, rb = root(a), root(b)
            if ra != rb:
                parent[max(ra, rb)] = min(ra, rb)
        self.node = np.array([root(node) for node in range(count)]) if merges else parent
        self.first = self.node[np.array(first, dtype=np.int64)]
        self.second = self.node[np.array(second, dtype=np.int64)]
        self.conductance = np.array(conductance)
        self.count = count
        say(f"{self.name}: {count} nodes, {len(self.conductance)} resistors, {len(self.wires)} wires, "
            f"{len(self.vias)} vias")

    def node_of(self, layer, x, y):
        return self.node[self.index[(layer, x, y)]]

    def components(self):
        """Label of the connected part that holds each node."""
        label = np.arange(self.count)
        while True:
            low = np.minimum(label[self.first], label[self.second])
            before = label.copy()
            np.minimum.at(label, self.first, low)
            np.minimum.at(label, self.second, low)
            label = label[label]
            if np.array_equal(label, before):
                return label

    def solve(self, fixed, current, tolerance=1e-11):
        """Drop at every node, with the fixed nodes at zero; nodes cut off from them carry none."""
        label = self.components()
        fed = np.isin(label, np.unique(label[fixed]))
        stranded = ~fed & (current != 0)
        if stranded.any():
            worst = np.nonzero(stranded)[0]
            return None, worst
        is_fixed = np.zeros(self.count, dtype=bool)
        is_fixed[fixed] = True
        free = fed & ~is_fixed
        number = -np.ones(self.count, dtype=np.int64)
        number[free] = np.arange(free.sum())
        size = int(free.sum())

        a, b, g = self.first, self.second, self.conductance
        both = free[a] & free[b]
        diagonal = np.bincount(number[a[free[a]]], g[free[a]], size) + np.bincount(number[b[free[b]]], g[free[b]], size)
        i, j, gij = number[a[both]], number[b[both]], g[both]
        rhs = current[free]

        def product(vector):
            return diagonal * vector - np.bincount(i, gij * vector[j], size) - np.bincount(j, gij * vector[i], size)

        # Conjugate gradients with a diagonal preconditioner
        inverse = 1.0 / diagonal
        drop = np.zeros(size)
        residual = rhs.copy()
        step = inverse * residual
        direction = step.copy()
        rho = residual @ step
        target = tolerance * np.linalg.norm(rhs)
        iterations = 0
        while np.linalg.norm(residual) > target:
            iterations += 1
            if iterations > 200000:
                raise CheckError(f"{self.name}: the solver did not converge")
            image = product(direction)
            alpha = rho / (direction @ image)
            drop += alpha * direction
            residual -= alpha * image
            step = inverse * residual
            rho_next = residual @ step
            direction = step + (rho_next / rho) * direction
            rho = rho_next
        result = np.zeros(self.count)
        result[free] = drop
        self.iterations = iterations
        return result, None

    def fixed_currents(self, drop, fixed):
        """Current that leaves each fixed node into the grid."""
        flow = np.zeros(self.count)
        a, b, g = self.first, self.second, self.conductance
        across = g * (drop[b] - drop[a])
        np.add.at(flow, a, across)
        np.add.at(flow, b, -across)
        return flow[fixed]


def load_def(path):
    say(f"reading {path}")
    return read_sections(path, ["VIAS", "COMPONENTS", "SPECIALNETS"])


def attach_cells(grid, placed, watts, sizes, volts, skip):
    """Current of each powered cell on the rail of this net at its edge."""
    rails = {}
    for wire in grid.wires:
        layer, x0, y0, x1, y1, _ = wire
        if layer == 1 and y0 == y1:
            rails.setdefault(y0, []).append((min(x0, x1), max(x0, x1)))
    loads = {}
    missing = []
    for name, master, x, y, _ in placed:
        if name not in watts or skip(master):
            continue
        power = watts[name][1]
        if power <= 0:
            continue
        if master not in sizes:
            raise CheckError(f"no LEF size of {master}")
        width, height = sizes[master]
        middle = x + width // 2
        found = None
        for edge in (y, y + height):
            if any(low <= middle <= high for low, high in rails.get(edge, [])):
                found = edge
                break
        if found is None:
            missing.append((name, power))
            continue
        key = (1, middle, found)
        loads[key] = loads.get(key, 0.0) + power / volts
    return loads, missing


def attach_macros(landings, placed, watts, sizes, volts, pattern):
    """Current of each SRAM, shared among the vias that land on its supply bars."""
    loads = {}
    bare = []
    for name, master, x, y, _ in placed:
        if not re.fullmatch(pattern, master):
            continue
        width, height = sizes[master]
        inside = [key for key in landings if x <= key[1] <= x + width and y <= key[2] <= y + height]
        if not inside:
            bare.append(name)
            continue
        power = watts.get(name, (master, 0.0))[1]
        for key in inside:
            loads[key] = loads.get(key, 0.0) + power / volts / len(inside)
    return loads, bare, sum(1 for key in loads)


# The slice alone, fed at its M6 pins

def slice_solve(args, net, via_defs, sizes):
    sections = args.slice_sections
    wires, vias = special_net(sections["SPECIALNETS"], net)
    grid = Grid(f"bfd_slice {net}")
    grid.wires, grid.vias = wires, vias
    landings = {(4, x, y) for name, x, y in vias if via_defs.get(name, (0, 0))[:2] == (4, 5)}

    placed = args.slice_placed
    watts = args.slice_watts
    cell_loads, missing = attach_cells(grid, placed, watts, sizes, args.volts,
                                       lambda master: master.startswith("fakeram"))
    macro_loads, bare, landed = attach_macros(landings, placed, watts, sizes, args.volts, r"fakeram\S+")
    if missing or bare:
        raise CheckError(f"bfd_slice {net}: {len(missing)} cells off every rail, SRAMs without vias: {bare}")
    say(f"bfd_slice {net}: SRAM current on {landed} M4-M5 vias")
    loads = dict(cell_loads)
    for key, value in macro_loads.items():
        loads[key] = loads.get(key, 0.0) + value
    for key in loads:
        grid.add_point(*key)
    grid.build(via_defs)

    current = np.zeros(grid.count)
    for key, value in loads.items():
        current[grid.node_of(*key)] += value
    listed = sum(value for _, value in watts.values())
    if abs(current.sum() * args.volts - listed) > 1e-3 * listed:
        raise CheckError(f"bfd_slice {net}: {current.sum() * args.volts * 1e3:.3f} mW placed of "
                         f"{listed * 1e3:.3f} mW listed")
    fixed = np.unique(grid.node[grid.layer == 6])
    if not len(fixed):
        raise CheckError(f"bfd_slice {net}: no M6 strap")
    drop, stranded = grid.solve(fixed, current)
    if drop is None:
        amount = current[stranded].sum()
        raise CheckError(f"bfd_slice {net}: {len(stranded)} loads ({amount * 1e3:.3f} mA) reach no M6 pin")
    feed = grid.fixed_currents(drop, fixed)
    total = current.sum()
    if abs(feed.sum() - total) > 1e-6 * total:
        raise CheckError(f"bfd_slice {net}: pin currents {feed.sum():.6e} A against loads {total:.6e} A")
    worst = int(np.argmax(drop))
    say(f"bfd_slice {net}: {total * 1e3:.2f} mA over {len(fixed)} M6 pin points, own worst drop "
        f"{drop[worst] * 1e3:.3f} mV ({100 * drop[worst] / args.volts:.3f}%) at "
        f"({grid.x[worst] / 1000:.3f}, {grid.y[worst] / 1000:.3f}) M{grid.layer[worst]}, {grid.iterations} iterations")
    pins = [(int(grid.x[node]), int(grid.y[node]), value) for node, value in zip(fixed, feed) if value != 0]
    return pins, drop[worst], total


# The top, with every slice's pin currents

def top_solve(args, net, via_defs, sizes, pins, slice_own):
    sections = args.top_sections
    wires, vias = special_net(sections["SPECIALNETS"], net)
    grid = Grid(f"bfd_top {net}")
    grid.wires, grid.vias = wires, vias
    args.via_defs = via_defs
    apply_changes(args, grid, net)

    # Slice pins as M6 wires, their loads at the slice's M5 crossings
    (width, height), rects = lef_pins(args.slice_lef, net, "M6")
    slices = [entry for entry in args.top_placed if entry[1] == "bfd_slice"]
    if not slices or not rects:
        raise CheckError(f"bfd_top {net}: no slice instance or no M6 pin of {net}")
    if args.slice_load == "centre":
        rows = sorted({py for _, py, _ in pins})
        share = sum(value for _, _, value in pins) / len(rows)
        pins = [(width // 2, py, share) for py in rows]
    slice_loads = {}
    for name, _, sx, sy, orientation in slices:
        for x0, y0, x1, y1 in rects:
            ax, ay = transform(orientation, width, height, x0, y0)
            bx, by = transform(orientation, width, height, x1, y1)
            low_x, high_x, low_y, high_y = sx + min(ax, bx), sx + max(ax, bx), sy + min(ay, by), sy + max(ay, by)
            if high_x - low_x >= high_y - low_y:
                middle = (low_y + high_y) // 2
                grid.wires.append((6, low_x, middle, high_x, middle, high_y - low_y))
            else:
                middle = (low_x + high_x) // 2
                grid.wires.append((6, middle, low_y, middle, high_y, high_x - low_x))
        for px, py, value in pins:
            tx, ty = transform(orientation, width, height, px, py)
            key = (6, sx + tx, sy + ty)
            grid.add_point(*key)
            slice_loads[key] = (name, value)

    # Top cells on their rails, none on the floorplan's grid
    if args.slices_only:
        cell_loads, missing = {}, []
    else:
        cell_loads, missing = attach_cells(grid, args.top_placed, args.top_watts, sizes, args.volts,
                                           lambda master: master == "bfd_slice")
    for key in cell_loads:
        grid.add_point(*key)

    # Feed points under the pads
    sources = args.sources.get(net)
    if not sources:
        raise CheckError(f"bfd_top {net}: no feed points")
    feed_keys = []
    for layer, x, y in sources:
        key = (LAYERS[layer], round(x * 1000), round(y * 1000))
        feed_keys.append(key)
        grid.add_point(*key)
    grid.build(via_defs)

    current = np.zeros(grid.count)
    for key, (_, value) in slice_loads.items():
        current[grid.node_of(*key)] += value
    for key, value in cell_loads.items():
        current[grid.node_of(*key)] += value
    fixed = np.unique([grid.node_of(*key) for key in feed_keys])
    degree = np.bincount(grid.first, minlength=grid.count) + np.bincount(grid.second, minlength=grid.count)
    lonely = [key for key in feed_keys if not degree[grid.node_of(*key)]]
    if lonely:
        raise CheckError(f"bfd_top {net}: {len(lonely)} feed points on no M9 strap, first at {lonely[0]}")

    total = current.sum()
    cells_total = sum(cell_loads.values())
    listed = sum(value for cell, value in args.top_watts.values() if cell != "bfd_slice")
    unplaced = listed - cells_total * args.volts - sum(power for _, power in missing)
    if args.slices_only:
        say(f"bfd_top {net}: slices only, the top's own cells are not placed on this grid and draw nothing")
    elif unplaced > 1e-3 * listed:
        raise CheckError(f"bfd_top {net}: {unplaced * 1e3:.3f} mW of the power list is on no placed cell")
    say(f"bfd_top {net}: {total * 1e3:.2f} mA, of which {cells_total * 1e3:.2f} mA in the top's own cells, "
        f"{len(slices)} slices, {len(fixed)} feed points")
    lines = []
    verdict = True
    if missing:
        lines.append(f"FAIL bfd_top {net}: {len(missing)} powered cells lie on no {net} rail, "
                     f"{sum(power for _, power in missing) * 1e3:.3f} mW")
        verdict = False
    drop, stranded = grid.solve(fixed, current)
    if drop is None:
        owners = {}
        for node in stranded:
            key = (int(grid.layer[node]), int(grid.x[node]), int(grid.y[node]))
            owner = slice_loads.get(key, ("top cells",))[0]
            owners[owner] = owners.get(owner, 0.0) + current[node]
        for owner, amount in sorted(owners.items()):
            lines.append(f"FAIL bfd_top {net}: {owner} draws {amount * 1e3:.3f} mA from nodes cut off from every feed point")
        return lines, False, None
    feed = grid.fixed_currents(drop, fixed)
    if abs(feed.sum() - total) > 1e-6 * total:
        raise CheckError(f"bfd_top {net}: feed currents {feed.sum():.6e} A against loads {total:.6e} A")
    say(f"bfd_top {net}: solved in {grid.iterations} iterations, busiest feed point {feed.max() * 1e3:.3f} mA")

    # Worst drop at each slice's pins and at the top's cells
    per_slice = {}
    for key, (name, _) in slice_loads.items():
        value = drop[grid.node_of(*key)]
        if name not in per_slice or value > per_slice[name][0]:
            per_slice[name] = (value, key)
    rows = []
    for name in sorted(per_slice):
        value, key = per_slice[name]
        rows.append((name, value, key))
    worst_name, worst_pin, worst_key = max(rows, key=lambda row: row[1])

    # With the centre-line load, also the node nearest each slice's
    # middle, where the sign-off run reads its one terminal per slice
    if args.slice_load == "centre":
        middles = {}
        for name, _, sx, sy, orientation in slices:
            middle_y = sy + height / 2
            for key, (owner, _) in slice_loads.items():
                if owner != name:
                    continue
                if name not in middles or abs(key[2] - middle_y) < abs(middles[name][2] - middle_y):
                    middles[name] = key
        for name in sorted(middles):
            key = middles[name]
            say(f"bfd_top {net}: {name} middle {100 * drop[grid.node_of(*key)] / args.volts:.3f}% at "
                f"({key[1] / 1000:.3f}, {key[2] / 1000:.3f})")
    cell_drop = [(drop[grid.node_of(*key)], key) for key in cell_loads]
    worst_cell, cell_key = max(cell_drop) if cell_drop else (0.0, (1, 0, 0))
    top_percent = 100 * worst_pin / args.volts
    total_percent = top_percent + 100 * slice_own / args.volts
    cell_percent = 100 * worst_cell / args.volts
    args.report.append((net, rows, worst_name, worst_pin, worst_key, worst_cell, cell_key, slice_own))

    for name, value, key in rows:
        say(f"bfd_top {net}: {name} pins worst {100 * value / args.volts:.3f}% at "
            f"({key[1] / 1000:.3f}, {key[2] / 1000:.3f})")
    status = "PASS" if top_percent <= args.top_limit else "FAIL"
    verdict &= status == "PASS"
    lines.append(f"{status} bfd_top {net} top share {top_percent:.3f}% (limit {args.top_limit:.1f}%) at "
                 f"{worst_name} pin ({worst_key[1] / 1000:.3f}, {worst_key[2] / 1000:.3f}) M6")
    status = "PASS" if total_percent <= args.total_limit else "FAIL"
    verdict &= status == "PASS"
    lines.append(f"{status} bfd_top {net} total {total_percent:.3f}% (limit {args.total_limit:.1f}%): "
                 f"{top_percent:.3f}% to the pins and {100 * slice_own / args.volts:.3f}% inside the slice")
    if args.slices_only:
        lines.append(f"NOT RUN bfd_top {net} top cells: the floorplan's grid has none, and the figures above "
                     f"leave out their current")
    else:
        status = "PASS" if cell_percent <= args.total_limit else "FAIL"
        verdict &= status == "PASS"
        lines.append(f"{status} bfd_top {net} top cells {cell_percent:.3f}% (limit {args.total_limit:.1f}%) at "
                     f"({cell_key[1] / 1000:.3f}, {cell_key[2] / 1000:.3f}) M1")
    write_nodes(args, grid, net, drop, current)
    return lines, verdict, top_percent


def apply_changes(args, grid, net):
    """Grid changes to try: wider straps, or M8 straps run across the slices."""
    for change in args.widen:
        layer, factor = change.split("=")
        level = LAYERS[layer]
        grid.wires = [(*wire[:5], round(wire[5] * float(factor))) if wire[0] == level else wire
                      for wire in grid.wires]
        say(f"bfd_top {net}: trying {layer} straps {factor} times as wide")
    if not args.m8_across:
        return

    # Run every M8 strap from edge to edge, with the array of the existing
    # M8-M9 crossings at each new crossing
    m8 = [wire for wire in grid.wires if wire[0] == 8 and wire[2] == wire[4]]
    m9 = [wire for wire in grid.wires if wire[0] == 9 and wire[1] == wire[3]]
    right = max(max(wire[1], wire[3]) for wire in m8)
    rows = sorted({wire[2]: wire[5] for wire in m8}.items())
    others = [wire for wire in grid.wires if not (wire[0] == 8 and wire[2] == wire[4])]
    grid.wires = others + [(8, 0, y, right, y, width) for y, width in rows]
    m8_rows = {y for y, _ in rows}
    m9_columns = {wire[1] for wire in m9}
    crossing_names = [name for name, x, y in grid.vias if y in m8_rows and x in m9_columns
                      and args.via_defs.get(name, (0, 0))[:2] == (8, 9)]
    crossing = max(set(crossing_names), key=crossing_names.count) if crossing_names else None
    if crossing is None:
        raise CheckError(f"bfd_top {net}: no M8-M9 crossing via to copy")
    present = {(x, y) for name, x, y in grid.vias if name == crossing}
    added = 0
    for strap in m9:
        low, high = min(strap[2], strap[4]), max(strap[2], strap[4])
        for y, _ in rows:
            if low <= y <= high and (strap[1], y) not in present:
                grid.vias.append((crossing, strap[1], y))
                added += 1
    say(f"bfd_top {net}: trying {len(rows)} M8 straps across the die, {added} more {crossing} arrays")


def write_nodes(args, grid, net, drop, current):
    if not args.out:
        return
    path = os.path.join(args.out, f"{net}.drop.csv")
    order = np.argsort(-drop)[:2000]
    with open(path, "w") as handle:
        handle.write("layer,x_um,y_um,drop_mv,drop_pct,load_ma\n")
        for node in order:
            handle.write(f"M{grid.layer[node]},{grid.x[node] / 1000:.3f},{grid.y[node] / 1000:.3f},"
                         f"{drop[node] * 1e3:.4f},{100 * drop[node] / args.volts:.4f},{current[node] * 1e3:.5f}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--top-power", help="per-instance power of the top's sign-off run")
    parser.add_argument("--slices-only", action="store_true",
                        help="a floorplan's grid: only the slices draw current, the top's cells are left out")
    parser.add_argument("--slice-power", required=True, help="per-instance power of the slice's sign-off run")
    parser.add_argument("--slice-limits", required=True, help="limits file with the SRAMs' power")
    parser.add_argument("--sources", required=True, help="feed points of the top")
    parser.add_argument("--kit-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7/lef"))
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--top-limit", type=float, default=2.0)
    parser.add_argument("--total-limit", type=float, default=3.0)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--widen", nargs="*", default=[], help="LAYER=FACTOR, a grid change to try")
    parser.add_argument("--slice-load", choices=["pins", "centre"], default="pins",
                        help="centre: each slice's current on its pins' centre line, as the sign-off run loads "
                             "a hardened block, for comparison")
    parser.add_argument("--m8-across", action="store_true", help="a grid change to try")
    parser.add_argument("--out")
    args = parser.parse_args()
    args.report = []

    try:
        if args.out:
            os.makedirs(args.out, exist_ok=True)
        for path in (args.slice_limits, args.sources):
            if not os.path.isfile(path):
                raise CheckError(f"missing file {path}")
        with open(args.slice_limits, "rb") as handle:
            macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        with open(args.sources, "rb") as handle:
            args.sources = tomllib.load(handle).get("power", {}).get("sources", {})

        # Kit views
        tech = glob.glob(os.path.join(args.kit_lef, "*tech*.lef"))
        if not tech:
            raise CheckError(f"no technology LEF in {args.kit_lef}")
        kit_vias = tech_vias(tech[0])
        sizes = lef_sizes(glob.glob(os.path.join(args.kit_lef, "*.lef")))

        # Slice first, then the top that carries it
        args.slice_sections = load_def(args.slice_def)
        args.slice_placed = components(args.slice_sections["COMPONENTS"])
        args.slice_watts = instance_power(args.slice_power, macro_mw)
        slice_vias = dict(kit_vias, **def_vias(args.slice_sections["VIAS"]))
        args.top_sections = load_def(args.top_def)
        args.top_placed = components(args.top_sections["COMPONENTS"])
        if args.slices_only:
            args.top_watts = {}
        elif args.top_power:
            args.top_watts = instance_power(args.top_power, {})
        else:
            raise CheckError("no --top-power, and not --slices-only")
        top_vias = dict(kit_vias, **def_vias(args.top_sections["VIAS"]))
        slice_watts = sum(value for _, value in args.slice_watts.values())
        say(f"slice power {slice_watts * 1e3:.2f} mW from its own run, the same for every copy; "
            f"top cells {sum(v for c, v in args.top_watts.values() if c != 'bfd_slice') * 1e3:.2f} mW")

        lines = []
        verdict = True
        for net in args.nets:
            pins, own, _ = slice_solve(args, net, slice_vias, sizes)
            net_lines, net_verdict, _ = top_solve(args, net, top_vias, sizes, pins, own)
            lines += net_lines
            verdict &= net_verdict
    except CheckError as error:
        print(f"FAIL ir drop: {error}")
        return 1

    for line in lines:
        print(line)
    say("done")
    print(f"{'PASS' if verdict else 'FAIL'} ir drop{', slices only on the floorplan grid' if args.slices_only else ''}")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
