#!/usr/bin/env python3

import argparse
import json
import math
import os
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIA = re.compile(r"^(Top)?Via(\d)")
# The band and its east mouth are those of the three-row window stack of runs 11 to 13, whose nets runs/correlation.rst classes.
# The two-row stack from run 17 on has its band at x 20 to 2,454 um and y 1,594 to 1,754 um.
MOUTH = (1540.0, 1590.0, 1627.0, 1750.0)  # east mouth of the luma band, um
BAND = (20.0, 1594.0, 1628.0, 1754.0)  # luma band between the first two macro rows, um
COUNT = 30

# Estimates and extractions in the order of the table. Each SPEF carries its own units.
SOURCES = [
    ("place_platform", "{work}/place_platform.spef"),
    ("place_fitted", "{work}/place_fitted.spef"),
    ("gr_platform", "{work}/global_route_platform.spef"),
    ("gr_fitted", "{work}/global_route_fitted.spef"),
    ("flow_nominal", "{run}/final.spef"),
    ("signoff_slow", "{run}/signoff/slow_1p08V_125C.spef"),
]


def fail(message):
    sys.exit(f"correlate_nets: {message}")


def plain(name):
    return name.replace("\\", "")


# LEF PIN DIRECTIONS
def pin_directions():
    flow_home = os.environ.get("FLOW_HOME")
    pdk_root = os.environ.get("PDK_ROOT")
    if not flow_home or not pdk_root:
        fail("FLOW_HOME and PDK_ROOT must be set")
    files = [Path(flow_home) / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]
    files += sorted((Path(pdk_root) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef").glob("RM_IHPSG13_1P_*.lef"))
    outputs = defaultdict(set)
    for file in files:
        master = pin = None
        for line in file.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT" and master and pin:
                outputs[master].add(pin)
    if not outputs.get("sg13g2_buf_1"):
        fail("no output pins read from the cell LEF")
    return outputs


# DEF OF THE ROUTED BLOCK
def statements(lines, end):
    text = []
    for line in lines:
        if line.startswith(end):
            break
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def inside(first, second, box):
    """Length of an axis-parallel segment inside a box."""
    x1, x2 = sorted((first[0], second[0]))
    y1, y2 = sorted((first[1], second[1]))
    if x1 == x2:
        return max(0.0, min(y2, box[3]) - max(y1, box[1])) if box[0] <= x1 <= box[2] else 0.0
    return max(0.0, min(x2, box[2]) - max(x1, box[0])) if box[1] <= y1 <= box[3] else 0.0


def route_lengths(words, units):
    per_layer = Counter()
    mouth = 0.0
    vias = Counter()
    layer = None
    last = None
    at = 0
    while at < len(words):
        word = words[at]
        if word in ("+", ";"):
            break
        if word == "NEW":
            layer = words[at + 1]
            last = None
            at += 2
            continue
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            layer = words[at + 1]
            last = None
            at += 2
            continue
        if word == "(":
            close = words.index(")", at)
            values = words[at + 1:close]
            if last is None:
                point = (int(values[0]), int(values[1]))
            else:
                point = (last[0] if values[0] == "*" else int(values[0]),
                         last[1] if values[1] == "*" else int(values[1]))
            if last is not None and layer:
                per_layer[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
                mouth += inside((last[0] / units, last[1] / units), (point[0] / units, point[1] / units), MOUTH)
            last = point
            at = close + 1
            continue
        if word == "RECT":
            at = words.index(")", at) + 1
            last = None
            continue
        if word in ("MASK", "STYLE", "SHAPE"):
            at += 2
            continue
        if word == "VIRTUAL":
            last = None
            at += 1
            continue
        match = VIA.match(word)
        if match:
            vias["TopVia" + match.group(2) if match.group(1) else "Via" + match.group(2)] += 1
            index = LAYERS.index(layer) if layer in LAYERS else -1
            if 0 <= index < len(LAYERS) - 1:
                layer = LAYERS[index + 1]
        at += 1
    return per_layer, vias, mouth


def read_def(path):
    units = 1000
    components = {}
    ports = {}
    nets = {}
    with open(path) as file:
        lines = iter(file)
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                for text in statements(lines, "END COMPONENTS"):
                    match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
                    if match:
                        components[plain(match.group(1))] = (match.group(2), int(match.group(3)) / units,
                                                             int(match.group(4)) / units)
            elif line.startswith("PINS"):
                for text in statements(lines, "END PINS"):
                    name = plain(text.split()[1])
                    direction = re.search(r"\+ DIRECTION (\S+)", text)
                    placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                    if direction and placed:
                        ports[name] = (direction.group(1), int(placed.group(1)) / units, int(placed.group(2)) / units)
            elif line.startswith("NETS"):
                for text in statements(lines, "END NETS"):
                    words = text.split()
                    name = plain(words[1])
                    pins = []
                    at = 2
                    while at < len(words) and words[at] == "(":
                        pins.append((plain(words[at + 1]), words[at + 2]))
                        at += 4
                    use = re.search(r"\+ USE (\S+)", text)
                    routed = text.find("+ ROUTED")
                    per_layer, vias, mouth = route_lengths(text[routed + 2:].split(), units) if routed >= 0 else (Counter(), Counter(), 0.0)
                    nets[name] = {"pins": pins, "use": use.group(1) if use else "SIGNAL",
                                  "layers": dict(per_layer), "vias": dict(vias), "mouth": mouth}
    if not nets or not components:
        fail(f"{path} has no nets or no components")
    return {"units": units, "components": components, "ports": ports, "nets": nets}


def load_def(run, work):
    cache = Path(work) / "final_def.json"
    source = Path(run) / "final.def"
    if cache.exists() and cache.stat().st_mtime > source.stat().st_mtime:
        return json.loads(cache.read_text())
    design = read_def(source)
    cache.write_text(json.dumps(design))
    return design


# SPEF TOTALS
def spef_totals(path, wanted):
    """Total capacitance (ground plus coupling, in pF with the file's unit) and summed resistance (ohm) of each wanted net."""
    c_unit = r_unit = None
    names = {}
    totals = {}
    current = None
    section = None
    in_map = False
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                words = line.split()
                c_unit = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif line.startswith("*R_UNIT"):
                words = line.split()
                r_unit = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                words = line.split()
                name = plain(names.get(words[1], words[1]))
                current = None
                if name in wanted:
                    current = {"total": float(words[2]) * c_unit, "ground": 0.0, "coupling": 0.0, "resistance": 0.0}
                    totals[name] = current
                section = None
            elif in_map:
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif current is None:
                continue
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                current = None
            elif section and line.strip():
                words = line.split()
                if section == "cap" and len(words) == 3:
                    current["ground"] += float(words[2]) * c_unit
                elif section == "cap" and len(words) == 4:
                    current["coupling"] += float(words[3]) * c_unit
                elif section == "res" and len(words) == 4:
                    current["resistance"] += float(words[3]) * r_unit
    if c_unit is None or r_unit is None:
        fail(f"{path} has no capacitance or resistance unit")
    return totals


# WORST PATHS
def path_nets(report, design):
    """Nets on the data paths of the report, each with its capacitance and its largest wire delay on a path."""
    pin_net = {}
    for name, net in design["nets"].items():
        for instance, pin in net["pins"]:
            pin_net[(instance, pin)] = name
    found = {}
    driver = None
    paths = 0
    for line in Path(report).read_text().splitlines():
        if line.startswith("Startpoint:"):
            paths += 1
            driver = None
        if re.search(r"[\^v] \S+ \((in|out)\)$", line):
            driver = None
            continue
        match = re.match(r"^\s+(\d+)\s+([\d.]+)\s+[\d.]+\s+([\d.]+)\s+[\d.]+ [\^v] (\S+)/(\S+) \(", line)
        if match:
            instance, pin = plain(match.group(4)), match.group(5)
            driver = pin_net.get((instance, pin))
            if driver is None:
                fail(f"{report}: no net at {instance}/{pin}")
            entry = found.setdefault(driver, {"cap": float(match.group(2)), "fanout": int(match.group(1)),
                                              "wire_delay": 0.0, "paths": 0, "driver": f"{instance}/{pin}"})
            entry["paths"] += 1
            continue
        match = re.match(r"^\s+[\d.]+\s+([\d.]+)\s+[\d.]+ [\^v] (\S+)/(\S+) \(", line)
        if match and driver:
            found[driver]["wire_delay"] = max(found[driver]["wire_delay"], float(match.group(1)))
            continue
        if "data arrival time" in line:
            driver = None
    if not paths or not found:
        fail(f"{report} holds no paths")
    return found, paths


def select(args):
    design = load_def(args.run, args.work)
    found, paths = path_nets(Path(args.work) / "paths_signoff.rpt", design)
    ranked = sorted(found.items(), key=lambda item: -item[1]["cap"])[:args.count]
    (Path(args.work) / "nets.txt").write_text("\n".join(name for name, _ in ranked) + "\n")
    (Path(args.work) / "nets.json").write_text(json.dumps(dict(ranked), indent=1))
    print(f"{len(found)} nets on {paths} paths, {len(ranked)} chosen by sign-off capacitance")


# TABLE OF THE CHOSEN NETS
def global_route_lengths(path):
    """Total and per-layer global route length of each net, from report_wire_length -global_route -verbose -file."""
    lengths = {}
    lines = Path(path).read_text().splitlines()
    header = lines[0].split()
    if header[:3] != ["tool", "net", "total_wl"]:
        fail(f"{path}: unknown header {lines[0]}")
    for line in lines[1:]:
        words = line.split()
        if words and words[0] == "grt:":
            values = dict(zip(header[1:], words[1:]))
            lengths[plain(values["net"])] = {
                "total": float(values["total_wl"]),
                "layers": {layer: float(values.get(layer + "_wl", 0.0)) for layer in LAYERS}}
    return lengths


def fitted_figures(path="flow/parasitics.tcl"):
    """Per-layer resistance (ohm/um) and capacitance (fF/um) at nominal and the via resistance (ohm) of the flow."""
    text = Path(path).read_text()
    block = re.search(r"set ::layer_rc \{([^}]*)\}", text)
    vias = re.search(r"set ::via_resistance \{([^}]*)\}", text)
    if not block or not vias:
        fail(f"{path} has no ::layer_rc or ::via_resistance")
    words = block.group(1).split()
    layers = {words[at]: (float(words[at + 1]) * 1e3, float(words[at + 2]) * 1e3) for at in range(0, len(words), 3)}
    words = vias.group(1).split()
    via = {words[at]: float(words[at + 1]) * 1e3 for at in range(0, len(words), 2)}
    return layers, via


def median(values):
    values = [value for value in values if value is not None and not math.isnan(value)]
    return statistics.median(values) if values else float("nan")


def table(args):
    design = load_def(args.run, args.work)
    chosen = json.loads((Path(args.work) / "nets.json").read_text())
    wanted = set(chosen)
    figures = {}
    for label, pattern in SOURCES:
        path = pattern.format(work=args.work, run=args.run)
        if not Path(path).exists():
            fail(f"no {path}")
        figures[label] = spef_totals(path, wanted)
    wire_c = float(args.wire_c)
    lengths = global_route_lengths(Path(args.work) / "global_route_length.txt")
    fitted, via_ohms = fitted_figures()
    rows = []
    for name, path_entry in chosen.items():
        net = design["nets"].get(name)
        if net is None:
            fail(f"{name} is not in final.def")
        routed = sum(net["layers"].values())
        shares = {layer: net["layers"].get(layer, 0.0) / routed if routed else 0.0 for layer in LAYERS[:5]}
        steiner = figures["place_fitted"].get(name, {}).get("total", float("nan")) / wire_c
        row = {"net": name, "driver": path_entry["driver"], "fanout": path_entry["fanout"],
               "wire_delay": path_entry["wire_delay"], "routed": routed, "steiner": steiner,
               "global_route": lengths[name]["total"] if name in lengths else float("nan"),
               "global_route_layers": lengths[name]["layers"] if name in lengths else None, "shares": shares,
               "vias": sum(net["vias"].values()),
               "via_ohms": sum(count * via_ohms.get(kind, 0.0) for kind, count in net["vias"].items())}
        # Extraction per routed um against the fitted figures for the same layer mix.
        row["fit_c"] = sum(length * fitted.get(layer, (0, 0))[1] for layer, length in net["layers"].items())
        row["fit_r"] = sum(length * fitted.get(layer, (0, 0))[0] for layer, length in net["layers"].items())
        for label, _ in SOURCES:
            entry = figures[label].get(name)
            row[label] = entry
        rows.append(row)

    out = []
    out.append("LENGTHS")
    out.append(f"{'net':<52} {'driver':<18} {'routed':>7} {'steiner':>7} {'groute':>7} "
               f"{'M1':>4} {'M2':>4} {'M3':>4} {'M4':>4} {'M5':>4} {'vias':>5} {'wire_ns':>7}")
    for row in rows:
        shares = " ".join(f"{100 * row['shares'][layer]:4.0f}" for layer in LAYERS[:5])
        out.append(f"{row['net'][:52]:<52} {row['driver'].split('/')[0][:18]:<18} {row['routed']:7.0f} "
                   f"{row['steiner']:7.0f} {row['global_route']:7.0f} {shares} {row['vias']:5d} {row['wire_delay']:7.3f}")

    for quantity, key, scale, unit in (("CAPACITANCE", "total", 1e3, "fF"), ("RESISTANCE", "resistance", 1.0, "ohm")):
        out.append("")
        out.append(f"{quantity} ({unit})")
        out.append(f"{'net':<52} " + " ".join(f"{label:>14}" for label, _ in SOURCES))
        for row in rows:
            values = []
            for label, _ in SOURCES:
                entry = row[label]
                values.append(f"{entry[key] * scale:14.1f}" if entry else f"{'-':>14}")
            out.append(f"{row['net'][:52]:<52} " + " ".join(values))
        ratios = []
        for label, _ in SOURCES:
            ratios.append(median([row[label][key] / row["signoff_slow"][key]
                                  for row in rows if row[label] and row["signoff_slow"][key]]))
        out.append(f"{'median ratio to sign-off':<52} " + " ".join(f"{ratio:14.2f}" for ratio in ratios))
        missing = [label for label, _ in SOURCES if any(row[label] is None for row in rows)]
        for label in missing:
            out.append(f"{label}: {sum(row[label] is None for row in rows)} of {len(rows)} nets absent")

    present = [row for row in rows if row["gr_fitted"]]
    out.append("")
    out.append(f"median ratio to sign-off over the {len(present)} nets in the global route")
    for quantity, key in (("capacitance", "total"), ("resistance", "resistance")):
        out.append(f"{quantity:<52} " + " ".join(
            f"{median([row[label][key] / row['signoff_slow'][key] for row in present if row[label]]):14.2f}"
            for label, _ in SOURCES))

    coupling = [row["signoff_slow"]["coupling"] / row["signoff_slow"]["total"] for row in rows]
    out.append("")
    excess = [row["flow_nominal"]["total"] * 1e3 / row["fit_c"] for row in rows if row["fit_c"]]
    out.append(f"extracted nominal capacitance over fitted figures for the routed layer mix: median {median(excess):.2f}, "
               f"range {min(excess):.2f} to {max(excess):.2f}")
    excess = [(row["flow_nominal"]["resistance"] - row["via_ohms"]) / row["fit_r"] for row in rows if row["fit_r"]]
    out.append(f"extracted wire resistance (less {via_ohms.get('Via1', 0):.0f} ohm a via) over fitted figures: "
               f"median {median(excess):.2f}, range {min(excess):.2f} to {max(excess):.2f}")
    share = [row["via_ohms"] / row["flow_nominal"]["resistance"] for row in rows]
    out.append(f"vias' share of extracted resistance: median {median(share):.2f}, largest {max(share):.2f}")
    for label in ("routed", "global route"):
        if label == "routed":
            fifth = [row["shares"]["Metal5"] for row in present]
        else:
            fifth = [row["global_route_layers"]["Metal5"] / row["global_route"] for row in present]
        out.append(f"Metal5 share of {label} length, {len(present)} nets: median {median(fifth):.2f}")
    out.append(f"coupling share of sign-off capacitance: median {median(coupling):.2f}, "
               f"largest {max(coupling):.2f}")
    detour = [row["routed"] / row["steiner"] for row in rows if row["steiner"] > 0]
    out.append(f"routed over Steiner length: median {median(detour):.2f}, largest {max(detour):.2f}")
    detour = [row["routed"] / row["global_route"] for row in rows if row["global_route"] > 0]
    steiner = [row["global_route"] / row["steiner"] for row in rows if row["global_route"] > 0]
    out.append(f"global route over Steiner length: median {median(steiner):.2f}, largest {max(steiner):.2f}")
    if detour:
        out.append(f"routed over global route length: median {median(detour):.2f}, largest {max(detour):.2f}")
    text = "\n".join(out) + "\n"
    (Path(args.work) / "table.txt").write_text(text)
    (Path(args.work) / "table.rst").write_text(rst_table(rows))
    (Path(args.work) / "table.json").write_text(json.dumps(rows, indent=1))
    print(text, end="")


def rst_table(rows):
    """The chosen nets as a simple table: lengths, then capacitance and resistance as ratios to sign-off's."""
    estimates = [label for label, _ in SOURCES[:4]]
    short = {"place_platform": "PP", "place_fitted": "PF", "gr_platform": "GP", "gr_fitted": "GF"}
    columns = ["Net", "Routed", "Steiner", "Global", "M5 %", "Vias", "C (fF)"] + ["C " + short[label] for label in estimates] + \
              ["R (ohm)"] + ["R " + short[label] for label in estimates]
    lines = []
    for row in rows:
        signoff = row["signoff_slow"]
        cells = [row["net"].replace("compensation.", ""), f"{row['routed']:.0f}", f"{row['steiner']:.0f}",
                 "-" if math.isnan(row["global_route"]) else f"{row['global_route']:.0f}",
                 f"{100 * row['shares']['Metal5']:.0f}", str(row["vias"]), f"{signoff['total'] * 1e3:.0f}"]
        cells += [f"{row[label]['total'] / signoff['total']:.2f}" if row[label] else "-" for label in estimates]
        cells += [f"{signoff['resistance']:.0f}"]
        cells += [f"{row[label]['resistance'] / signoff['resistance']:.2f}" if row[label] else "-" for label in estimates]
        lines.append(cells)
    widths = [max(len(column), *(len(cells[at]) for cells in lines)) for at, column in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(column.ljust(width) for column, width in zip(columns, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip() for cells in lines]
    text.append(rule)
    return "\n".join(text) + "\n"


# NETS OVER A LENGTH
# Classes by the units that a net connects, seen through buffers and flat logic to named registers, macros and ports.
UNITS = [
    (r"^compensation\.direction\[\d\]\.macro\[\d\]\.window\.macro$", "window macros"),
    (r"^compensation\.direction\[\d\]\.macro\[\d\]\.window\.(write_data|write_address|write_enable)", "window write registers"),
    (r"^compensation\.direction\[\d\]\.macro\[\d\]\.window\.(read_data|macro_data)", "window read registers"),
    (r"^compensation\.direction\[\d\]\.macro\[\d\]\.window", "window control"),
    (r"^compensation\.lane\[\d\]\.filter", "filters"),
    (r"^compensation", "compensation control"),
    (r"^drift_transform", "forward DCT"),
    (r"^error_transform", "inverse DCT"),
    (r"^writeback\.buffer\.macro$", "write-back buffer macro"),
    (r"^writeback", "write-back"),
    (r"^input_link\.buffer\.macro$", "level buffer macro"),
    (r"^input_link", "level input"),
    (r"^output_link", "level output"),
    (r"^memory_port", "AXI master"),
    (r"^fill", "window fill"),
    (r"^requantization", "requantizer"),
    (r"^divisor", "reciprocal"),
    (r"^ring", "register ring"),
    (r"^sequencer", "sequencer"),
    (r"^port axi", "AXI ports"),
    (r"^port ", "other ports"),
]


def unit_label(name):
    for pattern, label in UNITS:
        if re.search(pattern, name):
            return label
    return name.split(".")[0]


def long_nets(args):
    design = load_def(args.run, args.work)
    outputs = pin_directions()
    components = design["components"]
    nets = design["nets"]
    driven_by = {}
    loads_of = defaultdict(list)
    pins_of_instance = defaultdict(list)
    for name, net in nets.items():
        for instance, pin in net["pins"]:
            if instance == "PIN":
                if design["ports"].get(pin, ("",))[0] == "INPUT":
                    driven_by[name] = ("PIN", pin)
                else:
                    loads_of[name].append(("PIN", pin))
                continue
            pins_of_instance[instance].append((pin, name))
            master = components.get(instance, ("?",))[0]
            if pin in outputs.get(master, ()):
                driven_by[name] = (instance, pin)
            else:
                loads_of[name].append((instance, pin))

    def named(name):
        name = re.sub(r"\$.*$", "", name)
        return name if "." in name else None

    # The source is the named net or register nearest upstream, by majority over the inputs of flat logic.
    def source_of(net_name, depth=16, seen=None):
        seen = set() if seen is None else seen
        if depth <= 0 or net_name in seen:
            return Counter()
        seen.add(net_name)
        if named(net_name) and nets[net_name]["use"] != "CLOCK":
            return Counter([unit_label(named(net_name))])
        driver = driven_by.get(net_name)
        if driver is None:
            return Counter()
        instance, pin = driver
        if instance == "PIN":
            return Counter([unit_label("port " + pin)])
        if named(instance):
            return Counter([unit_label(named(instance))])
        found = Counter()
        master = components[instance][0]
        for input_pin, input_net in pins_of_instance[instance]:
            if input_pin not in outputs.get(master, ()) and nets[input_net]["use"] not in ("CLOCK", "POWER", "GROUND"):
                found.update(source_of(input_net, depth - 1, seen))
        return found

    def sinks_of(net_name, depth=16, seen=None):
        seen = set() if seen is None else seen
        if depth <= 0 or net_name in seen:
            return Counter()
        seen.add(net_name)
        found = Counter()
        for instance, pin in loads_of[net_name]:
            if instance == "PIN":
                found[unit_label("port " + pin)] += 1
            elif named(instance):
                found[unit_label(named(instance))] += 1
            elif not instance.startswith("sram_antenna"):
                master = components[instance][0]
                for output_pin, output_net in pins_of_instance[instance]:
                    if output_pin in outputs.get(master, ()):
                        found.update(sinks_of(output_net, depth - 1, seen))
        return found

    def position(instance, pin):
        if instance == "PIN":
            port = design["ports"].get(pin)
            return (port[1], port[2]) if port else (float("nan"), float("nan"))
        entry = components.get(instance)
        return (entry[1], entry[2]) if entry else (float("nan"), float("nan"))

    def in_band(point):
        return BAND[0] <= point[0] <= BAND[2] and BAND[1] <= point[1] <= BAND[3]

    # Connections by the units at either end. A window macro output counts as read data, and the unit's own registers are left out of its sinks.
    def classify(name):
        net = nets[name]
        if net["use"] == "CLOCK":
            return "clock nets"
        sources = source_of(name)
        source = sources.most_common(1)[0][0] if sources else "?"
        sinks = set(sinks_of(name)) - {source}
        driver = driven_by.get(name)
        points = [position(*pin) for pin in ([driver] if driver else []) + loads_of[name]]
        if not sinks and source != "?":
            return "within the " + source
        if source == "window write registers" and "window macros" in sinks:
            return "window write data to the macros"
        if source in ("window read registers", "window macros") and (sinks & {"filters", "window read registers"} or not sinks):
            return "window read data to the filters"
        if "reset_synchronizer" in source or source == "other ports" or len(sinks) > 6:
            return "resets, scan and wide fanout"
        if source in ("filters", "compensation control") and "forward DCT" in sinks:
            return "filter outputs to the forward DCT"
        if source == "compensation control" and "window macros" in sinks:
            return "window read address and selects"
        if any(map(in_band, points)) and not all(map(in_band, points)):
            return "other band exits (filters, compensation control)"
        if source in ("write-back", "write-back buffer macro") and "AXI master" in sinks:
            return "write-back buffer to the AXI master"
        if {source} | sinks <= {"level input", "level output", "level buffer macro", "requantizer"}:
            return "level buffer and output link"
        return "other: " + source + " -> " + ", ".join(sorted(sinks))

    rows = []
    for name, net in nets.items():
        length = sum(net["layers"].values())
        if length <= args.longer_than or net["use"] in ("POWER", "GROUND"):
            continue
        driver = driven_by.get(name)
        if driver is None:
            fail(f"long net {name} has no driver")
        points = [position(*load) for load in loads_of[name]]
        rows.append({"net": name, "length": length, "class": classify(name), "driver": "/".join(driver),
                     "driver_master": components.get(driver[0], ("port",))[0], "driver_at": position(*driver),
                     "loads": len(points), "mouth": net["mouth"],
                     "load_box": [min(p[0] for p in points), min(p[1] for p in points),
                                  max(p[0] for p in points), max(p[1] for p in points)] if points else None})
    (Path(args.work) / "long_nets.json").write_text(json.dumps(rows, indent=1))

    groups = defaultdict(list)
    for row in rows:
        groups[row["class"]].append(row)
    out = [f"{len(rows)} nets longer than {args.longer_than:.0f} um (final.def) in {len(groups)} classes",
           f"{'nets':>5} {'longest':>8} {'in mouth':>8} {'mouth um':>8}  class"]
    for label, members in sorted(groups.items(), key=lambda item: -len(item[1])):
        longest = max(members, key=lambda row: row["length"])
        crossing = [row for row in members if row["mouth"] > 0]
        out.append(f"{len(members):5d} {longest['length']:8.0f} {len(crossing):8d} {sum(row['mouth'] for row in crossing):8.0f}  {label}")
        box = longest["load_box"]
        out.append(f"{'':>33}longest {longest['net']}, {longest['driver_master']} at "
                   f"{longest['driver_at'][0]:.0f},{longest['driver_at'][1]:.0f}, {longest['loads']} loads in "
                   f"{box[0]:.0f},{box[1]:.0f} to {box[2]:.0f},{box[3]:.0f}" if box else "")

    # The filters' outputs reach the forward DCT directly or through flat logic, at any length.
    feeding = [name for name, net in nets.items() if net["use"] == "SIGNAL"
               and any(instance.startswith("drift_transform") for instance, _ in loads_of[name])
               and source_of(name).most_common(1)[0][0] in ("filters", "compensation control")]
    longest = max(feeding, key=lambda name: sum(nets[name]["layers"].values()), default=None)
    out.append("")
    out.append(f"{len(feeding)} nets from the filters or compensation control to forward DCT cells"
               + (f", longest {longest} at {sum(nets[longest]['layers'].values()):.0f} um" if longest else ""))

    # Nets of the overflowing GCells in the mouth, from the congestion report of the run's global route.
    report = Path(args.run) / "reports/8_congestion.rpt"
    if report.exists():
        in_mouth = Counter()
        cells = 0
        sources = None
        for line in report.read_text().splitlines():
            if line.strip().startswith("srcs:"):
                sources = [plain(word[4:]) for word in line.split()[1:] if word.startswith("net:")]
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match and sources is not None:
                x1, y1, x2, y2 = map(float, match.groups())
                if x1 < MOUTH[2] and x2 > MOUTH[0] and y1 < MOUTH[3] and y2 > MOUTH[1]:
                    cells += 1
                    for name in sources:
                        in_mouth[classify(name) if name in nets else "not in final.def"] += 1
                sources = None
        out.append("")
        out.append(f"{cells} overflowing GCells of 8_congestion.rpt in the mouth; their nets by class:")
        for label, count in in_mouth.most_common():
            out.append(f"{count:5d}  {label}")
    text = "\n".join(out) + "\n"
    (Path(args.work) / "long_nets.txt").write_text(text)
    print(text, end="")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["select", "table", "long"])
    parser.add_argument("--run", default="build/run11")
    parser.add_argument("--work", required=True)
    parser.add_argument("--count", type=int, default=COUNT)
    parser.add_argument("--wire-c", default="1.781e-4", help="placement wire capacitance, pF/um, of place_fitted.spef")
    parser.add_argument("--longer-than", type=float, default=1000.0)
    args = parser.parse_args()
    {"select": select, "table": table, "long": long_nets}[args.action](args)


if __name__ == "__main__":
    main()
