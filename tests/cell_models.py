#!/usr/bin/env python3
"""Verilog simulation models of the standard cells that a netlist instantiates, from their Liberty functions."""

import argparse
import gzip
import itertools
import os
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\[\s\S])*"|[A-Za-z0-9_.+\-\[\]]+|[{}();:,]')
CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}


LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
VT_FLAVOURS = ("LVT", "RVT", "SLVT")


class LibertyError(Exception):
    pass


def kit_libraries():
    """The kit's typical Liberty files of every group and flavour."""
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"))
    libraries = []
    for group in LIBRARY_GROUPS:
        for flavour in VT_FLAVOURS:
            found = sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if not found:
                raise LibertyError(f"no {group} {flavour} typical library under {platform}")
            libraries.append(found[0])
    return libraries


# liberty groups

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    if text.startswith('"'):
        text = text[1:-1]
    return re.sub(r"\\\s*\n", " ", text).strip()


def parse_group_body(tokens, position, group):
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return position + 1
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            group.attributes[name] = unquote(tokens[position + 2])
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        elif following == "(":
            end = tokens.index(")", position)
            arguments = [unquote(token) for token in tokens[position + 2:end] if token != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                child = Group(name, arguments)
                position = parse_group_body(tokens, position + 1, child)
                group.groups.append(child)
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                group.attributes[name] = arguments
        else:
            raise LibertyError(f"unexpected token {token!r}")
    return position


def parse_cell(text):
    text = re.sub(r"/\*[\s\S]*?\*/", " ", text)
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    parse_group_body(tokens, 0, root)
    cells = root.children("cell")
    if len(cells) != 1:
        raise LibertyError("a cell block did not parse")
    return cells[0]


def cell_blocks(path, wanted):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        text = stream.read()
    starts = list(CELL_START.finditer(text))
    for index, match in enumerate(starts):
        if match.group(1) in wanted:
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            yield match.group(1), text[match.start():end]


# boolean functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise LibertyError(f"function {text!r} has characters outside the Liberty operators")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def or_term():
        terms = [xor_term()]
        while peek() in ("+", "|"):
            take()
            terms.append(xor_term())
        return terms[0] if len(terms) == 1 else ("|", terms)

    def xor_term():
        terms = [and_term()]
        while peek() == "^":
            take()
            terms.append(and_term())
        return terms[0] if len(terms) == 1 else ("^", terms)

    def and_term():
        terms = [unary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("&", terms)

    def unary():
        if peek() == "!":
            take()
            return ("~", [unary()])
        node = primary()
        while peek() == "'":
            take()
            node = ("~", [node])
        return node

    def primary():
        token = take()
        if token == "(":
            node = or_term()
            if take() != ")":
                raise LibertyError(f"unbalanced parenthesis in {text!r}")
            return node
        if token in ("0", "1"):
            return ("const", token)
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise LibertyError(f"operand expected in {text!r}")
        return ("name", token)

    node = or_term()
    if peek() is not None:
        raise LibertyError(f"trailing text in {text!r}")
    return node


def verilog_of(node):
    kind, operands = node
    if kind == "name":
        return operands
    if kind == "const":
        return f"1'b{operands}"
    if kind == "~":
        return f"~{verilog_of(operands[0])}"
    return "(" + f" {kind} ".join(verilog_of(operand) for operand in operands) + ")"


def evaluate(node, values):
    kind, operands = node
    if kind == "name":
        return values[operands]
    if kind == "const":
        return operands == "1"
    if kind == "~":
        return not evaluate(operands[0], values)
    results = [evaluate(operand, values) for operand in operands]
    if kind == "&":
        return all(results)
    if kind == "|":
        return any(results)
    return sum(results) % 2 == 1


def expression(text):
    return verilog_of(parse_function(text))


def edge_of(text, cell):
    node = parse_function(text)
    if node[0] == "name":
        return f"posedge {node[1]}"
    if node[0] == "~" and node[1][0][0] == "name":
        return f"negedge {node[1][0][1]}"
    raise LibertyError(f"{cell}: clock {text!r} is not a single pin")


# models

def clock_gate_lines(cell, pins):
    # the only style in the kit: the enable and test pins are latched while the clock is low
    style = cell.attributes["clock_gating_integrated_cell"]
    if style != "latch_posedge_precontrol":
        raise LibertyError(f"{cell.arguments[0]}: clock gate style {style} is not modelled")
    role = {}
    for pin in pins:
        for flag in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
            if pin.attributes.get(flag) == "true":
                role[flag] = pin.arguments[0]
    clock = role["clock_gate_clock_pin"]
    enable = role["clock_gate_enable_pin"]
    test = role["clock_gate_test_pin"]
    output = role["clock_gate_out_pin"]
    internal = next((pin.arguments[0] for pin in pins if pin.attributes.get("direction") == "internal"), "IQ")
    check_clock_gate_table(cell, clock, enable, test, internal)
    out_pin = next(pin for pin in pins if pin.arguments[0] == output)
    out_function = out_pin.attributes.get("state_function") or out_pin.attributes.get("function")
    return [
        f"  reg {internal};",
        f"  always @* if (!{clock}) {internal} = {enable} | {test};",
        f"  assign {output} = {expression(out_function)};",
    ]


def check_clock_gate_table(cell, clock, enable, test, internal):
    tables = cell.children("statetable")
    if len(tables) != 1:
        raise LibertyError(f"{cell.arguments[0]}: clock gate without one state table")
    inputs = tables[0].arguments[0].split()
    rows = [row.split(":") for row in tables[0].attributes["table"].split(",")]
    for values in itertools.product((False, True), repeat=len(inputs)):
        level = dict(zip(inputs, values))
        for row in rows:
            pattern = row[0].split()
            if all(want == "-" or (want == "H") == level[name] for want, name in zip(pattern, inputs)):
                result = row[2].strip()
                break
        else:
            raise LibertyError(f"{cell.arguments[0]}: state table misses {level}")
        if level[clock]:
            expected = "N"
        else:
            expected = "H" if level[enable] or level[test] else "L"
        if result != expected:
            raise LibertyError(f"{cell.arguments[0]}: state table gives {result} for {level}, the model {expected}")


def model_lines(cell):
    name = cell.arguments[0]
    pins = cell.children("pin")
    directions = {pin.arguments[0]: pin.attributes.get("direction") for pin in pins}
    ports = [pin for pin in pins if directions[pin.arguments[0]] in ("input", "output")]
    header = ", ".join(f"{directions[pin.arguments[0]]} {pin.arguments[0]}" for pin in ports)
    lines = [f"module {name} ({header});"]

    if "clock_gating_integrated_cell" in cell.attributes:
        return lines + clock_gate_lines(cell, pins) + ["endmodule"]

    for group in cell.groups:
        if group.kind in ("ff", "latch") and ("clear" in group.attributes or "preset" in group.attributes):
            raise LibertyError(f"{name}: asynchronous clear and preset are not modelled")
        if group.kind == "ff":
            state, inverse = group.arguments
            edge = edge_of(group.attributes["clocked_on"], name)
            lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                      f"  always @({edge}) {state} <= {expression(group.attributes['next_state'])};"]
        elif group.kind == "latch":
            state, inverse = group.arguments
            lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                      f"  always @* if ({expression(group.attributes['enable'])}) {state} = {expression(group.attributes['data_in'])};"]
        elif group.kind == "statetable":
            raise LibertyError(f"{name}: state tables are modelled only for clock gates")

    for pin in ports:
        if directions[pin.arguments[0]] == "output":
            function = pin.attributes.get("function")
            if function is None:
                raise LibertyError(f"{name}: output {pin.arguments[0]} has no function")
            lines.append(f"  assign {pin.arguments[0]} = {expression(function)};")
    return lines + ["endmodule"]


