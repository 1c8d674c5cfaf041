#!/usr/bin/env python3
"""Cause 4 patch of the slice: find the base nets it reuses and its spares."""
import argparse
import math
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M)
NET = re.compile(r"^\s*- (\S+)(.*?);", re.S | re.M)
METAL = re.compile(r"(?:ROUTED|NEW) M(\d)")
# Highest metal that the patch may route on; a base net wired above it
# keeps its wires and is read only where it reaches a register's pin
TOP_METAL = 4
# Spares in one row nearer than this, in um, count as neighbours
NEIGHBOUR = 0.8
NEIGHBOUR_PENALTY = 3.0
# Depth and random samples of the cones in which each FIFO entry's port a
# select is searched and checked
SELECT_DEPTH = 14
SELECT_SAMPLES = 4096
SELECT_MARGIN = 2
OUTPUTS = {"Y", "QN", "Q", "L", "H", "CON", "SN"}
BUFFERS = re.compile(r"^(BUF|HB)")

# Event FIFO depth and width, and the cause bits in each entry
DEPTH = 8
WIDTH = 13
CAUSE_REGISTER = "u_rx_update.r6_event_cause[{bit}]$_DFF_P_"
STATE_REGISTER = "u_rx_update.r5_data[{bit}]$_DFF_P_"
ENTRY_REGISTER = "u_evt.entry_data[{bit}]$_DFFE_PP_"
RECORD_STATE = (182, 183)


def say(text):
    print(f"patch: {text}", flush=True)


