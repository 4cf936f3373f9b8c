#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

REMOVED = ("V7", "M8", "V8", "M9", "V9", "Pad")


def split_blocks(lines):
    blocks = []
    current = None
    for line in lines:
        if current is None:
            match = re.match(r"^(LAYER|VIA|VIARULE)\s+(\S+)", line)
            if match:
                current = {"kind": match.group(1), "name": match.group(2), "lines": [line]}
                continue
            blocks.append({"kind": "text", "lines": [line]})
            continue
        current["lines"].append(line)
        if re.match(r"^END\s+" + re.escape(current["name"]) + r"\s*$", line):
            blocks.append(current)
            current = None
    if current is not None:
        sys.exit(f"unterminated {current['kind']} {current['name']}")
    return blocks


def used_layers(block):
    return {m.group(1) for line in block["lines"] for m in [re.match(r"^\s+LAYER\s+(\S+)\s*;", line)] if m}


def reduce_lef(source, target):
    kept = []
    dropped = []
    for block in split_blocks(source.read_text().splitlines(keepends=True)):
        if block["kind"] == "LAYER" and block["name"] in REMOVED:
            dropped.append(f"LAYER {block['name']}")
            continue
        if block["kind"] in ("VIA", "VIARULE") and used_layers(block) & set(REMOVED):
            dropped.append(f"{block['kind']} {block['name']}")
            continue
        kept.extend(block["lines"])
    text = "".join(kept)

    # a stale reference would leave the database with a dangling layer
    for name in REMOVED:
        if re.search(r"^\s*LAYER\s+" + name + r"\b", text, re.MULTILINE):
            sys.exit(f"{name} still referenced in {target}")

    target.write_text(text)
    return dropped


def reduce_layer_map(source, target, lef):
    text = source.read_text()
    removed_names = {name.upper() for name in REMOVED}

    def keep(entry):
        name = entry.strip("'").split(":")[0].strip().split(".")[0]
        return name.upper() not in removed_names

    def rewrite(match):
        entries = [entry for entry in match.group(1).split(";") if keep(entry)]
        return "layer_map(" + ";".join(entries) + ")"

    text = re.sub(r"layer_map\(([^)]*)\)", rewrite, text)
    text = re.sub(r"<lef-files>[^<]*</lef-files>", f"<lef-files>{lef}</lef-files>", text)
    target.write_text(text)


def reduce_rc(source, target):
    lines = []
    for line in source.read_text().splitlines(keepends=True):
        match = re.search(r"-(?:layer|via)\s+(\S+)", line)
        if match and match.group(1) in REMOVED:
            continue
        lines.append(line)
    target.write_text("".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    lef = args.out / "asap7_tech_m7.lef"
    dropped = reduce_lef(args.platform / "lef" / "asap7_tech_1x_201209.lef", lef)
    reduce_layer_map(args.platform / "KLayout" / "asap7.lyt", args.out / "asap7_m7.lyt", lef.resolve())
    reduce_rc(args.platform / "setRC.tcl", args.out / "set_rc.tcl")

    for item in dropped:
        print(f"removed {item}")


if __name__ == "__main__":
    main()
