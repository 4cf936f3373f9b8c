import pya

order = ["top", "u_region_table", "u_pattern_unit", "u_candidate_gen", "u_issue_queue", "u_region_trainer",
         "u_usefulness_sampler", "u_train_in", "u_fb_in", "u_event_counters", "u_apb_regs", "macro", "grid", "die", "eco", "spare",
         "wire_M2", "wire_M3", "wire_M4"]
colors = {
    "top": 0xd0d0d0,
    "u_region_table": 0x1f77b4,
    "u_pattern_unit": 0xd62728,
    "u_candidate_gen": 0x2ca02c,
    "u_issue_queue": 0xff7f0e,
    "u_region_trainer": 0x9467bd,
    "u_usefulness_sampler": 0x8c564b,
    "u_train_in": 0x17becf,
    "u_fb_in": 0x17becf,
    "u_event_counters": 0xe377c2,
    "u_apb_regs": 0xbcbd22,
    "macro": 0x404040,
    "grid": 0x9a9a9a,
    "die": 0x000000,
    "eco": 0xff0000,
    "spare": 0x000000,
    "wire_M2": 0x1030ff,
    "wire_M3": 0xff30d0,
    "wire_M4": 0x20b020,
}

# boxes into a scratch layout, one layer per unit
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("l2pf")
layers = {name: layout.layer(number + 1, 0, name) for number, name in enumerate(order)}
zoomed = "pic_window" in globals()
for line in open(pic_boxes):
    kind, x0, y0, x1, y1 = line.split()
    box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
    if kind.startswith("wire_"):
        # a wire of 18 nm is under a pixel even in a zoom, so it is drawn 0.12 um wide
        top.shapes(layers[kind if kind in layers else "top"]).insert(box.enlarged(0.05, 0.05))
    elif kind == "eco":
        # a ring 4 um out, so that a cell of a few sites shows at the scale of the die; 0.6 um in a zoom
        ring = box.enlarged(0.6, 0.6) if zoomed else box.enlarged(4.0, 4.0)
        corners = [ring.p1, pya.DPoint(ring.left, ring.top), ring.p2, pya.DPoint(ring.right, ring.bottom), ring.p1]
        top.shapes(layers["eco"]).insert(pya.DPath(corners, 0.2 if zoomed else 0.8))
        top.shapes(layers["eco"]).insert(box)
    elif kind == "cluster":
        # a ring 1.5 um out around each spare cluster
        ring = box.enlarged(1.5, 1.5)
        corners = [ring.p1, pya.DPoint(ring.left, ring.top), ring.p2, pya.DPoint(ring.right, ring.bottom), ring.p1]
        top.shapes(layers["spare"]).insert(pya.DPath(corners, 0.15 if zoomed else 0.6))
    elif kind == "die":
        corners = [box.p1, pya.DPoint(box.left, box.top), box.p2, pya.DPoint(box.right, box.bottom), box.p1]
        top.shapes(layers["die"]).insert(pya.DPath(corners, 0.5))
    else:
        top.shapes(layers[kind if kind in layers else "top"]).insert(box)
layout.write(pic_gds)

# picture
view = pya.LayoutView()
view.load_layout(pic_gds, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    name = order[node.source_layer - 1]
    node.fill_color = colors[name]
    node.frame_color = colors[name]
    node.dither_pattern = 1 if name == "macro" else 0
    node.width = 2 if name in ("die", "macro") else 0
    iterator.next()
# pic_window, "x0 y0 x1 y1" in um, zooms to a part of the die
window = globals().get("pic_window")
if window:
    view.zoom_box(pya.DBox(*[float(value) for value in window.split()]))
else:
    view.zoom_fit()
view.save_image(pic_png, 900, 620)
