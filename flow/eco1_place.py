#!/usr/bin/env python3
"""Place the cells of the release 1.2 change in the finished A0, hang its flops on the clock tree and in the chains."""

import argparse
import collections
import json
import math
import os
import re
import shutil
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.environ.get("FLOW_DIR", os.path.dirname(os.path.abspath(__file__))))
from wire_shapes import wire_shapes  # noqa: E402

# release 1.1's clock pin slew margin at the slow corner, in ps
CLOCK_SLEW_PS = 57.0
# the leaf span of the tree, half perimeter with the driver (flow/clock_leaves.tcl)
LEAF_SPAN_UM = 45.0
# new flops gathered under one added leaf driver
GROUP_REACH_UM = 15.0
GROUP_SIZE = 12
# a new flop arrives within the tree's skew target of the flops around it
SKEW_PS = 30.0
NEIGHBOUR_UM = 20.0
# Release 1.1 itself misses that target (clk_core 135 ps of skew at the slow corner), and
# the free-running leaves near the egress stand far apart, so a new flop fails the step
# only when it arrives outside the range of release 1.1's own arrivals of its clock at the
# same estimate, which would make the measured skew grow. Flops over SKEW_PS from their
# neighbours are listed, and the repair after routing times their paths.
# The release keeps port registers 3 ps inside their bars, so none may move by more.
# A copy of a leaf driver that moves the other start registers below its parent by more
# than START_SHIFT_PS is tried on the next parent, and the least of them is kept.
PORT_SHIFT_PS = 3.0
START_SHIFT_PS = 10.0
# parents tried for a group of new flops, and copies of leaf drivers on one parent
PARENT_TRIES = 12
COPIES_PER_PARENT = 2
# Where a copy stands on the way from the parent's nearest pin to its group: beside that
# pin first, as the plan puts it, so that the parent's wire and the start flops below it
# barely change, then half way, then at the group. Run r38 placed every copy at its
# group: the parents' wires stretched by up to 90 um, the copies' inputs slewed 90 to 98
# ps, the copies arrived 30 to 38 ps after the flops around them, and start flops below
# those parents moved by up to 32 ps.
COPY_FRACTIONS = (0.0, 0.5, 1.0)

# Cells are spread over bins of 20 rows before legalization, each filled to at most
# BIN_FILL of its sites with start and new cells, so that the change does not pack
# one spot solid. A cell that finds no room within REACH_UM of its start point fails
# the step, since only a moved start cell could then make room.
BIN_ROWS = 20
BIN_FILL = 0.70
REACH_UM = 30.0
DENSITY_BIN_UM = 20.0

CORE_CHAINS = 7
AHB_CHAIN = 7
CHAIN_SPREAD_PCT = 5.0
# a chain within this distance of the nearest one counts as near, and the shortest near chain wins
CHAIN_NEAR_UM = 40.0

# nets with more pins than this pull no start point, as they span the die
PULL_PINS = 40
# weight of a gated flop's pull to its clock gate, against one net
CLOCK_PULL = 6.0
# new scan enable loads on one net of the scan_en tree
SCAN_ENABLE_LOADS = 8

# A spare group takes the clock of the register nearest its middle (flow/spare_clocks.tcl),
# so a new register of the other clock must stay farther from that middle than the group's
# nearest register of its own clock, by SPARE_MARGIN_UM. Run r42 put two new clk_core
# registers 1.67 um from the middle of the clk_ahb group spare_5_5, whose nearest clk_ahb
# register stood 2.14 um away. A register inside is pushed out from the middle and
# legalized again alone, at most SPARE_TRIES times.
SPARE_GROUP = re.compile(r"^(spare_[a-z0-9]+_\d+)_")
SPARE_MARGIN_UM = 1.0
SPARE_TRIES = 4

# layers of other nets' wiring that a new cell's pins need clear, and vias from them
ACCESS_LAYERS = ("M1", "M2")

