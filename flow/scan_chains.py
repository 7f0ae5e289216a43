import math
import os
import re
import sys

import odb
from openroad import Design, Tech

run = os.environ["RUN_DIR"]
tech = Tech()
design = Design(tech)
design.evalTclString(f"source flow/common.tcl; load_stage {run}/5_global_place.odb")
block = design.getBlock()
micron = block.getDbUnitsPerMicron()
core = block.getCoreArea()
row_height = block.getRows()[0].getSite().getHeight()

CORE_CHAINS = 7
RING_CHAIN = 7
OUTPUT_BUFFER = "sg13g2_buf_4"


def fail(message):
    print(f"SCAN {message}")
    sys.exit(1)


# CLOCK DOMAINS
# A register belongs to the clock port that its clock pin traces back to, through buffers and clock gates.
def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0].getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp"):
            net = inst.findITerm("CLK").getNet()
        elif master.startswith("sg13g2_buf"):
            net = [term for term in inst.getITerms() if term.isInputSignal()][0].getNet()
        else:
            return None
    return None


gated_nets = {}


def gated(iterm):
    net = iterm.getNet()
    if net.getName() not in gated_nets:
        drivers = [] if any(True for _ in net.getBTerms()) else [term for term in net.getITerms() if term.isOutputSignal()]
        gated_nets[net.getName()] = bool(drivers) and "lgcp" in drivers[0].getInst().getMaster().getName()
    return gated_nets[net.getName()]


flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")]
domains = {"clk": [], "ring_clk": []}
for inst in flops:
    if inst.findITerm("SCD").getNet() is not None:
        fail(f"{inst.getName()} is stitched already")
    root = clock_root(inst.findITerm("CLK"))
    if root not in domains:
        fail(f"{inst.getName()} is clocked from {root}, not from clk or ring_clk")
    domains[root].append(inst)
print(f"SCAN flops {len(flops)}: clk {len(domains['clk'])}, ring_clk {len(domains['ring_clk'])}")


