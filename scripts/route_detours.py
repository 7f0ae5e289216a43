"""Routed nets that detour: every signal net over 300 um of wire routed at 1.8 times its half-perimeter
or more, and the wire of the nets on the AXI ports. A reading aid for a routed database, not a check.

    openroad -python -exit scripts/route_detours.py build/helvetios_rq_eco/final.odb
"""
import sys

import odb

if len(sys.argv) != 2:
    sys.exit("usage: openroad -python -exit scripts/route_detours.py FINAL.odb")
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()

detours = []
for net in block.getNets():
    if net.getSigType() != "SIGNAL" or net.getWire() is None:
        continue
    points = []
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if found:
            points.append((x, y))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    if len(points) < 2:
        continue
    xs, ys = zip(*points)
    half_perimeter = (max(xs) - min(xs) + max(ys) - min(ys)) / micron
    length = net.getWire().getLength() / micron
    if length > 300 and length > 1.8 * half_perimeter:
        detours.append((length / half_perimeter if half_perimeter else float("inf"), length, half_perimeter, net.getName()))
detours.sort(reverse=True)
print(f"DETOURS {len(detours)} nets over 300 um routed at 1.8 times their half-perimeter or more")
for ratio, length, half_perimeter, name in detours[:40]:
    print(f"  {ratio:6.2f} {length:8.0f} um for {half_perimeter:6.0f} um  {name}")

port_wire = []
for bterm in block.getBTerms():
    net = bterm.getNet()
    if bterm.getName().startswith("axi_") and net is not None and net.getWire() is not None:
        port_wire.append((net.getWire().getLength() / micron, net.getName()))
if not port_wire:
    sys.exit("route_detours: no routed AXI port net")
longest = max(port_wire)
print(f"AXI PORT NETS {len(port_wire)}, {sum(length for length, _ in port_wire) / 1000:.1f} mm of wire, "
      f"longest {longest[0]:.0f} um ({longest[1]})")
