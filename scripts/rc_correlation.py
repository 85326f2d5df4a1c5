#!/usr/bin/env python3
# ==============================================================================
# rc_correlation.py
# Flow's per-layer RC against extraction
# ==============================================================================
#
# Each routed net with at least 90% of its wire length on one layer is given
# to that layer, and the flow's per-unit values (and via resistances) are
# summed over its routed segments as the estimate. The extraction's SPEF
# totals of the same nets, at the nominal corner, are summed as the reference.

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from checklib import Verdict
from flat_timing import (LAYER_RC, LEVELS, TECH, WORK, CannotRun, extract, orfs_results, require, run_tool,
                         set_variants, variant_option)

LIMIT_PCT = 5.0
DOMINANT_SHARE = 0.9
MIN_LENGTH_UM = 20.0
MIN_NETS = 20
MISSING_SHARE = 0.01

STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
         "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
METALS = STACK[0::2]
CUTS = STACK[1::2]


# ==============================================================================
# Flow values
# ==============================================================================

def flow_values(path):
    """Per-layer ohm/um and fF/um, and ohm per via cut, as the flow's layer RC script sets them."""
    text = require(path, "layer RC script of the flow").read_text()
    block = re.search(r"set layer_rc_values \{(.*?)\}", text, re.DOTALL)
    if not block:
        raise CannotRun(f"no layer_rc_values in {path}")
    layers = {}
    for line in block.group(1).strip().splitlines():
        fields = line.split()
        if len(fields) != 3 or fields[0] not in METALS:
            raise CannotRun(f"unparsed line in {path}: {line.strip()}")
        layers[fields[0]] = (1e3 * float(fields[1]), 1e3 * float(fields[2]))
    vias = {cut: 1e3 * float(value) for cut, value in re.findall(r"-via (\S+)\s+-resistance (\S+)", text)}
    if not vias:
        raise CannotRun(f"no via resistance in {path}")
    return layers, vias


# ==============================================================================
# Routed wires from DEF
# ==============================================================================

def cut_of(text):
    cuts = [layer for layer in CUTS if re.search(rf"\b{layer}\b", text)]
    return cuts[0] if cuts else None


def lef_via_cuts(text):
    """Cut layer of each via of a LEF."""
    cuts = {}
    for match in re.finditer(r"^\s*VIA\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.IGNORECASE | re.MULTILINE | re.DOTALL):
        if cut_of(match.group(2)):
            cuts[match.group(1)] = cut_of(match.group(2))
    return cuts


def def_via_cuts(section):
    """Cut layer of each via in the VIAS section of a DEF."""
    cuts = {}
    for statement in section.split(";"):
        tokens = statement.split()
        if len(tokens) > 1 and tokens[0] == "-" and cut_of(statement):
            cuts[tokens[1]] = cut_of(statement)
    return cuts


def other_metal(cut, layer):
    below, above = STACK[STACK.index(cut) - 1], STACK[STACK.index(cut) + 1]
    return above if layer == below else below


def routed_nets(def_path, cuts):
    """Wire length per layer and via count per cut layer of each routed net."""
    text = require(def_path, "routed DEF").read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise CannotRun(f"no UNITS in {def_path}")
    scale = float(units.group(1))
    vias_section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.MULTILINE | re.DOTALL)
    if vias_section:
        cuts = {**cuts, **def_via_cuts(vias_section.group(1))}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise CannotRun(f"no NETS section in {def_path}")

    nets = {}
    for statement in section.group(1).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        try:
            wires = net_wires(tokens, cuts, scale)
        except (IndexError, ValueError) as problem:
            raise CannotRun(f"unparsed routing of net {tokens[1]}: {problem}")
        if wires[0]:
            nets[tokens[1].replace("\\", "")] = wires
    if not nets:
        raise CannotRun(f"no routed net in {def_path}")
    return nets


