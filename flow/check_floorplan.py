import argparse
import collections
import os
import re
import subprocess
import sys

import odb

ASPECT_RATIO = 1.4
ASPECT_TOLERANCE = 0.01
UTILIZATION_PCT = 46.0
UTILIZATION_TOLERANCE = 1.0
# tree and hold buffers that the routed four-lane block gained after placement (run r11)
LATER_UM2_PER_FLOP = 0.02178 + 0.01809
KEEPOUT_CENTRE = (0.60, 0.45)
KEEPOUT_HALF_UM = 24.0 / 2 + 2.0
# rounded out to whole rows at most, which moves the centre by half a row
KEEPOUT_ROUNDING_UM = 0.27
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4")
MACRO_COUNT = 23
MACRO_ORIENTS = ("R0", "MX", "MY", "R180")
MACRO_FLUSH_UM = 1.0
CLOCK_PIN_MARGIN_UM = 1.0
CHAINS = 8
AHB_CHAIN = 7
CHAIN_SPREAD_PCT = 5.0
ROUTING_LAYERS = {"MIN_ROUTING_LAYER": "M2", "MAX_ROUTING_LAYER": "M7"}
SUPPLY = ("POWER", "GROUND")

# port pattern, edge, half of that edge
PIN_SIDES = [
    (r"pix_l_", "west", "north"),
    (r"pix_r_", "west", "south"),
    (r"res_", "east", None),
    (r"ahb_", "north", "west"),
    (r"(clk_ahb|rst_ahb_n)$", "north", None),
    (r"(clk_core|rst_core_n|scan_en)$", "south", "west"),
    (r"scan_(in|out)\b", "south", "west"),
]


class Missing(Exception):
    pass


def sample(names, count=3):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


