import math
import os
import sys

import odb
from openroad import Design, Tech

run = os.environ["RUN_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(f"{run}/5_1_scan_chains.odb")
block = design.getBlock()
db = design.getDb()
micron = block.getDbUnitsPerMicron()
core = block.getCoreArea()
halo = int(float(os.environ["MACRO_HALO"]) * micron)
columns = int(os.environ["SPARE_COLUMNS"])
grid_rows = int(os.environ["SPARE_ROWS"])


def fail(message):
    print(f"SPARE {message}")
    sys.exit(1)


# GROUP
# Each group has two tie-low cells, because its eleven inputs would exceed the kit's fanout limit of 8 on one. The flop's reset is held low, so its outputs stay at a known value.
GROUP = [
    ("nand", "sg13g2_nand2_1", "gates"),
    ("nor", "sg13g2_nor2_1", "gates"),
    ("inverter", "sg13g2_inv_1", "gates"),
    ("tie_gates", "sg13g2_tielo", None),
    ("multiplexer", "sg13g2_mux2_1", "flop"),
    ("tie_flop", "sg13g2_tielo", None),
    ("flop", "sg13g2_dfrbp_1", "flop"),
]
masters = {}
for kind, name, tie in GROUP:
    masters[kind] = db.findMaster(name)
    if masters[kind] is None:
        fail(f"no master {name}")
group_width = sum(master.getWidth() for master in masters.values())
for inst in block.getInsts():
    if inst.getName().startswith("spare_"):
        fail(f"{inst.getName()} exists already")

# FREE ROW SPANS
# The floorplan cut the rows around the halos and the keep-out, so every row site is free of macros and blockages. The placement blockages are checked again, in case a row was left under one.
blockages = [blockage.getBBox() for blockage in block.getBlockages()]
spans = []
for row in block.getRows():
    box = row.getBBox()
    if any(b.xMin() < box.xMax() and b.xMax() > box.xMin() and b.yMin() < box.yMax() and b.yMax() > box.yMin()
           for b in blockages):
        fail(f"row {row.getName()} lies under a placement blockage")
    if box.dx() >= group_width:
        spans.append((box.xMin(), box.xMax(), box.yMin(), row))
if not spans:
    fail("no row is wide enough for a group")
site_width = spans[0][3].getSite().getWidth()
row_height = spans[0][3].getSite().getHeight()


def nearest_position(x, y):
    """Origin and row of the legal group position whose centre lies nearest to (x, y)."""
    best = None
    for start, end, row_y, row in spans:
        origin = int(x) - group_width // 2
        origin = min(max(origin, start), end - group_width)
        origin = start + (origin - start) // site_width * site_width
        distance = math.hypot(origin + group_width / 2 - x, row_y + row_height / 2 - y)
        if best is None or distance < best[0]:
            best = (distance, origin, row)
    return best


# WINDOW BAND
# The band between the two rows of window macros is found from the macros' places, and gets one line of groups along its middle.
windows = [inst for inst in block.getInsts()
           if inst.getMaster().isBlock() and inst.getMaster().getName() == "RM_IHPSG13_1P_512x64_c2_bm_bist"]
if len(windows) != 6:
    fail(f"{len(windows)} window macros, not 6")
window_rows = sorted({inst.getBBox().yMin() for inst in windows})
if len(window_rows) != 2:
    fail(f"window macros in {len(window_rows)} rows, not 2")
lower = [inst.getBBox() for inst in windows if inst.getBBox().yMin() == window_rows[0]]
upper = [inst.getBBox() for inst in windows if inst.getBBox().yMin() == window_rows[1]]
band_bottom = max(box.yMax() for box in lower) + halo
band_top = min(box.yMin() for box in upper) - halo
band_west = min(box.xMin() for box in lower + upper)
band_east = max(box.xMax() for box in lower + upper)
if band_top - band_bottom < row_height:
    fail("the window band holds no row")

# GRID
# A point of the even grid keeps its group only if a free row span lies within a quarter of the smaller pitch, so that no group is pushed into a channel or crowded into the band from a macro above it. Points inside the band give way to the band's own line.
pitch_x = core.dx() / columns
pitch_y = core.dy() / grid_rows
reach = min(pitch_x, pitch_y) / 4
column_x = [core.xMin() + (i + 0.5) * pitch_x for i in range(columns)]
points = []
dropped = 0
for j in range(grid_rows):
    y = core.yMin() + (j + 0.5) * pitch_y
    for x in column_x:
        if band_west <= x <= band_east and band_bottom <= y <= band_top:
            continue
        distance, origin, row = nearest_position(x, y)
        if distance > reach:
            dropped += 1
            continue
        points.append((origin, row))
band_y = (band_bottom + band_top) / 2
band_groups = 0
for x in column_x:
    if band_west <= x <= band_east:
        distance, origin, row = nearest_position(x, band_y)
        points.append((origin, row))
        band_groups += 1

# CELLS
taken = set()
placed_cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                   for inst in block.getInsts() if not inst.getMaster().isBlock())
spare_area = 0
centres = []
untouched = []
for index, (origin, row) in enumerate(points):
    row_y = row.getBBox().yMin()
    if (origin, row_y) in taken:
        fail(f"two groups at {origin / micron:.2f} {row_y / micron:.2f}")
    taken.add((origin, row_y))
    ties = {}
    cells = {}
    x = origin
    for kind, name, tie in GROUP:
        inst = odb.dbInst_create(block, masters[kind], f"spare_{index}_{kind}")
        inst.setOrient(row.getOrient())
        inst.setLocation(x, row_y)
        inst.setPlacementStatus("PLACED")
        x += masters[kind].getWidth()
        spare_area += masters[kind].getWidth() * masters[kind].getHeight()
        cells[kind] = (inst, tie)
        if kind != "flop":
            untouched.append(inst)
        if tie is None:
            net = odb.dbNet_create(block, f"spare_{index}_low_{kind.split('_')[1]}")
            inst.findITerm("L_LO").connect(net)
            ties[kind.split("_")[1]] = net
    for kind, (inst, tie) in cells.items():
        if tie is not None:
            for iterm in inst.getITerms():
                if iterm.getIoType() == "INPUT" and iterm.getSigType() in ("SIGNAL", "CLOCK"):
                    iterm.connect(ties[tie])
    centres.append(((origin + x) / 2, row_y + row_height / 2))