def net_wires(tokens, cuts, scale):
    """Length per layer (um) and via count per cut layer of one DEF net statement."""
    name = tokens[1].replace("\\", "")
    lengths = defaultdict(float)
    vias = defaultdict(int)
    layer = None
    point = None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = tokens[index + 1]
            point = None
            index += 2
            continue
        if token == "(" and layer:
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = point[0] if values[0] == "*" else float(values[0])
            y = point[1] if values[1] == "*" else float(values[1])
            if point is not None:
                lengths[layer] += (abs(x - point[0]) + abs(y - point[1])) / scale
            point = (x, y)
            index = close + 1
            continue
        if token in ("RECT", "VIRTUAL"):
            # A patch adds no wire, and a virtual jump moves the point without one
            close = tokens.index(")", index + 2)
            if token == "VIRTUAL":
                values = tokens[index + 2:close]
                point = (point[0] if values[0] == "*" else float(values[0]),
                         point[1] if values[1] == "*" else float(values[1]))
            index = close + 1
            continue
        if token == "+":
            if index + 1 < len(tokens) and tokens[index + 1] not in ("ROUTED", "FIXED", "COVER"):
                layer = None
            index += 1
            continue
        if layer and token in cuts:
            vias[cuts[token]] += 1
            layer = other_metal(cuts[token], layer)
            index += 1
            continue
        if layer and token not in ("MASK", "TAPER", "STYLE", "SHAPE") and not token.isdigit():
            raise CannotRun(f"unparsed routing token {token} on net {name}")
        index += 1
    return dict(lengths), dict(vias)


# ==============================================================================
# Extracted totals from SPEF
# ==============================================================================

UNITS = {"OHM": 1.0, "KOHM": 1e3, "PF": 1e3, "FF": 1.0, "NF": 1e6}


def spef_totals(path):
    """Total resistance (ohm) and capacitance (fF) of each net."""
    names = {}
    totals = {}
    r_unit = c_unit = None
    net = None
    section = None
    with open(require(path, "SPEF")) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head == "*R_UNIT":
                r_unit = float(fields[1]) * UNITS[fields[2].upper()]
            elif head == "*C_UNIT":
                c_unit = float(fields[1]) * UNITS[fields[2].upper()]
            elif head == "*NAME_MAP":
                section = "names"
            elif head == "*D_NET":
                name = names.get(fields[1], fields[1]).replace("\\", "")
                net = [0.0, float(fields[2]) * c_unit]
                totals[name] = net
                section = None
            elif head == "*RES":
                section = "res"
            elif head in ("*CONN", "*CAP", "*END", "*PORTS"):
                section = None
            elif section == "names" and head.startswith("*"):
                names[head] = fields[1]
            elif section == "res" and len(fields) == 4:
                net[0] += float(fields[3]) * r_unit
    if r_unit is None or c_unit is None:
        raise CannotRun(f"no units in {path}")
    if not totals:
        raise CannotRun(f"no nets in {path}")
    return totals


# ==============================================================================
# Comparison
# ==============================================================================

def compare(nets, extracted, layers, vias, min_nets=MIN_NETS):
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    candidates = 0
    missing = []
    for name, (lengths, cut_counts) in nets.items():
        total = sum(lengths.values())
        layer, longest = max(lengths.items(), key=lambda item: item[1])
        if total < MIN_LENGTH_UM or longest < DOMINANT_SHARE * total:
            continue
        if any(other not in layers for other in lengths) or any(cut not in vias for cut in cut_counts):
            raise CannotRun(f"net {name} uses a layer without a flow value")
        candidates += 1
        if name not in extracted:
            missing.append(name)
            continue
        resistance = sum(length * layers[other][0] for other, length in lengths.items())
        resistance += sum(count * vias[cut] for cut, count in cut_counts.items())
        capacitance = sum(length * layers[other][1] for other, length in lengths.items())
        row = sums[layer]
        row[0] += 1
        row[1] += total
        row[2] += resistance
        row[3] += extracted[name][0]
        row[4] += capacitance
        row[5] += extracted[name][1]
    if not candidates:
        raise CannotRun("no net lies mostly on one layer")
    if len(missing) > MISSING_SHARE * candidates:
        raise CannotRun(f"{len(missing)} of {candidates} nets are not in the SPEF, first {missing[0]}")
    rows = []
    for layer in METALS:
        if layer not in layers:
            continue
        count, length, r_estimate, r_extracted, c_estimate, c_extracted = sums[layer] if layer in sums else (0, 0, 0, 0, 0, 0)
        judged = count >= min_nets
        r_error = 100.0 * (r_estimate - r_extracted) / r_extracted if r_extracted else None
        c_error = 100.0 * (c_estimate - c_extracted) / c_extracted if c_extracted else None
        rows.append(dict(layer=layer, nets=count, length=length, r_estimate=r_estimate, r_extracted=r_extracted, r_error=r_error,
                         c_estimate=c_estimate, c_extracted=c_extracted, c_error=c_error, judged=judged))
    return rows


