#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py
# Idle and busy power by unit, class and clock gate
# ==============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from checklib import Verdict
from flat_timing import (ELEMENT, KIT, LEVELS, TOP, WORK, CannotRun, final_views, require, set_variants,
                         variant_option)
import idle_power
from idle_power import WINDOWS

TOP_UNITS = ("u_sample_in", "u_sequencer", "u_broadcast", "u_cross_spectrum", "u_fit", "u_result",
             "u_ahb_slave", "u_bridge")
CLOCK_PORTS = {ELEMENT: ("clk",), TOP: ("clk", "hclk")}
MEMORY_WRAPPER = re.compile(r"^u_\w+_ram\d*$")
MEMORIES = "memory wrappers"
CLOCK_TREE = "clock tree"
CLASSES = ("clock", "register", "logic")
STA_GROUPS = {"clock": "Clock", "register": "Sequential", "logic": "Combinational", "macro": "Macro"}

# Instance sums must give the design report's groups to this share of its total
TOLERANCE = 0.002

# Clock network power targets of the plan (Table 16), busy and idle in mW:
# 30% below release 1.1's run 43. The top's own trees are its clock tree
# unit, and all of them add the elements' trees.
POWER_TARGETS = {(ELEMENT, "clock"): (9.78, 1.62), (TOP, "clock"): (11.83, 5.01), (TOP, "all_clock"): (50.95, 11.47)}

# ==============================================================================
# Cells and netlists
# ==============================================================================

LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", re.MULTILINE)
LIBERTY_PIN = re.compile(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?(\w+)", re.DOTALL)


def read_cells(path):
    """Output pins and kind of every standard cell."""
    text = require(path, "cell Liberty").read_text()
    marks = list(LIBERTY_CELL.finditer(text))
    cells = {}
    for index, mark in enumerate(marks):
        body = text[mark.end():marks[index + 1].start() if index + 1 < len(marks) else len(text)]
        outputs = {pin for pin, direction in LIBERTY_PIN.findall(body) if direction == "output"}
        if "clock_gating_integrated_cell" in body:
            kind = "gate"
        elif re.search(r"\b(ff|latch|statetable)\s*\(", body):
            kind = "register"
        elif outputs:
            kind = "logic"
        else:
            kind = "physical"
        cells[mark.group(1)] = (kind, outputs)
    if not cells:
        raise CannotRun(f"no cells in {path}")
    return cells


STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)", re.DOTALL)
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.MULTILINE)


def net_names(expression):
    names = []
    for part in expression.strip("{} \n").split(","):
        part = part.strip().lstrip("\\").strip()
        if part and "'" not in part:
            names.append(part)
    return names


def read_netlist(path):
    text = require(path, "netlist").read_text()
    ports = {}
    for direction, first, last, name in DECLARATION.findall(text):
        name = name.lstrip("\\")
        if first == "":
            ports[name] = direction
            continue
        low, high = sorted((int(first), int(last)))
        for bit in range(low, high + 1):
            ports[f"{name}[{bit}]"] = direction
    instances = {}
    for cell, name, body in STATEMENT.findall(text):
        if cell == "module":
            continue
        pins = {pin: net_names(expression) for pin, expression in CONNECTION.findall(body)}
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise CannotRun(f"no instances in {path}")
    return ports, instances


# ==============================================================================
# Structure of one level
# ==============================================================================

def named_unit(name, units):
    head = name.split(".")[0]
    if MEMORY_WRAPPER.match(head):
        return MEMORIES
    if (head in units) if units else head.startswith("u_"):
        return head
    return None


