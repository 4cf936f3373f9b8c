import csv
import os
import sys
import tomllib

from openroad import Design, Tech

env = os.environ
limits = tomllib.loads(open("signoff/l2pf.limits.toml").read())
macro_mw = limits["power"]["macro_mw"]
drop_limit_pct = limits["limits"]["ir_drop_pct"]

tech = Tech()
design = Design(tech)
design.evalTclString("suppress_message STA 1212")
for lib in env["SS_LIBS"].split() + env["MACRO_LIBS"].split():
    tech.readLiberty(lib)
design.readDb(env["PLACE_ODB"])
design.evalTclString(f"""
set_thread_count {env['THREADS']}
source {env['BUILD']}/tech/set_rc.tcl
read_sdc constraints/func.sdc
estimate_parasitics -placement
""")

# activity
# the workload's activity is not known at this stage, so the inputs get a fixed toggle rate and the macros the specification's power
design.evalTclString(f"set_power_activity -input -activity {env['IR_INPUT_ACTIVITY']}")
block = design.getBlock()
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master in macro_mw:
        design.evalTclString(f"set_pdnsim_inst_power -inst {{{inst.getName()}}} -power {macro_mw[master] / 1000}")

reports = env["REPORTS"]
design.evalTclString(f"report_power > {reports}/ir_power.txt")

# the block is fed only over its M7 straps, which are its supply pins
failed = False
voltage = tech.nominalVoltage()
for net in ("VDD", "VSS"):
    nodes = os.path.join(reports, f"ir_{net}.csv")
    design.evalTclString(f"analyze_power_grid -net {net} -source_type FULL -voltage_file {nodes}")
    with open(nodes) as handle:
        levels = [float(row["Voltage"]) for row in csv.DictReader(handle)]
    drop = voltage - min(levels) if net == "VDD" else max(levels)
    percent = 100 * drop / voltage
    failed |= percent > drop_limit_pct
    print(f"{net} static drop {1000 * drop:.2f} mV, {percent:.2f}% of {voltage:.2f} V, limit {drop_limit_pct}%: {'pass' if percent <= drop_limit_pct else 'FAIL'}")

sys.exit(1 if failed else 0)
