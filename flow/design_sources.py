#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("top")
parser.add_argument("--override", action="append", default=[], help="NAME=VALUE for a parameter's default in the module that declares it")
parser.add_argument("--copies", type=pathlib.Path, help="folder for the sources that an override changes")
args = parser.parse_args()

design = json.loads(pathlib.Path(args.design).read_text())
root = pathlib.Path.cwd()
if design.get("top") != args.top:
    sys.exit(f"{args.design} names top {design.get('top')}, expected {args.top}")

sources = []
for path in design["files"]:
    source = root / path
    if not source.is_file():
        sys.exit(f"{path} is listed in {args.design} but missing")
    sources.append(pathlib.Path(path))

# trial sizes
# a nested module's parameter cannot be set from the command line of the front end, so its file is copied with a new default
for override in args.override:
    name, value = override.split("=", 1)
    pattern = re.compile(r"(parameter\s+(?:int\s+)?" + re.escape(name) + r"\s*=\s*)(\d+)")
    hits = [index for index, source in enumerate(sources) if pattern.search(source.read_text())]
    if len(hits) != 1:
        sys.exit(f"parameter {name} is declared in {len(hits)} sources, expected one")
    source = sources[hits[0]]
    args.copies.mkdir(parents=True, exist_ok=True)
    copy = args.copies / source.name
    copy.write_text(pattern.sub(lambda match: match.group(1) + value, source.read_text(), count=1))
    sources[hits[0]] = copy

lines = []
for directory in design.get("inc") or []:
    lines.append(f"-I {directory}")
defines = design.get("defines") or []
if isinstance(defines, dict):
    defines = [name if value is None else f"{name}={value}" for name, value in defines.items()]
for define in defines:
    lines.append(f"-D {define}")
lines.extend(str(source) for source in sources)
print("\n".join(lines))