def report(level, rows, verdict, lines):
    lines += [f".. table:: {level}, nets with at least {DOMINANT_SHARE:.0%} of their wire on one layer", "",
              "   =========  =====  ===========  ===========  ===========  =======  ==========  ==========  =======",
              "   Layer      Nets   Length (um)  R est (ohm)  R ext (ohm)  R error  C est (fF)  C ext (fF)  C error",
              "   =========  =====  ===========  ===========  ===========  =======  ==========  ==========  ======="]
    judged = 0
    for row in rows:
        r_error = f"{row['r_error']:6.1f}%" if row["r_error"] is not None else f"{'n/a':>7}"
        c_error = f"{row['c_error']:6.1f}%" if row["c_error"] is not None else f"{'n/a':>7}"
        lines.append(f"   {row['layer']:9}  {row['nets']:5d}  {row['length']:11.0f}  {row['r_estimate']:11.0f}  "
                     f"{row['r_extracted']:11.0f}  {r_error}  {row['c_estimate']:10.0f}  {row['c_extracted']:10.0f}  {c_error}")
        if not row["judged"]:
            print(f"note {level} {row['layer']}: {row['nets']} nets, fewer than {MIN_NETS}, not judged")
            continue
        judged += 1
        within = abs(row["r_error"]) <= LIMIT_PCT and abs(row["c_error"]) <= LIMIT_PCT
        verdict.item(f"{level}_{row['layer']}", within,
                     f"R {row['r_error']:+.1f}%, C {row['c_error']:+.1f}% over {row['nets']} nets "
                     f"({row['length']:.0f} um), limit {LIMIT_PCT:.0f}%")
    lines += ["   =========  =====  ===========  ===========  ===========  =======  ==========  ==========  =======", ""]
    if not judged:
        verdict.item(f"{level}_layers", False, f"no layer has {MIN_NETS} nets to judge")


def correlate(level, work, verdict, lines):
    odb = require(orfs_results(level) / "6_final.odb", f"{level} routed database")
    _, spefs = extract(level, odb, work)
    def_path = work / "rc_correlation" / f"{level}.def"
    def_path.parent.mkdir(parents=True, exist_ok=True)
    script = def_path.with_suffix(".tcl")
    script.write_text(f"read_db {odb}\nwrite_def {def_path}\nputs \"def end\"\n")
    run_tool(["openroad", "-no_init", "-threads", "1", "-exit", str(script)], def_path.with_suffix(".log"),
             end_mark="def end")
    cuts = lef_via_cuts(require(TECH / "platform" / "ihp-sg13g2" / "lef" / "sg13g2_tech.lef", "technology LEF").read_text())
    layers, vias = flow_values(LAYER_RC[level])
    rows = compare(routed_nets(def_path, cuts), spef_totals(spefs["typ"]), layers, vias)
    report(level, rows, verdict, lines)


# ==============================================================================
# Self-test
# ==============================================================================

