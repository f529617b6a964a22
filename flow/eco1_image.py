#!/usr/bin/env python3
"""List the boxes of a placed change for layout_image.py: the start block's macros and
cells, and the change's new cells over them."""

import argparse

import odb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="placed database of the change")
    parser.add_argument("--cells", required=True, help="new cells, one a line")
    parser.add_argument("--out", required=True, help="box list to write")
    arguments = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()
    new = {line.strip() for line in open(arguments.cells) if line.strip()}

    def box(kind, rect):
        return f"{kind} {rect.xMin()} {rect.yMin()} {rect.xMax()} {rect.yMax()}"

    lines = [box("die", block.getDieArea())]
    changed = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            lines.append(box("macro", inst.getBBox()))
        elif inst.getName() in new:
            kind = "change_clock" if inst.getName().startswith("eco1_clock") else "change"
            changed.append(box(kind, inst.getBBox()))
        elif master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        else:
            lines.append(box("cell", inst.getBBox()))
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines + changed) + "\n")
    print(f"eco1_image: {len(changed)} new cells drawn")


if __name__ == "__main__":
    main()