TREE_BUFFER = re.compile(r"^(BUF|HB)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
PORT_PATTERN = "pix_* res_* ahb_* scan_in* scan_out*"


def fail(message):
    print(f"FAIL eco1_place: {message}")
    sys.exit(1)


def say(message):
    print(f"eco1_place: {message}", flush=True)


def driver_of(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def is_register(inst):
    master = inst.getMaster()
    return not master.isBlock() and master.isSequential() and not master.getName().startswith("ICG") \
        and inst.findITerm("CLK") is not None


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def tcl_list(names):
    return " ".join("{" + name + "}" for name in names)


class Session:
    """The database in OpenROAD with the slow corner's timing on placement parasitics."""

    def __init__(self, odb_path, sdc_path):
        self.tech = Tech()
        self.design = Design(self.tech)
        self.tcl(f"source {os.environ['PLATFORM_DIR']}/liberty_suppressions.tcl")
        self.tcl("define_corners slow")
        for lib in os.environ["SLOW_LIB_FILES"].split():
            self.tcl(f"read_liberty -corner slow {lib}")
        self.tcl(f"read_db {odb_path}")
        self.tcl(f"read_sdc {sdc_path}")
        self.tcl(f"source {os.environ['FLOW_DIR']}/set_rc.tcl")
        # the tree was built and estimated on M5, as the flow sets it
        self.tcl("set_wire_rc -clock -layer M5")
        self.tcl("set_propagated_clock [all_clocks]")
        # arrivals and slews without the derates, as the clock checks measure them
        self.tcl("unset_timing_derate")
        self.tcl(FIGURES_TCL)
        self.block = self.design.getBlock()
        self.db = self.block.getDb()
        self.dbu = self.block.getDbUnitsPerMicron()

    def tcl(self, command):
        return self.design.evalTclString(command)

    def estimate(self):
        self.tcl("estimate_parasitics -placement")
        self.tcl("sta::worst_slack_cmd max")

    def figures(self, iterms):
        """Late rise arrival and worst slew at the slow corner of each pin, in ps."""
        found = {}
        names = [pin_name(iterm) for iterm in iterms]
        for start in range(0, len(names), 500):
            text = self.tcl(f"eco1_pin_figures [list {tcl_list(names[start:start + 500])}]")
            for line in text.splitlines():
                name, arrival, slew = line.rsplit(" ", 2)
                found[name] = (float(arrival), float(slew))
        return found


# slow-corner figures of clock pins; the tags of a path name its corner
FIGURES_TCL = r"""
proc eco1_pin_figures {names} {
  set lines {}
  foreach name $names {
    set pin [sta::find_pin $name]
    set arrival 0.0
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow } [$path tag]]} {
        set arrival [expr {max($arrival, [$path arrival] * 1e12)}]
      }
    }
    $paths finish
    lappend lines "$name $arrival [get_property $pin slew_max]"
  }
  return [join $lines \n]
}

proc eco1_port_registers {patterns} {
  set ports [get_ports $patterns]
  set names {}
  foreach cell [concat [get_fanout -from $ports -flat -endpoints_only -only_cells] [get_fanin -to $ports -flat -startpoints_only -only_cells]] {
    lappend names [get_full_name $cell]
  }
  return [join [lsort -unique $names] \n]
}
"""


# clock tree

def clock_root(net):
    """The clock port behind a net, through buffers and clock gates, or None."""
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        name = inst.getMaster().getName()
        if name.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif REPEATER.match(name):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def tied_open(gate):
    enable = gate.findITerm("ENA").getNet()
    if enable is None:
        return False
    drivers = [iterm.getInst().getMaster().getName() for iterm in enable.getITerms() if iterm.isOutputSignal()]
    return len(drivers) == 1 and drivers[0].startswith("TIEHI")


def gate_family(block, gate):
    """A clock gate with its clones by place: the same name with _clone_N, or the same enable net."""
    base = re.sub(r"_clone_\d+$", "", gate.getName())
    enable = gate.findITerm("ENA").getNet()
    family = []
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("ICG"):
            continue
        same_name = inst.getName() == base or re.fullmatch(re.escape(base) + r"_clone_\d+", inst.getName())
        same_enable = enable is not None and inst.findITerm("ENA").getNet() == enable
        if same_name or same_enable:
            family.append(inst)
    return sorted(family, key=lambda inst: inst.getName())


def leaves_of(block, clock_net):
    """Clock nets that drive registers, below the function of clock_net: its own gate
    and the gate's clones, or a free-running net and what it reaches through buffers
    and gates whose enable is tied high."""
    driver = driver_of(clock_net)
    if driver is not None and driver.getInst().getMaster().getName().startswith("ICG") and not tied_open(driver.getInst()):
        heads = [gate.findITerm("GCLK").getNet() for gate in gate_family(block, driver.getInst())]
    else:
        heads = [clock_net]
    seen = set()
    queue = [net for net in heads if net is not None]
    leaves = []
    while queue:
        net = queue.pop(0)
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        registers = 0
        others = 0
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            name = inst.getMaster().getName()
            if TREE_BUFFER.match(name) and inst.findITerm("Y").getNet() is not None:
                queue.append(inst.findITerm("Y").getNet())
                others += 1
            elif name.startswith("ICG"):
                if tied_open(inst) and inst.findITerm("GCLK").getNet() is not None:
                    queue.append(inst.findITerm("GCLK").getNet())
                others += 1
            elif inst.getMaster().isBlock():
                others += 1
            elif is_register(inst):
                registers += 1
        if registers and not others:
            leaves.append(net)
    return sorted(leaves, key=lambda net: net.getName())


def register_pins(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal() and is_register(iterm.getInst())]


# flops that the tree's sizing gives a leaf driver: one step of the ladder for every four
BUFFER_LADDER = ("BUFx2", "BUFx3", "BUFx4", "BUFx5", "BUFx6f", "BUFx8", "BUFx10", "BUFx12", "BUFx16f", "BUFx24")
GATE_LADDER = ("ICGx1", "ICGx2", "ICGx3", "ICGx4", "ICGx5")


def capacity(master):
    stem = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master.getName())
    if stem in BUFFER_LADDER:
        return 4 * (BUFFER_LADDER.index(stem) + 1)
    if stem in GATE_LADDER:
        return 4 * GATE_LADDER.index(stem) + 3
    return 0


def span(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


# scan chains

def chain_loads(net, depth=0):
    """Scan inputs and scan_out ports that a net reaches through repeaters."""
    loads = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out[")]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SI" and is_register(inst):
            loads.append(iterm)
        elif REPEATER.match(inst.getMaster().getName()) and depth < 16:
            output = next((out for out in signal_iterms(inst) if out.isOutputSignal()), None)
            if output is not None and output.getNet() is not None:
                loads += chain_loads(output.getNet(), depth + 1)
    return loads


def trace_chain(block, index):
    """The flops of a chain in order, each with the scan input pin that it shifts from."""
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    flops = []
    while True:
        loads = chain_loads(net)
        if len(loads) != 1:
            fail(f"chain {index} reaches {len(loads)} scan inputs after {len(flops)} flops")
        load = loads[0]
        if isinstance(load, odb.dbBTerm):
            if load.getName() != f"scan_out[{index}]":
                fail(f"chain {index} ends at {load.getName()}")
            return flops
        flops.append(load.getInst())
        net = load.getInst().findITerm("QN").getNet()
        if net is None:
            fail(f"chain {index} stops at {load.getInst().getName()}, whose QN is open")


def chain_spread(lengths):
    return 100.0 * (max(lengths) - min(lengths)) / min(lengths)


# placement

class Bins:
    """Sites and used area in bins of whole rows, for spreading and for the density figures."""

    def __init__(self, block, width, height):
        self.block = block
        core = block.getCoreArea()
        self.x0, self.y0 = core.xMin(), core.yMin()
        self.width, self.height = width, height
        self.columns = (core.xMax() - self.x0) // width + 1
        self.rows = (core.yMax() - self.y0) // height + 1
        self.sites = collections.Counter()
        self.used = collections.Counter()
        # the rows are cut at macros and at the keep-out, so they are the sites
        for row in block.getRows():
            box = row.getBBox()
            self.add(self.sites, (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    def key(self, x, y):
        return (int(min(max((x - self.x0) // self.width, 0), self.columns - 1)),
                int(min(max((y - self.y0) // self.height, 0), self.rows - 1)))

    def add(self, counter, box, sign=1):
        for column in range(max(0, (box[0] - self.x0) // self.width), min(self.columns, (box[2] - self.x0) // self.width + 1)):
            for row in range(max(0, (box[1] - self.y0) // self.height), min(self.rows, (box[3] - self.y0) // self.height + 1)):
                left = self.x0 + column * self.width
                bottom = self.y0 + row * self.height
                dx = min(box[2], left + self.width) - max(box[0], left)
                dy = min(box[3], bottom + self.height) - max(box[1], bottom)
                if dx > 0 and dy > 0:
                    counter[(column, row)] += sign * dx * dy

    def add_inst(self, inst, sign=1):
        box = inst.getBBox()
        self.add(self.used, (box.xMin(), box.yMin(), box.xMax(), box.yMax()), sign)

    def density(self, key):
        return self.used[key] / self.sites[key] if self.sites[key] > 0 else 0.0

    def box(self, key):
        left = self.x0 + key[0] * self.width
        bottom = self.y0 + key[1] * self.height
        return left, bottom, left + self.width, bottom + self.height


def start_points(block, new_insts, dbu, gates):
    """Each new cell at the mean of the pins that it connects, found by repeated averaging,
    with start cells as fixed points. A new flop behind a clock gate is also drawn to
    the nearest cell of that gate's family, as if by a net of CLOCK_PULL pins."""
    new_ids = {inst.getId() for inst in new_insts}
    anchors = collections.defaultdict(list)
    neighbours = collections.defaultdict(list)
    for inst in new_insts:
        for iterm in signal_iterms(inst):
            net = iterm.getNet()
            if net is None or net.getSigType() in ("CLOCK", "POWER", "GROUND") or iterm.getMTerm().getName() in ("SE", "SI", "CLK"):
                continue
            pins = [other for other in net.getITerms() if other.getInst() != inst]
            if len(pins) + 1 > PULL_PINS:
                continue
            weight = 1.0 / max(1, len(pins))
            for other in pins:
                if other.getInst().getId() in new_ids:
                    neighbours[inst.getId()].append((other.getInst(), weight))
                elif other.getInst().isPlaced():
                    anchors[inst.getId()].append((centre(other.getInst()), weight))
            for bterm in net.getBTerms():
                found, x, y = bterm.getFirstPinLocation()
                if found:
                    anchors[inst.getId()].append(((x, y), weight))
    every = [point for points in anchors.values() for point, _ in points]
    if not every:
        fail("no new cell connects a placed start cell")
    middle = (sum(point[0] for point in every) / len(every), sum(point[1] for point in every) / len(every))
    points = {inst.getId(): middle for inst in new_insts}
    for inst in new_insts:
        if anchors[inst.getId()]:
            total = sum(weight for _, weight in anchors[inst.getId()])
            points[inst.getId()] = (sum(point[0] * weight for point, weight in anchors[inst.getId()]) / total,
                                    sum(point[1] * weight for point, weight in anchors[inst.getId()]) / total)
    for _ in range(200):
        for inst in new_insts:
            pulls = [(point, weight) for point, weight in anchors[inst.getId()]]
            if inst.getId() in gates:
                here = points[inst.getId()]
                pulls.append((min(gates[inst.getId()], key=lambda point: distance(point, here)), CLOCK_PULL))
            pulls += [(points[other.getId()], weight) for other, weight in neighbours[inst.getId()]]
            if not pulls:
                continue
            total = sum(weight for _, weight in pulls)
            points[inst.getId()] = (sum(point[0] * weight for point, weight in pulls) / total,
                                    sum(point[1] * weight for point, weight in pulls) / total)
    return points


def spread(bins, new_insts, points, dbu, fill):
    """A bin for each new cell, the nearest to its start point with room for it."""
    reach = REACH_UM * dbu
    order = sorted(new_insts, key=lambda inst: (-inst.getMaster().getWidth(), inst.getName()))
    placed = {}
    count = collections.Counter()
    for inst in order:
        area = inst.getMaster().getWidth() * inst.getMaster().getHeight()
        x, y = points[inst.getId()]
        home = bins.key(x, y)
        rings = int(reach // min(bins.width, bins.height)) + 1
        candidates = []
        for dx in range(-rings, rings + 1):
            for dy in range(-rings, rings + 1):
                key = (home[0] + dx, home[1] + dy)
                if not (0 <= key[0] < bins.columns and 0 <= key[1] < bins.rows) or bins.sites[key] <= 0:
                    continue
                box = bins.box(key)
                near = (min(max(x, box[0]), box[2]), min(max(y, box[1]), box[3]))
                gap = distance(near, (x, y))
                if gap <= reach:
                    candidates.append((gap, key, near))
        chosen = None
        for gap, key, near in sorted(candidates):
            if bins.used[key] + area <= fill * bins.sites[key]:
                chosen = (key, near)
                break
        if chosen is None:
            return None, inst
        key, near = chosen
        bins.used[key] += area
        # Cells of one bin are scattered over it along a low-discrepancy sequence, because
        # many share one start point and legalization would otherwise pack them around it
        # and into the bins beside.
        count[key] += 1
        box = bins.box(key)
        free_x = box[2] - box[0] - inst.getMaster().getWidth()
        free_y = box[3] - box[1] - inst.getMaster().getHeight()
        placed[inst.getId()] = (int(box[0] + (count[key] * 0.6180340) % 1.0 * free_x),
                                int(box[1] + (count[key] * 0.7548777) % 1.0 * free_y))
    return placed, None


def clock_output(inst):
    """The clock output of a tree buffer or clock gate."""
    name = inst.getMaster().getName()
    if name.startswith("ICG"):
        return inst.findITerm("GCLK")
    if TREE_BUFFER.match(name):
        return inst.findITerm("Y")
    return None


def clock_input(inst):
    name = inst.getMaster().getName()
    if name.startswith("ICG"):
        return inst.findITerm("CLK")
    if TREE_BUFFER.match(name):
        return inst.findITerm("A")
    return None


def buffered_only(net):
    """Whether a net is its clock port's through buffers alone. The flow's timing passes
    no edge through a clock gate whose enable is tied high, so a leaf behind one would
    leave its flops untimed in the repair after routing."""
    while net is not None:
        if net.getBTerms():
            return True
        driver = driver_of(net)
        if driver is None or not REPEATER.match(driver.getInst().getMaster().getName()):
            return False
        net = driver.getInst().findITerm("A").getNet()
    return False


def parent_drives_ports(parent, port_ids):
    """Whether a leaf below this net drives a port register."""
    for sibling in parent.getITerms():
        output = clock_output(sibling.getInst()) if sibling.isInputSignal() else None
        if output is None or output.getNet() is None:
            continue
        if any(iterm.getInst().getId() in port_ids for iterm in register_pins(output.getNet())):
            return True
    return False


def spare_groups(block, new_ids):
    """Each spare group with the middle of its cells, its flops' clock and the distance
    from that middle to the nearest start register of that clock (outside the groups)."""
    members = collections.defaultdict(list)
    for inst in block.getInsts():
        match = SPARE_GROUP.match(inst.getName())
        if match:
            members[match.group(1)].append(inst)
    spares = {inst.getId() for insts in members.values() for inst in insts}
    registers = collections.defaultdict(list)
    for inst in block.getInsts():
        if is_register(inst) and inst.getId() not in spares and inst.getId() not in new_ids:
            root = clock_root(inst.findITerm("CLK").getNet()) if inst.findITerm("CLK").getNet() else None
            if root:
                registers[root].append(centre(inst))
    groups = []
    for name, insts in sorted(members.items()):
        boxes = [inst.getBBox() for inst in insts]
        middle = ((min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2,
                  (min(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) / 2)
        roots = {clock_root(inst.findITerm("CLK").getNet()) for inst in insts
                 if is_register(inst) and inst.findITerm("CLK").getNet() is not None}
        if len(roots) != 1 or None in roots:
            fail(f"spare group {name} has flops on {sorted(str(root) for root in roots)}")
        root = roots.pop()
        if not registers[root]:
            fail(f"no start register on {root} for spare group {name}")
        reach = min(math.hypot(x - middle[0], y - middle[1]) for x, y in registers[root])
        groups.append((name, middle, root, reach))
    if not groups:
        fail("no spare group found")
    return groups


def spare_intruders(groups, registers, margin):
    """New registers on another clock than a spare group's within its reach plus the margin."""
    found = []
    for inst, domain in registers:
        x, y = centre(inst)
        for name, middle, root, reach in groups:
            gap = math.hypot(x - middle[0], y - middle[1])
            if root != domain and gap <= reach + margin:
                found.append((inst, name, middle, reach, gap))
    return found


def legalize(session, movable, reach):
    """Detailed placement of the movable cells alone: every other placed cell is locked
    for the while and gets its own status back."""
    statuses = {}
    for inst in session.block.getInsts():
        if inst.isPlaced() and inst.getId() not in movable:
            statuses[inst.getId()] = inst.getPlacementStatus()
            inst.setPlacementStatus("LOCKED")
    session.tcl(f"detailed_placement -max_displacement {{{round(2 * reach)} {round(reach)}}}")
    for inst in session.block.getInsts():
        if inst.getId() in statuses:
            inst.setPlacementStatus(statuses[inst.getId()])
    session.tcl("check_placement")


def density_table(block, keys, before, after, title):
    lines = [title, f"  {'bin (um)':24s} {'before':>7s} {'after':>7s}"]
    dbu = block.getDbUnitsPerMicron()
    for key in keys:
        box = after.box(key)
        lines.append(f"  {box[0] / dbu:6.1f},{box[1] / dbu:6.1f} to {box[2] / dbu:6.1f},{box[3] / dbu:6.1f}"
                     f" {100 * before.density(key):6.1f}% {100 * after.density(key):6.1f}%")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=os.environ.get("ECO1_NETLIST_ODB"))
    parser.add_argument("--changes", default=os.environ.get("ECO1_CHANGES"))
    parser.add_argument("--sdc", default=os.environ.get("ECO1_SDC"))
    parser.add_argument("--out", default=os.environ.get("ECO1_WORK"))
    args = parser.parse_args()
    if not all((args.odb, args.changes, args.sdc, args.out)):
        fail("give --odb, --changes, --sdc and --out, or ECO1_NETLIST_ODB, ECO1_CHANGES, ECO1_SDC and ECO1_WORK")
    for path in (args.odb, args.changes, args.sdc):
        if not os.path.isfile(path):
            fail(f"{path} not found")
    os.makedirs(args.out, exist_ok=True)
    changes = json.load(open(args.changes))
    for key in ("new_cells", "new_flops", "changed_flops", "removed_cells", "changed_nets"):
        if key not in changes:
            fail(f"{args.changes} has no {key}")

    session = Session(args.odb, args.sdc)
    block, dbu, db = session.block, session.dbu, session.db
    report = []
    failures = []
    over_target = []

    # interface
    new_insts = []
    for name in changes["new_cells"]:
        inst = block.findInst(name)
        if inst is None:
            fail(f"new cell {name} is not in {args.odb}")
        new_insts.append(inst)
    new_ids = {inst.getId() for inst in new_insts}
    for name in changes["removed_cells"]:
        if block.findInst(name) is not None:
            fail(f"removed cell {name} is still in {args.odb}")
    for name in changes["changed_flops"]:
        if block.findInst(name) is None:
            fail(f"changed flop {name} is not in {args.odb}")
    flops = []
    for entry in changes["new_flops"]:
        inst = block.findInst(entry["name"])
        clock_net = block.findNet(entry["clock_net"])
        if inst is None or inst.getId() not in new_ids or inst.findITerm("SI") is None:
            fail(f"new flop {entry['name']} is not a new scan flop")
        if clock_net is None:
            fail(f"clock net {entry['clock_net']} of {entry['name']} is not in the start database")
        if clock_root(clock_net) != entry["domain"]:
            fail(f"{entry['clock_net']} of {entry['name']} is clocked by {clock_root(clock_net)}, not {entry['domain']}")
        # the netlist step hangs a new flop on its clock's own net for the equivalence check;
        # the leaf comes from this step
        clock_pin = inst.findITerm("CLK")
        if clock_pin.getNet() is not None and clock_pin.getNet().getId() == clock_net.getId():
            clock_pin.disconnect()
        for pin in ("CLK", "SI"):
            if inst.findITerm(pin).getNet() is not None:
                fail(f"{entry['name']}/{pin} is connected already")
        flops.append((inst, clock_net, entry["domain"]))
    unplaced = [inst for inst in new_insts if not inst.isPlaced()]
    say(f"{len(new_insts)} new cells ({len(unplaced)} unplaced), {len(flops)} new flops, "
        f"{len(changes['changed_flops'])} changed flops, {len(changes['removed_cells'])} cells removed")
    report.append(f"new cells {len(new_insts)}, new flops {len(flops)} "
                  f"({sum(domain == 'clk_core' for _, _, domain in flops)} clk_core, {sum(domain == 'clk_ahb' for _, _, domain in flops)} clk_ahb), "
                  f"changed flops {len(changes['changed_flops'])}, removed cells {len(changes['removed_cells'])}")
    changed_nets = set(changes["changed_nets"])

    # start figures of the tree
    session.estimate()
    port_names = set(session.tcl(f"eco1_port_registers {{{PORT_PATTERN}}}").splitlines()) - {""}
    port_registers = sorted((block.findInst(name) or block.findInst(name.replace("[", "\\[").replace("]", "\\]")) for name in port_names),
                            key=lambda inst: inst.getName() if inst else "")
    port_registers = [inst for inst in port_registers if inst is not None and is_register(inst) and inst.getId() not in new_ids]
    port_ids = {inst.getId() for inst in port_registers}
    if not port_registers:
        fail("no port register found")
    start_registers = [inst for inst in block.getInsts() if is_register(inst) and inst.getId() not in new_ids
                       and inst.findITerm("CLK").getNet() is not None and clock_root(inst.findITerm("CLK").getNet())]
    before = session.figures([inst.findITerm("CLK") for inst in start_registers])
    all_leaves = collections.defaultdict(list)
    for inst in start_registers:
        all_leaves[clock_root(inst.findITerm("CLK").getNet())].append(inst.findITerm("CLK").getNet())
    largest = {clock: max(len(register_pins(net)) for net in set(nets)) for clock, nets in all_leaves.items()}
    say(f"{len(port_registers)} port registers; largest leaf load {largest}")

    # fillers
    # Every spacer master goes: the flow places FILLER and DECAP cells in one filler
    # placement after routing, and the sign-off's static drop takes no decap charge, so
    # the DECAP cells are fill here and are placed again after repair.
    fillers = sorted((inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE_SPACER"), key=lambda inst: inst.getName())
    with open(os.path.join(args.out, "eco1_fillers.txt"), "w") as listing:
        for inst in fillers:
            x, y = inst.getLocation()
            listing.write(f"{inst.getName()} {inst.getMaster().getName()} {x} {y} {inst.getOrient()}\n")
    masters = collections.Counter(inst.getMaster().getName() for inst in fillers)
    session.tcl("remove_fillers")
    say(f"{len(fillers)} fillers removed ({', '.join(sorted(masters))})")
    report.append(f"fillers removed {len(fillers)}: {', '.join(f'{name} {count}' for name, count in sorted(masters.items()))}")

    # start points
    start_status = {inst.getId(): (inst.getPlacementStatus(), tuple(inst.getLocation()))
                    for inst in block.getInsts() if inst.getId() not in new_ids}
    gates = {}
    for inst, clock_net, _ in flops:
        driver = driver_of(clock_net)
        if driver is not None and driver.getInst().getMaster().getName().startswith("ICG") and not tied_open(driver.getInst()):
            gates[inst.getId()] = [centre(gate) for gate in gate_family(block, driver.getInst())]
    points = start_points(block, new_insts, dbu, gates)
    bins = Bins(block, BIN_ROWS * block.getRows()[0].getSite().getHeight(), BIN_ROWS * block.getRows()[0].getSite().getHeight())
    for inst in block.getInsts():
        if inst.isPlaced() and inst.getId() not in new_ids and not inst.getMaster().isBlock():
            bins.add_inst(inst)
    density_before = Bins(block, round(DENSITY_BIN_UM * dbu), round(DENSITY_BIN_UM * dbu))
    for inst in block.getInsts():
        if inst.isPlaced() and inst.getId() not in new_ids and not inst.getMaster().isBlock():
            density_before.add_inst(inst)

    # spread and legalize with every start cell locked
    placed, stuck = spread(bins, new_insts, points, dbu, BIN_FILL)
    if placed is None:
        say(f"{stuck.getName()} finds no bin under {BIN_FILL:.0%} within {REACH_UM:g} um, bins filled to 100% instead")
        bins.used = collections.Counter()
        for inst in block.getInsts():
            if inst.isPlaced() and inst.getId() not in new_ids and not inst.getMaster().isBlock():
                bins.add_inst(inst)
        placed, stuck = spread(bins, new_insts, points, dbu, 1.0)
        if placed is None:
            fail(f"{stuck.getName()} finds no free site within {REACH_UM:g} um of its start point; a start cell would have to move")
    for inst in new_insts:
        inst.setLocation(*placed[inst.getId()])
        inst.setPlacementStatus("PLACED")
    legalize(session, new_ids, REACH_UM)
    moved = sorted(inst.getName() for inst in block.getInsts()
                   if inst.getId() in start_status and tuple(inst.getLocation()) != start_status[inst.getId()][1])
    displacement = sorted(((distance(centre(inst), points[inst.getId()]) / dbu, inst.getName()) for inst in new_insts), reverse=True)
    say(f"new cells legal, largest displacement {displacement[0][0]:.2f} um ({displacement[0][1]}), {len(moved)} start cells moved")
    report.append("")
    report.append(f"placement: every start cell locked, new cells spread to bins of {BIN_ROWS} rows filled to at most "
                  f"{BIN_FILL:.0%} and legalized")
    report.append(f"  largest displacement from the start point {displacement[0][0]:.2f} um ({displacement[0][1]}), "
                  f"mean {sum(value for value, _ in displacement) / len(displacement):.2f} um")
    report.append(f"  start cells moved: {len(moved)}" + (f" ({', '.join(moved[:20])})" if moved else ""))
    if moved:
        failures.append(f"{len(moved)} start cells moved in legalization")

    # spare groups keep the clock of their nearest register
    new_registers = [(inst, domain) for inst, _, domain in flops]
    new_register_ids = {inst.getId() for inst, _ in new_registers}
    extra = [inst.getName() for inst in new_insts if is_register(inst) and inst.getId() not in new_register_ids]
    if extra:
        fail(f"new registers that are not new flops of the change: {', '.join(extra[:10])}")
    groups = spare_groups(block, new_ids)
    pushed = []
    for attempt in range(SPARE_TRIES + 1):
        intruders = spare_intruders(groups, new_registers, SPARE_MARGIN_UM * dbu)
        if not intruders or attempt == SPARE_TRIES:
            break
        for inst, name, middle, reach, gap in intruders:
            x, y = centre(inst)
            dx, dy = (x - middle[0], y - middle[1]) if gap > 0 else (1.0, 0.0)
            length = math.hypot(dx, dy)
            target = reach + (SPARE_MARGIN_UM * (attempt + 2)) * dbu
            box = inst.getBBox()
            inst.setLocation(int(middle[0] + dx / length * target - (box.xMax() - box.xMin()) / 2),
                             int(middle[1] + dy / length * target - (box.yMax() - box.yMin()) / 2))
            pushed.append(f"{inst.getName()} from {name} ({gap / dbu:.2f} um, its own clock's register at {reach / dbu:.2f} um)")
        legalize(session, {inst.getId() for inst, *_ in intruders}, REACH_UM)
    moved_again = sorted(inst.getName() for inst in block.getInsts()
                         if inst.getId() in start_status and tuple(inst.getLocation()) != start_status[inst.getId()][1])
    if len(moved_again) > len(moved):
        failures.append(f"{len(moved_again) - len(moved)} start cells moved in legalization off the spare groups")
    closest = min(((math.hypot(centre(inst)[0] - middle[0], centre(inst)[1] - middle[1]) - reach) / dbu, inst.getName(), name)
                  for inst, domain in new_registers for name, middle, root, reach in groups if root != domain)
    report.append("")
    report.append(f"spare groups: {len(groups)}; new registers kept over {SPARE_MARGIN_UM:g} um beyond the nearest register of "
                  f"each other clock's group, {len(pushed)} pushes")
    report += [f"  pushed {text}" for text in pushed]
    report.append(f"  least room {closest[0]:.2f} um ({closest[1]} at {closest[2]})")
    say(f"spare groups: {len(pushed)} pushes of new registers, least room {closest[0]:.2f} um ({closest[1]} at {closest[2]})")
    if intruders:
        failures.append(f"{len(intruders)} new registers nearer than {SPARE_MARGIN_UM:g} um beyond the nearest register of another "
                        f"clock's spare group: " + ", ".join(f"{inst.getName()} at {name}" for inst, name, *_ in intruders[:10]))

    # local density
    density_after = Bins(block, round(DENSITY_BIN_UM * dbu), round(DENSITY_BIN_UM * dbu))
    for inst in block.getInsts():
        if inst.isPlaced() and not inst.getMaster().isBlock():
            density_after.add_inst(inst)
    touched = sorted({density_after.key(*centre(inst)) for inst in new_insts})
    report.append("")
    report += density_table(block, touched, density_before, density_after,
                            f"local density, cells over sites in {DENSITY_BIN_UM:g} um bins holding new cells (fillers out)")
    worst = max(touched, key=density_after.density)
    report.append(f"  densest bin after {100 * density_after.density(worst):.1f}% "
                  f"(before {100 * density_before.density(worst):.1f}%), "
                  f"densest start bin of the die {100 * max(density_before.density(key) for key in density_before.sites):.1f}%")

    # clock leaves
    clock_cells = []
    leaf_load = {}
    new_leaves = {}
    assigned = collections.defaultdict(list)
    waiting = collections.defaultdict(list)
    families = {}
    family_of = {}
    for inst, clock_net, domain in sorted(flops, key=lambda item: item[0].getName()):
        key = clock_net.getName()
        if key not in families:
            leaves = leaves_of(block, clock_net)
            if not leaves:
                fail(f"{key} reaches no leaf")
            gate = driver_of(clock_net)
            running = not (gate is not None and gate.getInst().getMaster().getName().startswith("ICG") and not tied_open(gate.getInst()))
            free = [net for net in leaves if not any(iterm.getInst().getId() in port_ids for iterm in register_pins(net))
                    and (not running or buffered_only(net))]
            # A gated clock whose every leaf drives port registers (a pixel port's control
            # gate) has no parent without them either, so its new flops join those leaves,
            # and the port registers' check below bounds how far they move.
            if not running and not free:
                free = list(leaves)
            families[key] = {"domain": domain, "leaves": leaves, "free": free, "running": running}
            for net in leaves:
                pins = register_pins(net)
                leaf_load.setdefault(net.getName(), len(pins))
            say(f"{key}: {len(leaves)} leaves, {len(leaves) - len(free)} of them drive port registers")
        family = families[key]
        family_of[inst.getName()] = key
        where = centre(inst)
        best = None
        for net in family["free"]:
            pins = register_pins(net) + assigned[net.getName()]
            driver = driver_of(net)
            if len(pins) + 1 > min(largest[domain], capacity(driver.getInst().getMaster())):
                continue
            if distance(centre(driver.getInst()), where) > LEAF_SPAN_UM * dbu:
                continue
            points_before = [centre(driver.getInst())] + [centre(pin.getInst()) for pin in pins]
            grown = span(points_before + [where]) - span(points_before)
            after = span(points_before + [where])
            if after > LEAF_SPAN_UM * dbu and grown > 0:
                continue
            if best is None or grown < best[0]:
                best = (grown, net)
        if best is None:
            waiting[key].append(inst)
        else:
            assigned[best[1].getName()].append(inst.findITerm("CLK"))

    for name, pins in assigned.items():
        net = block.findNet(name)
        for pin in pins:
            pin.connect(net)
    session.estimate()

    # A leaf keeps its new flops only while its slew stays within the margin and its own
    # flops arrive within START_SHIFT_PS of their start arrival, else they all move to
    # added leaves.
    for name in sorted(assigned):
        net = block.findNet(name)
        figures = session.figures(register_pins(net))
        slew = max(slew for _, slew in figures.values())
        shift = max((abs(figures[key][0] - before[key][0]) for key in figures if key in before), default=0.0)
        if slew > CLOCK_SLEW_PS or shift > START_SHIFT_PS:
            say(f"{name} with {len(assigned[name])} new flops reaches {slew:.1f} ps of slew and moves its flops by {shift:.1f} ps, "
                "so they move to added leaves")
            for pin in assigned[name]:
                pin.disconnect()
                waiting[family_of[pin.getInst().getName()]].append(pin.getInst())
            assigned[name] = []
    assigned = {name: pins for name, pins in assigned.items() if pins}

    # added leaf drivers
    # Each group of waiting flops gets a copy of a leaf driver on the parent net whose
    # driver lies nearest, at most COPIES_PER_PARENT copies on one parent, and never on a
    # parent with leaves that drive port registers. A copy stays when its leaf's slew is
    # within the margin, its flops arrive within SKEW_PS of the start flops around them
    # and the start flops below its parent move by at most START_SHIFT_PS. Otherwise the
    # copy tries the next place and the next parent, a group over the slew margin is halved,
    # and after PARENT_TRIES the best try is taken: it fails the step if its slew is over
    # the margin or its flops arrive outside release 1.1's range, and is listed if it is
    # only over SKEW_PS from the flops around.
    registers_before = [(centre(inst), inst, clock_root(inst.findITerm("CLK").getNet())) for inst in start_registers]

    arrival_range = {}
    for inst in start_registers:
        domain = clock_root(inst.findITerm("CLK").getNet())
        value = before[pin_name(inst.findITerm("CLK"))][0]
        low, high = arrival_range.get(domain, (value, value))
        arrival_range[domain] = (min(low, value), max(high, value))

    def outside(values, domain):
        """How far, in ps, arrivals lie outside release 1.1's range of their clock."""
        low, high = arrival_range[domain]
        return max([0.0] + [low - value for value in values] + [value - high for value in values])

    def neighbour_mean(where, domain):
        arrivals = [before[pin_name(inst.findITerm("CLK"))][0] for point, inst, clock in registers_before
                    if clock == domain and distance(point, where) <= NEIGHBOUR_UM * dbu]
        return sum(arrivals) / len(arrivals) if arrivals else None

    added = 0
    used_parents = collections.Counter()
    pending = []
    for key in sorted(waiting):
        remaining = sorted(waiting[key], key=lambda inst: (centre(inst)[0], centre(inst)[1], inst.getName()))
        while remaining:
            first = centre(remaining[0])
            group = [inst for inst in remaining if distance(centre(inst), first) <= GROUP_REACH_UM * dbu][:GROUP_SIZE]
            remaining = [inst for inst in remaining if inst not in group]
            pending.append({"key": key, "group": group, "excluded": set()})
    for attempt in range(PARENT_TRIES):
        if not pending:
            break
        made = []
        waiting_groups = pending
        pending = []
        while waiting_groups:
            entry = waiting_groups.pop(0)
            key, group = entry["key"], entry["group"]
            family = families[key]
            middle = (sum(centre(inst)[0] for inst in group) / len(group), sum(centre(inst)[1] for inst in group) / len(group))
            parents = {}
            # A free-running flop may hang on any net of its clock that is the port's
            # through buffers alone and feeds leaf drivers: beside the clock gates of the
            # gated leaves around it too, at their depth. Run r38 kept to the parents of
            # free-running leaves, which stand far apart near the egress, and its copies
            # arrived 30 to 38 ps after the flops around them.
            for net in (set(all_leaves[family["domain"]]) if family["running"] else family["leaves"]):
                driver = driver_of(net)
                if driver is None or clock_input(driver.getInst()) is None:
                    continue
                if not family["running"] and not TREE_BUFFER.match(driver.getInst().getMaster().getName()):
                    continue
                parent = clock_input(driver.getInst()).getNet()
                if parent is None or used_parents[parent.getName()] >= COPIES_PER_PARENT or parent.getName() in entry["excluded"]:
                    continue
                if family["running"] and not buffered_only(parent):
                    continue
                if parent_drives_ports(parent, port_ids):
                    continue
                # the parent's pin nearest the group (its driver or a leaf driver on it)
                # keeps the wire that the copy adds short
                source = driver_of(parent)
                if source is None:
                    continue
                pins = [source.getInst()] + [iterm.getInst() for iterm in parent.getITerms() if iterm.isInputSignal()]
                nearest = min(pins, key=lambda inst: (distance(centre(inst), middle), inst.getName()))
                gap = distance(centre(nearest), middle)
                if parent.getName() not in parents or gap < parents[parent.getName()][0]:
                    parents[parent.getName()] = (gap, parent, centre(nearest))
            last = attempt == PARENT_TRIES - 1 or not parents
            if last and "best" not in entry:
                fail(f"{key}: no parent net left for {len(group)} flops near "
                     f"({middle[0] / dbu:.1f}, {middle[1] / dbu:.1f}) um")
            if last:
                parent = block.findNet(entry["best"][1])
                fraction = entry["best"][2]
                anchor = entry["best"][3]
            else:
                if entry.get("parent") in parents:
                    _, parent, anchor = parents[entry["parent"]]
                else:
                    _, parent, anchor = min(parents.values(), key=lambda item: (item[0], item[1].getName()))
                    entry["parent"] = parent.getName()
                    entry["fraction"] = 0
                fraction = COPY_FRACTIONS[entry["fraction"]]
            entry["last"] = last
            # the leaf driver on that parent that the tree sized for the most flops
            leaf_ids = {net.getId() for net in (all_leaves[family["domain"]] if family["running"] else family["leaves"])}
            peers = sorted((iterm.getInst() for iterm in parent.getITerms() if iterm.isInputSignal()
                            and clock_output(iterm.getInst()) is not None and clock_output(iterm.getInst()).getNet() is not None
                            and clock_output(iterm.getInst()).getNet().getId() in leaf_ids),
                           key=lambda inst: (TREE_BUFFER.match(inst.getMaster().getName()) is not None,
                                             capacity(inst.getMaster()), inst.getName()))
            model = peers[-1]
            # The copy is a buffer of the tree's flavour, sized for its group and at least
            # as large as a buffer peer: run r38's BUFx2 copies of four flops each put six
            # copies on one parent.
            source_master = driver_of(parent).getInst().getMaster().getName()
            flavour = re.search(r"_ASAP7_75t_[A-Z]+$", model.getMaster().getName() if TREE_BUFFER.match(model.getMaster().getName())
                                else source_master).group(0)
            stem = re.sub(r"_ASAP7_75t_[A-Z]+$", "", model.getMaster().getName())
            step = BUFFER_LADDER.index(stem) if stem in BUFFER_LADDER else 0
            step = max(step, min(len(BUFFER_LADDER), -(-len(group) // 4)) - 1)
            master = block.getDb().findMaster(BUFFER_LADDER[step] + flavour)
            if master is None:
                fail(f"no master {BUFFER_LADDER[step] + flavour} for a leaf copy")
            limit = max(1, capacity(master))
            if len(group) > limit:
                ordered = sorted(group, key=lambda inst: (centre(inst)[0], centre(inst)[1], inst.getName()))
                waiting_groups = [dict(entry, group=ordered[start:start + limit]) for start in range(0, len(ordered), limit)] + waiting_groups
                continue
            name = f"eco1_clock_leaf_{added}"
            added += 1
            buffer = odb.dbInst.create(block, master, name)
            net = odb.dbNet.create(block, f"{name}_net")
            net.setSigType("CLOCK")
            buffer.findITerm("A").connect(parent)
            buffer.findITerm("Y").connect(net)
            for inst in group:
                inst.findITerm("CLK").connect(net)
            where = (anchor[0] + fraction * (middle[0] - anchor[0]), anchor[1] + fraction * (middle[1] - anchor[1]))
            buffer.setLocation(round(where[0] - master.getWidth() / 2), round(where[1]))
            buffer.setPlacementStatus("PLACED")
            used_parents[parent.getName()] += 1
            made.append((entry, buffer, net, model, parent, fraction, anchor))
        legalize(session, {item[1].getId() for item in made}, GROUP_REACH_UM)
        session.estimate()
        for entry, buffer, net, model, parent, fraction, anchor in made:
            key, group = entry["key"], entry["group"]
            figures = session.figures(register_pins(net))
            slew = max(slew for _, slew in figures.values())
            below = [pin for sibling in parent.getITerms() if sibling.isInputSignal() and sibling.getInst() != buffer
                     and clock_output(sibling.getInst()) is not None and clock_output(sibling.getInst()).getNet() is not None
                     for pin in register_pins(clock_output(sibling.getInst()).getNet())]
            moved = session.figures(below) if below else {}
            shift = max((abs(moved[name][0] - before[name][0]) for name in moved if name in before), default=0.0)
            # the flops around the group, wherever the copy stands
            middle = (sum(centre(inst)[0] for inst in group) / len(group), sum(centre(inst)[1] for inst in group) / len(group))
            mean = neighbour_mean(middle, families[key]["domain"])
            arrival = sum(arrival for arrival, _ in figures.values()) / len(figures)
            skew = arrival - mean if mean is not None else 0.0
            beyond = outside([value for value, _ in figures.values()], families[key]["domain"])
            hard = max(slew / CLOCK_SLEW_PS, 1.0 + beyond / SKEW_PS if beyond > 0 else 0.0)
            margin = max(hard, abs(skew) / SKEW_PS)
            score = (max(hard, 1.0), max(margin, 1.0), shift)
            if score < entry.get("best", ((float("inf"), float("inf"), 0.0), "", 0.0, anchor))[0]:
                entry["best"] = (score, parent.getName(), fraction, anchor)
            if (margin <= 1.0 and shift <= START_SHIFT_PS) or entry["last"]:
                if hard > 1.0:
                    failures.append(f"{buffer.getName()} on {parent.getName()}, the best of {PARENT_TRIES - 1} tries: "
                                    f"{slew:.1f} ps of slew, {skew:+.1f} ps from the flops around, "
                                    f"{beyond:.1f} ps outside release 1.1's arrivals")
                elif margin > 1.0:
                    over_target.append(f"{buffer.getName()} on {parent.getName()}, the best of {PARENT_TRIES - 1} tries: "
                                       f"{slew:.1f} ps of slew, {skew:+.1f} ps from the flops around")
                new_leaves[net.getName()] = (buffer, group, model, parent)
                clock_cells.append((buffer.getName(),
                                    f"{len(group)} new {families[key]['domain']} flops of {key} found no leaf of that function "
                                    f"within its load, {CLOCK_SLEW_PS:g} ps of slew and {START_SHIFT_PS:g} ps of shift that drives "
                                    f"no port register; {buffer.getMaster().getName()} beside the leaf driver {model.getName()} ({model.getMaster().getName()}) "
                                    f"on {parent.getName()}, {fraction:.0%} of the way from its nearest pin to the flops, "
                                    f"slew {slew:.1f} ps, {skew:+.1f} ps from the flops around, start flops below moved {shift:.1f} ps"))
                continue
            say(f"{buffer.getName()} on {parent.getName()}: {slew:.1f} ps of slew, {skew:+.1f} ps from the flops around, "
                f"start flops below moved {shift:.1f} ps; tried again")
            for inst in group:
                inst.findITerm("CLK").disconnect()
            odb.dbInst.destroy(buffer)
            odb.dbNet.destroy(net)
            used_parents[parent.getName()] -= 1
            # the next place on the same parent, then the next parent
            if entry.get("fraction", 0) + 1 < len(COPY_FRACTIONS):
                entry["fraction"] = entry.get("fraction", 0) + 1
            else:
                entry["excluded"].add(parent.getName())
                entry.pop("parent", None)
            if slew > CLOCK_SLEW_PS and len(group) > 1 and "parent" not in entry:
                ordered = sorted(group, key=lambda inst: (centre(inst)[0], inst.getName()))
                half = len(group) // 2
                pending += [dict(entry, group=ordered[:half], excluded=set(entry["excluded"])),
                            dict(entry, group=ordered[half:], excluded=set(entry["excluded"]))]
            else:
                pending.append(entry)
    if pending:
        fail(f"{sum(len(entry['group']) for entry in pending)} flops found no leaf within the margins after {PARENT_TRIES} tries")

    # the copies that stay are numbered again in order, with their nets
    renamed = {}
    for index, (buffer, net) in enumerate(sorted(((value[0], block.findNet(name)) for name, value in new_leaves.items()),
                                                 key=lambda item: int(item[0].getName().rsplit("_", 1)[1]))):
        old_name = buffer.getName()
        buffer.rename(f"eco1_clock_copy_{index}")
        net.rename(f"eco1_clock_copy_{index}_net")
        renamed[old_name] = buffer.getName()
        new_leaves[net.getName()] = new_leaves.pop(f"{old_name}_net")
    clock_cells = [(renamed[name], reason) for name, reason in clock_cells]
    failures = [re.sub(r"\beco1_clock_leaf_\d+\b", lambda found: renamed.get(found.group(0), found.group(0)), message) for message in failures]
    over_target = [re.sub(r"\beco1_clock_leaf_\d+\b", lambda found: renamed.get(found.group(0), found.group(0)), message) for message in over_target]

    # every flop hangs on a leaf now
    open_clocks = [inst.getName() for inst, _, _ in flops if inst.findITerm("CLK").getNet() is None]
    if open_clocks:
        fail(f"{len(open_clocks)} new flops without a clock, {open_clocks[:5]}")

    # scan enable
    # The netlist step connects SE to the scan_en port net. Each new flop takes instead
    # the net of the scan_en tree whose loads lie nearest, so that the port net keeps its
    # buffers as its only loads.
    scan_port = block.findBTerm("scan_en").getNet()
    tree = []
    queue = [scan_port]
    while queue:
        net = queue.pop(0)
        tree.append(net)
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and REPEATER.match(inst.getMaster().getName()) and not inst.getMaster().getName().startswith(("INV", "CKINV")):
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    queue.append(output)
    enable_points = []
    for net in tree:
        if net == scan_port:
            continue
        for iterm in net.getITerms():
            if iterm.isInputSignal() and iterm.getInst().getId() not in new_ids and iterm.getMTerm().getName() == "SE":
                enable_points.append((centre(iterm.getInst()), net))
    taken = collections.Counter()
    rehung = 0
    # Every new flop moves, not only those on the port net: the netlist step gives each
    # the enable of a start register in its cone, and run r39's first placement left the
    # crossing's new flops on one such net, which slewed 1,989 ps after routing.
    left = set()
    for inst, _, _ in sorted(flops, key=lambda item: item[0].getName()):
        pin = inst.findITerm("SE")
        if not enable_points:
            break
        where = centre(inst)
        for point, net in sorted(enable_points, key=lambda item: (distance(item[0], where), item[1].getName())):
            if taken[net.getName()] < SCAN_ENABLE_LOADS:
                if pin.getNet() is not None:
                    left.add(pin.getNet().getName())
                pin.disconnect()
                pin.connect(net)
                taken[net.getName()] += 1
                rehung += 1
                break
    changed_nets |= set(taken) | left
    say(f"{rehung} new scan enables hung on {len(taken)} nets of the scan_en tree, at most {SCAN_ENABLE_LOADS} new loads each")

    # scan chains
    chains = [trace_chain(block, index) for index in range(CORE_CHAINS + 1)]
    lengths_before = [len(chain) for chain in chains]
    second_stage_of = {}
    for chain in chains:
        for first, second in zip(chain, chain[1:]):
            if "stage1" in first.getName():
                second_stage_of[first.getName()] = second.getName()
    inserted = collections.defaultdict(list)
    for inst, _, domain in sorted(flops, key=lambda item: (centre(item[0])[0], centre(item[0])[1], item[0].getName())):
        where = centre(inst)
        if domain == "clk_ahb":
            choice = AHB_CHAIN
        else:
            gaps = []
            for index in range(CORE_CHAINS):
                gaps.append((min(distance(centre(member), where) for member in chains[index]), index))
            gaps.sort()
            lengths = [len(chain) for chain in chains[:CORE_CHAINS]]
            near = [index for gap, index in gaps if gap <= gaps[0][0] + CHAIN_NEAR_UM * dbu]
            allowed = []
            for gap, index in gaps:
                trial = list(lengths)
                trial[index] += 1
                if chain_spread(trial) <= CHAIN_SPREAD_PCT:
                    allowed.append(index)
            if not allowed:
                fail(f"{inst.getName()} fits no chain within {CHAIN_SPREAD_PCT:g}%")
            near_allowed = [index for index in near if index in allowed]
            choice = min(near_allowed, key=lambda index: (lengths[index], index)) if near_allowed else allowed[0]
        chain = chains[choice]
        best = None
        for position in range(1, len(chain)):
            previous, following = chain[position - 1], chain[position]
            if previous.getName() in second_stage_of:
                continue
            detour = distance(centre(previous), where) + distance(where, centre(following)) - distance(centre(previous), centre(following))
            if best is None or detour < best[0]:
                best = (detour, position)
        if best is None:
            fail(f"chain {choice} has no place for {inst.getName()}")
        detour, position = best
        following = chain[position]
        scan_net = following.findITerm("SI").getNet()
        following.findITerm("SI").disconnect()
        inst.findITerm("SI").connect(scan_net)
        following.findITerm("SI").connect(inst.findITerm("QN").getNet())
        changed_nets.add(scan_net.getName())
        changed_nets.add(inst.findITerm("QN").getNet().getName())
        chain.insert(position, inst)
        inserted[choice].append((inst.getName(), chain[position - 1].getName(), following.getName(), detour / dbu))
    traced = [trace_chain(block, index) for index in range(CORE_CHAINS + 1)]
    if [len(chain) for chain in traced] != [len(chain) for chain in chains]:
        fail("the chains traced after stitching differ from the planned order")
    lengths_after = [len(chain) for chain in traced]

    # figures after the change
    session.estimate()
    registers = [inst for inst in block.getInsts() if is_register(inst) and inst.findITerm("CLK").getNet() is not None
                 and clock_root(inst.findITerm("CLK").getNet())]
    after = session.figures([inst.findITerm("CLK") for inst in registers])
    flop_ids = {inst.getId() for inst, _, _ in flops}

    report.append("")
    report.append(f"clock leaves at the slow corner, placement parasitics, no derates (slew margin {CLOCK_SLEW_PS:g} ps, "
                  f"load margin the largest start leaf: {', '.join(f'{clock} {count}' for clock, count in sorted(largest.items()))})")
    report.append(f"  {'leaf':44s} {'driver':24s} {'load':>9s} {'slew ps':>15s} {'new flops':>9s}")
    for name in sorted(assigned) + sorted(new_leaves):
        net = block.findNet(name)
        driver = driver_of(net).getInst()
        pins = register_pins(net)
        slew_before = max((before[pin_name(pin)][1] for pin in pins if pin_name(pin) in before), default=0.0)
        slew_after = max(after[pin_name(pin)][1] for pin in pins)
        load_before = leaf_load.get(name, 0)
        count_new = sum(pin.getInst().getId() in flop_ids for pin in pins)
        report.append(f"  {name:44s} {driver.getMaster().getName():24s} {load_before:3d} -> {len(pins):3d} "
                      f"{slew_before:6.1f} -> {slew_after:6.1f} {count_new:9d}")
        if slew_after > CLOCK_SLEW_PS:
            failures.append(f"{name} reaches {slew_after:.1f} ps of slew")
        domain = clock_root(net)
        if len(pins) > largest[domain]:
            failures.append(f"{name} drives {len(pins)} flops, more than the largest start leaf of {domain} ({largest[domain]})")
    parents = sorted({parent.getName() for _, _, _, parent in new_leaves.values()})
    for name in parents:
        net = block.findNet(name)
        siblings = [iterm.getInst() for iterm in net.getITerms() if iterm.isInputSignal()]
        report.append(f"  parent {name}: {len(siblings)} loads, of them added {sum(inst.getName().startswith('eco1_clock_copy_') for inst in siblings)}")

    # skew to the neighbours
    old = [(centre(inst), inst, clock_root(inst.findITerm("CLK").getNet())) for inst in registers if inst.getId() not in flop_ids]
    buckets = collections.defaultdict(list)
    cell = NEIGHBOUR_UM * dbu
    for point, inst, clock in old:
        buckets[(int(point[0] // cell), int(point[1] // cell))].append((point, inst, clock))
    skews = []
    for inst, _, domain in flops:
        where = centre(inst)
        home = (int(where[0] // cell), int(where[1] // cell))
        neighbours = [other for dx in (-1, 0, 1) for dy in (-1, 0, 1) for point, other, clock in buckets[(home[0] + dx, home[1] + dy)]
                      if clock == domain and distance(point, where) <= cell]
        arrival = after[pin_name(inst.findITerm("CLK"))][0]
        if not neighbours:
            skews.append((0.0, inst.getName(), arrival, float("nan"), 0))
            continue
        mean = sum(after[pin_name(other.findITerm("CLK"))][0] for other in neighbours) / len(neighbours)
        skews.append((arrival - mean, inst.getName(), arrival, mean, len(neighbours)))
    skews.sort(key=lambda item: -abs(item[0]))
    report.append("")
    report.append(f"new flops' clock arrival less the mean of the start flops of their clock within {NEIGHBOUR_UM:g} um (slow corner)")
    report.append(f"  largest {skews[0][0]:+.1f} ps, mean {sum(abs(item[0]) for item in skews) / len(skews):.1f} ps (absolute)")
    for skew, name, arrival, mean, count in skews[:10]:
        report.append(f"  {name:56s} {arrival:7.1f} ps against {mean:7.1f} ps of {count} flops, {skew:+6.1f} ps")
    lonely = [name for _, name, _, _, count in skews if not count]
    if lonely:
        report.append(f"  no start flop within reach: {', '.join(lonely[:10])}")
    over = [name for skew, name, _, _, _ in skews if abs(skew) > SKEW_PS]
    if over:
        report.append(f"  over the tree's target of {SKEW_PS:g} ps: {len(over)} new flops ({', '.join(over[:5])})")
    for line in over_target:
        report.append(f"  over the tree's target: {line}")
    for domain, (low, high) in sorted(arrival_range.items()):
        values = [after[pin_name(inst.findITerm("CLK"))][0] for inst, _, clock in flops if clock == domain]
        report.append(f"  {domain}: new flops {min(values):.1f} to {max(values):.1f} ps, release 1.1's flops {low:.1f} to {high:.1f} ps")
        if outside(values, domain) > 0:
            failures.append(f"new {domain} flops arrive {outside(values, domain):.1f} ps outside release 1.1's range of {low:.1f} to {high:.1f} ps")

    # start registers
    shifts = sorted(((after[pin_name(inst.findITerm("CLK"))][0] - before[pin_name(inst.findITerm("CLK"))][0], inst.getName(),
                      inst.findITerm("CLK").getNet().getName()) for inst in start_registers), key=lambda item: -abs(item[0]))
    report.append("")
    report.append(f"start registers' clock arrival after less before (slow corner): largest {shifts[0][0]:+.2f} ps, "
                  f"{sum(abs(item[0]) > 1.0 for item in shifts)} over 1 ps, {sum(abs(item[0]) > START_SHIFT_PS for item in shifts)} over {START_SHIFT_PS:g} ps")
    for shift, name, leaf in shifts[:10]:
        if abs(shift) > 0.05:
            report.append(f"  {name:56s} {shift:+6.2f} ps on {leaf}")
    if abs(shifts[0][0]) > START_SHIFT_PS:
        report.append(f"  note: {sum(abs(item[0]) > START_SHIFT_PS for item in shifts)} start registers moved by more than "
                      f"{START_SHIFT_PS:g} ps, which the repair after routing must take back where their paths need it")

    # port registers
    report.append("")
    report.append("port registers' mean clock arrival (slow corner), and of all registers of the clock")
    for clock in sorted(largest):
        ports = [inst for inst in port_registers if clock_root(inst.findITerm("CLK").getNet()) == clock]
        every_before = [before[pin_name(inst.findITerm("CLK"))][0] for inst in start_registers if clock_root(inst.findITerm("CLK").getNet()) == clock]
        every_after = [after[pin_name(inst.findITerm("CLK"))][0] for inst in registers if clock_root(inst.findITerm("CLK").getNet()) == clock]
        if not ports:
            continue
        port_before = [before[pin_name(inst.findITerm("CLK"))][0] for inst in ports]
        port_after = [after[pin_name(inst.findITerm("CLK"))][0] for inst in ports]
        shifts = sorted(((abs(late - early), inst.getName()) for inst, early, late in zip(ports, port_before, port_after)), reverse=True)
        report.append(f"  {clock}: {len(ports)} port registers {sum(port_before) / len(ports):.2f} -> {sum(port_after) / len(ports):.2f} ps, "
                      f"largest shift {shifts[0][0]:.2f} ps ({shifts[0][1]}); all {len(every_before)} -> {len(every_after)} registers "
                      f"{sum(every_before) / len(every_before):.2f} -> {sum(every_after) / len(every_after):.2f} ps")
        if shifts[0][0] > PORT_SHIFT_PS:
            failures.append(f"{clock} port register {shifts[0][1]} moved by {shifts[0][0]:.2f} ps")
    new_ports = sorted(set(session.tcl(f"eco1_port_registers {{{PORT_PATTERN}}}").splitlines()) - port_names - {""})
    new_port_flops = [name for name in new_ports if any(name.replace("\\", "") == inst.getName().replace("\\", "") for inst, _, _ in flops)]
    report.append(f"  new flops that are port registers: {len(new_port_flops)}" + (f" ({', '.join(new_port_flops[:10])})" if new_port_flops else ""))

    # added clock cells
    report.append("")
    report.append(f"added clock cells: {len(clock_cells)}")
    for name, reason in clock_cells:
        report.append(f"  {name}: {reason}")

    # chains
    report.append("")
    report.append(f"scan chains: lengths {' '.join(map(str, lengths_before))} -> {' '.join(map(str, lengths_after))}, "
                  f"chains 0 to 6 within {chain_spread(lengths_before[:CORE_CHAINS]):.2f}% -> {chain_spread(lengths_after[:CORE_CHAINS]):.2f}%")
    for index in sorted(inserted):
        detours = [entry[3] for entry in inserted[index]]
        report.append(f"  chain {index}: {len(inserted[index])} new flops, detour mean {sum(detours) / len(detours):.1f} um, largest {max(detours):.1f} um")
    if chain_spread(lengths_after[:CORE_CHAINS]) > CHAIN_SPREAD_PCT:
        failures.append(f"chains 0 to 6 differ by {chain_spread(lengths_after[:CORE_CHAINS]):.2f}%")

    # nets to route
    for inst in new_insts + [buffer for buffer, _, _, _ in new_leaves.values()]:
        for iterm in signal_iterms(inst):
            if iterm.getNet() is not None:
                changed_nets.add(iterm.getNet().getName())
    changed_nets |= set(assigned) | set(parents)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        if net.getWire() is None and net.getITermCount() + net.getBTermCount() > 1 and net.getName() not in changed_nets:
            failures.append(f"{net.getName()} has no wire and is not listed for routing")
    # Fill sites carry wiring of other nets on M1 to M2, which can cover the pins of the
    # cells now placed there. Such nets are routed again as well, since the detailed
    # router finds no access to a pin under them (DRT-1231) and shorts M2 against them.
    reach = [inst.getBBox() for inst in new_insts + [buffer for buffer, _, _, _ in new_leaves.values()]]
    cell = 10 * dbu
    boxes = collections.defaultdict(list)
    for box in reach:
        for column in range(box.xMin() // cell, box.xMax() // cell + 1):
            for row in range(box.yMin() // cell, box.yMax() // cell + 1):
                boxes[(column, row)].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    access_nets = set()
    for net in block.getNets():
        if net.getName() in changed_nets or net.getWire() is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        for shape in wire_shapes(net.getWire()):
            layer = shape.getTechLayer() if not shape.isVia() else None
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                if via.getBottomLayer().getName() not in ACCESS_LAYERS:
                    continue
            elif layer.getName() not in ACCESS_LAYERS:
                continue
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            keys = {(column, row) for column in range(box[0] // cell, box[2] // cell + 1) for row in range(box[1] // cell, box[3] // cell + 1)}
            if any(box[0] < other[2] and box[2] > other[0] and box[1] < other[3] and box[3] > other[1]
                   for key in keys for other in boxes.get(key, ())):
                access_nets.add(net.getName())
                break
    with open(os.path.join(args.out, "eco1_access_nets.txt"), "w") as listing:
        for name in sorted(access_nets):
            listing.write(f"{name}\n")
    report.append(f"untouched nets whose wiring on {', '.join(ACCESS_LAYERS)} covers a new cell, routed again for pin access: {len(access_nets)}")

    missing = sorted(name for name in changed_nets if block.findNet(name) is None)
    changed_nets -= set(missing)
    with open(os.path.join(args.out, "eco1_nets.txt"), "w") as listing:
        for name in sorted(changed_nets):
            listing.write(f"{name}\n")
    report.append("")
    report.append(f"nets whose pins changed, to be routed again: {len(changed_nets)}"
                  + (f" ({len(missing)} listed nets no longer exist)" if missing else ""))

    with open(os.path.join(args.out, "eco1_cells.txt"), "w") as listing:
        for name in sorted([inst.getName() for inst in new_insts] + [buffer.getName() for buffer, _, _, _ in new_leaves.values()]):
            listing.write(f"{name}\n")
    shutil.copyfile(args.sdc, os.path.join(args.out, "eco1_place.sdc"))
    session.tcl("check_placement")
    session.tcl(f"write_db {os.path.join(args.out, 'eco1_place.odb')}")
    with open(os.path.join(args.out, "eco1_place.rpt"), "w") as listing:
        listing.write("\n".join(report) + "\n")
        for message in failures:
            listing.write(f"FAIL {message}\n")
    print("\n".join(report))
    for message in failures[:-1]:
        print(f"FAIL eco1_place: {message}")
    if failures:
        fail(failures[-1])
    say(f"wrote {os.path.join(args.out, 'eco1_place.odb')}")


if __name__ == "__main__":
    main()
