import fnmatch
import re

# edge and port patterns, in the order the pins run along the edge
EDGES = {
    "west": ["train_*", "clk", "rst_n", "fb_*"],
    "north": ["pf_*"],
    "south": ["apb_*", "scan_*"],
}
NORTH_PITCH_UM = 0.48


def bit_key(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def ports_by_edge(block):
    names = sorted((bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")), key=bit_key)
    edges = {}
    taken = set()
    for edge, patterns in EDGES.items():
        edges[edge] = []
        for pattern in patterns:
            for name in names:
                if name not in taken and fnmatch.fnmatchcase(bit_key(name)[0], pattern):
                    edges[edge].append(name)
                    taken.add(name)
    missing = [name for name in names if name not in taken]
    if missing:
        raise SystemExit(f"pins: no edge for {' '.join(missing)}")
    return edges


def spread(count, low, high, offset, pitch):
    if count == 0:
        return []
    step = (high - low) / count
    positions = [low + step * (index + 0.5) for index in range(count)]
    snapped = [offset + round((p - offset) / pitch) * pitch for p in positions]
    if len(set(snapped)) != count:
        raise SystemExit("pins: the edge is too short for its pins")
    return snapped


def place_pins(design, block, spans, horizontal_layer, vertical_layer):
    # each edge's span is the stretch that faces rows, in database units
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    tech = design.getTech().getDB().getTech()
    horizontal = block.findTrackGrid(tech.findLayer(horizontal_layer))
    vertical = block.findTrackGrid(tech.findLayer(vertical_layer))
    y_origin, _, y_pitch = horizontal.getGridPatternY(0)
    x_origin, _, x_pitch = vertical.getGridPatternX(0)

    edges = ports_by_edge(block)
    commands = []
    for edge, names in edges.items():
        low, high = spans[edge]
        if edge == "north":
            middle = (low + high) / 2
            half = len(names) * NORTH_PITCH_UM * dbu / 2
            low, high = middle - half, middle + half
        if edge == "west":
            positions = spread(len(names), low, high, y_origin, y_pitch)
            locations = [(die.xMin(), y) for y in reversed(positions)]
            layer = horizontal_layer
        else:
            positions = spread(len(names), low, high, x_origin, x_pitch)
            edge_y = die.yMax() if edge == "north" else die.yMin()
            locations = [(x, edge_y) for x in positions]
            layer = vertical_layer
        for name, (x, y) in zip(names, locations):
            commands.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x / dbu} {y / dbu}}} -force_to_die_boundary -placed_status")
    design.evalTclString("\n".join(commands))
    return {edge: len(names) for edge, names in edges.items()}
