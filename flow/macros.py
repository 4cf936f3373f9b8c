import math
import re

import odb

# escape routes from a pin edge leave the channel upright on M3 and M5, and half of those tracks are usable
ESCAPE_TRACKS_PER_UM = 1 / 0.036 + 1 / 0.048
ESCAPE_EFFICIENCY = 0.5
MIN_ROW_WIDTH_UM = 14.0

# the end caps of a channel's rows must not take it below the tap rule's width
ROW_END_MARGIN_UM = 0.5
PIN_GRID_UM = 0.048

GROUPS = {
    "tag": ("fakeregfile_64x64", r"u_tag_way(\d)", 4),
    "access": ("fakeregfile_128x64", r"u_access_map(\d)", 2),
    "prefetch": ("fakeregfile_128x64", r"u_prefetch_map(\d)", 2),
    "bank": ("fakeram_256x64", r"u_pattern_bank(\d)", 4),
    "sampler": ("fakeregfile_128x64", r"u_sampler()", 1),
}


def find_macros(block):
    found = {group: {} for group in GROUPS}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        for group, (master_name, pattern, _) in GROUPS.items():
            match = re.search(pattern + r"(\.|/|$)", inst.getName())
            if master.getName() == master_name and match:
                found[group][int(match.group(1) or 0)] = inst
                break
        else:
            raise SystemExit(f"macros: {inst.getName()} ({master.getName()}) fits no group of the floorplan")
    for group, (_, _, count) in GROUPS.items():
        if sorted(found[group]) != list(range(count)):
            raise SystemExit(f"macros: expected {count} {group} macros, found {sorted(found[group])}")
    return found


def signal_pins(master):
    return sum(1 for term in master.getMTerms() if term.getSigType() not in ("POWER", "GROUND"))


def channel_width(master, keepout, site_width):
    # the wider of the escape routes of both pin edges and the narrowest rows that the tap rule allows
    routes = 2 * signal_pins(master) / (ESCAPE_TRACKS_PER_UM * ESCAPE_EFFICIENCY)
    width = max(routes, MIN_ROW_WIDTH_UM + 2 * (keepout + ROW_END_MARGIN_UM))
    return math.ceil(width / site_width) * site_width


class Placer:
    def __init__(self, block, halo, keepout):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.core = block.getCoreArea()
        self.site = block.getRows()[0].getSite()
        self.site_width = self.site.getWidth() / self.dbu
        self.halo = halo
        self.keepout = keepout
        self.placed = []

    def um(self, value):
        return value / self.dbu

    def dbu_x(self, x):
        origin = self.core.xMin()
        step = self.site.getWidth()
        return origin + round((x * self.dbu - origin) / step) * step

    def dbu_y(self, y, up=True):
        step = round(PIN_GRID_UM * self.dbu)
        value = y * self.dbu / step
        return (math.ceil(value) if up else math.floor(value)) * step

    def place(self, inst, x, y, orient):
        inst.setOrient(orient)
        inst.setLocation(x, y)
        box = inst.getBBox()
        if box.xMin() != x or box.yMin() != y:
            inst.setLocation(x + (x - box.xMin()), y + (y - box.yMin()))
        inst.setPlacementStatus("FIRM")
        self.placed.append(inst)

    def stack(self, insts, x, orient, bottom=None, top=None):
        # one column of macros, listed bottom to top, standing on a floor or hanging from a ceiling
        if bottom is not None:
            y = bottom
            for inst in insts:
                self.place(inst, x, y, orient)
                y = self.dbu_y(self.um(y + inst.getMaster().getHeight()) + self.halo)
            return
        y = top
        for inst in reversed(insts):
            y = self.dbu_y(self.um(y - inst.getMaster().getHeight()), up=False)
            self.place(inst, x, y, orient)
            y = self.dbu_y(self.um(y) - self.halo, up=False)

    def keepout_box(self, inst):
        # the macro and its halo, widened to the keep-out on the pin edge
        box = inst.getBBox()
        halo = round(self.halo * self.dbu)
        keepout = round(self.keepout * self.dbu)
        west = keepout if inst.getOrient() == "R0" else halo
        east = keepout if inst.getOrient() == "MY" else halo
        return (box.xMin() - west, box.yMin() - halo, box.xMax() + east, box.yMax() + halo)


