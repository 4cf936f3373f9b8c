import os
import sys

import odb

LAYERS = {"M6": "GRID_M6_SHARE_MAX", "M7": "GRID_M7_SHARE_MAX"}


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return sum(high - low for low, high in merged)


def track_share(block, layer):
    # a track counts as used where a minimum-width signal wire on it would break spacing to the grid
    core = block.getCoreArea()
    grid = block.findTrackGrid(layer)
    horizontal = layer.getDirection() == "HORIZONTAL"
    if horizontal:
        tracks = [y for y in grid.getGridY() if core.yMin() <= y <= core.yMax()]
        span = (core.xMin(), core.xMax())
    else:
        tracks = [x for x in grid.getGridX() if core.xMin() <= x <= core.xMax()]
        span = (core.yMin(), core.yMax())
    half_wire = layer.getWidth() // 2

    blocked = {track: [] for track in tracks}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer() != layer:
                    continue
                if horizontal:
                    across = (box.yMin(), box.yMax())
                    along = (max(box.xMin(), span[0]), min(box.xMax(), span[1]))
                else:
                    across = (box.xMin(), box.xMax())
                    along = (max(box.yMin(), span[0]), min(box.yMax(), span[1]))
                if along[1] <= along[0]:
                    continue
                spacing = layer.getSpacing(across[1] - across[0], along[1] - along[0])
                reach = spacing + half_wire
                for track in tracks:
                    if across[0] - reach < track < across[1] + reach:
                        blocked[track].append(along)

    total = len(tracks) * (span[1] - span[0])
    used = sum(merge(intervals) for intervals in blocked.values())
    return 100.0 * used / total, len(tracks)


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    tech = db.getTech()

    failed = False
    for name, limit_name in LAYERS.items():
        share, count = track_share(block, tech.findLayer(name))
        limit = float(os.environ[limit_name])
        verdict = "pass" if share <= limit else "FAIL"
        failed |= share > limit
        print(f"{name} grid track share {share:.1f}% of {count} tracks, limit {limit:.0f}%: {verdict}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
