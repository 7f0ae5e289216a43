import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, "scripts")
from scan_trace import driver  # noqa: E402

CHAINS = 8
RING_CHAIN = 7

run = os.environ["RUN_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(f"{run}/final.odb")
block = design.getBlock()


def fail(message):
    print(f"CHAINS {message}")
    sys.exit(1)


def name(term):
    if term is None:
        return "no driver"
    if isinstance(term, odb.dbBTerm):
        return term.getName()
    return f"{term.getInst().getName()}/{term.getMTerm().getName()}"


# CHAINS
# Each chain is traced from its scan output back through Q and SCD to its scan input, as the ECO left it.
chains = []
chained = set()
for index in range(CHAINS):
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_out is None:
        fail(f"no port scan_out[{index}]")
    term = driver(scan_out.getNet())
    chain = []
    while (isinstance(term, odb.dbITerm) and term.getMTerm().getName() == "Q"
           and term.getInst().getMaster().getName().startswith("sg13g2_sdf")):
        inst = term.getInst()
        if inst.getName() in chained:
            fail(f"chain {index} meets {inst.getName()} a second time")
        chained.add(inst.getName())
        chain.append(inst)
        term = driver(inst.findITerm("SCD").getNet())
    if not isinstance(term, odb.dbBTerm) or term.getName() != f"scan_in[{index}]":
        fail(f"chain {index} reaches {name(term)} after {len(chain)} flops, not scan_in[{index}]")
    if not chain:
        fail(f"chain {index} holds no flop")
    chains.append(chain[::-1])

# REPORT
# The stitching stage's format, with each chain's first flop next to its scan input.
os.makedirs(f"{run}/reports", exist_ok=True)
with open(f"{run}/reports/scan_chains.rpt", "w") as report:
    report.write("chain domain length first last\n")
    for index, chain in enumerate(chains):
        domain = "ring_clk" if index == RING_CHAIN else "clk"
        report.write(f"{index} {domain} {len(chain)} {chain[0].getName()} {chain[-1].getName()}\n")
print(f"CHAINS {len(chained)} flops on chains of {' '.join(str(len(chain)) for chain in chains)}")
