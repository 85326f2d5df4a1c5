#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# xstate_check.py
# Four-state reset check of dfp_top and dfp_element
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

PROJECT_ROOT = Path(__file__).resolve().parent.parent
BUILD = PROJECT_ROOT / "build"

# Exit codes
PASS = 0
FAIL = 1
CANNOT_RUN = 2

# A working copy of the kit's cell models gets this delay (ns, the models' own
# unit) on every Q and Q_N buffer. As shipped, the flop models switch Q in the
# same time step as the clock, and a flop behind clock buffers then samples the
# new Q of a flop nearer the root, which loses a bit in a scan chain.
Q_DELAY_NS = 0.1

BENCHES = {
    "dfp_top": ("dfp_xstate_tb", "tb/xstate/dfp_xstate_tb.sv"),
    "dfp_element": ("dfp_element_xstate_tb", "tb/xstate/dfp_element_xstate_tb.sv"),
}

CONTROL_OUTPUTS = {
    "dfp_top": ["smp_ready", "res_valid", "irq", "hreadyout", "hresp", "scan_out"],
    "dfp_element": ["sample_hold", "phase_done", "overflow", "scan_out"],
}

DATA_OUTPUTS = {
    "dfp_top": ["res_data", "hrdata"],
    "dfp_element": ["transpose_data", "peak_lag", "peak_power", "peak_to_mean"],
}

# Self-test faults remove the first line that matches, which takes one output
# register out of its reset.
FAULTS = {
    "dfp_top": ("rtl/dfp_result.sv", r"^\s*res_valid\s*<=\s*1'b0;\s*$", "res_valid"),
    "dfp_element": ("rtl/dfp_element.sv", r"^\s*overflow\s*<=\s*1'b0;\s*$", "overflow"),
}

SIMULATION_TIMEOUT = 900

RESET_WRITE_BENCH   = ("dfp_reset_write_tb", "tb/xstate/dfp_reset_write_tb.sv")
RESET_WRITE_MACROS  = ["u_twiddle_ram", "u_replica_ram", "u_cal_ram0", "u_cal_ram1"]
RESET_WRITE_SIDES   = ["setup", "hold"]
RESET_WRITE_TIMEOUT = 120

# Table macro models and their timed pins
TABLE_MODELS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]
TIMED_PINS   = ["A_MEN", "A_WEN", "A_ADDR", "A_DIN", "A_BM"]


class CannotRun(Exception):
    pass


# -----------------------------------------------------------------------------
# Kit models
# -----------------------------------------------------------------------------

def kit_root():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CannotRun("PDK_ROOT is not set")
    root = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    if not root.is_dir():
        raise CannotRun(f"no kit at {root}")
    return root


def require_file(path):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"missing file {path}")
    return path


def cell_models(work, q_delay=True):
    """Kit cell models, with a Q delay in a copy in the work area."""
    verilog = kit_root() / "sg13g2_stdcell" / "verilog"
    source = require_file(verilog / "sg13g2_stdcell.v")
    primitives = require_file(verilog / "sg13g2_udp.v")
    if not q_delay:
        return [source, primitives]
    text = source.read_text()
    pattern = re.compile(r"^(\s*)buf\s*\(\s*(Q|Q_N)\s*,", re.MULTILINE)
    patched, count = pattern.subn(rf"\1buf #({Q_DELAY_NS}) (\2,", text)
    if count == 0:
        raise CannotRun(f"no Q buffer found to delay in {source}")
    work.mkdir(parents=True, exist_ok=True)
    target = work / "sg13g2_stdcell_qdelay.v"
    if not target.exists() or target.read_text() != patched:
        target.write_text(patched)
    return [target, primitives]


