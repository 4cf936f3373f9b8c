import argparse
import fnmatch
import os
import re
import sys

import klayout.db as kdb

# GDS layer numbers of the platform's layer map, drawing on datatype 0, labels on 2 and pins on 251
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
LABEL = 2
PIN = 251
SUPPLY_LAYER = "M7"

# pin edges from the specification's floorplan and clocking sections, first match wins
SIDES = [("train_*", "west"), ("fb_*", "west"), ("clk", "west"), ("rst_n", "west"),
         ("pf_*", "north"), ("apb_*", "south"), ("scan_*", "south")]

# the kit sets USEMINSPACING OBS OFF, so a wire that meets a pin keeps the wide-metal spacing of M4 to M7
# from the obstruction, and the opening around a pin may reach that far and no further
PIN_OPENING_UM = 0.072

errors = []


def fail(message):
    errors.append(message)


def finish():
    for message in errors[:40]:
        print(f"ABSTRACT FAIL {message}")
    if len(errors) > 40:
        print(f"ABSTRACT FAIL and {len(errors) - 40} more")
    sys.exit(1)


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def above_m7(layer):
    match = re.fullmatch(r"([MV])(\d+)", layer)
    if match:
        return int(match.group(2)) > (7 if match.group(1) == "M" else 6)
    return layer.lower() == "pad"


def read_lef(path):
    macro = {"name": None, "size": None, "pins": {}, "obs": {}}
    pin = None
    in_obs = False
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                if macro["name"] is not None:
                    sys.exit(f"ABSTRACT FAIL {path} holds more than one macro")
                macro["name"] = words[1]
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
            elif key == "OBS":
                in_obs = True
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "LAYER" and (pin is not None or in_obs):
                layer = words[1]
            elif key == "RECT" and (pin is not None or in_obs):
                rect = tuple(float(word) for word in words[1:5])
                if pin is not None:
                    pin["shapes"].append((layer, rect))
                else:
                    macro["obs"].setdefault(layer, []).append(rect)
            elif key in ("POLYGON", "VIA") and (pin is not None or in_obs):
                fail(f"{path}:{number}: {key} is not read by this check")
            elif key == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                pin = None
            elif key == "END" and len(words) == 1 and in_obs:
                in_obs = False
    if macro["name"] is None or macro["size"] is None:
        sys.exit(f"ABSTRACT FAIL {path} has no macro with a size")
    return macro


def read_ports(path, top):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)^endmodule", text, re.S | re.M)
    if match is None:
        sys.exit(f"ABSTRACT FAIL {path} has no module {top}")
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                 match.group(1), re.M):
        for name in (part.strip() for part in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        sys.exit(f"ABSTRACT FAIL module {top} in {path} has no ports")
    return ports


parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("netlist")
parser.add_argument("gds")
args = parser.parse_args()
for path in (args.lef, args.netlist, args.gds):
    if not os.path.isfile(path):
        sys.exit(f"ABSTRACT FAIL missing {path}")

macro = read_lef(args.lef)
top = macro["name"]
ports = read_ports(args.netlist, top)
layout = kdb.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    sys.exit(f"ABSTRACT FAIL cannot read {args.gds}: {error}")


def units(value):
    return int(round(value / layout.dbu))


def box(rect):
    return kdb.Box(*(units(value) for value in rect))


def microns(point):
    return f"({point.x * layout.dbu:.3f}, {point.y * layout.dbu:.3f})"


width, height = (units(value) for value in macro["size"])
die = kdb.Box(0, 0, width, height)
pins = macro["pins"]
signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}

# outline
tops = layout.top_cells()
if [cell.name for cell in tops] != [top]:
    fail(f"the GDS top cells are {', '.join(cell.name for cell in tops) or 'none'}, not {top}")
elif tops[0].bbox() != die:
    fail(f"the GDS outline {tops[0].bbox().to_dtype(layout.dbu)} differs from the abstract's size "
         f"{macro['size'][0]} by {macro['size'][1]}")

# layers
for name, pin in pins.items():
    for layer, _ in pin["shapes"]:
        if layer not in METALS:
            fail(f"pin {name} on {layer}" + (", above M7" if above_m7(layer) else ", which is no metal of M1 to M7"))
for layer in macro["obs"]:
    if above_m7(layer):
        fail(f"obstruction on {layer}, above M7")

# ports and pins
for name, direction in sorted(ports.items()):
    if name not in signals:
        fail(f"port {name} of the netlist has no pin")
    elif (signals[name]["direction"] or "").lower() != direction:
        fail(f"pin {name} is {signals[name]['direction']}, the netlist's port is {direction}")
for name in sorted(set(signals) - set(ports)):
    fail(f"pin {name} is no port of the netlist")
for name, pin in pins.items():
    if not pin["shapes"]:
        fail(f"pin {name} has no shape")

# sides
misplaced = {}
for name, pin in sorted(signals.items()):
    base = re.sub(r"\[\d+\]$", "", name)
    side = next((side for pattern, side in SIDES if fnmatch.fnmatchcase(base, pattern)), None)
    if side is None:
        fail(f"pin {name} has no edge in the requirements")
        continue
    for layer, rect in pin["shapes"]:
        shape = box(rect)
        touched = [edge for edge, reached in (("west", shape.left == die.left), ("east", shape.right == die.right),
                                                ("south", shape.bottom == die.bottom), ("north", shape.top == die.top))
                   if reached]
        if side not in touched:
            misplaced.setdefault((" and ".join(touched) or "no", side), []).append(name)
        if not die.contains(shape.p1) or not die.contains(shape.p2):
            fail(f"pin {name} reaches outside the die")