def analyse(level, path, cells, blocks=None, units=None):
    """Unit, class and clock root of every instance of a flat netlist.

    Registers and macros take their unit from their name. Unnamed logic takes
    the unit of the nearest register or macro it feeds, or failing that of the
    nearest one that feeds it. Cells reached from a clock port through logic and
    gate clock pins form the clock network, as the power report counts them,
    including tree loads whose outputs are left open.
    """
    ports, instances = read_netlist(path)
    blocks = blocks or {}
    own = f"{level} own logic"
    kinds = {}
    outputs = {}
    for name, (cell, pins) in instances.items():
        if cell in cells:
            kinds[name], outputs[name] = cells[cell]
        elif cell.startswith("RM_IHPSG13"):
            kinds[name], outputs[name] = "macro", {pin for pin in pins if "DOUT" in pin}
        elif cell in blocks:
            kinds[name], outputs[name] = "block", blocks[cell]["outputs"]
        else:
            raise CannotRun(f"no view of cell {cell} ({name}) in {path}")

    driver = {}
    sinks = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs[name]:
                    driver[net] = name
                else:
                    sinks[net].append((name, pin))

    # Clock nets, each with the port or gate at the root of its tree
    root_of = {port: port for port in CLOCK_PORTS[level]}
    queue = deque(CLOCK_PORTS[level])
    reached = {}
    roots = {port: {"parent": None, "gate": False, "sinks": []} for port in CLOCK_PORTS[level]}
    while queue:
        net = queue.popleft()
        for name, pin in sinks[net]:
            kind = kinds[name]
            pins = instances[name][1]
            if kind == "gate" and pin != "CLK":
                continue
            if kind in ("logic", "gate"):
                root = name if kind == "gate" else root_of[net]
                reached[name] = root
                if kind == "gate":
                    roots[name] = {"parent": root_of[net], "gate": True, "sinks": []}
                for out in outputs[name]:
                    for out_net in pins.get(out, []):
                        if out_net not in root_of:
                            root_of[out_net] = root
                            queue.append(out_net)
            else:
                roots[root_of[net]]["sinks"].append((name, pin))

    classes = {}
    clock_root = {}
    for name, kind in kinds.items():
        if name in reached:
            classes[name] = "clock"
            clock_root[name] = reached[name]
        elif kind in ("register", "macro", "block", "physical"):
            classes[name] = kind
        else:
            classes[name] = "logic"

    # Units of named registers and macros, then of the logic around them
    unit = {}
    for name, klass in classes.items():
        if klass in ("register", "macro"):
            unit[name] = named_unit(name, units) or own
        elif klass == "clock":
            unit[name] = CLOCK_TREE
        elif klass == "block":
            unit[name] = name
    seeds = sorted(name for name, klass in classes.items() if klass in ("register", "macro"))
    queue = deque(seeds)
    while queue:
        name = queue.popleft()
        for pin, nets in instances[name][1].items():
            if pin in outputs[name]:
                continue
            for net in nets:
                source = driver.get(net)
                if source and classes[source] == "logic" and source not in unit:
                    unit[source] = unit[name]
                    queue.append(source)
    queue = deque(seeds)
    while queue:
        name = queue.popleft()
        for out in outputs[name]:
            for net in instances[name][1].get(out, []):
                for target, _ in sinks[net]:
                    if classes[target] == "logic" and target not in unit:
                        unit[target] = unit[name]
                        queue.append(target)
    for name in classes:
        unit.setdefault(name, own)

    # Units and instance heads below each clock cell, through gates
    reach = {}

    def fed(name):
        if name in reach:
            return reach[name]
        found = set()
        reach[name] = found
        for out in outputs[name]:
            for net in instances[name][1].get(out, []):
                for target, _ in sinks[net]:
                    if classes[target] == "clock":
                        found |= fed(target)
                    elif classes[target] != "logic":
                        found.add((unit[target], target.split(".")[0]))
        return found

    sys.setrecursionlimit(10000)
    for name in clock_root:
        fed(name)
    below = {name: {pair[0] for pair in found} for name, found in reach.items()}
    heads = {name: {pair[1] for pair in found} for name, found in reach.items()}
    return {"instances": {name: (unit[name], classes[name], clock_root.get(name)) for name in classes},
            "roots": roots, "below": below, "heads": heads, "own": own,
            "outputs": {port for port, direction in ports.items() if direction == "output"}}


