import argparse
import collections
import os
import re
import subprocess
import sys

import numpy
import odb

SUPPLY = ("POWER", "GROUND")
SLVT_SUFFIX = "_SL"
SLVT_LIMIT_PCT = 35.0
# grid groups are spare_COLUMN_ROW, added ones spare_regs_N and spare_carry_N
SPARE_GROUP = re.compile(r"spare_[a-z0-9]+_\d+_")
# about 2% of the cells, taken as 1.5 to 2.5%
SPARE_SHARE_PCT = (1.5, 2.5)
SPARE_GATES = ("NAND2", "NOR2", "INV", "AOI21", "OAI21", "AOI22", "XNOR2", "BUF")
SPARE_FLOPS = 2
SPARE_REACH_UM = 25.0
# the sticky overflow bit takes about seven clk_ahb flops beside the register file
REGISTER_FILE = "u_ahb_regs"
REGISTER_FILE_GROUPS = 4
# the tie-break change may put a spare gate into the one-cycle best-cost loop
TIE_NET = re.compile(r".*/tie_carry")
TIE_REACH_UM = 10.0
CORE_CLOCK = "clk_core"
REGISTER_CLOCK = "clk_ahb"
CLOCKS = (CORE_CLOCK, REGISTER_CLOCK)
CHAINS = 8
CORNERS = ("slow", "fast")
# clk_ahb has no figures of its own and is held to the core tree's
TREE_LIMITS_PS = {CORE_CLOCK: (300.0, 30.0), REGISTER_CLOCK: (300.0, 30.0)}
# macro clock pins lead the flops so that macro hold is met by arrival, and the
# flop-to-macro paths carry 65 ps of that lead at the slow corner
MACRO_LEAD_BUDGET_PS = 65.0
# the lead window at the fast corner: 55 ps of macro hold and 8 ps of uncertainty less
# about 38 ps of the fastest launch, plus about 5 ps of variation, up to the lead whose
# slow-corner cost fits the budget (estimates on the typical-only macro views)
MACRO_LEAD_WINDOW_PS = (30.0, 36.0)
# the root buffer stands beside the core clock pin
CLOCK_ROOT_REACH_UM = 5.0
# half of release 1.0's 3,512 hold buffers
HOLD_BUFFER_LIMIT = 1756
HOLD_BUFFER = re.compile(r"hold\d+$")


class Missing(Exception):
    pass


def sample(names, count=3):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


def clean(name):
    return name.replace("\\", "")


def signal_terms(master, direction=None):
    return [term for term in master.getMTerms()
            if term.getSigType() not in SUPPLY and direction in (None, term.getIoType())]


def master_kind(master, kinds={}):
    if master.getName() not in kinds:
        inputs = signal_terms(master, "INPUT")
        outputs = signal_terms(master, "OUTPUT")
        standard = master.getType().startswith("CORE")
        gate = master.findMTerm("GCLK") is not None
        clocked = not master.isBlock() and not gate and any(term.getSigType() == "CLOCK" for term in inputs)
        function = re.match(r"([A-Z0-9]+?)x", master.getName())
        kinds[master.getName()] = {
            "logic": standard and bool(inputs or outputs),
            "gate": gate,
            "register": clocked,
            "scan": clocked and master.findMTerm("SI") is not None,
            "buffer": standard and len(inputs) == 1 and len(outputs) == 1 and inputs[0].getSigType() != "CLOCK",
            "function": function.group(1) if function else master.getName(),
        }
    return kinds[master.getName()]


def output_net(inst, name=None):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and name in (None, iterm.getMTerm().getName()):
            return iterm.getNet()
    return None


def clock_pin(inst):
    return next((iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getSigType() == "CLOCK"), None)


# a clock gate whose enable a tie-high cell holds passes every edge, as a buffer does
def tied_open(inst):
    enable = inst.findITerm("ENA")
    net = enable.getNet() if enable is not None else None
    if net is None:
        return False
    drivers = [iterm.getInst().getMaster().getName() for iterm in net.getITerms() if iterm.isOutputSignal()]
    return len(drivers) == 1 and drivers[0].startswith("TIEHI")


