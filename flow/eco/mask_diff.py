import os
import sys

import klayout.db as kdb

# drawing layers of the platform's layer map (KLayout/asap7.lyp), datatype 0; a mask is changed when its
# shapes differ anywhere between the two files
MASKS = [("M1", 19), ("V1", 21), ("M2", 20), ("V2", 25), ("M3", 30), ("V3", 35), ("M4", 40), ("V4", 45),
         ("M5", 50), ("V5", 55), ("M6", 60), ("V6", 65), ("M7", 70)]


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"masks: missing {path}")
    layout = kdb.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        sys.exit(f"masks: {path} has {len(layout.top_cells())} top cells")
    return layout


before = read(sys.argv[1])
after = read(sys.argv[2])
changed = []
print(f"{'mask':6} {'shapes before':>14} {'shapes after':>13} {'differing um2':>14}")
for name, number in MASKS:
    regions = []
    for layout in (before, after):
        index = layout.find_layer(number, 0)
        if index is None:
            sys.exit(f"masks: no layer {number}/0 ({name}) in a file")
        regions.append(kdb.Region(layout.top_cell().begin_shapes_rec(index)))
    difference = regions[0] ^ regions[1]
    area = difference.area() * before.dbu * before.dbu
    if not difference.is_empty():
        changed.append(name)
    print(f"{name:6} {regions[0].count():14} {regions[1].count():13} {area:14.4f}")
print(f"masks changed  {len(changed)} {' '.join(changed)}")
print(f"masks held     {len(MASKS) - len(changed)} {' '.join(name for name, _ in MASKS if name not in changed)}")
