#!/usr/bin/env python3
# ==============================================================================
# clock_report.py
# Clock skew and insertion delay of both levels
# ==============================================================================

import argparse
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from checklib import Verdict
from flat_timing import (ELEMENT, ELEMENT_INSTANCES, LAYER_RC, LEVELS, ROOT, TOP, WORK, CannotRun, extract,
                         liberty, macros_in, orfs_results, require, run_tool, set_variants, tcl_list,
                         variant_option)

CLOCKS = {ELEMENT: ["clk"], TOP: ["clk", "hclk"]}
CORNER_NAMES = ("slow", "typ", "fast")

# Clock tree targets of the plan (Table 16), routed, at the slow corner:
# mean register latency and skew in ns, and the element registers' offset
# from the top's mean.
TARGET_CORNER = "slow"
TARGETS = {(ELEMENT, "clk"): (1.5, 0.20), (TOP, "clk"): (2.5, 0.40), (TOP, "hclk"): (1.6, 0.20)}
BALANCE_TARGET = 0.20

# Latencies are the mean of early and late arrival at each clock pin, as the
# SDC helper takes them for the port budgets. Skew is the spread of those
# latencies over the registers, so clock gates and macros do not count.
SESSION = """\
if {{[catch {{
    define_corners {corner}
    foreach lib {libs} {{ read_liberty -corner {corner} $lib }}
    read_db {odb}
    set ::clock_tree_built 1

    # The parasitics go first, because the SDC picks its reference registers
    # from the clock arrivals as it is read
    {parasitics}
    read_sdc {sdc}
    {extra}

    # Registers
    foreach clock {clocks} {{
        if {{[get_clocks -quiet $clock] eq ""}} {{
            puts "clock $clock none"
            continue
        }}
        lassign [::clock_arrival::measure $clock] name pins means
        set values {{}}
        dict for {{pin corners}} $pins {{
            if {{[dict exists $corners {corner}]}} {{ lappend values [dict get $corners {corner}] }}
        }}
        if {{![llength $values]}} {{
            puts "clock $clock registers 0"
            continue
        }}
        set mean [expr {{[tcl::mathop::+ {{*}}$values] / [llength $values]}}]
        puts [format "clock %s registers %d %.4f %.4f %.4f" $clock [llength $values] \\
            [expr {{1e9 * [tcl::mathfunc::min {{*}}$values]}}] [expr {{1e9 * $mean}}] \\
            [expr {{1e9 * [tcl::mathfunc::max {{*}}$values]}}]]
    }}

    # Clock pins of macros and hardened blocks
    foreach inst [[ord::get_db_block] getInsts] {{
        if {{![[$inst getMaster] isBlock]}} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {{
            if {{[sta::pin_direction $pin] ne "input" || ![sta::is_clock $pin]}} continue
            set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            dict for {{clock corners}} $arrival {{
                puts [format "macro %s %s %s %.4f" [get_full_name $pin] [[$inst getMaster] getName] $clock \\
                    [expr {{1e9 * [dict get $corners {corner}]}}]]
            }}
        }}
    }}
    report_clock_skew
}} message]}} {{
    puts "clock error $message"
    exit 1
}}
puts "clock end"
"""

REGISTER_LINE = re.compile(r"^clock (\w+) registers (\d+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)$")
EMPTY_LINE = re.compile(r"^clock (\w+) (none|registers 0)$")
MACRO_LINE = re.compile(r"^macro (\S+) (\S+) (\w+) (-?[\d.]+)$")


def parse(output, log):
    clocks = {}
    macros = []
    for line in output.splitlines():
        text = line.strip()
        match = REGISTER_LINE.match(text)
        if match:
            clocks[match.group(1)] = {"registers": int(match.group(2)), "min": float(match.group(3)),
                                      "mean": float(match.group(4)), "max": float(match.group(5))}
            continue
        match = EMPTY_LINE.match(text)
        if match:
            clocks[match.group(1)] = None
            continue
        match = MACRO_LINE.match(text)
        if match:
            macros.append({"pin": match.group(1), "master": match.group(2), "clock": match.group(3),
                           "latency": float(match.group(4))})
            continue
        if text.startswith(("clock ", "macro ")) and text != "clock end":
            raise CannotRun(f"unparsed line in {log}: {text}")
    return clocks, macros


