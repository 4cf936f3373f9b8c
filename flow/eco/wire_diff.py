import sys
from collections import Counter

import odb


def net_shapes(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    shapes = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        found = set()
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            piece = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(piece):
                    shape = piece.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        layer = via.getName()
                    else:
                        layer = shape.getTechLayer().getName()
                    found.add((layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
            # the path iterator leaves out patches, so they are decoded, relative to the last point
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                if opcode == odb.dbWireDecoder.PATH:
                    layer = decoder.getLayer().getName()
                elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                    x, y = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
                elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
                    via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
                    layer = via.getTopLayer().getName() if via.getBottomLayer().getName() == layer else via.getBottomLayer().getName()
                elif opcode in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                    sys.exit(f"wires: {net.getName()} has a branch, whose patches this comparison cannot place")
                elif opcode == odb.dbWireDecoder.RECT:
                    start = decoder.getJunctionId()
                    x1, y1, x2, y2 = [wire.getData(start + offset) for offset in range(4)]
                    found.add((layer, x + x1, y + y1, x + x2, y + y2))
        shapes[net.getName()] = found
    return shapes, block.getDbUnitsPerMicron()


base, dbu = net_shapes(sys.argv[1])
patched, _ = net_shapes(sys.argv[2])
changed = sorted(name for name in set(base) | set(patched) if base.get(name, set()) != patched.get(name, set()))
layers = Counter()
print(f"{'net':32} {'removed':>8} {'added':>8}  layers of the change")
for name in changed:
    removed = base.get(name, set()) - patched.get(name, set())
    added = patched.get(name, set()) - base.get(name, set())
    names = sorted({shape[0] for shape in removed | added})
    for layer in names:
        layers[layer] += 1
    print(f"{name:32} {len(removed):8} {len(added):8}  {' '.join(names)}")
print(f"nets with changed wires  {len(changed)}")
print("layers and vias changed  " + " ".join(f"{layer}:{count}" for layer, count in sorted(layers.items())))
