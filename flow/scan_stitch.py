import json
import math
import os
import re

import odb
from openroad import Design, Tech

CORE_CLOCK = "clk"
APB_CLOCK = "apb_clk"
CORE_CHAINS = 7
SYNC_MODULE = "sync_2ff"
PASS_CELLS = re.compile(r"^(BUF|INV|HB)")


def is_scan_flop(inst):
    master = inst.getMaster()
    return master.findMTerm("SI") is not None and master.findMTerm("QN") is not None


def driver(net):
    drivers = [term for term in net.getITerms() if term.isOutputSignal()]
    return drivers[0] if len(drivers) == 1 else None


def single_input(inst):
    inputs = [term for term in inst.getITerms() if term.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


def clock_path(inst):
    # the clock port behind a flop's CLK, through clock gates, buffers and inverters
    net = inst.findITerm("CLK").getNet()
    inversions = 0
    gated = False
    for _ in range(64):
        if net is None:
            return None, inversions, gated
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0], inversions, gated
        term = driver(net)
        if term is None:
            return None, inversions, gated
        cell = term.getInst()
        if cell.getMaster().findMTerm("GCLK") is not None:
            upstream = cell.findITerm("CLK")
            gated = True
        else:
            upstream = single_input(cell)
            if upstream is None or not PASS_CELLS.match(cell.getMaster().getName()):
                return None, inversions, gated
            inversions += cell.getMaster().getName().startswith("INV")
        net = upstream.getNet()
    return None, inversions, gated


def clock_domain(inst):
    port, inversions, _ = clock_path(inst)
    if port is None:
        return None
    return ("~" if inversions % 2 else "") + port


def flop_loads(net, pin):
    # flop pins reached from a net through buffers and inverters
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            cell = term.getInst()
            if is_scan_flop(cell):
                if term.getMTerm().getName() == pin:
                    found.append(cell)
            elif PASS_CELLS.match(cell.getMaster().getName()) and single_input(cell) is not None:
                outputs = [out for out in cell.getITerms() if out.isOutputSignal()]
                pending.extend(out.getNet() for out in outputs)
    return found


def synchronizers(block, design_json):
    # the wrappers' instance names and first-stage register come from the RTL, and the second stage from the netlist
    design = json.load(open(design_json))
    root = os.path.dirname(os.path.abspath(design_json))
    wrappers = set()
    first_register = None
    for path in design["files"]:
        text = open(os.path.join(root, path)).read()
        wrappers.update(re.findall(rf"\b{SYNC_MODULE}\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", text, re.S))
        body = re.search(rf"\bmodule\s+{SYNC_MODULE}\b(.*?)\bendmodule", text, re.S)
        if body:
            assignment = re.search(r"(\w+)\s*<=\s*d\s*;", body.group(1))
            first_register = assignment.group(1) if assignment else None
    if not wrappers or first_register is None:
        raise SystemExit(f"scan: no {SYNC_MODULE} instances or first stage found in the RTL of {design_json}")

    pattern = re.compile(rf"(^|\.)({'|'.join(sorted(wrappers))})\.{first_register}($|[$\[])")
    pairs = {}
    for inst in block.getInsts():
        match = pattern.search(inst.getName())
        if not match or not is_scan_flop(inst):
            continue
        seconds = [flop for flop in flop_loads(inst.findITerm("QN").getNet(), "D") if flop != inst]
        if len(seconds) != 1:
            raise SystemExit(f"scan: first stage {inst.getName()} feeds {len(seconds)} flops, expected its second stage alone")
        pairs[inst.getName()] = (inst, seconds[0])
        wrappers.discard(match.group(2))
    if wrappers:
        raise SystemExit(f"scan: no first stage found in the netlist for {' '.join(sorted(wrappers))}")
    return pairs


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def units_of(flops, pairs):
    # a synchronizer's first stage goes straight ahead of its second stage, so that it feeds nothing else and never ends a chain
    firsts = {first.getName(): second.getName() for first, second in pairs.values()}
    seconds = {second: pairs[first][0] for first, second in firsts.items()}
    units = []
    for inst in flops:
        if inst.getName() in firsts:
            continue
        members = [seconds[inst.getName()], inst] if inst.getName() in seconds else [inst]
        units.append((*centre(inst), members))
    return units


def split_by_x(units, count):
    units = sorted(units, key=lambda unit: (unit[0], unit[1]))
    total = sum(len(unit[2]) for unit in units)
    groups = [[] for _ in range(count)]
    taken = 0
    group = 0
    for unit in units:
        if group < count - 1 and taken >= round(total * (group + 1) / count):
            group += 1
        groups[group].append(unit)
        taken += len(unit[2])
    return groups


