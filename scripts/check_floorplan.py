import argparse
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, "scripts")
from scan_trace import driver  # noqa: E402

# TARGETS
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 3.0
KEEPOUT_UM = 150.0
HALO_UM = 20.0
TOP_SIGNAL_LAYER = "Metal5"
GRID_LAYERS = {"Metal1", "Metal4", "Metal5", "TopMetal1"}
PIN_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5"}
SCAN_CHAINS = 8
SPARE_GROUPS = 177
SPARE_GROUP = {
    "nand": "sg13g2_nand2_1",
    "nor": "sg13g2_nor2_1",
    "inverter": "sg13g2_inv_1",
    "multiplexer": "sg13g2_mux2_1",
    "flop": "sg13g2_dfrbp_1",
    "tie_gates": "sg13g2_tielo",
    "tie_flop": "sg13g2_tielo",
}

parser = argparse.ArgumentParser(prog="openroad -python -exit scripts/check_floorplan.py")
parser.add_argument("database")
parser.add_argument("--revision", choices=["helvetios_rq", "helvetios_rq_eco"], default="helvetios_rq",
                    help="the late I/O change moves the AXI pins to the east edge")
arguments = parser.parse_args()
eco = arguments.revision == "helvetios_rq_eco"
tech = Tech()
design = Design(tech)
design.readDb(arguments.database)
block = design.getBlock()
micron = block.getDbUnitsPerMicron()
grid = block.getTech().getManufacturingGrid()
core = block.getCoreArea()
die = block.getDieArea()
results = []


def report(key, failures, figure):
    results.append((key, failures, figure))
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict}  {key:24} {figure}")
    for failure in failures[:20]:
        print(f"      {failure}")
    if len(failures) > 20:
        print(f"      and {len(failures) - 20} more")


def um(value):
    return value / micron


def overlaps(box, x1, y1, x2, y2):
    return box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1


