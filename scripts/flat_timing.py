#!/usr/bin/env python3
# ==============================================================================
# flat_timing.py
# Flat timing across both levels, extracted parasitics
# ==============================================================================

import argparse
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
# Project paths and kit views
# ==============================================================================

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build"
WORK = BUILD / "ownchecks"
TECH = BUILD / "tech"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
RCX_RULES = TECH / "platform" / "ihp-sg13g2" / "rcx_patterns.rules"
# The element views that the top reads, its flow's by default
VIEWS = Path(os.environ.get("ELEMENT_VIEWS", BUILD / "views" / "dfp_element"))

TOP = "dfp_top"
ELEMENT = "dfp_element"
ELEMENT_INSTANCES = ["u_element0", "u_element1", "u_element2", "u_element3"]
LEVELS = (ELEMENT, TOP)

# Each level estimates with its own per-layer capacitance
LAYER_RC = {ELEMENT: TECH / "layer_rc.tcl", TOP: TECH / "layer_rc_top.tcl"}
MODES = ("func", "shift")

# Liberty corners of the standard cells and of the SRAMs
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ":  ("typ_1p20V_25C",   "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

SRAM_NAME = re.compile(rb"RM_IHPSG13_\dP_\d+x\d+_c\d_bm_bist")
SESSION_TIMEOUT = 3600


class CannotRun(Exception):
    pass


# ORFS flow variant of each level
VARIANTS = {ELEMENT: "base", TOP: "base"}


def orfs_results(level):
    return BUILD / "orfs" / level / "results" / "ihp-sg13g2" / level / VARIANTS[level]


def variant_option(parser):
    parser.add_argument("--variant", action="append", default=[], metavar="[LEVEL=]NAME",
                        help="ORFS flow variant of both levels, or of one")


def set_variants(values):
    for value in values:
        level, _, name = value.rpartition("=")
        for target in [level] if level else LEVELS:
            if target not in VARIANTS:
                raise SystemExit(f"unknown level {target} in --variant {value}")
            VARIANTS[target] = name


def signoff_out(level):
    return BUILD / "signoff" / level


def require(path, what):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"missing {what} ({path})")
    return path


def macros_in(*paths):
    """SRAM masters named in netlists or databases."""
    found = set()
    for path in paths:
        found.update(name.decode() for name in SRAM_NAME.findall(Path(path).read_bytes()))
    return sorted(found)


def liberty(corner, macros, element_view=False):
    cells, memories = CORNERS[corner]
    files = [require(KIT / "sg13g2_stdcell" / "lib" / f"sg13g2_stdcell_{cells}.lib", "cell Liberty")]
    for macro in macros:
        files.append(require(KIT / "sg13g2_sram" / "lib" / f"{macro}_{memories}.lib", "SRAM Liberty"))
    if element_view:
        files.append(require(VIEWS / f"dfp_element_{corner}.lib", "element timing view"))
    return files


def rc_factors():
    """Capacitance scale of the slow and fast corners, as the flow's layer RC sets it."""
    text = require(LAYER_RC[ELEMENT], "layer RC of the flow").read_text()
    match = re.search(r"\{slow ([\d.]+) fast ([\d.]+)\}", text)
    if not match:
        raise CannotRun(f"no corner scale found in {LAYER_RC[ELEMENT]}")
    return {"typ": 1.0, "slow": float(match.group(1)), "fast": float(match.group(2))}


# ==============================================================================
# Tool sessions
# ==============================================================================

def run_tool(command, log, timeout=SESSION_TIMEOUT, end_mark=None):
    """Runs one tool session; any failure to finish raises CannotRun."""
    if shutil.which(command[0]) is None:
        raise CannotRun(f"tool {command[0]} is not on PATH")
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)

    # The SDCs read these flow settings, which would free the test inputs and drop the port drivers and loads
    environment = dict(os.environ)
    environment.pop("FREE_TEST_INPUTS", None)
    environment.pop("TIMING_VIEW", None)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=ROOT,
                                env=environment)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{command[0]} timed out after {timeout} s, see {log}")
    output = result.stdout + result.stderr
    log.write_text(output)
    if result.returncode != 0:
        errors = [line for line in output.splitlines() if "error" in line.lower()]
        raise CannotRun(f"{command[0]} exit {result.returncode}: {errors[-1] if errors else 'no message'}, see {log}")
    if end_mark and end_mark not in result.stdout:
        raise CannotRun(f"{command[0]} ended early, see {log}")
    return result.stdout