# ORDER
# Each region is split at its median x. The chain climbs the western half and comes down the eastern one, in bands of rows taken as a serpentine, so that both ends lie at the south edge beside the scan ports.
def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def band_order(insts, band, rising):
    bands = {}
    for inst in insts:
        x, y = center(inst)
        bands.setdefault((y - core.yMin()) // band, []).append((x, inst))
    order = []
    for step, index in enumerate(sorted(bands, reverse=not rising)):
        order += [inst for x, inst in sorted(bands[index], key=lambda item: item[0], reverse=step % 2 == 1)]
    return order


def region_order(insts):
    xs = sorted(center(inst)[0] for inst in insts)
    ys = sorted(center(inst)[1] for inst in insts)
    width = max(xs[-1] - xs[0], row_height)
    height = max(ys[-1] - ys[0], row_height)

    # A band of height h over a half-region of width w costs about w per band and h / 3 per link, so h = sqrt(3 w H / n) is the shortest.
    half = max(len(insts) // 2, 1)
    band_rows = max(1, round(math.sqrt(3 * (width / 2) * height / half) / row_height))
    band = band_rows * row_height
    middle = xs[len(xs) // 2]
    west = [inst for inst in insts if center(inst)[0] < middle]
    east = [inst for inst in insts if center(inst)[0] >= middle]
    return band_order(west, band, True) + band_order(east, band, False), band_rows


regions = []
core_flops = sorted(domains["clk"], key=lambda inst: center(inst))
for index in range(CORE_CHAINS):
    regions.append(core_flops[index * len(core_flops) // CORE_CHAINS:(index + 1) * len(core_flops) // CORE_CHAINS])
regions.append(domains["ring_clk"])

# SYNCHRONIZER FIRST STAGES
# A synchronizer's first stage must feed its second stage and nothing else, so each second stage is moved to follow its first stage on the chain. The first stage's Q then drives D and SCD of one flop, and it never ends a chain.
def first_stage(inst):
    return re.search(r"synchronizer\.first_stage\b", inst.getName().replace("\\", "")) is not None


def next_stage(inst):
    loads = [term.getInst() for term in inst.findITerm("Q").getNet().getITerms()
             if term.getMTerm().getName() == "D" and term.getInst().getMaster().getName().startswith("sg13g2_sdf")]
    return loads[0] if len(loads) == 1 else None


chains = [region_order(region) for region in regions]
moved = 0
for order, band_rows in chains:
    for inst in [inst for inst in order if first_stage(inst)]:
        second = next_stage(inst)
        if second is None:
            fail(f"{inst.getName()} feeds no single second stage")
        for other, other_rows in chains:
            other[:] = [inst for inst in other if inst.getName() != second.getName()]
        order.insert(order.index(inst) + 1, second)
        moved += 1
for index, (order, band_rows) in enumerate(chains):
    if first_stage(order[-1]):
        fail(f"chain {index} ends on a synchronizer's first stage")
print(f"SCAN synchronizer stages placed behind their first stage {moved}")

# STITCHING
# No lockup latch is placed. Every chain stays in one clock, and in shift every clock gate is held open by scan_en, so gated and free branches differ only by skew, which the tree balances and hold repair covers on the Q to SCD paths.
# The scan outputs share the RTL's constant-low net with the macros' tied BIST inputs. Each port is taken off it and driven from its chain through a buffer, so that the long wire to the port has its own driver.
# Each scan input drives its chain's first flop through a buffer beside the pin, as buffer_ports gives every other port. Without it a scan input met a flop's scan data pin directly wherever hold repair put no delay cell on the net.
buffer_master = design.getDb().findMaster(OUTPUT_BUFFER)
for index, (order, band_rows) in enumerate(chains):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_in.getNet() is None:
        scan_in.connect(odb.dbNet_create(block, f"scan_in[{index}]"))
    first_net = odb.dbNet_create(block, f"scan_link_{index}_in")
    order[0].findITerm("SCD").connect(first_net)
    buffer = odb.dbInst_create(block, buffer_master, f"scan_in_buffer_{index}")
    buffer.findITerm("A").connect(scan_in.getNet())
    buffer.findITerm("X").connect(first_net)
    pin = scan_in.getBBox()
    x = min(max((pin.xMin() + pin.xMax()) // 2, core.xMin()), core.xMax() - buffer_master.getWidth())
    y = min(max((pin.yMin() + pin.yMax()) // 2, core.yMin()), core.yMax() - buffer_master.getHeight())
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")

    for previous, inst in zip(order, order[1:]):
        net = previous.findITerm("Q").getNet()
        if net is None:
            net = odb.dbNet_create(block, f"scan_link_{index}_{inst.getName()}")
            previous.findITerm("Q").connect(net)
        inst.findITerm("SCD").connect(net)

    tie = scan_out.getNet()
    scan_out.disconnect()
    if tie is not None and tie.getName() == f"scan_out[{index}]":
        tie.rename("scan_tie_low")
    port_net = odb.dbNet_create(block, f"scan_out[{index}]")
    scan_out.connect(port_net)

    last = order[-1]
    last_net = last.findITerm("Q").getNet()
    if last_net is None:
        last_net = odb.dbNet_create(block, f"scan_link_{index}_out")
        last.findITerm("Q").connect(last_net)
    buffer = odb.dbInst_create(block, buffer_master, f"scan_out_buffer_{index}")
    buffer.findITerm("A").connect(last_net)
    buffer.findITerm("X").connect(port_net)
    x, y = center(last)
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")

    links = [math.dist(center(a), center(b)) / micron for a, b in zip(order, order[1:])]
    gated_changes = sum(gated(a.findITerm("CLK")) != gated(b.findITerm("CLK")) for a, b in zip(order, order[1:]))
    print(f"SCAN chain {index} length {len(order)} bands of {band_rows} rows, wire {sum(links) / 1000:.1f} mm, "
          f"longest link {max(links, default=0):.0f} um, gated/free changes {gated_changes}")

# REPAIR
# The port nets and the links that jump macros are long, so slew and capacitance are repaired again before legalization.
design.evalTclString("global_connect")
design.evalTclString("estimate_parasitics -placement")
design.evalTclString("repair_design")

# REPORT
os.makedirs(f"{run}/reports", exist_ok=True)
with open(f"{run}/reports/scan_chains.rpt", "w") as report:
    report.write("chain domain length first last\n")
    for index, (order, band_rows) in enumerate(chains):
        domain = "ring_clk" if index == RING_CHAIN else "clk"
        report.write(f"{index} {domain} {len(order)} {order[0].getName()} {order[-1].getName()}\n")

design.evalTclString(f"write_db {run}/5_1_scan_chains.odb")
