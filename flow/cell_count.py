#!/usr/bin/env python3
import json
import re
import sys

stat = json.load(open(sys.argv[1]))
queue_entries = sys.argv[2] if len(sys.argv) > 2 else "default"
design = stat["design"]
cells = design["num_cells_by_type"]
macros = sum(count for name, count in cells.items() if name.startswith("fake"))
flops = sum(count for name, count in cells.items() if re.match(r"(DFF|SDF)", name))
buffers = sum(count for name, count in cells.items() if re.match(r"(BUF|HB|TIE)", name))
total = design["num_cells"]

print(f"QUEUE_ENTRIES {queue_entries}")
print(f"cells {total}")
print(f"macros {macros}")
print(f"flops {flops}")
print(f"logic_cells {total - buffers}")
print(f"area_um2 {design['area']:.1f}")