def wire_segments(wire):
    """Layer and box of each segment and via of a routed wire, read with the wire decoder."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            x, y = point[0], point[1]
            start = previous or (x, y)
            yield layer, (min(start[0], x), min(start[1], y), max(start[0], x), max(start[1], y))
            previous = (x, y)
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            layer = via.getTopLayer()
            if previous:
                yield via.getBottomLayer(), previous + previous
                yield layer, previous + previous


def box_overlaps(box, x1, y1, x2, y2):
    return box[0] < x2 and box[2] > x1 and box[1] < y2 and box[3] > y1


def settings(path):
    values = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"(\w+)\s*\?=\s*(\S+)", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


flow = settings("flow/settings.mk")
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]

# UTILIZATION
# Cells and macros over the core less the keep-out. The ECO revision's database is routed and filled, and it keeps the base's outline and placement, so its utilization is left to the base's check on the detailed placement.
keepout = int(KEEPOUT_UM * micron)
if eco:
    print(f"SKIP  {'floorplan_utilization':24} routed database of the ECO revision, judged on the base's detailed placement")
else:
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros)
    free_area = core.dx() * core.dy() - keepout * keepout
    utilization = 100.0 * (cell_area + macro_area) / free_area
    failures = []
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        failures.append(f"{utilization:.1f}% against {UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE_PCT:.0f}%")
    report("floorplan_utilization", failures,
           f"{utilization:.1f}% ({um(um(cell_area)):.0f} um2 cells, {um(um(macro_area)):.0f} um2 macros)")

# KEEP-OUT
# The corner from the core's south-east corner out to the die edge holds no cell, row, pin, wire or grid shape.
failures = []
if float(flow.get("KEEPOUT", 0)) < KEEPOUT_UM:
    failures.append(f"flow setting KEEPOUT {flow.get('KEEPOUT')} under {KEEPOUT_UM} um")
hole = (core.xMax() - keepout, die.yMin(), die.xMax(), core.yMin() + keepout)
for inst in insts:
    if overlaps(inst.getBBox(), *hole):
        failures.append(f"cell {inst.getName()}")
for row in block.getRows():
    if overlaps(row.getBBox(), *hole):
        failures.append(f"row {row.getName()}")
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if overlaps(box, *hole):
                failures.append(f"pin {bterm.getName()}")
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if overlaps(box, *hole):
                failures.append(f"grid shape of {net.getName()} on {box.getTechLayer().getName()}")
    wire = net.getWire()
    if wire and any(box_overlaps(box, *hole) for layer, box in wire_segments(wire)):
        failures.append(f"wire of {net.getName()}")
blocked = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
           if obstruction.getBBox().xMin() <= hole[0] and obstruction.getBBox().yMax() >= hole[3]}
for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]:
    if layer not in blocked:
        failures.append(f"no routing obstruction on {layer}")
report("floorplan_keepout", failures, f"{KEEPOUT_UM:.0f} x {KEEPOUT_UM:.0f} um at the south-east corner")

# PIN SIDES
# The late I/O change moves the AXI pins from the north edge to the northern two thirds of the east edge.
if eco:
    axi_side = (r"^axi_", "east", lambda x, y: x == die.xMax() and y >= die.yMin() + die.dy() / 3)
else:
    axi_side = (r"^axi_", "north", lambda x, y: y == die.yMax() and x >= die.xMin() + die.dx() / 2)
sides = [
    (r"^in_", "west", lambda x, y: x == die.xMin() and die.dy() / 4 <= y - die.yMin() <= 3 * die.dy() / 4),
    (r"^out_", "east", lambda x, y: x == die.xMax() and core.yMin() + keepout <= y <= die.yMin() + die.dy() / 3),
    axi_side,
    (r"^(ring_|scan_|clk$|rst_n$)", "south", lambda x, y: y == die.yMin() and x <= core.xMax() - keepout),
]
failures = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
        if layers != {"TopMetal1"}:
            failures.append(f"supply {bterm.getName()} on {' '.join(sorted(layers)) or 'no layer'}")
        continue
    rules = [rule for rule in sides if re.search(rule[0], bterm.getName())]
    if len(rules) != 1:
        failures.append(f"{bterm.getName()} matches {len(rules)} edges")
        continue
    pattern, side, inside = rules[0]
    bpins = list(bterm.getBPins())
    if not bpins:
        failures.append(f"{bterm.getName()} has no pin")
    for bpin in bpins:
        for box in bpin.getBoxes():
            layer = box.getTechLayer().getName()
            center_x = (box.xMin() + box.xMax()) // 2
            center_y = (box.yMin() + box.yMax()) // 2
            x = die.xMin() if box.xMin() == die.xMin() else die.xMax() if box.xMax() == die.xMax() else center_x
            y = die.yMin() if box.yMin() == die.yMin() else die.yMax() if box.yMax() == die.yMax() else center_y
            if not inside(x, y):
                failures.append(f"{bterm.getName()} at {um(center_x):.1f} {um(center_y):.1f}, not {side}")
            if layer not in PIN_LAYERS:
                failures.append(f"{bterm.getName()} on {layer}")

# AXI PIN ORDER
# In the ECO revision the AXI pins run from north to south in the order of eco/axi_pins.txt.
if eco:
    with open("eco/axi_pins.txt") as file:
        order = [line.strip() for line in file if line.strip() and not line.startswith("#")]
    heights = {}
    for bterm in block.getBTerms():
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if bterm.getName().startswith("axi_") and boxes:
            heights[bterm.getName()] = max(box.yMax() for box in boxes)
    placed = sorted(heights, key=lambda name: -heights[name])
    if len(placed) != len(order):
        failures.append(f"{len(placed)} AXI pins against {len(order)} lines in eco/axi_pins.txt")
    else:
        wrong = [index for index, (name, wanted) in enumerate(zip(placed, order)) if name != wanted]
        if wrong:
            failures.append(f"AXI pin {wrong[0] + 1} from the north is {placed[wrong[0]]}, where eco/axi_pins.txt "
                            f"has {order[wrong[0]]}, and {len(wrong)} pins are out of order")
report("floorplan_pins", failures, f"{len(list(block.getBTerms()))} ports" + (", AXI on the east edge" if eco else ""))

# MACROS
# Each macro is placed, on the manufacturing grid, in R0 or MX, at least a halo from the next, and its signal pins face a channel of logic.


def pin_side(inst):
    master = inst.getMaster()
    low = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                low.append(box.yMin() < master.getHeight() / 2)
    bottom = all(low)
    if not (bottom or not any(low)):
        return None
    flipped = inst.getOrient() in ("MX", "R180")
    return "north" if bottom == flipped else "south"


failures = []
halo = int(HALO_UM * micron)
if float(flow.get("MACRO_HALO", 0)) < HALO_UM:
    failures.append(f"flow setting MACRO_HALO {flow.get('MACRO_HALO')} under {HALO_UM} um")
for inst in macros:
    box = inst.getBBox()
    name = inst.getName()
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        failures.append(f"{name} is {inst.getPlacementStatus()}")
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        failures.append(f"{name} leaves the core")
    if box.xMin() % grid or box.yMin() % grid:
        failures.append(f"{name} is off the manufacturing grid")
    if inst.getOrient() not in ("R0", "MX"):
        failures.append(f"{name} in {inst.getOrient()}")
    for other in macros:
        if other is inst:
            continue
        gap_x = max(other.getBBox().xMin() - box.xMax(), box.xMin() - other.getBBox().xMax())
        gap_y = max(other.getBBox().yMin() - box.yMax(), box.yMin() - other.getBBox().yMax())
        if max(gap_x, gap_y) < halo:
            failures.append(f"{name} within {HALO_UM:.0f} um of {other.getName()}")
    side = pin_side(inst)
    if side is None:
        failures.append(f"{name} has signal pins on both halves")
        continue
    edge = box.yMax() if side == "north" else box.yMin()
    channel = core.yMax() - edge if side == "north" else edge - core.yMin()
    for other in macros:
        other_box = other.getBBox()
        if other is inst or other_box.xMax() <= box.xMin() or other_box.xMin() >= box.xMax():
            continue
        if side == "north" and other_box.yMin() >= edge:
            channel = min(channel, other_box.yMin() - edge)
        if side == "south" and other_box.yMax() <= edge:
            channel = min(channel, edge - other_box.yMax())
    if channel < 2 * halo:
        failures.append(f"{name} faces {side} into {um(channel):.1f} um")
report("floorplan_macros", failures, f"{len(macros)} macros")

# ROUTING LAYERS
failures = []
with open("flow/common.tcl") as file:
    match = re.search(r"set_routing_layers -signal (\w+)-(\w+)", file.read())
layers = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
if not match:
    failures.append("no set_routing_layers in the flow")
elif layers.index(match.group(2)) > layers.index(TOP_SIGNAL_LAYER):
    failures.append(f"flow routes signals up to {match.group(2)}")
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer.getName() not in GRID_LAYERS:
                    failures.append(f"grid shape of {net.getName()} on {layer.getName()}")
        continue
    wire = net.getWire()
    if not wire:
        continue
    over = sorted({layer.getName() for layer, box in wire_segments(wire)
                   if layer is not None and layers.index(layer.getName()) > layers.index(TOP_SIGNAL_LAYER)})
    for name in over:
        failures.append(f"{net.getName()} on {name}")
report("floorplan_layers", failures[:50] if len(failures) > 50 else failures,
       f"signals {match.group(1)}-{match.group(2)}" if match else "signals unknown")

# SCAN FLOPS
# Every flop but the spares is a scan flop whose enable comes from scan_en through buffers (and the delay cells of hold repair) only.


def source(net):
    while net is not None:
        if any(True for _ in net.getBTerms()):
            return next(iter(net.getBTerms())).getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not re.match(r"sg13g2_(buf|dlygate)", drivers[0].getInst().getMaster().getName()):
            return None
        inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet()
    return None


failures = []
flops = []
for inst in cells:
    master = inst.getMaster().getName()
    if re.match(r"sg13g2_(df|dl[hl]|sdf)", master):
        if re.match(r"spare_\d+_flop$", inst.getName()):
            continue
        if not master.startswith("sg13g2_sdf"):
            failures.append(f"{inst.getName()} is a plain {master}")
            continue
        flops.append(inst)
        if source(inst.findITerm("SCE").getNet()) != "scan_en":
            failures.append(f"{inst.getName()} takes its scan enable from elsewhere")
report("scan_flops", failures, f"{len(flops)} scan flops")

# SCAN CHAINS
# Each chain is traced back from scan_out[i] through buffers, hold delay cells, Q and SCD to scan_in[i]. Chain 7 holds the ring_clk registers and the others the clk registers, and no chain ends on a synchronizer's first stage.


def clock_root(net):
    for _ in range(64):
        term = driver(net)
        if term is None or isinstance(term, odb.dbBTerm):
            return term.getName() if term else None
        inst = term.getInst()
        if "lgcp" not in inst.getMaster().getName():
            return None
        net = inst.findITerm("CLK").getNet()
    return None


RING_CHAIN = SCAN_CHAINS - 1
flop_names = {inst.getName() for inst in flops}
failures = []
chained = {}
lengths = []
for index in range(SCAN_CHAINS):
    scan_out = block.findBTerm(f"scan_out[{index}]")
    term = driver(scan_out.getNet()) if scan_out else None
    chain = []
    while isinstance(term, odb.dbITerm) and term.getMTerm().getName() == "Q" and term.getInst().getName() in flop_names:
        inst = term.getInst()
        if inst.getName() in chained:
            failures.append(f"chain {index} meets {inst.getName()} of chain {chained[inst.getName()]}")
            break
        chained[inst.getName()] = index
        chain.append(inst)
        term = driver(inst.findITerm("SCD").getNet())
    lengths.append(str(len(chain)))
    if not isinstance(term, odb.dbBTerm) or term.getName() != f"scan_in[{index}]":
        start_name = term.getName() if isinstance(term, odb.dbBTerm) else \
            f"{term.getInst().getName()}/{term.getMTerm().getName()}" if term else "no driver"
        failures.append(f"chain {index} reaches {start_name} after {len(chain)} flops, not scan_in[{index}]")
    domain = "ring_clk" if index == RING_CHAIN else "clk"
    foreign = [inst.getName() for inst in chain if clock_root(inst.findITerm("CLK").getNet()) != domain]
    if foreign:
        failures.append(f"chain {index} holds {len(foreign)} flops not clocked by {domain}, first {foreign[0]}")
    if chain and re.search(r"synchronizer\.first_stage\b", chain[0].getName().replace("\\", "")):
        failures.append(f"chain {index} ends on the synchronizer stage {chain[0].getName()}")
missing = len(flops) - len(chained)
if missing:
    failures.append(f"{missing} scan flops are on no chain")
report("scan_chains", failures, f"{len(chained)} of {len(flops)} flops on chains of {' '.join(lengths)}")

# SPARE CELLS
# Each group holds its seven cells, every input of its gates and flop, the clock and reset included, is driven by one of the group's own tie-low cells, and no spare joins a scan chain.
failures = []
groups = {}
for inst in cells:
    match = re.match(r"spare_(\d+)_(\w+)$", inst.getName())
    if match:
        groups.setdefault(int(match.group(1)), {})[match.group(2)] = inst
if len(groups) != SPARE_GROUPS:
    failures.append(f"{len(groups)} spare groups, not {SPARE_GROUPS}")
tied = 0
for index, group in sorted(groups.items()):
    for kind, master in SPARE_GROUP.items():
        if kind not in group:
            failures.append(f"spare group {index} has no {kind}")
        elif group[kind].getMaster().getName() != master:
            failures.append(f"spare_{index}_{kind} is a {group[kind].getMaster().getName()}, not {master}")
    for kind, inst in group.items():
        if kind not in SPARE_GROUP:
            failures.append(f"spare_{index}_{kind} is no part of a group")
            continue
        if inst.getName() in chained:
            failures.append(f"spare_{index}_{kind} is on chain {chained[inst.getName()]}")
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or iterm.getSigType() not in ("SIGNAL", "CLOCK"):
                continue
            if iterm.getIoType() == "OUTPUT" and any(load.getMTerm().getName() == "SCD" for load in net.getITerms()):
                failures.append(f"spare_{index}_{kind}/{iterm.getMTerm().getName()} drives a scan data pin")
        if kind.startswith("tie_"):
            continue
        for iterm in inst.getITerms():
            if iterm.getIoType() != "INPUT" or iterm.getSigType() not in ("SIGNAL", "CLOCK"):
                continue
            net = iterm.getNet()
            drivers = [term.getInst().getName() for term in net.getITerms() if term.isOutputSignal()] if net else []
            if drivers not in ([f"spare_{index}_tie_gates"], [f"spare_{index}_tie_flop"]):
                failures.append(f"spare_{index}_{kind}/{iterm.getMTerm().getName()} is not tied low in its group")
            else:
                tied += 1
spare_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                 for group in groups.values() for inst in group.values())
report("spare_cells", failures, f"{len(groups)} groups, {tied} inputs tied, {um(um(spare_area)):.0f} um2")

# VERDICT
# A failing key listed in signoff/pending is still printed, and leaves the verdict open.
pending = set()
if os.path.exists("signoff/pending"):
    with open("signoff/pending") as file:
        pending = {line.split()[0] for line in file if line.strip() and not line.startswith("#")}
failed = [key for key, failures, figure in results if failures]
open_keys = [key for key in failed if key in pending]
closed = [key for key in failed if key not in pending]
if closed:
    print(f"FLOORPLAN FAIL: {' '.join(closed)}")
    sys.exit(1)
print(f"FLOORPLAN {'OPEN: ' + ' '.join(open_keys) if open_keys else 'PASS'}")