def merge_blocks(structure, inner):
    """Leaf instances of each hardened block under the level, named as the power report names them."""
    merged = dict(structure["instances"])
    roots = dict(structure["roots"])
    below = dict(structure["below"])
    heads = dict(structure["heads"])
    for name, (unit, klass, _) in structure["instances"].items():
        if klass != "block":
            continue
        del merged[name]
        parent = next((root for root, info in structure["roots"].items()
                       if any(sink == name for sink, _ in info["sinks"])), None)
        for leaf, (_, leaf_class, leaf_root) in inner["instances"].items():
            merged[f"{name}/{leaf}"] = (name, leaf_class, f"{name}/{leaf_root}" if leaf_root else None)
        for root, info in inner["roots"].items():
            roots[f"{name}/{root}"] = {"parent": f"{name}/{info['parent']}" if info["parent"] else parent,
                                       "gate": info["gate"],
                                       "sinks": [(f"{name}/{sink}", pin) for sink, pin in info["sinks"]]}
        for leaf in inner["below"]:
            below[f"{name}/{leaf}"] = {name}
            heads[f"{name}/{leaf}"] = {name}
    return {"instances": merged, "roots": roots, "below": below, "heads": heads, "own": structure["own"]}


# ==============================================================================
# Power by instance
# ==============================================================================

INSTANCE_POWER = re.compile(r"^\s*([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+(\S+)\s*$")


def read_instance_power(path):
    power = {}
    for line in require(path, "instance power report").read_text().splitlines():
        match = INSTANCE_POWER.match(line)
        if match:
            power[match.group(5).replace("\\", "")] = float(match.group(4)) * 1e3
    if not power:
        raise CannotRun(f"no instance rows in {path}")
    return power


def gate_activity(path):
    """Duty of every gated clock pin in the activity list that idle_power.py wrote."""
    items = re.findall(r"\{([^{}]*)\}", require(path, "activity list").read_text())
    return {items[index + 1]: float(items[index + 3]) for index in range(0, len(items) - 3, 4)
            if items[index + 1].endswith("/GCLK")}


def tally(structure, power, groups, level, window, verdict):
    """Sums by unit and class, checked against the design report's groups."""
    by_unit = defaultdict(Counter)
    by_class = Counter()
    by_root = defaultdict(Counter)
    missing = []
    for name, (unit, klass, root) in structure["instances"].items():
        if klass == "physical":
            continue
        if name not in power:
            missing.append(name)
            continue
        value = power[name]
        by_class[klass] += value
        if klass != "macro":
            by_unit[unit][klass] += value
        if root:
            by_root[root]["tree"] += value
    for root, info in structure["roots"].items():
        for sink, _ in info["sinks"]:
            if structure["instances"].get(sink, (None, None))[1] == "register" and sink in power:
                by_root[root]["registers"] += power[sink]

    worst = max(abs(by_class[klass] - groups[group]) for klass, group in STA_GROUPS.items())
    verdict.item(f"{level}_{window}_breakdown", not missing and worst <= TOLERANCE * groups["Total"],
                 f"{len(structure['instances'])} instances, {len(missing)} without a power row"
                 f"{' (' + ', '.join(missing[:3]) + ')' if missing else ''}, class sums within "
                 f"{worst:.4f} mW of the report's groups")
    return by_unit, by_class, by_root


# ==============================================================================
# Report
# ==============================================================================

def table(title, header, rows, widths, left=(0,)):
    widths = [max([width, len(name)] + [len(row[index]) for row in rows])
              for index, (width, name) in enumerate(zip(widths, header))]
    border = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", border,
             "   " + "  ".join(f"{text:{width}}" for text, width in zip(header, widths)).rstrip(), border]
    for row in rows:
        cells = []
        for index, (text, width) in enumerate(zip(row, widths)):
            cells.append(f"{text:{width}}" if index in left else f"{text:>{width}}")
        lines.append("   " + "  ".join(cells).rstrip())
    return lines + [border, ""]


