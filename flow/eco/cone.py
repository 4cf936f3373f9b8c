"""Print the fan-in cone of register inputs in a structural netlist, down to registers and ports.

usage: cone.py NETLIST REGISTER_PATTERN [--pin D] [--depth N]
"""
import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instances = {}
    drivers = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in {"wire", "input", "output", "assign", "module"}:
            continue
        connections = {pin: net.strip() for pin, net in CONNECTION.findall(pins)}
        instances[name.strip()] = (master, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name.strip(), pin)
    assigns = dict(re.findall(r"assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*;", body))
    return instances, drivers, assigns


def is_register(master):
    return master.startswith(("DFF", "SDF", "DHL", "DLL", "ICG")) or master.startswith("fake")


def walk(instances, drivers, assigns, net, depth, limit, seen, out, indent):
    net = assigns.get(net, net)
    if net not in drivers:
        out.append(f"{indent}{net} (port or constant)")
        return
    name, pin = drivers[net]
    master, connections = instances[name]
    out.append(f"{indent}{net} <- {master} {name}/{pin}")
    if is_register(master) or depth >= limit or name in seen:
        return
    seen.add(name)
    for input_pin, input_net in sorted(connections.items()):
        if input_pin in OUTPUT_PINS:
            continue
        out.append(f"{indent}  .{input_pin}")
        walk(instances, drivers, assigns, input_net, depth + 1, limit, seen, out, indent + "    ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("register")
    parser.add_argument("--pin", default="D")
    parser.add_argument("--depth", type=int, default=8)
    args = parser.parse_args()
    instances, drivers, assigns = read_netlist(args.netlist)
    matches = sorted(name for name in instances if fnmatch.fnmatchcase(name, args.register))
    if not matches:
        sys.exit(f"cone: no instance matches {args.register}")
    for name in matches:
        master, connections = instances[name]
        if args.pin not in connections:
            sys.exit(f"cone: {name} ({master}) has no pin {args.pin}")
        out = [f"{name} ({master}) .{args.pin}"]
        walk(instances, drivers, assigns, connections[args.pin], 0, args.depth, set(), out, "  ")
        print("\n".join(out))


if __name__ == "__main__":
    main()
