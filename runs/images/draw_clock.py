import pya

steps = 16
order = ["macro", "die"] + [f"arrival{i}" for i in range(steps)] + \
        ["delay", "leaf", "gate", "macro_buffer", "wire", "trunk", "port", "label"]
colors = {
    "macro": 0xc8c8c8,
    "die": 0x000000,
    "delay": 0x8e44ad,
    "leaf": 0x505050,
    "gate": 0x1a7a30,
    "macro_buffer": 0x000000,
    "wire": 0x000000,
    "trunk": 0x000000,
    "port": 0x000000,
    "label": 0x000000,
}
hollow = ("die", "delay", "gate", "macro_buffer")
# blue for the earliest arrival through to red for the latest
anchors = [(0x2b, 0x3c, 0xc8), (0x1f, 0x9e, 0xd1), (0x4c, 0xb8, 0x5a), (0xf2, 0xbd, 0x2c), (0xd7, 0x26, 0x1e)]
for i in range(steps):
    position = i / (steps - 1) * (len(anchors) - 1)
    low = min(int(position), len(anchors) - 2)
    fraction = position - low
    red, green, blue = (round(a + (b - a) * fraction) for a, b in zip(anchors[low], anchors[low + 1]))
    colors[f"arrival{i}"] = (red << 16) | (green << 8) | blue

# objects from the dump
die = None
boxes = []
wires = []
sinks = []
for line in open(pic_boxes):
    kind, *values = line.split()
    values = [float(value) for value in values]
    if kind == "die":
        die = pya.DBox(*values)
    elif kind in ("sink", "macro_pin"):
        sinks.append((kind, *values))
    elif kind == "wire":
        wires.append(values)
    elif kind == "port":
        boxes.append((kind, pya.DBox(values[0] - 1.5, values[1] - 1.5, values[0] + 1.5, values[1] + 1.5)))
    else:
        boxes.append((kind, pya.DBox(*values)))
earliest = min(sink[3] for sink in sinks)
latest = max(sink[3] for sink in sinks)
spread = max(latest - earliest, 1e-9)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("l2pf_clock")
layers = {name: layout.layer(number + 1, 0, name) for number, name in enumerate(order)}


def marker(center, width, height):
    return pya.DBox(center.x - width / 2, center.y - height / 2, center.x + width / 2, center.y + height / 2)


def arrival_layer(arrival):
    return layers[f"arrival{min(int((arrival - earliest) / spread * steps), steps - 1)}"]


def label(text, x, y, height):
    shape = pya.DText(text, x, y)
    shape.size = height
    top.shapes(layers["label"]).insert(shape)


# layout
corners = [die.p1, pya.DPoint(die.left, die.top), die.p2, pya.DPoint(die.right, die.bottom), die.p1]
top.shapes(layers["die"]).insert(pya.DPath(corners, 0.4))
# cells are a fraction of a micron tall, so the markers get a fixed size to stay visible at full width
sizes = {"trunk": 2.4, "leaf": 1.6, "delay": 1.4, "macro_buffer": 2.4, "gate": 1.8}
for kind, box in boxes:
    if kind in sizes:
        box = marker(box.center(), sizes[kind], sizes[kind])
    top.shapes(layers[kind]).insert(box)
for kind, x, y, arrival in sinks:
    size = 2.4 if kind == "macro_pin" else 0.9
    top.shapes(arrival_layer(arrival)).insert(marker(pya.DPoint(x, y), size, size))
for x0, y0, x1, y1 in wires:
    top.shapes(layers["wire"]).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y1)], 0.3))

# legend below the die
base = die.bottom - 11
strip = 64.0
for i in range(steps):
    left = die.left + strip * i / steps
    top.shapes(layers[f"arrival{i}"]).insert(pya.DBox(left, base, left + strip / steps, base + 4))
label("clk late rise arrival at the sinks", die.left, base + 5, 3)
label(f"{earliest:.1f} ps", die.left, base - 4.5, 3)
label(f"{latest:.1f} ps", die.left + strip - 20, base - 4.5, 3)
key = die.left + strip + 12
for kind, text in (("trunk", "trunk"), ("leaf", "leaf"), ("delay", "delay"), ("macro_buffer", "macro buffer"),
                   ("gate", "gate")):
    top.shapes(layers[kind]).insert(marker(pya.DPoint(key + 1.5, base + 1.5), 3, 3))
    label(text, key + 4.5, base, 3)
    key += 9 + 2.5 * len(text)
layout.write(pic_gds)

# picture
view = pya.LayoutView()
view.load_layout(pic_gds, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
# font 2 is the vector sans serif, which has lower case and scales with the picture
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.max_hier()
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    name = order[node.source_layer - 1]
    node.fill_color = colors[name]
    node.frame_color = colors[name]
    node.dither_pattern = 1 if name in hollow else 0
    node.width = 2 if name in hollow else 0
    iterator.next()
extent = top.dbbox().enlarged(3, 3)
view.zoom_box(extent)
view.save_image(pic_png, 1200, round(1200 * extent.height() / extent.width()))