for (found, side), names in sorted(misplaced.items()):
    fail(f"{count(len(names), 'pin')} on {found} edge in place of the {side} edge, such as {', '.join(names[:3])}")

# supply pins on the straps
# a strap is a merged M7 shape as tall as the die, and carries the pins of one net
# only the pin layers are drawn out, since M1 to M3 hold the cells' own metal
drawn = {}
for layer in {SUPPLY_LAYER} | {layer for pin in pins.values() for layer, _ in pin["shapes"] if layer in METALS}:
    index = layout.find_layer(METALS[layer], 0)
    region = kdb.Region()
    if index is not None:
        for cell in layout.top_cells():
            region.insert(cell.begin_shapes_rec(index))
    drawn[layer] = region.merged()
straps = [polygon for polygon in drawn[SUPPLY_LAYER].each() if polygon.bbox().height() >= height]
strap_regions = [kdb.Region(strap) for strap in straps]
if not supplies:
    fail("the abstract has no supply pins")
for use in ("POWER", "GROUND"):
    if not any(pin["use"] == use for pin in supplies.values()):
        fail(f"the abstract has no {use.lower()} pin")
strap_nets = [set() for _ in straps]
unheld = []
for name, pin in sorted(supplies.items()):
    for layer, rect in pin["shapes"]:
        if layer != SUPPLY_LAYER:
            fail(f"supply pin {name} has a shape on {layer}, not {SUPPLY_LAYER}")
            continue
        shape = box(rect)
        holders = [index for index, strap in enumerate(straps)
                   if strap.bbox().contains(shape.p1) and strap.bbox().contains(shape.p2)
                   and (kdb.Region(shape) - strap_regions[index]).is_empty()]
        if not holders:
            unheld.append(f"{name} at {microns(shape.center())}")
        for index in holders:
            strap_nets[index].add(name)
if unheld:
    fail(f"{count(len(unheld), 'supply pin shape')} on no {SUPPLY_LAYER} strap, such as {', '.join(unheld[:3])}")
for index, nets in enumerate(strap_nets):
    where = microns(straps[index].bbox().center())
    if not nets:
        fail(f"the {SUPPLY_LAYER} strap at {where} has no supply pin")
    elif len(nets) > 1:
        fail(f"the {SUPPLY_LAYER} strap at {where} carries pins of {' and '.join(sorted(nets))}")

# obstructions
opening = units(PIN_OPENING_UM)
for layer in METALS:
    obstruction = kdb.Region()
    for rect in macro["obs"].get(layer, []):
        obstruction.insert(box(rect))
    obstruction.merge()
    layer_pins = [(name, box(rect)) for name, pin in pins.items() for shape_layer, rect in pin["shapes"]
                  if shape_layer == layer]
    pin_region = kdb.Region()
    for _, shape in layer_pins:
        pin_region.insert(shape)

    covered = obstruction & pin_region
    if not covered.is_empty():
        names = sorted({name for name, shape in layer_pins if (covered & kdb.Region(shape)).area() > 0})
        fail(f"the {layer} obstruction covers {count(len(names), 'pin')}, such as {', '.join(names[:3])}")
    bare = kdb.Region(die) - obstruction - pin_region.sized(opening)
    if not bare.is_empty():
        fail(f"{layer} is not obstructed over {bare.area() * layout.dbu ** 2:.3f} um2 away from the pins, "
             f"first at {microns(bare.bbox().p1)}")

    # an opening must not show metal of another net, which the level above could not see
    if layer not in drawn:
        continue
    foreign = (drawn[layer] & (kdb.Region(die) - obstruction)).not_interacting(pin_region)
    if not foreign.is_empty():
        fail(f"{count(foreign.count(), 'piece')} of other {layer} metal in the openings at the pins, "
             f"first at {microns(foreign.bbox().p1)}")

# pins of the layout against the abstract
if len(tops) == 1 and tops[0].name == top:
    drawn_pins = set()
    for layer, number in METALS.items():
        pin_index = layout.find_layer(number, PIN)
        label_index = layout.find_layer(number, LABEL)
        labels = []
        if label_index is not None:
            labels = [(shape.text.string, kdb.Point(shape.text.x, shape.text.y))
                      for shape in tops[0].shapes(label_index).each() if shape.is_text()]
        if pin_index is None:
            continue
        for shape in tops[0].shapes(pin_index).each():
            if not shape.is_box():
                continue
            names = {text for text, point in labels if shape.box.contains(point)}
            if len(names) != 1:
                fail(f"the GDS pin shape on {layer} at {microns(shape.box.center())} has the labels {sorted(names)}")
                continue
            drawn_pins.add((names.pop(), layer, shape.box))
    abstract_pins = {(name, layer, box(rect)) for name, pin in pins.items() for layer, rect in pin["shapes"]}
    for name, layer, shape in sorted(abstract_pins - drawn_pins, key=str)[:20]:
        fail(f"pin {name} on {layer} at {microns(shape.center())} is not drawn in the GDS")
    for name, layer, shape in sorted(drawn_pins - abstract_pins, key=str)[:20]:
        fail(f"the GDS pin {name} on {layer} at {microns(shape.center())} is not in the abstract")

print(f"abstract: {args.lef}, macro {top}, {macro['size'][0]} x {macro['size'][1]} um, {len(signals)} signal pins, "
      f"{sum(len(pin['shapes']) for pin in supplies.values())} supply pin shapes on {len(straps)} straps")
print(f"abstract: {len(ports)} ports in {args.netlist}, obstructions on {', '.join(sorted(macro['obs']))}")
if errors:
    finish()
print(f"ABSTRACT PASS pins on their edges and M7 and below, supply pins on the {SUPPLY_LAYER} straps, "
      f"obstructed but for the pins, GDS {args.gds} matches")
