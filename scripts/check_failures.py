#!/usr/bin/env python3

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILT_RUN = ROOT / "build" / "helvetios_rq"
BUILT_ECO_RUN = ROOT / "build" / "helvetios_rq_eco"
TOP = "helvetios_rq"
TIMEOUT = 3600
HEADING = re.compile(r"^# [A-Z0-9][A-Z0-9 ,.'/()-]*$")
REGISTER = "output_link.out_ready_port$_DFF_PN0_"


class Cannot(Exception):
    pass


# SCRATCH FOLDER AND TOOLS
class Work:
    def __init__(self, build):
        self.build = build
        self.made = {}
        self.env = dict(os.environ)
        self.env.setdefault("FLOW_HOME", "/opt/orfs/flow")
        self.env.setdefault("PDK_ROOT", "/opt/pdk")
        with open(ROOT / "flow" / "settings.mk") as file:
            for line in file:
                match = re.match(r"(\w+)\s*\?=\s*(\S*)", line)
                if match:
                    self.env[match.group(1)] = match.group(2)
        self.env.update(TOP=TOP, THREADS="2", SDC="constraints/func.sdc", TMPDIR="/tmp")

    def built(self, name, run=BUILT_RUN):
        """Scratch copy of one of the built run's files, taken again when its size differs."""
        source = run / name
        if not source.is_file():
            raise Cannot(f"no {source}")
        target = self.build / ("built_run" if run == BUILT_RUN else "built_eco_run") / name
        if not target.is_file() or target.stat().st_size != source.stat().st_size:
            target.parent.mkdir(parents=True, exist_ok=True)
            part = target.with_name(target.name + ".part")
            shutil.copyfile(source, part)
            os.replace(part, target)
        return target

    def link(self, source, target):
        target.unlink(missing_ok=True)
        try:
            os.link(source, target)
        except OSError:
            shutil.copyfile(source, target)
        return target

    def env_with(self, **values):
        env = dict(self.env)
        env.update({key: str(value) for key, value in values.items()})
        return env

    def run(self, command, log, env=None, cwd=ROOT):
        try:
            with open(log, "w") as file:
                result = subprocess.run([str(part) for part in command], cwd=cwd, env=env or self.env,
                                        stdout=file, stderr=subprocess.STDOUT, timeout=TIMEOUT)
        except FileNotFoundError as error:
            raise Cannot(f"{command[0]} is not installed ({error})")
        except subprocess.TimeoutExpired:
            raise Cannot(f"{command[0]} timed out after {TIMEOUT} s, see {log}")
        return result.returncode, log.read_text(errors="replace")

    def tcl(self, folder, name, text, **env):
        script = folder / f"{name}.tcl"
        script.write_text(text)
        return self.run(["openroad", "-no_init", "-exit", script], folder / f"{name}.log",
                        self.env_with(RUN_DIR=folder, **env))

    def edit_db(self, folder, source, target, body):
        """Reads a database, runs the breaking code on it and writes the bad copy."""
        script = folder / "break.py"
        script.write_text(EDIT_DB.format(source=str(source), target=str(target), body=body))
        code, text = self.run(["openroad", "-python", "-exit", script], folder / "break.log")
        broken = re.findall(r"^BROKEN (.*)$", text, re.MULTILINE)
        if code or not broken or not target.is_file():
            raise Cannot(f"the bad database was not made, see {folder / 'break.log'}")
        return broken[-1], re.findall(r"^NAME (.*)$", text, re.MULTILINE)


EDIT_DB = """\
import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb({source!r})
block = design.getBlock()
master = tech.getDB().findMaster
micron = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
flops = [inst for inst in cells if inst.getMaster().getName().startswith("sg13g2_sdf")]
flop_set = set(flops)


def mid_chain_flop():
    for inst in flops:
        net = inst.findITerm("SCD").getNet()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
        if len(drivers) == 1 and drivers[0].getInst() in flop_set and drivers[0].getMTerm().getName() == "Q":
            return inst
    raise SystemExit("no flop inside a chain")


def move_pin(name, layer=None, x=None, y=None):
    bterm = block.findBTerm(name)
    bpin = list(bterm.getBPins())[0]
    box = list(bpin.getBoxes())[0]
    layer = layer or box.getTechLayer()
    status, width, height = bpin.getPlacementStatus(), box.getDX(), box.getDY()
    x = box.xMin() if x is None else x
    y = box.yMin() if y is None else y
    odb.dbBPin_destroy(bpin)
    bpin = odb.dbBPin_create(bterm)
    odb.dbBox_create(bpin, layer, x, y, x + width, y + height)
    bpin.setPlacementStatus(status)


{body}
design.writeDb({target!r})
"""


def broken_in(text, log):
    found = re.findall(r"^BROKEN (.*)$", text, re.MULTILINE)
    if not found:
        raise Cannot(f"OpenROAD stopped before the fault was made, see {log}")
    return found[-1]


# FLOW SECTIONS
# A check that sits inside a stage script is run from the committed script's own text. The section under its
# capital heading is cut out at run time and run command by command at global level, as the stage runs it.
# Commands that match the exclusion are the stage's repairs or writes, which would mend the bad input.
RUN_SECTION = """\
proc run_section {file include exclude} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set command ""
  set ran 0
  foreach line [split $text "\\n"] {
    append command $line "\\n"
    if {![info complete $command]} {
      continue
    }
    set body [string trim $command]
    set command ""
    if {$body eq "" || [string index $body 0] eq "#"} {
      continue
    }
    if {($include ne "" && ![regexp -- $include $body]) || ($exclude ne "" && [regexp -- $exclude $body])} {
      continue
    }
    incr ran
    uplevel #0 $body
  }
  if {!$ran} {
    error "run_section: no command of $file was run"
  }
}
"""


def with_section(folder, path, heading, include="", exclude=""):
    lines = (ROOT / path).read_text().splitlines()
    if f"# {heading}" not in lines:
        raise Cannot(f"{path} has no section {heading}")
    start = lines.index(f"# {heading}") + 1
    end = start
    while end < len(lines) and not HEADING.match(lines[end]):
        end += 1
    (folder / "section.tcl").write_text("\n".join(lines[start:end]) + "\n")
    return RUN_SECTION + f"proc check_section {{}} {{\n  run_section {folder / 'section.tcl'} {{{include}}} {{{exclude}}}\n}}\n"


class Outcome:
    def __init__(self, code, text, broken, pattern):
        self.code = code
        self.text = text
        self.broken = broken
        self.pattern = pattern


CASES = []


def case(name, file, check):
    def register(function):
        CASES.append((name, file, check, function))
        return function
    return register


# FLOORPLAN CHECK
def floorplan(work, folder, body, pattern):
    bad = folder / "bad.odb"
    broken, names = work.edit_db(folder, work.built("5_1_scan_chains.odb"), bad, body)
    code, text = work.run(["openroad", "-python", "-exit", ROOT / "scripts" / "check_floorplan.py", bad], folder / "check.log")
    return Outcome(code, text, broken, pattern.format(*[re.escape(name) for name in names]))


@case("floorplan_utilization", "scripts/check_floorplan.py", "floorplan_utilization")
def floorplan_utilization(work, folder):
    return floorplan(work, folder, """
odb.dbInst_create(block, master("RM_IHPSG13_1P_512x64_c2_bm_bist"), "extra_window_macro")
print("BROKEN a ninth SRAM macro added")
""", r"^FAIL  floorplan_utilization .*\n\s+\d+\.\d% against 52 \+- 3%")


@case("floorplan_keepout", "scripts/check_floorplan.py", "floorplan_keepout")
def floorplan_keepout(work, folder):
    return floorplan(work, folder, """
keepout = int(150 * micron)
inst = next(inst for inst in cells if inst.getMaster().getName().startswith("sg13g2_nand2"))
inst.setLocation(core.xMax() - keepout // 2, core.yMin() + keepout // 2)
print(f"BROKEN cell {inst.getName()} moved into the keep-out")
print(f"NAME {inst.getName()}")
""", r"^FAIL  floorplan_keepout (.*\n)*\s+cell {0}$")


@case("floorplan_obstruction", "scripts/check_floorplan.py", "floorplan_keepout")
def floorplan_obstruction(work, folder):
    return floorplan(work, folder, """
for obstruction in list(block.getObstructions()):
    if obstruction.getBBox().getTechLayer().getName() == "Metal3":
        odb.dbObstruction_destroy(obstruction)
print("BROKEN the keep-out's Metal3 obstruction removed")
""", r"^FAIL  floorplan_keepout (.*\n)*\s+no routing obstruction on Metal3")


@case("floorplan_pins", "scripts/check_floorplan.py", "floorplan_pins")
def floorplan_pins(work, folder):
    return floorplan(work, folder, """
width = list(list(block.findBTerm("in_valid").getBPins())[0].getBoxes())[0].getDX()
move_pin("in_valid", x=die.xMax() - width)
print("BROKEN pin in_valid moved from the west to the east edge")
""", r"^FAIL  floorplan_pins (.*\n)*\s+in_valid at [\d.]+ [\d.]+, not west")


@case("floorplan_macros", "scripts/check_floorplan.py", "floorplan_macros")
def floorplan_macros(work, folder):
    return floorplan(work, folder, """
inst = block.findInst("writeback.buffer.macro")
x, y = inst.getLocation()
inst.setPlacementStatus("PLACED")
inst.setLocation(x + 1, y)
inst.setPlacementStatus("FIRM")
print(f"BROKEN macro {inst.getName()} moved 1 nm off the manufacturing grid")
print(f"NAME {inst.getName()}")
""", r"^FAIL  floorplan_macros (.*\n)*\s+{0} is off the manufacturing grid")