def is_free(unit):
    return not clock_path(unit[2][-1])[2]


def lend_free_units(groups):
    # a chain must end on a flop whose clock passes no gate (see serpentine), so a group without one takes the
    # nearest from a neighbouring group that has more than one; a slab of gated registers can hold none
    for index, group in enumerate(groups):
        if any(is_free(unit) for unit in group):
            continue
        low = min(unit[0] for unit in group)
        high = max(unit[0] for unit in group)
        candidates = []
        for other in (index - 1, index + 1):
            if 0 <= other < len(groups):
                free = [place for place, unit in enumerate(groups[other]) if is_free(unit)]
                if len(free) > 1:
                    for place in free:
                        x, y = groups[other][place][:2]
                        candidates.append((max(low - x, x - high, 0), y, other, place))
        if not candidates:
            raise SystemExit(f"scan: no flop of chain group {index} or its neighbours is on an ungated clock")
        _, _, other, place = min(candidates)
        group.append(groups[other].pop(place))
        print(f"scan: chain group {index} has no flop on an ungated clock and takes {group[-1][2][-1].getName()} from group {other}")
    return groups


def serpentine(units, start_east):
    # columns of width sqrt(3/density) give the shortest mean step, and an even count brings the chain back to the south
    xs = [unit[0] for unit in units]
    ys = [unit[1] for unit in units]
    width = max(xs) - min(xs) + 1
    height = max(ys) - min(ys) + 1
    flops = sum(len(unit[2]) for unit in units)
    column = math.sqrt(3 * width * height / flops)
    columns = max(2, 2 * round(width / column / 2))
    pitch = width / columns

    buckets = [[] for _ in range(columns)]
    for unit in units:
        index = min(columns - 1, int((unit[0] - min(xs)) / pitch))
        if start_east:
            index = columns - 1 - index
        buckets[index].append(unit)
    order = []
    for index, bucket in enumerate(buckets):
        bucket.sort(key=lambda unit: unit[1], reverse=bool(index % 2))
        order.extend(bucket)

    # shift timing passes no clock edge through a clock gate whose test enable is held at 1, so a chain that ended
    # behind a gate would leave its scan_out untimed; the last flop on a free clock is moved to the end instead
    free = [place for place, unit in enumerate(order) if not clock_path(unit[2][-1])[2]]
    if not free:
        raise SystemExit(f"scan: every flop of the chain through {order[-1][2][-1].getName()} is behind a clock gate")
    order.append(order.pop(free[-1]))
    return [inst for unit in order for inst in unit[2]]


def port_net(block, bterm):
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, bterm.getName())
        bterm.connect(net)
    return net