def port_index(name, prefix):
    match = re.fullmatch(prefix + r"(?:\[(\d+)\]|_?(\d+))", name)
    return int(match.group(1) or match.group(2)) if match else None


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def nearest_box(points, boxes, chunk=4096):
    boxes = numpy.array([(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in boxes], dtype=float)
    nearest = numpy.empty(len(points))
    for start in range(0, len(points), chunk):
        x = points[start:start + chunk, 0:1]
        y = points[start:start + chunk, 1:2]
        dx = numpy.maximum(numpy.maximum(boxes[:, 0] - x, x - boxes[:, 2]), 0)
        dy = numpy.maximum(numpy.maximum(boxes[:, 1] - y, y - boxes[:, 3]), 0)
        nearest[start:start + chunk] = numpy.hypot(dx, dy).min(axis=1)
    return nearest


def group_box(insts):
    boxes = [inst.getBBox() for inst in insts]
    return odb.Rect(min(box.xMin() for box in boxes), min(box.yMin() for box in boxes),
                    max(box.xMax() for box in boxes), max(box.yMax() for box in boxes))


class Design:
    def __init__(self, arguments):
        self.arguments = arguments
        self.loaded = None
        self.roots = {}
        self.chained = None
        self.latencies = None

    def block(self):
        if self.loaded is None:
            path = self.arguments.odb
            if not os.path.isfile(path):
                self.loaded = Missing(f"{path} not found")
            else:
                database = odb.dbDatabase.create()
                odb.read_db(database, path)
                chip = database.getChip()
                found = chip.getBlock() if chip is not None else None
                self.loaded = found if found is not None else Missing(f"{path} holds no block")
        if isinstance(self.loaded, Missing):
            raise self.loaded
        return self.loaded

    # taps, fill and decap have no signal pin and are left out, as in the sign-off cell count
    def cells(self):
        return [inst for inst in self.block().getInsts() if master_kind(inst.getMaster())["logic"]]

    def groups(self):
        found = collections.defaultdict(list)
        for inst in self.block().getInsts():
            match = SPARE_GROUP.match(inst.getName())
            if match:
                found[match.group(0).rstrip("_")].append(inst)
        if not found:
            raise Missing(f"no instance matches {SPARE_GROUP.pattern}")
        return found

    def spare_flops(self):
        flops = [inst for insts in self.groups().values() for inst in insts if master_kind(inst.getMaster())["register"]]
        if not flops:
            raise Missing("the spare groups hold no flop")
        return flops

    # the clock port behind a net, through buffers and clock gates, and the gates passed
    def clock_root(self, net):
        path, gates, root = [], [], None
        while net is not None and len(path) < 1000:
            if net.getId() in self.roots:
                root, later = self.roots[net.getId()]
                gates += later
                break
            path.append((net.getId(), len(gates)))
            ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if ports and not drivers:
                root = ports[0].getName()
                break
            if len(drivers) != 1:
                break
            inst = drivers[0].getInst()
            if master_kind(inst.getMaster())["gate"] and tied_open(inst):
                net = clock_pin(inst).getNet() if clock_pin(inst) else None
            elif master_kind(inst.getMaster())["gate"]:
                gates.append(clean(inst.getName()))
                net = clock_pin(inst).getNet() if clock_pin(inst) else None
            elif master_kind(inst.getMaster())["buffer"]:
                net = next(iterm for iterm in inst.getITerms() if iterm.isInputSignal()).getNet()
            else:
                break
        for net_id, depth in path:
            self.roots[net_id] = (root, gates[depth:])
        return root, gates

    def chain_members(self):
        if self.chained is None:
            self.chained = trace_chains(self.block())
        return self.chained

    def clock_latencies(self):
        if self.latencies is None:
            try:
                self.latencies = measure_clocks(self)
            except Exception as error:
                self.latencies = error
        if isinstance(self.latencies, Exception):
            raise self.latencies
        return self.latencies


# scan chains

def chain_sinks(net, seen):
    if net is None or net.getId() in seen:
        return []
    seen.add(net.getId())
    found = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT" and port_index(bterm.getName(), "scan_out") is not None]
    for iterm in net.getITerms():
        kind = master_kind(iterm.getInst().getMaster())
        if iterm.isInputSignal() and iterm.getMTerm().getName() == "SI" and kind["scan"]:
            found.append(iterm.getInst())
        elif iterm.isInputSignal() and kind["buffer"]:
            found += chain_sinks(output_net(iterm.getInst()), seen)
    return found


def trace_chains(block):
    members = {}
    for bterm in block.getBTerms():
        index = port_index(bterm.getName(), "scan_in")
        if index is None or bterm.getNet() is None:
            continue
        net, chain = bterm.getNet(), []
        while True:
            found = chain_sinks(net, set())
            if len(found) != 1 or found[0] in chain:
                break
            if isinstance(found[0], odb.dbBTerm):
                if port_index(found[0].getName(), "scan_out") == index:
                    members.update((inst.getId(), index) for inst in chain)
                break
            chain.append(found[0])
            net = next((output_net(found[0], name) for name in ("SO", "QN", "Q") if found[0].getMaster().findMTerm(name)), None)
    return members


# clock tree timing

def flow_setting(names):
    flow_home = os.environ.get("FLOW_HOME", "")
    if not os.path.isfile(os.path.join(flow_home, "Makefile")):
        raise Missing("FLOW_HOME does not hold the flow's Makefile")
    command = ["make", "--no-print-directory", "-f", os.path.join(flow_home, "Makefile"),
               f"DESIGN_CONFIG={os.path.abspath('flow/config.mk')}"] + [f"print-{name}" for name in names]
    done = subprocess.run(command, capture_output=True, text=True, timeout=300, cwd=flow_home)
    values = dict(re.findall(r"^(\w+):\s*(.*?)\s*$", done.stdout, re.M))
    if done.returncode or not all(values.get(name) for name in names):
        raise Missing(f"the flow's make gave no {' or '.join(names)}: {(done.stderr or done.stdout).strip()[-200:]}")
    return values


def tree_built(design):
    block = design.block()
    for clock in CLOCKS:
        bterm = block.findBTerm(clock)
        if bterm is None or bterm.getNet() is None:
            raise Missing(f"the database has no connected {clock} port")
        direct = [iterm for iterm in bterm.getNet().getITerms()
                  if iterm.getSigType() == "CLOCK" and (master_kind(iterm.getInst().getMaster())["register"] or iterm.getInst().getMaster().isBlock())]
        if direct:
            raise Missing(f"{clock} reaches {len(direct)} register and macro clock pins straight from its port, so the database has no clock tree")


# a line per register clock pin, scene and side: instance, scene, side, clock and arrival in seconds
LATENCY_TCL = r"""
sta::worst_slack_cmd max
set lines {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock]} {
        lappend lines "[get_full_name [$pin instance]]\t$scene\t$side\t$clock\t[$path arrival]"
      }
    }
    $paths finish
  }
}
join $lines \n
"""


def measure_clocks(design):
    tree_built(design)
    for path in (design.arguments.sdc, design.arguments.spef):
        if path and not os.path.isfile(path):
            raise Missing(f"{path} not found")
    settings = flow_setting(["PLATFORM_DIR", "SLOW_LIB_FILES", "FAST_LIB_FILES"])
    os.environ["PLATFORM_DIR"] = settings["PLATFORM_DIR"]

    # the session segfaults if its Tech is collected, so both stay named
    from openroad import Design as Session, Tech
    tech = Tech()
    session = Session(tech)
    commands = [f"source {settings['PLATFORM_DIR']}/liberty_suppressions.tcl",
                "suppress_message STA 1111", "suppress_message STA 1140",
                f"define_corners {' '.join(CORNERS)}"]
    commands += [f"read_liberty -corner {corner} {path}" for corner in CORNERS for path in settings[f"{corner.upper()}_LIB_FILES"].split()]
    commands += [f"read_db {design.arguments.odb}", "source flow/set_rc.tcl"]
    # one read for each corner, as the ECO reads it: a single read left every fast arrival
    # up to 7 ps early on run r28's database
    if design.arguments.spef:
        commands += [f"read_spef -corner {corner} {design.arguments.spef}" for corner in CORNERS]
    else:
        commands.append("estimate_parasitics -placement")

    # the tree is measured without the 5% derates, which belong to the sign-off slack
    commands += ["set ::clock_tree_built 1", f"read_sdc {design.arguments.sdc}",
                 "set_propagated_clock [all_clocks]", "unset_timing_derate"]
    for command in commands:
        session.evalTclString(command)

    # late arrivals at the slow corner, early ones at the fast corner
    arrivals = {}
    wanted = {("slow", "max"): max, ("fast", "min"): min}
    for line in session.evalTclString(LATENCY_TCL).splitlines():
        name, scene, side, clock, arrival = line.split("\t")
        if (scene, side) in wanted:
            key = (clean(name), clock)
            value = float(arrival) * 1e12
            arrivals.setdefault(key, {})
            previous = arrivals[key].get(scene)
            arrivals[key][scene] = value if previous is None else wanted[(scene, side)](previous, value)
    if not arrivals:
        raise Missing("OpenSTA gave no propagated clock arrival at any register")

    insts = {clean(inst.getName()): inst for inst in design.block().getInsts()}
    found = {"parasitics": "SPEF" if design.arguments.spef else "placement estimate"}
    for (name, clock), corners in arrivals.items():
        inst = insts.get(name)
        if inst is None or len(corners) != len(CORNERS):
            raise Missing(f"no arrival at both corners for {name}")
        kind = "macros" if inst.getMaster().isBlock() else "flops"
        found.setdefault((clock, kind), []).append((corners["slow"], corners["fast"], name))
    return found


# vt mix

def check_slvt(design):
    cells = design.cells()
    if not cells:
        raise Missing("the database has no standard cell")
    slvt = [inst for inst in cells if inst.getMaster().getName().endswith(SLVT_SUFFIX)]
    share = 100 * len(slvt) / len(cells)
    text = f"{len(slvt)} of {len(cells)} cells SLVT, {share:.2f}% (limit {SLVT_LIMIT_PCT:g}%)"
    return share <= SLVT_LIMIT_PCT, text + "; taps, fill and decap not counted, spares, ties and the tree counted"


# spare cells

def check_spare_share(design):
    groups = design.groups()
    kinds = collections.Counter()
    for insts in groups.values():
        for inst in insts:
            kind = master_kind(inst.getMaster())
            kinds["flops" if kind["register"] else "ties" if inst.getMaster().getType().startswith("CORE_TIE") else "gates"] += 1
    cells = len(design.cells())
    share = 100 * sum(kinds.values()) / cells
    low, high = SPARE_SHARE_PCT
    text = f"{len(groups)} groups of {sum(kinds.values())} cells ({kinds['gates']} gates, {kinds['flops']} flops, {kinds['ties']} ties)"
    return low <= share <= high, text + f", {share:.2f}% of {cells} cells (target about 2%, {low:g} to {high:g})"


def check_spare_groups(design):
    groups = design.groups()
    faults = []
    for name, insts in sorted(groups.items()):
        flops = sum(master_kind(inst.getMaster())["scan"] for inst in insts)
        functions = {master_kind(inst.getMaster())["function"] for inst in insts}
        missing = [gate for gate in SPARE_GATES if gate not in functions]
        if flops != SPARE_FLOPS or missing:
            faults.append(f"{name} has {flops} scan flops" + (f" and no {'/'.join(missing)}" if missing else ""))
    text = f"{len(groups) - len(faults)} of {len(groups)} groups hold {SPARE_FLOPS} scan flops and {', '.join(SPARE_GATES)}"
    return not faults, text + (f"; {sample(faults)}" if faults else "")


def check_spare_distance(design):
    boxes = [group_box(insts) for insts in design.groups().values()]
    cells = [inst for inst in design.cells() if inst.isPlaced()]
    points = numpy.array([centre(inst.getBBox()) for inst in cells], dtype=float)
    nearest = nearest_box(points, boxes) / design.block().getDbUnitsPerMicron()
    far = [clean(cells[index].getName()) for index in numpy.flatnonzero(nearest > SPARE_REACH_UM)]
    worst = int(nearest.argmax())
    text = f"{len(far)} of {len(cells)} cells farther than {SPARE_REACH_UM:g} um from a group, farthest {clean(cells[worst].getName())} at {nearest[worst]:.2f} um"
    text += " (cell centre to the group's bounding box)"
    return not far, text + (f"; {sample(far)}" if far else "")


def check_spare_clocks(design):
    block = design.block()
    reach = SPARE_REACH_UM * block.getDbUnitsPerMicron()
    spares = {inst.getId() for insts in design.groups().values() for inst in insts}
    registers = [(centre(inst.getBBox()), design.clock_root(clock_pin(inst).getNet())[0]) for inst in block.getInsts()
                 if master_kind(inst.getMaster())["register"] and inst.getId() not in spares and clock_pin(inst) is not None]
    if not registers:
        raise Missing("the database has no register outside the spare groups")
    places = numpy.array([place for place, _ in registers], dtype=float)
    clocks = numpy.array([root or "" for _, root in registers])

    # groups near the register file are those whose nearest register is on its clock
    counts, faults, boxes = collections.Counter(), [], {}
    for name, insts in sorted(design.groups().items()):
        roots = {design.clock_root(clock_pin(inst).getNet())[0] for inst in insts
                 if master_kind(inst.getMaster())["register"] and clock_pin(inst) is not None}
        x, y = centre(group_box(insts))
        want = clocks[numpy.hypot(places[:, 0] - x, places[:, 1] - y).argmin()]
        if len(roots) != 1 or None in roots:
            faults.append(f"{name} flops on {'/'.join(sorted(str(root) for root in roots)) or 'no clock'}")
            continue
        root = roots.pop()
        counts[root] += 1
        boxes.setdefault(root, []).append(group_box(insts))
        if root != want:
            faults.append(f"{name} on {root}, nearest register on {want or 'no clock'}")
    if not counts[CORE_CLOCK] or not counts[REGISTER_CLOCK]:
        faults.append(f"no group on {CORE_CLOCK if not counts[CORE_CLOCK] else REGISTER_CLOCK}")

    # reach of the register clock's spares, for the record
    own = places[clocks == REGISTER_CLOCK]
    covered = 0
    if len(own) and boxes.get(REGISTER_CLOCK):
        covered = int((nearest_box(own, boxes[REGISTER_CLOCK]) <= reach).sum())
    text = f"{counts[CORE_CLOCK]} groups on {CORE_CLOCK}, {counts[REGISTER_CLOCK]} on {REGISTER_CLOCK}, each on the clock of its nearest register"
    text += f"; {covered} of {len(own)} {REGISTER_CLOCK} registers within {SPARE_REACH_UM:g} um of a {REGISTER_CLOCK} group"
    return not faults, text + (f"; {sample(faults)}" if faults else "")


def check_spare_free_running(design):
    flops = design.spare_flops()
    faults, leaves = [], {}
    for inst in flops:
        pin = clock_pin(inst)
        root, gates = design.clock_root(pin.getNet()) if pin is not None else (None, [])
        if root not in CLOCKS:
            faults.append(f"{clean(inst.getName())} traces to no clock port")
        elif gates:
            faults.append(f"{clean(inst.getName())} behind {gates[0]}")
        else:
            leaves[pin.getNet().getId()] = pin.getNet()
    spares = {inst.getId() for inst in flops}
    shared = sum(any(iterm.getInst().getId() not in spares and master_kind(iterm.getInst().getMaster())["register"]
                     for iterm in net.getITerms()) for net in leaves.values())
    text = f"{len(flops) - len(faults)} of {len(flops)} spare flops reach their clock port through buffers and tied-open gates only"
    text += f", on {len(leaves)} leaf nets, {shared} of them shared with other registers"
    return not faults, text + (f"; {sample(faults)}" if faults else "")


def check_spare_chains(design):
    flops = design.spare_flops()
    members = design.chain_members()
    if not members:
        raise Missing("no chain runs from scan_in to scan_out")
    chains = collections.Counter(members[inst.getId()] for inst in flops if inst.getId() in members)
    loose = [clean(inst.getName()) for inst in flops if inst.getId() not in members]
    text = f"{len(flops) - len(loose)} of {len(flops)} spare flops on whole chains, " + " ".join(f"{chains[index]}" for index in range(CHAINS))
    return not loose, text + " by chain" + (f"; off the chains: {sample(loose)}" if loose else "")


def check_spare_register_file(design):
    block = design.block()
    cells = [inst for inst in block.getInsts() if clean(inst.getName()).startswith(REGISTER_FILE + ".")]
    if not cells:
        raise Missing(f"no instance of {REGISTER_FILE}")
    points = numpy.array([centre(inst.getBBox()) for inst in cells], dtype=float)
    near, register = [], 0
    for name, insts in sorted(design.groups().items()):
        flops = [inst for inst in insts if master_kind(inst.getMaster())["register"]]
        roots = [design.clock_root(clock_pin(inst).getNet())[0] if clock_pin(inst) else None for inst in flops]
        if len(flops) != SPARE_FLOPS or any(root != REGISTER_CLOCK for root in roots):
            continue
        register += 1
        reach = nearest_box(points, [group_box(insts)]).min() / block.getDbUnitsPerMicron()
        if reach <= SPARE_REACH_UM:
            near.append(f"{name} {reach:.1f} um")
    text = f"{len(near)} of {register} groups with both flops on {REGISTER_CLOCK} lie within {SPARE_REACH_UM:g} um"
    text += f" of the {len(cells)} cells of {REGISTER_FILE} (at least {REGISTER_FILE_GROUPS})"
    return len(near) >= REGISTER_FILE_GROUPS, text + (f": {', '.join(near)}" if near else "")


def check_spare_ties(design):
    block = design.block()
    ties, gates = [], []
    for insts in design.groups().values():
        for inst in insts:
            if inst.getMaster().getType().startswith("CORE_TIE") and output_net(inst, "L") is not None:
                ties.append(inst.getBBox())
            elif master_kind(inst.getMaster())["function"] in SPARE_GATES:
                gates.append(inst.getBBox())
    if not ties or not gates:
        raise Missing("the spare groups hold no low tie cell or no gate")
    loads = [iterm.getInst() for net in block.getNets() if TIE_NET.fullmatch(clean(net.getName()))
             for iterm in net.getITerms() if iterm.isInputSignal()]
    if not loads:
        raise Missing(f"no net matching {TIE_NET.pattern} has a load")
    points = numpy.array([centre(inst.getBBox()) for inst in loads], dtype=float)
    dbu = block.getDbUnitsPerMicron()
    tie_reach = nearest_box(points, ties) / dbu
    gate_reach = nearest_box(points, gates) / dbu
    far = [clean(inst.getName()) for inst, tie, gate in zip(loads, tie_reach, gate_reach) if max(tie, gate) > TIE_REACH_UM]
    text = f"{len(loads) - len(far)} of {len(loads)} tie_carry loads have a spare low tie and a spare gate within {TIE_REACH_UM:g} um"
    text += f", farthest tie {tie_reach.max():.2f} um and gate {gate_reach.max():.2f} um"
    return not far, text + (f"; {sample(far)}" if far else "")


# clock tree

def check_tree(design, clock):
    latencies = design.clock_latencies()
    flops = latencies.get((clock, "flops"))
    if not flops:
        raise Missing(f"no flop is clocked from {clock}")
    slow = [item[0] for item in flops]
    insertion, skew = max(slow), max(slow) - min(slow)
    limit_insertion, limit_skew = TREE_LIMITS_PS[clock]
    text = f"{len(flops)} flops at the slow corner, insertion {min(slow):.1f} to {insertion:.1f} ps (limit {limit_insertion:g})"
    text += f", skew {skew:.1f} ps (limit {limit_skew:g}), {latencies['parasitics']}"
    return insertion <= limit_insertion and skew <= limit_skew, text


def check_macro_lead(design):
    latencies = design.clock_latencies()
    macros = latencies.get((CORE_CLOCK, "macros"))
    flops = latencies.get((CORE_CLOCK, "flops"))
    if not macros or not flops:
        raise Missing(f"no macro or no flop is clocked from {CORE_CLOCK}")
    means = [sum(item[index] for item in flops) / len(flops) for index in (0, 1)]
    slow = [means[0] - item[0] for item in macros]
    fast = [means[1] - item[1] for item in macros]
    low, high = MACRO_LEAD_WINDOW_PS
    outside = [f"{item[2]} {means[1] - item[1]:.1f}" for item in macros if not low <= means[1] - item[1] <= high]
    text = f"{len(macros)} macros lead the {CORE_CLOCK} flop mean by {min(fast):.1f} to {max(fast):.1f} ps at the fast corner (window {low:g} to {high:g})"
    text += f" and {min(slow):.1f} to {max(slow):.1f} ps at the slow corner (budget {MACRO_LEAD_BUDGET_PS:g})"
    good = not outside and max(slow) <= MACRO_LEAD_BUDGET_PS
    return good, text + (f"; {len(outside)} outside the window: {sample(outside)}" if outside else "")


def check_clock_root(design):
    block = design.block()
    bterm = block.findBTerm(CORE_CLOCK)
    if bterm is None or bterm.getNet() is None:
        raise Missing(f"no connected {CORE_CLOCK} port")
    loads = [iterm for iterm in bterm.getNet().getITerms() if iterm.isInputSignal()]
    if len(loads) != 1 or not master_kind(loads[0].getInst().getMaster())["buffer"]:
        return False, f"{CORE_CLOCK} drives {len(loads)} pins, not one root buffer"
    pins = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not pins:
        raise Missing(f"{CORE_CLOCK} has no pin shape")
    px, py = centre(pins[0])
    bx, by = centre(loads[0].getInst().getBBox())
    distance = (abs(px - bx) + abs(py - by)) / block.getDbUnitsPerMicron()
    text = f"{clean(loads[0].getInst().getName())} ({loads[0].getInst().getMaster().getName()}) {distance:.1f} um from the {CORE_CLOCK} pin (limit {CLOCK_ROOT_REACH_UM:g})"
    return distance <= CLOCK_ROOT_REACH_UM, text


def check_hold_buffers(design):
    count = sum(1 for inst in design.block().getInsts() if HOLD_BUFFER.match(inst.getName()))
    return count < HOLD_BUFFER_LIMIT, f"{count} hold buffers (fewer than {HOLD_BUFFER_LIMIT})"


CHECKS = [
    ("slvt share", check_slvt),
    ("spare share", check_spare_share),
    ("spare groups", check_spare_groups),
    ("spare distance", check_spare_distance),
    ("spare clocks", check_spare_clocks),
    ("spare register file", check_spare_register_file),
    ("spare ties", check_spare_ties),
    ("spare free-running", check_spare_free_running),
    ("spare chains", check_spare_chains),
    (f"clock tree {CORE_CLOCK}", lambda design: check_tree(design, CORE_CLOCK)),
    (f"clock tree {REGISTER_CLOCK}", lambda design: check_tree(design, REGISTER_CLOCK)),
    ("macro clock lead", check_macro_lead),
    ("clock root", check_clock_root),
    ("hold buffers", check_hold_buffers),
]


def pending_rows(path):
    """Names of the checks that rows keyed check_layout/NAME list as open."""
    rows = set()
    if not os.path.isfile(path):
        print(f"FAIL pending list: no file {path}", flush=True)
        os._exit(1)
    for line in open(path):
        key = line.split(None, 1)[0] if line.strip() else ""
        if key.startswith("check_layout/"):
            rows.add(key.split("/", 1)[1])
    return rows


def main():
    parser = argparse.ArgumentParser(prog="check_layout.py")
    parser.add_argument("--odb", default="build/flow/results/6_final.odb")
    parser.add_argument("--spef", default="")
    parser.add_argument("--sdc", default="constraints/stereo_tracker_func.sdc")
    parser.add_argument("--only", default="", help="comma-separated check names, spaces written as '-'")
    parser.add_argument("--pending", default="signoff/pending", help="list of open items, rows keyed check_layout/NAME")
    arguments = parser.parse_args(sys.argv[1:])
    checks = CHECKS
    if arguments.only:
        wanted = arguments.only.split(",")
        checks = [(name, check) for name, check in CHECKS if name.replace(" ", "-") in wanted]
        unknown = set(wanted) - {name.replace(" ", "-") for name, _ in CHECKS}
        if unknown:
            print(f"FAIL --only: no check named {', '.join(sorted(unknown))}", flush=True)
            os._exit(1)
    design = Design(arguments)

    # a miss that the pending list names is printed as OPEN and does not fail the run, and
    # a row under which nothing fails is itself a failure, as in the sign-off's own list
    listed = pending_rows(arguments.pending)
    passed = failed = opened = 0
    for name, check in checks:
        try:
            good, text = check(design)
            could_run = True
        except Missing as error:
            good, text, could_run = False, f"cannot check, {error}", False
        except Exception as error:
            good, text, could_run = False, f"cannot check, {type(error).__name__}: {error}", False
        key = name.replace(" ", "-")
        if not good and could_run and key in listed:
            print(f"OPEN {name}: {text}", flush=True)
            opened += 1
            continue
        if good and key in listed:
            good, text = False, f"{text}; it passes, so its row in {arguments.pending} must be removed"
        print(f"{'PASS' if good else 'FAIL'} {name}: {text}", flush=True)
        passed += good
        failed += not good
    print(f"{passed} passed, {opened} open, {failed} failed", flush=True)

    # sys.exit inside openroad -python reports 1 whatever the code, so leave directly
    os._exit(1 if failed else 0)


if __name__ == "__main__":
    main()
