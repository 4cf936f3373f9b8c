import math
import os

import odb
from openroad import Design, Tech

env = os.environ
build = env.get("BUILD", "build/flow")
scan_odb = env.get("SCAN_ODB", f"{build}/scan.odb")
spares_odb = env.get("SPARES_ODB", f"{build}/spares.odb")
reports = env.get("REPORTS", f"{build}/reports")
prefix = env["SPARE_PREFIX"]
flavour = env["SPARE_VT"]
tie_name = env["SPARE_TIE"]
tie_fanout = int(env["SPARE_TIE_FANOUT"])
pitch_um = float(env["SPARE_PITCH_UM"])
clusters_wanted = int(env["SPARE_CLUSTERS"])
edge_margin_um = float(env["SPARE_EDGE_MARGIN_UM"])
control_units = env["SPARE_CONTROL_UNITS"].split()
cell_words = env["SPARE_CELLS"].split()
cluster_cells = [(cell_words[index], int(cell_words[index + 1])) for index in range(0, len(cell_words), 2)]
# rows of the packed cluster before legalization, so that the legalizer finds it sites close together
pack_width_um = 3.0


def kind_of(base):
    # NAND2x1 -> nand2, TIELOx1 -> tielo
    return base.split("x")[0].lower()


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


tech = Tech()
design = Design(tech)
design.readDb(scan_odb)
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()
if any(inst.getName().startswith(prefix) for inst in block.getInsts()):
    raise SystemExit(f"spares: {scan_odb} holds spares already")

masters = {}
for base, _ in cluster_cells + [(tie_name, 0)]:
    master = db.findMaster(f"{base}_ASAP7_75t_{flavour}")
    if master is None:
        raise SystemExit(f"spares: no cell {base}_ASAP7_75t_{flavour} in the kit")
    masters[base] = master

# rows, for points that cells can stand on
rows = []
for row in block.getRows():
    box = row.getBBox()
    rows.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def on_rows(x, y, box):
    # the row point nearest (x, y) inside box, or None
    best = None
    for x1, y1, x2, y2 in rows:
        if y2 <= box[1] or y1 >= box[3] or x2 <= box[0] or x1 >= box[2]:
            continue
        px = min(max(x, max(x1, box[0])), min(x2, box[2]))
        py = (y1 + y2) // 2
        if not box[1] <= py <= box[3]:
            continue
        distance = abs(px - x) + abs(py - y)
        if best is None or distance < best[0]:
            best = (distance, px, py)
    return None if best is None else best[1:]


