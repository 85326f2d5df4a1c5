#!/usr/bin/env python3
# ==============================================================================
# stage_guards.py
# Setup guards at placement, clock tree and routing
# ==============================================================================

import argparse
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from checklib import Verdict
from flat_timing import (ELEMENT, LAYER_RC, LEVELS, ROOT, TOP, WORK, CannotRun, extract, liberty, macros_in,
                         orfs_results, require, run_tool, set_variants, tcl_list, variant_option,
                         worst_endpoints)

# Stage, database, guard in ns
STAGES = [
    ("place", "3_place.odb", 0.4),
    ("cts", "4_cts.odb", 0.2),
    ("route", "6_final.odb", 0.0),
]

SESSION = """\
if {{[catch {{
    define_corners slow
    foreach lib {libs} {{ read_liberty -corner slow $lib }}
    read_db {odb}
    {clock_tree}

    # The parasitics go first, because the SDC picks its reference registers
    # from the clock arrivals as it is read
    {parasitics}
    read_sdc {sdc}
    {extra}
    puts "stage setup_wns [format %.4f [sta::worst_slack -max -scene slow]]"
    puts "stage setup_tns [format %.4f [sta::total_negative_slack -max -scene slow]]"
    report_checks -path_delay max -scenes slow -format end -group_path_count 1
    report_checks -path_delay max -scenes slow -group_path_count 3 -digits 3 > {paths}
}} message]}} {{
    puts "stage error $message"
    exit 1
}}
puts "stage end"
"""

ESTIMATED = "source {layer_rc}\n    estimate_parasitics -placement"
EXTRACTED = "read_spef -corner slow {spef}"

FIGURE_LINE = re.compile(r"^stage (setup_wns|setup_tns) (-?[\d.]+|-?inf)$")