@case("floorplan_layers", "scripts/check_floorplan.py", "floorplan_layers")
def floorplan_layers(work, folder):
    return floorplan(work, folder, """
swire = odb.dbSWire_create(block.findNet("VDD"), "ROUTED")
x, y = core.xMin() + core.dx() // 2, core.yMin() + core.dy() // 2
odb.dbSBox_create(swire, block.getTech().findLayer("Metal2"), x, y, x + 2000, y + 60000, "STRIPE")
print("BROKEN a VDD stripe added on Metal2")
""", r"^FAIL  floorplan_layers (.*\n)*\s+grid shape of VDD on Metal2")


@case("floorplan_signal_layer", "scripts/check_floorplan.py", "floorplan_layers")
def floorplan_signal_layer(work, folder):
    return floorplan(work, folder, """
x, y = core.xMin() + core.dx() // 2, core.yMin() + core.dy() // 2
encoder = odb.dbWireEncoder()
encoder.begin(odb.dbWire_create(block.findNet("out_valid")))
encoder.newPath(block.getTech().findLayer("TopMetal1"), "ROUTED")
encoder.addPoint(x, y)
encoder.addPoint(x + 100000, y)
encoder.end()
print("BROKEN a 100 um wire of net out_valid added on TopMetal1")
""", r"^FAIL  floorplan_layers (.*\n)*\s+out_valid on TopMetal1")


@case("floorplan_keepout_wire", "scripts/check_floorplan.py", "floorplan_keepout")
def floorplan_keepout_wire(work, folder):
    return floorplan(work, folder, """
keepout = int(150 * micron)
x, y = core.xMax() - keepout // 2, core.yMin() + keepout // 2
encoder = odb.dbWireEncoder()
encoder.begin(odb.dbWire_create(block.findNet("out_valid")))
encoder.newPath(block.getTech().findLayer("Metal2"), "ROUTED")
encoder.addPoint(x, y)
encoder.addPoint(x, y + 20000)
encoder.end()
print("BROKEN a 20 um wire of net out_valid added on Metal2 inside the keep-out")
""", r"^FAIL  floorplan_keepout (.*\n)*\s+wire of out_valid$")


# The check reads the flow's settings from the working folder, so it runs in a folder that holds altered copies.
@case("floorplan_settings", "scripts/check_floorplan.py", "floorplan_keepout, floorplan_macros, floorplan_layers")
def floorplan_settings(work, folder):
    tree = folder / "tree"
    (tree / "flow").mkdir(parents=True)
    settings = (ROOT / "flow" / "settings.mk").read_text()
    settings, keepout = re.subn(r"^KEEPOUT \?= .*$", "KEEPOUT ?= 100", settings, flags=re.MULTILINE)
    settings, halo = re.subn(r"^MACRO_HALO \?= .*$", "MACRO_HALO ?= 10", settings, flags=re.MULTILINE)
    common, layers = re.subn(r"set_routing_layers -signal Metal2-Metal5", "set_routing_layers -signal Metal2-TopMetal1",
                             (ROOT / "flow" / "common.tcl").read_text())
    if (keepout, halo, layers) != (1, 1, 1):
        raise Cannot("flow/settings.mk or flow/common.tcl no longer holds KEEPOUT, MACRO_HALO and the signal layers")
    (tree / "flow" / "settings.mk").write_text(settings)
    (tree / "flow" / "common.tcl").write_text(common)
    code, text = work.run(["openroad", "-python", "-exit", ROOT / "scripts" / "check_floorplan.py",
                           work.built("5_1_scan_chains.odb")], folder / "check.log", cwd=tree)
    return Outcome(code, text, "KEEPOUT 100, MACRO_HALO 10 and signals up to TopMetal1 in copies of the flow settings",
                   r"^\s+flow setting KEEPOUT 100 under 150.0 um(.*\n)*\s+flow setting MACRO_HALO 10 under 20.0 um"
                   r"(.*\n)*\s+flow routes signals up to TopMetal1")


@case("floorplan_scan_flops", "scripts/check_floorplan.py", "scan_flops")
def floorplan_scan_flops(work, folder):
    return floorplan(work, folder, """
inst = flops[0]
pin = inst.findITerm("SCE")
pin.disconnect()
pin.connect(block.findBTerm("scan_mode").getNet())
print(f"BROKEN scan enable of {inst.getName()} moved to scan_mode")
print(f"NAME {inst.getName()}")
""", r"^FAIL  scan_flops (.*\n)*\s+{0} takes its scan enable from elsewhere")


@case("floorplan_scan_chains", "scripts/check_floorplan.py", "scan_chains")
def floorplan_scan_chains(work, folder):
    return floorplan(work, folder, """
inst = mid_chain_flop()
inst.findITerm("SCD").disconnect()
print(f"BROKEN scan data input of {inst.getName()} left open")
""", r"^FAIL  scan_chains (.*\n)*\s+(?P<message>chain \d reaches no driver after \d+ flops, not scan_in\[\d\])"
     r"(.*\n)*\s+\d+ scan flops are on no chain")


# FLOORPLAN CHECK OF THE ECO REVISION
# The bad copies are made from the built ECO revision's final database, and the check runs on them as make signoff runs it.
def floorplan_eco(work, folder, body, pattern, revision="helvetios_rq_eco"):
    bad = folder / "bad.odb"
    broken, names = work.edit_db(folder, work.built("final.odb", BUILT_ECO_RUN), bad, body)
    command = ["openroad", "-python", "-exit", ROOT / "scripts" / "check_floorplan.py", bad]
    if revision:
        command += ["--revision", revision]
    code, text = work.run(command, folder / "check.log")
    return Outcome(code, text, broken, pattern.format(*[re.escape(name) for name in names]))


@case("floorplan_eco_north", "scripts/check_floorplan.py", "floorplan_pins of the ECO revision")
def floorplan_eco_north(work, folder):
    return floorplan_eco(work, folder, """
height = list(list(block.findBTerm("axi_awvalid").getBPins())[0].getBoxes())[0].getDY()
move_pin("axi_awvalid", x=die.xMin() + 3 * die.dx() // 4, y=die.yMax() - height)
print("BROKEN pin axi_awvalid moved back to the north edge")
""", r"^FAIL  floorplan_pins (.*\n)*\s+axi_awvalid at [\d.]+ [\d.]+, not east")


@case("floorplan_eco_south", "scripts/check_floorplan.py", "floorplan_pins of the ECO revision")
def floorplan_eco_south(work, folder):
    return floorplan_eco(work, folder, """
move_pin("axi_awvalid", y=die.yMin() + die.dy() // 4)
print("BROKEN pin axi_awvalid moved down the east edge into its southern third")
""", r"^FAIL  floorplan_pins (.*\n)*\s+axi_awvalid at [\d.]+ [\d.]+, not east")


@case("floorplan_eco_order", "scripts/check_floorplan.py", "floorplan_pins of the ECO revision")
def floorplan_eco_order(work, folder):
    return floorplan_eco(work, folder, """
first = list(list(block.findBTerm("axi_wdata[0]").getBPins())[0].getBoxes())[0].yMin()
second = list(list(block.findBTerm("axi_wdata[1]").getBPins())[0].getBoxes())[0].yMin()
move_pin("axi_wdata[0]", y=second)
move_pin("axi_wdata[1]", y=first)
print("BROKEN pins axi_wdata[0] and axi_wdata[1] swapped")
""", r"^FAIL  floorplan_pins (.*\n)*\s+AXI pin 1 from the north is axi_wdata\[1\], where eco/axi_pins\.txt has axi_wdata\[0\]")


@case("floorplan_eco_base_rule", "scripts/check_floorplan.py", "floorplan_pins of the base")
def floorplan_eco_base_rule(work, folder):
    return floorplan_eco(work, folder, """
print("BROKEN the ECO revision's database checked under the base's pin rule")
""", r"^FAIL  floorplan_pins (.*\n)*\s+axi_\w+(\[\d+\])? at [\d.]+ [\d.]+, not north", revision=None)


# LATENCY
def rtl_copy(folder, edit):
    rtl = folder / "rtl"
    shutil.copytree(ROOT / "rtl", rtl)
    top = rtl / "helvetios_rq.sv"
    top.write_text(edit(top.read_text()))
    return rtl


def latency_run(work, folder, rtl):
    return work.run(["python3", "scripts/check_latency.py", "--build", folder / "build", "--rtl", rtl], folder / "check.log")


# The level words reach the output queue one cycle later, through a register at the queue's input.
@case("latency", "scripts/check_latency.py", "read-to-port count")
def latency(work, folder):
    def edit(top):
        head, marker, tail = top.partition("  // LEVEL OUTPUT\n")
        tail, count = re.subn(r"\.level_valid\(level_valid\),\n(\s*)\.level_data\(level_data\),",
                              r".level_valid(level_valid_late),\n\1.level_data(level_data_late),", tail, count=1)
        if not marker or count != 1:
            raise Cannot("rtl/helvetios_rq.sv no longer connects level_valid and level_data to the output queue")
        return head + LATE_LEVELS + marker + tail
    code, text = latency_run(work, folder, rtl_copy(folder, edit))
    return Outcome(code, text, "level words delayed one cycle before the output queue in a copy of the RTL",
                   r"check_latency: FAIL: read-to-port count 1[5-9] is above 14")


LATE_LEVELS = """\
  logic level_valid_late;
  logic [23:0] level_data_late;
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      level_valid_late <= 1'b0;
      level_data_late <= '0;
    end else begin
      level_valid_late <= level_valid;
      level_data_late <= level_data;
    end
  end

"""


