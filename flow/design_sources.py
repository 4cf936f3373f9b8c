#!/usr/bin/env python3
import json
import pathlib
import sys

design = json.loads(pathlib.Path(sys.argv[1]).read_text())
root = pathlib.Path.cwd()
if design.get("top") != sys.argv[2]:
    sys.exit(f"{sys.argv[1]} names top {design.get('top')}, expected {sys.argv[2]}")

lines = []
for directory in design.get("inc") or []:
    lines.append(f"-I {root / directory}")
defines = design.get("defines") or []
if isinstance(defines, dict):
    defines = [name if value is None else f"{name}={value}" for name, value in defines.items()]
for define in defines:
    lines.append(f"-D {define}")
for path in design["files"]:
    source = root / path
    if not source.is_file():
        sys.exit(f"{path} is listed in {sys.argv[1]} but missing")
    lines.append(str(source))
print("\n".join(lines))