def tcl_list(items):
    return "[list " + " ".join("{" + str(item) + "}" for item in items) + "]"


# ==============================================================================
# Final netlists and parasitics
# ==============================================================================

EXTRACT_SCRIPT = """\
if {{[catch {{
    read_db {odb}
    read_liberty {liberty}

    # Cells with no timing view are physical only. Macros stay, whatever views are loaded.
    set physical {{}}
    foreach lib [[ord::get_db] getLibs] {{
        foreach master [$lib getMasters] {{
            if {{![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""}} {{
                lappend physical [$master getName]
            }}
        }}
    }}
    write_verilog -remove_cells $physical {netlist}

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file {rules}
    write_spef {work}/typ.spef

    # Capacitance only, as in the flow's corner scale. Each adjust_rc scales
    # the extracted values, not the previous adjustment.
    adjust_rc -res_factor 1.0 -cc_factor {slow} -gndc_factor {slow}
    write_spef {work}/slow.spef
    adjust_rc -res_factor 1.0 -cc_factor {fast} -gndc_factor {fast}
    write_spef {work}/fast.spef
}} message]}} {{
    puts "extract error $message"
    exit 1
}}
puts "extract end"
"""


def extract(level, odb, work):
    """Netlist and SPEF of each corner from a routed database, kept while the database is unchanged."""
    work = Path(work) / "extract" / level
    stamp = work / "source.txt"
    netlist = work / "final.v"
    source = f"{odb} {odb.stat().st_mtime_ns}\n"
    if stamp.is_file() and stamp.read_text() == source:
        return netlist, {corner: work / f"{corner}.spef" for corner in CORNERS}
    work.mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)
    factors = rc_factors()
    script = work / "extract.tcl"
    script.write_text(EXTRACT_SCRIPT.format(
        odb=odb, liberty=liberty("typ", [])[0], netlist=netlist, rules=require(RCX_RULES, "extraction rules"),
        work=work, slow=factors["slow"], fast=factors["fast"]))
    run_tool(["openroad", "-no_init", "-threads", "2", "-exit", str(script)], work / "extract.log",
             end_mark="extract end")
    stamp.write_text(source)
    return netlist, {corner: work / f"{corner}.spef" for corner in CORNERS}


def final_views(level, work, source="auto"):
    """The level's final netlist and its SPEF for each corner.

    Sign-off's export is used when it holds every corner and is newer than
    the flow's 6_final.odb. Otherwise that database is extracted here with
    the kit's rules.
    """
    out = signoff_out(level)
    odb = orfs_results(level) / "6_final.odb"
    netlist = out / "layout" / "final.v"
    spefs = {corner: out / "parasitics" / f"{names[0]}.spef" for corner, names in CORNERS.items()}
    exported = netlist.is_file() and all(path.is_file() for path in spefs.values())
    if exported and odb.is_file() and netlist.stat().st_mtime < odb.stat().st_mtime:
        exported = False
    if source in ("auto", "signoff") and exported:
        return netlist, spefs, f"sign-off export {out}"
    if source == "signoff":
        raise CannotRun(f"missing {level} netlist/SPEF in {out}, or older than {odb}")
    if not odb.is_file():
        raise CannotRun(f"missing {level} netlist/SPEF (no {out}/layout/final.v with SPEF, no {odb})")
    netlist, spefs = extract(level, odb, work)
    return netlist, spefs, f"own extraction of {odb}"


# ==============================================================================
# Flat sessions
# ==============================================================================

SESSION_LINE = re.compile(r"^flat (\w+) (-?[\d.]+|-?inf)$")


