import os
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
used = set(os.environ.get("SPARE_USED", "").split())
wired = os.environ.get("PICTURE_NETS", "").split()

# one line per instance: unit, box in um
# combinational cells of the flat netlist carry no unit prefix and count as "top"
with open(sys.argv[2], "w") as out:
    die = block.getDieArea()
    out.write(f"die {die.xMin() / dbu} {die.yMin() / dbu} {die.xMax() / dbu} {die.yMax() / dbu}\n")
    clusters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith("TAPCELL"):
            continue
        if master.isBlock():
            kind = "macro"
        else:
            name = inst.getName()
            kind = name.split(".")[0] if "." in name else "top"
            # cells of a functional ECO, marked apart from their unit
            if name.startswith("eco_") and not name.startswith("eco_fill_"):
                kind = "eco"
            # spare cells, and each spare cluster's outline
            if name.startswith("spare_"):
                kind = "eco" if name in used else "spare"
                clusters.setdefault(name.split("_")[1], []).append(inst.getBBox())
        box = inst.getBBox()
        out.write(f"{kind} {box.xMin() / dbu} {box.yMin() / dbu} {box.xMax() / dbu} {box.yMax() / dbu}\n")
    for boxes in clusters.values():
        x0 = min(box.xMin() for box in boxes) / dbu
        y0 = min(box.yMin() for box in boxes) / dbu
        x1 = max(box.xMax() for box in boxes) / dbu
        y1 = max(box.yMax() for box in boxes) / dbu
        out.write(f"cluster {x0} {y0} {x1} {y1}\n")
    # the power grid's M7 straps, which carry the block's supply pins
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia() or wire.getTechLayer().getName() != "M7":
                    continue
                out.write(f"grid {wire.xMin() / dbu} {wire.yMin() / dbu} {wire.xMax() / dbu} {wire.yMax() / dbu}\n")
    # the wires of the nets that a fix changed, by layer
    for name in wired:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"picture: no net {name}")
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if not shape.isVia():
                    box = f"{shape.xMin() / dbu} {shape.yMin() / dbu} {shape.xMax() / dbu} {shape.yMax() / dbu}"
                    out.write(f"wire_{shape.getTechLayer().getName()} {box}\n")
