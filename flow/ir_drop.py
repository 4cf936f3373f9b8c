import csv
import os
import sys
import tomllib

from openroad import Design, Tech

env = os.environ
limits = tomllib.loads(open("signoff/l2pf.limits.toml").read())
macro_mw = limits["power"]["macro_mw"]
drop_limit_pct = limits["limits"]["ir_drop_pct"]
nets = ("VDD", "VSS")

tech = Tech()
design = Design(tech)
design.evalTclString("suppress_message STA 1212")
for lib in env["SS_LIBS"].split() + env["MACRO_LIBS"].split():
    tech.readLiberty(lib)
design.readDb(env["PLACE_ODB"])
block = design.getBlock()
units = block.getDbUnitsPerMicron()

# feeds
# the solver feeds a net over all of its block pins, so every pin must lie on one of the net's M7 straps
pins = {}
for net in nets:
    straps = [box for wire in block.findNet(net).getSWires() for box in wire.getWires() if not box.isVia() and box.getTechLayer().getName() == "M7"]
    pins[net] = [box for term in block.findNet(net).getBTerms() for pin in term.getBPins() for box in pin.getBoxes()]
    if not pins[net]:
        sys.exit(f"{net} has no block pin to feed it")
    for box in pins[net]:
        layer = box.getTechLayer().getName()
        if layer != "M7" or not any(strap.xMin() <= box.xMin() and box.xMax() <= strap.xMax() and strap.yMin() <= box.yMin() and box.yMax() <= strap.yMax() for strap in straps):
            sys.exit(f"{net} has a pin on {layer} at ({box.xMin() / units}, {box.yMin() / units}) um that is not on one of its M7 straps")

design.evalTclString(f"""
set_thread_count {env['THREADS']}
source {env['BUILD']}/tech/set_rc.tcl
read_sdc constraints/func.sdc
estimate_parasitics -placement
""")

# activity
# the workload's activity is not known at this stage, so the inputs get a fixed toggle rate
# each macro draws the specification's power on top of its Liberty power, as sign-off counts it
design.evalTclString(f"set_power_activity -input -activity {env['IR_INPUT_ACTIVITY']}")
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master in macro_mw:
        name = inst.getName()
        liberty = float(design.evalTclString(f"lindex [sta::instance_power [sta::find_instance {{{name}}}] [sta::cmd_scene]] 3"))
        design.evalTclString(f"set_pdnsim_inst_power -inst {{{name}}} -power {liberty + macro_mw[master] / 1000}")

reports = env["REPORTS"]
design.evalTclString(f"report_power > {reports}/ir_power.txt")


# the solver drops a pin that holds none of its nodes without a message, so each pin is checked
# against the nodes of the current report
def unfed(boxes, currents):
    nodes = set()
    with open(currents) as handle:
        for row in csv.reader(handle):
            for layer, x, y in (row[0:3], row[3:6]):
                if layer == "M7":
                    nodes.add((round(float(x) * units), round(float(y) * units)))
    return [box for box in boxes if not any(box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax() for x, y in nodes)]


failed = False
voltage = tech.nominalVoltage()
for net in nets:
    nodes = os.path.join(reports, f"ir_{net}.csv")
    currents = os.path.join(reports, f"ir_{net}_current.csv")
    design.evalTclString(f"analyze_power_grid -net {net} -source_type FULL -voltage_file {nodes} -enable_em -em_outfile {currents}")
    if missed := unfed(pins[net], currents):
        box = missed[0]
        sys.exit(f"{net}: {len(missed)} of {len(pins[net])} pins hold no node of the solver, the first at ({box.xMin() / units}, {box.yMin() / units}) um")
    with open(nodes) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"{net}: the solver wrote no voltages")
    worst = (min if net == "VDD" else max)(rows, key=lambda row: float(row["Voltage"]))
    drop = voltage - float(worst["Voltage"]) if net == "VDD" else float(worst["Voltage"])
    percent = 100 * drop / voltage
    failed |= percent > drop_limit_pct
    verdict = "pass" if percent <= drop_limit_pct else "FAIL"
    print(f"{net} static drop {1000 * drop:.2f} mV, {percent:.2f}% of {voltage:.2f} V, fed at {len(pins[net])} pins, worst at {worst['Instance']} ({worst['X location']}, {worst['Y location']}) um, limit {drop_limit_pct}%: {verdict}")

sys.exit(1 if failed else 0)