def cut_rows(block, boxes):
    for row in list(block.getRows()):
        site = row.getSite()
        step = site.getWidth()
        origin_x, origin_y = row.getOrigin()
        row_box = row.getBBox()
        pieces = [(row_box.xMin(), row_box.xMax())]
        for x1, y1, x2, y2 in boxes:
            if y2 <= row_box.yMin() or y1 >= row_box.yMax():
                continue
            cut_low = origin_x + ((x1 - origin_x) // step) * step
            cut_high = origin_x + -((origin_x - x2) // step) * step
            pieces = [piece for low, high in pieces for piece in ((low, min(high, cut_low)), (max(low, cut_high), high)) if piece[1] > piece[0]]
        if pieces == [(row_box.xMin(), row_box.xMax())]:
            continue
        name, orient = row.getName(), row.getOrient()
        odb.dbRow_destroy(row)
        for index, (low, high) in enumerate(pieces):
            odb.dbRow_create(block, f"{name}_{index}", site, low, origin_y, orient, "HORIZONTAL", (high - low) // step, step)


def place_macros(block, halo, keepout):
    found = find_macros(block)
    placer = Placer(block, halo, keepout)
    core = placer.core
    master = {group: next(iter(insts.values())).getMaster() for group, insts in found.items()}
    width = {group: m.getWidth() for group, m in master.items()}
    back_gap = placer.dbu_x(2 * halo) - core.xMin()

    # tag and bitmap clusters in the south-west corner
    # the two clusters stand back to back with only their halos between them, so no narrow rows form there
    tag_channel = channel_width(master["tag"], keepout, placer.site_width)
    map_channel = channel_width(master["access"], keepout, placer.site_width)
    tag_west = core.xMin()
    tag_east = placer.dbu_x(placer.um(tag_west + width["tag"]) + tag_channel)
    map_west = tag_east + width["tag"] + back_gap
    map_east = placer.dbu_x(placer.um(map_west + width["access"]) + map_channel)
    tags = found["tag"]
    placer.stack([tags[1], tags[0]], tag_west, "MY", bottom=core.yMin())
    placer.stack([tags[3], tags[2]], tag_east, "R0", bottom=core.yMin())
    placer.stack([found["prefetch"][0], found["access"][0]], map_west, "MY", bottom=core.yMin())
    placer.stack([found["prefetch"][1], found["access"][1]], map_east, "R0", bottom=core.yMin())
    west_cluster = map_east + width["access"]

    # pattern banks in the north-east corner around the lookahead channel
    bank_channel = channel_width(master["bank"], keepout, placer.site_width)
    banks = found["bank"]
    bank_east = core.xMax() - width["bank"]
    bank_west = placer.dbu_x(placer.um(bank_east - width["bank"]) - bank_channel)
    placer.stack([banks[1], banks[0]], bank_east, "R0", top=core.yMax())
    placer.stack([banks[3], banks[2]], bank_west, "MY", top=core.yMax())

    # sampler back to back with the western bank column, level with bank 2
    sampler_x = bank_west - back_gap - width["sampler"]
    sampler = found["sampler"][0]
    sampler_y = placer.dbu_y(placer.um(core.yMax() - sampler.getMaster().getHeight()), up=False)
    placer.place(sampler, sampler_x, sampler_y, "R0")

    if sampler_x - west_cluster < round(MIN_ROW_WIDTH_UM * placer.dbu):
        raise SystemExit("macros: the core is too narrow for the rows between the clusters")

    # rows stop at the halos, and further back from pin edges so that the pins stay reachable
    cut_rows(block, [placer.keepout_box(inst) for inst in placer.placed])

    return {
        "tag_channel_um": tag_channel,
        "map_channel_um": map_channel,
        "bank_channel_um": bank_channel,
        "macros": len(placer.placed),
    }
