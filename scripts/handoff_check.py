#!/usr/bin/env python3
# ==============================================================================
# handoff_check.py
# Hand-off views read back as chip integration would
# ==============================================================================

import argparse
import csv
import hashlib
import json
import math
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from checklib import Verdict

# ==============================================================================
# Project paths, kit views and limits
# ==============================================================================

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build"
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LAYER_MAP = PDK / "libs.tech" / "klayout" / "tech" / "sg13g2.map"
SIGNOFF_TABLE = ROOT / "runs" / "signoff.csv"

LEVELS = ("dfp_element", "dfp_top")
MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")

# The flow and sign-off time the standard cells by the flow platform's
# Liberty, the SRAMs by the kit's.
CELL_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
SRAM_NAME = re.compile(r"\bRM_IHPSG13_\dP_\d+x\d+_c\d_bm_bist\b")

ROUTING_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
SUPPLY_NETS = ("VDD", "VSS")

# Sign-off prints its slacks to the picosecond or finer.
ROUNDING_NS = 0.001

# A model's arc may differ from the netlist's timing by this share of the
# time it covers: the arc, and for inputs the clock's insertion delay too.
MODEL_SHARE = 0.03

# Sides of the top's pins in the specification. The element's pins all
# stand on its east edge, in the southern half (orientation R0). clk stands
# 50 um west of the northern SRAM rows (40 um halo and 10 um), on the site
# grid.
TOP_SIDES = [
    (re.compile(r"^smp_"), "west", None),
    (re.compile(r"^(res_|irq$)"), "east", None),
    (re.compile(r"^(h[a-z]+|hclk)(\[|$)"), "east", "south"),
    (re.compile(r"^clk$"), "north", "corridor"),
]
CORRIDOR_OFFSET = 50.0
SITE_WIDTH      = 0.48
SESSION_TIMEOUT = 3600


class CannotRun(Exception):
    pass


def require(path, what):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"missing {what} ({path})")
    return path


def view(handoff, level, suffix):
    return require(Path(handoff) / level / f"{level}{suffix}", f"{level} view {level}{suffix}")


def sram_macros(netlist):
    return sorted(set(SRAM_NAME.findall(Path(netlist).read_text())))


def libraries(corner, netlist, handoff, level):
    files = [require(FLOW_HOME / "platforms" / "ihp-sg13g2" / "lib" / f"sg13g2_stdcell_{CELL_CORNERS[corner]}.lib",
                     "standard-cell Liberty")]
    for macro in sram_macros(netlist):
        files.append(require(PDK / "libs.ref" / "sg13g2_sram" / "lib" / f"{macro}_{SRAM_CORNERS[corner]}.lib",
                             "SRAM Liberty"))
    if level == "dfp_top":
        files.append(view(handoff, "dfp_element", f"_{corner}.lib"))
    return files


def run_tool(command, log, end_mark):
    if shutil.which(command[0]) is None:
        raise CannotRun(f"tool {command[0]} is not on PATH")
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=SESSION_TIMEOUT, cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{command[0]} timed out after {SESSION_TIMEOUT} s, see {log}")
    output = result.stdout + result.stderr
    log.write_text(output)
    if result.returncode != 0 or end_mark not in result.stdout:
        errors = [line for line in output.splitlines() if "error" in line.lower()]
        raise CannotRun(f"{command[0]} exit {result.returncode}: {errors[-1] if errors else 'no end mark'}, see {log}")
    return result.stdout


def tcl_list(items):
    return "[list " + " ".join("{" + str(item) + "}" for item in items) + "]"


# ==============================================================================
# Views as files: manifest, ports and pins
# ==============================================================================

def expected_views(levels):
    views = []
    for level in levels:
        views += [f"{level}/{level}{suffix}" for suffix in (".gds", ".lef", ".v")]
        views += [f"{level}/{level}_{corner}{suffix}" for corner in CORNERS for suffix in (".lib", ".spef")]
        views += [f"{level}/{level}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    return views


def check_manifest(handoff, levels, verdict):
    manifest = Path(handoff) / "manifest.sha256"
    if not manifest.is_file():
        raise CannotRun(f"missing manifest {manifest}")
    listed = {}
    for line in manifest.read_text().splitlines():
        digest, _, name = line.partition("  ")
        if not re.fullmatch(r"[0-9a-f]{64}", digest) or not name:
            raise CannotRun(f"unparsed manifest line: {line}")
        listed[name] = digest
    for name in expected_views(levels):
        path = Path(handoff) / name
        if name not in listed:
            verdict.item(f"manifest_{Path(name).name}", False, "not in the manifest")
            continue
        if not path.is_file():
            raise CannotRun(f"missing view {path}")
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        verdict.item(f"manifest_{Path(name).name}", digest == listed[name],
                     "checksum as listed" if digest == listed[name] else "checksum differs from the manifest")


def netlist_ports(netlist):
    """Port bits of the netlist's first module, by direction."""
    text = Path(netlist).read_text()
    start = text.find("module ")
    if start < 0:
        raise CannotRun(f"no module in {netlist}")
    header_end = text.find(";", start)
    body_end = text.find(" sg13g2_", header_end)
    declarations = re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                              text[header_end:body_end if body_end > 0 else len(text)], re.M)
    ports = {}
    buses = {}
    for direction, high, low, names in declarations:
        for name in (item.strip() for item in names.split(",")):
            if high:
                bits = range(min(int(high), int(low)), max(int(high), int(low)) + 1)
                buses[name] = (direction, int(high), int(low))
                ports.update({f"{name}[{bit}]": direction for bit in bits})
            else:
                ports[name] = direction
    if not ports:
        raise CannotRun(f"no port declaration in {netlist}")
    return text[start + 7:text.find("(", start)].strip(), ports, buses


