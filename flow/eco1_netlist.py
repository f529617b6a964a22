#!/usr/bin/env python3
"""Copy a functional change into the finished start database.

Run by openroad -python. Both netlists come from the same synthesis script, so
registers keep their RTL names in both. A register whose next state or clock
differs between the two, and every register of the new netlist alone, gets the
new netlist's fan-in cone, copied into the start database down to registers,
ports, macros and clock gates. A clock gate whose enable differs gets the new
enable cone in the same way. Start gates left without loads are then removed.
"""

import argparse
import json
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from a1_eco import cell_functions  # noqa: E402

FLOP = re.compile(r"^DFFHQN")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
TIE = re.compile(r"^TIE(HI|LO)")
CONSTANT = re.compile(r"^(\d+)'([hbd])([0-9a-fA-Fxz]+)$")
NUMBERED = re.compile(r"^_\d+_$")
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
GATE_ENABLE = "ENA"
TAP_BUFFER = "BUFx2_ASAP7_75t_L"


def fail(message):
    print(f"FAIL eco1_netlist: {message}")
    sys.exit(1)


# netlist reading

def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.cells = []


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    module = None
    for statement in split_statements(text):
        head = statement.split(None, 1)
        if not head:
            continue
        keyword = head[0]
        if keyword == "module":
            match = re.match(r"module\s+(\\\S+|\S+?)\s*\(", statement)
            module = Module(plain(match.group(1)))
            modules[module.name] = module
        elif keyword == "endmodule":
            module = None
        elif keyword in ("input", "output", "wire", "inout"):
            match = re.match(r"(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(\\\S+\s|\S+)\s*$", statement)
            if not match:
                fail(f"unread declaration in {path}: {statement[:80]}")
            name = plain(match.group(5))
            if match.group(2):
                module.ranges[name] = (int(match.group(3)), int(match.group(4)))
            if keyword in ("input", "output"):
                module.directions[name] = keyword
                module.ports.append(name)
        elif keyword == "assign":
            fail(f"assign statements are not read: {statement[:80]}")
        else:
            match = re.match(r"(\\\S+|\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not match:
                fail(f"unread statement in {path}: {statement[:80]}")
            connections = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)):
                connections[pin] = expression.strip()
            module.cells.append((plain(match.group(1)), plain(match.group(2)), connections))
    return modules


def split_statements(text):
    statement = []
    for line in text.splitlines():
        line = line.split("//", 1)[0]
        stripped = line.strip()
        if not stripped:
            continue
        if stripped == "endmodule":
            yield "endmodule"
            continue
        statement.append(line)
        if stripped.endswith(";"):
            yield " ".join(statement).strip().rstrip(";").strip()
            statement = []


def bits(expression, module):
    """The bits of an expression, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        result = []
        for part in split_concatenation(expression[1:-1]):
            result.extend(bits(part, module))
        return result
    constant = CONSTANT.match(expression)
    if constant:
        width = int(constant.group(1))
        value = int(constant.group(3), {"h": 16, "b": 2, "d": 10}[constant.group(2)])
        return [f"1'b{(value >> index) & 1}" for index in reversed(range(width))]
    match = re.match(r"^(\\\S+|[^\s\[]+)\s*(\[(\d+)(:(\d+))?\])?$", expression)
    if not match:
        fail(f"unread expression {expression}")
    name = plain(match.group(1))
    if match.group(2):
        high = int(match.group(3))
        low = int(match.group(5)) if match.group(5) else high
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def split_concatenation(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += character == "{"
        depth -= character == "}"
        current += character
    parts.append(current)
    return [part for part in parts if part.strip()]


class Netlist:
    """A flattened netlist: cells with their pins' bits, and each bit's driver and loads."""

    def __init__(self, path, top, directions):
        modules = read_netlist(path)
        self.cells = {}
        self.order = []
        self.inputs = []
        self.outputs = []
        top_module = modules[top]
        for port in top_module.ports:
            for bit in bits(port, top_module):
                (self.inputs if top_module.directions[port] == "input" else self.outputs).append(bit)
        self.flatten(modules, top_module, "", {})
        self.driver = {}
        self.loads = defaultdict(list)
        for bit in self.inputs:
            self.driver[bit] = ("PORT", bit)
        for name in self.order:
            master, pins = self.cells[name]
            for pin, bit in pins.items():
                if directions(master, pin) == "output":
                    if bit in self.driver:
                        fail(f"{bit} has two drivers")
                    self.driver[bit] = (name, pin)
                else:
                    self.loads[bit].append((name, pin))

    def flatten(self, modules, module, prefix, outer):
        def local(bit):
            if bit.startswith("1'b"):
                return bit
            return outer.get(bit, prefix + bit)

        for master, name, connections in module.cells:
            if master in modules:
                child = modules[master]
                mapping = {}
                for port, expression in connections.items():
                    inner = bits(port, child)
                    outer_bits = bits(expression, module)
                    if len(inner) != len(outer_bits):
                        fail(f"width of {port} on {prefix}{name}")
                    for inner_bit, outer_bit in zip(inner, outer_bits):
                        mapping[inner_bit] = local(outer_bit)
                self.flatten(modules, child, f"{prefix}{name}/", mapping)
                continue
            pins = {}
            for pin, expression in connections.items():
                connected = bits(expression, module)
                if len(connected) > 1:
                    for index, bit in enumerate(connected):
                        pins[f"{pin}[{len(connected) - 1 - index}]"] = local(bit)
                elif connected:
                    pins[pin] = local(connected[0])
            self.cells[prefix + name] = (master, pins)
            self.order.append(prefix + name)

    def flops(self):
        return [name for name in self.order if FLOP.match(self.cells[name][0])]


# structure of a cone, with registers, ports, macros and clock gates as its leaves

def function_of(master):
    """A cell's function without its drive strength, which synthesis picks by load."""
    match = re.match(r"^(.*?)x(p?\d+)", master)
    return match.group(1) if match else master


