#!/usr/bin/env python3
"""Check the spliced A1 wiring against the A0 wiring with every net as drawn.

First, each routed net must join all its pins without its patches, as extraction
reads it (a new wire that met an A0 wire only on a patch was an open in run r26).

The router of a1_route.py sees the held A0 wiring only as obstructions, so its own
report can differ from the rules between real wires. Here the detailed router's DRC
engine (check_drc) runs on the database that a1_route.py wrote, where every net is
regular wiring again, in windows around the wiring that A1 adds, and on the A0
database in the same windows. check_drc reports markers on A0 that the sign-off does
not count, and takes tens of gigabytes over the whole routed area, hence the windows
and the difference: any marker of A1 that A0 lacks fails.

Run with openroad -python. The two databases are checked by two child processes
(the same script with --markers), side by side.
"""

import argparse
import json
import os
import re
import subprocess
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_shapes import wire_patches, wire_shapes  # noqa: E402

# window size and the margin around new wiring, and the half width of a window centred
# on a marker, in database units
WINDOW = 20000
MARGIN = 1000
CENTRED = 2000

# a spare cell with a pin on a marker's net within this distance of the marker is
# listed for the next mapping to leave out, in database units
SPARE_REACH = 2000
SPARE_CELL = re.compile(r"^spare_(?:\d+_\d+|regs_\d+|carry_\d+)_")


def fail(message):
    print(f"FAIL a1_route_check: {message}")
    sys.exit(1)


