#!/usr/bin/env python3
"""Make the A1 netlist changes on the A0 database with spare cells only."""

import argparse
import bisect
import collections
import contextlib
import glob
import gzip
import io
import itertools
import math
import os
import random
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_layout  # noqa: E402
from wire_shapes import wire_patches, wire_shapes  # noqa: E402

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|fakeram)")
SPARE_GROUP = re.compile(r"^(spare_(?:\d+_\d+|regs_\d+|carry_\d+))_")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")

# drop_count is bits 95-64 of the status snapshot, and bit 257 marks the first snapshot after a core reset
DROP_COUNT_LSB = 64
DROP_BITS = 5
RESTART_BIT = 257
# M2 and M3 spacing to other wiring beside, at a corner and end to end, and the reach of
# the end-of-line keep-out beside a line end, in database units
SPACING = 18
CORNER_SPACING = 20
END_SPACING = 31
EOL_SIDE = 13
# A spare pin is used only where the router can leave its M2 along the track within
# ESCAPE_REACH to a free M3 track, with ESCAPE_RUN of M3 clear beyond the via.
ESCAPE_LAYERS = ("M2", "M3")
ESCAPE_REACH = 500
ESCAPE_RUN = 100
# how far the M2 of a via that the router sets on a wire's end reaches past that end
VIA_REACH = 5

# Wire that a driver of strength one takes within the slew limit at the slow corner, in
# um. A1 on run r20 missed the limit from about 100 um on x1 outputs, so this keeps a margin.
REACH = 75
# cost of each um beyond a driver's reach in the spare placement, against one um of wire
BEYOND_REACH = 10
# annealing of the spare placement: moves, and the temperature at the start and end in um
ANNEAL_MOVES = 200000
ANNEAL_TEMPERATURE = (30, 0.3)

BUFFER = re.compile(r"^(BUF|HB)")

# A spare flop whose D is one gate from a register is held to a capture clock at most
# HOLD_ROOM ps later than the launch clock, by early arrivals at the fast corner without
# derates. A1 on run r20 missed hold by 5 ps at 50 ps and met it by 13 ps at 29 ps. Each
# ps beyond costs as much as HOLD_COST um of wire.
HOLD_ROOM = 30
HOLD_COST = 50
HOLD_SDC = "constraints/stereo_tracker_func.sdc"

# mappings tried, each leaving out the spares whose pads the one before trapped
ATTEMPTS = 8

# STATUS is word address 1 of the register map
STATUS_WORD = 1


def fail(message):
    print(f"FAIL a1_eco: {message}")
    sys.exit(1)


class Trapped(Exception):
    """Spare cells whose pads the router could not leave once every pad was placed."""

    def __init__(self, instances, message):
        super().__init__(message)
        self.instances = instances


def cell_functions(pattern):
    """Output pin functions of every cell in the Liberty files, as Python expressions, and
    the capacitance of every pin in fF."""
    functions = {}
    capacitance = {}
    for path in sorted(glob.glob(pattern)):
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+?)\"?\s*\)", line)
                if found:
                    cell = FLAVOUR.sub("", found.group(1))
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*capacitance\s*:\s*([0-9.]+)", line)
                if found and cell and pin:
                    capacitance.setdefault(cell, {}).setdefault(pin, float(found.group(1)))
                    continue
                found = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if found and cell and pin:
                    expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = expression
    if not functions:
        fail(f"no cell functions in {pattern}")
    return functions, capacitance


def base_name(inst):
    return FLAVOUR.sub("", inst.getMaster().getName())


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# instance names keep the Verilog escapes of their brackets
def plain(name):
    return name.replace("\\", "")


def find_one(block, pattern):
    found = [inst for inst in block.getInsts() if re.fullmatch(pattern, plain(inst.getName()))]
    if len(found) != 1:
        fail(f"{len(found)} instances match {pattern}, expected one")
    return found[0]


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def clock_port(iterm):
    """The clock port behind a clock pin through buffers and inverters only, else None."""
    net = iterm.getNet()
    while net is not None:
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        if not re.match(r"^(BUF|INV|CKINV|HB)", base_name(inst)):
            return None
        net = inst.findITerm("A").getNet()
    return None