def liberty_pins(path):
    text = Path(path).read_text()
    pins = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+);(.*?)\n    \}', text, re.S):
        if match.group(1) in SUPPLY_NETS and "timing()" in match.group(3):
            raise CannotRun(f"supply pin {match.group(1)} has timing arcs in {path}")
        pins[match.group(1)] = match.group(2)
    if not pins:
        raise CannotRun(f"no pin in {path}")
    return pins


def read_lef(path):
    """Size, pins (name: use, [(layer, box)]) and obstructions ({layer: [box]}) of the first macro."""
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if not macro:
        raise CannotRun(f"no macro in {path}")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(2), re.M)
    if not size:
        raise CannotRun(f"no SIZE in {path}")
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", macro.group(2), re.M | re.S):
        use = re.search(r"USE (\w+)", pin.group(2))
        pins[pin.group(1)] = (use.group(1) if use else "SIGNAL", shapes_of(pin.group(2)))
    obstruction = re.search(r"^  OBS\n(.*?)^  END", macro.group(2), re.M | re.S)
    obstructions = {}
    for layer, box in shapes_of(obstruction.group(1) if obstruction else ""):
        obstructions.setdefault(layer, []).append(box)
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins, obstructions


def shapes_of(text):
    shapes = []
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, tuple(float(value) for value in words[1:5])))
    return shapes


# A signal pin's gate and diffusion area, each with an optional layer
ANTENNA_STATEMENT = re.compile(r"^\s*(ANTENNAGATEAREA|ANTENNADIFFAREA)\b(.*)$", re.M)
ANTENNA_VALUE = re.compile(r"^ (\d+(?:\.\d+)?)(?: LAYER \S+)? ;$")