def place_near(block, inst, bterm):
    core = block.getCoreArea()
    pin = bterm.getBBox()
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    x = min(max(pin.xCenter() - width // 2, core.xMin()), core.xMax() - width)
    y = min(max(pin.yCenter() - height // 2, core.yMin()), core.yMax() - height)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")


def port_buffer(block, master, bterm, name, inner, into_core):
    buffer = odb.dbInst_create(block, master, name)
    outer = port_net(block, bterm)
    buffer.findITerm("A").connect(outer if into_core else inner)
    buffer.findITerm("Y").connect(inner if into_core else outer)
    place_near(block, buffer, bterm)


def free_output_ports(block, names):
    # the RTL ties scan_out low, so the ports share the design's low tie net until they are stitched
    for name in names:
        bterm = block.findBTerm(name)
        net = bterm.getNet()
        if net is None:
            continue
        bterm.disconnect()
        if net.getName() == name and (net.getITerms() or net.getBTerms()):
            if block.findNet("tie_low") is not None:
                raise SystemExit(f"scan: the net of {name} needs a new name, and tie_low is taken")
            net.rename("tie_low")
        elif not net.getITerms() and not net.getBTerms():
            odb.dbNet_destroy(net)


def remove_dead_buffers(block, net_names):
    removed = 0
    pending = sorted(net_names)
    while pending:
        net = block.findNet(pending.pop())
        if net is None or net.getBTerms() or any(term.isInputSignal() for term in net.getITerms()):
            continue
        term = driver(net)
        if term is None or not PASS_CELLS.match(term.getInst().getMaster().getName()):
            continue
        upstream = single_input(term.getInst()).getNet()
        odb.dbInst_destroy(term.getInst())
        odb.dbNet_destroy(net)
        if upstream is not None:
            pending.append(upstream.getName())
        removed += 1
    return removed


def pin_point(term):
    box = term.getBBox()
    return box.xCenter(), box.yCenter()


def stitch(block, index, order, master):
    head = odb.dbNet_create(block, f"scan_in{index}_buffered")
    port_buffer(block, master, block.findBTerm(f"scan_in[{index}]"), f"scan_in{index}_buffer", head, True)

    loosened = set()
    previous = head
    for inst in order:
        si = inst.findITerm("SI")
        if si.getNet() is not None:
            loosened.add(si.getNet().getName())
            si.disconnect()
        si.connect(previous)
        previous = inst.findITerm("QN").getNet()
        if previous is None:
            previous = odb.dbNet_create(block, f"{inst.getName()}_qn")
            inst.findITerm("QN").connect(previous)

    port_buffer(block, master, block.findBTerm(f"scan_out[{index}]"), f"scan_out{index}_buffer", previous, False)
    return loosened


def wire_estimate(block, index, order):
    points = [pin_point(block.findBTerm(f"scan_in[{index}]"))]
    for inst in order:
        points.append(pin_point(inst.findITerm("SI")))
        points.append(pin_point(inst.findITerm("QN")))
    points.append(pin_point(block.findBTerm(f"scan_out[{index}]")))
    steps = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points[0::2], points[1::2]))
    return steps / block.getDbUnitsPerMicron()


def tcl(design, command):
    # a Tcl error in evalTclString is only printed, so each command is caught and its status checked
    if design.evalTclString(f"catch {{{command}}} message") != "0":
        raise SystemExit(f"scan: {command} failed, {design.evalTclString('set message')}")


def main():
    env = os.environ
    build = env.get("BUILD", "build/flow")
    place_odb = env.get("PLACE_ODB", f"{build}/place.odb")
    scan_odb = env.get("SCAN_ODB", f"{build}/scan.odb")
    reports = env.get("REPORTS", f"{build}/reports")

    tech = Tech()
    design = Design(tech)
    design.readDb(place_odb)
    block = design.getBlock()
    if block.findInst("scan_in0_buffer") is not None:
        raise SystemExit(f"scan: {place_odb} is stitched already")

    # flops by domain
    flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
    domains = {}
    for inst in flops:
        domains.setdefault(clock_domain(inst), []).append(inst)
    if set(domains) != {CORE_CLOCK, APB_CLOCK}:
        counts = {domain: len(members) for domain, members in domains.items()}
        raise SystemExit(f"scan: flops by clock {counts}, expected rising-edge {CORE_CLOCK} and {APB_CLOCK} only")
    pairs = synchronizers(block, env.get("DESIGN_JSON", "design.json"))
    for first, second in pairs.values():
        if clock_domain(first) != clock_domain(second):
            raise SystemExit(f"scan: synchronizer {first.getName()} and {second.getName()} have different clocks")

    # chain order
    ports = [pin_point(block.findBTerm(f"scan_in[{index}]"))[0] for index in range(CORE_CHAINS + 1)]
    core = block.getCoreArea()
    start_east = sum(ports) / len(ports) > (core.xMin() + core.xMax()) / 2
    groups = lend_free_units(split_by_x(units_of(domains[CORE_CLOCK], pairs), CORE_CHAINS))
    chains = [serpentine(group, start_east) for group in groups]
    chains.append(serpentine(units_of(domains[APB_CLOCK], pairs), start_east))

    # stitching
    # the port buffers repeat the scan_en port's input buffer, as the other ports got theirs from the placement
    enable_loads = [term.getInst() for term in block.findBTerm("scan_en").getNet().getITerms() if term.isInputSignal()]
    if len(enable_loads) != 1 or not enable_loads[0].getMaster().getName().startswith("BUF"):
        raise SystemExit("scan: scan_en has no single port buffer to copy")
    buffer_master = enable_loads[0].getMaster()
    free_output_ports(block, [f"scan_out[{index}]" for index in range(len(chains))])
    loosened = set()
    for index, order in enumerate(chains):
        loosened |= stitch(block, index, order, buffer_master)
    removed = remove_dead_buffers(block, loosened)

    # legal placement
    tcl(design, "detailed_placement")
    tcl(design, "check_placement")
    tcl(design, "global_connect")

    lines = [f"{'chain':<6}{'clock':<9}{'length':>7}{'wire_um':>10}  first / last"]
    for index, order in enumerate(chains):
        lines.append(f"{index:<6}{clock_domain(order[0]):<9}{len(order):>7}{wire_estimate(block, index, order):>10.1f}  {order[0].getName()} / {order[-1].getName()}")
    lines.append(f"{len(flops)} scan flops, {len(pairs)} synchronizers kept in order, {removed} dead scan input buffers removed")
    os.makedirs(reports, exist_ok=True)
    with open(os.path.join(reports, "scan_chains.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    design.writeDb(scan_odb)


if __name__ == "__main__":
    main()