# The design runs as before on a renamed read strobe, and the monitor, bound to the old name, sees no read.
@case("latency_unmatched", "scripts/check_latency.py", "level words without a read")
def latency_unmatched(work, folder):
    def edit(top):
        top, connected = re.subn(r"\.buffer_read\(buffer_read\)", ".buffer_read(buffer_read_hidden)", top)
        top, declared = re.subn(r"^(\s*)logic buffer_read;$",
                                r"\1logic buffer_read_hidden;\n\1logic buffer_read;\n\1assign buffer_read = 1'b0;",
                                top, count=1, flags=re.MULTILINE)
        if (connected, declared) != (2, 1):
            raise Cannot("rtl/helvetios_rq.sv no longer declares buffer_read and connects it twice")
        return top
    code, text = latency_run(work, folder, rtl_copy(folder, edit))
    return Outcome(code, text, "read strobe hidden from the monitor in a copy of the RTL",
                   r"check_latency: FAIL: a level word left without a matching read")


# FOUR-STATE RESET
@case("reset_x", "scripts/check_reset_x.py", "control outputs after reset")
def reset_x(work, folder):
    register = r"(sg13g2_dfrbpq_1 \\output_link\.pass_read\[0\]\$_DFF_PN0_\s+\((?:(?!\);).)*?\.RESET_B\()[^)]*\)"
    netlist, count = re.subn(register, r"\g<1>1'b1)", work.built("synth.v").read_text(), count=1, flags=re.DOTALL)
    if count != 1:
        raise Cannot("synth.v has no register output_link.pass_read[0] with a reset pin")
    (folder / "synth.v").write_text(netlist)
    code, text = work.run(["python3", "scripts/check_reset_x.py", "--netlist", folder / "synth.v", "--out", folder / "out"],
                          folder / "check.log")
    return Outcome(code, text, "reset pin of output_link.pass_read[0] tied high in a copy of the built run's netlist",
                   r"^both\s+out_valid\s+FAIL(.*\n)*RESET_X FAIL \d+ unknown control outputs after reset")


# BENCH ON THE SYNTHESIZED NETLIST
@case("netlist_bench", "scripts/check_netlist_bench.py", "bench on the synthesized netlist")
def netlist_bench(work, folder):
    code, text = work.run(["python3", "scripts/check_netlist_bench.py", "--netlist", work.built("synth.v"),
                           "--build", folder / "out", "--mutate", "drift"], folder / "check.log")
    return Outcome(code, text, "D inputs of two operand flops of the drift transform's column pass swapped in a copy of the built run's netlist",
                   r"NETLIST BENCH FAIL")


# SCAN SHIFT
# The check reads the chain report beside the database, so each case puts both in its folder.
def scan_shift_run(work, folder, report, database=None):
    (folder / "reports").mkdir()
    (folder / "reports" / "scan_chains.rpt").write_text(report)
    database = database or work.link(work.built("5_1_scan_chains.odb"), folder / "5_1_scan_chains.odb")
    return work.run(["python3", "scripts/check_scan_shift.py", database, folder / "scan_shift"], folder / "check.log")


def chain_report(work, pattern, replace, what):
    report, count = re.subn(pattern, replace, work.built("reports/scan_chains.rpt").read_text(), flags=re.MULTILINE)
    if count != 1:
        raise Cannot(f"the built run's chain report has no {what}")
    return report


@case("scan_shift", "scripts/check_scan_shift.py", "shift simulation")
def scan_shift(work, folder):
    database = folder / "5_1_scan_chains.odb"
    broken = work.edit_db(folder, work.built("5_1_scan_chains.odb"), database, """
inst = mid_chain_flop()
inst.findITerm("SCD").disconnect()
print(f"BROKEN scan data input of {inst.getName()} left open")
""")[0]
    code, text = scan_shift_run(work, folder, work.built("reports/scan_chains.rpt").read_text(), database)
    return Outcome(code, text, broken, r"^SCAN chain \d length \d+ FAIL \(\d+ of 256 bits wrong\)")


@case("scan_shift_report", "scripts/check_scan_shift.py", "chains in the report")
def scan_shift_report(work, folder):
    code, text = scan_shift_run(work, folder, chain_report(work, r"^7 ring_clk .*\n", "", "chain 7"))
    return Outcome(code, text, "chain 7 left out of a copy of the chain report",
                   r"SCAN SHIFT FAIL: .*scan_chains\.rpt lists chains \[0, 1, 2, 3, 4, 5, 6\]")


@case("scan_shift_count", "scripts/check_scan_shift.py", "flops in the chains")
def scan_shift_count(work, folder):
    report = chain_report(work, r"^0 clk (\d+) ", lambda match: f"0 clk {int(match.group(1)) - 1} ", "chain 0")
    code, text = scan_shift_run(work, folder, report)
    return Outcome(code, text, "chain 0 one flop short in a copy of the chain report",
                   r"SCAN SHIFT FAIL: the netlist holds (\d+) scan flops and the chains (?!\1\b)\d+")


# The ECO revision's final database with a copy of its own chain report, in which two chains of different lengths trade them.
@case("scan_shift_eco", "scripts/check_scan_shift.py", "shift simulation of the ECO revision")
def scan_shift_eco(work, folder):
    lines = work.built("reports/scan_chains.rpt", BUILT_ECO_RUN).read_text().splitlines(keepends=True)
    fields = [line.split() for line in lines]
    rows = [index for index, row in enumerate(fields) if row and row[0].isdigit()]
    pair = next(((one, other) for one in rows for other in rows if int(fields[one][2]) < int(fields[other][2])), None)
    if pair is None:
        raise Cannot("the built ECO revision's chain report has no two chains of different lengths")
    one, other = pair
    fields[one][2], fields[other][2] = fields[other][2], fields[one][2]
    report = "".join(" ".join(row) + "\n" if index in pair else lines[index] for index, row in enumerate(fields))
    database = work.link(work.built("final.odb", BUILT_ECO_RUN), folder / "final.odb")
    code, text = scan_shift_run(work, folder, report, database)
    chains = sorted(fields[index][0] for index in pair)
    return Outcome(code, text, f"lengths of chains {chains[0]} and {chains[1]} swapped in a copy of the ECO revision's chain report",
                   rf"^SCAN chain [{chains[0]}{chains[1]}] length \d+ FAIL \(\d+ of 256 bits wrong\)")


# CHAIN REPORT OF THE ECO REVISION
@case("eco_chain_report", "eco/chain_report.py", "chains traced to their scan inputs")
def eco_chain_report(work, folder):
    broken = work.edit_db(folder, work.built("final.odb", BUILT_ECO_RUN), folder / "final.odb", """
inst = mid_chain_flop()
inst.findITerm("SCD").disconnect()
print(f"BROKEN scan data input of {inst.getName()} left open")
""")[0]
    code, text = work.run(["openroad", "-python", "-exit", ROOT / "eco" / "chain_report.py"], folder / "check.log",
                          work.env_with(RUN_DIR=folder))
    return Outcome(code, text, broken, r"CHAINS chain \d reaches no driver after \d+ flops, not scan_in\[\d\]")


# IEEE 1180 AND THE RECIPROCAL
@case("ieee1180", "model/ieee1180.py", "accuracy of the model")
def ieee1180(work, folder):
    code, text = work.run(["python3", "model/ieee1180.py", "--coarse"], folder / "check.log")
    return Outcome(code, text, "inverse DCT with 2 fraction bits between passes (--coarse)",
                   r"^IEEE 1180: FAIL, \d+ figures out of limit")


def fill_copy(folder, pattern, replacement, what):
    rtl = folder / "rtl"
    shutil.copytree(ROOT / "rtl", rtl)
    fill = rtl / "window_fill.sv"
    text, count = re.subn(pattern, replacement, fill.read_text())
    if count != 1:
        raise Cannot(f"rtl/window_fill.sv no longer {what}")
    fill.write_text(text)
    return rtl


# The fill writes each luma half at the other word of its line's pair.
@case("window_parity", "scripts/check_window_parity.py", "luma halves in their macro and word")
def window_parity(work, folder):
    rtl = fill_copy(folder, r"address <= context_word\[read_beat_id\] \| \{8'd0, half\};",
                    "address <= context_word[read_beat_id] | {8'd0, ~half};", "sets the write address from context_word and half")
    code, text = work.run(["python3", "scripts/check_window_parity.py", "--build", folder / "build", "--rtl", rtl],
                          folder / "check.log")
    return Outcome(code, text, "the two halves of a beat written at swapped words in a copy of the RTL",
                   r"^FAIL window_parity: 4 of 4 runs.*takes a low half at an odd address")


# The fill fetches luma before chroma, so its luma writes meet compensation's luma reads.
@case("throughput", "scripts/check_throughput.py", "sustained B-picture rate")
def throughput(work, folder):
    rtl = fill_copy(folder, r"assign part = \{~part_step\[1\], .*;", "assign part = part_step;",
                    "derives part from part_step")
    code, text = work.run(["python3", "scripts/check_throughput.py", "--build", folder / "build", "--rtl", rtl,
                           "--cases", "frame_8_field_even", "field_12_even"], folder / "check.log")
    return Outcome(code, text, "window fill parts in the order luma even, luma odd, chroma in a copy of the RTL",
                   r"^FAIL throughput: 2 of 2 pictures: frame_8_field_even: .*more than 400")