def fail(text):
    print(f"patch: FAIL {text}", flush=True)
    sys.exit(1)


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def read_netlist(path):
    """Cells by name as (master, {pin: net}), drivers and loads by net."""
    with open(path) as handle:
        text = handle.read()
    cells, drivers, loads = {}, {}, {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        name = plain(name)
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    if not cells:
        fail(f"no cell read from {path}")
    return cells, drivers, loads


def read_places(path):
    """Cell origins in um from the DEF."""
    places = {}
    with open(path) as handle:
        text = handle.read()
    for name, master, x, y in COMPONENT.findall(text):
        places[plain(name)] = (int(x) / 1000.0, int(y) / 1000.0, master)
    if not places:
        fail(f"no placed component read from {path}")
    return places


def read_metals(path):
    """Highest routed metal of each net in the DEF."""
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nNETS")
    section = text[start:text.index("\nEND NETS", start)]
    metals = {}
    for name, body in NET.findall(section):
        metals[plain(name)] = max((int(metal) for metal in METAL.findall(body)), default=0)
    if not metals:
        fail(f"no routed net read from {path}")
    return metals


def equivalents(net, cells, drivers, loads):
    """Nets that carry the same signal through buffers and inverters, with
    their polarity (1 where inverted)."""
    found = {net: 0}
    queue = [net]
    while queue:
        current = queue.pop()
        polarity = found[current]
        if current in drivers:
            master, pins = cells[drivers[current][0]]
            if re.match(r"^(BUF|INV|HB)", master) and "A" in pins and pins["A"] not in found:
                found[pins["A"]] = polarity ^ master.startswith("INV")
                queue.append(pins["A"])
        for name, pin in loads.get(current, []):
            master, pins = cells[name]
            if re.match(r"^(BUF|INV|HB)", master) and pin == "A" and pins.get("Y") and pins["Y"] not in found:
                found[pins["Y"]] = polarity ^ master.startswith("INV")
                queue.append(pins["Y"])
    return found


def read_functions(paths):
    """Each combinational cell's output function by master and pin, from Liberty."""
    import gzip
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            master = pin = None
            for line in handle:
                match = re.match(r"\s*cell \((\S+)\)", line)
                if match:
                    master = match.group(1)
                    continue
                match = re.match(r"\s*pin \((\w+)\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function : "(.*)";', line)
                if match and master and pin and "IQ" not in match.group(1):
                    functions[(master, pin)] = match.group(1)
    if not functions:
        fail("no cell function read from the Liberty files")
    return functions


def evaluate(expression, values, full):
    """A Liberty function (! not, * and, + or, ^ xor) of sample vectors, each
    an integer that holds one bit a sample."""
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: f"v[{match.group(1)!r}]", expression)
    text = text.replace("!", " full ^ ").replace("*", "&").replace("+", "|")
    return eval(text, {"v": values, "full": full})


def cone(net, cells, drivers, functions, depth):
    """The leaves of a net's combinational cone: register outputs, ports,
    or cells beyond depth. Buffers and inverters do not count towards the
    depth, so that the buffered copies of one register are not taken as
    leaves of their own."""
    leaves = set()
    def walk(current, level):
        if current not in drivers or level > depth:
            leaves.add(current)
            return
        master, pins = cells[drivers[current][0]]
        if (master, drivers[current][1]) not in functions:
            leaves.add(current)
            return
        step = 0 if re.match(r"^(BUF|INV|HB)", master) else 1
        for pin, pin_net in pins.items():
            if pin not in OUTPUTS:
                walk(pin_net, level + step)
    walk(net, 0)
    return leaves


def simulate(net, assignment, cells, drivers, functions, full, memo):
    """A net's sample vector from its leaves' vectors."""
    if net in assignment:
        return assignment[net]
    if net not in memo:
        master, pins = cells[drivers[net][0]]
        inputs = {pin: simulate(pin_net, assignment, cells, drivers, functions, full, memo)
                  for pin, pin_net in pins.items() if pin not in OUTPUTS}
        memo[net] = evaluate(functions[(master, drivers[net][1])], inputs, full)
    return memo[net]


def cell(cells, name):
    if name not in cells:
        fail(f"no cell {name} in the base netlist")
    return cells[name]


def select_net(entry, cause_out, cells, drivers, loads, functions):
    """Port a's write select of one FIFO entry, as one term or an AND of two.

    Bit 0 of an entry takes cause bit 0 only through port a's write. In the
    gate of bit 0's next state where cause bit 0 enters a product term, the
    term's other input is the select, and where that gate also has an OR
    input of its own (an AO21's B), the select may hold only while that
    input is low. Both readings are simulated on random values of the
    cone's leaves against where bit 0's next state depends on cause bit 0,
    and the product term alone is taken unless the other differs far less.
    Random values also reach states that no FIFO state gives, so neither
    need agree everywhere; the patch is proved by equivalence with the
    patched RTL.
    Returns a list of (net, polarity) terms to AND.
    """
    import random
    flop = ENTRY_REGISTER.format(bit=entry * WIDTH)
    next_state = cell(cells, flop)[1]["D"]
    cause_nets = aliases(cause_out, cells, drivers, loads)

    # The gate where cause bit 0 enters a product term
    readings = []
    queue = [(next_state, 0)]
    seen = set()
    while queue:
        net, depth = queue.pop(0)
        if net in seen or net not in drivers or depth > 4:
            continue
        seen.add(net)
        master, pins = cells[drivers[net][0]]
        if master.startswith(("SDFH", "DFF")):
            continue
        for pin, pin_net in pins.items():
            if pin_net not in cause_nets or pin in OUTPUTS:
                continue
            group = pin.rstrip("0123456789")
            if re.match(r"^(AND|NAND)\d", master):
                partners = [other for other in pins if other not in OUTPUTS and other != pin]
                others = []
            else:
                partners = [other for other in pins if other not in OUTPUTS and other != pin
                            and other.rstrip("0123456789") == group and len(group) == 1]
                others = [other for other in pins if other not in OUTPUTS
                          and other.rstrip("0123456789") != group and not other[-1].isdigit()]
            partners = [other for other in partners if pins[other] not in cause_nets]
            if len(partners) != 1:
                continue
            readings.append([(pins[partners[0]], 0)])
            if len(others) == 1:
                readings.append([(pins[partners[0]], 0), (pins[others[0]], 1)])
        for pin, pin_net in pins.items():
            if pin not in OUTPUTS:
                queue.append((pin_net, depth + 1))
    if not readings:
        fail(f"entry {entry}: cause bit 0 enters no product term of bit 0's next state")

    # Simulate each reading against the dependence on cause bit 0
    leaves = cone(next_state, cells, drivers, functions, SELECT_DEPTH)
    full = (1 << SELECT_SAMPLES) - 1
    generator = random.Random(entry)
    assignment = {leaf: generator.getrandbits(SELECT_SAMPLES) for leaf in sorted(leaves)}
    forced = [simulate(next_state, dict(assignment, **{cause_out: value}), cells, drivers, functions, full, {})
              for value in (0, full)]
    selected = forced[0] ^ forced[1]
    memo = {}
    scored = []
    for reading in readings:
        vector = full
        for net, polarity in reading:
            if not cone(net, cells, drivers, functions, SELECT_DEPTH) <= leaves:
                break
            vector &= simulate(net, assignment, cells, drivers, functions, full, memo) ^ (full if polarity else 0)
        else:
            scored.append((bin(vector ^ selected).count("1"), len(reading), reading))
    if not scored:
        fail(f"entry {entry}: no reading of the select could be simulated")
    # The plain product term stands unless the other reading differs far
    # less, by more than SELECT_MARGIN times
    differ, _, reading = min(scored, key=lambda item: (item[0], item[1]))
    single = [item for item in scored if item[1] == 1]
    if single and single[0][0] <= SELECT_MARGIN * max(differ, 1):
        differ, _, reading = single[0]
    say(f"entry {entry}: select read as {reading}, against the dependence on cause bit 0 in "
        f"{differ} of {SELECT_SAMPLES} random values (readings: {[item[0] for item in scored]})")
    return reading


def aliases(net, cells, drivers, loads):
    """The net and every net that buffers of it carry."""
    found = {net}
    queue = [net]
    while queue:
        current = queue.pop()
        for name, pin in loads.get(current, []):
            master, pins = cells[name]
            if BUFFERS.match(master) and "Y" in pins and pins["Y"] not in found:
                found.add(pins["Y"])
                queue.append(pins["Y"])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="base slice final netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="base slice final DEF")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty files, for the cells' functions")
    parser.add_argument("--out", required=True, help="patch script to write")
    args = parser.parse_args()

    cells, drivers, loads = read_netlist(args.netlist)
    places = read_places(args.def_file)
    metals = read_metals(args.def_file)
    say(f"read {len(cells)} cells, {len(places)} placed components and {len(metals)} routed nets")
    gates = []

    def signal(net, inverted, label):
        """A net routed no higher than TOP_METAL that carries net, or its
        complement where inverted; an inverter is added where only the
        other polarity is on such a net."""
        candidates = sorted(equivalents(net, cells, drivers, loads).items(), key=lambda item: (item[1] != inverted, item[0]))
        for candidate, polarity in candidates:
            if metals.get(candidate, 0) > TOP_METAL:
                continue
            if polarity == inverted:
                return candidate
            gates.append((f"{label}_inv", "inv", {"A": candidate}, f"eco_{label}", None))
            return f"eco_{label}"
        fail(f"no net routed within M{TOP_METAL} carries {net}")

    # Base nets that the patch reads. The receive update's cause registers
    # take bit 0 = record and to_down, and bit 1 = not record or to_down,
    # where record is the A input of the gate that drives bit 1 and
    # not to_down the input that the gates of both bits share.
    cause = [cell(cells, CAUSE_REGISTER.format(bit=bit)) for bit in (0, 1)]
    cause_next = [pins["D"] for _, pins in cause]
    cause_out = [pins["QN"] for _, pins in cause]
    next_gates = [cells[drivers[net][0]] for net in cause_next]
    shared = set(next_gates[0][1].values()) & set(next_gates[1][1].values()) - set(cause_next)
    if len(shared) != 1:
        fail(f"expected one input shared by the cause bits' gates, found {sorted(shared)}")
    to_down_n = shared.pop()
    record = [net for pin, net in next_gates[1][1].items() if pin not in OUTPUTS and net != to_down_n]
    if len(record) != 1 or not next_gates[1][0].startswith("NAND2"):
        fail(f"cause bit 1's gate is {next_gates[1][0]}, expected a NAND2 of record and not to_down")
    to_down_inputs = [net for pin, net in cells[drivers[to_down_n][0]][1].items() if pin not in OUTPUTS]
    if not cells[drivers[to_down_n][0]][0].startswith("OR2") or len(to_down_inputs) != 2:
        fail("not to_down is not an OR2 of two nets")
    state_out = [cell(cells, STATE_REGISTER.format(bit=bit))[1]["QN"] for bit in RECORD_STATE]

    record_net = signal(record[0], 0, "record")
    record_n = signal(record[0], 1, "record_n")
    down_inputs = [signal(net, 0, f"to_down_{index}") for index, net in enumerate(to_down_inputs)]
    state = [signal(net, 1, f"state_{bit}") for net, bit in zip(state_out, RECORD_STATE)]

    # Port a's select and cause bit 2's next state of each FIFO entry
    functions = read_functions(args.liberty)
    selects = []
    for entry in range(DEPTH):
        terms = select_net(entry, cause_out[0], cells, drivers, loads, functions)
        if len(terms) == 1:
            selects.append(signal(terms[0][0], terms[0][1], f"select_{entry}"))
        else:
            # The AND of two terms, as a NOR of their complements
            inputs = [signal(net, 1 - polarity, f"select_{entry}_{index}") for index, (net, polarity) in enumerate(terms)]
            gates.append((f"select_{entry}", "nor2", {"A": inputs[0], "B": inputs[1]}, f"eco_select_{entry}",
                          [ENTRY_REGISTER.format(bit=entry * WIDTH + 2)]))
            selects.append(f"eco_select_{entry}")
    entry_next = [cell(cells, ENTRY_REGISTER.format(bit=entry * WIDTH + 2))[1]["D"] for entry in range(DEPTH)]
    say(f"record {record_net}, not record {record_n}, to_down from {down_inputs}, received state {state}")
    for entry in range(DEPTH):
        say(f"entry {entry}: port a select {selects[entry]}, cause bit 2 next state {entry_next[entry]}")

    # The patch
    cause_flops = [CAUSE_REGISTER.format(bit=bit) for bit in (0, 1)]
    gates.extend([
        ("to_down", "nor2", {"A": down_inputs[0], "B": down_inputs[1]}, "eco_to_down", cause_flops),
        ("admin", "nor2", {"A": state[0], "B": state[1]}, "eco_admin", cause_flops),
        ("admin_n", "inv", {"A": "eco_admin"}, "eco_admin_n", cause_flops),
        ("remote_admin_n", "nand2", {"A": "eco_to_down", "B": "eco_admin"}, "eco_remote_admin_n", cause_flops),
        ("remote_down_n", "nand2", {"A": "eco_to_down", "B": "eco_admin_n"}, "eco_remote_down_n", cause_flops),
        ("cause2_next", "nor2", {"A": record_n, "B": "eco_remote_admin_n"}, "eco_cause2_next", cause_flops),
        ("cause0_next", "nor2", {"A": record_n, "B": "eco_remote_down_n"}, "eco_cause0_next", cause_flops),
        ("cause1_next", "nand2", {"A": record_net, "B": "eco_remote_down_n"}, "eco_cause1_next", cause_flops),
        ("cause2", "flop", {"D": "eco_cause2_next"}, None, cause_flops),
        ("cause2_out", "inv", {"A": "@cause2"}, "eco_cause2", [ENTRY_REGISTER.format(bit=2), cause_flops[0]]),
    ])
    for entry in range(DEPTH):
        gates.append((f"entry{entry}_cause2", "ao21",
                      {"A1": selects[entry], "A2": "eco_cause2", "B": entry_next[entry]},
                      f"eco_entry{entry}_cause2_next", [ENTRY_REGISTER.format(bit=entry * WIDTH + 2)]))

    # Registers that take a new next state
    moves = [(CAUSE_REGISTER.format(bit=bit), f"eco_cause{bit}_next") for bit in (0, 1)]
    moves += [(ENTRY_REGISTER.format(bit=entry * WIDTH + 2), f"eco_entry{entry}_cause2_next") for entry in range(DEPTH)]

    # Free spares by kind, with their places
    spares = {}
    for name, (x, y, master) in places.items():
        match = re.match(r"^spare_([a-z0-9]+_\d+)_([a-z0-9]+?)(?:_\d+)?$", name)
        if not match or match.group(2) == "tielo":
            continue
        if name not in cells:
            fail(f"spare {name} is placed but not in the netlist")
        # A spare whose tie net runs above TOP_METAL would need that net
        # cut back at each of its pins, so it is passed over
        # (and a flop whose chain net, which the patch reads, runs above it)
        ties = {net for pin, net in cells[name][1].items() if pin not in ("CLK", "SE", "SI")}
        if any(metals.get(net, 0) > TOP_METAL for net in ties):
            continue
        spares.setdefault(match.group(2), []).append((name, x, y))
    if not spares:
        fail("no spare cell in the base")

    # Each gate on the nearest free spare of its kind: a gate that reads
    # only base nets near their drivers, so that the base's paths carry
    # little more wire, and any other near the registers it serves. The
    # FIFO entries' gates, on the evs_ready paths, choose first.
    used = {}
    for gate, kind, inputs, output, anchors in sorted(gates, key=lambda item: not item[0].startswith("entry")):
        sources = [drivers[net][0] for net in inputs.values() if net in drivers and drivers[net][0] in places]
        if sources and len(sources) == len(inputs):
            anchors = sources
        anchors = anchors or cause_flops
        points = [places[anchor][:2] for anchor in anchors]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        free = [spare for spare in spares.get(kind, []) if spare[0] not in used.values()]
        if not free:
            fail(f"no free spare of kind {kind} for {gate}")

        # A spare beside a used one counts NEIGHBOUR_PENALTY um farther, so
        # that used spares stand apart where the cluster allows and their
        # pins stay reachable
        taken = [places[name][:2] for name in used.values()]
        def cost(spare):
            beside = any(abs(spare[1] - x0) < NEIGHBOUR and abs(spare[2] - y0) < 0.1 for x0, y0 in taken)
            return math.hypot(spare[1] - x, spare[2] - y) + (NEIGHBOUR_PENALTY if beside else 0.0)
        name, spare_x, spare_y = min(free, key=cost)
        used[gate] = name
        say(f"{gate}: {kind} on {name} at {spare_x:.1f} {spare_y:.1f}, "
            f"{math.hypot(spare_x - x, spare_y - y):.1f} um from its registers")

    # Every pin that moves, with the net it leaves and the net it joins
    connections = []
    for gate, kind, inputs, output, anchors in gates:
        spare = used[gate]
        for pin, net in inputs.items():
            connections.append((spare, pin, f"{used[net[1:]]}_q" if net.startswith("@") else net))
        if output:
            connections.append((spare, "Y", output))
    connections += [(register, "D", net) for register, net in moves]

    # A base net that gains a pin is routed again whole, so it must lie
    # within TOP_METAL. One that only loses pins and is wired above
    # TOP_METAL keeps its wires, cut back from each pin that leaves it.
    gains = {net for _, _, net in connections if net in metals}
    losses = {}
    for instance, pin, net in connections:
        old = cell(cells, instance)[1].get(pin)
        if old and old != net:
            losses.setdefault(old, []).append((instance, pin))
    for net in sorted(gains):
        if metals[net] > TOP_METAL:
            fail(f"the patch reads {net}, routed on M{metals[net]}")
    cuts = [(net, instance, pin) for net, pins in sorted(losses.items()) if metals.get(net, 0) > TOP_METAL
            for instance, pin in pins]

    # The script of connections
    lines = [
        "# Cause 4 patch of the slice, as connections made and broken",
        "# Generated by eco/bfd_slice/find_patch.py from the base slice's final",
        "# netlist and DEF; regenerate it with make eco-patch-script.",
        "",
    ]
    for gate, kind, inputs, output, anchors in gates:
        lines.append(f"# {gate}")
        lines.extend(f"eco::connect {instance} {pin} {net}" for instance, pin, net in connections
                     if instance == used[gate])
        lines.append("")
    lines.append("# Registers that take the new next states")
    for register, net in moves:
        lines.append(f"eco::connect {{{register}}} D {net}")
    lines.append("")
    lines.append("# Base nets wired above the patch's layers, cut back from the pins they lose")
    for net, instance, pin in cuts:
        lines.append(f"eco::cut {net} {{{instance}}} {pin}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    flops = sum(1 for gate in gates if gate[1] == "flop")
    say(f"{len(gates) - flops} gates and {flops} flop on spares, {len(cuts)} nets cut, script in {args.out}")


if __name__ == "__main__":
    main()