def area_keys(areas, bin_size):
    bins = collections.defaultdict(list)
    for key, area in areas.items():
        for column in range(area[0] // bin_size, area[2] // bin_size + 1):
            for row in range(area[1] // bin_size, area[3] // bin_size + 1):
                bins[column, row].append(key)
    return bins


def areas_hit(rect, areas, bins, bin_size):
    keys = set()
    for column in range(rect[0] // bin_size, rect[2] // bin_size + 1):
        for row in range(rect[1] // bin_size, rect[3] // bin_size + 1):
            keys.update(bins.get((column, row), ()))
    return [key for key in keys if touches(rect, areas[key])]


def foreign_shapes(block, areas, bin_size=10000):
    """M2 and M3 wires, via pads and patches of every net inside any of the areas, by layer."""
    bins = area_keys(areas, bin_size)
    found = collections.defaultdict(list)
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        for shape in wire_shapes(wire):
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                rects = [(box.getTechLayer().getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
                         for box in via.getBoxes()]
            else:
                rects = [(shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))]
            for layer, rect in rects:
                if layer not in ESCAPE_LAYERS:
                    continue
                for key in areas_hit(rect, areas, bins, bin_size):
                    found[key].append((net.getName(), layer, rect))
        for layer, rect in wire_patches(wire):
            if layer.getName() in ESCAPE_LAYERS:
                for key in areas_hit(rect, areas, bins, bin_size):
                    found[key].append((net.getName(), layer.getName(), rect))
    return found


def cell_shapes(block, areas, bin_size=10000):
    """M2 and M3 of the cells inside any of the areas, pins and obstructions, as the pin
    (None for an obstruction), layer and rectangle."""
    bins = area_keys(areas, bin_size)
    found = collections.defaultdict(list)
    for inst in block.getInsts():
        box = inst.getBBox()
        keys = areas_hit((box.xMin(), box.yMin(), box.xMax(), box.yMax()), areas, bins, bin_size)
        if not keys:
            continue
        rects = [(iterm, layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
                 for iterm in inst.getITerms() for layer, rect in iterm.getGeometries() if layer.getName() in ESCAPE_LAYERS]
        transform = inst.getTransform()
        for obstruction in inst.getMaster().getObstructions():
            layer = obstruction.getTechLayer()
            if layer is None or layer.getName() not in ESCAPE_LAYERS:
                continue
            corners = [odb.Point(obstruction.xMin(), obstruction.yMin()), odb.Point(obstruction.xMax(), obstruction.yMax())]
            for corner in corners:
                transform.apply(corner)
            rects.append((None, layer.getName(), (min(corner.x() for corner in corners), min(corner.y() for corner in corners),
                                                  max(corner.x() for corner in corners), max(corner.y() for corner in corners))))
        for key in keys:
            found[key] += rects
    return found


def pins_clear(inst, shapes, pins=None, margin=40):
    """Whether no other net has M2 wire or via over the signal pins of a cell, or over the
    named ones."""
    own = {iterm.getNet().getName() for iterm in inst.getITerms() if iterm.getNet() is not None}
    blockers = [rect for name, layer, rect in shapes if name not in own and layer == "M2"]
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL" or (pins is not None and iterm.getMTerm().getName() not in pins):
            continue
        box = iterm.getBBox()
        keep = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
        if any(rect[0] < keep[2] and rect[2] > keep[0] and rect[1] < keep[3] and rect[3] > keep[1] for rect in blockers):
            return False
    return True


def lower_vias(wire):
    """The VIA12s of a wire with their positions."""
    for shape in wire_shapes(wire):
        if not shape.isVia():
            continue
        via = shape.getTechVia()
        if via is not None and via.getBottomLayer().getName() == "M1":
            x, y = shape.getViaXY()
            yield via, x, y


def via_box(via, x, y, layer):
    for box in via.getBoxes():
        if box.getTechLayer().getName() == layer:
            return (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
    fail(f"via {via.getName()} has no {layer} shape")


def pin_rects(iterm, layer):
    return [(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
            for tech_layer, rect in iterm.getGeometries() if tech_layer.getName() == layer]


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def slack(box, other, horizontal=True):
    """Spacing to spare between a shape and another one on the same layer. Shapes on one
    track face end to end, and a corner within the end-of-line keep-out counts as facing."""
    along = max(box[0] - other[2], other[0] - box[2])
    across = max(box[1] - other[3], other[1] - box[3])
    if not horizontal:
        along, across = across, along
    if across < 0:
        return along - END_SPACING
    if along < 0:
        return across - SPACING
    if across < EOL_SIDE:
        return min(along - END_SPACING, max(along, across) - CORNER_SPACING)
    return max(along, across) - CORNER_SPACING


def in_line(box, other, horizontal=True):
    """Whether another shape lies on the track of a shape, closer than the end-to-end
    spacing. Shapes on the neighbouring tracks keep the pitch and are left to the router."""
    along = max(box[0] - other[2], other[0] - box[2])
    across = max(box[1] - other[3], other[1] - box[3])
    if not horizontal:
        along, across = across, along
    return across < EOL_SIDE and along < END_SPACING


def way_out(landing, blockers, via23, tracks):
    """Whether the router can leave an M2 landing: along its track, clear of the M2
    blockers, to a VIA23 whose M3 runs clear of the M3 blockers up or down."""
    y = (landing[1] + landing[3]) // 2
    start = bisect.bisect_left(tracks, landing[0] - ESCAPE_REACH)
    for x in sorted(tracks[start:bisect.bisect_right(tracks, landing[2] + ESCAPE_REACH)],
                    key=lambda x: max(landing[0] - x, x - landing[2], 0)):
        lower = via_box(via23, x, y, "M2")
        run = (min(landing[0], lower[0]), lower[1], max(landing[2], lower[2]), lower[3])
        if any(in_line(run, rect) for rect in blockers["M2"]):
            continue
        upper = via_box(via23, x, y, "M3")
        for column in ((upper[0], upper[1], upper[2], upper[3] + ESCAPE_RUN), (upper[0], upper[1] - ESCAPE_RUN, upper[2], upper[3])):
            if not any(in_line(column, rect, False) for rect in blockers["M3"]):
                return True
    return False


def via_site(iterm, blockers, via12, tracks, leaves=lambda pad: True):
    """The VIA12 whose M1 part lies inside a pin, on the M2 track farthest from the blockers
    among those that the router can leave, as its clearance, place and M2 pad, or None where
    no such track crosses the pin."""
    best = None
    for rect in pin_rects(iterm, "M1"):
        x = (rect[0] + rect[2]) // 2
        for y in tracks[bisect.bisect_left(tracks, rect[1] - 1000):bisect.bisect_right(tracks, rect[3] + 1000)]:
            box = via_box(via12, x, y, "M1")
            if not contains(rect, box):
                continue
            pad = via_box(via12, x, y, "M2")
            clearance = min([slack(pad, blocker) for blocker in blockers] + [10 ** 6])
            if clearance < 0 or not leaves(pad):
                continue
            if best is None or clearance > best[0]:
                best = (clearance, x, y, pad)
    return best


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def centre(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def hpwl(points):
    if not points:
        return 0
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def strength(inst):
    """Drive strength from the cell name, x1 being one."""
    found = re.search(r"x(p?)(\d+)f?$", base_name(inst))
    if found is None:
        return 1.0
    return float(("0." if found.group(1) else "") + found.group(2))


def reach(net, dbu):
    """Wire that the net's driver takes within the slew limit, in database units."""
    driver = driver_of(net)
    if driver is None:
        return 10 * REACH * dbu
    return REACH * dbu * strength(driver.getInst())


def copies(net):
    """Nets that carry the same signal as the net through buffers, the net itself first.
    Port nets are left out, because a new load there would meet the port with no buffer."""
    root = net
    while True:
        driver = driver_of(root)
        if driver is None or not BUFFER.match(base_name(driver.getInst())):
            break
        above = driver.getInst().findITerm("A").getNet()
        if above is None or above.getBTerms() or above.isSpecial():
            break
        root = above
    found = [net]
    stack = [root]
    while stack:
        current = stack.pop()
        if current.getName() != net.getName():
            found.append(current)
        for iterm in current.getITerms():
            if iterm.isInputSignal() and BUFFER.match(base_name(iterm.getInst())):
                below = output_net(iterm.getInst())
                if below is not None and not below.getBTerms() and not below.isSpecial():
                    stack.append(below)
    return found


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def change_nets(cells):
    """Nets on the pins of the spare cells that a change uses. A flop keeps its clock and scan pins."""
    nets = {}
    for inst in cells:
        if base_name(inst).startswith("SDFH"):
            iterms = [inst.findITerm("D"), inst.findITerm("QN")]
        else:
            iterms = [iterm for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
        for iterm in iterms:
            if iterm.getNet() is not None:
                nets.setdefault(iterm.getNet().getName(), iterm.getNet())
    return [nets[name] for name in sorted(nets)]


# Cells that a change of A0 added and that are not placed yet have no place, so their
# pins are left out of every wire estimate.
def net_points(net):
    return [centre(iterm.getBBox()) for iterm in net.getITerms() if iterm.getInst().isPlaced()] + \
        [centre(bterm.getBBox()) for bterm in net.getBTerms()]


def report_nets(change, cells, capacitance, dbu):
    """HPWL of every net of a change, and its load by 0.2 fF/um of HPWL and the input pins."""
    lengths = {}
    for net in change_nets(cells):
        lengths[net.getName()] = hpwl(net_points(net)) / dbu
        driver = driver_of(net)
        source = pin_name(driver) if driver is not None else ", ".join(bterm.getName() for bterm in net.getBTerms())
        pins = sum(capacitance.get(base_name(iterm.getInst()), {}).get(iterm.getMTerm().getName(), 0.0)
                   for iterm in net.getITerms() if iterm.isInputSignal())
        load = 0.2 * lengths[net.getName()] + pins
        print(f"a1_eco:   {net.getName():40s} {lengths[net.getName()]:7.1f} um {load:5.1f} fF from {source}")
    longest = max(lengths, key=lengths.get)
    print(f"a1_eco: {change}: {len(lengths)} nets, HPWL {sum(lengths.values()):.1f} um in all, "
          f"longest {longest} {lengths[longest]:.1f} um")


def place_spares(cells, pools, gained, taps, reaches, holds, arrivals, dbu):
    """Spare cells for the mapped cells, in the same order, by least wire with each driver
    held to its reach. A new net counts by its HPWL. A load on an A0 net counts by its
    distance to the nearest pin of that net or of a buffered copy of it (taps), and the
    copy's reach holds its A0 wire and its new branches together. A flop one gate from a
    register (holds) keeps its capture clock within HOLD_ROOM of that register's clock
    (arrivals, ps at the fast corner).
    The flops start on the spares nearest the register file and the gates are placed one by
    one in netlist order. From there and from the nearest spares, single moves and swaps
    are then made by annealing and taken while they lower the cost, because a group of
    cells placed far off is not brought back one cell at a time.
    Returns the spares and the total wire of the nearest and of the placed spares."""
    index = {inst.getName(): number for number, inst in enumerate(cells)}
    pins = {}

    def point(inst, pin):
        if (inst.getName(), pin) not in pins:
            pins[inst.getName(), pin] = centre(inst.findITerm(pin).getBBox())
        return pins[inst.getName(), pin]

    # A spare flop's output net also carries its scan load, which moves with the flop.
    scan_loads = {}

    def carried(inst):
        if inst.getName() not in scan_loads:
            net = inst.findITerm("QN").getNet()
            scan_loads[inst.getName()] = [centre(iterm.getBBox()) for iterm in net.getITerms()
                                          if iterm.getInst().getName() != inst.getName() and iterm.getInst().isPlaced()
                                          and pin_name(iterm) not in gained.get(net.getName(), ())]
            scan_loads[inst.getName()] += [centre(bterm.getBBox()) for bterm in net.getBTerms()]
        return scan_loads[inst.getName()]

    nets = []
    tapped = collections.defaultdict(list)
    for net in change_nets(cells):
        if net.getName() in taps:
            tapped[taps[net.getName()][0]] += [(index[iterm.getInst().getName()], iterm.getMTerm().getName())
                                              for iterm in net.getITerms() if iterm.getInst().getName() in index]
            continue
        carrier = next((index[iterm.getInst().getName()] for iterm in net.getITerms()
                        if iterm.getMTerm().getName() == "QN" and iterm.getInst().getName() in index), None)
        fixed = [centre(bterm.getBBox()) for bterm in net.getBTerms()] if carrier is None else []
        movable = []
        for iterm in net.getITerms():
            number = index.get(iterm.getInst().getName())
            if carrier is not None and number != carrier and pin_name(iterm) not in gained.get(net.getName(), ()):
                continue
            if number is None:
                if iterm.getInst().isPlaced():
                    fixed.append(centre(iterm.getBBox()))
            else:
                movable.append((number, iterm.getMTerm().getName()))
        nets.append((movable, (fixed, carrier, reaches[net.getName()]), None, None))
    groups = {taps[name][0]: taps[name][1] for name in taps}
    for key in sorted(tapped):
        nets.append((tapped[key], None, groups[key], None))
    for flop, launches, sources in holds:
        nets.append(([(cell, "CLK") for cell in [flop] + sources], None, None, (flop, launches, sources)))
    touching = collections.defaultdict(list)
    for number, (movable, new, group, hold) in enumerate(nets):
        for cell, pin in movable:
            touching[cell].append(number)

    def skew(hold, placed):
        """How much later the capture clock of a flop comes than its earliest launch, in ps."""
        flop, launches, sources = hold
        capture = arrivals.get(placed[flop].getName()) if flop in placed else None
        launches = list(launches) + [arrivals[placed[cell].getName()] for cell in sources
                                     if cell in placed and placed[cell].getName() in arrivals]
        if capture is None or not launches:
            return 0
        return capture - min(launches)

    def late(hold, placed):
        return max(0, skew(hold, placed) - HOLD_ROOM)

    def length(net, placed):
        """Wire of a net and the part of it beyond the reach of its drivers. A hold entry
        has no wire, and its lateness counts as HOLD_COST um beyond reach for each ps."""
        movable, new, group, hold = net
        if hold is not None:
            return 0, late(hold, placed) * HOLD_COST * dbu / BEYOND_REACH
        if new is not None:
            fixed, carrier, limit = new
            points = list(fixed) + [point(placed[cell], pin) for cell, pin in movable if cell in placed]
            if carrier is not None and carrier in placed:
                points += carried(placed[carrier])
            span = hpwl(points)
            return span, max(0, span - limit)
        added = [0] * len(group)
        for cell, pin in movable:
            if cell not in placed:
                continue
            load = point(placed[cell], pin)
            distance, nearest = min((min(manhattan(load, other) for other in points), number)
                                    for number, (points, wire, limit) in enumerate(group))
            added[nearest] += distance
        beyond = sum(max(0, wire + extra - limit) for (points, wire, limit), extra in zip(group, added) if extra)
        return sum(added), beyond

    # The slew misses come from the few nets whose drivers are out of reach, rather than
    # from the total, so wire beyond a driver's reach costs many times more.
    def cost(numbers, placed):
        return sum(span + BEYOND_REACH * beyond for span, beyond in (length(nets[number], placed) for number in set(numbers)))

    def total(placed):
        return sum(length(net, placed)[0] for net in nets)

    # one cell onto a candidate spare, swapped with the cell there, and the nets touched
    def move(placed, number, candidate, other):
        trial = dict(placed)
        trial[number] = candidate
        affected = list(touching[number])
        if other is not None:
            trial[other] = placed[number]
            affected += touching[other]
        return trial, affected

    def descend(placed):
        improved = True
        while improved:
            improved = False
            for number in range(len(cells)):
                owner = {inst.getName(): other for other, inst in placed.items()}
                best = (0, None)
                for candidate in pools[number]:
                    other = owner.get(candidate.getName())
                    if other == number:
                        continue
                    trial, affected = move(placed, number, candidate, other)
                    gain = cost(affected, placed) - cost(affected, trial)
                    if gain > best[0]:
                        best = (gain, trial)
                if best[1] is not None:
                    placed = best[1]
                    improved = True
        return placed

    nearest = dict(enumerate(cells))
    placed = {number: inst for number, inst in enumerate(cells) if base_name(inst).startswith("SDFH")}
    for number, inst in enumerate(cells):
        if number in placed:
            continue
        taken = {other.getName() for other in placed.values()}
        choices = [candidate for candidate in pools[number] if candidate.getName() not in taken]
        placed[number] = min(choices, key=lambda candidate: cost(touching[number], {**placed, number: candidate}))

    def anneal(placed, seed):
        rng = random.Random(seed)
        owner = {inst.getName(): number for number, inst in placed.items()}
        first, last = (temperature * dbu for temperature in ANNEAL_TEMPERATURE)
        for step in range(ANNEAL_MOVES):
            temperature = first * (last / first) ** (step / ANNEAL_MOVES)
            number = rng.randrange(len(cells))
            candidate = rng.choice(pools[number])
            other = owner.get(candidate.getName())
            if other == number:
                continue
            trial, affected = move(placed, number, candidate, other)
            rise = cost(affected, trial) - cost(affected, placed)
            if rise <= 0 or rng.random() < math.exp(-rise / temperature):
                owner.pop(placed[number].getName())
                if other is not None:
                    owner[placed[number].getName()] = other
                owner[candidate.getName()] = number
                placed = trial
        return descend(placed)

    starts = [descend(placed), descend(nearest), anneal(placed, 1), anneal(nearest, 2)]
    placed = min(starts, key=lambda trial: cost(range(len(nets)), trial))
    skews = {placed[net[3][0]].getName(): skew(net[3], placed) for net in nets if net[3] is not None}
    return [placed[number].getName() for number in range(len(cells))], total(nearest), total(placed), skews


def clock_arrivals(path, block=None):
    """Early clock arrival of every register at the fast corner, in ps, with the SPEF
    beside the database."""
    if block is None:
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        block = db.getChip().getBlock()
    design = argparse.Namespace(arguments=argparse.Namespace(odb=path, sdc=HOLD_SDC,
                                                             spef=os.path.join(os.path.dirname(path), "6_final.spef")),
                                block=lambda: block)
    try:
        found = check_layout.measure_clocks(design)
    except check_layout.Missing as error:
        fail(f"no clock arrivals for the hold rule: {error}")
    return {name: fast for key, rows in found.items() if key != "parasitics" for slow, fast, name in rows}


class Simulator:
    """Bit-parallel evaluation of the combinational cone behind some nets."""

    def __init__(self, functions, vectors, width):
        self.functions = functions
        self.vectors = dict(vectors)
        self.mask = (1 << width) - 1
        self.width = width
        self.random = random.Random(1)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current.getName() in self.vectors:
                stack.pop()
                continue
            driver = driver_of(current)
            inst = driver.getInst() if driver else None
            if inst is None or SEQUENTIAL.match(base_name(inst)) or current.getBTerms():
                self.vectors[current.getName()] = self.random.getrandbits(self.width)
                stack.pop()
                continue
            inputs = {}
            pending = []
            for iterm in inst.getITerms():
                if iterm.isInputSignal() and iterm.getNet() is not None:
                    name = iterm.getNet().getName()
                    if name in self.vectors:
                        inputs[iterm.getMTerm().getName()] = self.vectors[name]
                    else:
                        pending.append(iterm.getNet())
            if pending:
                stack.extend(pending)
                continue
            expression = self.functions[base_name(inst)][driver.getMTerm().getName()]
            self.vectors[current.getName()] = eval(expression, {}, inputs) & self.mask
            stack.pop()
        return self.vectors[net.getName()]

    def cone(self, roots):
        seen = set()
        order = []
        stack = list(roots)
        while stack:
            net = stack.pop()
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            order.append(net)
            driver = driver_of(net)
            if driver is None or net.getBTerms() or SEQUENTIAL.match(base_name(driver.getInst())):
                continue
            for iterm in driver.getInst().getITerms():
                if iterm.isInputSignal() and iterm.getNet() is not None:
                    stack.append(iterm.getNet())
        return order


def map_changes(args, functions, capacitance, placement=None):
    """Map both changes, the overflow logic onto the spares that placement names in netlist
    order, or without one onto the free spares nearest the register file, and return
    the placement that shortens the new nets."""
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    changed = set()
    original = {net.getName() for net in block.getNets()}
    gained = collections.defaultdict(list)
    lost = collections.defaultdict(list)

    # spare cells and tie nets are dont_touch, which also bars their pins from edits
    # A load that the change moves on from the net it was given is no loss of that net.
    def connect(iterm, net, moved=False):
        old = iterm.getNet()
        inst = iterm.getInst()
        held = [item for item in (old, net, inst) if item is not None and item.isDoNotTouch()]
        for item in held:
            item.setDoNotTouch(False)
        if old is not None and moved:
            gained[old.getName()] = [other for other in gained[old.getName()] if pin_name(other) != pin_name(iterm)]
            if not gained[old.getName()] and old.getName() not in lost:
                changed.discard(old.getName())
            iterm.disconnect()
        elif old is not None:
            changed.add(old.getName())
            lost[old.getName()].append(iterm)
            iterm.disconnect()
        iterm.connect(net)
        changed.add(net.getName())
        gained[net.getName()].append(iterm)
        for item in held:
            item.setDoNotTouch(True)

    # spare groups, free cells only
    groups = collections.defaultdict(list)
    for inst in block.getInsts():
        found = SPARE_GROUP.match(inst.getName())
        if found:
            groups[found.group(1)].append(inst)
    if not groups:
        fail("the database has no spare groups")
    low_nets = {}
    free = collections.defaultdict(list)
    flop_clock = {}
    for prefix, members in groups.items():
        low = block.findNet(f"{prefix}_low")
        if low is None:
            fail(f"spare group {prefix} has no tie net {prefix}_low")
        low_nets[prefix] = low
        for inst in members:
            kind = re.sub(r"x\w+$", "", base_name(inst))
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
            if kind == "SDFH":
                if inst.findITerm("D").getNet() == low:
                    free["SDFH"].append(inst)
                    flop_clock[inst.getName()] = clock_port(inst.findITerm("CLK"))
            elif kind != "TIELO" and all(iterm.getNet() == low for iterm in inputs) and output_net(inst) is None:
                free[kind].append(inst)

    # A0 routed other nets over the pins of unused spares, and with those wires held the
    # router cannot always reach such a pin. A flop is reached at D alone, because its QN
    # net keeps its scan wiring and gains a branch, so it is used when D is clear.
    areas = {}
    for prefix, members in groups.items():
        boxes = [inst.getBBox() for inst in members]
        areas[prefix] = (min(box.xMin() for box in boxes) - ESCAPE_REACH, min(box.yMin() for box in boxes) - ESCAPE_REACH,
                         max(box.xMax() for box in boxes) + ESCAPE_REACH, max(box.yMax() for box in boxes) + ESCAPE_REACH)
    shapes = foreign_shapes(block, areas)
    cell_rects = cell_shapes(block, areas)
    via12 = db.getTech().findVia("VIA12")
    via23 = db.getTech().findVia("VIA23")
    tracks = sorted(block.findTrackGrid(db.getTech().findLayer("M2")).getGridY())
    columns = sorted(block.findTrackGrid(db.getTech().findLayer("M3")).getGridX())
    low_vias = {prefix: [(via_box(via, x, y, "M1"), via_box(via, x, y, "M2")) for via, x, y in lower_vias(low.getWire())]
                if low.getWire() else [] for prefix, low in low_nets.items()}

    def group_blockers(inst, prefix, pads):
        """M2 that a new VIA12 pad on a spare keeps clear of: the wiring of other nets than
        the group's tie-low net, which is routed again, the pads given, and the M2 of the
        cells around, but for the spare's own output."""
        blockers = [rect for name, layer, rect in shapes.get(prefix, []) if name != f"{prefix}_low" and layer == "M2"] + pads
        blockers += [rect for iterm, layer, rect in cell_rects.get(prefix, []) if layer == "M2"
                     and not (iterm is not None and iterm.getInst() == inst and iterm.isOutputSignal())]
        return blockers

    # The router leaves a pin's M2 along its track to a free M3 track. The tie-low pads of
    # the group stay, each on the net that its pin ends on, so every one of them blocks.
    def leaves(landing, prefix, own=None, pads=()):
        blockers = {"M2": [rect for name, layer, rect in shapes.get(prefix, []) if name != f"{prefix}_low" and layer == "M2"],
                    "M3": [rect for name, layer, rect in shapes.get(prefix, []) if name != f"{prefix}_low" and layer == "M3"]}
        blockers["M2"] += [pad for pad in [pad for box, pad in low_vias[prefix]] + list(pads) if pad != landing]
        for iterm, layer, rect in cell_rects.get(prefix, []):
            if own is None or iterm is None or pin_name(iterm) != own:
                blockers[layer].append(rect)
        return way_out(landing, blockers, via23, columns)

    # A gate is reached on the pads of the A0 VIA12s that tie its inputs, which stay, and on
    # a new VIA12 on its output. It is left out when that via does not fit or the router
    # cannot leave one of them.
    def gate_usable(inst, prefix):
        pads = []
        for iterm in inst.getITerms():
            if not iterm.isInputSignal():
                continue
            if pin_rects(iterm, "M2"):
                if not all(leaves(rect, prefix, pin_name(iterm)) for rect in pin_rects(iterm, "M2")):
                    return False
                continue
            vias = [pad for box, pad in low_vias[prefix] if any(touches(box, rect) for rect in pin_rects(iterm, "M1"))]
            if not vias or not all(leaves(pad, prefix) for pad in vias):
                return False
            pads += vias
        output = next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal())
        others = [pad for box, pad in low_vias[prefix] if pad not in pads]
        site = via_site(output, group_blockers(inst, prefix, pads + others), via12, tracks, lambda pad: leaves(pad, prefix))
        return site is not None

    blocked = []
    for kind in free:
        for inst in list(free[kind]):
            prefix = SPARE_GROUP.match(inst.getName()).group(1)
            if inst.getName() in args.exclude:
                usable = False
            elif kind == "SDFH":
                usable = pins_clear(inst, shapes.get(prefix, []), ("D",)) and all(
                    leaves(rect, prefix, pin_name(inst.findITerm("D"))) for rect in pin_rects(inst.findITerm("D"), "M2"))
            else:
                usable = gate_usable(inst, prefix)
            if not usable:
                free[kind].remove(inst)
                blocked.append(inst.getName())
    print("a1_eco: %d spare groups, free %s" % (len(groups), ", ".join(f"{len(cells)} {kind}" for kind, cells in sorted(free.items()))))
    print(f"a1_eco: {len(blocked)} spare cells left out, a flop's D covered on M2 by other nets, no VIA12 fitting on a gate's "
          "output or no way out of a pin's M2 to a free M3 track")

    def location(inst):
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)

    def nearest(cells, point):
        return min(cells, key=lambda inst: abs(location(inst)[0] - point[0]) + abs(location(inst)[1] - point[1]))

    used = collections.defaultdict(list)

    def take(change, kind, point, clock=None):
        cells = [inst for inst in free[kind] if clock is None or flop_clock.get(inst.getName()) == clock]
        if not cells:
            fail(f"{change}: no free spare {kind}" + (f" on {clock}" if clock else ""))
        if placement is None:
            inst = nearest(cells, point)
        else:
            inst = block.findInst(placement[len(used[change])])
            if inst is None or inst.getName() not in {cell.getName() for cell in cells}:
                fail(f"{change}: placed spare {placement[len(used[change])]} is not a free {kind}")
        free[kind].remove(inst)
        used[change].append(inst)
        return inst

    # tie-break: every tie_carry load moves from its own tie-high to a spare tie-low
    tie_nets = []
    for net in block.getNets():
        if net.getName().endswith("/tie_carry"):
            driver = driver_of(net)
            if driver is None or not base_name(driver.getInst()).startswith("TIEHI"):
                fail(f"{net.getName()} is not driven by a tie-high cell")
            tie_nets.append(net)
    owners = sorted(net.getName().rsplit("/", 1)[0] for net in tie_nets)
    lane_minima = [owner for owner in owners if re.search(r"u_lane_min_\d+$", owner)]
    best = [owner for owner in owners if owner.endswith("u_best_cost")]
    if len(best) != 1 or len(lane_minima) not in (1, 3) or len(owners) != len(lane_minima) + 1:
        fail(f"tie_carry nets of {owners}, expected u_best_cost and the lane minimum of two or four lanes")

    spare_ties = {prefix: block.findInst(f"{prefix}_tie") for prefix in groups}
    for net in sorted(tie_nets, key=lambda net: net.getName()):
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if not loads:
            fail(f"{net.getName()} drives nothing")
        point = location(loads[0].getInst())
        prefix = min(spare_ties, key=lambda prefix: abs(location(spare_ties[prefix])[0] - point[0])
                     + abs(location(spare_ties[prefix])[1] - point[1]))
        for iterm in loads:
            connect(iterm, low_nets[prefix])
        if spare_ties[prefix] not in used["tie-break"]:
            used["tie-break"].append(spare_ties[prefix])
        print(f"a1_eco: tie-break {net.getName()}: {len(loads)} load(s) to {low_nets[prefix].getName()}")

    # queue overflow: registers of the A0 netlist that the change reads or writes
    status = find_one(block, r"u_ahb_regs\.status(\[0\])?\$\S*")
    read_data = find_one(block, r"u_ahb_regs\.(hrdata|read_data)\[1\]\$\S*")
    write_status = find_one(block, r"u_ahb_regs\.write_status\$\S*")
    snapshot_seen = find_one(block, r"u_ahb_regs\.snapshot_seen\$\S*")
    status_valid = find_one(block, r"u_status_cdc\.dst_valid\$\S*")
    restart_mark = find_one(block, rf"u_status_cdc\.dst_data\[{RESTART_BIT}\]\$\S*")
    reset_stage = find_one(block, r"u_ahb_reset_sync\.stage2\$\S*")
    snapshot = [find_one(block, rf"u_status_cdc\.dst_data\[{DROP_COUNT_LSB + bit}\]\$\S*") for bit in range(DROP_BITS)]
    ahb_clock = clock_port(status.findITerm("CLK"))
    if ahb_clock is None:
        fail(f"{status.getName()} is not on a free-running clock leaf")
    print(f"a1_eco: status register {status.getName()} on {ahb_clock}")

    # Each SDFH has only QN, so every register below reads inverted. The reset
    # synchronizer's second stage holds the released level, so its QN is the reset.
    def qn(inst):
        net = inst.findITerm("QN").getNet()
        if net is None:
            fail(f"{inst.getName()} QN drives nothing")
        return net

    reset = qn(reset_stage)
    anchor_cells = [inst for inst in (status, read_data, write_status, snapshot_seen, status_valid, restart_mark, *snapshot)
                    if inst.isPlaced()]
    if not anchor_cells:
        fail("no register of the status logic is placed")
    anchor = (sum(location(inst)[0] for inst in anchor_cells) / len(anchor_cells),
              sum(location(inst)[1] for inst in anchor_cells) / len(anchor_cells))
    print(f"a1_eco: register file anchor ({anchor[0] / dbu:.1f}, {anchor[1] / dbu:.1f}) um")

    # address, read and write-data nets found by function in the read-data cones
    width = 8192
    rng = random.Random(7)
    ports = {}
    vectors = {}

    def port_vector(name, probability):
        bterm = block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            fail(f"no port {name}")
        value = 0
        for bit in range(width):
            value |= (rng.random() < probability) << bit
        vectors[bterm.getNet().getName()] = value
        ports[name] = value
        return value

    word = [0] * 10
    for bit in range(width):
        address = rng.randrange(4) if rng.random() < 0.5 else rng.randrange(1024)
        for index in range(10):
            word[index] |= ((address >> index) & 1) << bit
    for index in range(10):
        vectors[block.findBTerm(f"ahb_haddr[{index + 2}]").getNet().getName()] = word[index]
    low_address = [port_vector(f"ahb_haddr[{index}]", 0.15) for index in range(2)]
    size = [port_vector("ahb_hsize[0]", 0.2), port_vector("ahb_hsize[1]", 0.8), port_vector("ahb_hsize[2]", 0.2)]
    select = port_vector("ahb_hsel", 0.8)
    ready = port_vector("ahb_hready", 0.8)
    port_vector("ahb_htrans[0]", 0.5)
    transfer_type = port_vector("ahb_htrans[1]", 0.8)
    writing = port_vector("ahb_hwrite", 0.5)
    write_data = port_vector("ahb_hwdata[1]", 0.5)
    mask = (1 << width) - 1
    reset_value = rng.getrandbits(width) & rng.getrandbits(width)
    vectors[reset.getName()] = reset_value

    status_word = mask
    for index in range(10):
        status_word &= word[index] if (STATUS_WORD >> index) & 1 else ~word[index]
    read = select & ready & transfer_type & ~writing & ~size[0] & size[1] & ~size[2] & ~low_address[0] & ~low_address[1]
    read_enabled = read & ~reset_value & mask
    # Synthesis folds address don't-cares into the read enable, so a read net only has
    # to match where the address is that of STATUS.
    status_word &= mask
    low_word = mask
    for index in range(5):
        low_word &= word[index] if (STATUS_WORD >> index) & 1 else ~word[index]
    targets = {
        "read_status": (read_enabled & status_word, mask),
        "read": (read_enabled, status_word),
        "read_low_word": (read_enabled & status_word, low_word & mask),
        "status_word": (status_word, mask),
        "status_low_bits": (word[0] & ~word[1] & mask, mask),
        "write_data": (write_data, mask),
    }
    # products of the STATUS address terms above bit 1, for the read enable to complete
    address_terms = {"word2": ~word[2], "word3": ~word[3], "word4": ~word[4], "upper": mask}
    for index in range(5, 10):
        address_terms["upper"] &= ~word[index]
    for size in range(1, 5):
        for combination in itertools.combinations(address_terms, size):
            value = mask
            for name in combination:
                value &= address_terms[name]
            targets["zero_" + "_".join(combination)] = (value & mask, mask)
            targets["status_low_bits_" + "_".join(combination)] = (word[0] & ~word[1] & value & mask, mask)

    simulator = Simulator(functions, vectors, width)
    roots = [read_data.findITerm("D").getNet(), status.findITerm("D").getNet()]
    for inst in block.getInsts():
        if re.fullmatch(r"u_ahb_regs\.(hrdata|read_data)\[0\]\$\S*", plain(inst.getName())):
            roots.append(inst.findITerm("D").getNet())
    found = {}
    for net in simulator.cone(roots):
        value = simulator.value(net)
        for name, (target, care) in targets.items():
            for polarity, wanted in (("", target), ("~", ~target & mask)):
                if value & care == wanted & care:
                    depth = 0
                    driver = driver_of(net)
                    while driver is not None and base_name(driver.getInst()).startswith(("BUF", "HB")):
                        depth += 1
                        driver = driver_of(driver.getInst().findITerm("A").getNet())
                    found.setdefault(polarity + name, []).append((depth, net))
    for name in sorted(found):
        print(f"a1_eco: {name} on {', '.join(net.getName() for depth, net in found[name][:4])}")

    def existing(name):
        if name in found:
            return max(found[name], key=lambda pair: pair[0])[1]
        return None

    # the change itself, gate by gate
    change = "queue-overflow"
    nets = {}

    def gate(kind, output, **pins):
        inst = take(change, kind, anchor)
        for pin, net in pins.items():
            iterm = inst.findITerm(pin)
            if iterm is None:
                fail(f"{inst.getName()} has no pin {pin}")
            connect(iterm, net if isinstance(net, odb.dbNet) else nets[net])
        net = odb.dbNet_create(block, f"a1_{output}")
        if net is None:
            fail(f"net a1_{output} exists already")
        connect(output_pin(inst), net)
        nets[output] = net
        return inst

    def output_pin(inst):
        for iterm in inst.getITerms():
            if iterm.isOutputSignal():
                return iterm
        fail(f"{inst.getName()} has no output")

    def flop(data):
        inst = take(change, "SDFH", anchor, ahb_clock)
        connect(inst.findITerm("D"), nets[data])
        return qn(inst)

    def nearby(target, sources):
        """An A0 net within two gates of the sources that carries the target, and its polarity."""
        candidates = []
        frontier = list(sources)
        for level in range(2):
            following = []
            for net in frontier:
                for iterm in net.getITerms():
                    if iterm.isInputSignal() and not SEQUENTIAL.match(base_name(iterm.getInst())):
                        output = output_net(iterm.getInst())
                        if output is not None and output not in candidates:
                            candidates.append(output)
                            following.append(output)
            frontier = following
        for polarity, wanted in ((True, target), (False, ~target & mask)):
            for net in candidates:
                if simulator.value(net) == wanted:
                    return net, polarity
        return None, True

    # Copy of the low five bits of the drop count, taken every cycle. A0 forms the
    # count for its own register read, in one polarity or the other, and the copy
    # takes that net as it is.
    valid_n = qn(status_valid)
    previous = []
    previous_true = []
    for bit in range(DROP_BITS):
        count_value = ~simulator.value(valid_n) & ~simulator.value(qn(snapshot[bit])) & mask
        count, polarity = nearby(count_value, [valid_n, qn(snapshot[bit])])
        if count is None:
            gate("NOR2", f"drops{bit}", A=valid_n, B=qn(snapshot[bit]))
            count = nets[f"drops{bit}"]
        nets[f"drops{bit}"] = count
        print(f"a1_eco: drop count bit {bit} on {'' if polarity else '~'}{count.getName()}")
        previous.append(flop(f"drops{bit}"))
        previous_true.append(not polarity)
        gate("XNOR2", f"drops_differ{bit}", A=count, B=previous[-1])
    gate("NOR2", "drops_same01", A="drops_differ0", B="drops_differ1")
    gate("NOR2", "drops_same23", A="drops_differ2", B="drops_differ3")
    gate("NAND2", "drops_differ03", A="drops_same01", B="drops_same23")
    gate("NOR2", "drops_same", A="drops_differ03", B="drops_differ4")

    # The first snapshot after a register reset finds snapshot_seen low, and the first
    # after a core reset carries the restart mark, whose QN is taken as it is.
    gate("NOR2", "drops_seen", A=qn(snapshot_seen), B="drops_same")
    mark_n = qn(restart_mark)

    # sticky overflow bit, a new change wins over a clear
    write_status_n = qn(write_status)
    write_status_net = next((output_net(iterm.getInst()) for iterm in write_status_n.getITerms()
                             if iterm.isInputSignal() and base_name(iterm.getInst()).startswith("INV")), None)
    if write_status_net is None:
        gate("INV", "write_status", A=write_status_n)
        write_status_net = nets["write_status"]
    write_data_net = existing("write_data")
    if write_data_net is None:
        fail("no net carries ahb_hwdata[1] into the register file")

    overflow_inst = take(change, "SDFH", anchor, ahb_clock)
    overflow_n = qn(overflow_inst)
    gate("AOI21", "overflow_kept", A1=write_status_net, A2=write_data_net, B=overflow_n)
    gate("AOI21", "overflow_next_n", A1="drops_seen", A2=mark_n, B="overflow_kept")
    gate("NOR2", "overflow_d", A=reset, B="overflow_next_n")
    connect(overflow_inst.findITerm("D"), nets["overflow_d"])

    # Read data bit 1 takes the overflow bit on a read of STATUS. The read net is
    # low in reset, so the bit's D input can stand for its next value.
    def low_net(name):
        if existing("~" + name) is not None:
            return existing("~" + name)
        if name + "_n" in nets:
            return nets[name + "_n"]
        if existing(name) is not None:
            gate("INV", name + "_n", A=existing(name))
            return nets[name + "_n"]
        return None

    def formed(name):
        return existing(name) is not None or existing("~" + name) is not None

    read_status = existing("read_status")
    if read_status is None and existing("~read_status") is not None:
        gate("INV", "read_status", A=existing("~read_status"))
        read_status = nets["read_status"]
    if read_status is None and formed("read") and formed("status_word"):
        gate("NOR2", "read_status", A=low_net("read"), B=low_net("status_word"))
        read_status = nets["read_status"]
    read_data_n = None
    read_pair = None
    if read_status is None:
        # The read enable and bits 1 and 0 of the word address come from A0, bits 1 and 0
        # with the largest product of address terms that A0 decodes with them, and the
        # bits left from the largest products of address terms that A0 forms.
        left = set(address_terms)
        decoded = [tuple(key[len("~status_low_bits_"):].split("_")) for key in found if key.startswith("~status_low_bits_")]
        if decoded:
            names = max(decoded, key=len)
            terms = [low_net("read_low_word"), existing("~status_low_bits_" + "_".join(names))]
            left -= set(names)
        else:
            terms = [low_net("read_low_word"), low_net("status_low_bits")]
        if None in terms:
            fail("the A0 read-data logic has no net for the read enable or the STATUS address")
        while left:
            covering = [names for names in (tuple(key[len("~zero_"):].split("_")) for key in found if key.startswith("~zero_"))
                        if set(names) <= left]
            if not covering:
                fail(f"no A0 net decodes the address terms {sorted(left)}")
            names = max(covering, key=len)
            terms.append(existing("~zero_" + "_".join(names)))
            left -= set(names)
        if len(terms) == 2:
            gate("NOR2", "read_status", A=terms[0], B=terms[1])
            read_status = nets["read_status"]
        elif len(terms) == 3:
            # the third term goes with the bit's next value, so that each AOI21 input is one NOR2
            gate("NOR2", "read_status_low", A=terms[0], B=terms[1])
            gate("NOR2", "status_word_upper_next", A=terms[2], B="overflow_next_n")
            read_pair = ("read_status_low", "status_word_upper_next")
        elif len(terms) == 4:
            gate("NOR2", "read_status_low", A=terms[0], B=terms[1])
            gate("NOR2", "status_word_upper", A=terms[2], B=terms[3])
            gate("NAND2", "read_status_n", A="read_status_low", B="status_word_upper")
            read_data_n = nets["read_status_n"]
        else:
            fail(f"the STATUS read needs {len(terms)} terms, the mapping takes two to four")
    data = read_data.findITerm("D")
    old_data = data.getNet()
    if read_data_n is None:
        first, second = read_pair or (read_status, "overflow_d")
        gate("AOI21", "read_data1_n", A1=first, A2=second, B=old_data)
        gate("INV", "read_data1", A="read_data1_n")
    else:
        gate("INV", "old_read_data1_n", A=old_data)
        gate("OAI21", "read_data1", A1=read_data_n, A2="overflow_next_n", B="old_read_data1_n")
    connect(data, nets["read_data1"])

    # A new load on an A0 net joins the buffered copy of that signal whose pins lie
    # nearest, so that a weak A0 driver takes no long branch.
    spares = {inst.getName() for inst in used[change]}

    def tapped(net):
        driver = driver_of(net)
        return (net.getName() in original and net.getName() not in lost and driver is not None
                and driver.getInst().getName() not in spares)

    def copy_pins(net):
        return [centre(iterm.getBBox()) for iterm in net.getITerms()
                if iterm.getInst().getName() not in spares and iterm.getInst().isPlaced()]

    for name in sorted(gained):
        net = block.findNet(name)
        if not tapped(net):
            continue
        group = [copy for copy in copies(net) if copy_pins(copy)]
        if not group:
            continue
        for iterm in [item for item in gained[name] if item.getInst().getName() in spares]:
            load = centre(iterm.getBBox())
            nearest = min(group, key=lambda copy: min(manhattan(load, other) for other in copy_pins(copy)))
            if nearest.getName() != name:
                connect(iterm, nearest, moved=True)
                print(f"a1_eco: {pin_name(iterm)} taps {nearest.getName()}, a buffered copy of {name}")

    # the mapped gates against the patched register equations, by simulation
    simulator = Simulator(functions, vectors, width)
    old_value = simulator.value(old_data)
    value = {name: simulator.value(nets[name]) for name in ("overflow_d", "read_data1")}

    # a register that the mapped gates do not read gets a vector of its own here
    def true(net):
        return simulator.value(net) & mask

    def inverted(net):
        return ~simulator.value(net) & mask

    drop_count = [inverted(valid_n) & inverted(qn(snapshot[bit])) for bit in range(DROP_BITS)]
    drops_previous = [true(net) if stored_inverted else inverted(net) for net, stored_inverted in zip(previous, previous_true)]
    differ = 0
    for bit in range(DROP_BITS):
        differ |= drop_count[bit] ^ drops_previous[bit]
    drops_changed = inverted(qn(snapshot_seen)) & true(mark_n) & differ
    clear = inverted(write_status_n) & write_data
    status_next = (drops_changed | (inverted(overflow_n) & ~clear)) & mask
    expected = {
        "overflow_d": ~reset_value & status_next & mask,
        "read_data1": (old_value | (read_enabled & status_word & status_next)) & mask,
    }
    for bit in range(DROP_BITS):
        value[f"drops{bit}"] = simulator.value(nets[f"drops{bit}"])
        expected[f"drops{bit}"] = ~drop_count[bit] & mask if previous_true[bit] else drop_count[bit]
    wrong = [name for name in expected if value[name] != expected[name]]
    if wrong:
        fail(f"the mapped gates differ from the A1 equations at {', '.join(wrong)}")
    print(f"a1_eco: mapped gates match the A1 equations of {', '.join(sorted(expected))} on {width} vectors")

    # spare cells used, each change held to the limit
    status_line = 0
    for name in ("tie-break", change):
        cells = used[name]
        gates = [inst for inst in cells if not base_name(inst).startswith(("SDFH", "TIE"))]
        kinds = collections.Counter(re.sub(r"x\w+$", "", base_name(inst)) for inst in cells)
        print(f"a1_eco: {name}: {len(gates)} spare gates, {kinds.get('SDFH', 0)} spare flops, "
              f"{kinds.get('TIELO', 0)} spare tie cells ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})")
        for inst in cells:
            x, y = location(inst)
            distance = abs(x - anchor[0]) + abs(y - anchor[1])
            print(f"a1_eco:   {inst.getName():28s} {inst.getMaster().getName():22s} ({x / dbu:7.2f}, {y / dbu:7.2f}) "
                  f"{distance / dbu:6.1f} um from the register file")
        if len(gates) > args.limit:
            print(f"FAIL a1_eco: {name} uses {len(gates)} spare gates, more than {args.limit}")
            status_line = 1
    if status_line:
        sys.exit(1)

    if placement is None:
        pools = []
        for inst in used[change]:
            kind = re.sub(r"x\w+$", "", base_name(inst))
            pools.append([cell for cell in free[kind] + used[change] if re.sub(r"x\w+$", "", base_name(cell)) == kind
                          and flop_clock.get(cell.getName()) == flop_clock.get(inst.getName())])
        names = {name: {pin_name(iterm) for iterm in iterms} for name, iterms in gained.items()}
        taps = {}
        reaches = {}
        for net in change_nets(used[change]):
            if not tapped(net):
                reaches[net.getName()] = reach(net, dbu)
                continue
            group = [copy for copy in copies(net) if copy_pins(copy)]
            if not group:
                reaches[net.getName()] = reach(net, dbu)
                continue
            taps[net.getName()] = (min(copy.getName() for copy in group),
                                   [(copy_pins(copy), copy.getWire().getLength() if copy.getWire() else hpwl(copy_pins(copy)),
                                     reach(copy, dbu)) for copy in group])
        # flops one gate from a register, and the clock arrivals of A0
        arrivals = clock_arrivals(args.odb, block) if args.clock_odb is None else clock_arrivals(args.clock_odb)
        index = {inst.getName(): number for number, inst in enumerate(used[change])}
        holds = []
        for number, inst in enumerate(used[change]):
            driver = driver_of(inst.findITerm("D").getNet()) if base_name(inst).startswith("SDFH") else None
            if driver is None or driver.getInst().getName() not in index:
                continue
            launches = []
            sources = []
            for iterm in driver.getInst().getITerms():
                source = driver_of(iterm.getNet()) if iterm.isInputSignal() and iterm.getNet() is not None else None
                if source is None or not SEQUENTIAL.match(base_name(source.getInst())):
                    continue
                name = source.getInst().getName()
                if name in index:
                    sources.append(index[name])
                elif plain(name) in arrivals:
                    launches.append(arrivals[plain(name)])
            if launches or sources:
                holds.append((number, launches, sources))
        placed, start, end, skews = place_spares(used[change], pools, names, taps, reaches, holds, arrivals, dbu)
        odb.dbDatabase.destroy(db)
        return placed, start / dbu, end / dbu, skews

    print("a1_eco: new nets by HPWL, with a load of 0.2 fF/um and the input pins")
    for name in ("tie-break", change):
        report_nets(name, used[name], capacitance, dbu)

    # The pins of cells without a place have no VIA12 to keep or to add, so such a
    # database gets the mapping above and nothing is written.
    unplaced = sorted(plain(inst.getName()) for inst in block.getInsts() if not inst.isPlaced())
    if unplaced:
        fail(f"{len(unplaced)} cells of the database are not placed ({', '.join(unplaced[:3])} ...), "
             "so the mapping is not routed")

    # An A0 net that only gains loads keeps its wiring and gets a branch. Nets that lose
    # a pin, and new nets, are routed whole.
    kept = sorted(name for name in changed if name in original and name not in lost)
    rerouted = sorted(name for name in changed if name not in kept)

    # Every pin that the router must reach gets its VIA12 here, so that M1 stays as A0
    # drew it. A pin keeps the VIA12s that A0 put on it, on whichever net it now
    # belongs to, because a via on the end of a pin reaches 11 nm past it on M1. A pin
    # without one gets a new VIA12 whose M1 part lies inside the pin, on the M2 track
    # farthest from other wiring.
    a0_vias = collections.defaultdict(list)
    for name in rerouted:
        net = block.findNet(name)
        if net.getWire() is None:
            continue
        pins = list(net.getITerms()) + lost.get(name, [])
        for via, x, y in lower_vias(net.getWire()):
            box = via_box(via, x, y, "M1")
            for iterm in pins:
                if any(touches(box, rect) for rect in pin_rects(iterm, "M1")):
                    a0_vias[pin_name(iterm)].append((via, x, y))
                    break

    reached = [iterm for name in rerouted for iterm in block.findNet(name).getITerms()]
    reached += [iterm for name in kept for iterm in gained[name]]
    placed = [via_box(via, x, y, "M2") for iterm in reached for via, x, y in a0_vias.get(pin_name(iterm), ())]
    pin_vias = []
    new_vias = []
    for iterm in reached:
        if a0_vias.get(pin_name(iterm)):
            pin_vias += [(iterm, via, x, y) for via, x, y in a0_vias[pin_name(iterm)]]
            continue

        # pins that reach M2, as the flops' do, are met there without a VIA12
        if pin_rects(iterm, "M2"):
            continue
        prefix = SPARE_GROUP.match(iterm.getInst().getName())
        if prefix is None:
            fail(f"{pin_name(iterm)} has no VIA12 in A0 and is not on a spare cell")
        # the group's tie-low net loses this cell's inputs, so it is routed again around the new via
        best = via_site(iterm, group_blockers(iterm.getInst(), prefix.group(1), placed), via12, tracks,
                        lambda pad: leaves(pad, prefix.group(1), pads=placed))
        if best is None:
            fail(f"no VIA12 fits inside {pin_name(iterm)} clear of other M2 wiring with a way out to M3")
        placed.append(best[3])
        pin_vias.append((iterm, via12, best[1], best[2]))
        new_vias.append((iterm, best[1], best[2]))
    print(f"a1_eco: {len(pin_vias) - len(new_vias)} A0 VIA12s kept in place on the reached pins, {len(new_vias)} new VIA12s inside their pins")

    # every pad and M2 pin on a spare, with the nets as routed, against the wiring, pads and
    # cell shapes of other nets
    landings = [(iterm, via_box(via, x, y, "M2")) for iterm, via, x, y in pin_vias]
    landings += [(iterm, rect) for iterm in reached if not a0_vias.get(pin_name(iterm)) for rect in pin_rects(iterm, "M2")]
    trapped = []
    kept_names = set(kept)
    for iterm, landing in landings:
        prefix = SPARE_GROUP.match(iterm.getInst().getName())
        if prefix is None:
            continue
        prefix = prefix.group(1)
        net = iterm.getNet().getName()
        blockers = {layer: [rect for name, shape_layer, rect in shapes.get(prefix, [])
                            if shape_layer == layer and name != net and name not in rerouted] for layer in ESCAPE_LAYERS}
        blockers["M2"] += [via_box(via, x, y, "M2") for other, via, x, y in pin_vias
                           if other.getNet().getName() != net and via_box(via, x, y, "M2") != landing]
        for other, layer, rect in cell_rects.get(prefix, []):
            if other is None or (other.getNet() is not None and other.getNet().getName() != net) \
                    or (other.getNet() is None and pin_name(other) != pin_name(iterm)):
                blockers[layer].append(rect)
        if not way_out(landing, blockers, via23, columns):
            trapped.append((iterm.getInst().getName(), f"{pin_name(iterm)} of {net}"))
        # A kept net gains its branch by a via anywhere on its A0 wiring, and the via's M2
        # reaches 5 nm past a segment's end (run r33: net155's VIA23 beside a pad of
        # another net, 8 nm by 18 nm from its corner). The router judges no rule between
        # its wiring and a pad, so a pad keeps the spacing from kept wiring so grown.
        # A pad that stays on its group's tie-low net cannot be moved by leaving its
        # spare out, so it is left to the route check.
        for name, layer, rect in shapes.get(prefix, []):
            if net == f"{prefix}_low" or layer != "M2" or name == net or name not in kept_names:
                continue
            grown = (rect[0] - VIA_REACH, rect[1], rect[2] + VIA_REACH, rect[3])
            if slack(landing, grown) < 0:
                trapped.append((iterm.getInst().getName(),
                                f"{pin_name(iterm)} of {net}, its pad too near the wiring of {name}, which gains a branch"))
                break
        # Pads that A0 put on one tie-low net may end on different nets, and then keep
        # the spacing of different nets (run r32: the A1 and A2 pads of an AOI21 stood
        # closer than the corner spacing of 20 nm once on two nets). The router takes pads as
        # pins and judges no rule between two of them.
        for other, via, x, y in pin_vias:
            pad = via_box(via, x, y, "M2")
            if other.getNet().getName() != net and pad != landing and slack(landing, pad) < 0:
                trapped.append((iterm.getInst().getName(),
                                f"{pin_name(iterm)} of {net}, its pad too near that of {pin_name(other)} "
                                f"of {other.getNet().getName()}"))
                break
    if trapped:
        raise Trapped({name for name, text in trapped},
                      "no way out to a free M3 track, or a pad too near another net's, on "
                      f"{'; '.join(text for name, text in trapped[:10])}")

    for name in rerouted:
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        net.clearGuides()
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "a1_nets.txt"), "w") as listing:
        for name in rerouted:
            listing.write(f"route {name}\n")
        for name in kept:
            listing.write(f"kept {name} {' '.join(pin_name(iterm) for iterm in gained[name])}\n")
    with open(os.path.join(args.out, "a1_new_vias.txt"), "w") as listing:
        for iterm, x, y in new_vias:
            listing.write(f"{iterm.getNet().getName()} {pin_name(iterm)} {x} {y}\n")
    with open(os.path.join(args.out, "a1_pin_vias.txt"), "w") as listing:
        for iterm, via, x, y in pin_vias:
            listing.write(f"{pin_name(iterm)} {via.getName()} {x} {y}\n")
    odb.write_db(db, os.path.join(args.out, "a1_eco.odb"))
    odb.write_def(block, os.path.join(args.out, "a1_eco.def"))
    print(f"a1_eco: {len(rerouted)} nets to route, {len(kept)} nets keep their wiring and gain a branch, written to {args.out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=int, default=30)
    parser.add_argument("--exclude-file", help="spare cells to leave out, one a line (the route check's list)")
    parser.add_argument("--clock-odb", help="database whose clock tree and SPEF give the clock arrivals of the hold "
                        "rule, for a trial on a change of A0 that has no tree for its new registers yet")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"),
                                                          "lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_*.lib*"))
    args = parser.parse_args()
    functions, capacitance = cell_functions(args.liberty)

    # The usable spares are judged one at a time against the A0 wiring, before any new pad
    # is placed. A spare whose pad is trapped once every pad stands is left out, and both
    # mappings run again (on run r25's database one input pad was trapped so).
    args.exclude = set()
    if args.exclude_file and os.path.exists(args.exclude_file):
        args.exclude = {line.strip() for line in open(args.exclude_file) if line.strip()}
        print(f"a1_eco: leaving out {', '.join(sorted(args.exclude))} (listed in {args.exclude_file})")
    for attempt in range(1, ATTEMPTS + 1):
        try:
            map_twice(args, functions, capacitance)
            return
        except Trapped as trapped:
            print(f"a1_eco: attempt {attempt}: {trapped}")
            if trapped.instances <= args.exclude:
                fail(f"the trapped spares {', '.join(sorted(trapped.instances))} are already left out")
            args.exclude |= trapped.instances
            print(f"a1_eco: leaving out {', '.join(sorted(trapped.instances))} and mapping again")
    fail(f"pads still trapped after {ATTEMPTS} attempts, leaving out {', '.join(sorted(args.exclude))}")


def map_twice(args, functions, capacitance):
    # The first mapping is only placed, and its log is shown only if it fails. The second
    # one runs on a fresh copy of the database.
    log = io.StringIO()
    try:
        with contextlib.redirect_stdout(log):
            placement, start, end, skews = map_changes(args, functions, capacitance)
    except SystemExit:
        print(log.getvalue(), end="")
        raise
    print(f"a1_eco: queue-overflow spares placed, new nets {start:.1f} um "
          f"with the spares nearest the register file, {end:.1f} um placed")
    print(f"a1_eco: {len(skews)} flops one gate from a register, capture clock after the launch clock "
          f"at the fast corner (at most {HOLD_ROOM} ps): {', '.join(f'{name} {value:.1f} ps' for name, value in sorted(skews.items()))}")
    map_changes(args, functions, capacitance, placement)


if __name__ == "__main__":
    main()
