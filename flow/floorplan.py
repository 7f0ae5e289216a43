import os
import re
import sys

import odb
from openroad import Design, Tech

run = os.environ["RUN_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(f"{run}/2_1_outline.odb")
block = design.getBlock()
micron = block.getDbUnitsPerMicron()
grid = block.getTech().getManufacturingGrid()


def dbu(value):
    return int(round(value * micron))


halo = dbu(float(os.environ["MACRO_HALO"]))
band = dbu(float(os.environ["WINDOW_BAND"]))
keepout = dbu(float(os.environ["KEEPOUT"]))
core = block.getCoreArea()
die = block.getDieArea()
site = block.getRows()[0].getSite()
site_width = site.getWidth()
row_height = site.getHeight()

# MACROS BY ROLE
# Window macros are found by their master and their place in the window array, direction[0] forward and direction[1] backward, macro[0] luma even lines, macro[1] odd lines and macro[2] chroma, as the AXI read IDs number them.
window_master = "RM_IHPSG13_1P_512x64_c2_bm_bist"
roles = {
    "forward_luma_even": (window_master, r"direction\[0\]\.macro\[0\]\."),
    "forward_luma_odd": (window_master, r"direction\[0\]\.macro\[1\]\."),
    "forward_chroma": (window_master, r"direction\[0\]\.macro\[2\]\."),
    "backward_luma_even": (window_master, r"direction\[1\]\.macro\[0\]\."),
    "backward_luma_odd": (window_master, r"direction\[1\]\.macro\[1\]\."),
    "backward_chroma": (window_master, r"direction\[1\]\.macro\[2\]\."),
    "level_buffer": ("RM_IHPSG13_1P_512x32_c2_bm_bist", r""),
    "error_buffer": ("RM_IHPSG13_1P_256x64_c2_bm_bist", r""),
}
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
found = {}
for role, (master, pattern) in roles.items():
    matches = [inst for inst in macros
               if inst.getMaster().getName() == master and re.search(pattern, inst.getName().replace("\\", ""))]
    if len(matches) != 1:
        sys.exit(f"floorplan: {len(matches)} macros match the role {role}")
    found[role] = matches[0]
if len(set(found.values())) != len(macros):
    sys.exit(f"floorplan: {len(macros)} macros in the netlist, {len(set(found.values()))} placed by role")


def snap(value, origin, step, down=True):
    steps = (value - origin) // step if down else -((origin - value) // step)
    return origin + steps * step


def place(inst, x, y, orient):
    x = snap(x, core.xMin(), site_width)
    y = snap(y, core.yMin(), row_height)
    assert x % grid == 0 and y % grid == 0
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    print(f"floorplan: {inst.getName()} at {x / micron:.2f} {y / micron:.2f} {orient}")


# WINDOW MACROS
# Two rows of three in the north-west. The first faces south across the band to the mirrored second, so every window macro has its pins in the band and no read or write data has to cross the stack. Each lane's luma macros face each other in an outer column, and the two chroma macros share the middle one.
window = found["forward_luma_even"].getMaster()
width = window.getWidth()
height = window.getHeight()
west = core.xMin()
middle = west + width + 2 * halo
east = middle + width + 2 * halo
first = snap(core.yMax() - height, core.yMin(), row_height)
second = snap(first - band - height, core.yMin(), row_height)
place(found["forward_luma_even"], west, first, "R0")
place(found["forward_luma_odd"], west, second, "MX")
place(found["forward_chroma"], middle, first, "R0")
place(found["backward_chroma"], middle, second, "MX")
place(found["backward_luma_even"], east, first, "R0")
place(found["backward_luma_odd"], east, second, "MX")

# BUFFERS
# Both sit on the south edge with their pins facing north, the level buffer in the corner beside the input link.
place(found["level_buffer"], core.xMin(), core.yMin(), "MX")
level_box = found["level_buffer"].getBBox()
place(found["error_buffer"], level_box.xMax() + 2 * halo, core.yMin(), "MX")

# HALOS
obstacles = []
for inst in macros:
    box = inst.getBBox()
    obstacles.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    odb.dbBlockage_create(block, max(box.xMin() - halo, core.xMin()), max(box.yMin() - halo, core.yMin()),
                          min(box.xMax() + halo, core.xMax()), min(box.yMax() + halo, core.yMax()))

# KEEP-OUT
# The process monitor's corner is kept free of cells, rows, wires and grid from the core corner out to the die edge.
keepout_box = (core.xMax() - keepout, die.yMin(), die.xMax(), core.yMin() + keepout)
obstacles.append(keepout_box)
odb.dbBlockage_create(block, core.xMax() - keepout, core.yMin(), core.xMax(), core.yMin() + keepout)
for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]:
    odb.dbObstruction_create(block, block.getTech().findLayer(layer), *keepout_box)