SELFTEST_DEF = """\
VERSION 5.8 ;
DESIGN selftest ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
- a ( u1 X ) ( u2 A ) + USE SIGNAL
  + ROUTED Metal2 ( 0 0 ) ( 100000 * ) Via2_TEST ( * 1000 )
  NEW Metal3 ( 5000 5000 ) ( * 10000 ) ;
- b ( u2 X ) ( u3 A )
  + ROUTED Metal3 ( 0 0 ) ( * 200000 ) ;
- c ( u3 X ) ( u4 A )
  + ROUTED Metal3 ( 1000 0 ) ( * 80000 ) ;
END NETS
END DESIGN
"""


def selftest_spef(scale, layers, vias):
    """The selftest nets with the flow's own per-um values, scaled in capacitance.

    The values come from the flow's layer RC, so that the matched case stays
    matched when the technology set-up changes its factors (a copy of the
    first values failed the matched case once they changed)."""
    (r2, c2), (r3, c3), via = layers["Metal2"], layers["Metal3"], vias["Via2"]
    lines = ['*SPEF "IEEE 1481-1998"', "*T_UNIT 1 NS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*NAME_MAP",
             "*1 a", "*2 b", "*3 c", ""]
    # Net a: 100 um of Metal2, 6 um of Metal3 and one Via2; b and c: Metal3 alone
    for key, metal2, metal3, cuts in (("*1", 100.0, 6.0, 1), ("*2", 0.0, 200.0, 0), ("*3", 0.0, 80.0, 0)):
        resistance = r2 * metal2 + r3 * metal3 + via * cuts
        capacitance = scale * (c2 * metal2 + c3 * metal3)
        lines += [f"*D_NET {key} {capacitance:.4f}", "*RES", f"1 {key}:1 {key}:2 {resistance:.4f}", "*END", ""]
    return "\n".join(lines)


def selftest(args):
    verdict = Verdict("rc_correlation_selftest")
    work = Path(args.work) / "rc_correlation" / "selftest"
    work.mkdir(parents=True, exist_ok=True)
    (work / "selftest.def").write_text(SELFTEST_DEF)
    layers, vias = flow_values(LAYER_RC["dfp_element"])
    cuts = {"Via2_TEST": "Via2"}
    nets = routed_nets(work / "selftest.def", cuts)
    for label, scale, failing in (("matched", 1.0, False), ("capacitance_10pct_high", 1.10, True)):
        (work / f"{label}.spef").write_text(selftest_spef(scale, layers, vias))
        case = Verdict(f"rc_correlation_{label}")
        lines = []
        rows = compare(nets, spef_totals(work / f"{label}.spef"), layers, vias, min_nets=1)
        report("selftest", [row for row in rows if row["nets"]], case, lines)
        verdict.item(f"case_{label}", bool(case.failed) == failing,
                     f"failed {case.failed or 'none'}, expected {'a failure' if failing else 'none'}")
    try:
        spef_totals(work / "absent.spef")
        verdict.item("case_missing_spef", False, "a missing SPEF was read")
    except CannotRun as problem:
        verdict.item("case_missing_spef", True, f"cannot run, as expected ({problem})")
    verdict.finish()


def main():
    parser = argparse.ArgumentParser(description="Flow's layer RC against extraction of the routed nets")
    parser.add_argument("--level", choices=LEVELS, action="append")
    parser.add_argument("--work", default=str(WORK))
    parser.add_argument("--selftest", action="store_true")
    variant_option(parser)
    args = parser.parse_args()
    set_variants(args.variant)

    if args.selftest:
        selftest(args)
        return
    work = Path(args.work)
    verdict = Verdict("rc_correlation")
    lines = ["RC correlation", "==============", "",
             "Estimated resistance and capacitance from the flow's per-layer values, against the extraction",
             "with the kit's rules at the nominal corner. The limit is 5% on each layer.", ""]
    for level in args.level or list(LEVELS):
        try:
            correlate(level, work, verdict, lines)
        except CannotRun as problem:
            verdict.item(f"{level}_data", False, f"cannot run: {problem}")
    table = work / "rc_correlation.rst"
    table.write_text("\n".join(lines))
    print(f"table: {table}")
    verdict.finish()


if __name__ == "__main__":
    main()