def run_session(name, libs, netlists, top, parasitics, sdc, macros, work, paths=5, extra_sdc=None):
    work.mkdir(parents=True, exist_ok=True)
    sdc_files = [sdc] + ([extra_sdc] if extra_sdc else [])
    wrapper = work / f"{name}.session.sdc"
    wrapper.write_text("".join(f"source {path}\n" for path in sdc_files))
    script = work / f"{name}.tcl"
    script.write_text("\n".join([
        f"set ::flat(libs) {tcl_list(libs)}",
        f"set ::flat(netlists) {tcl_list(netlists)}",
        f"set ::flat(top) {top}",
        f"set ::flat(parasitics) {tcl_list(item for pair in parasitics for item in pair)}",
        f"set ::flat(sdc) {wrapper}",
        f"set ::flat(macros) {tcl_list(macros)}",
        f"set ::flat(paths) {paths}",
        f"set ::flat(report) {work / (name + '.paths.txt')}",
        f"source {Path(__file__).resolve().with_suffix('.tcl')}",
        "",
    ]))
    output = run_tool(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                      work / f"{name}.log", end_mark="flat end")
    figures = {}
    for line in output.splitlines():
        match = SESSION_LINE.match(line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
        elif line.startswith("flat ") and line.strip() != "flat end":
            raise CannotRun(f"unparsed line in {name}: {line.strip()}")
    for key in ("setup_wns", "hold_wns", "setup_violations", "hold_violations"):
        if key not in figures:
            raise CannotRun(f"no {key} in {work / (name + '.log')}")
    if "unannotated" not in figures:
        raise CannotRun(f"no parasitic annotation count in {work / (name + '.log')}")
    if max(abs(figures["setup_wns"]), abs(figures["hold_wns"])) > 1e6:
        raise CannotRun(f"no constrained path in {work / (name + '.log')}")
    figures["worst"] = worst_endpoints(output)
    return figures


ENDPOINT_ROW = re.compile(r"^(\S+) \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)$")


def worst_endpoints(output):
    """The worst endpoint and slack of the max and of the min report."""
    worst = {}
    side = None
    for line in output.splitlines():
        if line.startswith("max_delay/setup group"):
            side = "max"
        elif line.startswith("min_delay/hold group"):
            side = "min"
        match = ENDPOINT_ROW.match(line.strip())
        if side and match:
            slack = float(match.group(2))
            if side not in worst or slack < worst[side][1]:
                worst[side] = (match.group(1), slack)
    return {side: f"{name} {slack:.3f}" for side, (name, slack) in worst.items()}


def level_session(level, mode, corner, args, work):
    """Libraries, netlists and parasitics of one run, flat at the top."""
    sources = []
    if level == TOP:
        try:
            top_netlist, top_spefs, top_source = final_views(TOP, Path(args.work), args.source)
        except CannotRun as problem:
            raise CannotRun(f"missing top netlist/SPEF: {problem}")
        sources.append(top_source)
    element_netlist, element_spefs, element_source = final_views(ELEMENT, Path(args.work), args.source)
    sources.append(element_source)
    netlists = [element_netlist]
    parasitics = [("", element_spefs[corner])]
    top = ELEMENT
    if level == TOP:
        netlists = [top_netlist, element_netlist]
        parasitics = [("", top_spefs[corner])] + [(name, element_spefs[corner]) for name in ELEMENT_INSTANCES]
        top = TOP
    for path in netlists + [spef for _, spef in parasitics]:
        require(path, "netlist or SPEF")
    macros = macros_in(*netlists)
    libs = liberty(corner, macros)
    sdc = require(ROOT / "constraints" / f"{top}.{mode}.sdc", "constraints")
    return libs, netlists, top, parasitics, sdc, macros, sources


def time_level(level, modes, corners, args, verdict):
    work = Path(args.work) / "flat_timing" / level
    runs = [(mode, corner) for mode in modes for corner in corners]
    prepared = {}
    for mode, corner in runs:
        prepared[mode, corner] = level_session(level, mode, corner, args, work)
    for source in prepared[runs[0]][-1]:
        print(f"netlist and parasitics: {source}")

    def one(run):
        mode, corner = run
        libs, netlists, top, parasitics, sdc, macros, _ = prepared[run]
        return run_session(f"{mode}_{corner}", libs, netlists, top, parasitics, sdc, macros, work,
                           paths=args.paths, extra_sdc=args.extra_sdc)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(zip(runs, pool.map(one, runs)))
    judge(level, results, verdict, work)
    return results


def judge(level, results, verdict, work):
    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10} "
          f"{'unannotated':>12}")
    for (mode, corner), figures in results.items():
        print(f"{mode:6} {corner:6} {figures['setup_wns']:10.3f} {figures.get('setup_tns', 0):10.3f} "
              f"{figures['hold_wns']:10.3f} {figures.get('hold_tns', 0):10.3f} {int(figures['unannotated']):12d}")
    for (mode, corner), figures in results.items():
        worst = figures["worst"]
        paths = work / f"{mode}_{corner}.paths.txt"
        setup_end = worst.get("max", "no path")
        hold_end = worst.get("min", "no path")
        verdict.item(f"{level}_setup_{mode}_{corner}", figures["setup_wns"] >= 0.0,
                     f"WNS {figures['setup_wns']:.3f} ns, {int(figures['setup_violations'])} endpoints "
                     f"failing, worst {setup_end}, paths in {paths}")
        verdict.item(f"{level}_hold_{mode}_{corner}", figures["hold_wns"] >= 0.0,
                     f"WNS {figures['hold_wns']:.3f} ns, {int(figures['hold_violations'])} endpoints "
                     f"failing, worst {hold_end}")
        verdict.item(f"{level}_parasitics_{mode}_{corner}", figures["unannotated"] == 0,
                     f"{int(figures['unannotated'])} connected drivers without parasitics")