def unit_order(level, units, own):
    if level == TOP:
        order = sorted(unit for unit in units if unit.startswith("u_element")) + list(TOP_UNITS)
    else:
        order = sorted(unit for unit in units if unit not in (MEMORIES, own, CLOCK_TREE))
    order += [MEMORIES, own, CLOCK_TREE]
    return [unit for unit in order if unit in units]


def report_level(level, source, windows, structure, results, activity, lines):
    idle_units, busy_units = results["idle"][0], results["busy"][0]
    idle_total = sum(sum(value.values()) for value in idle_units.values())
    busy_total = sum(sum(value.values()) for value in busy_units.values())
    registers = Counter(unit for unit, klass, _ in structure["instances"].values() if klass == "register")
    lines += [f"{level}", "-" * len(level), "",
              f"Netlist and parasitics from {source}. Idle window {windows['idle'][0]} to "
              f"{windows['idle'][1]} ns, busy window {windows['busy'][0]} to {windows['busy'][1]} ns.",
              "Standard-cell power in mW at the typical corner, macros apart. Clock is every cell that a",
              "clock reaches through logic or a gate's clock pin, and registers include their clock pins.", ""]
    rows = []
    for unit in unit_order(level, set(idle_units) | set(busy_units), structure["own"]):
        idle, busy = idle_units[unit], busy_units[unit]
        rows.append([unit, str(registers[unit])] + [f"{idle[klass]:.3f}" for klass in CLASSES]
                    + [f"{sum(idle.values()):.3f}", f"{100 * sum(idle.values()) / idle_total:.1f}",
                       f"{sum(busy.values()):.3f}"])
    rows.append(["total", str(sum(registers.values()))]
                + [f"{sum(idle_units[unit][klass] for unit in idle_units):.3f}" for klass in CLASSES]
                + [f"{idle_total:.3f}", "100.0", f"{busy_total:.3f}"])
    lines += table(f"{level} power by unit", ["Unit", "Registers", "Idle clock", "Idle registers",
                                               "Idle logic", "Idle total", "Idle share %", "Busy total"],
                   rows, [24, 9, 10, 14, 10, 10, 12, 10])

    # Clock roots: open share, what each feeds, and what it costs
    rows = []
    idle_roots, busy_roots = results["idle"][2], results["busy"][2]
    for root, info in sorted(structure["roots"].items(), key=lambda item: (item[1]["parent"] is not None, item[0])):
        feeds = Counter(structure["instances"][sink][0] for sink, _ in info["sinks"]
                        if sink in structure["instances"] and structure["instances"][sink][1] == "register")
        gates = sum(1 for other in structure["roots"].values() if other["parent"] == root)
        memories = any(structure["instances"].get(sink, (None, None))[1] == "macro" for sink, _ in info["sinks"])
        fed = ", ".join(f"{unit} {count}" for unit, count in feeds.most_common(3))
        if len(feeds) > 3:
            fed += f", {len(feeds) - 3} more"
        if gates:
            fed += f", {gates} gates"
        if memories:
            fed += ", macros"
        duty = {window: activity[window].get(f"{root}/GCLK") for window in WINDOWS}
        open_share = {window: "free" if not info["gate"] else
                      ("n/a" if duty[window] is None else f"{200 * duty[window]:.0f}%") for window in WINDOWS}
        rows.append([root, open_share["idle"], open_share["busy"], fed or "none",
                     f"{idle_roots[root]['tree']:.3f}", f"{idle_roots[root]['registers']:.3f}",
                     f"{busy_roots[root]['tree'] + busy_roots[root]['registers']:.3f}"])
    lines += ["Each clock root is a clock port or a clock gate's output. Open is the share of clock edges",
              "that pass the gate in each window. Tree is the gate and the clock cells below it up to the",
              "next gate, registers are those clocked straight from that tree.", ""]
    lines += table(f"{level} power by clock root", ["Root", "Open idle", "Open busy", "Registers fed",
                                                     "Idle tree", "Idle registers", "Busy total"],
                   rows, [40, 9, 9, 72, 9, 14, 10], left=(0, 3))

    # Free-running clock cells by the units they feed
    shares = defaultdict(lambda: [0, 0.0])
    power = results["idle"][3]
    for name, (unit, klass, root) in structure["instances"].items():
        if klass == "clock" and not structure["roots"][root]["gate"] and name in power:
            fed = structure["below"].get(name, set())
            key = next(iter(fed)) if len(fed) == 1 else "several units"
            shares[key][0] += 1
            shares[key][1] += power[name]
    rows = [[key, str(count), f"{value:.3f}"] for key, (count, value) in sorted(shares.items(),
                                                                              key=lambda item: -item[1][1])]
    lines += ["The cells of the free-running trees below are sorted by the units their fanout reaches.",
              "A cell that reaches one unit only would leave the free-running tree if that unit were gated.", ""]
    lines += table(f"{level} free-running clock cells by the units they feed",
                   ["Units fed", "Cells", "Idle power"], rows, [36, 6, 10])