# base grid
# one cluster in each tile of the core that holds rows, at the row point nearest the tile's centre
core = block.getCoreArea()
columns = max(1, round((core.xMax() - core.xMin()) / (pitch_um * dbu)))
lines = max(1, round((core.yMax() - core.yMin()) / (pitch_um * dbu)))
tile_x = (core.xMax() - core.xMin()) / columns
tile_y = (core.yMax() - core.yMin()) / lines
points = []
for line in range(lines):
    for column in range(columns):
        box = (int(core.xMin() + column * tile_x), int(core.yMin() + line * tile_y),
               int(core.xMin() + (column + 1) * tile_x), int(core.yMin() + (line + 1) * tile_y))
        point = on_rows((box[0] + box[2]) // 2, (box[1] + box[3]) // 2, box)
        if point is not None:
            points.append((point, "grid"))
grid_clusters = len(points)
if grid_clusters == 0 or grid_clusters > clusters_wanted:
    raise SystemExit(f"spares: the grid of {pitch_um} um gives {grid_clusters} clusters, more than the {clusters_wanted} planned")

# control logic
# the further clusters go to the control units in turn, each to the unit's register that lies furthest from
# every cluster so far; only registers keep their unit's name in the flat netlist
control = {unit: sorted((inst.getName(), centre(inst)) for inst in block.getInsts() if inst.getName().split(".")[0] == unit)
           for unit in control_units}
empty = [unit for unit, cells in control.items() if not cells]
if empty:
    raise SystemExit(f"spares: no cells of {' '.join(empty)}")
inner = (int(core.xMin() + edge_margin_um * dbu), int(core.yMin() + edge_margin_um * dbu),
         int(core.xMax() - edge_margin_um * dbu), int(core.yMax() - edge_margin_um * dbu))
turn = 0
while len(points) < clusters_wanted:
    unit = control_units[turn % len(control_units)]
    turn += 1
    nearest = [min(abs(x - px) + abs(y - py) for (px, py), _ in points) for _, (x, y) in control[unit]]
    index = max(range(len(nearest)), key=lambda item: (nearest[item], -item))
    name, (x, y) = control[unit][index]
    point = on_rows(min(max(x, inner[0]), inner[2]), min(max(y, inner[1]), inner[3]), inner)
    if point is None:
        raise SystemExit(f"spares: no row near {name}")
    points.append((point, unit))

# cells
# every input of a cluster is tied low by a tie cell of the same cluster with at most SPARE_TIE_FANOUT loads;
# gates and tie cells are dont_touch, so that no repair resizes, buffers or removes them, and the flop is
# left free, since the tree builder stops on a dont_touch register (ODB-0370) and never sees a flop whose
# clock pin is tied
site_width = block.getRows()[0].getSite().getWidth()
row_height = block.getRows()[0].getSite().getHeight()
added = []
wanted = {}
for number, ((x, y), reason) in enumerate(points):
    cells = []
    for base, count in cluster_cells:
        for copy in range(count):
            inst = odb.dbInst_create(block, masters[base], f"{prefix}{number}_{kind_of(base)}_{copy}")
            cells.append(inst)
    inputs = [term for inst in cells for term in inst.getITerms() if term.isInputSignal()]
    ties = []
    groups = math.ceil(len(inputs) / tie_fanout)
    for group in range(groups):
        tie = odb.dbInst_create(block, masters[tie_name], f"{prefix}{number}_{kind_of(tie_name)}_{group}")
        net = odb.dbNet_create(block, f"{prefix}{number}_tie_{group}")
        tie.findITerm("L").connect(net)
        for term in inputs[group * len(inputs) // groups:(group + 1) * len(inputs) // groups]:
            term.connect(net)
        ties.append(tie)
    members = ties[:1] + cells + ties[1:]

    # packed rows around the point, alternately above and below it
    offset_x = 0
    row_index = 0
    for inst in members:
        width = inst.getMaster().getWidth()
        if offset_x > 0 and offset_x + width > pack_width_um * dbu:
            offset_x = 0
            row_index += 1
        step = (row_index + 1) // 2 * (1 if row_index % 2 else -1)
        px = x - int(pack_width_um * dbu / 2) + offset_x
        px -= (px - core.xMin()) % site_width
        py = y - row_height // 2 + step * row_height
        inst.setLocation(px, py)
        inst.setPlacementStatus("PLACED")
        wanted[inst.getName()] = (px, py)
        offset_x += width
        added.append(inst)

# legal placement
# every cell placed before keeps its site, so the placement's timing stands
locked = []
for inst in block.getInsts():
    if inst.getPlacementStatus() == "PLACED" and not inst.getName().startswith(prefix):
        inst.setPlacementStatus("LOCKED")
        locked.append(inst)
design.evalTclString("detailed_placement")
for inst in locked:
    inst.setPlacementStatus("PLACED")
design.evalTclString("check_placement -verbose")

# supplies, then dont_touch
# global_connect passes over dont_touch cells, so the spares get their supplies first
design.evalTclString("global_connect")
for inst in added:
    if not inst.getMaster().isSequential():
        inst.setDoNotTouch(True)
for net in block.getNets():
    if net.getName().startswith(prefix):
        net.setDoNotTouch(True)

displacement = max(abs(inst.getLocation()[0] - wanted[inst.getName()][0]) + abs(inst.getLocation()[1] - wanted[inst.getName()][1])
                   for inst in added) / dbu
odb.write_db(block.getDataBase(), spares_odb)

# figures
spares = [inst for inst in block.getInsts() if inst.getName().startswith(prefix)]
logic = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not inst.getName().startswith(prefix)
         and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER"))]
area = lambda insts: sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts) / dbu / dbu
logic_area = area(logic)
spare_area = area(spares)
kinds = {}
for inst in spares:
    kind = inst.getName()[len(prefix):].split("_")[1]
    kinds.setdefault(kind, []).append(inst)

# reach: the largest Manhattan distance from a logic cell to the nearest spare of each kind, in 1 um buckets
buckets = {}
for inst in logic:
    x, y = centre(inst)
    unit = inst.getName().split(".")[0] if "." in inst.getName() else "top"
    buckets.setdefault((x // dbu, y // dbu), set()).add(unit)
regions = sorted({unit for units in buckets.values() for unit in units})
reach = {}
for kind, insts in kinds.items():
    places = [(x / dbu, y / dbu) for x, y in map(centre, insts)]
    for (bx, by), units in buckets.items():
        distance = min(abs(bx + 0.5 - px) + abs(by + 0.5 - py) for px, py in places)
        for unit in units | {"all"}:
            reach[(kind, unit)] = max(reach.get((kind, unit), 0.0), distance)

with open(f"{reports}/spares.txt", "w") as handle:
    handle.write(f"clusters          {len(points)} ({grid_clusters} on the {pitch_um:g} um grid, {len(points) - grid_clusters} in control units)\n")
    handle.write(f"spare cells       {len(spares)}\n")
    handle.write(f"spare area um2    {spare_area:.2f} of {logic_area:.2f} logic ({100 * spare_area / logic_area:.2f}%)\n")
    handle.write(f"legalization      {displacement:.2f} um largest move\n\n")
    handle.write(f"{'kind':<8}{'cells':>6}{'um2':>9}" + "".join(f"{region[:14]:>15}" for region in ["all"] + regions) + "\n")
    for kind in sorted(kinds):
        handle.write(f"{kind:<8}{len(kinds[kind]):>6}{area(kinds[kind]):>9.2f}" +
                     "".join(f"{reach[(kind, region)]:>15.1f}" for region in ["all"] + regions) + "\n")
    handle.write("\ncluster  x_um     y_um     reason\n")
    for number, ((x, y), reason) in enumerate(points):
        handle.write(f"{number:<8} {x / dbu:<8.2f} {y / dbu:<8.2f} {reason}\n")
print(open(f"{reports}/spares.txt").read())
