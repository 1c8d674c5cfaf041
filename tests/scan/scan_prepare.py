#!/usr/bin/env python3
# Scan test preparation

import argparse
import gzip
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDFH")
END_FLOP = re.compile(r"\bDFFHQN\w*\s+\\?\S*\.g_scan_ends\.\S*\s*\(")
MACROS = ("fakeram",)


def fail(message):
    print(f"scan: error: {message}")
    sys.exit(1)


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Liberty boolean functions

TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]\.]*)|([01])|(.))")


def tokenize(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            break
        name, constant, symbol = match.groups()
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", constant))
        elif symbol.strip():
            tokens.append(("op", symbol))
        position = match.end()
    return tokens


class FunctionParser:
    # Precedence from high to low: inversion, XOR, AND (also by juxtaposition), OR

    def __init__(self, text, names):
        self.text = text
        self.tokens = tokenize(text)
        self.position = 0
        self.names = names

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        result = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot parse function '{self.text}'")
        return result

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in (("op", "+"), ("op", "|")):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def starts_operand(self):
        kind, value = self.peek()
        return kind in ("name", "const") or (kind == "op" and value in ("(", "!"))

    def parse_and(self):
        factors = [self.parse_xor()]
        while True:
            if self.peek() in (("op", "*"), ("op", "&")):
                self.take()
            elif not self.starts_operand():
                break
            factors.append(self.parse_xor())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def parse_xor(self):
        operands = [self.parse_unary()]
        while self.peek() == ("op", "^"):
            self.take()
            operands.append(self.parse_unary())
        return operands[0] if len(operands) == 1 else "(" + " ^ ".join(operands) + ")"

    def parse_unary(self):
        if self.peek() == ("op", "!"):
            self.take()
            return "(~" + self.parse_unary() + ")"
        kind, value = self.take()
        if kind == "name":
            if value not in self.names:
                raise ValueError(f"unknown name {value} in function '{self.text}'")
            result = value
        elif kind == "const":
            result = "1'b" + value
        elif (kind, value) == ("op", "("):
            result = self.parse_or()
            if self.take() != ("op", ")"):
                raise ValueError(f"unbalanced parentheses in '{self.text}'")
        else:
            raise ValueError(f"unexpected '{value}' in function '{self.text}'")
        while self.peek() == ("op", "'"):
            self.take()
            result = "(~" + result + ")"
        return result


def to_verilog(function, names):
    return FunctionParser(function, names).parse()


# Liberty cells

CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", re.M)
PIN_START = re.compile(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{")
ATTRIBUTE = r"\b{}\s*:\s*\"?([^;\"]*)\"?\s*;"


def attribute(text, name):
    match = re.search(ATTRIBUTE.format(name), text)
    return match.group(1).strip() if match else None


def group(text, name):
    match = re.search(r"\b" + name + r"\s*\(([^)]*)\)\s*\{", text)
    if not match:
        return None, None
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return match.group(1), text[match.end():index]
    return None, None


def cell_blocks(paths, wanted):
    blocks = {}
    for path in paths:
        text = read_text(path)
        starts = list(CELL_START.finditer(text))
        for index, match in enumerate(starts):
            name = match.group(1)
            if name not in wanted or name in blocks:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            blocks[name] = text[match.start():end]
    return blocks


def pins_of(block):
    pins = {}
    starts = list(PIN_START.finditer(block))
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(block)
        pins[match.group(1)] = block[match.end():end]
    return pins


def cell_model(name, block):
    pins = pins_of(block)
    inputs = [pin for pin, body in pins.items() if attribute(body, "direction") == "input"]
    outputs = [pin for pin, body in pins.items() if attribute(body, "direction") == "output"]
    if not outputs:
        raise ValueError(f"{name} has no output pin")
    lines = [f"module {name} ("]
    ports = [f"  input  wire {pin}" for pin in inputs] + [f"  output wire {pin}" for pin in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")

    # Clock gates
    gating = attribute(block, "clock_gating_integrated_cell")
    if gating is not None:
        if gating != "latch_posedge_precontrol":
            raise ValueError(f"{name}: clock gate kind {gating} has no model")
        role = {}
        for pin, body in pins.items():
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                        "clock_gate_out_pin"):
                if attribute(body, key) == "true":
                    role[key] = pin
        if len(role) != 4:
            raise ValueError(f"{name}: clock gate pins not found")
        clock = role["clock_gate_clock_pin"]
        lines.append("  reg enable_latch;")
        lines.append("  always @*")
        lines.append(f"    if (!{clock})")
        lines.append(f"      enable_latch = {role['clock_gate_enable_pin']} | {role['clock_gate_test_pin']};")
        lines.append(f"  assign {role['clock_gate_out_pin']} = {clock} & enable_latch;")
        lines.append("endmodule\n")
        return "\n".join(lines)

    names = set(inputs)

    # Flip-flops
    states, body = group(block, "ff")
    if states is not None:
        state, state_inverse = [item.strip().strip('"') for item in states.split(",")]
        for key in ("clear", "preset"):
            if attribute(body, key) is not None:
                raise ValueError(f"{name}: asynchronous {key} has no model")
        clock = attribute(body, "clocked_on")
        next_state = attribute(body, "next_state")
        if clock not in names or next_state is None:
            raise ValueError(f"{name}: flip-flop without a clock pin or next state")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {state_inverse} = ~{state};")
        lines.append(f"  always @(posedge {clock})")
        lines.append(f"    {state} <= {to_verilog(next_state, names)};")
        names |= {state, state_inverse}

    # Latches
    states, body = group(block, "latch")
    if states is not None:
        state, state_inverse = [item.strip().strip('"') for item in states.split(",")]
        enable = attribute(body, "enable")
        data = attribute(body, "data_in")
        if enable is None or data is None:
            raise ValueError(f"{name}: latch without enable or data")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {state_inverse} = ~{state};")
        lines.append("  always @*")
        lines.append(f"    if ({to_verilog(enable, names)})")
        lines.append(f"      {state} = {to_verilog(data, names)};")
        names |= {state, state_inverse}

    if group(block, "statetable")[0] is not None:
        raise ValueError(f"{name}: state table has no model")

    # Outputs
    for pin in outputs:
        function = attribute(pins[pin], "function")
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {to_verilog(function, names)};")
    lines.append("endmodule\n")
    return "\n".join(lines)


# Netlist

MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)\s*[(;#]", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\]\.]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0",
            "supply1", "tri", "parameter", "localparam"}


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        starts = list(MODULE.finditer(text))
        if not starts:
            fail(f"{path} holds no module")
        for index, match in enumerate(starts):
            end = text.find("endmodule", match.end())
            if end < 0:
                fail(f"{path}: module {match.group(1)} has no endmodule")
            modules[match.group(1)] = text[match.start():end]
    return modules


def instances_of(body):
    counts = {}
    for match in INSTANCE.finditer(body):
        master = match.group(1)
        if master in KEYWORDS:
            continue
        counts[master] = counts.get(master, 0) + 1
    return counts


def port_width(body, direction, name):
    match = re.search(r"\b" + direction + r"\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?" + name + r"\s*[;,]", body)
    if not match:
        return None
    if match.group(1) is None:
        return 1
    return abs(int(match.group(2)) - int(match.group(3))) + 1


def ports_of(body):
    header = body[:body.find(";")]
    names = re.findall(r"[A-Za-z_]\w*", header[header.find("(") + 1:])
    ports = []
    for name in names:
        for direction in ("input", "output", "inout"):
            width = port_width(body, direction, name)
            if width is not None:
                ports.append((name, direction, width))
                break
        else:
            fail(f"port {name} has no declaration")
    return ports


def prepare(arguments):
    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)

    # Read the netlists
    print(f"scan: reading {', '.join(arguments.netlist)}")
    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        fail(f"top {arguments.top} not found in the netlists")
    counts = {name: instances_of(body) for name, body in modules.items()}

    # Count scan flops through the hierarchy
    leaf_masters = {}
    scan_flops = 0
    stack = [(arguments.top, 1)]
    while stack:
        module, copies = stack.pop()
        for master, number in counts[module].items():
            if master in modules:
                stack.append((master, copies * number))
            else:
                leaf_masters[master] = leaf_masters.get(master, 0) + copies * number
                if SCAN_FLOP.match(master):
                    scan_flops += copies * number
    if not scan_flops:
        fail("the netlist holds no scan flop")

    # Plain flops at the ends of the slice chains shift on their D input
    end_flops = len(END_FLOP.findall(modules[arguments.top]))
    if end_flops:
        print(f"scan: {end_flops} plain flops at chain ends in {arguments.top}")
    scan_flops += end_flops
    levels = ", ".join(f"{name} {sum(n for m, n in counts[name].items() if SCAN_FLOP.match(m))}"
                       for name in modules)
    print(f"scan: {scan_flops} scan flops ({levels} per module)")

    # Check the scan ports
    top_body = modules[arguments.top]
    chains = port_width(top_body, "input", "scan_in")
    if chains is None or port_width(top_body, "output", "scan_out") != chains:
        fail("scan_in and scan_out of the top are missing or differ in width")
    for port in ("clk", "rst_n", "scan_en"):
        if port_width(top_body, "input", port) != 1:
            fail(f"input {port} is missing from the top")
    print(f"scan: {chains} chains")

    # Build cell models from the Liberty functions
    macros = sorted(master for master in leaf_masters if master.startswith(MACROS))
    cells = sorted(master for master in leaf_masters if master not in macros)
    blocks = cell_blocks(arguments.liberty, set(cells))
    missing = [cell for cell in cells if cell not in blocks]
    if missing:
        fail(f"no Liberty cell for {', '.join(missing)}")
    models = ["// Cell models from Liberty functions", "", "`timescale 1ns/1ps", ""]
    for cell in cells:
        try:
            models.append(cell_model(cell, blocks[cell]))
        except ValueError as error:
            fail(str(error))
    (output / "scan_cells.v").write_text("\n".join(models))
    print(f"scan: {len(cells)} cell models written, macros {', '.join(macros) or 'none'}")

    # Write the wrapper that ties off every functional input
    connections = []
    for name, direction, width in ports_of(top_body):
        if name in ("clk", "rst_n", "scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            connections.append(f"    .{name}({width}'b0)")
        else:
            connections.append(f"    .{name}()")
    wrapper = [
        "// Scan test wrapper",
        "",
        "`timescale 1ns/1ps",
        "",
        "module scan_dut (",
        "  input  wire clk,",
        "  input  wire rst_n,",
        "  input  wire scan_en,",
        f"  input  wire [{chains - 1}:0] scan_in,",
        f"  output wire [{chains - 1}:0] scan_out",
        ");",
        "",
        f"  {arguments.top} u_dut (",
        ",\n".join(connections),
        "  );",
        "",
        "endmodule",
        "",
    ]
    (output / "scan_dut.v").write_text("\n".join(wrapper))

    # Write the figures the bench checks against
    package = [
        "// Scan test figures",
        "",
        "`timescale 1ns/1ps",
        "",
        "package scan_config_pkg;",
        f"  localparam int CHAINS = {chains};",
        f"  localparam int SCAN_FLOPS = {scan_flops};",
        f"  localparam int MAX_LENGTH = {arguments.max_length};",
        f"  localparam string DESIGN = \"{arguments.top}\";",
        "endpackage",
        "",
    ]
    (output / "scan_config_pkg.sv").write_text("\n".join(package))
    print(f"scan: wrapper and figures written to {output}")


def cut(arguments):
    text = Path(arguments.netlist).read_text()

    # Pick a flop whose scan input comes from another flop
    outputs = {net.strip() for net in re.findall(r"\bSDFH\w*\s+\S+\s*\([^;]*?\.QN\(([^)]+)\)", text, re.S)}
    flops = list(re.finditer(r"\b(SDFH\w*)\s+(\S+)\s*\(([^;]*?)\.SI\(([^)]+)\)", text, re.S))
    inner = [flop for flop in flops if flop.group(4).strip() in outputs]
    if not inner:
        fail("no flop with a scan input from another flop")
    victim = inner[len(inner) // 2]
    start, end = victim.span(4)
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text(text[:start] + "1'b0" + text[end:])
    print(f"scan: cut SI of {victim.group(2)} (was {victim.group(4).strip()}) in {arguments.output}")


def main():
    parser = argparse.ArgumentParser(description="Prepare the scan shift test of a stitched netlist")
    commands = parser.add_subparsers(dest="command", required=True)

    prepare_parser = commands.add_parser("prepare")
    prepare_parser.add_argument("--top", required=True)
    prepare_parser.add_argument("--netlist", action="append", required=True)
    prepare_parser.add_argument("--liberty", nargs="+", required=True)
    prepare_parser.add_argument("--max-length", type=int, default=600)
    prepare_parser.add_argument("--output", required=True)
    prepare_parser.set_defaults(run=prepare)

    cut_parser = commands.add_parser("cut")
    cut_parser.add_argument("netlist")
    cut_parser.add_argument("output")
    cut_parser.set_defaults(run=cut)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