def target_rows(level, results, verdict, targets=POWER_TARGETS):
    """Judges the clock network power of a level against the plan's targets."""
    rows = []
    for (target_level, figure), limits in targets.items():
        if target_level != level:
            continue
        for window, limit in zip(("busy", "idle"), limits):
            by_unit, by_class = results[window][0], results[window][1]
            value = by_class["clock"] if figure == "all_clock" else by_unit[CLOCK_TREE]["clock"]
            key = f"target_{level}_{figure}_{window}"
            verdict.item(key, 0 < value <= limit, f"{value:.3f} mW against at most {limit:.2f} mW")
            rows.append([figure.replace("_", " "), window, f"{value:.3f}", f"{limit:.2f}"])
    if not rows:
        return []
    return (["The clock network power is judged against the targets of the plan. Clock is the level's",
             "own trees, and all clock adds the element trees at the top.", ""]
            + table(f"{level} clock network power targets", ["Figure", "Window", "Power (mW)", "Target (mW)"],
                    rows, [10, 6, 10, 11]))


# ==============================================================================
# Gates not yet in the netlist
# ==============================================================================

def gate_estimate(level, structure, results, saifs, windows, gates, lines):
    """Power with a clock gate in front of each named wrapper, from the gate's RTL activity.

    Setting activity on a clock buffer's output has no effect in the power
    report, only on a gate's output, so the estimate is made here. The clock
    cells that feed nothing but the wrapper, and the wrapper's registers and
    macro, are scaled by the share of edges the gate passes. Cells shared with
    other units keep their power, and each new gate cell is counted at the mean
    power of the level's existing gate cells in that window.
    """
    instances = structure["instances"]
    activity = {window: idle_power.read_saif(saifs[window], idle_power.BENCH_INSTANCE) for window in WINDOWS}
    gate_cells = [name for name, (_, klass, root) in instances.items()
                  if klass == "clock" and root == name and "/" not in name]
    totals = {window: sum(sum(value.values()) for value in results[window][0].values()) for window in WINDOWS}
    macros = {window: results[window][1]["macro"] for window in WINDOWS}
    after = dict(totals)
    after_macros = dict(macros)
    rows = []
    for wrapper, gate in gates:
        members = {klass: [name for name, (_, item_class, _) in instances.items() if item_class == klass
                           and (structure["heads"].get(name) == {wrapper} if klass == "clock"
                                else name.split(".")[0] == wrapper)]
                   for klass in ("clock", "register", "macro")}
        if not members["register"] and not members["macro"]:
            raise CannotRun(f"no registers or macro of {wrapper} in the {level} netlist")
        row = [wrapper, f"{len(members['clock'])}/{len(members['register'])}"]
        shares = {}
        for window in WINDOWS:
            key = f"{gate}.gated_clk"
            if key not in activity[window]:
                raise CannotRun(f"no activity for {key} in the {window} window")
            length = windows[window][1] - windows[window][0]
            shares[window] = min(2 * activity[window][key][1] / length, 1.0)
            power = results[window][3]
            cost = sum(power[name] for name in gate_cells) / len(gate_cells)
            cells = sum(power[name] for klass in ("clock", "register") for name in members[klass])
            change = (1 - shares[window]) * cells - cost
            after[window] -= change
            after_macros[window] -= (1 - shares[window]) * sum(power[name] for name in members["macro"])
            row += [f"{cells:.3f}", f"{cells - change:.3f}"]
        rows.append(row[:2] + [f"{100 * shares['idle']:.0f}%", f"{100 * shares['busy']:.0f}%"] + row[2:])
    before_ratio = totals["idle"] / totals["busy"]
    after_ratio = after["idle"] / after["busy"]
    lines += [f"Each wrapper below is given a clock gate that the netlist does not have yet, with the",
              "activity of that gate in this checkout's RTL. Clock/regs counts the clock cells that feed",
              "only the wrapper and the wrapper's registers, which are scaled by the gate's open share. Clock",
              "cells shared with other units keep their power, so the estimate is low on savings.", ""]
    rows.append(["total", "", "", "", f"{totals['busy']:.3f}", f"{after['busy']:.3f}", f"{totals['idle']:.3f}",
                 f"{after['idle']:.3f}"])
    lines += table(f"{level} estimate with the memory clock gates", ["Wrapper", "Clock/regs", "Open idle",
                   "Open busy", "Busy now", "Busy gated", "Idle now", "Idle gated"], rows,
                   [16, 10, 9, 9, 9, 10, 9, 10])
    lines += [f"Estimated idle standard-cell power is {after['idle']:.3f} mW against {after['busy']:.3f} mW "
              f"busy, {100 * after_ratio:.1f}%", f"(without the gates {100 * before_ratio:.1f}%). Macro power "
              f"would go from {macros['idle']:.2f} to {after_macros['idle']:.2f} mW idle and from "
              f"{macros['busy']:.2f} to {after_macros['busy']:.2f} mW busy.", ""]
    print(f"{level} estimate with the gates: idle {after['idle']:.3f} mW against busy {after['busy']:.3f} mW, "
          f"{100 * after_ratio:.1f}% (without them {100 * before_ratio:.1f}%)")


