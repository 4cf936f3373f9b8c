import argparse
import fnmatch
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import macros as macro_plan
import pins as pin_plan

UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.005
MIN_ROW_WIDTH_UM = 14.0
FACING_DISTANCE_UM = 40.0
TOP_LAYER = "M7"
PIN_LAYERS = {"M4", "M5"}
LEGAL_ORIENTATIONS = {"R0", "MY", "MX", "R180"}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, ok, detail):
        self.failures += 0 if ok else 1
        print(f"{'pass' if ok else 'FAIL'} {name}: {detail}")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def is_filler(master):
    return master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER", "ENDCAP_PRE", "ENDCAP_POST") or master.getName().startswith("TAPCELL")


def bbox(obj):
    box = obj.getBBox()
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def area_um2(block, box):
    return box.dx() * box.dy() / block.getDbUnitsPerMicron() ** 2


def pin_side(inst):
    box = bbox(inst)
    xs = [term.getBBox().xMin() + term.getBBox().xMax() for term in inst.getITerms() if term.getSigType() not in ("POWER", "GROUND")]
    middle = sum(xs) / len(xs) / 2
    return "west" if middle < (box.xMin() + box.xMax()) / 2 else "east"


def check_outline(report, block, halo):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    aspect = die.dx() / die.dy()
    report.check("aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE and die.dx() > die.dy(),
                 f"die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, width/height {aspect:.4f}, long edge north")

    cells = sum(area_um2(block, bbox(inst)) for inst in block.getInsts() if not inst.getMaster().isBlock() and not is_filler(inst.getMaster()))
    blocks = sum(area_um2(block, bbox(inst)) for inst in block.getInsts() if inst.getMaster().isBlock())
    utilization = 100 * (cells + blocks) / area_um2(block, core)
    report.check("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                 f"{utilization:.2f}% of the core ({cells:.0f} um2 cells, {blocks:.0f} um2 macros)")

    narrow = [row.getName() for row in block.getRows() if row.getBBox().dx() < MIN_ROW_WIDTH_UM * dbu]
    report.check("rows", not narrow, f"{len(narrow)} rows narrower than {MIN_ROW_WIDTH_UM} um")

    macro_boxes = [bbox(inst) for inst in block.getInsts() if inst.getMaster().isBlock()]
    reach = round(halo * dbu)
    crowded = 0
    for row in block.getRows():
        box = row.getBBox()
        for macro in macro_boxes:
            if box.xMin() < macro.xMax() + reach and box.xMax() > macro.xMin() - reach and box.yMin() < macro.yMax() + reach and box.yMax() > macro.yMin() - reach:
                crowded += 1
    report.check("halo rows", crowded == 0, f"{crowded} rows within {halo} um of a macro")


def check_macros(report, block, halo, keepout):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    tech = block.getDb().getTech()
    placed = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    try:
        macro_plan.find_macros(block)
        report.check("macro names", True, f"{len(placed)} macros found by master and instance name")
    except SystemExit as error:
        report.check("macro names", False, str(error))

    grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1
    m4_grid = block.findTrackGrid(tech.findLayer("M4"))
    m4_origin, _, m4_pitch = m4_grid.getGridPatternY(0)
    for inst in placed:
        box = bbox(inst)
        name = inst.getName()
        inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()
        on_grid = box.xMin() % grid == 0 and box.yMin() % grid == 0
        pins_on_track = all((term.getBBox().yCenter() - m4_origin) % m4_pitch == 0 for term in inst.getITerms() if term.getSigType() not in ("POWER", "GROUND"))
        legal = inst.getOrient() in LEGAL_ORIENTATIONS and inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
        report.check(f"macro {name}", inside and on_grid and pins_on_track and legal,
                     f"{inst.getOrient()} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}), inside core {inside}, on grid {on_grid}, M4 pins on tracks {pins_on_track}, fixed and legal {legal}")

    overlaps = [(a.getName(), b.getName()) for i, a in enumerate(placed) for b in placed[i + 1:] if overlap(bbox(a), bbox(b))]
    report.check("macro overlap", not overlaps, f"{len(overlaps)} overlapping pairs {overlaps[:3]}")

    # pin edges face each other or open rows, never a macro's back
    for inst in placed:
        side = pin_side(inst)
        box = bbox(inst)
        ahead = []
        for other in placed:
            if other is inst:
                continue
            other_box = bbox(other)
            if other_box.yMax() <= box.yMin() or other_box.yMin() >= box.yMax():
                continue
            gap = other_box.xMin() - box.xMax() if side == "east" else box.xMin() - other_box.xMax()
            if 0 <= gap <= FACING_DISTANCE_UM * dbu:
                ahead.append((gap, other))
        if ahead:
            gap, other = min(ahead, key=lambda item: item[0])
            facing = pin_side(other) == ("west" if side == "east" else "east")
            report.check(f"pin edge {inst.getName()}", facing, f"pins {side} face {other.getName()} {gap / dbu:.2f} um away, {'its pin edge' if facing else 'its back'}")
        else:
            report.check(f"pin edge {inst.getName()}", True, f"pins {side} face rows")

    # pin edge keep-outs
    rows = [row.getBBox() for row in block.getRows()]
    width = round(keepout * dbu)
    for inst in placed:
        box = bbox(inst)
        if pin_side(inst) == "west":
            strip = odb.Rect(box.xMin() - width, box.yMin(), box.xMin(), box.yMax())
        else:
            strip = odb.Rect(box.xMax(), box.yMin(), box.xMax() + width, box.yMax())
        crowded = sum(1 for row in rows if overlap(row, strip))
        report.check(f"keep-out {inst.getName()}", crowded == 0, f"{crowded} rows within {keepout} um of the pin edge")

    # columns
    columns = {}
    for inst in placed:
        box = bbox(inst)
        columns.setdefault((box.xMin(), box.xMax()), []).append(box)
    for (x_min, _), boxes in sorted(columns.items()):
        extent = max(b.yMax() for b in boxes) - min(b.yMin() for b in boxes)
        limit = core.dy() - 2 * round(halo * dbu)
        report.check(f"stack at x {x_min / dbu:.2f}", extent <= limit, f"{len(boxes)} macros, {extent / dbu:.2f} um of a {limit / dbu:.2f} um limit")

    # eastern bank column unmirrored at the core's edge, western column mirrored
    try:
        banks = macro_plan.find_macros(block)["bank"]
        east = [banks[index] for index in (0, 1)]
        west = [banks[index] for index in (2, 3)]
        ok = all(inst.getOrient() == "R0" and bbox(inst).xMax() == core.xMax() for inst in east)
        ok &= all(inst.getOrient() == "MY" and bbox(inst).xMax() < bbox(east[0]).xMin() for inst in west)
        report.check("pattern banks", ok, "banks 0 and 1 unmirrored at the east edge, banks 2 and 3 mirrored west of them")
    except SystemExit:
        report.check("pattern banks", False, "banks not found")


def check_cells_clear_of_halos(report, block, halo):
    dbu = block.getDbUnitsPerMicron()
    reach = round(halo * dbu)
    macro_boxes = [bbox(inst) for inst in block.getInsts() if inst.getMaster().isBlock()]
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = bbox(inst)
        for macro in macro_boxes:
            if box.xMin() < macro.xMax() + reach and box.xMax() > macro.xMin() - reach and box.yMin() < macro.yMax() + reach and box.yMax() > macro.yMin() - reach:
                intruders.append(inst.getName())
                break
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    report.check("halo cells", not intruders, f"{len(intruders)} cells within {halo} um of a macro {intruders[:3]}")
    report.check("placed", not unplaced, f"{len(unplaced)} unplaced instances {unplaced[:3]}")


def check_pins(report, block):
    die = block.getDieArea()
    expected = {}
    for edge, patterns in pin_plan.EDGES.items():
        for pattern in patterns:
            expected.setdefault(pattern, edge)
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        base = pin_plan.bit_key(name)[0]
        edge = next((edge for pattern, edge in expected.items() if fnmatch.fnmatchcase(base, pattern)), None)
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                sides = {
                    "west": box.xMin() == die.xMin(),
                    "east": box.xMax() == die.xMax(),
                    "south": box.yMin() == die.yMin(),
                    "north": box.yMax() == die.yMax(),
                }
                if edge is None or not sides[edge] or box.getTechLayer().getName() not in PIN_LAYERS:
                    wrong.append(f"{name} on {box.getTechLayer().getName()}")
        if not bterm.getBPins():
            wrong.append(f"{name} unplaced")
    report.check("pin sides", not wrong, f"{len(wrong)} misplaced pins {wrong[:4]}")


def check_layers(report, block):
    tech = block.getDb().getTech()
    routing = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    cuts = [layer.getName() for layer in tech.getLayers() if layer.getType() == "CUT"]
    top = routing[-1] if routing else None
    settings = (os.environ.get("MIN_ROUTING_LAYER"), os.environ.get("MAX_ROUTING_LAYER"))
    report.check("routing layers", top == TOP_LAYER and settings == ("M2", TOP_LAYER) and not {"V7", "V8", "V9"} & set(cuts),
                 f"technology tops out at {top}, flow routes {settings[0]} to {settings[1]}")

    high = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer.getRoutingLevel() > tech.findLayer(TOP_LAYER).getRoutingLevel():
                    high.append(net.getName())
    report.check("grid layers", not high, f"{len(high)} supply shapes above {TOP_LAYER}")


def check_scan(report, block):
    flops = [inst for inst in block.getInsts() if re.match(r"^(DFF|SDF)", inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")]
    enable = block.findBTerm("scan_en")
    sources = set()
    unreached = []
    for inst in flops:
        if plain and inst.getName() in plain:
            continue
        net = inst.findITerm("SE").getNet()
        inversions = 0
        for _ in range(64):
            if net is None or (enable is not None and net == enable.getNet()):
                break
            drivers = [term for term in net.getITerms() if term.isOutputSignal()]
            if len(drivers) != 1 or not re.match(r"^(BUF|INV|HB)", drivers[0].getInst().getMaster().getName()):
                net = None
                break
            inversions += drivers[0].getInst().getMaster().getName().startswith("INV")
            net = drivers[0].getInst().findITerm("A").getNet()
        if net is None or enable is None or net != enable.getNet() or inversions % 2:
            unreached.append(inst.getName())
        else:
            sources.add(net.getName())
    report.check("scan flops", flops and not plain, f"{len(flops) - len(plain)} scan flops, {len(plain)} plain flops {plain[:3]}")
    report.check("scan enable", flops and not unreached, f"{len(unreached)} scan flops whose SE is not driven from scan_en {unreached[:3]}")


def check_supplies(report, block):
    loose = []
    for inst in block.getInsts():
        for term in inst.getITerms():
            if term.getSigType() in ("POWER", "GROUND"):
                net = term.getNet()
                if net is None or net.getSigType() != term.getSigType():
                    loose.append(f"{inst.getName()}/{term.getMTerm().getName()}")
    report.check("supply pins", not loose, f"{len(loose)} unconnected supply pins {loose[:3]}")

    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        pins = [box for bterm in (net.getBTerms() if net else []) for bpin in bterm.getBPins() for box in bpin.getBoxes() if box.getTechLayer().getName() == TOP_LAYER]
        report.check(f"{name} pins", bool(pins), f"{len(pins)} {TOP_LAYER} block pins")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed")
    parser.add_argument("--floorplan", default=os.environ.get("FLOORPLAN_ODB"))
    args = parser.parse_args()
    halo = float(os.environ["MACRO_HALO_UM"])
    keepout = float(os.environ["PIN_EDGE_KEEPOUT_UM"])

    report = Report()
    report.check("settings", float(os.environ["CORE_UTILIZATION"]) == UTILIZATION_PCT and float(os.environ["DIE_ASPECT"]) == ASPECT,
                 f"CORE_UTILIZATION {os.environ['CORE_UTILIZATION']}, DIE_ASPECT {os.environ['DIE_ASPECT']}")

    _, floorplan = load(args.floorplan)
    check_outline(report, floorplan, halo)

    _, placed = load(args.placed)
    check_macros(report, placed, halo, keepout)
    check_cells_clear_of_halos(report, placed, halo)
    check_pins(report, placed)
    check_layers(report, placed)
    check_scan(report, placed)
    check_supplies(report, placed)

    print(f"floorplan check: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