# The same fill order, on two pictures that the RTL as built holds within the budget with the reordering memory.
@case("throughput_reorder", "scripts/check_throughput.py", "sustained B-picture rate, bursts out of order")
def throughput_reorder(work, folder):
    rtl = fill_copy(folder, r"assign part = \{~part_step\[1\], .*;", "assign part = part_step;",
                    "derives part from part_step")
    code, text = work.run(["python3", "scripts/check_throughput.py", "--build", folder / "build", "--rtl", rtl,
                           "--reorder", "--cases", "frame_8_field_even", "field_12_even"], folder / "check.log")
    return Outcome(code, text, "window fill parts in the order luma even, luma odd, chroma in a copy of the RTL",
                   r"^FAIL throughput_reorder: 2 of 2 pictures: frame_8_field_even: .*more than 400")


# The fill's earlier lookahead, ten columns past the window's first and past the last answered column, which keeps
# every picture at 388.0 cycles a macroblock in order.
@case("throughput_reorder_lookahead", "scripts/check_throughput.py", "sustained B-picture rate, bursts out of order")
def throughput_reorder_lookahead(work, folder):
    rtl = fill_copy(folder, r"assign fetch_allowed = [^;]*;",
                    "assign fetch_allowed = (fetch_sequence - window_low < 13'd10) & (fetch_sequence - complete_sequence < 13'd10);",
                    "sets fetch_allowed in one assignment")
    code, text = work.run(["python3", "scripts/check_throughput.py", "--build", folder / "build", "--rtl", rtl,
                           "--reorder", "--cases", "frame_8_field_odd", "frame_8_field_dct_bottom_top"], folder / "check.log")
    return Outcome(code, text, "window fill allowed ten columns ahead in a copy of the RTL",
                   r"^FAIL throughput_reorder: 2 of 2 pictures: frame_8_field_odd: .*more than 400")


@case("ieee1180_rtl", "scripts/check_ieee1180_rtl.py", "RTL against the model, zero input")
def ieee1180_rtl(work, folder):
    code, text = work.run(["python3", "scripts/check_ieee1180_rtl.py", "--build", folder / "build", "--inject-block", "0"],
                          folder / "check.log")
    return Outcome(code, text, "first sample of the all-zero block inverted by the bench (--inject-block 0)",
                   r"^(?P<message>mismatch zero block position 0 \(row 0, column 0\): model 0, RTL -?\d+)(.*\n)*"
                   r"RTL against model: 1 of \d+ samples differ(.*\n)*zero input gives nonzero output: FAIL"
                   r"(.*\n)*IEEE1180 RTL FAIL")


@case("reciprocal", "model/prove_reciprocal.py", "quotient estimate")
def reciprocal(work, folder):
    code, text = work.run(["python3", "-m", "model.prove_reciprocal", "--numerator-bits", "16"], folder / "check.log")
    return Outcome(code, text, "reciprocal floor(2^16 / D) against a shift of 17 (--numerator-bits 16)",
                   r"^(?P<message>failures\s+[1-9]\d*)(.*\n)*RECIPROCAL FAIL")


# FLOORPLAN STAGE
def floorplan_stage(work, folder, body, pattern):
    broken = work.edit_db(folder, work.built("2_1_outline.odb"), folder / "2_1_outline.odb", body)[0]
    code, text = work.run(["openroad", "-python", "-exit", ROOT / "flow" / "floorplan.py"], folder / "check.log",
                          work.env_with(RUN_DIR=folder))
    return Outcome(code, text, broken, pattern)


@case("floorplan_roles", "flow/floorplan.py", "macros by role")
def floorplan_roles(work, folder):
    return floorplan_stage(work, folder, """
odb.dbInst_create(block, master("RM_IHPSG13_1P_512x64_c2_bm_bist"), "compensation.direction[0].macro[0].spare.macro")
print("BROKEN a second macro named for the role forward_luma_even")
""", r"floorplan: 2 macros match the role forward_luma_even")


@case("floorplan_macro_count", "flow/floorplan.py", "macros by role")
def floorplan_macro_count(work, folder):
    return floorplan_stage(work, folder, """
odb.dbInst_create(block, master("RM_IHPSG13_1P_512x64_c2_bm_bist"), "spare_window.macro")
print("BROKEN a ninth macro that fits no role")
""", r"floorplan: 9 macros in the netlist, 8 placed by role")


@case("floorplan_port_edge", "flow/floorplan.py", "port edges")
def floorplan_port_edge(work, folder):
    return floorplan_stage(work, folder, """
odb.dbBTerm_create(odb.dbNet_create(block, "test_mode"), "test_mode").setIoType("INPUT")
print("BROKEN a port test_mode that no edge takes")
""", r"floorplan: port test_mode belongs to 0 edges")


# SCAN STAGES
def scan_chains_stage(work, folder, body, pattern):
    broken, names = work.edit_db(folder, work.built("5_global_place.odb"), folder / "5_global_place.odb", body)
    code, text = work.run(["openroad", "-python", "-exit", ROOT / "flow" / "scan_chains.py"], folder / "check.log",
                          work.env_with(RUN_DIR=folder))
    return Outcome(code, text, broken, pattern.format(*[re.escape(name) for name in names]))


@case("scan_twin", "flow/scan.tcl", "scan twins")
def scan_twin(work, folder):
    code, text = work.tcl(folder, "scan", with_section(folder, "flow/scan.tcl", "SCAN ENABLE") + f"""
source flow/common.tcl
load_stage {work.built('3_scan.odb')}
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_dfrbpq_1] plain_flop
puts "BROKEN a plain sg13g2_dfrbpq_1 added after scan replacement"
check_section
""")
    return Outcome(code, text, broken_in(text, folder / "scan.log"), r"1 flops have no scan twin")


@case("scan_stitched", "flow/scan_chains.py", "unstitched flops")
def scan_stitched(work, folder):
    return scan_chains_stage(work, folder, """
inst = flops[0]
inst.findITerm("SCD").connect(inst.findITerm("Q").getNet())
print(f"BROKEN scan data input of {inst.getName()} tied to its own output before stitching")
print(f"NAME {inst.getName()}")
""", r"SCAN {0} is stitched already")


@case("scan_clock_root", "flow/scan_chains.py", "clock domains")
def scan_clock_root(work, folder):
    return scan_chains_stage(work, folder, """
inst = flops[0]
pin = inst.findITerm("CLK")
pin.disconnect()
pin.connect(block.findBTerm("scan_en").getNet())
print(f"BROKEN clock pin of {inst.getName()} moved to scan_en")
print(f"NAME {inst.getName()}")
""", r"SCAN {0} is clocked from scan_en, not from clk or ring_clk")


@case("scan_synchronizer", "flow/scan_chains.py", "synchronizer stages")
def scan_synchronizer(work, folder):
    return scan_chains_stage(work, folder, """
first = block.findInst("core_reset_synchronizer.first_stage$_DFF_P_")
other = next(inst for inst in flops if "synchronizer" not in inst.getName())
pin = other.findITerm("D")
pin.disconnect()
pin.connect(first.findITerm("Q").getNet())
print(f"BROKEN data input of {other.getName()} moved to the synchronizer stage {first.getName()}")
print(f"NAME {first.getName()}")
""", r"SCAN {0} feeds no single second stage")