# ==============================================================================
# Runs
# ==============================================================================

INSTANCE_REPORT = ('    report_power -instances [get_cells -hierarchical -filter "is_hierarchical==0" *] '
                   "-digits 8 > {path}")


def level_breakdown(level, saifs, windows, args, work, cells, verdict):
    netlist, _, source = final_views(level, work.parent, args.source)
    blocks = {}
    if level == TOP:
        element_netlist, _, element_source = final_views(ELEMENT, work.parent, args.source)
        source += f", {element_source}"
        inner = analyse(ELEMENT, element_netlist, cells)
        blocks[ELEMENT] = {"outputs": inner["outputs"]}
    structure = analyse(level, netlist, cells, blocks, TOP_UNITS if level == TOP else None)
    if blocks:
        structure = merge_blocks(structure, inner)

    def extra(session_level, window):
        return INSTANCE_REPORT.format(path=work / f"{session_level}_{window}.instances.txt")

    results = {}
    activity = {}
    powers = idle_power.level_power(level, saifs, windows, args, work, extra)
    for window in WINDOWS:
        groups = powers[window][0]
        power = read_instance_power(work / f"{level}_{window}.instances.txt")
        by_unit, by_class, by_root = tally(structure, power, groups, level, window, verdict)
        results[window] = (by_unit, by_class, by_root, power)
        activity[window] = gate_activity(work / f"{level}_{window}.activity.tcl")
    return source, structure, results, activity