def check_antennas(handoff, level, verdict):
    path = view(handoff, level, ".lef")
    text = path.read_text()
    signal = 0
    lacking = []
    without_gate = []
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.M | re.S):
        name, body = pin.group(1), pin.group(2)
        use = re.search(r"^\s*USE (\w+) ;", body, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        signal += 1
        areas = {}
        for keyword, rest in ANTENNA_STATEMENT.findall(body):
            value = ANTENNA_VALUE.match(rest)
            if not value:
                raise CannotRun(f"unparsed antenna statement of pin {name} in {path}: {keyword}{rest}")
            areas.setdefault(keyword, []).append(float(value.group(1)))
        if set(areas) != {"ANTENNAGATEAREA", "ANTENNADIFFAREA"}:
            lacking.append(name)
        elif re.search(r"^\s*DIRECTION INPUT ;", body, re.M) and max(areas["ANTENNAGATEAREA"]) == 0:
            without_gate.append(name)
    if signal == 0:
        raise CannotRun(f"no signal pin in {path}")
    verdict.item(f"antenna_{level}", not lacking,
                 f"{signal - len(lacking)} of {signal} signal pins state their gate and diffusion areas"
                 + (f", not {', '.join(lacking[:3])}" if lacking else "")
                 + (f", {len(without_gate)} inputs reach no gate ({', '.join(without_gate[:3])})" if without_gate else ""))


def check_interface(handoff, level, verdict):
    name, ports, _ = netlist_ports(view(handoff, level, ".v"))
    if name != level:
        verdict.item(f"interface_{level}_netlist", False, f"first module is {name}")
    _, _, lef_pins, _ = read_lef(view(handoff, level, ".lef"))
    signal = {pin for pin, (use, _) in lef_pins.items() if use not in ("POWER", "GROUND")}
    verdict.item(f"interface_{level}_lef", signal == set(ports),
                 describe_difference("netlist", set(ports), "abstract", signal))
    for supply in SUPPLY_NETS:
        verdict.item(f"interface_{level}_lef_{supply}", supply in lef_pins and lef_pins[supply][0] in ("POWER", "GROUND"),
                     f"{supply} {'is a supply pin' if supply in lef_pins else 'is missing'} in the abstract")
    # The element's models carry its supply pins as inputs without arcs,
    # which the netlist does not connect.
    for corner in CORNERS:
        pins = liberty_pins(view(handoff, level, f"_{corner}.lib"))
        supplies = sorted(set(pins) & set(SUPPLY_NETS))
        signal_pins = set(pins) - set(supplies)
        directions_agree = all(pins.get(port) == direction for port, direction in ports.items())
        verdict.item(f"interface_{level}_lib_{corner}", signal_pins == set(ports) and directions_agree,
                     describe_difference("netlist", set(ports), f"{corner} model", signal_pins)
                     + ("" if directions_agree else ", some directions differ")
                     + (f", supply pins {' '.join(supplies)} without arcs" if supplies else ""))
    return ports


def describe_difference(first_name, first, second_name, second):
    only_first = sorted(first - second)
    only_second = sorted(second - first)
    if not only_first and not only_second:
        return f"{len(first)} pins agree"
    parts = []
    if only_first:
        parts.append(f"{len(only_first)} only in the {first_name} ({', '.join(only_first[:3])})")
    if only_second:
        parts.append(f"{len(only_second)} only in the {second_name} ({', '.join(only_second[:3])})")
    return ", ".join(parts)


# ==============================================================================
# Abstract against layout
# ==============================================================================

def gds_layers(path):
    """Drawn, pin and label layers of each routing layer, from the kit's map."""
    layers = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 4 or not fields[2].isdigit():
            continue
        name, kinds, number, datatype = fields[0], fields[1].split(","), int(fields[2]), int(fields[3])
        if name == "NAME":
            layers.setdefault(kinds[0].split("/")[0], {})["label"] = (number, datatype)
        elif name == "DIEAREA":
            layers["boundary"] = (number, datatype)
        elif "NET" in kinds:
            layers.setdefault(name, {}).setdefault("drawn", (number, datatype))
        elif "PIN" in kinds:
            layers.setdefault(name, {}).setdefault("pin", (number, datatype))
    for layer in ROUTING_LAYERS:
        if not {"drawn", "pin", "label"} <= set(layers.get(layer, {})):
            raise CannotRun(f"no drawn, pin and label layers for {layer} in {path}")
    if "boundary" not in layers:
        raise CannotRun(f"no boundary layer in {path}")
    return layers


def check_abstract(handoff, level, verdict):
    try:
        import klayout.db as db
    except ImportError:
        raise CannotRun("the klayout Python module is not installed")
    name, (width, height), pins, obstructions = read_lef(view(handoff, level, ".lef"))
    layers = gds_layers(require(LAYER_MAP, "kit layer map"))
    layout = db.Layout()
    layout.read(str(view(handoff, level, ".gds")))
    top = layout.cell(name)
    if top is None:
        raise CannotRun(f"no cell {name} in the layout")
    unit = 1 / layout.dbu

    def to_box(values):
        return db.Box(*(round(value * unit) for value in values))

    # Outline
    boundary = db.Region(top.begin_shapes_rec(layout.layer(*layers["boundary"]))).bbox()
    outline = db.Box(0, 0, round(width * unit), round(height * unit))
    verdict.item(f"abstract_{level}_size", boundary == outline,
                 f"abstract {width} x {height} um, layout boundary {boundary.width() / unit} x {boundary.height() / unit} um")

    # Labels of the layout's own pins
    labels = {}
    for layer in ROUTING_LAYERS:
        for shape in top.shapes(layout.layer(*layers[layer]["label"])).each():
            if shape.is_text():
                labels.setdefault(shape.text.string, []).append((layer, shape.text.trans.disp))

    # Signal pins: a pin shape and a label of the same name, on the abstract's layer and box
    missing = []
    for pin, (use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        found = False
        for layer, values in shapes:
            box = to_box(values)
            pin_shapes = db.Region(top.shapes(layout.layer(*layers[layer]["pin"]))) & db.Region(box)
            named = any(label_layer == layer and box.contains(db.Point(point.x, point.y))
                        for label_layer, point in labels.get(pin, []))
            found = found or (named and (db.Region(box) - pin_shapes).is_empty())
        if not found:
            missing.append(pin)
    signal = [pin for pin, (use, _) in pins.items() if use not in ("POWER", "GROUND")]
    verdict.item(f"abstract_{level}_pins", not missing,
                 f"{len(signal) - len(missing)} of {len(signal)} abstract pins drawn and labelled in the layout"
                 + (f", not {', '.join(missing[:3])}" if missing else ""))
    extra = sorted(set(labels) - set(signal) - set(SUPPLY_NETS))
    verdict.item(f"abstract_{level}_labels", not extra,
                 f"{len(labels)} layout labels" + (f", {len(extra)} with no abstract pin ({', '.join(extra[:3])})"
                                                   if extra else ", each an abstract pin"))

    # Supply pins lie on drawn metal of their layer
    bare = []
    supply_layers = set()
    for supply in SUPPLY_NETS:
        for layer, values in pins.get(supply, ("", []))[1]:
            supply_layers.add(layer)
            drawn = db.Region(top.begin_shapes_rec_touching(layout.layer(*layers[layer]["drawn"]), to_box(values)))
            if not (db.Region(to_box(values)) - drawn).is_empty():
                bare.append(f"{supply} {layer} {values}")
    verdict.item(f"abstract_{level}_supply", not bare,
                 f"supply pins on {', '.join(sorted(supply_layers)) or 'no layer'}"
                 + (f", {len(bare)} not on drawn metal, for example {bare[0]}" if bare else ", all on drawn metal"))

    # Every layer the layout uses is obstructed, and nothing drawn lies outside the pins and obstructions
    uncovered = []
    for layer in ROUTING_LAYERS:
        index = layout.layer(*layers[layer]["drawn"])
        if top.begin_shapes_rec(index).at_end():
            continue
        covered = db.Region([to_box(values) for values in obstructions.get(layer, [])])
        if (db.Region(outline) - covered).is_empty():
            continue
        for pin, (use, shapes) in pins.items():
            covered += db.Region([to_box(values) for pin_layer, values in shapes if pin_layer == layer])
        outside = db.Region(top.begin_shapes_rec(index)) - covered
        if not outside.is_empty():
            box = outside.bbox()
            uncovered.append(f"{layer} at ({box.left / unit:.2f}, {box.bottom / unit:.2f})")
    verdict.item(f"abstract_{level}_obstructions", not uncovered,
                 f"obstructions on {', '.join(sorted(obstructions))}"
                 + (f", layout outside them on {', '.join(uncovered)}" if uncovered else ", nothing drawn outside"))

    # The clock corridor lies west of the northern SRAM rows
    corridor = None
    if level == "dfp_top":
        north = [instance.bbox() for instance in top.each_inst()
                 if instance.cell.name.startswith("RM_IHPSG13_") and instance.bbox().center().y > outline.center().y]
        if not north:
            raise CannotRun(f"no SRAM in the northern half of {level}'s layout to place the clock corridor by")
        edge = min(box.left for box in north) / unit - CORRIDOR_OFFSET
        corridor = math.floor(edge / SITE_WIDTH + 1e-6) * SITE_WIDTH
    return (width, height), pins, corridor


def side_of(box, width, height):
    x0, y0, x1, y1 = box
    for side, distance in (("west", x0), ("east", width - x1), ("south", y0), ("north", height - y1)):
        if abs(distance) < 0.01:
            return side
    return "inside"


def check_sides(level, size, pins, corridor, verdict):
    width, height = size
    signal = {pin: shapes for pin, (use, shapes) in pins.items() if use not in ("POWER", "GROUND")}
    wrong = []
    if level == "dfp_element":
        for pin, shapes in signal.items():
            if not any(side_of(box, width, height) == "east" and box[3] <= height / 2 for _, box in shapes):
                wrong.append(pin)
        verdict.item(f"sides_{level}", not wrong,
                     f"{len(signal) - len(wrong)} of {len(signal)} pins on the east edge's southern half"
                     + (f", not {', '.join(wrong[:3])}" if wrong else ""))
        return
    judged = 0
    for pin, shapes in signal.items():
        for pattern, side, where in TOP_SIDES:
            if not pattern.search(pin):
                continue
            judged += 1
            good = False
            if where == "corridor" and corridor is None:
                raise CannotRun(f"no clock corridor found in {level}'s layout")
            for _, box in shapes:
                centre_x = (box[0] + box[2]) / 2
                good = good or (side_of(box, width, height) == side
                                and (where != "south" or box[3] <= height / 4)
                                and (where != "corridor" or abs(centre_x - corridor) <= 1.0))
            if not good:
                wrong.append(pin)
            break
    verdict.item(f"sides_{level}", not wrong and judged > 0,
                 f"{judged - len(wrong)} of {judged} pins on the side the specification gives"
                 + (f", not {', '.join(wrong[:3])}" if wrong else ""))


# ==============================================================================
# Timing sessions in sta
# ==============================================================================

# A port that reaches no timing check reads a slack against a required time
# of 0, so each port's paths are counted too.
PORT_REPORT = """\
set out [open {ports} w]
foreach port [get_ports *] {{
    set direction [get_property $port direction]
    set side [expr {{$direction eq "input" ? "-from" : "-to"}}]
    set paths [find_timing_paths $side $port -path_delay min_max -group_path_count 2]
    puts $out "[get_full_name $port] $direction [get_property $port slack_max] [get_property $port slack_min] [llength $paths]"
}}
close $out
"""

SESSION = """\
if {{[catch {{
    foreach lib {libs} {{
        read_liberty $lib
    }}
    foreach netlist {netlists} {{
        read_verilog $netlist
    }}
    link_design {top}
    {parasitics}
    read_sdc {sdc}

    # Unconnected outputs and unused ports count as unannotated drivers,
    # so only drivers with a load are counted.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set unannotated 0
    foreach line [split $annotation \\n] {{
        if {{![regexp {{^ (\\S+)$}} $line -> name]}} continue
        set pin [get_pins -quiet $name]
        if {{$pin ne "" && [get_nets -quiet -of_objects $pin] ni {{"" NULL}}}} {{ incr unannotated }}
    }}
    puts "session unannotated $unannotated"
    puts "session setup [format %.6f [sta::worst_slack -max]]"
    puts "session hold [format %.6f [sta::worst_slack -min]]"
    {ports}
}} message]}} {{
    puts "session error $message"
    exit 1
}}
puts "session end"
"""

SESSION_LINE = re.compile(r"^session (\w+) (-?[\d.]+|-?inf)$")


def run_session(name, libs, netlists, top, spef, sdc, work, ports=None):
    work.mkdir(parents=True, exist_ok=True)
    script = work / f"{name}.tcl"
    script.write_text(SESSION.format(
        libs=tcl_list(libs), netlists=tcl_list(netlists), top=top, sdc=sdc,
        parasitics=f"read_spef {spef}" if spef else "",
        ports=PORT_REPORT.format(ports=ports) if ports else ""))
    output = run_tool(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                      work / f"{name}.log", "session end")
    figures = {}
    for line in output.splitlines():
        match = SESSION_LINE.match(line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
        elif line.startswith("session ") and line.strip() != "session end":
            raise CannotRun(f"unparsed line in {name}: {line.strip()}")
    for key in ("setup", "hold", "unannotated"):
        if key not in figures:
            raise CannotRun(f"no {key} in {work / (name + '.log')}")
    if ports:
        figures["ports"] = read_ports(ports)
    return figures


def read_ports(path):
    ports = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 5 or not fields[4].isdigit():
            raise CannotRun(f"unparsed port line in {path}: {line}")
        setup, hold = (float(value) for value in fields[2:4]) if int(fields[4]) else (float("inf"), float("inf"))
        ports[fields[0]] = (fields[1], setup, hold)
    return ports


def signoff_figures(level, reports):
    """Sign-off's slack of each mode and corner, and its worst setup and hold from the runs' table."""
    figures = {}
    if level in reports:
        report = json.loads(require(reports[level], f"{level} sign-off report").read_text())
        for key, value in report.get("figures", {}).items():
            match = re.fullmatch(r"(setup|hold)_slack_(func|shift)_(slow|typ|fast)_\w+_ns", key)
            if match:
                figures[match.group(1), match.group(2), match.group(3)] = (value, ROUNDING_NS)
        if not figures:
            raise CannotRun(f"no slack by mode and corner in {reports[level]}")
    recorded = {}
    with open(require(SIGNOFF_TABLE, "recorded sign-off figures")) as stream:
        for row in csv.DictReader(stream):
            if row["name"] == level and row["figure"] in ("setup_slack_ns", "hold_slack_ns"):
                decimals = len(row["value"].partition(".")[2])
                recorded[row["figure"].split("_")[0]] = (float(row["value"]), max(ROUNDING_NS, 0.5 * 10 ** -decimals))
    if set(recorded) != {"setup", "hold"}:
        raise CannotRun(f"no setup and hold slack of {level} in {SIGNOFF_TABLE}")
    return figures, recorded


def standalone_items(handoff, level, verdict):
    for mode in MODES:
        for corner in CORNERS:
            text = view(handoff, level, f"_{mode}_{corner}.sdc").read_text()
            body = "\n".join(line for line in text.splitlines() if not line.startswith("#"))
            leftovers = [word for word in ("source", "reference_pin", "$", "[expr", "at_mean_arrival") if word in body]
            clocks = re.findall(r"create_clock -name (\S+) -period ([\d.]+)", body)
            verdict.item(f"sdc_{level}_{mode}_{corner}", not leftovers and bool(clocks),
                         f"clocks {', '.join(f'{name} {period} ns' for name, period in clocks) or 'none'}"
                         + (f", still holds {', '.join(leftovers)}" if leftovers else ", values only"))


def time_level(handoff, level, args, verdict, work):
    netlist = view(handoff, level, ".v")
    figures, recorded = signoff_figures(level, args.signoff)
    runs = [(mode, corner) for mode in MODES for corner in CORNERS]

    def one(run):
        mode, corner = run
        return run_session(f"{level}_{mode}_{corner}", libraries(corner, netlist, handoff, level), [netlist],
                           level, view(handoff, level, f"_{corner}.spef"),
                           view(handoff, level, f"_{mode}_{corner}.sdc"), work)

    for run in runs:
        libraries(run[1], netlist, handoff, level)
        view(handoff, level, f"_{run[0]}_{run[1]}.sdc")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(zip(runs, pool.map(one, runs)))

    print(f"{'mode':6} {'corner':6} {'setup':>10} {'sign-off':>10} {'hold':>10} {'sign-off':>10}")
    for (mode, corner), result in results.items():
        setup = figures.get(("setup", mode, corner), (float("nan"), 0))[0]
        hold = figures.get(("hold", mode, corner), (float("nan"), 0))[0]
        print(f"{mode:6} {corner:6} {result['setup']:10.4f} {setup:10.4f} {result['hold']:10.4f} {hold:10.4f}")
    for (mode, corner), result in results.items():
        verdict.item(f"parasitics_{level}_{mode}_{corner}", result["unannotated"] == 0,
                     f"{int(result['unannotated'])} connected drivers without parasitics")
        for side in ("setup", "hold"):
            if (side, mode, corner) not in figures:
                continue
            reference, tolerance = figures[side, mode, corner]
            verdict.item(f"timing_{level}_{side}_{mode}_{corner}", abs(result[side] - reference) <= tolerance,
                         f"{result[side]:.4f} ns, sign-off {reference:.4f} ns")
    for side, pick in (("setup", min), ("hold", min)):
        worst = pick(result[side] for result in results.values())
        reference, tolerance = recorded[side]
        verdict.item(f"timing_{level}_{side}", abs(worst - reference) <= tolerance,
                     f"worst {worst:.4f} ns over modes and corners, recorded sign-off {reference} ns")


# ==============================================================================
# Timing models against the netlist
# ==============================================================================

def wrapper(level, ports, buses, path):
    """A design holding one instance of the block's model, its ports wired straight out."""
    names = sorted({name.split("[")[0] for name in ports})
    lines = [f"module handoff_model ({', '.join(names)});"]
    for name in names:
        if name in buses:
            direction, high, low = buses[name]
            lines.append(f"  {direction} [{high}:{low}] {name};")
        else:
            lines.append(f"  {ports[name]} {name};")
    lines.append(f"  {level} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return path


def characterization_sdc(source, target, derates=False):
    """The hand-off SDC as the models are written: no port drivers, and no OCV derate unless asked."""
    dropped = ("set_driving_cell", "current_design") + (() if derates else ("set_timing_derate",))
    kept = []
    skipping = False
    for line in Path(source).read_text().splitlines():
        if line.startswith(dropped):
            skipping = True
        if not skipping:
            kept.append(line)
        if skipping and not line.endswith("\\"):
            skipping = False
    Path(target).write_text("\n".join(kept) + "\n")
    return target


def sdc_budgets(path):
    """Periods, uncertainties, port delays, reference arrivals and constant ports of an SDC."""
    text = Path(path).read_text().replace("\\\n", " ")
    periods = {name: float(value) for name, value in re.findall(r"create_clock -name (\S+) -period ([\d.]+)", text)}
    uncertainty = {}
    for side, value, clock in re.findall(r"set_clock_uncertainty -(setup|hold) ([\d.]+) (\S+)", text):
        uncertainty[clock, side] = float(value)
    delays = {}
    for direction, value, clock, side, ports in re.findall(
            r"set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*?\[get_ports \{([^}]*)\}\]",
            text):
        for port in ports.split():
            delays[port, side] = (direction, float(value), clock)
    arrivals = {clock: (float(late), float(early)) for clock, late, early in
                re.findall(r"^#\s+(\S+)\s+\S+: late ([\d.]+) ns, early ([\d.]+) ns", Path(path).read_text(), re.M)}
    constants = {port for ports in re.findall(r"set_case_analysis \S+ \[get_ports \{([^}]*)\}\]", text)
                 for port in ports.split()}
    return periods, uncertainty, delays, arrivals, constants


def compare_ports(block, model, budgets):
    """Worst share of its time by which a model's port slack leaves the netlist's, the worst
    difference in ns, the number of arcs compared and the ports that lack a model arc."""
    periods, uncertainty, delays, arrivals, constants = budgets
    worst = (0.0, "no port", 0.0)
    largest = (0.0, "no port")
    compared = 0
    missing = []

    # Clocks, constant test inputs and the resets, which the SDC bounds by
    # set_max_delay alone, have no port budget to compare.
    for port, (direction, block_setup, block_hold) in block["ports"].items():
        if port in periods or port in constants or direction not in ("input", "output"):
            continue
        if (port, "max") not in delays and (port, "min") not in delays:
            continue
        if port not in model["ports"]:
            missing.append(port)
            continue
        _, model_setup, model_hold = model["ports"][port]
        for side, block_slack, model_slack, key in (("setup", block_setup, model_setup, "max"),
                                                    ("hold", block_hold, model_hold, "min")):
            if abs(block_slack) > 1e6 and abs(model_slack) > 1e6:
                continue
            if (abs(block_slack) > 1e6) != (abs(model_slack) > 1e6) or (port, key) not in delays:
                missing.append(f"{port} {side}")
                continue
            kind, delay, clock = delays[port, key]
            if side == "setup":
                arc = periods[clock] - uncertainty.get((clock, "setup"), 0.0) - delay - block_slack
            else:
                arc = (delay - uncertainty.get((clock, "hold"), 0.0) - block_slack if kind == "input"
                       else block_slack + uncertainty.get((clock, "hold"), 0.0) - delay)
            insertion = arrivals.get(clock, (0.0, 0.0))[0 if side == "setup" else 1] if kind == "input" else 0.0
            scale = abs(arc) + insertion
            difference = model_slack - block_slack
            share = abs(difference) / scale if scale > 0 else float("inf")
            compared += 1
            if share > worst[0]:
                worst = (share, f"{port} {side}", difference)
            if abs(difference) > abs(largest[0]):
                largest = (difference, f"{port} {side}")
    return worst, largest, compared, missing


def model_level(handoff, level, args, verdict, work):
    netlist = view(handoff, level, ".v")
    _, ports, buses = netlist_ports(netlist)
    model_netlist = wrapper(level, ports, buses, work / f"{level}_model.v")

    # The models are judged under the conditions they are written in. The
    # same sessions with the SDC's OCV derates show what the models leave out.
    def sessions(run):
        corner, condition = run
        libs = libraries(corner, netlist, handoff, level)
        sdc = characterization_sdc(view(handoff, level, f"_func_{corner}.sdc"),
                                   work / f"{level}_{corner}_{condition}.sdc", derates=condition == "ocv")
        model_libs = [libs[0], view(handoff, level, f"_{corner}.lib")]
        block = run_session(f"{level}_{corner}_{condition}_netlist", libs, [netlist], level,
                            view(handoff, level, f"_{corner}.spef"), sdc, work,
                            work / f"{level}_{corner}_{condition}_netlist.ports")
        model = run_session(f"{level}_{corner}_{condition}_model", model_libs, [model_netlist], "handoff_model",
                            None, sdc, work, work / f"{level}_{corner}_{condition}_model.ports")
        return block, model

    runs = [(corner, condition) for corner in CORNERS for condition in ("nominal", "ocv")]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(zip(runs, pool.map(sessions, runs)))

    for corner in CORNERS:
        budgets = sdc_budgets(view(handoff, level, f"_func_{corner}.sdc"))
        worst, _, compared, missing = compare_ports(*results[corner, "nominal"], budgets)
        verdict.item(f"model_{level}_{corner}", compared > 0 and not missing and worst[0] <= MODEL_SHARE,
                     f"{compared} port arcs, worst {worst[1]} {worst[2]:+.4f} ns ({100 * worst[0]:.1f}% of its time)"
                     + (f", {len(missing)} without a model arc ({', '.join(missing[:3])})" if missing else ""))
        _, largest, _, _ = compare_ports(*results[corner, "ocv"], budgets)
        print(f"note model_{level}_{corner}: with the SDC's OCV derates on the model as on any cell, its port "
              f"slacks leave the netlist's by up to {largest[0]:+.4f} ns ({largest[1]})")


# ==============================================================================
# Self-test on bad views
# ==============================================================================

BAD_PIN = "phase_done"
BAD_ANTENNA_PIN = "overflow"
BAD_PERIOD = "10.000000"


def selftest(args):
    """Bad copies of the element's views must fail, and a missing view or tool must stop the check."""
    source = Path(args.handoff)
    verdict = Verdict("handoff_check_selftest")
    cases = Path(args.work) / "selftest"
    shutil.rmtree(cases, ignore_errors=True)

    def case_folder(name):
        folder = cases / name
        (folder / "dfp_element").mkdir(parents=True)
        for path in (source / "dfp_element").iterdir():
            (folder / "dfp_element" / path.name).symlink_to(path.resolve())
        shutil.copy(require(source / "manifest.sha256", "manifest of the hand-off"), folder / "manifest.sha256")
        return folder

    def replace(folder, name, text):
        target = folder / "dfp_element" / name
        target.unlink()
        target.write_text(text)
        digest = hashlib.sha256(text.encode()).hexdigest()
        manifest = folder / "manifest.sha256"
        manifest.write_text(re.sub(rf"^[0-9a-f]{{64}}  (dfp_element/{re.escape(name)})$", rf"{digest}  \1",
                                   manifest.read_text(), flags=re.M))

    def run(folder, environment=None):
        command = [sys.executable, __file__, "--handoff", str(folder), "--levels", "dfp_element",
                   "--work", str(folder / "work"), "--jobs", str(args.jobs)]
        command += [f"--signoff={level}={path}" for level, path in args.signoff.items() if level == "dfp_element"]
        result = subprocess.run(command, capture_output=True, text=True, env=environment)
        (folder / "check.log").write_text(result.stdout + result.stderr)
        failed = sorted(set(re.findall(r"^FAIL (\S+):", result.stdout, re.M)))
        return result.returncode, failed, result.stdout

    # A pin removed from the abstract, another without antenna areas, and a
    # wrong period in one SDC
    bad = case_folder("bad_views")
    lef = (source / "dfp_element" / "dfp_element.lef").read_text()
    removed = re.sub(rf"^  PIN {BAD_PIN}\n.*?^  END {BAD_PIN}\n", "", lef, flags=re.M | re.S)
    stripped = re.sub(rf"^  PIN {BAD_ANTENNA_PIN}\n.*?^  END {BAD_ANTENNA_PIN}\n",
                      lambda pin: re.sub(r"^\s*ANTENNA\w+ .*\n", "", pin.group(0), flags=re.M),
                      removed, flags=re.M | re.S)
    sdc = (source / "dfp_element" / "dfp_element_func_slow.sdc").read_text()
    wrong = re.sub(r"(create_clock -name clk -period )[\d.]+", rf"\g<1>{BAD_PERIOD}", sdc)
    if removed == lef or stripped == removed or wrong == sdc:
        verdict.error("the bad views could not be made from the hand-off")
    replace(bad, "dfp_element.lef", stripped)
    replace(bad, "dfp_element_func_slow.sdc", wrong)
    code, failed, _ = run(bad)
    expected = ["abstract_dfp_element_labels", "antenna_dfp_element", "interface_dfp_element_lef",
                "timing_dfp_element_setup", "timing_dfp_element_setup_func_slow"]
    print(f"-- case bad_views: failed {' '.join(failed) or 'none'}")
    verdict.item("case_bad_views", code != 0 and failed == expected,
                 f"exit {code}, failed {', '.join(failed) or 'none'}; expected {', '.join(expected)}")

    # A missing view stops the check
    missing = case_folder("missing_view")
    (missing / "dfp_element" / "dfp_element_typ.spef").unlink()
    code, _, output = run(missing)
    verdict.item("case_missing_view", code != 0 and "cannot run" in output,
                 f"exit {code}, {'cannot run' if 'cannot run' in output else 'ran'} without dfp_element_typ.spef")

    # A missing tool stops the check
    no_tool = case_folder("missing_tool")
    environment = dict(os.environ)
    environment["PATH"] = os.pathsep.join(folder for folder in environment["PATH"].split(os.pathsep)
                                          if not (Path(folder) / "sta").exists())
    code, _, output = run(no_tool, environment)
    verdict.item("case_missing_tool", code != 0 and "sta is not on PATH" in output,
                 f"exit {code}, {'stopped' if 'sta is not on PATH' in output else 'ran'} without sta")
    verdict.finish()


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Read back the hand-off views as chip integration would")
    parser.add_argument("--handoff", default=str(BUILD / "handoff"))
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=REPORT",
                        help="a level's sign-off report.json, for its slack by mode and corner")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=LEVELS)
    parser.add_argument("--work", default=str(BUILD / "handoff_check"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    args.signoff = dict(item.split("=", 1) for item in args.signoff)

    if args.selftest:
        selftest(args)
        return

    verdict = Verdict("handoff_check")
    work = Path(args.work)
    try:
        check_manifest(args.handoff, args.levels, verdict)
        for level in args.levels:
            check_interface(args.handoff, level, verdict)
            size, pins, corridor = check_abstract(args.handoff, level, verdict)
            check_antennas(args.handoff, level, verdict)
            check_sides(level, size, pins, corridor, verdict)
            standalone_items(args.handoff, level, verdict)
        for level in args.levels:
            time_level(args.handoff, level, args, verdict, work / level)
            model_level(args.handoff, level, args, verdict, work / level)
    except CannotRun as problem:
        verdict.error(str(problem))
    verdict.finish()


if __name__ == "__main__":
    main()
