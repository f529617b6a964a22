# deliberate test bug: one gate in the fan-in of a register swapped for its dual (XOR2 for XNOR2, AND2 for OR2 and so on)
import argparse
import re

import odb

DUALS = {"XOR2": "XNOR2", "XNOR2": "XOR2", "AND2": "OR2", "OR2": "AND2", "NAND2": "NOR2", "NOR2": "NAND2",
         "AND3": "OR3", "OR3": "AND3", "AO21": "OA21", "OA21": "AO21", "AOI21": "OAI21", "OAI21": "AOI21",
         "AO22": "OA22", "OA22": "AO22", "AOI22": "OAI22", "OAI22": "AOI22"}
MASTER_NAME = re.compile(r"^([A-Z]+\d*)(x\w+?)_(ASAP7_75t_\w+)$")

parser = argparse.ArgumentParser(prog="gate_flip.py")
parser.add_argument("database", help="changed in place")
parser.add_argument("--register", required=True, help="instance name of the register, or its start")
parser.add_argument("--depth", type=int, default=1, help="least number of gates between the swapped gate and the register")
parser.add_argument("--kind", help="swap only gates whose function starts with this, such as XNOR2")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()


def plain(inst):
    return inst.getName().replace("\\", "")


def signal_pins(master):
    return sorted(term.getName() for term in master.getMTerms() if term.getSigType() not in ("POWER", "GROUND"))


def dual_master(master):
    match = MASTER_NAME.match(master.getName())
    if match is None or match.group(1) not in DUALS:
        return None
    function, strength, library = match.groups()
    wanted = DUALS[function]
    candidates = [database.findMaster(f"{wanted}{strength}_{library}")]
    for library_item in database.getLibs():
        candidates += [other for other in library_item.getMasters()
                       if MASTER_NAME.match(other.getName()) and MASTER_NAME.match(other.getName()).group(1) == wanted
                       and other.getName().endswith(library)]
    for candidate in candidates:
        if candidate is not None and signal_pins(candidate) == signal_pins(master):
            return candidate
    return None


registers = sorted((inst for inst in block.getInsts()
                    if plain(inst).startswith(arguments.register) and inst.getMaster().isSequential()),
                   key=lambda inst: inst.getName())
if not registers:
    raise SystemExit(f"gate_flip: no register named {arguments.register}")
register = registers[0]

# gates of the fan-in, nearest first
data_pin = next(iterm for iterm in register.getITerms() if iterm.getMTerm().getName() == "D")
frontier = [data_pin.getNet()]
seen = set()
chosen = None
depth = 0
while frontier and chosen is None:
    depth += 1
    gates = []
    for net in frontier:
        if net is None:
            continue
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isOutputSignal() and inst.getName() not in seen and not inst.getMaster().isSequential() \
                    and not inst.getMaster().isBlock():
                seen.add(inst.getName())
                gates.append(inst)
    gates.sort(key=lambda inst: inst.getName())
    if depth >= arguments.depth:
        for gate in gates:
            kind_ok = arguments.kind is None or gate.getMaster().getName().startswith(arguments.kind)
            twin = dual_master(gate.getMaster()) if kind_ok else None
            if twin is not None:
                chosen = (gate, twin)
                break
    frontier = [iterm.getNet() for gate in gates for iterm in gate.getITerms() if iterm.isInputSignal()]

if chosen is None:
    raise SystemExit(f"gate_flip: no gate with a dual in the fan-in of {plain(register)}")
gate, twin = chosen
old = gate.getMaster().getName()
if not gate.swapMaster(twin):
    raise SystemExit(f"gate_flip: {gate.getName()} could not take {twin.getName()}")
print(f"{gate.getName()} ({depth} gates before {plain(register)}) changed from {old} to {twin.getName()}")

odb.write_db(database, arguments.database)