def workload(args, work):
    """Windows and activity files of the idle-power run in the same work folder, or of a new run."""
    done = Path(args.work) / "idle_power" / "rtl"
    if not args.simulate and all((done / name).is_file() for name in ("workload.log", "busy.saif", "idle.saif")):
        print(f"activity: the workload run of idle_power.py in {done}")
        windows = idle_power.workload_windows((done / "workload.log").read_text())
        return windows, {window: done / f"{window}.saif" for window in WINDOWS}
    print(f"activity: a new workload run of the RTL in {work / 'rtl'}")
    simulation = idle_power.build_simulation(work / "rtl", args.jobs)
    windows = idle_power.workload_windows(idle_power.run_workload(simulation, work / "rtl"))
    return windows, idle_power.dump_windows(simulation, windows, work / "rtl")


# ==============================================================================
# Self-test
# ==============================================================================

SELFTEST_NETLIST = """\
module dfp_top (clk, hclk, d, q);
 input clk;
 input hclk;
 input d;
 output q;
 sg13g2_slgcp_1 \\u_fit_clock_gate.u_cell  (.GATE(d), .SCE(d), .CLK(clk), .GCLK(fit_clk));
 sg13g2_buf_8 clkbuf_0_fit_clk (.A(fit_clk), .X(clknet_fit));
 sg13g2_buf_8 clkbuf_0_clk (.A(clk), .X(clknet_clk));
 sg13g2_sdfrbpq_1 \\u_fit.count[0]$_DFF_P_  (.CLK(clknet_fit), .D(_001_), .Q(_002_), .RESET_B(d), .SCD(d), .SCE(d));
 sg13g2_sdfrbpq_1 \\u_sample_in.beat[0]$_DFF_P_  (.CLK(clknet_clk), .D(d), .Q(_003_), .RESET_B(d), .SCD(d), .SCE(d));
 sg13g2_inv_1 _100_ (.A(_002_), .Y(_001_));
 sg13g2_buf_2 output1 (.A(_003_), .X(q));
 sg13g2_fill_2 FILLER_0 ();
endmodule
"""