def measure(level, corner, database, work, stage="route", extra_sdc=None):
    require(database, f"{level} database")
    macros = macros_in(database)
    libs = liberty(corner, macros, element_view=(level == TOP))
    sdc = require(ROOT / "constraints" / f"{level}.func.sdc", "constraints")
    if stage == "route":
        _, spefs = extract(level, database, work.parent)
        parasitics = f"read_spef -corner {corner} {spefs[corner]}"
    else:
        parasitics = f"source {require(LAYER_RC[level], 'layer RC of the flow')}\n    estimate_parasitics -placement"
    name = f"{level}_{stage}_{corner}"
    script = work / f"{name}.tcl"
    work.mkdir(parents=True, exist_ok=True)
    script.write_text(SESSION.format(corner=corner, libs=tcl_list(libs), odb=database, sdc=sdc,
                                     extra=f"source {extra_sdc}" if extra_sdc else "", parasitics=parasitics,
                                     clocks=tcl_list(CLOCKS[level])))
    log = work / f"{name}.log"
    output = run_tool(["openroad", "-no_init", "-threads", "1", "-exit", str(script)], log, end_mark="clock end")
    return parse(output, log)


# ==============================================================================
# Report
# ==============================================================================

def report(results, verdict, table):
    lines = ["Clock trees", "===========", "",
             "Register clock latency (insertion delay) and skew, from the routed databases with extracted",
             "parasitics and propagated clocks. Latency is the mean of early and late arrival at each pin.", "",
             ".. table:: Register latency and skew", "",
             "   ===========  =====  ======  =========  ========  =========  ========  =========",
             "   Level        Clock  Corner  Registers  Min (ns)  Mean (ns)  Max (ns)  Skew (ns)",
             "   ===========  =====  ======  =========  ========  =========  ========  ========="]
    macro_rows = []
    for (level, corner), (clocks, macros, problem) in results.items():
        for clock in CLOCKS[level]:
            key = f"{level}_{clock}_{corner}"
            figures = clocks.get(clock) if clocks else None
            if problem or figures is None:
                verdict.item(key, False, f"no register latency: {problem or 'the clock reaches no register'}")
                lines.append(f"   {level:11}  {clock:5}  {corner:6}  {'none':>9}  {'':8}  {'':9}  {'':8}  {'':9}")
                continue
            skew = figures["max"] - figures["min"]
            verdict.item(key, True, f"{figures['registers']} registers, latency {figures['min']:.3f} to "
                                    f"{figures['max']:.3f} ns, mean {figures['mean']:.3f} ns, skew {skew:.3f} ns")
            lines.append(f"   {level:11}  {clock:5}  {corner:6}  {figures['registers']:9d}  {figures['min']:8.3f}  "
                         f"{figures['mean']:9.3f}  {figures['max']:8.3f}  {skew:9.3f}")
        for macro in macros or []:
            if macro["master"].startswith("RM_IHPSG13"):
                macro_rows.append((level, corner, macro))
    lines += ["   ===========  =====  ======  =========  ========  =========  ========  =========", ""]

    if macro_rows:
        lines += ["The SRAM clock pins are given against the mean register latency of the same level.", "",
                  ".. table:: SRAM clock pins", "",
                  "   ===========  ======  ========================================  ============  ===========",
                  "   Level        Corner  Pin                                       Latency (ns)  Offset (ns)",
                  "   ===========  ======  ========================================  ============  ==========="]
        for level, corner, macro in macro_rows:
            clocks = results[level, corner][0]
            mean = clocks[macro["clock"]]["mean"] if clocks.get(macro["clock"]) else None
            offset = f"{macro['latency'] - mean:11.3f}" if mean is not None else f"{'n/a':>11}"
            lines.append(f"   {level:11}  {corner:6}  {macro['pin']:40}  {macro['latency']:12.3f}  {offset}")
        lines += ["   ===========  ======  ========================================  ============  ===========", ""]

    balance, offsets = balance_rows(results, verdict)
    lines += target_rows(results, offsets, verdict)
    if balance:
        lines += ["The top balances its own registers against the element registers, which are reached",
                  "through the element clock pin and then the element insertion delay.", "",
                  ".. table:: Element latency seen from the top", "",
                  "   ======  ==========  ========  =============  ============  ==========  ===========",
                  "   Corner  Instance    Pin (ns)  Element (ns)  Sum (ns)      Top (ns)    Offset (ns)",
                  "   ======  ==========  ========  =============  ============  ==========  ==========="]
        lines += balance
        lines += ["   ======  ==========  ========  =============  ============  ==========  ===========", ""]
    table.parent.mkdir(parents=True, exist_ok=True)
    table.write_text("\n".join(lines))
    print(f"table: {table}")