# KIT AND GRID
@case("macro_views", "flow/kit.tcl", "SRAM views")
def macro_views(work, folder):
    kit = Path(work.env["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"
    missing = "RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib"
    if not (kit / "lib" / missing).is_file():
        raise Cannot(f"the kit has no {missing}")
    copy = folder / "pdk" / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"
    for kind in ("lef", "lib"):
        (copy / kind).mkdir(parents=True)
        for view in (kit / kind).iterdir():
            if view.name != missing:
                (copy / kind / view.name).symlink_to(view)
    code, text = work.tcl(folder, "kit", "source flow/kit.tcl\n", PDK_ROOT=folder / "pdk")
    return Outcome(code, text, f"{missing} left out of a linked copy of the kit's SRAM views",
                   r"no lib view of RM_IHPSG13_1P_256x64_c2_bm_bist")


@case("grid_orientation", "flow/grid.tcl", "macro orientation")
def grid_orientation(work, folder):
    code, text = work.tcl(folder, "grid", with_section(folder, "flow/grid.tcl", "MACRO GRIDS", include="^proc pin_span") + f"""
source flow/common.tcl
read_db {work.built('4_grid.odb')}
set inst [[ord::get_db_block] findInst writeback.buffer.macro]
$inst setPlacementStatus PLACED
$inst setOrient R90
puts "BROKEN writeback.buffer.macro turned to R90"
check_section
pin_span $inst VDD!
""")
    return Outcome(code, text, broken_in(text, folder / "grid.log"), r"writeback\.buffer\.macro: no grid for orientation R90")


# STAGE CHECKS
# Each case loads the built run's detailed placement as detail_place.tcl does, breaks one thing and sources the checks.
def stage_checks(work, folder, breaking, pattern):
    (folder / "reports").mkdir()
    code, text = work.tcl(folder, "checks", f"""source flow/common.tcl
load_stage {work.built('6_detail_place.odb')}
set block [ord::get_db_block]
set inst [$block findInst {{{REGISTER}}}]
{breaking}
set cells_legal 1
source flow/checks.tcl
""")
    return Outcome(code, text, broken_in(text, folder / "checks.log"), pattern)


@case("checks_setup", "flow/checks.tcl", "constrained endpoints")
def checks_setup(work, folder):
    return stage_checks(work, folder, """
[$inst findITerm CLK] disconnect
puts "BROKEN clock pin of [$inst getName] taken off its net"
""", r"check_setup: [1-9]\d* unconstrained endpoints or clock faults, first .*output_link\.out_ready_port")


@case("checks_macros", "flow/checks.tcl", "macro placement")
def checks_macros(work, folder):
    return stage_checks(work, folder, """
set moved [$block findInst writeback.buffer.macro]
set fixed [$block findInst input_link.buffer.macro]
lassign [$fixed getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 100000}] $y
$moved setPlacementStatus FIRM
puts "BROKEN [$moved getName] moved over [$fixed getName], both FIRM"
""", r"illegal macros: .*writeback\.buffer\.macro overlaps input_link\.buffer\.macro")


@case("checks_supply", "flow/checks.tcl", "supply pins")
def checks_supply(work, folder):
    return stage_checks(work, folder, """
clear_global_connect
[$inst findITerm VDD] disconnect
puts "BROKEN VDD pin of [$inst getName] taken off its net, global connection rules cleared"
""", r"1 supply pins on no net, first .*output_link\.out_ready_port.*/VDD")


@case("checks_power_grid", "flow/checks.tcl", "check_power_grid")
def checks_power_grid(work, folder):
    return stage_checks(work, folder, """
set height [[[lindex [$block getRows] 0] getSite] getHeight]
lassign [$inst getLocation] x y
$inst setLocation $x [expr {$y + $height / 2}]
puts "BROKEN [$inst getName] moved half a row off its rails"
""", r"(?P<message>Unconnected instance output_link\.out_ready_port\S*/V(DD|SS)) (.*\n)*.*Check connectivity failed on V(DD|SS)")


def misspelt_sdc(folder):
    sdc, count = re.subn(r"\[get_ports in_ready\]", "[get_ports in_ready_port]", (ROOT / "constraints" / "func.sdc").read_text(),
                         count=1)
    if count != 1:
        raise Cannot("constraints/func.sdc has no [get_ports in_ready]")
    (folder / "func.sdc").write_text(sdc)
    return folder / "func.sdc"


@case("read_constraints", "flow/common.tcl", "names in the constraints")
def read_constraints(work, folder):
    code, text = work.tcl(folder, "constraints", f"""source flow/common.tcl
read_views
read_db {work.built('6_detail_place.odb')}
read_constraints {misspelt_sdc(folder)}
""")
    return Outcome(code, text, "port in_ready misspelt in_ready_port in a copy of constraints/func.sdc",
                   r"in_ready_port(.*\n)*.*func\.sdc: 1 warnings while reading the constraints")


@case("tie_fanout", "flow/global_place.tcl", "tie cell fanout")
def tie_fanout(work, folder):
    code, text = work.tcl(folder, "ties", with_section(folder, "flow/global_place.tcl", "TIE CELLS", exclude="^(repair_tie_fanout|share_tie_cells)") + f"""
source flow/common.tcl
load_stage {work.built('5_global_place.odb')}
set ties {{}}
foreach inst [[ord::get_db_block] getInsts] {{
  if {{[[$inst getMaster] getName] eq "sg13g2_tiehi"}} {{
    lappend ties $inst
  }}
}}
set tie [lindex $ties 0]
set net [[$tie findITerm L_HI] getNet]
set moved 0
foreach other [lrange $ties 1 end] {{
  foreach iterm [[[$other findITerm L_HI] getNet] getITerms] {{
    if {{[$iterm isInputSignal] && $moved < 9}} {{
      $iterm disconnect
      $iterm connect $net
      incr moved
    }}
  }}
}}
puts "BROKEN $moved more loads moved onto tie cell [$tie getName]"
check_section
""")
    return Outcome(code, text, broken_in(text, folder / "ties.log"), r"still drives 1[0-9] loads")


# CLOCK TREE
@case("cts_sram_clock_net", "flow/cts.tcl", "SRAM clock pins on clk")
def cts_sram_clock_net(work, folder):
    code, text = work.tcl(folder, "sram_clock", with_section(folder, "flow/cts.tcl", "SRAM CLOCK PINS") + f"""
source flow/corners.tcl
read_db {work.built('6_detail_place.odb')}
set block [ord::get_db_block]
set pin [[$block findInst writeback.buffer.macro] findITerm A_CLK]
$pin disconnect
$pin connect [[$block findBTerm ring_clk] getNet]
puts "BROKEN writeback.buffer.macro/A_CLK moved to ring_clk"
check_section
""")
    return Outcome(code, text, broken_in(text, folder / "sram_clock.log"), r"writeback\.buffer\.macro/A_CLK is not on clk")


@case("cts_clock_fanout", "flow/cts.tcl", "clock net fanout")
def cts_clock_fanout(work, folder):
    code, text = work.tcl(folder, "fanout", with_section(folder, "flow/cts.tcl", "CLOCK FANOUT", exclude=r"split_clock_net \$net") + f"""
source flow/corners.tcl
read_db {work.built('7_cts.odb')}
set block [ord::get_db_block]
set net [[[$block findInst {{{REGISTER}}}] findITerm CLK] getNet]
set moved 0
foreach inst [$block getInsts] {{
  set pin [$inst findITerm CLK]
  if {{$moved < 4 && [string match sg13g2_sdf* [[$inst getMaster] getName]] && [$pin getNet] ne $net}} {{
    $pin disconnect
    $pin connect $net
    incr moved
  }}
}}
puts "BROKEN $moved more registers moved onto clock net [$net getName]"
check_section
""")
    broken = broken_in(text, folder / "fanout.log")
    return Outcome(code, text, broken, rf"{re.escape(broken.split()[-1])} still drives \d+ clock loads")


@case("cts_sram_window", "flow/cts.tcl", "SRAM clock window")
def cts_sram_window(work, folder):
    code, text = work.tcl(folder, "window", with_section(folder, "flow/cts.tcl", "SRAM CLOCK WINDOW", exclude="^write_db") + f"""
source flow/corners.tcl
load_corners {work.built('7_cts.odb')}
read_built_constraints
set block [ord::get_db_block]
set leaf [[[$block findInst {{{REGISTER}}}] findITerm CLK] getNet]
set pin [[$block findInst writeback.buffer.macro] findITerm A_CLK]
$pin disconnect
$pin connect $leaf
puts "BROKEN writeback.buffer.macro/A_CLK moved to the register leaf net [$leaf getName]"
estimate_parasitics -placement
check_section
""")
    return Outcome(code, text, broken_in(text, folder / "window.log"),
                   r"SRAM clock pins outside their window: .*writeback\.buffer\.macro/A_CLK")


# TIMING GUARDS
def timing_run(work, folder, name, breaking, call):
    (folder / "reports").mkdir()
    code, text = work.tcl(folder, name, f"""source flow/corners.tcl
source flow/parasitics.tcl
source flow/clock_slew.tcl
load_corners {work.built('7_cts.odb')}
set_corner_rc
read_built_constraints
set block [ord::get_db_block]
{breaking}
estimate_parasitics -placement
{call}
""")
    return code, text, broken_in(text, folder / f"{name}.log")


@case("clock_arrival", "flow/corners.tcl", "clk arrival")
def clock_arrival(work, folder):
    code, text, broken = timing_run(work, folder, "arrival", """
puts "BROKEN clk arrival asked of ring_core_reset_synchronizer.first_stage, a ring_clk register"
""", "clock_arrival {ring_core_reset_synchronizer.first_stage$_DFF_P_/CLK} slow")
    return Outcome(code, text, broken, r"ring_core_reset_synchronizer\.first_stage\$_DFF_P_/CLK has no clk arrival at slow")


@case("port_margin", "flow/parasitics.tcl", "port paths")
def port_margin(work, folder):
    code, text, broken = timing_run(work, folder, "margin", """
set loads 0
foreach iterm [[[$block findBTerm out_ready] getNet] getITerms] {
  $iterm disconnect
  incr loads
}
puts "BROKEN the $loads load of port out_ready taken off its net"
""", f"report_port_margin {folder / 'reports' / 'port_margin.rpt'}")
    return Outcome(code, text, broken, r"report_port_margin: no level output ready path at slow")


@case("corner_spef", "flow/parasitics.tcl", "SPEF capacitance unit")
def corner_spef(work, folder):
    header = []
    with open(work.built("final.spef")) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                break
            if not line.startswith("*C_UNIT"):
                header.append(line)
    (folder / "final.spef").write_text("".join(header))
    code, text = work.tcl(folder, "spef", f"""source flow/kit.tcl
source flow/parasitics.tcl
write_corner_spefs {folder / 'final.spef'}
""")
    return Outcome(code, text, "header of the built run's SPEF without its *C_UNIT line",
                   r"write_corner_spefs: .*final\.slow\.spef has no capacitance unit of 1\.12 PF")


def delete_registers(work, folder, count):
    code, text, broken = timing_run(work, folder, "count", f"""
set removed 0
foreach inst [$block getInsts] {{
  if {{$removed < {count} && [string match sg13g2_sdf* [[$inst getMaster] getName]]}} {{
    odb::dbInst_destroy $inst
    incr removed
  }}
}}
puts "BROKEN $removed registers deleted"
""", "clock_pin_slews")
    # Any count: the pattern named counts below 17,000 while the floor was 17,000, and run 27's whole run
    # saw the raised floor stop on 18,029 pins as a mismatch of that pattern.
    return Outcome(code, text, broken, r"clock_pin_slews: only \d+ clock pins found")


@case("clock_pin_count", "flow/clock_slew.tcl", "clock pins found")
def clock_pin_count(work, folder):
    return delete_registers(work, folder, 400)


# The built run's clock tree, repaired and checked (BASELINE), then one register moved 1 mm from its leaf buffer.
def repaired_then_moved(work):
    return f"""
source flow/corners.tcl
source flow/parasitics.tcl
source flow/clock_slew.tcl
load_corners {work.built('7_cts.odb')}
set_corner_rc
read_built_constraints
estimate_parasitics -placement
repair_clock_pin_slew
estimate_parasitics -placement
set over [check_clock_pin_slew $run/reports/repaired_clock_slew.rpt]
puts "BASELINE $over clock pins over the limit after the repair"
if {{$over}} {{
  exit 1
}}
set register [[ord::get_db_block] findInst {{{REGISTER}}}]
lassign [$register getLocation] x y
$register setLocation [expr {{$x > 1500000 ? $x - 1000000 : $x + 1000000}}] $y
puts "BROKEN [$register getName] moved 1 mm away from its clock buffer"
"""


# The built run's tree may have pins over the limit at placement parasitics, so the flow's repair runs first and the check must pass on its
# result before one register is moved away from its leaf buffer.
@case("clock_pin_slew", "flow/clock_slew.tcl, flow/global_route.tcl", "clock pin slew")
def clock_pin_slew(work, folder):
    (folder / "reports").mkdir()
    code, text = work.tcl(folder, "slew", with_section(folder, "flow/global_route.tcl", "TIMING", include="check_clock_pin_slew")
                          + repaired_then_moved(work) + """
estimate_parasitics -placement
check_section
""")
    if not re.search(r"^BASELINE 0 ", text, re.MULTILINE):
        raise Cannot(f"the repaired clock tree did not pass the check before the fault, see {folder / 'slew.log'}")
    report = folder / "reports" / "8_global_route_clock_slew.rpt"
    if report.is_file():
        text += report.read_text()
    return Outcome(code, text, broken_in(text, folder / "slew.log"),
                   r"(?P<message>clock pins over 160(\.0)? ps at the slow corner after repair)(.*\n)*"
                   r"CLOCK PIN SLEW slow: \d+ pins, [1-9]\d* over 160 ps, worst [\d.]+ ps\n\s+[\d.]+ ps\s+output_link\.out_ready_port")


# Release 1.1 has 18,429 clock pins (18,244 chained registers, 177 spare flops, 8 macros). With the guard's
# floor of 17,000 of release 1.0, the 400 registers that clock_pin_count deletes left 18,029 and that case
# did not fail (run 26), so this one, which deletes 1,500, was added. The floor is now 18,300, and both
# cases want the guard to stop.
@case("clock_pin_count_1_1", "flow/clock_slew.tcl", "clock pins found")
def clock_pin_count_1_1(work, folder):
    return delete_registers(work, folder, 1500)


# In OpenROAD 26Q2 a register moved in the session after the placement estimate kept its old clock pin
# slew through the next estimate_parasitics -placement, and clock_pin_slew missed (runs 26 and 27) until
# flow/clock_slew.tcl found every delay again before reading the pins. This case moves the register after
# the repair in one session, writes the database, and runs the stage's check on it in a fresh session.
@case("clock_pin_slew_saved", "flow/clock_slew.tcl, flow/global_route.tcl", "clock pin slew")
def clock_pin_slew_saved(work, folder):
    (folder / "reports").mkdir()
    moved = folder / "moved.odb"
    code, text = work.tcl(folder, "move", repaired_then_moved(work) + f"""
write_db {moved}
""")
    if code or not re.search(r"^BASELINE 0 ", text, re.MULTILINE) or not moved.is_file():
        raise Cannot(f"the repaired clock tree did not pass the check before the fault, or the moved database was not written, see {folder / 'move.log'}")
    broken = broken_in(text, folder / "move.log")
    code, text = work.tcl(folder, "slew", with_section(folder, "flow/global_route.tcl", "TIMING", include="check_clock_pin_slew") + f"""
source flow/corners.tcl
source flow/parasitics.tcl
source flow/clock_slew.tcl
load_corners {moved}
set_corner_rc
read_built_constraints
estimate_parasitics -placement
check_section
""")
    report = folder / "reports" / "8_global_route_clock_slew.rpt"
    if report.is_file():
        text += report.read_text()
    return Outcome(code, text, broken,
                   r"(?P<message>clock pins over 160(\.0)? ps at the slow corner after repair)(.*\n)*"
                   r"CLOCK PIN SLEW slow: \d+ pins, [1-9]\d* over 160 ps, worst [\d.]+ ps\n\s+[\d.]+ ps\s+output_link\.out_ready_port")


# LATE I/O CHANGE
def move_pins(work, folder, tracks=3, pins=None, spef=True, database=True):
    folder.mkdir(parents=True, exist_ok=True)
    if database:
        work.link(work.built("final.odb"), folder / "base.odb")
    if spef:
        work.link(work.built("final.spef"), folder / "base.spef")
    env = work.env_with(RUN_DIR=folder, ECO_PIN_TRACKS=tracks)
    if pins:
        env["ECO_PINS"] = str(pins)
    return work.run(["openroad", "-python", "-exit", ROOT / "eco" / "move_pins.py"], folder / "move_pins.log", env)


def move_pins_base(work, folder, body, pattern):
    broken = work.edit_db(folder, work.built("final.odb"), folder / "base.odb", body)[0]
    code, text = move_pins(work, folder, database=False)
    return Outcome(code, text, broken, pattern)


@case("move_pins_order", "eco/move_pins.py", "pin order")
def move_pins_order(work, folder):
    lines = (ROOT / "eco" / "axi_pins.txt").read_text().splitlines()
    dropped = next(line for line in lines if line.startswith("axi_rready"))
    (folder / "axi_pins.txt").write_text("\n".join(line for line in lines if line != dropped) + "\n")
    code, text = move_pins(work, folder, pins=folder / "axi_pins.txt")
    return Outcome(code, text, f"{dropped} left out of a copy of eco/axi_pins.txt",
                   rf"move_pins: the pin order has 393 lines for 394 AXI ports, missing \['{re.escape(dropped)}'\]")


@case("move_pins_east", "eco/move_pins.py", "level output pins on the east edge")
def move_pins_east(work, folder):
    return move_pins_base(work, folder, """
width = list(list(block.findBTerm("out_data[0]").getBPins())[0].getBoxes())[0].getDX()
move_pin("out_data[0]", x=die.xMax() - width - 10000)
print("BROKEN pin out_data[0] moved 10 um in from the east edge")
""", r"move_pins: the level output pins are not on the east edge")


@case("move_pins_shapes", "eco/move_pins.py", "level output pin shapes")
def move_pins_shapes(work, folder):
    return move_pins_base(work, folder, """
move_pin("out_data[0]", layer=block.getTech().findLayer("Metal5"))
print("BROKEN pin out_data[0] moved to Metal5")
""", r"move_pins: the level output pins use layers \['Metal\d', 'Metal5'\]")


@case("move_pins_slots", "eco/move_pins.py", "slots on the edge")
def move_pins_slots(work, folder):
    code, text = move_pins(work, folder, tracks=10)
    return Outcome(code, text, "AXI pins ten tracks apart (ECO_PIN_TRACKS=10)", r"move_pins: 394 pins reach down to [\d.]+ um, below [\d.]+ um")


@case("move_pins_occupied", "eco/move_pins.py", "free slots")
def move_pins_occupied(work, folder):
    return move_pins_base(work, folder, """
move_pin("out_data[0]", y=core.yMax() - 100000)
print("BROKEN pin out_data[0] moved up the east edge into the AXI slots")
""", r"move_pins: out_data\[0\] lies in the AXI slots of the east edge")


@case("move_pins_spef", "eco/move_pins.py", "moved nets dropped from the SPEF")
def move_pins_spef(work, folder):
    folder.mkdir(parents=True, exist_ok=True)
    index = None
    skipping = False
    dropped = False
    with open(work.built("final.spef")) as spef, open(folder / "base.spef", "w") as bad:
        for line in spef:
            fields = line.split()
            if len(fields) == 2 and fields[1] == "axi_awready":
                index = fields[0]
            if skipping:
                skipping = not line.startswith("*END")
                continue
            if not dropped and line.startswith("*D_NET ") and fields[1] == index:
                skipping = dropped = True
                continue
            bad.write(line)
    if not dropped:
        raise Cannot("the built run's SPEF has no net axi_awready")
    code, text = move_pins(work, folder, spef=False)
    return Outcome(code, text, "net axi_awready left out of a copy of the built run's SPEF",
                   r"move_pins: 394 of the 394 moved port nets named and 388 of 389 removed in the base's SPEF")


# The pin step is run as the ECO runs it. Its result keeps the base's global-route guides to the north edge,
# which the ECO's shifted incremental routing would replace.
@case("eco_guides", "eco/eco.tcl", "guides to the moved pins")
def eco_guides(work, folder):
    pins = folder / "pins"
    code, text = move_pins(work, pins)
    if code or not (pins / "1_pins.odb").is_file():
        raise Cannot(f"move_pins.py did not run on the built run's database, see {pins / 'move_pins.log'}")
    code, text = work.tcl(folder, "guides", with_section(folder, "eco/eco.tcl", "GUIDES TO THE MOVED PINS") + f"""
read_db {pins / '1_pins.odb'}
set ports {{}}
foreach bterm [[ord::get_db_block] getBTerms] {{
  if {{![string match axi_* [$bterm getName]]}} {{
    continue
  }}
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  dict set ports $bterm [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bpin getPlacementStatus]]
}}
puts "BROKEN [dict size $ports] AXI pins moved to the east edge, guides left to the north edge"
check_section
""")
    return Outcome(code, text, broken_in(text, folder / "guides.log"),
                   r"eco: [1-9]\d* AXI port nets have no guide over their pin, \{?axi_")


# HAND-OFF STAGES
def handoff_run(work, folder, database=True):
    run = folder / "run"
    (run / "handoff").mkdir(parents=True)
    for name in ("final.odb", "final.spef", "final.slow.spef", "final.fast.spef"):
        if database or name != "final.odb":
            work.link(work.built(name), run / name)
    return run


def handoff_obstructions(work, folder, body, pattern):
    run = handoff_run(work, folder, database=False)
    broken = work.edit_db(folder, work.built("final.odb"), run / "final.odb", body)[0]
    code, text = work.run(["openroad", "-no_init", "-exit", ROOT / "flow" / "handoff.tcl"], folder / "check.log",
                          work.env_with(RUN_DIR=run, HANDOFF_DIR=run / "handoff"))
    return Outcome(code, text, broken, pattern)


def handoff_constraints(work, folder, script, sdc):
    run = handoff_run(work, folder)
    return work.run(["openroad", "-no_init", "-exit", ROOT / "flow" / script], folder / "check.log",
                    work.env_with(RUN_DIR=run, HANDOFF_DIR=run / "handoff", HANDOFF_MODE="func", HANDOFF_CORNER="slow",
                                  HANDOFF_SDC=sdc))


@case("handoff_inputs", "Makefile", "handoff inputs")
def handoff_inputs(work, folder):
    for name in ("final.odb", "final.gds"):
        work.link(work.built(name), folder / name)
    code, text = work.run(["make", "--no-print-directory", "handoff", f"HANDOFF_RUN={folder}", "THREADS=2"], folder / "check.log")
    return Outcome(code, text, "final.spef missing from the run folder", r"handoff: .*/final\.spef is missing")


@case("handoff_keepout", "flow/handoff.tcl", "keep-out as the only obstruction")
def handoff_keepout(work, folder):
    return handoff_obstructions(work, folder, """
x, y = core.xMin() + core.dx() // 2, core.yMin() + core.dy() // 2
odb.dbObstruction_create(block, block.getTech().findLayer("Metal2"), x, y, x + 10000, y + 10000)
print("BROKEN a second obstruction of 10 x 10 um on Metal2")
""", r"expected the keep-out as the only obstruction, found 2 boxes")


@case("handoff_keepout_corner", "flow/handoff.tcl", "keep-out at the corner")
def handoff_keepout_corner(work, folder):
    return handoff_obstructions(work, folder, """
for obstruction in list(block.getObstructions()):
    box = obstruction.getBBox()
    layer, x1, y1, x2, y2 = box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()
    odb.dbObstruction_destroy(obstruction)
    odb.dbObstruction_create(block, layer, x1 - 10000, y1, x2 - 10000, y2)
print("BROKEN keep-out obstructions moved 10 um west of the die's south-east corner")
""", r"the keep-out does not reach the south-east corner of the die")


@case("handoff_model_driver", "flow/handoff_model.tcl", "set_driving_cell")
def handoff_model_driver(work, folder):
    sdc, count = re.subn(r"^\s*set_driving_cell\s.*$", "", (ROOT / "constraints" / "func.sdc").read_text(), flags=re.MULTILINE)
    if not count:
        raise Cannot("constraints/func.sdc has no set_driving_cell")
    (folder / "func.sdc").write_text(sdc)
    code, text = handoff_constraints(work, folder, "handoff_model.tcl", folder / "func.sdc")
    return Outcome(code, text, "set_driving_cell taken out of a copy of constraints/func.sdc",
                   r"func\.sdc has no set_driving_cell to leave out")


@case("handoff_model_warnings", "flow/handoff_model.tcl", "names in the constraints")
def handoff_model_warnings(work, folder):
    code, text = handoff_constraints(work, folder, "handoff_model.tcl", misspelt_sdc(folder))
    return Outcome(code, text, "port in_ready misspelt in_ready_port in a copy of constraints/func.sdc",
                   r"in_ready_port(.*\n)*.*func\.sdc: warnings while reading the constraints")


@case("handoff_sdc_warnings", "flow/handoff_sdc.tcl", "names in the constraints")
def handoff_sdc_warnings(work, folder):
    code, text = handoff_constraints(work, folder, "handoff_sdc.tcl", misspelt_sdc(folder))
    return Outcome(code, text, "port in_ready misspelt in_ready_port in a copy of constraints/func.sdc",
                   r"in_ready_port(.*\n)*.*func\.sdc: warnings while reading the constraints")


# HAND-OFF VIEWS
# The abstract and the netlists come from flow/handoff.tcl and one timing model from flow/handoff_model.tcl, both
# on the built run's final database. The other three models are that one under their own library names, and the mode
# SDC views are the committed constraints, because handoff_check reads only the pins of the models and the
# Makefile only tests that the other views are there.
def handoff_views(work):
    if "views" not in work.made:
        run = work.build / "handoff_run"
        views = run / "handoff"
        shutil.rmtree(run, ignore_errors=True)
        (run / "logs").mkdir(parents=True)
        views.mkdir()
        for name in ("final.odb", "final.spef", "final.slow.spef", "final.fast.spef", "final.gds"):
            work.link(work.built(name), run / name)
        work.link(run / "final.gds", views / f"{TOP}.gds")
        env = work.env_with(RUN_DIR=run, HANDOFF_DIR=views)
        code, text = work.run(["openroad", "-no_init", "-exit", ROOT / "flow" / "handoff.tcl"], run / "logs" / "handoff.log", env)
        if code:
            raise Cannot(f"flow/handoff.tcl stopped on the built run's database, see {run / 'logs' / 'handoff.log'}")
        env.update(HANDOFF_MODE="func", HANDOFF_CORNER="slow", HANDOFF_SDC="constraints/func.sdc")
        log = run / "logs" / "handoff_func_slow.log"
        code, text = work.run(["openroad", "-no_init", "-exit", ROOT / "flow" / "handoff_model.tcl"], log, env)
        model = views / f"{TOP}_func_slow.lib"
        if code or not model.is_file():
            raise Cannot(f"flow/handoff_model.tcl stopped on the built run's database, see {log}")
        text = model.read_text()
        for name in ("func_fast", "shift_slow", "shift_fast"):
            (views / f"{TOP}_{name}.lib").write_text(text.replace(f"{TOP}_func_slow", f"{TOP}_{name}"))
        for mode in ("func", "shift"):
            shutil.copyfile(ROOT / "constraints" / f"{mode}.sdc", views / f"{TOP}_{mode}.sdc")
        work.made["views"] = views
    return work.made["views"]


# Views are linked into the case's folder, and the one to break is taken off its link before it is written.
def handoff_check(work, folder, name, edit):
    views = handoff_views(work)
    (folder / "handoff").mkdir()
    for view in views.iterdir():
        work.link(view, folder / "handoff" / view.name)
    broken = folder / "handoff" / name
    text = broken.read_text()
    broken.unlink()
    if edit is not None:
        text = edit(text)
        broken.write_text(text)
    code, text = work.run(["make", "--no-print-directory", "handoff_check", f"HANDOFF_RUN={folder}", "THREADS=2"],
                          folder / "check.log")
    log = folder / "logs" / "handoff_check.log"
    return code, text + (log.read_text(errors="replace") if log.is_file() else "")


def replace_once(pattern, replacement, what, flags=re.MULTILINE):
    def edit(text):
        text, count = re.subn(pattern, replacement, text, count=1, flags=flags)
        if count != 1:
            raise Cannot(f"the view has no {what}")
        return text
    return edit


@case("handoff_views", "Makefile", "views present")
def handoff_views_case(work, folder):
    code, text = handoff_check(work, folder, f"{TOP}_shift.sdc", None)
    return Outcome(code, text, f"{TOP}_shift.sdc removed from a copy of the views", rf"handoff: .*/{TOP}_shift\.sdc is missing or empty")


@case("handoff_abstract_name", "flow/handoff_check.tcl", "macro in the abstract")
def handoff_abstract_name(work, folder):
    def edit(text):
        text, count = re.subn(rf"^(MACRO|END) {TOP}$", rf"\1 {TOP}_block", text, flags=re.MULTILINE)
        if count != 2:
            raise Cannot(f"the abstract has no macro {TOP}")
        return text
    code, text = handoff_check(work, folder, f"{TOP}.lef", edit)
    return Outcome(code, text, f"macro renamed {TOP}_block in a copy of {TOP}.lef", rf"{TOP}\.lef defines no macro {TOP}$")


@case("handoff_abstract", "flow/handoff_check.tcl", "supply pins of the abstract")
def handoff_abstract(work, folder):
    code, text = handoff_check(work, folder, f"{TOP}.lef", replace_once(r"\n  PIN VSS\n.*?\n  END VSS\n", "\n", "pin VSS", re.DOTALL))
    return Outcome(code, text, f"pin VSS taken out of a copy of {TOP}.lef", rf"{TOP}\.lef has no VSS pin")


@case("handoff_model_library", "flow/handoff_check.tcl", "library of each model")
def handoff_model_library(work, folder):
    code, text = handoff_check(work, folder, f"{TOP}_func_fast.lib", replace_once(
        rf"^library\s*\(\s*\"?{TOP}_func_fast\"?\s*\)", f"library ({TOP}_func_slow_copy)", "library name"))
    return Outcome(code, text, f"library of {TOP}_func_fast.lib renamed {TOP}_func_slow_copy",
                   rf"{TOP}_func_fast\.lib holds no library {TOP}_func_fast")


@case("handoff_model_cell", "flow/handoff_check.tcl", "cell of each model")
def handoff_model_cell(work, folder):
    code, text = handoff_check(work, folder, f"{TOP}_shift_slow.lib", replace_once(
        rf"^(\s*)cell\s*\(\s*\"?{TOP}\"?\s*\)", rf"\1cell ({TOP}_block)", "cell"))
    return Outcome(code, text, f"cell of {TOP}_shift_slow.lib renamed {TOP}_block", rf"{TOP}_shift_slow\.lib has no cell {TOP}$")


@case("handoff_model_pins", "flow/handoff_check.tcl", "pins of each model")
def handoff_model_pins(work, folder):
    code, text = handoff_check(work, folder, f"{TOP}_shift_fast.lib", replace_once(
        r"\n(\s*)pin\s*\(\s*\"?ring_out_valid\"?\s*\)\s*\{.*?\n\1\}", "", "pin ring_out_valid", re.DOTALL))
    return Outcome(code, text, f"pin ring_out_valid taken out of a copy of {TOP}_shift_fast.lib",
                   rf"{TOP}_shift_fast\.lib: 513 pins, which differ from the 514 pins of {TOP}\.lef")


# SIGN-OFF VERDICT
# The Makefile's verdict step reads a sign-off log written here: a check line in the command's format and, but in one
# case, the verdict line that the command printed in run 28 or run 20.
SIGNOFF_LINES = "PASS  lvs          12 of 12 items passed\n"


def signoff_verdict(work, folder, last, name):
    log = folder / "signoff.log"
    log.write_text(SIGNOFF_LINES + last)
    return work.run(["make", "--no-print-directory", "signoff_verdict", f"VERDICT_LOG={log}", f"VERDICT_NAME={name}"],
                    folder / "check.log")


@case("signoff_verdict_open", "Makefile", "SIGNOFF PASS as the last line")
def signoff_verdict_open(work, folder):
    code, text = signoff_verdict(work, folder, "SIGNOFF OPEN helvetios_rq (not signed off): 28 passed; open: rtl; "
                                 "not applicable: frozen, rebuilt, levels, faults, record\n", "helvetios_rq")
    return Outcome(code, text, "a sign-off log that ends SIGNOFF OPEN, on which the command exits 0",
                   r"signoff: helvetios_rq not signed off, .*signoff\.log ends with 'SIGNOFF OPEN helvetios_rq \(not signed off\)")


@case("signoff_verdict_missing", "Makefile", "SIGNOFF PASS as the last line")
def signoff_verdict_missing(work, folder):
    code, text = signoff_verdict(work, folder, "", "helvetios_rq")
    return Outcome(code, text, "a sign-off log cut off before its verdict",
                   r"signoff: helvetios_rq not signed off, .*signoff\.log ends with 'PASS  lvs ")


@case("signoff_verdict_name", "Makefile", "SIGNOFF PASS under the configuration's name")
def signoff_verdict_name(work, folder):
    code, text = signoff_verdict(work, folder, "SIGNOFF PASS helvetios_rq: 28 passed; not applicable: lock, frozen, rebuilt, "
                                 "levels, faults, record\n", "helvetios_rq_eco")
    return Outcome(code, text, "the base's SIGNOFF PASS in the log judged for the ECO revision",
                   r"signoff: helvetios_rq_eco not signed off, .*signoff\.log ends with 'SIGNOFF PASS helvetios_rq: ")


# STAGE STAMPS
# The late I/O change's first stamp is made for a base folder here that holds a final database and no extraction, with the
# base's final database taken as made (make -o), so that no stage runs.
@case("stamp_missing_input", "flow/flow.mk", "every input of a stage's stamp")
def stamp_missing_input(work, folder):
    base = folder / "base"
    base.mkdir()
    (base / "final.odb").write_text("database\n")
    eco = folder / "eco"
    code, text = work.run(["make", "--no-print-directory", "-o", base / "final.odb", eco / "1_pins.stamp", f"ECO_DIR={eco}"],
                          folder / "check.log", work.env_with(RUN_DIR=base))
    if (eco / "1_pins.stamp").exists():
        text += "\nthe stamp was written\n"
    return Outcome(code, text, "a base folder without final.spef",
                   r"stamp: .*1_pins\.stamp not written, an input is missing")


# GDS
@case("stream_layout", "flow/stream.py", "cell layouts")
def stream_layout(work, folder):
    design = json.loads((ROOT / "design.json").read_text())
    if "RM_IHPSG13_1P_256x64_c2_bm_bist" not in design["macros"]:
        raise Cannot("design.json lists no RM_IHPSG13_1P_256x64_c2_bm_bist")
    design["macros"].remove("RM_IHPSG13_1P_256x64_c2_bm_bist")
    (folder / "design.json").write_text(json.dumps(design, indent=2))
    work.link(work.built("final.def"), folder / "final.def")
    code, text = work.run([work.env.get("PYTHON_EXE", "python3"), ROOT / "flow" / "stream.py"], folder / "check.log",
                          work.env_with(RUN_DIR=folder, DESIGN=folder / "design.json"))
    return Outcome(code, text, "RM_IHPSG13_1P_256x64_c2_bm_bist left out of a copy of design.json",
                   r"stream: .*RM_IHPSG13_1P_256x64_c2_bm_bist has no layout")


# CI COUNT
# .ci/run is run from a copy of the tree, with a make in front of the search path that prints what the checks would and stops.
def ci_run(work, folder, lines, status, path=None):
    tree = folder / "tree"
    (tree / ".ci").mkdir(parents=True)
    shutil.copyfile(ROOT / ".ci" / "run", tree / ".ci" / "run")
    tools = folder / "bin"
    tools.mkdir()
    make = tools / "make"
    make.write_text("#!/bin/sh\n" + "".join(f"echo '{line}'\n" for line in lines) + f"exit {status}\n")
    make.chmod(0o755)
    env = work.env_with(PATH=f"{tools}:{path or work.env['PATH']}", CI="true")
    return work.run(["bash", tree / ".ci" / "run"], folder / "check.log", env, cwd=tree)


@case("ci_count_fail", ".ci/run", "PASS and FAIL count")
def ci_count_fail(work, folder):
    code, text = ci_run(work, folder, ["PASS  floorplan_pins           514 ports",
                                       "FAIL  floorplan_keepout        150 x 150 um at the south-east corner",
                                       "make: *** [Makefile:71: ci_placement] Error 1"], 2)
    return Outcome(code, text, "one check prints FAIL and make stops", r"^1 passed, 1 failed$")


@case("ci_count_crash", ".ci/run", "PASS and FAIL count")
def ci_count_crash(work, folder):
    code, text = ci_run(work, folder, ["PASS  floorplan_pins           514 ports", "make: *** [Makefile:67: ci_bench] Error 2"], 2)
    return Outcome(code, text, "make stops with no FAIL line", r"^1 passed, 1 failed$")


@case("ci_count_none", ".ci/run", "PASS and FAIL count")
def ci_count_none(work, folder):
    code, text = ci_run(work, folder, ["make: Nothing to be done for 'ci'."], 0)
    return Outcome(code, text, "make ends well but prints no check line", r"^0 passed, 1 failed$")


@case("ci_tools", ".ci/run", "tools installed")
def ci_tools(work, folder):
    code, text = ci_run(work, folder, ["PASS  floorplan_pins           514 ports"], 0, path="/usr/bin:/bin")
    return Outcome(code, text, "yosys, openroad and signoff off the search path", r"^CI: yosys is not installed$")


# VERDICT
# The message is the line that holds the group named message, or else the last line of the match. A check that
# fails without its message is shown by its last error line.
def judge(outcome):
    if outcome.code == 0:
        return "FAIL", "passed on the bad input", ""
    match = re.search(outcome.pattern, outcome.text, re.MULTILINE)
    if not match:
        lines = [line.strip() for line in outcome.text.splitlines() if line.strip()]
        errors = [line for line in lines if re.search(r"Error|ERROR|FAIL", line)]
        last = (errors or lines or ["none"])[-1]
        return "FAIL", f"failed without the expected message: {last}", ""
    position = match.start("message") if "message" in match.re.groupindex else max(match.start(), match.end() - 1)
    start = outcome.text.rfind("\n", 0, position) + 1
    end = outcome.text.find("\n", position)
    return "PASS", outcome.broken, outcome.text[start:end if end >= 0 else None].strip()


def main():
    parser = argparse.ArgumentParser(description="Runs every check of the project once on a bad input, which it must fail.")
    parser.add_argument("--build", default="build/check_failures", help="scratch folder")
    parser.add_argument("--only", help="cases to run, separated by commas")
    parser.add_argument("--list", action="store_true", help="list the cases")
    arguments = parser.parse_args()

    if arguments.list:
        for name, file, check, function in CASES:
            print(f"{name:24} {file:44} {check}")
        return 0
    selected = CASES
    if arguments.only:
        names = [name.strip() for name in arguments.only.split(",") if name.strip()]
        unknown = sorted(set(names) - {name for name, *rest in CASES})
        if unknown:
            print(f"check_failures: no case {', '.join(unknown)}")
            return 2
        selected = [case for case in CASES if case[0] in names]

    build = (ROOT / arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    work = Work(build)
    started = time.monotonic()
    rows = []
    for name, file, check, function in selected:
        folder = build / name
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        begun = time.monotonic()
        try:
            verdict, detail, message = judge(function(work, folder))
        except Cannot as error:
            verdict, detail, message = "FAIL", f"could not run: {error}", ""
        except Exception as error:
            verdict, detail, message = "FAIL", f"could not run: {type(error).__name__}: {error}", ""
        print(f"{verdict}  {name}  {detail}", flush=True)
        rows.append([verdict, name, file, check, detail, message, f"{time.monotonic() - begun:.0f}"])

    with open(build / "summary.tsv", "w") as summary:
        summary.write("result\tcase\tfile\tcheck\tbad input or reason\tmessage\tseconds\n")
        summary.writelines("\t".join(row) + "\n" for row in rows)
    failed = sum(row[0] == "FAIL" for row in rows)
    print(f"check_failures: {len(rows) - failed} failed as they should, {failed} did not, {time.monotonic() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
