import os
import re
import subprocess
import sys

from cell_models import CLOCK_GATE

CHAINS = 8
KIT = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
SRAM = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram")
CELL_LIBERTY = f"{KIT}/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as file:
        result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode:
        with open(log) as file:
            tail = file.read().splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{command[0]} stopped, see {log}")


if len(sys.argv) not in (2, 3):
    sys.exit("usage: check_scan_shift.py DATABASE [OUTPUT_FOLDER]")
database = os.path.abspath(sys.argv[1])
stage_dir = os.path.dirname(database)
out = os.path.abspath(sys.argv[2] if len(sys.argv) == 3 else os.path.join(stage_dir, "scan_shift"))
os.makedirs(out, exist_ok=True)

# CHAIN LENGTHS
# The report lies beside the database. The base's stitching stage writes it, and the ECO revision traces it from its final database. The simulation proves the chains, and together they must hold every scan flop of the netlist.
report = os.path.join(stage_dir, "reports/scan_chains.rpt")
if not os.path.exists(report):
    fail(f"no chain report {report}")
lengths = {}
with open(report) as file:
    for line in file:
        fields = line.split()
        if fields and fields[0].isdigit():
            lengths[int(fields[0])] = int(fields[2])
if sorted(lengths) != list(range(CHAINS)):
    fail(f"{report} lists chains {sorted(lengths)}")

# NETLIST
netlist = os.path.join(out, "scan_netlist.v")
with open(os.path.join(out, "write_netlist.tcl"), "w") as file:
    file.write(f"read_db {database}\nwrite_verilog {netlist}\n")
run(["openroad", "-no_init", "-exit", os.path.join(out, "write_netlist.tcl")], os.path.join(out, "write_netlist.log"))
with open(netlist) as file:
    scan_flops = len(re.findall(r"^\s*sg13g2_sdf\w+\s", file.read(), re.MULTILINE))
if scan_flops != sum(lengths.values()):
    fail(f"the netlist holds {scan_flops} scan flops and the chains {sum(lengths.values())}")

# CELL MODELS
# The SRAMs are empty shells, because shift mode never reads them.
cells = os.path.join(out, "cells.v")
run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {cells}"],
    os.path.join(out, "cells.log"))
macros = os.path.join(out, "macros.v")
macro_reads = " ".join(f"read_liberty -lib {SRAM}/lib/{name}_slow_1p08V_125C.lib;" for name in MACROS)
run(["yosys", "-q", "-p", f"{macro_reads} write_verilog -noattr -blackboxes {macros}"], os.path.join(out, "macros.log"))
clock_gate = os.path.join(out, "clock_gate.v")
with open(clock_gate, "w") as file:
    file.write(CLOCK_GATE)

# SIMULATION
bench = os.path.abspath("tb/scan_shift_tb.sv")
run(["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_tb", "-Wno-fatal", "-Wno-lint",
     "-Wno-style", "--x-assign", "fast", "--x-initial", "fast", "-CFLAGS", "-O1", "--Mdir", os.path.join(out, "obj"),
     "-o", "scan_shift", bench, netlist, cells, macros, clock_gate],
    os.path.join(out, "verilator.log"))
arguments = [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)]
run([os.path.join(out, "obj", "scan_shift")] + arguments, os.path.join(out, "simulation.log"))
with open(os.path.join(out, "simulation.log")) as file:
    lines = [line.rstrip() for line in file if line.startswith("SCAN")]
print("\n".join(lines))
if "SCAN SHIFT PASS" not in lines or any(line.startswith("SCAN chain") and "FAIL" in line for line in lines):
    sys.exit(1)
if sum(line.startswith("SCAN chain") and "PASS" in line for line in lines) != CHAINS:
    fail("not every chain was simulated")
