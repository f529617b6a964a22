#!/usr/bin/env python3
"""Route the nets of the A1 change alone, with every other wire held, and splice them in.

The detailed router rips up neighbours and clock trunks of a routed database, even
with FIXED wires or dont_touch. In a scratch session from the DEF, every other net
becomes special, so that neither router takes it up, and its wiring near the new
routes becomes routing obstructions of the block. The detailed router applies no
corner-spacing or end-of-line rule between its wires and special wires, but it does
against obstructions (seen with check_drc on A0 nets drawn both ways). The new
wiring is then copied into the database that the netlist change wrote.
"""

import argparse
import collections
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_shapes import wire_patches, wire_shapes  # noqa: E402


# margin of the routing area around the routed pins, in database units
MARGIN = 15000

# margin around the global routes that the detailed router sees
GUIDE_MARGIN = 3000

# signal routing layers, bottom and top
SIGNAL_LAYERS = ("M2", "M7")

# M2 added on each side of a lone VIA12 pad, which reaches the M2 minimum area
PAD = 5


def fail(message):
    print(f"FAIL a1_route: {message}")
    sys.exit(1)


class Area:
    """Boxes around the pins of the routed nets, binned for quick overlap tests."""

    def __init__(self, boxes, bin_size=10000):
        self.bin_size = bin_size
        self.bins = collections.defaultdict(list)
        for box in boxes:
            for key in self.keys(box):
                self.bins[key].append(box)

    def keys(self, box):
        for column in range(box[0] // self.bin_size, box[2] // self.bin_size + 1):
            for row in range(box[1] // self.bin_size, box[3] // self.bin_size + 1):
                yield column, row

    def touches(self, box):
        return any(box[0] <= area[2] and box[2] >= area[0] and box[1] <= area[3] and box[3] >= area[1]
                   for key in self.keys(box) for area in self.bins.get(key, ()))

    def covers(self, box):
        near = {area for key in self.keys(box) for area in self.bins.get(key, ()) if overlaps(area, box)}
        return covered(box, near)

    def clip(self, box):
        """The parts of a box inside the area, one for each area box that it overlaps."""
        near = {area for key in self.keys(box) for area in self.bins.get(key, ()) if overlaps(area, box)}
        return [(max(box[0], area[0]), max(box[1], area[1]), min(box[2], area[2]), min(box[3], area[3])) for area in near]


# layers that cells draw on, held only beside the routes on M2 and M3
CELL_LAYERS = ("M1", "V1", "M2")


class LayerArea:
    """Global routes with a margin, inside the area where other nets are held. Cells and
    the layers that they draw on are seen only beside the routes on M2 and M3, every other
    layer beside any route."""

    def __init__(self, routes, margin, held):
        grown = [(layer, part) for layer, box in routes
                 for part in held.clip((box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin))
                 if part[0] < part[2] and part[1] < part[3]]
        self.boxes = {"everywhere": [box for layer, box in grown],
                      "cells": [box for layer, box in grown if layer.getRoutingLevel() <= 3]}
        self.everywhere = Area(self.boxes["everywhere"])
        self.cells = Area(self.boxes["cells"])

    def of(self, layer):
        return self.cells if layer is not None and layer.getName() in CELL_LAYERS else self.everywhere

    def boxes_of(self, layer):
        return self.boxes["cells" if layer.getName() in CELL_LAYERS else "everywhere"]

    def covers(self, layer, box):
        return self.of(layer).covers(box)


def via_cut_layer(via):
    return next((box.getTechLayer() for box in via.getBoxes() if box.getTechLayer().getType() == "CUT"), None)


# Wiring and cells away from the routed nets are left out of the scratch session,
# which keeps the router's memory to a few gigabytes.
def prune(block, area, held_wiring=None):
    removed = 0
    cells = area.cells if isinstance(area, LayerArea) else area
    for inst in list(block.getInsts()):
        box = inst.getBBox()
        routed = any(iterm.getNet() is not None and not iterm.getNet().isSpecial() for iterm in inst.getITerms())
        if not routed and not cells.touches((box.xMin(), box.yMin(), box.xMax(), box.yMax())):
            odb.dbInst.destroy(inst)
            removed += 1
    inside = []
    for obstruction in held_wiring or []:
        box = obstruction.getBBox()
        seen = area.of(box.getTechLayer()) if isinstance(area, LayerArea) else area
        if seen.touches((box.xMin(), box.yMin(), box.xMax(), box.yMax())):
            inside.append(obstruction)
        else:
            odb.dbObstruction.destroy(obstruction)
    if held_wiring is not None:
        held_wiring[:] = inside
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in list(net.getSWires()):
            kept = odb.dbSWire.create(net, swire.getWireType())
            for box in swire.getWires():
                seen = area
                if isinstance(area, LayerArea):
                    seen = area.of(via_cut_layer(box.getTechVia() or box.getBlockVia()) if box.isVia() else box.getTechLayer())
                if not seen.touches((box.xMin(), box.yMin(), box.xMax(), box.yMax())):
                    continue
                if box.isVia():
                    x, y = box.getViaXY()
                    odb.dbSBox.create(kept, box.getTechVia() or box.getBlockVia(), x, y, box.getWireShapeType())
                else:
                    odb.dbSBox.create(kept, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                                      box.getWireShapeType())
            odb.dbSWire.destroy(swire)
    return removed


def gaps(boxes, die):
    """Rectangles that cover the die outside the boxes, found strip by strip between box edges."""
    edges = sorted({die[0], die[2]} | {min(max(x, die[0]), die[2]) for box in boxes for x in (box[0], box[2])})
    found = []
    started = {}
    for left, right in zip(edges, edges[1:]):
        strip = []
        bottom = die[1]
        for low, high in sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right):
            if low > bottom:
                strip.append((bottom, min(low, die[3])))
            bottom = max(bottom, high)
            if bottom >= die[3]:
                break
        if bottom < die[3]:
            strip.append((bottom, die[3]))
        strip = {span for span in strip if span[0] < span[1]}
        for span in set(started) - strip:
            found.append((started.pop(span), span[0], left, span[1]))
        for span in strip - set(started):
            started[span] = left
    found += [(left, span[0], die[2], span[1]) for span, left in started.items()]
    return found


# Every routing layer is blocked outside its own part of the area. The detailed router
# otherwise leaves its guides where that is cheaper, even onto M2 under an M4 guide,
# and meets none of the cells and wires that were left out there.
def confine(block, area, layers):
    die = block.getDieArea()
    die = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
    count = 0
    for layer in layers:
        for rect in gaps(area.boxes_of(layer), die):
            odb.dbObstruction.create(block, layer, *rect)
            count += 1
    return count


def hold(block, rerouted, area):
    """Every net but the routed ones becomes special, so that no router takes it up, and
    its wiring inside the area becomes obstructions: wires, via pads and cuts, and the
    minimum-area patches. Returns the number of nets and the obstructions."""
    held = 0
    obstructions = []

    def obstruct(layer, box):
        if area.touches(box):
            obstructions.append(odb.dbObstruction.create(block, layer, *box))

    for net in block.getNets():
        if net.getName() in rerouted or net.isSpecial():
            continue
        wire = net.getWire()
        net.setSpecial()
        held += 1
        if wire is None:
            continue
        for shape in wire_shapes(wire):
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                for box in via.getBoxes():
                    obstruct(box.getTechLayer(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
            else:
                box = shape.getBox()
                obstruct(shape.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        for layer, box in wire_patches(wire):
            obstruct(layer, box)
        odb.dbWire.destroy(wire)
    return held, obstructions


def target_encoder(net):
    encoder = odb.dbWireEncoder()
    if net.getWire() is None:
        encoder.begin(odb.dbWire.create(net))
    else:
        encoder.append(net.getWire())
    return encoder


def copy_wire(source, target, block):
    """Add the wiring of one net to the same net of another database by its opcodes."""
    tech = block.getDb().getTech()
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    encoder = target_encoder(target)
    # the decoder does not hand its patch rectangles to Python, so they are read from the
    # raw wire, where each patch is opcode 14 with its four offsets as data
    rectangles = [index for index in range(source.length()) if source.getOpcode(index) & 0x1F == 14]
    junctions = {}
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            encoder.newPath(tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == odb.dbWireDecoder.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()], tech.findLayer(decoder.getLayer().getName()),
                                 decoder.getWireType())
        elif opcode == odb.dbWireDecoder.VWIRE:
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()],
                                       tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif opcode == odb.dbWireDecoder.VIA:
            name = decoder.getVia().getName()
            via = block.findVia(name)
            if via is None:
                fail(f"{target.getName()} uses generated via {name}, which the database lacks")
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif opcode == odb.dbWireDecoder.RECT:
            index = rectangles.pop(0)
            encoder.addRect(*(source.getData(index + offset) for offset in range(4)))
        elif opcode in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM, odb.dbWireDecoder.RULE):
            continue
        else:
            fail(f"{target.getName()}: wire opcode {opcode} is not handled")
    encoder.end()


def shapes(wire, patches=True):
    """Metal rectangles and cuts of a wire, by layer, and its patches unless left out."""
    found = []
    for shape in wire_shapes(wire):
        if shape.isVia():
            x, y = shape.getViaXY()
            via = shape.getTechVia() or shape.getVia()
            for box in via.getBoxes():
                found.append((box.getTechLayer(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())))
        else:
            found.append((shape.getTechLayer(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return found + (list(wire_patches(wire)) if patches else [])


def gap(box, other):
    return max(0, other[0] - box[2], box[0] - other[2]) + max(0, other[1] - box[3], box[1] - other[3])


def nearest_point(rect, box):
    """The point of a rectangle nearest to a box."""
    x = rect[2] if rect[2] < box[0] else rect[0] if rect[0] > box[2] else max(rect[0], box[0])
    y = rect[3] if rect[3] < box[1] else rect[1] if rect[1] > box[3] else max(rect[1], box[1])
    return x, y


def touches(rect, box):
    return rect.xMin() <= box[2] and rect.xMax() >= box[0] and rect.yMin() <= box[3] and rect.yMax() >= box[1]


def overlaps(first, second):
    return first[0] < second[2] and first[2] > second[0] and first[1] < second[3] and first[3] > second[1]


def m1_rects(iterm):
    return [(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
            for layer, rect in iterm.getGeometries() if layer.getName() == "M1"]


def covered(box, rects):
    """Whether the rectangles together cover the box, by cutting each of them out of it."""
    left = [box]
    for rect in rects:
        pieces = []
        for piece in left:
            if not overlaps(piece, rect):
                pieces.append(piece)
                continue
            if piece[0] < rect[0]:
                pieces.append((piece[0], piece[1], rect[0], piece[3]))
            if piece[2] > rect[2]:
                pieces.append((rect[2], piece[1], piece[2], piece[3]))
            middle = (max(piece[0], rect[0]), min(piece[2], rect[2]))
            if piece[1] < rect[1]:
                pieces.append((middle[0], piece[1], middle[1], rect[1]))
            if piece[3] > rect[3]:
                pieces.append((middle[0], rect[3], middle[1], piece[3]))
        left = pieces
    return not left


def union_area(rects):
    """Area that rectangles cover together, by cutting the plane at their edges."""
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        top = None
        for low, high in spans:
            if top is None or low > top:
                area += (right - left) * (high - low)
                top = high
            elif high > top:
                area += (right - left) * (high - top)
                top = high
    return area


def pad_polygon(pad, rects):
    """The rectangles that join a pad on its layer, the pad included."""
    found = [pad]
    rest = list(rects)
    grown = True
    while grown:
        grown = False
        for rect in list(rest):
            if any(rect[0] <= box[2] and rect[2] >= box[0] and rect[1] <= box[3] and rect[3] >= box[1] for box in found):
                found.append(rect)
                rest.remove(rect)
                grown = True
    return found


def pin(block, net, name, boxes):
    bterm = odb.dbBTerm.create(net, name)
    bterm.setIoType("INOUT")
    bterm.setSigType("SIGNAL")
    bpin = odb.dbBPin.create(bterm)
    for layer, box in boxes:
        odb.dbBox.create(bpin, layer, *box)
    bpin.setPlacementStatus("FIRM")


def main():
    # run through the flow's Makefile, which passes no arguments
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=os.environ.get("A1_WORK"))
    parser.add_argument("--out", default=os.environ.get("A1_RESULT"))
    args = parser.parse_args()
    if not args.work or not args.out:
        fail("give --work and --out, or A1_WORK and A1_RESULT")

    rerouted = set()
    gained = {}
    for line in open(os.path.join(args.work, "a1_nets.txt")):
        fields = line.split()
        if fields[0] == "route":
            rerouted.add(fields[1])
        else:
            gained[fields[1]] = set(fields[2:])
    pin_vias = [line.split() for line in open(os.path.join(args.work, "a1_pin_vias.txt"))]

    # scratch session
    tech = Tech()
    tech.readLef(os.environ["TECH_LEF"])
    for lef in os.environ["SC_LEF"].split() + os.environ.get("ADDITIONAL_LEFS", "").split():
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(os.path.join(args.work, "a1_eco.def"))
    block = design.getBlock()
    db_tech = block.getDb().getTech()

    # Routing area: the pins that the routed nets connect, with a margin. The area of a
    # net that keeps its wiring also takes in the nearest point of that wiring.
    boxes = []
    for name in sorted(rerouted | set(gained)):
        net = block.findNet(name)
        pins = [box for iterm in net.getITerms() for box in [iterm.getBBox()]
                if name in rerouted or f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" in gained[name]]
        if not pins:
            continue
        span = (min(box.xMin() for box in pins), min(box.yMin() for box in pins),
                max(box.xMax() for box in pins), max(box.yMax() for box in pins))
        wiring = [box for layer, box in shapes(net.getWire(), False) if layer.getRoutingLevel() >= 2] if name not in rerouted else []
        if wiring:
            x, y = nearest_point(min(wiring, key=lambda box: gap(span, box)), span)
            span = (min(span[0], x), min(span[1], y), max(span[2], x), max(span[3], y))
        boxes.append((span[0] - MARGIN, span[1] - MARGIN, span[2] + MARGIN, span[3] + MARGIN))
    held = Area(boxes)
    count, held_wiring = hold(block, rerouted | set(gained), held)
    print(f"a1_route: {count} nets held as special nets, {len(held_wiring)} obstructions of their wiring")
    print(f"a1_route: {prune(block, held)} cells more than {MARGIN / block.getDbUnitsPerMicron():.0f} um "
          "from the routed pins left out")

    # A net that keeps its wiring is routed from that wiring, which becomes a pin of the
    # net on M2 and above, to its new loads. Its cuts stay as obstructions. The pin is
    # cut to the routing area, because other nets are held only there and the router
    # would otherwise join the far end of a long wire across them. Its minimum-area
    # patches are left out of the pin: extraction does not read a patch, so a new wire
    # that met the old one only on a patch was an open in the parasitics (run r26). As
    # obstructions they would overlap the net's own pin, so they are left out entirely,
    # and a1_route_check.py judges other wires against them.
    for index, name in enumerate(sorted(gained)):
        net = block.findNet(name)
        boxes = []
        for layer, box in shapes(net.getWire(), False):
            if not held.touches(box):
                continue
            if layer.getType() == "CUT":
                odb.dbObstruction.create(block, layer, *box)
            elif layer.getRoutingLevel() >= 2:
                boxes += [(layer, part) for part in held.clip(box) if part[0] < part[2] and part[1] < part[3]]
        if not boxes:
            fail(f"{name} has no wiring within the routing area of its new loads")
        pin(block, net, f"a1_wiring_{index}", boxes)
        odb.dbWire.destroy(net.getWire())
        for iterm in list(net.getITerms()):
            if f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" not in gained[name]:
                iterm.disconnect()

    # Every reached pin has its VIA12 already, and the router reaches the via's M2 pad.
    # A net left with nothing but its driver keeps the via alone, widened on M2 to
    # the minimum area.
    spliced = []
    owners = {}
    for pin_name, via_name, x, y in pin_vias:
        instance, terminal = pin_name.rsplit("/", 1)
        owners.setdefault(pin_name, block.findInst(instance).findITerm(terminal).getNet())
    for index, (pin_name, via_name, x, y) in enumerate(pin_vias):
        instance, terminal = pin_name.rsplit("/", 1)
        iterm = block.findInst(instance).findITerm(terminal)
        net = owners[pin_name]
        via = db_tech.findVia(via_name)
        x, y = int(x), int(y)
        boxes = {box.getTechLayer().getName(): (box.getTechLayer(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
                 for box in via.getBoxes()}
        odb.dbObstruction.create(block, boxes["V1"][0], *boxes["V1"][1])
        alone = net.getITermCount() + net.getBTermCount() < 2
        if alone:
            layer, box = boxes["M2"]
            odb.dbObstruction.create(block, layer, box[0] - PAD, box[1], box[2] + PAD, box[3])
        else:
            if iterm.getNet() is not None:
                iterm.disconnect()
            pin(block, net, f"a1_via_{index}", [boxes["M2"]])
        spliced.append((net.getName(), via_name, x, y, alone))
    print(f"a1_route: {len(spliced)} VIA12s on the reached pins, {sum(entry[4] for entry in spliced)} of them on nets left with one pin")

    routed = [block.findNet(name) for name in sorted(rerouted | set(gained))]
    routed = [net for net in routed if net is not None and net.getITermCount() + net.getBTermCount() > 1]
    print(f"a1_route: {len(routed)} nets to route")

    # A pin that reaches M2 is met there. V1 is blocked over its M1 part, because the
    # router would otherwise choose a VIA12 there as readily as the pin's M2.
    v1 = db_tech.findLayer("V1")
    blocked = 0
    for net in routed:
        for iterm in net.getITerms():
            if not any(layer.getName() == "M2" for layer, rect in iterm.getGeometries()):
                continue
            for rect in m1_rects(iterm):
                odb.dbObstruction.create(block, v1, *rect)
            blocked += 1
    print(f"a1_route: V1 blocked over the M1 part of {blocked} pins that reach M2")

    report = os.path.join(args.work, "a1_route_drc.rpt")
    for command in (
        f"set_thread_count {os.environ.get('NUM_CORES', '4')}",
        f"set_routing_layers -signal {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]}",
        "global_route -verbose",
    ):
        print(f"a1_route: {command}")
        design.evalTclString(command)

    # the detailed router gets only the global routes with a margin
    routes = [(guide.getLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
              for net in routed for guide in net.getGuides() for box in [guide.getBox()]]
    if not routes:
        fail("global routing left no guides")
    area = LayerArea(routes, GUIDE_MARGIN, held)
    print(f"a1_route: {prune(block, area, held_wiring)} cells more than {GUIDE_MARGIN / block.getDbUnitsPerMicron():.0f} um "
          f"from the global routes on M2 and M3 left out, {len(held_wiring)} obstructions of held wiring kept")

    levels = [db_tech.findLayer(name).getRoutingLevel() for name in SIGNAL_LAYERS]
    layers = [layer for layer in db_tech.getLayers() if layer.getType() == "ROUTING" and levels[0] <= layer.getRoutingLevel() <= levels[1]]
    print(f"a1_route: {confine(block, area, layers)} obstructions on {layers[0].getName()} to {layers[-1].getName()} "
          "outside the routing area")

    command = f"detailed_route -droute_end_iter 32 -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -output_drc {report} -verbose 1"
    print(f"a1_route: {command}")
    design.evalTclString(command)

    failures = []
    violations = 0
    if os.path.exists(report):
        violations = sum(1 for line in open(report) if line.startswith("violation type"))
    unrouted = [net.getName() for net in routed if net.getWire() is None]
    print(f"a1_route: {violations} routing violations against the held wiring as obstructions, "
          f"{len(unrouted)} nets without wires")
    # The router judges the held wiring as obstructions, not as the wires that they are.
    # Its markers are listed here, and a1_route_check.py judges the spliced wiring with
    # every net as drawn (in run r26 the router's one marker, an end-of-line keep-out
    # against obstructions, was not among that check's markers).
    if os.path.exists(report):
        for line in open(report):
            if line.strip():
                print(f"a1_route:   {line.strip()}")
    if unrouted:
        failures.append(f"unrouted nets {unrouted[:10]}")
    routed = [net for net in routed if net.getWire() is not None]

    # Every pin was given its VIA12 before routing. A via that the router adds down to M1
    # is kept only when its M1 part lies inside a pin of its own net, so that M1 as drawn
    # stays that of A0, and it joins the list of new VIA12s.
    added = []
    for net in routed:
        for shape in wire_shapes(net.getWire()):
            via = (shape.getTechVia() or shape.getVia()) if shape.isVia() else None
            if via is None or via.getBottomLayer().getName() != "M1":
                continue
            x, y = shape.getViaXY()
            box = next((x + rect.xMin(), y + rect.yMin(), x + rect.xMax(), y + rect.yMax())
                       for rect in via.getBoxes() if rect.getTechLayer().getName() == "M1")
            inside = None
            for inst in block.getInsts():
                if not touches(inst.getBBox(), box):
                    continue
                for iterm in inst.getITerms():
                    rects = m1_rects(iterm)
                    if not any(overlaps(rect, box) for rect in rects):
                        continue
                    name = f"{inst.getName()}/{iterm.getMTerm().getName()}"
                    owner = iterm.getNet() or owners.get(name)
                    verdict = "inside" if covered(box, rects) else "leaves the pin"
                    print(f"a1_route: router {via.getName()} of {net.getName()} at ({x}, {y}) on {name} "
                          f"of {owner.getName() if owner else 'no net'}, M1 {box} against {rects}: {verdict}")
                    if owner == net and verdict == "inside":
                        inside = name
            if inside is None:
                failures.append(f"the router added a {via.getName()} on {net.getName()} at ({x}, {y}) "
                                "whose M1 part is not inside a pin of that net")
            elif via.getName() != "VIA12":
                failures.append(f"the router added a {via.getName()} on {net.getName()} at ({x}, {y})")
            else:
                added.append((net.getName(), inside, x, y))
    print(f"a1_route: {len(added)} router VIA12s inside their pins")

    # the router saw no wiring outside the area, so nothing new may lie there
    outside = [(net.getName(), layer.getName(), box) for net in routed for layer, box in shapes(net.getWire())
               if not area.covers(layer, box)]
    for name, layer, box in outside[:10]:
        print(f"a1_route: {name} has {layer} {box} outside the routing area of that layer")
    if outside:
        failures.append(f"new wiring leaves the routing area on {sorted({entry[0] for entry in outside})[:10]}")
    for message in failures[:-1]:
        print(f"FAIL a1_route: {message}")
    if failures:
        fail(failures[-1])
    with open(os.path.join(args.work, "a1_new_vias.txt"), "a") as listing:
        for name, inside, x, y in added:
            listing.write(f"{name} {inside} {x} {y}\n")

    lengths = {net.getName(): net.getWire().getLength() / block.getDbUnitsPerMicron() for net in routed}
    for name, length in sorted(lengths.items(), key=lambda pair: -pair[1]):
        print(f"a1_route:   {name:48s} {length:8.2f} um")
    print(f"a1_route: {sum(lengths.values()):.1f} um of new wire")

    # The router takes a pad as a pin, and a pin as having its minimum area, so a VIA23
    # set straight onto a pad left an M2 polygon of the pad alone (run r32: 504 nm2 where
    # the rule asks 666). Such a pad gets the same widening as a pad left alone.
    m2_area = round(db_tech.findLayer("M2").getArea() * block.getDbUnitsPerMicron() ** 2)
    widened = set()
    for index, (name, via_name, x, y, alone) in enumerate(spliced):
        net = block.findNet(name)
        if alone or net is None or net.getWire() is None:
            continue
        pad = {box.getTechLayer().getName(): (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
               for box in db_tech.findVia(via_name).getBoxes()}["M2"]
        rects = [box for layer, box in shapes(net.getWire()) if layer.getName() == "M2"]
        area = union_area(pad_polygon(pad, rects))
        if area < m2_area:
            widened.add(index)
            print(f"a1_route: the pad of {name} at ({x}, {y}) has {area} nm2 of M2, widened by {PAD} nm each side")
    print(f"a1_route: {len(widened)} pads widened to the minimum area of M2 ({m2_area} nm2)")

    # splice into the changed database
    target_db = odb.dbDatabase.create()
    odb.read_db(target_db, os.path.join(args.work, "a1_eco.odb"))
    target = target_db.getChip().getBlock()
    for net in routed:
        copy_wire(net.getWire(), target.findNet(net.getName()), target)
    m1 = target_db.getTech().findLayer("M1")
    m2 = target_db.getTech().findLayer("M2")
    for index, (name, via_name, x, y, alone) in enumerate(spliced):
        encoder = target_encoder(target.findNet(name))
        encoder.newPath(m1, "ROUTED")
        encoder.addPoint(x, y)
        encoder.addTechVia(target_db.getTech().findVia(via_name))
        if alone or index in widened:
            box = {box.getTechLayer().getName(): box for box in target_db.getTech().findVia(via_name).getBoxes()}["M2"]
            encoder.addRect(box.xMin() - PAD, box.yMin(), box.xMax() + PAD, box.yMax())
        encoder.end()
    odb.write_db(target_db, args.out)
    print(f"a1_route: {len(routed)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
