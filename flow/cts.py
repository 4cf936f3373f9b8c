import os
import sys

from openroad import Design, Tech

# the tree builder divides its H-tree until a branch end serves at most 15 sink clusters, and such an end
# drove a dozen leaf buffers over a 40 um region on one wire (70 fF, 200 ps of slew, 65 ps between its
# nearest and farthest leaf), so the limit, which Tcl does not reach, is set before the stage runs
tech = Tech()
design = Design(tech)
try:
    design.evalTclString("source flow/corners.tcl")
    design.evalTclString("read_db $::env(SPARES_ODB)")
    design.getTritonCts().getParms().setNumMaxLeafSinks(int(os.environ["CTS_BRANCH_SINKS"]))
    design.evalTclString("source flow/cts.tcl")
except Exception as error:
    print(f"cts: {error}", file=sys.stderr)
    sys.exit(1)