def target_rows(results, offsets, verdict, targets=TARGETS, balance_target=BALANCE_TARGET):
    """Judges the slow corner's figures against the plan's targets, for the levels that were measured."""
    rows = []
    for (level, clock), (mean_target, skew_target) in targets.items():
        if (level, TARGET_CORNER) not in results:
            continue
        clocks, _, problem = results[level, TARGET_CORNER]
        figures = clocks.get(clock) if clocks else None
        for figure, target in (("mean", mean_target), ("skew", skew_target)):
            key = f"target_{level}_{clock}_{figure}"
            if problem or figures is None:
                verdict.item(key, False, f"no {TARGET_CORNER} figures to judge: {problem or 'no registers'}")
                continue
            value = figures["mean"] if figure == "mean" else figures["max"] - figures["min"]
            verdict.item(key, value <= target, f"{figure} {value:.3f} ns against at most {target:.2f} ns")
            rows.append(f"   {level:11}  {clock:5}  {figure:6}  {value:10.3f}  {target:10.2f}")
    if TARGET_CORNER in offsets:
        key = "target_balance"
        worst = max(offsets[TARGET_CORNER], key=abs) if offsets[TARGET_CORNER] else None
        if worst is None:
            verdict.item(key, False, "no element offsets to judge")
        else:
            verdict.item(key, abs(worst) <= balance_target,
                         f"element registers up to {worst:+.3f} ns from the top's mean, within {balance_target:.2f} ns")
            rows.append(f"   {'dfp_top':11}  {'clk':5}  {'offset':6}  {worst:+10.3f}  {balance_target:10.2f}")
    elif any(level == TOP for level, corner in results if corner == TARGET_CORNER) and \
            any(level == ELEMENT for level, corner in results if corner == TARGET_CORNER):
        verdict.item("target_balance", False, "no element offsets to judge")
    if not rows:
        return []
    return [f"The targets of the plan are judged at the {TARGET_CORNER} corner. Offset is the element",
            "registers' largest distance from the top's mean register latency.", "",
            ".. table:: Clock tree targets", "",
            "   ===========  =====  ======  ==========  ==========",
            "   Level        Clock  Figure  Value (ns)  Target (ns)",
            "   ===========  =====  ======  ==========  =========="] + rows + \
           ["   ===========  =====  ======  ==========  ==========", ""]


def balance_rows(results, verdict):
    rows = []
    offsets_by_corner = {}
    corners = sorted({corner for level, corner in results if level == TOP})
    for corner in corners:
        if (ELEMENT, corner) not in results:
            continue
        top_clocks, top_macros, top_problem = results[TOP, corner]
        element_clocks, _, element_problem = results[ELEMENT, corner]
        key = f"balance_{corner}"
        if top_problem or element_problem or not top_clocks.get("clk") or not element_clocks.get("clk"):
            verdict.item(key, False, "no data for the balance of the top against the elements")
            continue
        inside = element_clocks["clk"]["mean"]
        top_mean = top_clocks["clk"]["mean"]
        pins = {macro["pin"].split("/")[0]: macro["latency"] for macro in top_macros
                if macro["master"] == ELEMENT and macro["clock"] == "clk"}
        missing = [name for name in ELEMENT_INSTANCES if name not in pins]
        if missing:
            verdict.item(key, False, f"no clock latency at {', '.join(missing)}")
            continue
        offsets = []
        for name in ELEMENT_INSTANCES:
            total = pins[name] + inside
            offsets.append(total - top_mean)
            rows.append(f"   {corner:6}  {name:10}  {pins[name]:8.3f}  {inside:13.3f}  {total:12.3f}  "
                        f"{top_mean:10.3f}  {total - top_mean:11.3f}")
        verdict.item(key, True, f"element registers {min(offsets):+.3f} to {max(offsets):+.3f} ns "
                                f"against the top's mean latency of {top_mean:.3f} ns")
        offsets_by_corner[corner] = offsets
    return rows, offsets_by_corner