# The gates and tie cells are marked dont_touch, so that no repair removes or resizes them. Supplies are connected first, because global_connect skips dont_touch cells. The flop stays free, because a dont_touch flop stops the clock tree builder.
design.evalTclString("global_connect")
for inst in untouched:
    inst.setDoNotTouch(True)

# COVERAGE
# Every row is sampled every 5 um, and the farthest sample from its nearest group gives the largest distance that a change has to bridge.
bucket = int(max(pitch_x, pitch_y))
buckets = {}
for cx, cy in centres:
    buckets.setdefault((int(cx) // bucket, int(cy) // bucket), []).append((cx, cy))
step = 5 * micron
farthest = (0, 0, 0)
for row in block.getRows():
    box = row.getBBox()
    y = (box.yMin() + box.yMax()) / 2
    for x in list(range(box.xMin(), box.xMax(), step)) + [box.xMax()]:
        nearest = None
        ring = 1
        while nearest is None or nearest > (ring - 1) * bucket:
            bx, by = x // bucket, int(y) // bucket
            for i in range(bx - ring, bx + ring + 1):
                for j in range(by - ring, by + ring + 1):
                    for cx, cy in buckets.get((i, j), []):
                        distance = math.hypot(cx - x, cy - y)
                        if nearest is None or distance < nearest:
                            nearest = distance
            ring += 1
        if nearest > farthest[0]:
            farthest = (nearest, x, y)

cells = len(points) * len(GROUP)
print(f"SPARE grid {columns} x {grid_rows} at {pitch_x / micron:.0f} x {pitch_y / micron:.0f} um, "
      f"{dropped} points without free rows within {reach / micron:.0f} um, {band_groups} groups along the window band")
print(f"SPARE farthest row site at {farthest[1] / micron:.0f} {farthest[2] / micron:.0f} um")
print(f"SPARE groups {len(points)} cells {cells} area {spare_area / micron / micron:.0f} um2 "
      f"({100.0 * spare_area / placed_cells:.2f}% of the placed cells) farthest {farthest[0] / micron:.0f} um")

design.evalTclString(f"write_db {run}/5_2_spare_cells.odb")