def parse(output, log):
    figures = {}
    for line in output.splitlines():
        match = FIGURE_LINE.match(line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
        elif line.startswith("stage ") and line.strip() != "stage end":
            raise CannotRun(f"unparsed line: {line.strip()}")
    if "setup_wns" not in figures:
        raise CannotRun(f"no setup slack in {log}")
    if abs(figures["setup_wns"]) > 1e6:
        raise CannotRun(f"no constrained path in {log}")
    figures["endpoint"] = worst_endpoints(output).get("max", "no path")
    return figures


def time_stage(level, stage, database, work, extra_sdc=None):
    work.mkdir(parents=True, exist_ok=True)
    require(database, f"{level} {stage} database")
    macros = macros_in(database)
    libs = liberty("slow", macros, element_view=(level == TOP))
    sdc = require(ROOT / "constraints" / f"{level}.func.sdc", "constraints")
    if stage == "route":
        _, spefs = extract(level, database, work.parent)
        parasitics = EXTRACTED.format(spef=spefs["slow"])
    else:
        parasitics = ESTIMATED.format(layer_rc=require(LAYER_RC[level], "layer RC of the flow"))
    name = f"{level}_{stage}"
    script = work / f"{name}.tcl"
    script.write_text(SESSION.format(
        libs=tcl_list(libs), odb=database, sdc=sdc, parasitics=parasitics,
        clock_tree="" if stage == "place" else "set ::clock_tree_built 1",
        extra=f"source {extra_sdc}" if extra_sdc else "", paths=work / f"{name}.paths.txt"))
    log = work / f"{name}.log"
    output = run_tool(["openroad", "-no_init", "-threads", "1", "-exit", str(script)], log, end_mark="stage end")
    return parse(output, log)


def judge(rows, verdict, table):
    lines = ["Stage guards", "============", "",
             "Worst setup slack of the functional mode at the slow corner, for each level and stage.", "",
             ".. table:: Setup slack against the stage guards", "",
             "   ===========  =====  ========  ==========  =======",
             "   Level        Stage  WNS (ns)  Guard (ns)  Result",
             "   ===========  =====  ========  ==========  ======="]
    for level, stage, guard, figures, problem in rows:
        key = f"{level}_{stage}_guard"
        if problem:
            verdict.item(key, False, f"cannot run: {problem}")
            lines.append(f"   {level:11}  {stage:5}  {'n/a':>8}  {guard:10.1f}  no data")
            continue
        slack = figures["setup_wns"]
        met = slack >= guard
        verdict.item(key, met, f"WNS {slack:.3f} ns against a guard of {guard:.1f} ns, worst {figures['endpoint']}")
        lines.append(f"   {level:11}  {stage:5}  {slack:8.3f}  {guard:10.1f}  {'met' if met else 'missed'}")
    lines += ["   ===========  =====  ========  ==========  =======", ""]
    table.parent.mkdir(parents=True, exist_ok=True)
    table.write_text("\n".join(lines))
    print(f"table: {table}")


def run(levels, stages, work, extra_sdc=None, jobs=4):
    runs = [(level, stage, database, guard) for level in levels
            for stage, database, guard in STAGES if stage in stages]

    def one(run):
        level, stage, database, guard = run
        try:
            figures = time_stage(level, stage, orfs_results(level) / database, work / "stage_guards", extra_sdc)
            return level, stage, guard, figures, None
        except CannotRun as problem:
            return level, stage, guard, None, str(problem)

    # Extraction is cached for each level, so it runs once ahead of the sessions
    for level in levels:
        routed = orfs_results(level) / "6_final.odb"
        if "route" in stages and routed.is_file():
            try:
                extract(level, routed, work)
            except CannotRun:
                pass  # the stage's own session reports it
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        return list(pool.map(one, runs))


# ==============================================================================
# Self-test
# ==============================================================================

def selftest(args):
    verdict = Verdict("stage_guards_selftest")
    work = Path(args.work) / "stage_guards" / "selftest"
    work.mkdir(parents=True, exist_ok=True)

    # A slack between zero and the guard must fail the guard
    case = Verdict("stage_guards_case", use_pending=False)
    rows = [("dfp_element", "place", 0.4, {"setup_wns": 0.35, "endpoint": "a"}, None),
            ("dfp_element", "cts", 0.2, {"setup_wns": 0.25, "endpoint": "b"}, None),
            ("dfp_element", "route", 0.0, None, "missing database")]
    judge(rows, case, work / "figures.rst")
    verdict.item("guard_and_missing", sorted(case.failed) == ["dfp_element_place_guard", "dfp_element_route_guard"],
                 f"failed {case.failed}, expected the placement guard and the missing database")

    # A session that stops before its figures is no pass
    try:
        parse("stage setup_tns 0.0\n", work / "truncated.log")
        verdict.item("truncated_session", False, "a log without slack was accepted")
    except CannotRun as problem:
        verdict.item("truncated_session", True, f"cannot run, as expected ({problem})")

    # The placed element, with setup uncertainty raised by 2 ns, must miss its guard
    extra = work / "tight.sdc"
    extra.write_text("set_clock_uncertainty -setup 2.25 [get_clocks clk]\n")
    base, tight = run([ELEMENT], ["place"], work, None, 2)[0], run([ELEMENT], ["place"], work, extra, 2)[0]
    for label, result in (("placed", base), ("tightened", tight)):
        if result[4]:
            verdict.error(f"cannot run the {label} element: {result[4]}")
    drop = base[3]["setup_wns"] - tight[3]["setup_wns"]
    case = Verdict("stage_guards_tight", use_pending=False)
    judge([tight], case, work / "tight.rst")
    verdict.item("tightened_placement", case.failed == ["dfp_element_place_guard"] and abs(drop - 2.0) < 0.05,
                 f"WNS {base[3]['setup_wns']:.3f} ns as placed, {tight[3]['setup_wns']:.3f} ns tightened")
    verdict.finish()


def main():
    parser = argparse.ArgumentParser(description="Setup guards of the flow's stage databases")
    parser.add_argument("--level", choices=LEVELS, action="append")
    parser.add_argument("--stage", choices=[stage for stage, _, _ in STAGES], action="append")
    parser.add_argument("--extra-sdc")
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
    rows = run(args.level or list(LEVELS), args.stage or [stage for stage, _, _ in STAGES], work,
               args.extra_sdc, args.jobs)
    verdict = Verdict("stage_guards")
    judge(rows, verdict, work / "stage_guards.rst")
    verdict.finish()


if __name__ == "__main__":
    main()
