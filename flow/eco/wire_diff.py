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
