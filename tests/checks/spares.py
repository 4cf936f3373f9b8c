import argparse
import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from check_scan import Report
from scan_stitch import APB_CLOCK, CORE_CLOCK

SETTINGS = ("SPARE_PREFIX", "SPARE_CELLS", "SPARE_VT", "SPARE_TIE", "SPARE_TIE_FANOUT", "SPARE_CLUSTERS", "SPARE_TIE_SPAN_UM")
PLACED = {"PLACED", "LOCKED", "FIXED"}
SUPPLY = {"POWER", "GROUND"}


def finish(report):
    print(f"spare check: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


def kind_of(base):
    return base.split("x")[0].lower()


def signal_terms(inst):
    return [term for term in inst.getITerms() if term.getSigType() not in SUPPLY]


def inputs_of(master):
    return [mterm for mterm in master.getMTerms() if mterm.getIoType() == "INPUT" and mterm.getSigType() not in SUPPLY]


def listing(items, count=3):
    if not items:
        return ""
    return f" [{', '.join(items[:count])}{', ...' if len(items) > count else ''}]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    args = parser.parse_args()
    report = Report()

    # settings
    missing = [name for name in SETTINGS if not os.environ.get(name, "").strip()]
    try:
        prefix = os.environ["SPARE_PREFIX"]
        flavour = os.environ["SPARE_VT"]
        tie_base = os.environ["SPARE_TIE"]
        tie_fanout = int(os.environ["SPARE_TIE_FANOUT"])
        clusters = int(os.environ["SPARE_CLUSTERS"])
        span_limit = float(os.environ["SPARE_TIE_SPAN_UM"])
        words = os.environ["SPARE_CELLS"].split()
        plan = [(words[index], int(words[index + 1])) for index in range(0, len(words), 2)]
        if missing or not plan or len(words) % 2 or tie_fanout < 1 or clusters < 1:
            raise ValueError("empty or odd values")
    except (KeyError, ValueError, IndexError) as error:
        report.check("settings", False, f"unset {' '.join(missing)}" if missing else f"unreadable, {error}")
        finish(report)
    report.check("settings", True, f"{clusters} clusters of {' '.join(f'{count} {base}' for base, count in plan)}, "
                 f"{tie_base} ties of up to {tie_fanout} loads, {flavour} threshold voltage")

    # database
    if not os.path.isfile(args.database):
        report.check("database", False, f"no database {args.database}")
        finish(report)
    # a damaged file aborts the process in read_db, with a nonzero status that make counts as a failure
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        report.check("database", False, f"{args.database} holds no block")
        finish(report)
    dbu = block.getDbUnitsPerMicron()
    report.check("database", True, f"{args.database}, block {block.getName()}")

    masters = {}
    for base in [base for base, _ in plan] + [tie_base]:
        masters[base] = db.findMaster(f"{base}_ASAP7_75t_{flavour}")
    absent = [f"{base}_ASAP7_75t_{flavour}" for base, master in masters.items() if master is None]
    report.check("library", not absent, f"{len(masters) - len(absent)} of {len(masters)} planned masters in the library, {len(absent)} missing{listing(absent)}")
    if absent:
        finish(report)

    # plan
    # the cluster, kind and planned master of every expected name
    inputs_per_cluster = sum(count * len(inputs_of(masters[base])) for base, count in plan)
    ties_per_cluster = math.ceil(inputs_per_cluster / tie_fanout)
    expected = {}
    for cluster in range(clusters):
        for base, count in plan + [(tie_base, ties_per_cluster)]:
            for copy in range(count):
                expected[f"{prefix}{cluster}_{kind_of(base)}_{copy}"] = (cluster, kind_of(base), masters[base].getName())
    tie_kind = kind_of(tie_base)
    sequential = {kind_of(base) for base, _ in plan if masters[base].isSequential()}

    found = {inst.getName(): inst for inst in block.getInsts() if inst.getName().startswith(prefix)}
    spares = {name: found[name] for name in expected if name in found}
    for base, count in plan + [(tie_base, ties_per_cluster)]:
        kind = kind_of(base)
        names = [name for name, (_, planned_kind, _) in expected.items() if planned_kind == kind]
        lost = [name for name in names if name not in spares]
        report.check(f"count {kind}", not lost, f"{len(names) - len(lost)} of {clusters} x {count}, {len(lost)} missing{listing(lost)}")
    incomplete = sorted({expected[name][0] for name in expected if name not in spares})
    report.check("clusters", not incomplete,
                 f"{clusters - len(incomplete)} of {clusters} complete with {ties_per_cluster} ties for {inputs_per_cluster} inputs each, "
                 f"{len(incomplete)} incomplete{listing([str(cluster) for cluster in incomplete], 8)}")
    stray = sorted(name for name in found if name not in expected)
    report.check("unexpected", not stray, f"{len(stray)} instances under {prefix} outside the plan{listing(stray)}")

    # spares that a metal-only fix has taken, listed in SPARE_USED, keep their master and place but leave the
    # checks of their connections below
    used = set(os.environ.get("SPARE_USED", "").split())
    unknown = sorted(used - set(spares))
    report.check("used", not unknown, f"{len(used)} spares listed as used, {len(unknown)} not in the plan{listing(unknown)}")
    free = {name: inst for name, inst in spares.items() if name not in used}

    # masters
    changed = [f"{name} {inst.getMaster().getName()} for {expected[name][2]}" for name, inst in sorted(spares.items())
               if inst.getMaster().getName() != expected[name][2]]
    report.check("masters", not changed, f"{len(spares) - len(changed)} of {len(spares)} on their planned master, {len(changed)} changed{listing(changed)}")

    # outputs
    loaded = []
    outputs = 0
    for name, inst in sorted(free.items()):
        if expected[name][1] == tie_kind:
            continue
        for term in signal_terms(inst):
            if term.getIoType() != "OUTPUT":
                continue
            outputs += 1
            net = term.getNet()
            if net is None:
                continue
            loads = [other for other in net.getITerms() if other.getId() != term.getId()]
            if loads or net.getBTerms():
                loaded.append(f"{name}/{term.getMTerm().getName()} on {net.getName()} with {len(loads)} pins and {len(net.getBTerms())} ports")
    report.check("outputs", not loaded, f"{outputs - len(loaded)} of {outputs} outputs open, {len(loaded)} loaded{listing(loaded, 2)}")

    # inputs
    # a tie cell named <prefix><cluster>_<tie kind>_<n> drives each input, on a net of that cluster's spares alone
    tie_name = re.compile(rf"{re.escape(prefix)}(\d+)_{re.escape(tie_kind)}_\d+$")
    tied = []
    stray_inputs = []
    for name, inst in sorted(free.items()):
        cluster = expected[name][0]
        for term in signal_terms(inst):
            if term.getIoType() != "INPUT":
                continue
            net = term.getNet()
            problem = None
            if net is None:
                problem = "open"
            else:
                drivers = [other for other in net.getITerms() if other.getIoType() != "INPUT"]
                match = tie_name.match(drivers[0].getInst().getName()) if len(drivers) == 1 else None
                others = [other.getInst().getName() for other in net.getITerms()
                          if other.getInst().getName() not in spares or expected[other.getInst().getName()][0] != cluster]
                if len(drivers) != 1:
                    problem = f"{len(drivers)} drivers"
                elif match is None or int(match.group(1)) != cluster or drivers[0].getMTerm().getName() != "L":
                    problem = f"driven by {drivers[0].getInst().getName()}/{drivers[0].getMTerm().getName()}"
                elif others or net.getBTerms():
                    problem = f"shared with{listing(others + [port.getName() for port in net.getBTerms()], 2)}"
            if problem:
                stray_inputs.append(f"{name}/{term.getMTerm().getName()} on {net.getName() if net else None} {problem}")
            else:
                tied.append(term)
    total = len(tied) + len(stray_inputs)
    report.check("inputs", not stray_inputs, f"{len(tied)} of {total} inputs on their cluster's tie nets, {len(stray_inputs)} not{listing(stray_inputs, 2)}")

    # tie nets
    crowded = []
    misnamed = []
    widest = (0.0, None)
    tie_nets = {}
    for name, inst in sorted(free.items()):
        if expected[name][1] != tie_kind:
            continue
        cluster = expected[name][0]
        number = name.rsplit("_", 1)[1]
        net = inst.findITerm("L").getNet() if inst.findITerm("L") else None
        if net is None or net.getName() != f"{prefix}{cluster}_tie_{number}":
            misnamed.append(f"{name} on {net.getName() if net else None}")
        if net is None:
            continue
        tie_nets[net.getName()] = net
        terms = list(net.getITerms())
        if len(terms) - 1 > tie_fanout:
            crowded.append(f"{net.getName()} {len(terms) - 1}")
        boxes = [term.getBBox() for term in terms]
        xs = [(box.xMin() + box.xMax()) / 2 for box in boxes]
        ys = [(box.yMin() + box.yMax()) / 2 for box in boxes]
        span = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
        if span >= widest[0]:
            widest = (span, net.getName())
    report.check("tie nets", not misnamed and not crowded,
                 f"{len(tie_nets)} nets, {len(misnamed)} not named after their tie cell{listing(misnamed, 2)}, "
                 f"{len(crowded)} above {tie_fanout} loads{listing(crowded, 2)}")
    report.check("tie span", widest[0] <= span_limit, f"largest {widest[0]:.2f} um on {widest[1]}, limit {span_limit:g} um")

    # scan and clock
    flops = [(name, inst) for name, inst in sorted(free.items()) if expected[name][1] in sequential]
    held = []
    tied_ids = {term.getId() for term in tied}
    for name, inst in flops:
        for pin in ("CLK", "SE", "SI"):
            term = inst.findITerm(pin)
            if term is None or term.getId() not in tied_ids:
                held.append(f"{name}/{pin} on {term.getNet().getName() if term and term.getNet() else None}")
    report.check("scan flops", not held, f"{len(flops)} spare flops, {len(held)} CLK, SE or SI pins off their tie net{listing(held, 2)}")

    ports = [port for port in block.getBTerms()
             if port.getName() in (CORE_CLOCK, APB_CLOCK, "scan_en") or port.getName().startswith(("scan_in", "scan_out"))]
    unfound = [name for name in (CORE_CLOCK, APB_CLOCK, "scan_en") if block.findBTerm(name) is None]
    tree = [inst for inst in block.getInsts() if inst.getName().startswith(("clkbuf_", "delaybuf_"))
            or inst.getMaster().getName().startswith("ICG")]
    guarded = {port.getNet().getId(): port.getName() for port in ports if port.getNet()}
    for inst in tree:
        for term in signal_terms(inst):
            if term.getNet():
                guarded.setdefault(term.getNet().getId(), inst.getName())
    touching = [f"{name}/{term.getMTerm().getName()} with {guarded[term.getNet().getId()]}"
                for name, inst in sorted(free.items()) for term in signal_terms(inst)
                if term.getNet() and term.getNet().getId() in guarded]
    report.check("clock and scan nets", not touching and not unfound,
                 f"{len(touching)} spare pins on the nets of {len(tree)} clock-tree cells and {len(ports)} clock and scan ports"
                 f"{listing(touching, 2)}{f', no port {unfound}' if unfound else ''}")

    # dont_touch
    loose = [name for name, inst in sorted(free.items()) if expected[name][1] not in sequential and not inst.isDoNotTouch()]
    loose += [name for name, net in sorted(tie_nets.items()) if not net.isDoNotTouch()]
    fixed = sum(1 for name in free if expected[name][1] not in sequential) + len(tie_nets)
    report.check("dont_touch", not loose, f"{fixed - len(loose)} of {fixed} gates, tie cells and tie nets dont_touch, {len(loose)} not{listing(loose)}")

    # supplies
    # a dont_touch cell created before global_connect keeps its supply pins open
    floating = []
    for name, inst in sorted(spares.items()):
        for term in inst.getITerms():
            if term.getSigType() in ("POWER", "GROUND") and (term.getNet() is None or term.getNet().getSigType() != term.getSigType()):
                floating.append(f"{name}/{term.getMTerm().getName()}")
    report.check("supplies", not floating, f"{len(floating)} spare supply pins open or on a signal net{listing(floating)}")

    # placement
    core = block.getCoreArea()
    astray = []
    for name, inst in sorted(spares.items()):
        box = inst.getBBox()
        inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()
        if inst.getPlacementStatus() not in PLACED or not inside:
            astray.append(f"{name} {inst.getPlacementStatus()}")
    report.check("placement", not astray, f"{len(spares) - len(astray)} of {len(spares)} placed inside the core, {len(astray)} not{listing(astray)}")

    finish(report)


if __name__ == "__main__":
    main()