def netlist_cells(netlist_paths):
    used = {}
    for path in netlist_paths:
        text = Path(path).read_text()
        for match in INSTANCE.finditer(text):
            cell, connections = match.group(1), match.group(3)
            if cell in KEYWORDS:
                continue
            used.setdefault(cell, False)
            if connections.strip():
                used[cell] = True
        used.pop(re.search(r"^\s*module\s+(\S+)", text, re.M).group(1), None)
    return used


def read_cells(libraries, wanted):
    cells = {}
    for library in libraries:
        for name, block in cell_blocks(Path(library), set(wanted) - set(cells)):
            cells[name] = parse_cell(block)
    return cells


def write_models(output, cells, used):
    # taps and fillers have no Liberty view, and are written empty when nothing connects to them
    lines = []
    for name in sorted(used):
        if name in cells:
            lines += model_lines(cells[name])
        elif not used[name]:
            lines.append(f"module {name} ();\nendmodule")
        else:
            raise LibertyError(f"{name} is instantiated with connections but is in no library")
    Path(output).write_text("\n".join(lines) + "\n")


def output_functions(cell):
    """Each output pin of a cell with its parsed function, or None for a state output."""
    outputs = {}
    for pin in cell.children("pin"):
        if pin.attributes.get("direction") == "output":
            function = pin.attributes.get("function")
            outputs[pin.arguments[0]] = parse_function(function) if function else None
    return outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--skip", action="append", default=[], help="cells modelled elsewhere")
    parser.add_argument("libraries", nargs="+")
    arguments = parser.parse_args()
    try:
        used = netlist_cells(arguments.netlist)
        for name in arguments.skip:
            used.pop(name, None)
        write_models(arguments.output, read_cells(arguments.libraries, used), used)
    except (LibertyError, OSError) as error:
        sys.exit(f"cell_models: {error}")
    print(f"cell_models: {len(used)} cells written to {arguments.output}")


if __name__ == "__main__":
    main()
