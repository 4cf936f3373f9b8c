import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from openroad import Design, Tech

import macros
import pins
import scan_replace

env = os.environ
reports = env["REPORTS"]

tech = Tech()
design = Design(tech)
design.evalTclString("suppress_message STA 1212")
for lef in [env["TECH_LEF"]] + env["CELL_LEFS"].split() + env["MACRO_LEFS"].split():
    tech.readLef(lef)
for lib in env["SS_LIBS"].split() + env["MACRO_LIBS"].split():
    tech.readLiberty(lib)
design.readVerilog(env["NETLIST"])
design.link(env["DESIGN_TOP"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# scan flops
swapped, inverters = scan_replace.replace_flops(design.getDb(), block)
print(f"scan: {swapped} flops replaced, {inverters} output inverters")

# outline fixed at RTL freeze
# the frozen netlist set it at 52% of the core and 1.5:1 with the long edge north, and later RTL changes
# keep it, so the netlist's own utilization in it is only reported
cell_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu**2
    if master.isBlock():
        macro_area += area
    else:
        cell_area += area
margin = float(env["CORE_MARGIN_UM"])
width = float(env["DIE_WIDTH_UM"])
height = float(env["DIE_HEIGHT_UM"])
design.evalTclString(
    f"initialize_floorplan -site {env['SITE']} -die_area {{0 0 {width:.3f} {height:.3f}}} "
    f"-core_area {{{margin} {margin} {width - margin:.3f} {height - margin:.3f}}}"
)

# routing tracks, M1 to M7 only
design.evalTclString("""
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
""")

# M2 has seven tracks in each 0.27 um row, on an irregular pattern that matches the cells' pins
for offset in (0.045, 0.081, 0.117, 0.153, 0.189, 0.225, 0.270):
    design.evalTclString(f"make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset {offset} -y_pitch 0.270")

# macros
halo = float(env["MACRO_HALO_UM"])
placement = macros.place_macros(block, halo, float(env["PIN_EDGE_KEEPOUT_UM"]))
print(f"macros: {placement}")

# taps
# the rows are already cut around the macros, and rows narrower than the tap rule allows are removed
design.evalTclString(
    f"tapcell -distance {env['TAP_DISTANCE_UM']} -tapcell_master {env['TAP_CELL']} -endcap_master {env['TAP_CELL']} "
    f"-halo_width_x 0 -halo_width_y 0 -row_min_width {macros.MIN_ROW_WIDTH_UM}"
)

# pins
core = block.getCoreArea()
die = block.getDieArea()
macro_boxes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
west_floor = max(box.yMax() for box in macro_boxes if box.xMin() == core.xMin())
south_start = max(box.xMax() for box in macro_boxes if box.yMin() == core.yMin())
halo_dbu = round(halo * dbu)
spans = {
    "west": (west_floor + halo_dbu, core.yMax()),
    "north": (die.xMin(), die.xMax()),
    "south": (south_start + halo_dbu, core.xMax()),
}
edges = pins.place_pins(design, block, spans, env["PIN_LAYER_HORIZONTAL"], env["PIN_LAYER_VERTICAL"])
print(f"pins: {edges}")

# supplies
design.evalTclString("""
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
""")

core_area = core.dx() * core.dy() / dbu**2
summary = {
    "die_um": [die.dx() / dbu, die.dy() / dbu],
    "core_um": [core.dx() / dbu, core.dy() / dbu],
    "cell_area_um2": round(cell_area, 1),
    "macro_area_um2": round(macro_area, 1),
    "utilization_pct": round(100 * (cell_area + macro_area) / core_area, 2),
    "scan_flops": swapped,
    **placement,
    "pins": edges,
}
with open(os.path.join(reports, "floorplan.json"), "w") as handle:
    json.dump(summary, handle, indent=2)
print(json.dumps(summary, indent=2))

design.writeDb(env["FLOORPLAN_ODB"])