# ROWS
# Rows are cut around the halos and the keep-out, and pieces under 14 um are dropped, because cells there cannot be reached.
shortest = dbu(14.0)
for row in list(block.getRows()):
    box = row.getBBox()
    free = [(box.xMin(), box.xMax())]
    for x1, y1, x2, y2 in obstacles:
        if y1 >= box.yMax() or y2 <= box.yMin():
            continue
        pieces = []
        for start, end in free:
            if x2 <= start or x1 >= end:
                pieces.append((start, end))
                continue
            if x1 > start:
                pieces.append((start, snap(x1, box.xMin(), site_width)))
            if x2 < end:
                pieces.append((snap(x2, box.xMin(), site_width, down=False), end))
        free = pieces
    if free == [(box.xMin(), box.xMax())]:
        continue
    name = row.getName()
    orient = row.getOrient()
    odb.dbRow_destroy(row)
    for index, (start, end) in enumerate(free):
        if end - start < shortest:
            continue
        odb.dbRow_create(block, f"{name}_{index}", site, start, box.yMin(), orient, "HORIZONTAL",
                         (end - start) // site_width, site_width)

# PINS
# Each port group goes to its edge as the data flow places its logic, in name order.
groups = {
    "west": r"^in_",
    "east": r"^out_",
    "north": r"^axi_",
    "south": r"^(ring_|scan_|clk$|rst_n$)",
}
ports = {side: [] for side in groups}
for bterm in block.getBTerms():
    sides = [side for side, pattern in groups.items() if re.search(pattern, bterm.getName())]
    if len(sides) != 1:
        sys.exit(f"floorplan: port {bterm.getName()} belongs to {len(sides)} edges")
    ports[sides[0]].append(bterm.getName())


def bit_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


window_macros = [found[role] for role in roles if role.startswith(("forward", "backward"))]
stack_bottom = min(inst.getBBox().yMin() for inst in window_macros) - halo
window_east = max(inst.getBBox().xMax() for inst in window_macros) + halo
error_east = found["error_buffer"].getBBox().xMax() + halo
regions = {
    # levels in, the middle of the west edge below the window macros
    "west": ("left", stack_bottom - dbu(240), stack_bottom),
    # levels out, the southern third of the east edge above the keep-out
    "east": ("right", core.yMin() + keepout + halo, die.yMin() + die.dy() // 3),
    # AXI, the north edge east of the window macros
    "north": ("top", window_east, core.xMax()),
    # ring, clocks, resets and scan, the south edge between the error buffer and the keep-out
    "south": ("bottom", error_east, core.xMax() - keepout - halo),
}
for side, (edge, start, end) in regions.items():
    names = sorted(ports[side], key=bit_order)
    design.evalTclString(f"set_io_pin_constraint -region {edge}:{start / micron:.3f}-{end / micron:.3f} "
                         f"-pin_names {{{' '.join(names)}}}")
design.evalTclString("place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks")

design.writeDb(f"{run}/2_floorplan.odb")