# ==============================================================================
# Self-test
# ==============================================================================

SELFTEST_ELEMENT = """\
module st_element (clk, rst_n, d, q);
  input clk, rst_n, d;
  output q;
  wire a, b0, b1, b2, b3;
  sg13g2_dfrbp_1 first (.CLK(clk), .RESET_B(rst_n), .D(d), .Q(a));
  sg13g2_buf_1 chain0 (.A(a), .X(b0));
  sg13g2_buf_1 chain1 (.A(b0), .X(b1));
  sg13g2_buf_1 chain2 (.A(b1), .X(b2));
  sg13g2_buf_1 chain3 (.A(b2), .X(b3));
  sg13g2_dfrbp_1 last (.CLK(clk), .RESET_B(rst_n), .D(b3), .Q(q));
endmodule
"""

SELFTEST_TOP = """\
module st_top (clk, rst_n, din, dout);
  input clk, rst_n, din;
  output dout;
  wire t0, e0, e1;
  sg13g2_dfrbp_1 launch (.CLK(clk), .RESET_B(rst_n), .D(din), .Q(t0));
  st_element u_element0 (.clk(clk), .rst_n(rst_n), .d(t0), .q(e0));
  st_element u_element1 (.clk(clk), .rst_n(rst_n), .d(e0), .q(e1));
  sg13g2_dfrbp_1 capture (.CLK(clk), .RESET_B(rst_n), .D(e1), .Q(dout));
endmodule
"""

# Net: driver, loads; pins are 'instance:pin' or a port name
SELFTEST_ELEMENT_NETS = {
    "clk": ("clk", ["first:CLK", "last:CLK"]),
    "rst_n": ("rst_n", ["first:RESET_B", "last:RESET_B"]),
    "d": ("d", ["first:D"]),
    "a": ("first:Q", ["chain0:A"]),
    "b0": ("chain0:X", ["chain1:A"]),
    "b1": ("chain1:X", ["chain2:A"]),
    "b2": ("chain2:X", ["chain3:A"]),
    "b3": ("chain3:X", ["last:D"]),
    "q": ("last:Q", ["q"]),
}

SELFTEST_TOP_NETS = {
    "clk": ("clk", ["launch:CLK", "capture:CLK", "u_element0:clk", "u_element1:clk"]),
    "rst_n": ("rst_n", ["launch:RESET_B", "capture:RESET_B", "u_element0:rst_n", "u_element1:rst_n"]),
    "din": ("din", ["launch:D"]),
    "t0": ("launch:Q", ["u_element0:d"]),
    "e0": ("u_element0:q", ["u_element1:d"]),
    "e1": ("u_element1:q", ["capture:D"]),
    "dout": ("capture:Q", ["dout"]),
}


def selftest_spef(design, nets, inputs, outputs):
    lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{design}"', '*DATE "0"', '*VENDOR "own"',
             '*PROGRAM "flat_timing selftest"', '*VERSION "1"', '*DESIGN_FLOW "PIN_CAP NONE"',
             "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 NS", "*C_UNIT 1 PF",
             "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
    lines += [f"{port} I" for port in inputs] + [f"{port} O" for port in outputs] + [""]
    for net, (driver, loads) in nets.items():
        lines.append(f"*D_NET {net} 0.020")
        lines.append("*CONN")
        for pin, direction in [(driver, "O" if ":" in driver else "I")] + [(load, "I" if ":" in load else "O")
                                                                           for load in loads]:
            lines.append(f"*{'I' if ':' in pin else 'P'} {pin} {direction}")
        lines.append("*CAP")
        lines.append(f"1 {driver} 0.010")
        for index, load in enumerate(loads):
            lines.append(f"{index + 2} {load} {0.010 / len(loads):.4f}")
        lines.append("*RES")
        for index, load in enumerate(loads):
            lines.append(f"{index + 1} {driver} {load} 50.0")
        lines += ["*END", ""]
    return "\n".join(lines)