def clean(name):
    return name.replace("\\", "")


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def uncovered_area(region, boxes):
    xs = sorted({region[0], region[2]} | {min(max(x, region[0]), region[2]) for box in boxes for x in (box[0], box[2])})
    ys = sorted({region[1], region[3]} | {min(max(y, region[1]), region[3]) for box in boxes for y in (box[1], box[3])})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if not any(box[0] <= x0 and x1 <= box[2] and box[1] <= y0 and y1 <= box[3] for box in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def is_rectangle(polygon):
    points = [(point.x(), point.y()) for point in polygon.getPoints()]
    area = abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2
    xs, ys = [x for x, _ in points], [y for _, y in points]
    return len(points) >= 4 and area > 0 and area == (max(xs) - min(xs)) * (max(ys) - min(ys))


def signal_terms(master, direction):
    return [term for term in master.getMTerms() if term.getIoType() == direction and term.getSigType() not in SUPPLY]


def master_kind(master, kinds={}):
    if master.getName() not in kinds:
        inputs = signal_terms(master, "INPUT")
        clocked = not master.isBlock() and any(term.getSigType() == "CLOCK" for term in inputs)
        kinds[master.getName()] = {
            "clocked": clocked,
            "scan": clocked and master.findMTerm("SI") is not None,
            "buffer": (master.getType().startswith("CORE") and len(inputs) == 1 and inputs[0].getSigType() != "CLOCK"
                       and len(signal_terms(master, "OUTPUT")) == 1),
        }
    return kinds[master.getName()]


def is_clocked(master):
    return master_kind(master)["clocked"]


def is_scan_flop(master):
    return master_kind(master)["scan"]


def is_buffer(master):
    return master_kind(master)["buffer"]


def output_net(inst, name=None):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and name in (None, iterm.getMTerm().getName()):
            return iterm.getNet()
    return None


def port_index(name, prefix):
    match = re.fullmatch(prefix + r"(?:\[(\d+)\]|_?(\d+))", name)
    return int(match.group(1) or match.group(2)) if match else None


class Design:
    def __init__(self, arguments):
        self.arguments = arguments
        self.loaded = {}
        self.traced = None

    def block(self, which="placed"):
        if which not in self.loaded:
            path = getattr(self.arguments, which)
            if not os.path.isfile(path):
                self.loaded[which] = Missing(f"{path} not found")
            else:
                database = odb.dbDatabase.create()
                odb.read_db(database, path)
                chip = database.getChip()
                found = chip.getBlock() if chip is not None else None
                self.loaded[which] = found if found is not None else Missing(f"{path} holds no block")
        if isinstance(self.loaded[which], Missing):
            raise self.loaded[which]
        return self.loaded[which]

    def um(self, value):
        return value / self.block().getDbUnitsPerMicron()

    def keepout(self):
        die = self.block().getDieArea()
        x = die.xMin() + KEEPOUT_CENTRE[0] * die.dx()
        y = die.yMin() + KEEPOUT_CENTRE[1] * die.dy()
        half = KEEPOUT_HALF_UM * self.block().getDbUnitsPerMicron()
        return (x - half, y - half, x + half, y + half)

    def keepout_inward(self):
        x0, y0, x1, y1 = self.keepout()
        return (-int(-x0 // 1), -int(-y0 // 1), int(x1 // 1), int(y1 // 1))

    def macros(self):
        found = [inst for inst in self.block().getInsts() if inst.getMaster().isBlock()]
        if not found:
            raise Missing("the database has no macro")
        return found

    def scan(self, whole=False):
        if self.traced is None:
            self.traced = Scan(self.block())
        if not self.traced.flops:
            raise Missing("the database has no scan flop")
        if whole and self.traced.faults:
            raise Missing(f"{len(self.traced.faults)} chains are not whole")
        return self.traced


# outline and utilization

def check_outline(design):
    block = design.block()
    if not is_rectangle(block.getDieAreaPolygon()) or not is_rectangle(block.getCoreAreaPolygon()):
        return False, "the die or the core is not a rectangle"
    core = block.getCoreArea()
    width, height = design.um(core.dx()), design.um(core.dy())
    ratio = width / height
    good = abs(ratio / ASPECT_RATIO - 1) <= ASPECT_TOLERANCE
    return good, f"core {width:.3f} x {height:.3f} um, width / height {ratio:.4f} (target {ASPECT_RATIO} +- {ASPECT_TOLERANCE:.0%})"


def utilization_pct(block):
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        signals = any(term.getSigType() not in SUPPLY for term in master.getMTerms())
        if kind.startswith("BLOCK") or (kind.startswith("CORE") and signals) or ("WELLTAP" in kind and not signals and inst.isPlaced()):
            area += master.getWidth() * master.getHeight()
    return 100 * area / block.getCoreArea().area()


def in_band(value):
    return abs(value - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE


def check_utilization_placed(design):
    block = design.block("placed")
    placed = utilization_pct(block)
    flops = sum(is_scan_flop(inst.getMaster()) for inst in block.getInsts())
    if not flops:
        raise Missing("the database has no scan flop")
    later = 100 * flops * LATER_UM2_PER_FLOP * block.getDbUnitsPerMicron() ** 2 / block.getCoreArea().area()
    text = f"placed {placed:.2f}%, {placed + later:.2f}% with the tree and hold buffers to come for {flops} scan flops"
    return in_band(placed + later), text + f" (target {UTILIZATION_PCT:g} +- {UTILIZATION_TOLERANCE:g})"


def check_utilization_routed(design):
    routed = utilization_pct(design.block("routed"))
    return in_band(routed), f"routed {routed:.2f}% (target {UTILIZATION_PCT:g} +- {UTILIZATION_TOLERANCE:g})"


# keep-out

def check_keepout_position(design):
    region = design.keepout()
    hard = [box_of(blockage.getBBox()) for blockage in design.block().getBlockages()
            if not blockage.isSoft() and blockage.getMaxDensity() == 0 and overlaps(box_of(blockage.getBBox()), region)]
    if len(hard) != 1:
        return False, f"{len(hard)} hard placement blockages meet the 28 um square, not one"
    x0, y0, x1, y1 = hard[0]
    die = design.block().getDieArea()
    centre = (design.um(x0 + x1) / 2, design.um(y0 + y1) / 2)
    want = (design.um(die.xMin() + KEEPOUT_CENTRE[0] * die.dx()), design.um(die.yMin() + KEEPOUT_CENTRE[1] * die.dy()))
    size = (design.um(x1 - x0), design.um(y1 - y0))
    good = all(abs(a - b) <= KEEPOUT_ROUNDING_UM / 2 for a, b in zip(centre, want))
    good &= all(2 * KEEPOUT_HALF_UM <= side <= 2 * (KEEPOUT_HALF_UM + KEEPOUT_ROUNDING_UM) for side in size)
    text = f"blockage {size[0]:.3f} x {size[1]:.3f} um centred at ({centre[0]:.3f}, {centre[1]:.3f}) um,"
    return good, text + f" target ({want[0]:.3f}, {want[1]:.3f}) at 60% and 45% of the die within {KEEPOUT_ROUNDING_UM / 2:g} um"


def check_keepout_cells(design):
    region = design.keepout()
    corners = ", ".join(f"{design.um(value):.3f}" for value in region)
    inside = [clean(inst.getName()) for inst in design.block().getInsts() if inst.isPlaced() and overlaps(box_of(inst.getBBox()), region)]
    return not inside, f"{len(inside)} instances overlap the 28 um square ({corners}) um" + (f": {sample(inside)}" if inside else "")


def check_keepout_blockage(design):
    hard = [box_of(blockage.getBBox()) for blockage in design.block().getBlockages()
            if not blockage.isSoft() and blockage.getMaxDensity() == 0]
    if not hard:
        return False, "the database has no hard placement blockage"
    left = design.um(design.um(uncovered_area(design.keepout_inward(), hard)))
    return left == 0, f"{left:.3f} um2 of the 28 um square lie outside the {len(hard)} hard placement blockages"


def check_keepout_rows(design):
    rows = list(design.block().getRows())
    if not rows:
        raise Missing("the database has no rows")
    region = design.keepout()
    crossing = [row.getName() for row in rows if overlaps(box_of(row.getBBox()), region)]
    return not crossing, f"{len(crossing)} of {len(rows)} rows run through the 28 um square" + (f": {sample(crossing)}" if crossing else "")


def check_keepout_obstructions(design):
    shapes = {layer: [] for layer in KEEPOUT_LAYERS}
    for obstruction in design.block().getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is not None and box.getTechLayer().getName() in shapes:
            shapes[box.getTechLayer().getName()].append(box_of(box))
    left = {layer: design.um(design.um(uncovered_area(design.keepout_inward(), boxes))) for layer, boxes in shapes.items()}
    gaps = [f"{layer} {area:.3f} um2" for layer, area in left.items() if area > 0]
    if gaps:
        return False, f"parts of the 28 um square without a routing obstruction: {', '.join(gaps)}"
    return True, f"routing obstructions cover the 28 um square on {', '.join(KEEPOUT_LAYERS)}"


def supply_shapes(net, region):
    for wire in net.getSWires():
        for box in wire.getWires():
            if not overlaps(box_of(box), region):
                continue
            if not box.isVia():
                yield box.getTechLayer().getName(), box_of(box)
                continue
            via = box.getTechVia() or box.getBlockVia()
            x, y = box.getViaXY()
            for part in via.getBoxes():
                if part.getTechLayer() is not None:
                    yield part.getTechLayer().getName(), (x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax())


def check_keepout_supply(design):
    nets = [net for net in design.block().getNets() if net.getSigType() in SUPPLY]
    if not nets:
        raise Missing("the database has no supply net")
    region = design.keepout()
    found = collections.Counter((net.getName(), layer) for net in nets for layer, box in supply_shapes(net, region)
                                if layer in KEEPOUT_LAYERS and overlaps(box, region))
    if found:
        return False, "supply shapes in the 28 um square: " + ", ".join(f"{count} of {net} on {layer}" for (net, layer), count in sorted(found.items()))
    return True, f"no shape of {', '.join(sorted(net.getName() for net in nets))} on {', '.join(KEEPOUT_LAYERS)} enters the 28 um square"



def check_supply_pins(design):
    loose = collections.Counter()
    pins = 0
    for inst in design.block().getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind not in SUPPLY:
                continue
            pins += 1
            net = iterm.getNet()
            if net is None or net.getSigType() != kind:
                loose[inst.getMaster().getName()] += 1
    if not pins:
        raise Missing("no instance has a supply pin")
    if loose:
        return False, f"{sum(loose.values())} of {pins} supply pins not on a supply net of their kind: " + ", ".join(f"{count} on {name}" for name, count in loose.most_common(5))
    return True, f"all {pins} supply pins on supply nets of their kind"


# pins

def pin_fault(bterm, die, edge, half):
    pins = list(bterm.getBPins())
    boxes = [box_of(box) for pin in pins for box in pin.getBoxes()]
    if not boxes or any(pin.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER") for pin in pins):
        return "unplaced"
    x0, y0 = min(box[0] for box in boxes), min(box[1] for box in boxes)
    x1, y1 = max(box[2] for box in boxes), max(box[3] for box in boxes)
    edges = {"west": x0 == die.xMin(), "east": x1 == die.xMax(), "south": y0 == die.yMin(), "north": y1 == die.yMax()}
    if not edges[edge]:
        return "on " + ("/".join(name for name, touches in edges.items() if touches) or "no edge")
    wrong_half = {"north": y0 + y1 <= die.yMin() + die.yMax(), "south": y0 + y1 >= die.yMin() + die.yMax(),
                  "west": x0 + x1 >= die.xMin() + die.xMax()}
    return f"not in the {half} half" if half and wrong_half[half] else None


def check_pins(design):
    die = design.block().getDieArea()
    ports = [bterm for bterm in design.block().getBTerms() if bterm.getSigType() not in SUPPLY]
    faults = []
    matched = collections.Counter()
    for port in ports:
        rule = next((rule for rule in PIN_SIDES if re.match(rule[0], port.getName())), None)
        if rule is None:
            faults.append(f"{port.getName()} has no side")
            continue
        matched[rule[0]] += 1
        if fault := pin_fault(port, die, rule[1], rule[2]):
            faults.append(f"{port.getName()} {fault} (wants {rule[1]}" + (f", {rule[2]} half)" if rule[2] else ")"))
    text = f"{len(ports) - len(faults)} of {len(ports)} signal ports on their sides"
    if absent := [pattern for pattern, _, _ in PIN_SIDES if not matched[pattern]]:
        faults.append("no port matches " + ", ".join(absent))
    return not faults, text + (f"; {sample(faults)}" if faults else "")


def check_clock_pin(design):
    block = design.block()
    core = block.getCoreArea()
    bterm = block.findBTerm("clk_core")
    if bterm is None:
        raise Missing("no port clk_core")
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        raise Missing("clk_core has no pin shape")
    x0, x1 = min(box.xMin() for box in boxes), max(box.xMax() for box in boxes)
    margin = CLOCK_PIN_MARGIN_UM * block.getDbUnitsPerMicron()
    south = sorted((inst.getBBox().xMin(), inst.getBBox().xMax(), clean(inst.getName()))
                   for inst in design.macros() if inst.getBBox().yMin() == core.yMin())
    covering = [name for low, high, name in south if x0 < high + margin and x1 > low - margin]
    west = [high for low, high, name in south if high <= x0]
    east = [low for low, high, name in south if low >= x1]
    text = f"clk_core at x = {design.um((x0 + x1) // 2):.3f} um"
    if covering:
        return False, text + f", within {CLOCK_PIN_MARGIN_UM:g} um of macros flush with the south edge: {sample(covering)}"
    if not west or not east:
        return False, text + ", not in a channel between macros flush with the south edge"
    return True, text + f", in the channel from {design.um(max(west)):.3f} to {design.um(min(east)):.3f} um"


# macros

def check_macro_placement(design):
    found = design.macros()
    loose = [f"{clean(inst.getName())} {inst.getPlacementStatus()}" for inst in found if inst.getPlacementStatus() not in ("FIRM", "LOCKED")]
    masters = collections.Counter(inst.getMaster().getName() for inst in found)
    text = f"{len(found)} macros (target {MACRO_COUNT}: " + ", ".join(f"{count} {name}" for name, count in sorted(masters.items()))
    text += f"), {len(found) - len(loose)} FIRM or LOCKED"
    return len(found) == MACRO_COUNT and not loose, text + (f"; {sample(loose)}" if loose else "")


def check_macro_orientation(design):
    found = design.macros()
    wrong = [f"{clean(inst.getName())} {inst.getOrient()}" for inst in found if inst.getOrient() not in MACRO_ORIENTS]
    orients = collections.Counter(inst.getOrient() for inst in found)
    text = ", ".join(f"{count} {orient}" for orient, count in sorted(orients.items()))
    return not wrong, text + (f"; not allowed: {sample(wrong)}" if wrong else "")


def check_macro_inside(design):
    core = box_of(design.block().getCoreArea())
    found = design.macros()
    outside = [clean(inst.getName()) for inst in found if uncovered_area(box_of(inst.getBBox()), [core])]
    return not outside, f"{len(found) - len(outside)} of {len(found)} macros inside the core" + (f"; outside: {sample(outside)}" if outside else "")


def check_macro_overlap(design):
    boxes = [(clean(inst.getName()), box_of(inst.getBBox())) for inst in design.macros()]
    pairs = [f"{a} and {b}" for index, (a, box_a) in enumerate(boxes) for b, box_b in boxes[index + 1:] if overlaps(box_a, box_b)]
    return not pairs, f"{len(pairs)} overlapping macro pairs" + (f": {sample(pairs)}" if pairs else "")


def check_macro_edges(design):
    core = design.block().getCoreArea()
    limit = MACRO_FLUSH_UM * design.block().getDbUnitsPerMicron()
    flush, near = 0, []
    for inst in design.macros():
        box = inst.getBBox()
        gaps = {"west": box.xMin() - core.xMin(), "east": core.xMax() - box.xMax(),
                "south": box.yMin() - core.yMin(), "north": core.yMax() - box.yMax()}
        flush += 0 in gaps.values()
        near += [f"{clean(inst.getName())} {design.um(gap):.3f} um from the {edge} edge" for edge, gap in gaps.items() if 0 < gap <= limit]
    return not near, f"{flush} macros flush with a core edge, {len(near)} within {MACRO_FLUSH_UM:g} um of one" + (f": {sample(near)}" if near else "")


# scan

class Scan:
    def __init__(self, block):
        self.flops = [inst for inst in block.getInsts() if is_scan_flop(inst.getMaster())]
        self.clocked = [inst for inst in block.getInsts() if is_clocked(inst.getMaster()) and output_net(inst, "GCLK") is None]
        self.chains = {}
        self.faults = {}
        self.roots = {}
        self.inputs = {port_index(bterm.getName(), "scan_in"): bterm for bterm in block.getBTerms()}
        self.outputs = {port_index(bterm.getName(), "scan_out"): bterm for bterm in block.getBTerms()}
        self.inputs.pop(None, None)
        self.outputs.pop(None, None)
        for index in range(CHAINS):
            if index in self.inputs and self.inputs[index].getNet() is not None:
                self.trace(index, self.inputs[index].getNet())
            else:
                self.faults[index] = "has no connected scan_in port"

    def sinks(self, net, seen):
        if net is None or net.getId() in seen:
            return []
        seen.add(net.getId())
        found = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT" and port_index(bterm.getName(), "scan_out") is not None]
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster()
            if iterm.isInputSignal() and iterm.getMTerm().getName() == "SI" and is_scan_flop(master):
                found.append(iterm.getInst())
            elif iterm.isInputSignal() and is_buffer(master):
                found += self.sinks(output_net(iterm.getInst()), seen)
        return found

    def trace(self, index, net):
        chain, members = [], set()
        while True:
            found = self.sinks(net, set())
            last = clean(chain[-1].getName()) if chain else f"scan_in[{index}]"
            if len(found) != 1:
                split = f"forks into {sample([clean(item.getName()) for item in found], 2)}" if found else "is cut"
                self.faults[index] = f"{split} after {last}"
                break
            if isinstance(found[0], odb.dbBTerm):
                if port_index(found[0].getName(), "scan_out") != index:
                    self.faults[index] = f"ends on {found[0].getName()}"
                break
            if found[0].getId() in members:
                self.faults[index] = f"loops back to {clean(found[0].getName())}"
                break
            members.add(found[0].getId())
            chain.append(found[0])
            net = next((output_net(found[0], name) for name in ("SO", "QN", "Q") if found[0].getMaster().findMTerm(name)), None)
        self.chains[index] = chain

    def clock_root(self, net):
        path, root = [], None
        while net is not None and len(path) < 1000:
            if net.getId() in self.roots:
                root = self.roots[net.getId()]
                break
            path.append(net.getId())
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            if ports and not drivers:
                root = ports[0].getName()
                break
            if len(drivers) != 1:
                break
            inst = drivers[0].getInst()
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
            clocks = [iterm for iterm in inputs if iterm.getSigType() == "CLOCK"]
            if drivers[0].getMTerm().getName() == "GCLK" and clocks:
                net = clocks[0].getNet()
            elif is_buffer(inst.getMaster()):
                net = inputs[0].getNet()
            else:
                break
        for net_id in path:
            self.roots[net_id] = root
        return root

    def flop_clock(self, inst):
        pin = next((iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getSigType() == "CLOCK"), None)
        return self.clock_root(pin.getNet()) if pin is not None else None


def check_scan_chains(design):
    scan = design.scan()
    faults = [f"chain {index} {fault}" for index, fault in sorted(scan.faults.items())]
    if len(scan.inputs) != CHAINS or len(scan.outputs) != CHAINS:
        faults.append(f"{len(scan.inputs)} scan_in and {len(scan.outputs)} scan_out ports")
    lengths = " ".join(str(len(scan.chains.get(index, []))) for index in range(CHAINS))
    good = CHAINS - len(scan.faults)
    return not faults, f"{good} of {CHAINS} chains run from scan_in[i] to scan_out[i], lengths {lengths}" + (f"; {sample(faults)}" if faults else "")


def check_scan_clocks(design):
    scan = design.scan(whole=True)
    wrong = []
    for index, chain in sorted(scan.chains.items()):
        want = "clk_ahb" if index == AHB_CHAIN else "clk_core"
        roots = collections.Counter(scan.flop_clock(inst) or "no clock port" for inst in chain)
        wrong += [f"chain {index} has {count} flops on {root}" for root, count in sorted(roots.items()) if root != want]
    return not wrong, f"chains 0 to {AHB_CHAIN - 1} on clk_core, chain {AHB_CHAIN} on clk_ahb" + (f"; {sample(wrong)}" if wrong else "")


def check_scan_balance(design):
    scan = design.scan()
    lengths = [len(scan.chains.get(index, [])) for index in range(CHAINS) if index != AHB_CHAIN]
    if not min(lengths):
        return False, f"core chain lengths {lengths}, one of them empty"
    spread = 100 * (max(lengths) - min(lengths)) / min(lengths)
    return spread <= CHAIN_SPREAD_PCT, f"core chains of {min(lengths)} to {max(lengths)} flops, spread {spread:.2f}% (limit {CHAIN_SPREAD_PCT:g}%)"


def check_scan_membership(design):
    scan = design.scan()
    count = collections.Counter(inst.getId() for chain in scan.chains.values() for inst in chain)
    missing = [clean(inst.getName()) for inst in scan.flops if not count[inst.getId()]]
    repeated = [clean(inst.getName()) for inst in scan.flops if count[inst.getId()] > 1]
    plain = len(scan.clocked) - len(scan.flops)
    text = f"{len(scan.flops) - len(missing) - len(repeated)} of {len(scan.flops)} scan flops on exactly one chain, {plain} clocked cells without scan"
    text += f"; on no chain: {sample(missing)}" if missing else ""
    text += f"; on several: {sample(repeated)}" if repeated else ""
    return not missing and not repeated, text


def synchronizer_names(folder):
    if not os.path.isdir(folder):
        raise Missing(f"{folder} not found")
    pattern = r"\b(?:sync_2ff|reset_sync)\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*(?:\[[^\]]*\]\s*)?\("
    names = set()
    for file_name in sorted(os.listdir(folder)):
        if file_name.endswith((".sv", ".v")):
            with open(os.path.join(folder, file_name)) as source:
                text = re.sub(r"//[^\n]*", "", re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S))
            names.update(re.findall(pattern, text))
    if not names:
        raise Missing(f"no sync_2ff or reset_sync instance in {folder}")
    return names


def is_first_stage(name, wrappers):
    parts = re.split(r"[./]", clean(name))
    return any(part in wrappers and re.match(r"stage1(?![0-9A-Za-z])", after) for part, after in zip(parts, parts[1:]))


def check_scan_synchronizers(design):
    wrappers = synchronizer_names(design.arguments.rtl)
    scan = design.scan(whole=True)
    first = [inst for inst in scan.clocked if is_first_stage(inst.getName(), wrappers)]
    if not first:
        raise Missing(f"no flop is the first stage of {sample(wrappers)}")
    # only the last flop drives scan_out; a first stage at a chain's start takes scan_in on SI alone
    ends = [f"chain {index} ends on {clean(chain[-1].getName())}" for index, chain in sorted(scan.chains.items())
            if chain and is_first_stage(chain[-1].getName(), wrappers)]
    members = {inst.getId() for chain in scan.chains.values() for inst in chain}
    chained = sum(inst.getId() in members for inst in first)
    text = f"{len(first)} synchronizer first stages, {chained} of them on chains"
    return not ends, text + (f"; {sample(ends)}" if ends else ", none at a chain end")


# routing layers

def check_routing_layers(design):
    config = os.path.abspath(design.arguments.config)
    if not os.path.isfile(config):
        raise Missing(f"{design.arguments.config} not found")
    flow_home = design.arguments.flow_home
    if not flow_home or not os.path.isfile(os.path.join(flow_home, "Makefile")):
        raise Missing("FLOW_HOME does not hold the flow's Makefile")

    # ask the flow itself, since the platform sets both layers where the design does not
    command = ["make", "--no-print-directory", "-f", os.path.join(flow_home, "Makefile"), f"DESIGN_CONFIG={config}"]
    done = subprocess.run(command + [f"print-{name}" for name in ROUTING_LAYERS], capture_output=True, text=True, timeout=300, cwd=flow_home)
    values = dict(re.findall(r"^(\w+)\s*[:=]\s*(\S+)\s*$", done.stdout, re.M))
    if done.returncode or not all(name in values for name in ROUTING_LAYERS):
        raise Missing(f"the flow's make gave no {' or '.join(ROUTING_LAYERS)}: {(done.stderr or done.stdout).strip()[-200:]}")

    parts = [f"{name} {values[name]} (target {want})" for name, want in ROUTING_LAYERS.items()]
    return all(values[name] == want for name, want in ROUTING_LAYERS.items()), ", ".join(parts)


CHECKS = [
    ("outline", check_outline),
    ("utilization placed", check_utilization_placed),
    ("keep-out position", check_keepout_position),
    ("keep-out cells", check_keepout_cells),
    ("keep-out blockage", check_keepout_blockage),
    ("keep-out rows", check_keepout_rows),
    ("keep-out obstructions", check_keepout_obstructions),
    ("keep-out supply", check_keepout_supply),
    ("supply pins", check_supply_pins),
    ("pin sides", check_pins),
    ("core clock pin", check_clock_pin),
    ("macro placement", check_macro_placement),
    ("macro orientation", check_macro_orientation),
    ("macro inside core", check_macro_inside),
    ("macro overlap", check_macro_overlap),
    ("macro edges", check_macro_edges),
    ("scan chains", check_scan_chains),
    ("scan clocks", check_scan_clocks),
    ("scan balance", check_scan_balance),
    ("scan membership", check_scan_membership),
    ("scan synchronizers", check_scan_synchronizers),
    ("routing layers", check_routing_layers),
]

ROUTED_CHECKS = [
    ("utilization routed", check_utilization_routed),
]

# Global placement leaves cells in the keep-out for legalization to move, which finds
# no row there (keep-out rows), so they are judged on the legal placement only.
LEGAL_ONLY = {"keep-out cells"}

# The placed item adds the tree and hold buffers still to come. A later level (a change
# on the finished block) has them already, so its utilization is the routed item's.
PLACEMENT_ONLY = {"utilization placed"}


def main():
    parser = argparse.ArgumentParser(prog="check_floorplan.py")
    parser.add_argument("--placed", default="build/flow/results/3_place.odb")
    parser.add_argument("--global", dest="global_placement", action="store_true", help="the placed database is not legalized yet")
    parser.add_argument("--routed", help="the routed database, whose items run only when it is given")
    parser.add_argument("--finished", action="store_true",
                        help="the placed database is a later level's finished one, which already holds its tree and hold buffers")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    design = Design(parser.parse_args(sys.argv[1:]))
    if design.arguments.finished and not design.arguments.routed:
        parser.error("--finished needs --routed, whose item judges the utilization")

    passed = failed = 0
    for name, check in CHECKS + (ROUTED_CHECKS if design.arguments.routed else []):
        if design.arguments.global_placement and name in LEGAL_ONLY:
            print(f"NOTE {name}: not judged before legalization", flush=True)
            continue
        if design.arguments.finished and name in PLACEMENT_ONLY:
            print(f"NOTE {name}: not judged on a finished database, whose tree and hold buffers are in it;"
                  " utilization routed judges it", flush=True)
            continue
        try:
            good, text = check(design)
        except Missing as error:
            good, text = False, f"cannot check, {error}"
        except Exception as error:
            good, text = False, f"cannot check, {type(error).__name__}: {error}"
        print(f"{'PASS' if good else 'FAIL'} {name}: {text}", flush=True)
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