def wiring(wire):
    """Rectangles of a wire as (layer, box): segments, via boxes and patches."""
    found = set()
    for shape in wire_shapes(wire):
        if shape.isVia():
            x, y = shape.getViaXY()
            for box in (shape.getTechVia() or shape.getVia()).getBoxes():
                found.add((box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
        else:
            found.add((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    for layer, box in wire_patches(wire):
        found.add((layer.getName(), *box))
    return found


def opens(net):
    """Pins of a net that its wiring does not join to the rest, by extraction's reading:
    segments and vias joined where they overlap or touch on a layer, patches left out
    (the parasitics extraction reads none), a pin joined where its M1 meets a via's M1.
    Returns the groups of pin names when there is more than one."""
    pieces = []
    for shape in wire_shapes(net.getWire()):
        if shape.isVia():
            x, y = shape.getViaXY()
            pieces.append([(box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
                           for box in (shape.getTechVia() or shape.getVia()).getBoxes()
                           if box.getTechLayer().getType() == "ROUTING"])
        else:
            pieces.append([(shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())])
    pins = []
    for iterm in net.getITerms():
        rects = [(layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                 for layer, rect in iterm.getGeometries() if layer.getType() == "ROUTING"]
        pins.append((f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}", rects))
    for bterm in net.getBTerms():
        rects = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                 for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        pins.append((bterm.getName(), rects))
    items = pieces + [rects for name, rects in pins]
    parent = list(range(len(items)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    def meet(first, second):
        return first[0] == second[0] and first[1] <= second[3] and first[3] >= second[1] \
            and first[2] <= second[4] and first[4] >= second[2]

    for index in range(len(items)):
        for other in range(index + 1, len(items)):
            if root(index) != root(other) and any(meet(a, b) for a in items[index] for b in items[other]):
                parent[root(index)] = root(other)
    groups = {}
    for offset, (name, rects) in enumerate(pins):
        groups.setdefault(root(len(pieces) + offset), []).append(name)
    return list(groups.values()) if len(groups) > 1 else []


def read_markers(report):
    """Markers of a check_drc report as (type, sources, layer, box in um)."""
    found = []
    kind = sources = None
    for line in open(report):
        line = line.strip()
        if not line:
            continue
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
        elif line.startswith("srcs:"):
            sources = " ".join(line.split()[1:])
        elif line.startswith("bbox"):
            words = line.replace("(", " ").replace(")", " ").replace(",", " ").split()
            # bbox = X Y - X Y on Layer L
            if len(words) != 10 or words[1] != "=" or words[4] != "-" or words[7:9] != ["on", "Layer"]:
                fail(f"unparsed line in {report}: {line}")
            if kind is None or sources is None:
                fail(f"bbox without a violation type or sources in {report}: {line}")
            found.append([kind, sources, words[9], [words[index] for index in (2, 3, 5, 6)]])
            kind = sources = None
        else:
            fail(f"unparsed line in {report}: {line}")
    return found


def markers(args):
    """Child: check_drc in each window of the list on one database."""
    from openroad import Design, Tech

    windows = json.load(open(args.windows))
    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    design.evalTclString(f"set_thread_count {args.threads}")
    found = []
    for index, window in enumerate(windows):
        report = f"{args.out}.{index}.rpt"
        if os.path.exists(report):
            os.remove(report)
        design.evalTclString(f"drt::check_drc -box {{{' '.join(str(value) for value in window)}}} -output_file {report}")
        if not os.path.exists(report):
            fail(f"check_drc wrote no report for window {window} of {args.odb}")
        found.append(read_markers(report))
        os.remove(report)
        print(f"a1_route_check: {args.odb}: window {index + 1} of {len(windows)}, {len(found[-1])} markers", flush=True)
    json.dump(found, open(args.out, "w"))


def run_checks(args, windows, stem):
    """check_drc in the windows on A1 and A0, side by side in two child processes."""
    json.dump(windows, open(f"{stem}.windows.json", "w"))
    children = []
    for label, path in (("a1", args.odb), ("a0", args.base)):
        out = f"{stem}.{label}.json"
        if os.path.exists(out):
            os.remove(out)
        command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", os.path.abspath(__file__), "--markers",
                   "--odb", path, "--windows", f"{stem}.windows.json", "--out", out, "--report", args.report,
                   "--threads", str(max(1, args.threads // 2))]
        children.append((label, out, subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)))
    found = {}
    for label, out, child in children:
        log = child.communicate()[0]
        for line in log.splitlines():
            if line.startswith(("a1_route_check", "FAIL")) or "Error" in line or "ERROR" in line:
                print(line)
        if child.returncode != 0 or not os.path.exists(out):
            fail(f"the check of the {label} database ended with {child.returncode}")
        found[label] = json.load(open(out))
        if len(found[label]) != len(windows):
            fail(f"the check of the {label} database covered {len(found[label])} of {len(windows)} windows")
    return found


def new_markers(windows, found):
    """Markers of A1 that A0 lacks in the same window, each once."""
    new = []
    for a1_markers, a0_markers in zip(found["a1"], found["a0"]):
        before = [json.dumps(marker) for marker in a0_markers]
        for marker in a1_markers:
            if json.dumps(marker) in before:
                before.remove(json.dumps(marker))
            elif marker not in new:
                new.append(marker)
    return new


def spares_beside(path, base, found):
    """Spare cells that a marker points at: those with a pin on a net that the marker
    names, within SPARE_REACH of it, and, where base (the A0 database) is given, those
    whose pins A1 took off that net. The second kind covers a marker on a spare group's
    tie-low net, which A1 routes again once it takes spares off it (run r35: corner
    spacing on M2 on the tie-low net of a group whose gates and flops A1 used; leaving
    out only the spares still on the net gave the same marker at three attempts)."""
    names = set()
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    after = {}
    for kind, sources, layer, box in found:
        near = [round(float(value) * scale) for value in box]
        for source in sources.split():
            if not source.startswith("net:"):
                continue
            net = block.findNet(source[4:])
            if net is None:
                continue
            after[source[4:]] = {(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()}
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if not SPARE_CELL.match(inst.getName()):
                    continue
                cell = inst.getBBox()
                reach = max(near[0] - cell.xMax(), cell.xMin() - near[2], near[1] - cell.yMax(), cell.yMin() - near[3])
                if reach <= SPARE_REACH:
                    names.add(inst.getName())
    odb.dbDatabase.destroy(db)
    if base:
        db = odb.dbDatabase.create()
        odb.read_db(db, base)
        block = db.getChip().getBlock()
        for name, pins in sorted(after.items()):
            net = block.findNet(name)
            if net is None:
                continue
            for iterm in net.getITerms():
                pin = (iterm.getInst().getName(), iterm.getMTerm().getName())
                if SPARE_CELL.match(pin[0]) and pin not in pins:
                    names.add(pin[0])
        odb.dbDatabase.destroy(db)
    return sorted(names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="the database that a1_route.py wrote")
    parser.add_argument("--base", help="the A0 database")
    parser.add_argument("--nets", help="a1_nets.txt of the ECO")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=int(os.environ.get("NUM_CORES", "4")))
    parser.add_argument("--markers", action="store_true", help="child: check the windows of --windows")
    parser.add_argument("--windows")
    parser.add_argument("--out")
    parser.add_argument("--spares", help="file to which the spare cells beside new markers are added")
    args = parser.parse_args()
    if args.markers:
        markers(args)
        return
    if not args.base or not args.nets:
        fail("give --base and --nets")

    # new wiring: every rectangle of a routed net that A0 lacks
    names = [line.split()[1] for line in open(args.nets) if line.strip()]
    if not names:
        fail(f"no nets in {args.nets}")
    databases = []
    for path in (args.odb, args.base):
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        databases.append(db)
    a1, a0 = (db.getChip().getBlock() for db in databases)
    added = []
    for name in names:
        net = a1.findNet(name)
        if net is None:
            fail(f"{name} is not in {args.odb}")
        if net.getWire() is None:
            fail(f"{name} has no wiring in {args.odb}")
        before = a0.findNet(name)
        old = wiring(before.getWire()) if before is not None and before.getWire() is not None else set()
        added += [shape for shape in wiring(net.getWire()) - old]
    if not added:
        fail("the routed nets add no wiring")
    broken = [(name, groups) for name in names for groups in [opens(a1.findNet(name))] if groups]
    for name, groups in broken:
        print(f"a1_route_check: {name} is open: its pins fall into {len(groups)} groups: "
              + "; ".join(", ".join(group[:4]) for group in groups))
    print(f"a1_route_check: {len(names) - len(broken)} of {len(names)} routed nets joined, patches not counted")
    if broken:
        fail(f"{len(broken)} routed nets are open without their patches: {[name for name, groups in broken][:10]}")
    die = a1.getDieArea()
    windows = sorted({(max(die.xMin(), column * WINDOW - MARGIN), max(die.yMin(), row * WINDOW - MARGIN),
                       min(die.xMax(), (column + 1) * WINDOW + MARGIN), min(die.yMax(), (row + 1) * WINDOW + MARGIN))
                      for layer, *box in added
                      for column in range(box[0] // WINDOW, box[2] // WINDOW + 1)
                      for row in range(box[1] // WINDOW, box[3] // WINDOW + 1)})
    die = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
    for db in databases:
        odb.dbDatabase.destroy(db)
    print(f"a1_route_check: {len(added)} new rectangles of {len(names)} nets in {len(windows)} windows of "
          f"{WINDOW / 1000:.0f} um with {MARGIN / 1000:.0f} um margins")

    stem = os.path.splitext(args.report)[0]
    found = run_checks(args, windows, f"{stem}.grid")
    unique = new_markers(windows, found)
    total = (sum(len(window) for window in found["a1"]), sum(len(window) for window in found["a0"]))
    print(f"a1_route_check: {total[0]} markers on A1 and {total[1]} on A0 in the windows, {len(unique)} of A1's not on A0")

    # check_drc reports some markers only in a window where its own tiles cut the shapes
    # (same-net notches and end-of-line rules on A0 nets that are clean in a window centred
    # on them). Each new marker is therefore checked again in a window centred on it.
    if unique:
        centred = []
        for kind, sources, layer, box in unique:
            x = round((float(box[0]) + float(box[2])) * 500)
            y = round((float(box[1]) + float(box[3])) * 500)
            window = (max(die[0], x - CENTRED), max(die[1], y - CENTRED),
                      min(die[2], x + CENTRED), min(die[3], y + CENTRED))
            if window not in centred:
                centred.append(window)
        print(f"a1_route_check: {len(unique)} markers checked again in {len(centred)} windows centred on them")
        for kind, sources, layer, box in unique[:30]:
            print(f"a1_route_check:   window grid: {kind} on {layer}: {sources} at {box}")
        found = run_checks(args, centred, f"{stem}.centred")
        unique = new_markers(centred, found)
        windows = centred
    with open(args.report, "w") as report:
        report.write(f"# markers of check_drc on {args.odb} that {args.base} lacks, in {len(windows)} windows\n")
        for kind, sources, layer, box in unique:
            report.write(f"{kind} on {layer}: {sources} at ({box[0]}, {box[1]}) - ({box[2]}, {box[3]})\n")
    print(f"a1_route_check: {len(unique)} markers of A1 that A0 lacks in the centred windows")
    for kind, sources, layer, box in unique[:30]:
        print(f"a1_route_check:   {kind} on {layer}: {sources} at {box}")
    if unique:
        if args.spares:
            beside = spares_beside(args.odb, args.base, unique)
            with open(args.spares, "a") as listing:
                for name in beside:
                    listing.write(f"{name}\n")
            print(f"a1_route_check: spare cells beside the markers, added to {args.spares}: {', '.join(beside) or 'none'}")
        fail(f"{len(unique)} markers that A0 lacks ({args.report})")
    print("PASS a1_route_check: the new wiring adds no marker")


if __name__ == "__main__":
    main()
