import argparse
import math
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_stitch import APB_CLOCK, CORE_CHAINS, CORE_CLOCK, PASS_CELLS, clock_domain, clock_path, is_scan_flop, single_input, synchronizers

# core chains may differ by 1% of their length or by this many flops, whichever is more
BALANCE_PCT = 1.0
BALANCE_FLOPS = 4


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, ok, detail):
        self.failures += 0 if ok else 1
        print(f"{'pass' if ok else 'FAIL'} {name}: {detail}")


def successors(net, ports):
    # scan inputs and scan_out ports that a net reaches through buffers and inverters, with the inversions on the way
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName() in ports:
                found.append((bterm.getName(), inversions))
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            cell = term.getInst()
            if is_scan_flop(cell):
                if term.getMTerm().getName() == "SI":
                    found.append((cell, inversions))
            elif PASS_CELLS.match(cell.getMaster().getName()) and single_input(cell) is not None:
                step = 1 if cell.getMaster().getName().startswith("INV") else 0
                pending.extend((out.getNet(), inversions + step) for out in cell.getITerms() if out.isOutputSignal())
    return found


def walk(block, index, limit):
    outputs = {f"scan_out[{chain}]" for chain in range(CORE_CHAINS + 1)}
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None or port.getNet() is None:
        return [], None, f"scan_in[{index}] is missing or unconnected"
    net = port.getNet()
    flops = []
    inversions = 0
    for _ in range(limit + 1):
        found = successors(net, outputs)
        where = flops[-1].getName() if flops else f"scan_in[{index}]"
        if len(found) != 1:
            return flops, None, f"{where} reaches {len(found)} scan inputs or scan outputs, expected one"
        target, step = found[0]
        inversions += step
        if isinstance(target, str):
            if target != f"scan_out[{index}]":
                return flops, None, f"{where} reaches {target}"
            return flops, inversions, None
        flops.append(target)
        inversions += 1
        net = target.findITerm("QN").getNet()
    return flops, None, f"no scan_out after {limit} flops, so the chain loops"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--design", default=os.environ.get("DESIGN_JSON", "design.json"))
    args = parser.parse_args()
    if not os.path.isfile(args.database):
        sys.exit(f"scan check: no database {args.database}")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    report = Report()

    # a spare flop whose clock pin is still on its tie net stays off the chains, and the spare check holds it
    # there; one that a fix has clocked counts as any other flop
    spare_prefix = os.environ.get("SPARE_PREFIX")
    if not spare_prefix:
        sys.exit("scan check: SPARE_PREFIX is not set")

    def unused_spare(inst):
        clock = inst.findITerm("CLK").getNet()
        return inst.getName().startswith(spare_prefix) and (clock is None or clock.getName().startswith(spare_prefix))

    flops = [inst for inst in block.getInsts() if is_scan_flop(inst) and not unused_spare(inst)]
    spares = sum(1 for inst in block.getInsts() if is_scan_flop(inst) and unused_spare(inst))
    report.check("scan flops", bool(flops), f"{len(flops)} scan flops, {spares} unused spare flops apart")
    try:
        pairs = synchronizers(block, args.design)
    except SystemExit as error:
        report.check("synchronizers", False, str(error))
        pairs = {}
    firsts = {first.getName(): second for first, second in pairs.values()}
    if pairs:
        report.check("synchronizers", True, f"{len(pairs)} first stages of the RTL's synchronizer wrappers")

    # each chain from its scan_in to its scan_out
    chains = []
    for index in range(CORE_CHAINS + 1):
        members, inversions, problem = walk(block, index, len(flops))
        if problem:
            report.check(f"chain {index}", False, f"broken after {len(members)} flops, {problem}")
        else:
            expected = CORE_CLOCK if index < CORE_CHAINS else APB_CLOCK
            clocks = sorted({str(clock_domain(inst)) for inst in members})
            report.check(f"chain {index}", True, f"{len(members)} flops from scan_in[{index}] to scan_out[{index}], {inversions} inversions")
            report.check(f"chain {index} clock", clocks == [expected], f"flops on {' '.join(clocks) or 'no clock'}, expected {expected} alone")
            # shift timing reaches scan_out only from a flop that no clock gate feeds
            last = members[-1] if members else None
            gated = last is not None and clock_path(last)[2]
            report.check(f"chain {index} end", last is not None and last.getName() not in firsts and not gated,
                         f"ends on {last.getName() if last else None}, {'behind a clock gate' if gated else 'on a free clock'}")
            position = {inst.getName(): place for place, inst in enumerate(members)}
            split = [name for name, second in firsts.items() if name in position and
                     members[position[name] + 1:position[name] + 2] != [second]]
            held = sum(1 for name in firsts if name in position)
            report.check(f"chain {index} synchronizers", not split, f"{held} first stages, {len(split)} not straight ahead of their second stage {split[:3]}")
        chains.append(members if not problem else None)

    report.check("chains", all(chain is not None for chain in chains), f"{sum(chain is not None for chain in chains)} of {CORE_CHAINS + 1} chains connected")

    # balance
    core = [len(chain) for chain in chains[:CORE_CHAINS] if chain is not None]
    if len(core) == CORE_CHAINS:
        spread = max(core) - min(core)
        allowed = max(BALANCE_FLOPS, math.floor(max(core) * BALANCE_PCT / 100))
        report.check("balance", spread <= allowed, f"core chains {min(core)} to {max(core)} flops, {spread} apart, {allowed} allowed")
    else:
        report.check("balance", False, "not every core chain is connected")

    # coverage
    counts = {}
    for chain in chains:
        for inst in chain or []:
            counts[inst.getName()] = counts.get(inst.getName(), 0) + 1
    missing = [inst.getName() for inst in flops if inst.getName() not in counts]
    repeated = [name for name, count in counts.items() if count > 1]
    report.check("coverage", not missing and not repeated, f"{len(flops) - len(missing)} of {len(flops)} scan flops on a chain, {len(missing)} on none {missing[:3]}, {len(repeated)} on more than one")

    print(f"scan check: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