def selftest(args):
    verdict = Verdict("power_breakdown_selftest")
    work = Path(args.work) / "power_breakdown" / "selftest"
    work.mkdir(parents=True, exist_ok=True)
    (work / "top.v").write_text(SELFTEST_NETLIST)
    cells = read_cells(KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib")
    structure = analyse(TOP, work / "top.v", cells, units=TOP_UNITS)
    found = structure["instances"]
    expected = {"u_fit_clock_gate.u_cell": (CLOCK_TREE, "clock", "u_fit_clock_gate.u_cell"),
                "clkbuf_0_fit_clk": (CLOCK_TREE, "clock", "u_fit_clock_gate.u_cell"),
                "clkbuf_0_clk": (CLOCK_TREE, "clock", "clk"),
                "u_fit.count[0]$_DFF_P_": ("u_fit", "register", None),
                "_100_": ("u_fit", "logic", None), "output1": ("u_sample_in", "logic", None)}
    verdict.item("structure", all(found.get(name) == value for name, value in expected.items()),
                 f"read {found}")
    verdict.item("clock_root_fanout", structure["below"]["clkbuf_0_clk"] == {"u_sample_in"}
                 and structure["roots"]["u_fit_clock_gate.u_cell"]["parent"] == "clk",
                 f"below {structure['below']}")

    # A report short of an instance, or whose rows do not add up to its groups, must fail
    rows = {"u_fit_clock_gate.u_cell": 0.1, "clkbuf_0_fit_clk": 0.2, "clkbuf_0_clk": 0.3,
            "u_fit.count[0]$_DFF_P_": 0.4, "u_sample_in.beat[0]$_DFF_P_": 0.5, "_100_": 0.05, "output1": 0.05}
    groups = {"Clock": 0.6, "Sequential": 0.9, "Combinational": 0.1, "Macro": 0.0, "Total": 1.6}
    for label, power, failing in (("complete", rows, False),
                                  ("missing_row", {key: value for key, value in rows.items() if key != "_100_"}, True),
                                  ("wrong_group", dict(rows, clkbuf_0_clk=0.9), True)):
        case = Verdict(f"power_breakdown_{label}")
        tally(structure, power, groups, "selftest", "idle", case)
        verdict.item(f"case_{label}", bool(case.failed) == failing,
                     f"failed {case.failed or 'none'}, expected {'a failure' if failing else 'none'}")
    # Clock power over a target must fail, and power within it pass
    targets = {("selftest_level", "clock"): (2.0, 1.0)}
    for label, busy, idle, failing in (("within_targets", 1.9, 0.9, False), ("busy_over", 2.1, 0.9, True),
                                       ("idle_over", 1.9, 1.1, True), ("no_clock", 0.0, 0.0, True)):
        results = {window: ({CLOCK_TREE: Counter(clock=value)}, Counter(clock=value))
                   for window, value in (("busy", busy), ("idle", idle))}
        case = Verdict(f"power_breakdown_{label}")
        target_rows("selftest_level", results, case, targets)
        verdict.item(f"case_{label}", bool(case.failed) == failing,
                     f"failed {case.failed or 'none'}, expected {'a failure' if failing else 'none'}")
    (work / "empty.txt").write_text("Internal Switching Leakage Total\n")
    try:
        read_instance_power(work / "empty.txt")
        verdict.item("case_empty_report", False, "accepted")
    except CannotRun as problem:
        verdict.item("case_empty_report", True, f"cannot run, as expected ({problem})")
    verdict.finish()


def main():
    parser = argparse.ArgumentParser(description="Idle and busy power by unit, class and clock root")
    parser.add_argument("--level", choices=LEVELS, action="append")
    parser.add_argument("--source", choices=("auto", "signoff", "flow"), default="auto")
    parser.add_argument("--work", default=str(WORK))
    parser.add_argument("--simulate", action="store_true", help="run the workload again, from the RTL of this checkout")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs of the workload simulation")
    parser.add_argument("--gate", action="append", default=[], metavar="WRAPPER=GATE",
                        help="estimate a clock gate of the RTL, not yet in the netlist, in front of a wrapper")
    parser.add_argument("--selftest", action="store_true")
    variant_option(parser)
    args = parser.parse_args()
    set_variants(args.variant)
    if args.selftest:
        selftest(args)
        return

    work = Path(args.work) / "power_breakdown"
    work.mkdir(parents=True, exist_ok=True)
    gates = [tuple(value.split("=", 1)) for value in args.gate]
    if any(len(pair) != 2 for pair in gates):
        parser.error("--gate takes WRAPPER=GATE")
    verdict = Verdict("power_breakdown")
    print("note: activity of an RTL simulation mapped to the netlist by register and net names, an estimate")
    try:
        windows, saifs = workload(args, work)
        cells = read_cells(KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib")
    except CannotRun as problem:
        verdict.error(f"cannot run the workload: {problem}")
    lines = ["Power breakdown", "===============", "",
             "Idle and busy standard-cell power of the final netlists by unit, class and clock root, from",
             "the windows and activity of the idle-power run. Unnamed logic is counted with the nearest",
             "register or macro it feeds.", ""]
    for level in args.level or list(LEVELS):
        try:
            source, structure, results, activity = level_breakdown(level, saifs, windows, args, work, cells,
                                                                   verdict)
            report_level(level, source, windows, structure, results, activity, lines)
            lines += target_rows(level, results, verdict)
            if gates and level == TOP:
                gate_estimate(level, structure, results, saifs, windows, gates, lines)
        except CannotRun as problem:
            verdict.item(f"{level}_breakdown", False, f"cannot run: {problem}")
    (work / "power_breakdown.rst").write_text("\n".join(lines))
    print(f"report: {work / 'power_breakdown.rst'}")
    verdict.finish()


if __name__ == "__main__":
    main()
