import argparse
import os

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("variant", choices=("outputs", "inputs"))
parser.add_argument("out")
args = parser.parse_args()

prefix = os.environ["SPARE_PREFIX"]
db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock()
spare = block.findInst(f"{prefix}0_nand2_0")
if spare is None:
    raise SystemExit(f"spares rewire: no {prefix}0_nand2_0 in {args.database}")

# logic net
flops = sorted((inst for inst in block.getInsts() if not inst.getName().startswith(prefix) and inst.getMaster().isSequential()
                and inst.findITerm("D") is not None and inst.findITerm("D").getNet() is not None), key=lambda inst: inst.getName())
flop = flops[0]
logic = flop.findITerm("D").getNet()

# ODB refuses to change the connections of a dont_touch instance or net, so the flags are cleared for the
# change and set again, to leave the check one fault alone
term = spare.findITerm("Y" if args.variant == "outputs" else "A")
tie = term.getNet()
spare.setDoNotTouch(False)
if tie is not None:
    tie.setDoNotTouch(False)
    term.disconnect()
term.connect(logic)
spare.setDoNotTouch(True)
if tie is not None:
    tie.setDoNotTouch(True)

odb.write_db(db, args.out)
print(f"spares rewire: {spare.getName()}/{term.getMTerm().getName()} moved from {tie.getName() if tie else 'no net'} "
      f"to {logic.getName()}, the D net of {flop.getName()}, in {args.out}")