def run(levels, corners, work, stage, extra_sdc=None, jobs=4):
    database = {"route": "6_final.odb", "cts": "4_cts.odb"}[stage]
    runs = [(level, corner) for level in levels for corner in corners]

    def one(run):
        level, corner = run
        try:
            clocks, macros = measure(level, corner, orfs_results(level) / database, work / "clock_report", stage,
                                     extra_sdc)
            return run, (clocks, macros, None)
        except CannotRun as problem:
            return run, (None, None, str(problem))

    # Extraction is shared by the corners of a level, so it runs once ahead of them
    for level in levels:
        if stage == "route" and (orfs_results(level) / database).is_file():
            try:
                extract(level, orfs_results(level) / database, work)
            except CannotRun:
                pass  # each corner's session reports it
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        return dict(pool.map(one, runs))


# ==============================================================================
# Self-test
# ==============================================================================

def selftest(args):
    verdict = Verdict("clock_report_selftest")
    work = Path(args.work) / "clock_report" / "selftest"
    work.mkdir(parents=True, exist_ok=True)

    # A stopped clock reaches no register, and that must fail
    stopped = work / "stopped.sdc"
    stopped.write_text("set_case_analysis 0 [get_ports clk]\n")
    for label, extra, failing in (("running", None, False), ("stopped", stopped, True)):
        results = run([ELEMENT], ["typ"], work, "cts", extra, 1)
        case = Verdict(f"clock_report_{label}")
        report(results, case, work / f"{label}.rst")
        verdict.item(f"case_{label}", bool(case.failed) == failing,
                     f"failed {case.failed or 'none'}, expected {'a failure' if failing else 'none'}")

    # Figures over the plan's targets must fail, and figures within them pass
    targets = {("selftest_level", "clk"): (1.5, 0.20)}
    for label, low, mean, high, offset, failing in (("within_targets", 1.30, 1.40, 1.45, 0.10, False),
                                                    ("late_mean", 1.50, 1.60, 1.65, 0.10, True),
                                                    ("wide_skew", 1.10, 1.40, 1.45, 0.10, True),
                                                    ("far_element", 1.30, 1.40, 1.45, -0.25, True)):
        results = {("selftest_level", "slow"): ({"clk": {"registers": 8, "min": low, "mean": mean, "max": high}},
                                                [], None)}
        case = Verdict(f"clock_report_{label}")
        target_rows(results, {"slow": [offset, 0.0]}, case, targets)
        verdict.item(f"case_{label}", bool(case.failed) == failing,
                     f"failed {case.failed or 'none'}, expected {'a failure' if failing else 'none'}")

    # A missing routed database is no pass
    results = {(ELEMENT, "typ"): (None, None, "missing dfp_element database")}
    case = Verdict("clock_report_missing", use_pending=False)
    report(results, case, work / "missing.rst")
    verdict.item("case_missing", case.failed == ["dfp_element_clk_typ"], f"failed {case.failed}")
    verdict.finish()


def main():
    parser = argparse.ArgumentParser(description="Clock latency and skew of the routed levels")
    parser.add_argument("--level", choices=LEVELS, action="append")
    parser.add_argument("--corner", choices=CORNER_NAMES, action="append")
    parser.add_argument("--stage", choices=("route", "cts"), default="route",
                        help="cts times 4_cts.odb with estimated parasitics, while the routed one is missing")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--work", default=str(WORK))
    parser.add_argument("--selftest", action="store_true")
    variant_option(parser)
    args = parser.parse_args()
    set_variants(args.variant)

    if args.selftest:
        selftest(args)
        return
    work = Path(args.work)
    results = run(args.level or list(LEVELS), args.corner or list(CORNER_NAMES), work, args.stage, jobs=args.jobs)
    verdict = Verdict("clock_report")
    if args.stage != "route":
        print(f"note: {args.stage} database with estimated parasitics, not the routed design")
    report(results, verdict, work / ("clock_report.rst" if args.stage == "route" else f"clock_report_{args.stage}.rst"))
    verdict.finish()


if __name__ == "__main__":
    main()