def selftest(args):
    work = Path(args.work) / "flat_timing" / "selftest"
    work.mkdir(parents=True, exist_ok=True)
    files = {
        "st_element.v": SELFTEST_ELEMENT,
        "st_top.v": SELFTEST_TOP,
        "st_element.spef": selftest_spef("st_element", SELFTEST_ELEMENT_NETS, ["clk", "rst_n", "d"], ["q"]),
        "st_top.spef": selftest_spef("st_top", SELFTEST_TOP_NETS, ["clk", "rst_n", "din"], ["dout"]),
    }
    for name, text in files.items():
        (work / name).write_text(text)
    libs = liberty("slow", [])
    netlists = [work / "st_top.v", work / "st_element.v"]
    parasitics = [("", work / "st_top.spef"), ("u_element0", work / "st_element.spef"),
                  ("u_element1", work / "st_element.spef")]

    # A relaxed clock passes, and one of 0.5 ns with 1 ns of hold uncertainty fails both checks
    def constraints(name, period, hold):
        path = work / f"{name}.sdc"
        path.write_text(f"create_clock -name clk -period {period} [get_ports clk]\n"
                        f"set_clock_uncertainty -hold {hold} [get_clocks clk]\n"
                        "set_propagated_clock [all_clocks]\n"
                        "set_input_delay 0.5 -clock clk [get_ports {din rst_n}]\n"
                        "set_output_delay 0.5 -clock clk [get_ports dout]\n")
        return path

    verdict = Verdict("flat_timing_selftest")
    cases = [("good", 10.0, 0.05, True), ("bad", 0.5, 1.0, False)]
    for name, period, hold, passing in cases:
        sdc = constraints(name, period, hold)
        case = Verdict(f"flat_timing_selftest_{name}")
        try:
            results = {("func", "slow"): run_session(name, libs, netlists, "st_top", parasitics, sdc, [], work)}
        except CannotRun as problem:
            verdict.item(f"case_{name}", False, f"could not run: {problem}")
            continue
        print(f"-- case {name}: clock {period} ns, hold uncertainty {hold} ns")
        judge("st_top", results, case, work)
        failed = [key for key in case.failed if "setup" in key or "hold" in key]
        expected = [] if passing else ["st_top_setup_func_slow", "st_top_hold_func_slow"]
        verdict.item(f"case_{name}", sorted(failed) == sorted(expected),
                     f"failed items {failed or 'none'}, expected {expected or 'none'}")

    # A missing SPEF must stop the run, never pass it
    try:
        run_session("missing", libs, netlists, "st_top", [("", work / "absent.spef")],
                    constraints("missing", 10.0, 0.05), [], work)
        verdict.item("case_missing_spef", False, "the session ran without its SPEF")
    except CannotRun as problem:
        verdict.item("case_missing_spef", True, f"cannot run, as expected ({problem})")
    verdict.finish()


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Flat timing of the final netlists in sta")
    parser.add_argument("--level", choices=LEVELS, default=TOP)
    parser.add_argument("--mode", choices=MODES, action="append")
    parser.add_argument("--corner", choices=("slow", "fast"), action="append")
    parser.add_argument("--source", choices=("auto", "signoff", "flow"), default="auto",
                        help="sign-off's export or the flow's 6_final.odb, extracted here")
    parser.add_argument("--extra-sdc", help="a file sourced after the level's SDC")
    parser.add_argument("--paths", type=int, default=5)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--work", default=str(WORK))
    parser.add_argument("--selftest", action="store_true")
    variant_option(parser)
    args = parser.parse_args()
    set_variants(args.variant)

    if args.selftest:
        selftest(args)
        return
    verdict = Verdict(f"flat_timing_{args.level}")
    try:
        time_level(args.level, args.mode or list(MODES), args.corner or ["slow", "fast"], args, verdict)
    except CannotRun as problem:
        verdict.error(f"cannot run: {problem}")
    verdict.finish()


if __name__ == "__main__":
    main()
