# Congestion map of a global route, from the route guides that the router stores in the database.
#   openroad -python -exit -no_splash flow/lib/congestion_map.py ODB PNG SUMMARY [LAYER ADJUSTMENT]...
# with the block's layer adjustments as its setup gives them.
# Each guide adds one net to every edge between global-routing cells that it crosses on its
# layer. An edge's capacity is the number of that layer's tracks across the cell, less the layer's
# adjustment; obstructions (macros, the grid) are not taken off, so the map reads low where they
# stand. A cell is drawn by the fullest of its layers' edges: white when empty, through yellow at
# half to red at full and black above. The summary lists, for each layer, the edges over 80% and
# over 100%. Capacity here is not rounded to whole tracks as the router rounds it, so a few edges
# read just over 100% on a route without overflow; the router's own overflow is in its congestion
# report.
import struct
import sys
import zlib

import odb

if len(sys.argv) < 4:
    sys.exit("usage: congestion_map.py ODB PNG SUMMARY [LAYER ADJUSTMENT]...")
odb_path, png_path, summary_path = sys.argv[1:4]
pairs = sys.argv[4:]
if len(pairs) % 2:
    sys.exit(f"layer adjustments come in pairs: {' '.join(pairs)}")
adjustments = {pairs[i]: float(pairs[i + 1]) for i in range(0, len(pairs), 2)}

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
tech = db.getTech()
grid = block.getGCellGrid()
if grid is None:
    sys.exit(f"{odb_path}: no global routing grid")
xs = list(grid.getGridX())
ys = list(grid.getGridY())
die = block.getDieArea()
xs.append(die.xMax())
ys.append(die.yMax())
columns, rows = len(xs) - 1, len(ys) - 1
if columns < 1 or rows < 1:
    sys.exit(f"{odb_path}: empty global routing grid")


def index_of(edges, value):
    low, high = 0, len(edges) - 2
    while low < high:
        middle = (low + high + 1) // 2
        if edges[middle] <= value:
            low = middle
        else:
            high = middle - 1
    return low


# DEMAND
demand = {}
guides = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    for guide in net.getGuides():
        layer = guide.getLayer().getName()
        box = guide.getBox()
        x0 = index_of(xs, box.xMin())
        x1 = index_of(xs, box.xMax() - 1)
        y0 = index_of(ys, box.yMin())
        y1 = index_of(ys, box.yMax() - 1)
        # A guide uses the edges between the cells that it spans along its layer's direction,
        # each counted at the cell on its low side. A guide within one cell (a pin's access or a
        # via) crosses no edge, as the router counts it.
        if guide.getLayer().getDirection() == "HORIZONTAL":
            edges = [(x, y) for x in range(x0, x1) for y in range(y0, y1 + 1)]
        else:
            edges = [(x, y) for x in range(x0, x1 + 1) for y in range(y0, y1)]
        cells = demand.setdefault(layer, {})
        for edge in edges:
            cells[edge] = cells.get(edge, 0) + 1
        guides += 1
if guides == 0:
    sys.exit(f"{odb_path}: no route guides, so no global route to map")

# CAPACITY
capacity = {}
for layer_name in demand:
    layer = tech.findLayer(layer_name)
    pitch = layer.getPitch()
    if pitch <= 0:
        sys.exit(f"{layer_name}: no pitch")
    keep = 1.0 - adjustments.get(layer_name, 0.0)
    horizontal = layer.getDirection() == "HORIZONTAL"
    capacity[layer_name] = (horizontal, pitch, keep)

# UTILIZATION
fullest = [[0.0] * columns for _ in range(rows)]
summary = []
for layer_name, cells in sorted(demand.items()):
    horizontal, pitch, keep = capacity[layer_name]
    over80 = over100 = 0
    peak = 0.0
    for (x, y), count in cells.items():
        span = (ys[y + 1] - ys[y]) if horizontal else (xs[x + 1] - xs[x])
        tracks = max(1.0, span / pitch * keep)
        use = count / tracks
        peak = max(peak, use)
        over80 += use > 0.8
        over100 += use > 1.0
        fullest[y][x] = max(fullest[y][x], use)
    summary.append(f"{layer_name} edges {len(cells)} over_80pct {over80} over_100pct {over100} peak_pct {100 * peak:.0f}")


# PICTURE
def colour(use):
    if use <= 0.0:
        return (255, 255, 255)
    if use > 1.0:
        return (0, 0, 0)
    if use < 0.5:
        level = use / 0.5
        return (255, 255, int(255 * (1 - level)))
    level = (use - 0.5) / 0.5
    return (255, int(255 * (1 - level)), 0)


scale = max(1, 1600 // columns)
raw = bytearray()
for y in reversed(range(rows)):
    line = bytearray([0])
    for x in range(columns):
        line.extend(bytes(colour(fullest[y][x])) * scale)
    for _ in range(scale):
        raw.extend(line)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", columns * scale, rows * scale, 8, 2, 0, 0, 0)) \
    + chunk(b"IDAT", zlib.compress(bytes(raw), 9)) + chunk(b"IEND", b"")
with open(png_path, "wb") as handle:
    handle.write(png)

with open(summary_path, "w") as handle:
    handle.write(f"grid {columns} x {rows} cells, {guides} guides\n")
    for line in summary:
        handle.write(line + "\n")
print(open(summary_path).read(), end="")
