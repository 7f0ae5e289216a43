"""Verilator build of the top-level bench on the RTL or on a gate netlist, shared by the project's own checks."""

import json
import os
import re
import shutil
import signal
import subprocess
import time
from pathlib import Path

from cell_models import CLOCK_GATE

ROOT = Path(__file__).resolve().parent.parent
CELL_LIBERTY = "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"


class BenchError(Exception):
    pass


def design():
    return json.loads((ROOT / "design.json").read_text())


# A timeout stops the whole process group, since Verilator leaves its make and compiler jobs running otherwise.
def run(command, log, timeout, cwd=ROOT):
    started = time.monotonic()
    with open(log, "w") as file:
        process = subprocess.Popen([str(part) for part in command], cwd=cwd, stdout=file, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    return status, time.monotonic() - started


def require(tools, variables):
    for tool in tools:
        if shutil.which(tool) is None:
            raise BenchError(f"{tool} not found")
    for variable in variables:
        if not os.environ.get(variable):
            raise BenchError(f"{variable} is not set")


def require_files(paths):
    for path in paths:
        if not Path(path).is_file():
            raise BenchError(f"missing {path}")


# The kit's SRAM models are read where they lie. FUNCTIONAL selects them without timing checks.
def macro_models(settings):
    sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    models = [sram / f"{macro}.v" for macro in settings["macros"]]
    models.append(sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    require_files(models)
    return models


# A folder of changed RTL replaces design.json's files of the same names.
def rtl_files(settings, folder=None):
    files = [ROOT / path for path in settings["files"]]
    if folder:
        folder = ROOT / folder
        replacements = {path.name: path for path in sorted(folder.glob("*.sv"))}
        if not replacements:
            raise BenchError(f"no .sv file in {folder}")
        strangers = sorted(set(replacements) - {path.name for path in files})
        if strangers:
            raise BenchError(f"{folder / strangers[0]} replaces no RTL file of design.json")
        files = [replacements.get(path.name, path) for path in files]
    require_files(files)
    return files


# Read_liberty leaves out the clock gate, which CLOCK_GATE models.
def netlist_files(netlist, build, timeout):
    netlist = ROOT / netlist
    liberty = Path(os.environ["FLOW_HOME"]) / CELL_LIBERTY
    require_files([netlist, liberty])
    if not re.search(r"^\s*(?:sg13g2_|RM_IHPSG13_)\w+\s", netlist.read_text(), re.MULTILINE):
        raise BenchError(f"{netlist} holds no cells of the kit")
    cells = build / "cells.v"
    command = ["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"]
    status, _ = run(command, build / "cells.log", timeout)
    if status != 0:
        raise BenchError(f"yosys could not write the cell models, see {build / 'cells.log'}")
    return [netlist, cells]


def compile_bench(settings, build, name, sources, extra=(), timeout=3600, jobs=4):
    clock_gate = build / "clock_gate.v"
    clock_gate.write_text(CLOCK_GATE)
    bench = settings["bench"]
    bench_files = [ROOT / path for path in bench["files"]] + [Path(path) for path in extra]
    require_files(bench_files)
    binary = build / "obj" / name
    binary.unlink(missing_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "--x-assign", "fast", "--x-initial", "fast", "-CFLAGS", "-O1", "--top-module",
               bench["top"], "-Mdir", build / "obj", "-o", name, clock_gate]
    for model in macro_models(settings):
        command += ["-v", model]
    command += list(sources) + bench_files
    log = build / "verilator.log"
    status, seconds = run(command, log, timeout)
    if status is None:
        raise BenchError(f"compile timed out after {timeout} s, see {log}")
    if status != 0 or not binary.is_file():
        errors = re.findall(r"^%Error.*$", log.read_text(errors="replace"), re.MULTILINE)
        raise BenchError(f"compile error{', ' + errors[0] if errors else ''}, see {log}")
    return binary, seconds