def sram_models(macros):
    """Kit models of the SRAM macros; hardened blocks in the list are skipped."""
    verilog = kit_root() / "sg13g2_sram" / "verilog"
    files = [require_file(verilog / f"{name}.v") for name in macros if name.startswith("RM_IHPSG13")]
    if files:
        files.append(require_file(verilog / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    return files


def design(level):
    path = require_file(PROJECT_ROOT / "designs" / f"{level}.json")
    return json.loads(path.read_text())


def rtl_files(level, root=PROJECT_ROOT):
    return [require_file(root / name) for name in design(level)["files"]]


# -----------------------------------------------------------------------------
# Netlist sources
# -----------------------------------------------------------------------------

MODULE_DEFINITION = re.compile(r"^\s*module\s+(\\\S+|\w+)", re.MULTILINE)
PROJECT_INSTANCE = re.compile(r"^\s*(dfp_\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\(", re.MULTILINE)


def netlist_sources(netlists):
    """Netlist files, with the RTL of any project block they leave undefined."""
    defined = set()
    used = set()
    for path in netlists:
        text = require_file(path).read_text()
        defined.update(MODULE_DEFINITION.findall(text))
        used.update(name for name, _ in PROJECT_INSTANCE.findall(text))
    files = list(netlists)
    notes = []
    for block in sorted(used - defined):
        if not (PROJECT_ROOT / "designs" / f"{block}.json").is_file():
            raise CannotRun(f"netlist instantiates {block}, which has no netlist and no design")
        for path in rtl_files(block):
            text = path.read_text()
            if not set(MODULE_DEFINITION.findall(text)) & defined:
                files.append(path)
        notes.append(f"{block} from RTL")
    return files, notes


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def require_tools(*tools):
    for tool in tools:
        if shutil.which(tool) is None:
            raise CannotRun(f"tool {tool} is not on PATH")


def compile_and_run(work, name, top, sources, timeout=SIMULATION_TIMEOUT, defines=(), plusargs=()):
    """Compile with Icarus and run; returns the simulation output."""
    require_tools("iverilog", "vvp")
    work = work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    image = work / f"{name}.vvp"
    compile_log = work / f"{name}.compile.log"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(image), "-s", top]
    command += [f"-D{define}" for define in defines]
    command += [str(path) for path in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    compile_log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        detail = errors[0] if errors else f"exit {result.returncode}"
        raise CannotRun(f"iverilog failed ({detail}), see {compile_log}")

    simulation_log = work / f"{name}.sim.log"
    try:
        result = subprocess.run(["vvp", "-n", str(image)] + list(plusargs), capture_output=True,
                                text=True, timeout=timeout, cwd=work)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"simulation timed out after {timeout} s")
    simulation_log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CannotRun(f"vvp exit {result.returncode}, see {simulation_log}")
    return result.stdout


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

RESULT_LINE = re.compile(r"^xstate (control|data) (\w+) ([0-9a-fA-FxXzZ]+) (\d+) (\d+)$")


def parse_results(output, level):
    results = {}
    ended = False
    for line in output.splitlines():
        if not line.startswith("xstate"):
            continue
        if line.startswith("xstate end"):
            ended = True
            continue
        match = RESULT_LINE.match(line.strip())
        if not match:
            raise CannotRun(f"unparsed bench line: {line}")
        kind, name, value, unknown, samples = match.groups()
        results[name] = (kind, value, int(unknown), int(samples))
    if not ended:
        raise CannotRun("simulation did not reach its end")
    for name in CONTROL_OUTPUTS[level] + DATA_OUTPUTS[level]:
        if name not in results:
            raise CannotRun(f"bench reported no result for {name}")
    return results


def run_check(level, sources, work, label, notes=()):
    """One simulation; returns the list of control outputs that failed."""
    top, bench = BENCHES[level]
    macros = design(level)["macros"]
    files = [require_file(PROJECT_ROOT / bench)] + list(sources)
    files += sram_models(macros) + cell_models(work)
    name = f"{level}_{label}".replace(" ", "_")
    output = compile_and_run(work, name, top, files)
    results = parse_results(output, level)

    print(f"{level} {label}" + "".join(f", {note}" for note in notes))
    print(f"  {'output':<16}{'kind':<9}{'value after reset':<22}{'unknown':>9}{'samples':>9}  result")
    failed = []
    for name in CONTROL_OUTPUTS[level] + DATA_OUTPUTS[level]:
        kind, value, unknown, samples = results[name]
        value_unknown = re.search(r"[xXzZ]", value) is not None
        if kind == "control":
            bad = unknown > 0 or value_unknown or samples == 0
            verdict = "FAIL" if bad else "pass"
            if bad:
                failed.append(name)
        else:
            verdict = "unknown bits" if unknown or value_unknown else "known"
        print(f"  {name:<16}{kind:<9}{value:<22}{unknown:>9}{samples:>9}  {verdict}")
    return failed


def level_sources(level, netlists):
    if netlists:
        files, notes = netlist_sources(netlists)
        return files, notes, "netlist"
    return rtl_files(level), [], "rtl"


# -----------------------------------------------------------------------------
# Core reset against a table write
# -----------------------------------------------------------------------------

SETUPHOLD = re.compile(r"\$setuphold\s*\(\s*posedge\s+A_CLK\b[^,]*,\s*(?:posedge|negedge)\s+(\w+)\s*,"
                       r"\s*([0-9.]+)\s*,\s*([0-9.]+)")

NUMBER = r"(-?[0-9.]+)"
RESET_WRITE_LINES = {
    "kit":       r"kit setup (\d+) hold (\d+)",
    "calibrate": rf"calibrate (\w+) cycles (\d+) valid {NUMBER} edge {NUMBER}",
    "violation": rf"violation (\w+) (A_\w+) (setup|hold) change {NUMBER} edge {NUMBER}",
    "mismatch":  r"mismatch (\w+) (bus word|array entry) (\d+) reads (\w+) expected (\w+)",
    "response":  r"response (\w+) word (\d+) (.+) (OKAY|ERROR|UNKNOWN) expected (OKAY|ERROR)",
    "fault":     r"fault (\w+) (.+)",
    "inject":    rf"inject (\w+) (A_\w+) edge {NUMBER} word (\d+)",
    "scenario":  rf"scenario (\w+) (setup|hold) reset {NUMBER} edge {NUMBER} failures (\d+)",
    "abort":     r"abort (.+)",
    "end":       rf"end {NUMBER} failures (\d+)",
}
RESET_WRITE_LINES = {kind: re.compile(rf"^reset-write {text}$") for kind, text in RESET_WRITE_LINES.items()}
FAILURE_KINDS = ("violation", "mismatch", "response", "fault")


def kit_pin_window():
    """Largest setup and hold (ps) of the timed pins in the table macros' kit models."""
    verilog = kit_root() / "sg13g2_sram" / "verilog"
    setup = hold = 0.0
    for model in TABLE_MODELS:
        path = require_file(verilog / f"{model}.v")
        found = set()
        for pin, pin_setup, pin_hold in SETUPHOLD.findall(path.read_text()):
            if pin in TIMED_PINS:
                found.add(pin)
                setup = max(setup, float(pin_setup))
                hold = max(hold, float(pin_hold))
        missing = [pin for pin in TIMED_PINS if pin not in found]
        if missing:
            raise CannotRun(f"no setup and hold for {', '.join(missing)} in the specify block of {path}")
    if setup <= 0.0 or hold <= 0.0:
        raise CannotRun("the kit models give no positive setup and hold for the table macros")
    return round(setup * 1000), round(hold * 1000)


def parse_reset_write(output, setup_ps, hold_ps):
    lines = {kind: [] for kind in RESET_WRITE_LINES}
    for line in output.splitlines():
        line = line.strip()
        if not line.startswith("reset-write"):
            continue
        for kind, pattern in RESET_WRITE_LINES.items():
            match = pattern.match(line)
            if match:
                lines[kind].append((line, match.groups()))
                break
        else:
            raise CannotRun(f"unparsed bench line: {line}")

    # Failures seen before a stop are shown with it
    if lines["abort"] or not lines["end"]:
        for kind in FAILURE_KINDS:
            for line, _ in lines[kind]:
                print(f"  {line}")
    if lines["abort"]:
        raise CannotRun(f"bench stopped: {lines['abort'][0][1][0]}")
    if not lines["end"]:
        raise CannotRun("simulation did not reach its end")
    if [groups for _, groups in lines["kit"]] != [(str(setup_ps), str(hold_ps))]:
        raise CannotRun("bench did not report the kit setup and hold it was given")
    scenarios = {(groups[0], groups[1]): groups for _, groups in lines["scenario"]}
    for macro in RESET_WRITE_MACROS:
        for side in RESET_WRITE_SIDES:
            if (macro, side) not in scenarios:
                raise CannotRun(f"bench reported no {side} scenario for {macro}")
    counted = sum(len(lines[kind]) for kind in FAILURE_KINDS)
    reported = int(lines["end"][0][1][1])
    if counted != reported:
        raise CannotRun(f"bench counts {reported} failures but printed {counted} failure lines")
    return lines, scenarios


def run_reset_write(work, label, defines=()):
    """One run of the reset-write bench on the RTL; returns its parsed lines."""
    top, bench = RESET_WRITE_BENCH
    setup_ps, hold_ps = kit_pin_window()
    files = [require_file(PROJECT_ROOT / bench)] + rtl_files("dfp_top")
    files += sram_models(design("dfp_top")["macros"]) + cell_models(work)
    name = f"dfp_top_reset_write_{label}".replace(" ", "_")
    output = compile_and_run(work, name, top, files, timeout=RESET_WRITE_TIMEOUT, defines=defines,
                             plusargs=[f"+setup_ps={setup_ps}", f"+hold_ps={hold_ps}"])
    lines, scenarios = parse_reset_write(output, setup_ps, hold_ps)

    print(f"dfp_top reset during a table write, {label}, kit window "
          f"{setup_ps / 1000:.3f} ns setup, {hold_ps / 1000:.3f} ns hold")
    print(f"  {'macro':<16}{'side':<8}{'reset (ns)':>12}{'edge (ns)':>12}{'failures':>10}  result")
    for macro in RESET_WRITE_MACROS:
        for side in RESET_WRITE_SIDES:
            _, _, reset, edge, failures = scenarios[(macro, side)]
            verdict = "FAIL" if int(failures) else "pass"
            print(f"  {macro:<16}{side:<8}{float(reset):>12.3f}{float(edge):>12.3f}"
                  f"{int(failures):>10}  {verdict}")
    failed = [line for kind in FAILURE_KINDS for line, _ in lines[kind]]
    for line in failed:
        print(f"  {line}")
    return lines, failed


def reset_write_selftest(work):
    """Move one twiddle address pin inside the setup window of a clean write; both checks must fail."""
    lines, failed = run_reset_write(work / "selftest", "rtl with injected pin change",
                                    defines=["INJECT_PIN_CHANGE"])
    if not lines["inject"]:
        raise CannotRun("the bench injected no pin change")
    _, (macro, pin, edge, word) = lines["inject"][0]
    flagged = any(groups[0] == macro and groups[1] == pin and groups[2] == "setup"
                  and abs(float(groups[4]) - float(edge)) < 0.001
                  for _, groups in lines["violation"])
    misplaced = any(groups[0] == macro and groups[1] == "bus word" and groups[2] == word
                    for _, groups in lines["mismatch"])
    print(f"dfp_top reset-write self-test: {pin} of {macro} changed inside the setup window of the edge "
          f"at {float(edge):.3f} ns, diverting the write to word {word}")
    print(f"dfp_top reset-write self-test: pin check {'flagged it' if flagged else 'did not flag it'}, "
          f"read-back {'flagged word ' + word if misplaced else 'did not flag word ' + word}")
    return flagged and misplaced and bool(failed)


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

def selftest(level, work):
    """Take one output register out of reset in a copy and expect the check to fail."""
    file_name, pattern, output = FAULTS[level]
    copy_root = work / "selftest" / level
    if copy_root.exists():
        shutil.rmtree(copy_root)
    for name in design(level)["files"]:
        target = copy_root / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(require_file(PROJECT_ROOT / name), target)

    faulty = copy_root / file_name
    lines = faulty.read_text().splitlines(keepends=True)
    matcher = re.compile(pattern)
    hit = next((index for index, line in enumerate(lines) if matcher.match(line)), None)
    if hit is None:
        raise CannotRun(f"self-test fault not applicable: no line matching {pattern} in {file_name}")
    removed = lines.pop(hit).strip()
    faulty.write_text("".join(lines))
    print(f"{level} self-test: removed '{removed}' from line {hit + 1} of {file_name} in {copy_root}")

    failed = run_check(level, rtl_files(level, copy_root), work / "selftest", "rtl with fault")
    if output in failed:
        print(f"{level} self-test: check failed on {output} as expected")
        return True
    print(f"{level} self-test: check did not flag {output}")
    return False


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of the project's levels")
    parser.add_argument("--level", choices=["dfp_top", "dfp_element", "all"], default="all")
    parser.add_argument("--netlist", action="append", type=Path, default=[],
                        help="synthesized netlist of the level, repeatable; RTL when not given")
    parser.add_argument("--work", type=Path, default=BUILD / "ownsim" / "xstate")
    parser.add_argument("--selftest", action="store_true",
                        help="run on an RTL copy with one reset removed, and the reset-write bench with an "
                             "injected pin change, and expect failures")
    parser.add_argument("--bench", choices=["outputs", "reset-write", "all"],
                        help="unknown outputs after reset, core reset against a table write (dfp_top RTL "
                             "only), or both; default both on RTL and outputs on a netlist")
    args = parser.parse_args()

    levels = ["dfp_element", "dfp_top"] if args.level == "all" else [args.level]
    if args.netlist and len(levels) != 1:
        parser.error("--netlist needs a single --level")
    top_rtl = "dfp_top" in levels and not args.netlist
    outputs = args.bench in (None, "outputs", "all")
    reset_write = args.bench in ("reset-write", "all") or (args.bench is None and top_rtl)
    if reset_write and not top_rtl:
        parser.error("the reset-write bench runs on the dfp_top RTL only")
    if "dfp_top" in levels and args.netlist:
        print("dfp_top netlist: outputs bench only, the reset-write bench runs on the RTL")

    try:
        if args.selftest:
            results = [selftest(level, args.work) for level in levels] if outputs else []
            if reset_write:
                results.append(reset_write_selftest(args.work / "reset_write"))
            passed = all(results)
            print("xstate self-test " + ("PASSED" if passed else "FAILED"))
            return PASS if passed else FAIL

        failed = []
        problems = []
        if outputs:
            for level in levels:
                sources, notes, label = level_sources(level, [path.resolve() for path in args.netlist])
                failed += [f"{level}.{name}" for name in run_check(level, sources, args.work, label, notes)]
        if failed:
            problems.append("unknown control outputs " + ", ".join(failed))
        if reset_write:
            _, write_failures = run_reset_write(args.work / "reset_write", "rtl")
            if write_failures:
                problems.append(f"{len(write_failures)} failures with a core reset against a table write")
    except CannotRun as problem:
        print(f"xstate check CANNOT RUN: {problem}")
        return CANNOT_RUN

    if problems:
        print("xstate check FAILED: " + "; ".join(problems))
        return FAIL
    print("xstate check PASSED")
    return PASS


if __name__ == "__main__":
    sys.exit(main())
