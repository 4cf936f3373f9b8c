import os
import re
import sys

import pya

env = os.environ
top_name = env["DESIGN_TOP"]
platform = env["PLATFORM_DIR"]

# layers of the full stack that the cut technology leaves out
FORBIDDEN = {"V7": (75, 0), "M8": (80, 0), "M8.LABEL": (80, 2), "M8.PIN": (80, 251),
             "V8": (85, 0), "M9": (90, 0), "M9.LABEL": (90, 2), "M9.PIN": (90, 251), "V9": (95, 0)}

# the layer map and LEF options of the reduced technology
# every LEF path is absolute, since KLayout takes relative ones from the DEF's folder
tech = pya.Technology()
tech.load(os.path.abspath(os.path.join(env["BUILD"], "tech", "asap7_m7.lyt")))
options = tech.load_layout_options
lefs = [env["TECH_LEF"]] + env["CELL_LEFS"].split() + env["MACRO_LEFS"].split()
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(env["FINAL_DEF"], options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {env['FINAL_DEF']}")

# cell abstracts from the LEF give way to the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for flavour in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)

# the fake macros come with no layout and stay empty, so sign-off treats them as black boxes
errors = []
macros = env["MACROS"].split()
empty_macros = 0
for cell in result.each_cell():
    if cell.name == top_name:
        continue
    if cell.is_empty():
        if cell.name in macros:
            empty_macros += 1
        else:
            errors.append(f"cell {cell.name} has no layout")
    if cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is not placed in {top_name}")

for name, (number, datatype) in FORBIDDEN.items():
    index = result.find_layer(number, datatype)
    if index is None:
        continue
    shapes = sum(1 for _ in result.top_cell().begin_shapes_rec(index))
    if shapes:
        errors.append(f"{shapes} shapes on {name} ({number}/{datatype})")

if errors:
    for error in errors:
        print(f"gds: {error}")
    sys.exit(1)

# without timestamps, so that one database always streams to the same bytes
save_options = pya.SaveLayoutOptions()
save_options.set_format_from_filename(env["FINAL_GDS"])
save_options.gds2_write_timestamps = False
result.write(env["FINAL_GDS"], save_options)
counts = {}
for inst in result.top_cell().each_inst():
    counts[inst.cell.name] = counts.get(inst.cell.name, 0) + 1
print(f"gds: {sum(counts.values())} instances of {len(counts)} cells, {empty_macros} empty macro cells, nothing on V7 or above")