class Signatures:
    def __init__(self, netlist, directions, names):
        self.netlist = netlist
        self.directions = directions
        self.names = names
        self.table = {}
        self.memo = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def of(self, bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            key, waiting = self.key(current)
            if waiting:
                stack.extend(waiting)
                continue
            self.memo[current] = self.memo[key[1]] if key[0] == "buffer" else self.intern(key)
            stack.pop()
        return self.memo[bit]

    def key(self, bit):
        if bit.startswith("1'b"):
            return ("constant", bit), []
        driver = self.netlist.driver.get(bit)
        if driver is None:
            return ("undriven", bit), []
        name, pin = driver
        if name == "PORT":
            return ("port", bit), []
        master, pins = self.netlist.cells[name]
        if FLOP.match(master):
            return ("register", self.names[name], pin), []
        if TIE.match(master):
            return ("constant", master[:5]), []
        inputs = sorted(pin_name for pin_name in pins if self.directions(master, pin_name) != "output")
        if not inputs or not master.endswith(("_L", "_R", "_SL")) or master.startswith("ICG"):
            return ("leaf", name, pin), []
        waiting = [pins[pin_name] for pin_name in inputs if pins[pin_name] not in self.memo]
        if waiting:
            return None, waiting
        # buffers that synthesis put before ports change no function
        if master.startswith("BUF"):
            return ("buffer", pins["A"]), []
        return (function_of(master), pin, tuple((pin_name, self.memo[pins[pin_name]]) for pin_name in inputs)), []


class Simulation:
    """Bit-parallel values of a netlist's bits, with its cone leaves drawn at random by
    their signature keys, so that both netlists see the same leaf values."""

    def __init__(self, netlist, signatures, functions, leaves, width=4096):
        self.netlist = netlist
        self.signatures = signatures
        self.functions = functions
        self.leaves = leaves
        self.width = width
        self.mask = (1 << width) - 1
        self.values = {}

    def leaf(self, key):
        if key not in self.leaves["values"]:
            self.leaves["values"][key] = self.leaves["random"].getrandbits(self.width)
        return self.leaves["values"][key]

    def of(self, bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            value = self.evaluate(current, stack)
            if value is not None:
                self.values[current] = value & self.mask
                stack.pop()
        return self.values[bit]

    def evaluate(self, bit, stack):
        if bit.startswith("1'b"):
            return self.mask if bit.endswith("1") else 0
        driver = self.netlist.driver.get(bit)
        if driver is None:
            return self.leaf(("undriven", bit))
        name, pin = driver
        if name == "PORT":
            return self.leaf(("port", bit))
        master, pins = self.netlist.cells[name]
        if FLOP.match(master):
            return self.leaf(("register", self.signatures.names[name], pin))
        if TIE.match(master):
            return self.mask if master.startswith("TIEHI") else 0
        cell = FLAVOUR.sub("", master)
        if cell not in self.functions or pin not in self.functions[cell] or master.startswith("ICG"):
            return self.leaf(("leaf", name, pin))
        inputs = {}
        waiting = []
        for pin_name, connected in pins.items():
            if pin_name == pin or self.signatures.directions(master, pin_name) == "output":
                continue
            if connected in self.values:
                inputs[pin_name] = self.values[connected]
            else:
                waiting.append(connected)
        if waiting:
            stack.extend(waiting)
            return None
        return eval(self.functions[cell][pin], {}, inputs)


class Miter:
    """Cones of both netlists as one BLIF network whose outputs are the exclusive-or of
    end point pairs, for ABC to prove constant."""

    def __init__(self, functions):
        self.functions = functions
        self.lines = []
        self.names = {}
        self.leaves = {}
        self.outputs = []

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = f"l{len(self.leaves)}"
        return self.leaves[key]

    def node(self, side, netlist, signatures, bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            if (side, current) in self.names:
                stack.pop()
                continue
            name = self.emit(side, netlist, signatures, current, stack)
            if name is not None:
                self.names[(side, current)] = name
                stack.pop()
        return self.names[(side, bit)]

    def constant(self, value):
        name = f"c{value}"
        if ("constant", name) not in self.names:
            self.names[("constant", name)] = name
            self.lines.append(f".names {name}" + ("\n1" if value else ""))
        return name

    def emit(self, side, netlist, signatures, bit, stack):
        if bit.startswith("1'b"):
            return self.constant(int(bit[-1]))
        driver = netlist.driver.get(bit)
        if driver is None:
            return self.leaf(("undriven", bit))
        name, pin = driver
        if name == "PORT":
            return self.leaf(("port", bit))
        master, pins = netlist.cells[name]
        if FLOP.match(master):
            return self.leaf(("register", signatures.names[name], pin))
        if TIE.match(master):
            return self.constant(1 if master.startswith("TIEHI") else 0)
        cell = FLAVOUR.sub("", master)
        if cell not in self.functions or pin not in self.functions[cell] or master.startswith("ICG"):
            return self.leaf(("leaf", name, pin))
        inputs = sorted(p for p in pins if p != pin and signatures.directions(master, p) != "output")
        waiting = [pins[p] for p in inputs if (side, pins[p]) not in self.names]
        if waiting:
            stack.extend(waiting)
            return None
        own = f"{side}{len(self.names)}"
        rows = []
        for values in range(1 << len(inputs)):
            environment = {p: (values >> index) & 1 for index, p in enumerate(inputs)}
            if eval(self.functions[cell][pin], {}, environment) & 1:
                rows.append("".join(str((values >> index) & 1) for index in range(len(inputs))) + " 1")
        self.lines.append(f".names {' '.join(self.names[(side, pins[p])] for p in inputs)} {own}")
        self.lines.extend(rows)
        return own

    def compare(self, old_name, new_name):
        output = f"x{len(self.outputs)}"
        self.outputs.append(output)
        self.lines.append(f".names {old_name} {new_name} {output}\n10 1\n01 1")
        return output

    def prove(self, folder):
        """The outputs that ABC proves constant zero."""
        source = os.path.join(folder, "eco1_miter.blif")
        result = os.path.join(folder, "eco1_miter_proved.blif")
        with open(source, "w") as handle:
            handle.write(".model eco1_miter\n")
            handle.write(".inputs " + " ".join(self.leaves.values()) + "\n")
            handle.write(".outputs " + " ".join(self.outputs) + "\n")
            handle.write("\n".join(self.lines) + "\n.end\n")
        # the default conflict limit of 100 left 29 restructured end points of the
        # arithmetic unproved on the first change; 200,000 proved them in 11 s
        command = f"read_blif {source}; strash; fraig -C 200000; write_blif {result}"
        completed = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True)
        if completed.returncode != 0 or not os.path.exists(result):
            fail(f"ABC did not run: {completed.stdout[-400:]} {completed.stderr[-400:]}")
        proved = set()
        text = open(result).read().replace("\\\n", " ")
        for output in self.outputs:
            match = re.search(rf"^\.names {output}\n(?!\.|[01-]+ 1)", text + "\n", flags=re.M)
            if match:
                proved.add(output)
        return proved


def register_names(old, new):
    """Both netlists' registers under one name: their own where synthesis kept it, else
    the old register of the same clock in the same order of the netlist."""
    old_flops = old.flops()
    new_flops = new.flops()
    old_named = {name for name in old_flops if not NUMBERED.match(name)}
    names = {}
    for name in old_flops + new_flops:
        names[name] = name
    old_numbered = defaultdict(list)
    new_numbered = defaultdict(list)
    for netlist, numbered, flops in ((old, old_numbered, old_flops), (new, new_numbered, new_flops)):
        for name in flops:
            if NUMBERED.match(name):
                numbered[netlist.cells[name][1].get("CLK")].append(name)
    for clock, flops in new_numbered.items():
        partners = old_numbered.get(clock, [])
        if len(partners) != len(flops):
            fail(f"{len(flops)} unnamed registers on {clock} in the new netlist, {len(partners)} in the old")
        for name, partner in zip(flops, partners):
            names[("new", name)] = partner

    # synthesis names a register after its RTL name and the kind of flop it maps, so a
    # register whose reset changes kind (a synchronous reset that keeps a value, say)
    # keeps its RTL name under another suffix
    def stem(name):
        return name.split("$", 1)[0]

    old_left = defaultdict(list)
    new_left = defaultdict(list)
    for name in sorted(set(old_flops) - set(new_flops)):
        if not NUMBERED.match(name):
            old_left[stem(name)].append(name)
    for name in sorted(set(new_flops) - set(old_flops)):
        if not NUMBERED.match(name):
            new_left[stem(name)].append(name)
    for key, flops in new_left.items():
        partners = old_left.get(key, [])
        if len(flops) == 1 and len(partners) == 1:
            names[("new", flops[0])] = partners[0]
            print(f"eco1_netlist: register {flops[0]} is {partners[0]} of the start netlist")
    return names, old_named


# the start database

def load_database(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db


def master_directions(db):
    cache = {}

    def direction(master, pin):
        key = (master, pin)
        if key not in cache:
            found = db.findMaster(master)
            if found is None:
                fail(f"no master {master}")
            term = found.findMTerm(pin)
            if term is None:
                fail(f"no pin {pin} on {master}")
            cache[key] = "output" if term.getIoType() == "OUTPUT" else "input"
        return cache[key]

    return direction


def escaped(name):
    """Instance and net names of the database keep the Verilog escapes of brackets."""
    return name.replace("[", "\\[").replace("]", "\\]")


def find_inst(block, name):
    return block.findInst(escaped(name)) or block.findInst(name)


def find_net(block, name):
    return block.findNet(escaped(name)) or block.findNet(name)


def driven_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def through_input_buffer(net):
    """A port's net ends at its input buffer, whose output carries the signal inside."""
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("BUF"):
        return driven_net(loads[0].getInst())
    return net


def reaches_output_port(net, depth=4):
    """True when a net reaches an output port through buffers and inverters only."""
    if net.getBTerms():
        return any(bterm.getIoType() == "OUTPUT" for bterm in net.getBTerms())
    if depth == 0:
        return False
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if re.match(r"^(BUF|INV|HB)", master):
            out = driven_net(iterm.getInst())
            if out is not None and reaches_output_port(out, depth - 1):
                return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="finished start database")
    parser.add_argument("--old", required=True, help="start netlist from synthesis")
    parser.add_argument("--new", required=True, help="changed netlist from the same synthesis")
    parser.add_argument("--keep", required=True, help="start instances never removed, one pattern a line")
    parser.add_argument("--out", required=True, help="database to write")
    parser.add_argument("--changes", required=True, help="JSON list of the change")
    parser.add_argument("--liberty", required=True, help="Liberty files of the cells, a glob")
    parser.add_argument("--top", default="stereo_tracker")
    args = parser.parse_args()

    db = load_database(args.odb)
    block = db.getChip().getBlock()
    directions = master_directions(db)
    old = Netlist(args.old, args.top, directions)
    new = Netlist(args.new, args.top, directions)
    print(f"eco1_netlist: start netlist {len(old.cells)} cells, {len(old.flops())} registers; "
          f"changed netlist {len(new.cells)} cells, {len(new.flops())} registers")

    names, _ = register_names(old, new)
    old_names = {name: name for name in old.flops()}
    new_names = {name: names.get(("new", name), name) for name in new.flops()}
    old_signatures = Signatures(old, directions, old_names)
    new_signatures = Signatures(new, directions, new_names)
    new_signatures.table = old_signatures.table

    # Synthesis of the changed RTL restructures some logic that did not change, so a cone
    # whose structure differs is compared again by 4,096 random vectors on its leaves.
    # The sign-off's equivalence check proves the result.
    functions, _ = cell_functions(args.liberty)
    leaves = {"values": {}, "random": random.Random(1)}
    old_simulation = Simulation(old, old_signatures, functions, leaves)
    new_simulation = Simulation(new, new_signatures, functions, leaves)
    restructured = []
    miter = Miter(functions)
    pending = {}

    def same(old_bit, new_bit, label):
        if old_signatures.of(old_bit) == new_signatures.of(new_bit):
            return True
        if old_simulation.of(old_bit) != new_simulation.of(new_bit):
            return False
        output = miter.compare(miter.node("o", old, old_signatures, old_bit), miter.node("n", new, new_signatures, new_bit))
        pending[label] = output
        return True

    # registers whose next state or clock changed, and new ones
    old_flops = set(old_names.values())
    changed = []
    added = []
    for name in new.flops():
        own = new_names[name]
        master, pins = new.cells[name]
        if own not in old_flops:
            added.append(name)
            continue
        old_master, old_pins = old.cells[own]
        results = [same(old_pins[pin], pins[pin], f"{own}/{pin}") for pin in ("D", "CLK")]
        if not all(results):
            changed.append(name)
    removed_flops = sorted(old_flops - {new_names[name] for name in new.flops()})
    unnamed = [name for name in removed_flops if NUMBERED.match(name)]
    if unnamed:
        fail(f"{len(unnamed)} unnamed registers of the start netlist are gone, first {unnamed[0]}")
    for name in removed_flops:
        print(f"eco1_netlist: register {name} is gone")

    # every other end point must be unchanged: outputs, macro inputs, and clock gate inputs
    # other than the enable, whose new cone is copied like a register's
    changed_gates = []
    for bit in new.outputs:
        if bit not in old.driver and bit not in old.loads:
            fail(f"output {bit} is new")
        if not same(bit, bit, bit):
            fail(f"the logic of output {bit} changed, which this change does not handle")
    for name in new.order:
        master, pins = new.cells[name]
        if FLOP.match(master) or not (master.startswith(("fakeram", "ICG"))):
            continue
        if name not in old.cells:
            fail(f"{master} {name} is new, which this change does not handle")
        for pin, bit in pins.items():
            if directions(master, pin) == "output":
                continue
            if not same(old.cells[name][1][pin], bit, f"{name}/{pin}"):
                if master.startswith("ICG") and pin == GATE_ENABLE:
                    changed_gates.append(name)
                    continue
                fail(f"the input {pin} of {name} changed, which this change does not handle")
    # end points whose structure differs and whose values agree are proved by ABC; a
    # register that is not proved takes the new cone, any other end point fails
    proved = miter.prove(os.path.dirname(os.path.abspath(args.changes))) if pending else set()
    for label, output in pending.items():
        if output in proved:
            restructured.append(label)
            continue
        register = label.rsplit("/", 1)[0]
        if label.endswith("/" + GATE_ENABLE) and new.cells.get(register, ("",))[0].startswith("ICG"):
            changed_gates.append(register)
            continue
        partner = [name for name in new.flops() if new_names[name] == register and name not in changed]
        if label.endswith(("/D", "/CLK")) and partner:
            changed.extend(partner)
        elif not label.endswith(("/D", "/CLK")) or not any(new_names[name] == register for name in changed):
            fail(f"{label} is not proved unchanged, which this change does not handle")
    changed = [name for name in new.flops() if name in set(changed)]
    print(f"eco1_netlist: {len(pending)} end points differ in structure with equal values on 4,096 vectors, "
          f"{len(restructured)} proved unchanged by ABC")
    changed_gates = sorted(set(changed_gates))
    print(f"eco1_netlist: {len(changed)} registers changed, {len(added)} new, {len(changed_gates)} clock gate enables changed")
    for name in changed:
        print(f"eco1_netlist: changed {name}")
    for name in changed_gates:
        print(f"eco1_netlist: changed enable of {name}")

    # the new cones in the start database
    new_cells = []
    new_nets = []
    net_of_bit = {}
    tap_of_net = {}
    counter = {"cell": 0, "net": 0}
    changed_nets = set()
    flop_inst = {}

    def new_net():
        counter["net"] += 1
        net = odb.dbNet_create(block, f"eco1_net_{counter['net']}")
        new_nets.append(net.getName())
        return net

    def new_inst(master_name, name=None):
        master = db.findMaster(master_name)
        if master is None:
            fail(f"no master {master_name}")
        if name is None:
            counter["cell"] += 1
            name = f"eco1_cell_{counter['cell']}"
        inst = odb.dbInst_create(block, master, escaped(name))
        if inst is None:
            fail(f"cannot create {name}")
        new_cells.append(inst.getName())
        return inst

    def start_net_of_leaf(bit):
        """The start database's net for a leaf of a new cone."""
        name, pin = new.driver[bit]
        if name == "PORT":
            port = block.findBTerm(escaped(bit)) or block.findBTerm(bit)
            if port is None:
                fail(f"no port {bit} in the start database")
            return through_input_buffer(port.getNet())
        master = new.cells[name][0]
        if FLOP.match(master):
            own = new_names[name]
            if own in flop_inst:
                return flop_inst[own].findITerm("QN").getNet()
            inst = find_inst(block, own)
            if inst is None:
                fail(f"no register {own} in the start database")
            net = inst.findITerm("QN").getNet()
            if net is None:
                fail(f"{own} has no QN net")
            if reaches_output_port(net):
                # a port register gains one buffer input, and the new loads hang behind it
                if net.getName() not in tap_of_net:
                    tap = new_inst(TAP_BUFFER, f"eco1_tap_{len(tap_of_net) + 1}")
                    tap.findITerm("A").connect(net)
                    changed_nets.add(net.getName())
                    output = new_net()
                    tap.findITerm("Y").connect(output)
                    tap_of_net[net.getName()] = output
                return tap_of_net[net.getName()]
            return net
        inst = find_inst(block, name)
        if inst is None:
            fail(f"no instance {name} in the start database")
        net = inst.findITerm(pin).getNet()
        if net is None:
            fail(f"{name}/{pin} has no net")
        return net

    # new registers first, so that cones can reach them
    for name in added:
        own = new_names[name]
        # A register of a module that keeps its hierarchy (result_crc) is named with '.' in
        # place of the hierarchy's '/', as the flat registers are: the parasitics reader
        # found no instance for a name with '/' and escaped brackets (run r42).
        inst = new_inst(SCAN_FLOP, own.replace("/", "."))
        flop_inst[own] = inst
        qn = new.cells[name][1]["QN"]
        net = new_net()
        inst.findITerm("QN").connect(net)
        net_of_bit[qn] = net

    def build(bit):
        """The start database's net that carries a bit of the changed netlist."""
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in net_of_bit:
                stack.pop()
                continue
            if current.startswith("1'b"):
                fail(f"constant {current} in a cone")
            driver = new.driver.get(current)
            if driver is None:
                fail(f"{current} has no driver in the changed netlist")
            name, pin = driver
            master = None if name == "PORT" else new.cells[name][0]
            if name == "PORT" or FLOP.match(master) or not master.endswith(("_L", "_R", "_SL")) \
                    or master.startswith("ICG") or not any(directions(master, p) != "output" for p in new.cells[name][1]):
                if master is not None and TIE.match(master):
                    inst = new_inst(master)
                    net = new_net()
                    inst.findITerm("H" if master.startswith("TIEHI") else "L").connect(net)
                    net_of_bit[current] = net
                else:
                    net = start_net_of_leaf(current)
                    net_of_bit[current] = net
                    changed_nets.add(net.getName())
                stack.pop()
                continue
            pins = new.cells[name][1]
            waiting = [b for p, b in pins.items() if directions(master, p) != "output" and b not in net_of_bit]
            if waiting:
                stack.extend(waiting)
                continue
            inst = new_inst(master)
            for p, b in pins.items():
                if directions(master, p) == "output":
                    net = new_net()
                    inst.findITerm(p).connect(net)
                    net_of_bit[b] = net
            for p, b in pins.items():
                if directions(master, p) != "output":
                    inst.findITerm(p).connect(net_of_bit[b])
            stack.pop()
        return net_of_bit[bit]

    def nearest_start_register(bit):
        """The first start register met going back from a bit, for its scan enable net."""
        queue = [bit]
        seen = set(queue)
        while queue:
            current = queue.pop(0)
            name, pin = new.driver.get(current, ("PORT", current))
            if name == "PORT":
                continue
            master, pins = new.cells[name]
            if FLOP.match(master):
                inst = find_inst(block, new_names[name])
                if inst is not None and inst.findITerm("SE") is not None and inst.findITerm("SE").getNet():
                    return inst
                queue.extend(b for b in [pins["D"]] if b not in seen)
                seen.add(pins["D"])
                continue
            for p, b in sorted(pins.items()):
                if directions(master, p) != "output" and b not in seen:
                    seen.add(b)
                    queue.append(b)
        return None

    def nearest_start_load(bit):
        """The first start register met going forward from a bit, for a register whose
        cone holds none (a synchronizer's first stage on a port)."""
        queue = [bit]
        seen = set(queue)
        while queue:
            current = queue.pop(0)
            for name, pin in sorted(new.loads.get(current, [])):
                master, pins = new.cells[name]
                if FLOP.match(master):
                    inst = find_inst(block, new_names[name])
                    if inst is not None and inst.findITerm("SE") is not None and inst.findITerm("SE").getNet():
                        return inst
                for p, b in sorted(pins.items()):
                    if directions(master, p) == "output" and b not in seen:
                        seen.add(b)
                        queue.append(b)
        return None

    # new registers take the scan enable of the start register nearest in their cone, or
    # after them, and placement may move them to a nearer one
    new_flops = []
    for name in added:
        own = new_names[name]
        pins = new.cells[name][1]
        flop_inst[own].findITerm("D").connect(build(pins["D"]))
        neighbour = nearest_start_register(pins["D"]) or nearest_start_load(pins["QN"])
        if neighbour is None:
            fail(f"no start register in the cone of {own}")
        enable = neighbour.findITerm("SE").getNet() if neighbour.findITerm("SE") else None
        if enable is None:
            fail(f"{neighbour.getName()} has no scan enable")
        flop_inst[own].findITerm("SE").connect(enable)
        changed_nets.add(enable.getName())
        clock = new.driver[pins["CLK"]]
        if clock[0] == "PORT":
            clock_net = block.findBTerm(clock[1]).getNet()
            domain = clock[1]
        else:
            gate = find_inst(block, clock[0])
            if gate is None:
                fail(f"no clock gate {clock[0]} in the start database")
            clock_net = gate.findITerm(clock[1]).getNet()
            port = old.cells[clock[0]][1]["CLK"]
            domain = port if port in ("clk_core", "clk_ahb") else None
            if domain is None:
                fail(f"clock gate {clock[0]} is not on a clock port")
        # the register clock's own net until placement picks a leaf of it, so that the
        # first patched netlist is whole for the equivalence check
        flop_inst[own].findITerm("CLK").connect(clock_net)
        new_flops.append({"name": flop_inst[own].getName(), "clock_net": clock_net.getName(), "domain": domain})

    changed_flops = []
    old_d_nets = []
    for name in changed:
        own = new_names[name]
        inst = find_inst(block, own)
        if inst is None:
            fail(f"no register {own} in the start database")
        d = inst.findITerm("D")
        old_net = d.getNet()
        d.disconnect()
        if old_net is not None:
            old_d_nets.append(old_net)
            changed_nets.add(old_net.getName())
        net = build(new.cells[name][1]["D"])
        d.connect(net)
        changed_flops.append(inst.getName())

    # clock gates whose enable changed take the new enable cone, and the old one goes with
    # the unloaded gates below. Placement clones a gate (NAME_clone_N) onto the same enable
    # net, and every clone takes the new cone with it.
    gate_clones = []
    for name in changed_gates:
        inst = find_inst(block, name)
        if inst is None:
            fail(f"no clock gate {name} in the start database")
        old_net = inst.findITerm(GATE_ENABLE).getNet()
        if old_net is None:
            fail(f"clock gate {name} has no enable net")
        own = inst.getName().replace("\\", "")
        clone = re.compile(re.escape(own) + r"_clone_\d+$")
        gates = [iterm.getInst() for iterm in old_net.getITerms()
                 if iterm.getMTerm().getName() == GATE_ENABLE and iterm.getInst().getMaster().getName().startswith("ICG")
                 and (iterm.getInst().getId() == inst.getId() or clone.match(iterm.getInst().getName().replace("\\", "")))]
        net = build(new.cells[name][1][GATE_ENABLE])
        old_d_nets.append(old_net)
        changed_nets.add(old_net.getName())
        for gate in gates:
            enable = gate.findITerm(GATE_ENABLE)
            enable.disconnect()
            enable.connect(net)
            if gate.getId() != inst.getId():
                gate_clones.append(gate.getName())
        print(f"eco1_netlist: {name} and {len(gates) - 1} clones take the new enable")

    # registers that the change drops, whose fan-in goes with the unloaded gates below
    removed = []
    dropped_outputs = []
    for own in removed_flops:
        inst = find_inst(block, own)
        if inst is None:
            fail(f"no register {own} in the start database")
        scan_in = inst.findITerm("SI").getNet() if inst.findITerm("SI") else None
        if scan_in is None:
            fail(f"{own} has no scan input")
        output = inst.findITerm("QN").getNet()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and iterm.isInputSignal():
                changed_nets.add(net.getName())
                if iterm.getMTerm().getName() == "D":
                    old_d_nets.append(net)
        if output is not None:
            dropped_outputs.append((own, output.getName(), scan_in.getName()))
        removed.append({"name": inst.getName(), "master": inst.getMaster().getName()})
        odb.dbInst_destroy(inst)

    # start gates left without loads, never spares, ties, clock cells or kept instances
    keep = [re.compile(line.strip()) for line in open(args.keep) if line.strip() and not line.startswith("#")]
    candidates = [net.getName() for net in old_d_nets]
    while candidates:
        next_round = []
        for net_name in candidates:
            net = block.findNet(net_name)
            if net is None or net.getBTerms():
                continue
            if any(iterm.isInputSignal() for iterm in net.getITerms()):
                continue
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(drivers) != 1:
                continue
            inst = drivers[0].getInst()
            master = inst.getMaster()
            name = inst.getName().replace("\\", "")
            if master.isBlock() or re.match(r"^(TIE|ICG|SDFH|DFF|TAP|FILL|DECAP)", master.getName()) \
                    or name.startswith("spare") or any(pattern.search(name) for pattern in keep):
                continue
            if sum(1 for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None
                   and any(load.isInputSignal() for load in iterm.getNet().getITerms())):
                continue
            inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
            outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
            removed.append({"name": inst.getName(), "master": master.getName()})
            odb.dbInst_destroy(inst)
            for output in outputs:
                changed_nets.discard(output.getName())
                odb.dbNet_destroy(output)
            for input_net in inputs:
                changed_nets.add(input_net.getName())
                next_round.append(input_net.getName())
        candidates = next_round

    # a dropped register's chain neighbour takes its scan input; nothing else may still
    # read its output once the unloaded gates are gone
    for own, output_name, scan_in_name in dropped_outputs:
        output = block.findNet(output_name)
        scan_in = block.findNet(scan_in_name)
        if output is None:
            continue
        for load in list(output.getITerms()):
            pin = load.getMTerm().getName()
            if not load.isInputSignal():
                continue
            if pin != "SI" and not load.getInst().getMaster().getName().startswith("BUF"):
                fail(f"{load.getInst().getName()}/{pin} still reads the dropped register {own}")
            load.disconnect()
            load.connect(scan_in)
            print(f"eco1_netlist: {load.getInst().getName()}/{pin} takes the scan input of the dropped register {own}")
        changed_nets.discard(output_name)
        changed_nets.add(scan_in_name)
        odb.dbNet_destroy(output)

    changed_nets = sorted(name for name in changed_nets if block.findNet(name) is not None)
    print(f"eco1_netlist: {len(new_cells)} cells added ({len(new_flops)} registers, {len(tap_of_net)} port taps), "
          f"{len(removed)} removed, {len(changed_flops)} registers and {len(changed_gates)} clock gate enables take new logic, {len(changed_nets)} start nets changed")
    kinds = defaultdict(int)
    for item in removed:
        kinds[re.sub(r"x\w+$", "", item["master"])] += 1
    print("eco1_netlist: removed by kind " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))

    odb.write_db(db, args.out)
    with open(args.changes, "w") as handle:
        json.dump({"new_cells": new_cells, "new_flops": new_flops, "changed_flops": changed_flops,
                   "changed_gates": [find_inst(block, name).getName() for name in changed_gates] + gate_clones,
                   "removed_cells": [item["name"] for item in removed],
                   "removed_masters": {item["name"]: item["master"] for item in removed}, "tap_buffers": sorted(f"eco1_tap_{n + 1}" for n in range(len(tap_of_net))),
                   "new_nets": new_nets, "changed_nets": changed_nets}, handle, indent=1)


if __name__ == "__main__":
    main()
