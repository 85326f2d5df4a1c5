#!/usr/bin/env python3
# ==============================================================================
# check_views.py
# Element views fit for the top's clock tree
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
PERIOD = re.compile(r"^\s*set\s+period\s+([\d.]+)", re.MULTILINE)
CLOCK_PATH = re.compile(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*"
                        r"values\s*\(\s*\"([\d.eE+-]+)\"", re.DOTALL)


def fail(message):
    sys.exit(f"check_views: {message}")


def read_source(path):
    if not path.is_file():
        fail(f"{path} missing: the view was written by an older flow or not at all")
    fields, latencies = {}, {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] in ("odb", "spef"):
            fields[words[0]] = words[1]
        elif len(words) == 3 and words[0] == "latency":
            latencies[words[1]] = float(words[2])
        elif words:
            fail(f"{path}: unparsed line: {line}")
    if set(fields) != {"odb", "spef"}:
        fail(f"{path}: expected odb and spef lines")
    return fields["odb"], fields["spef"], latencies


def clock_paths(path, pin):
    if not path.is_file():
        fail(f"{path} missing")
    text = path.read_text()
    start = re.search(r"\bpin\s*\(\s*\"?%s\"?\s*\)" % re.escape(pin), text)
    if not start:
        fail(f"{path}: no pin {pin}")
    body = text[start.end():]
    end = re.search(r"\n\s*pin\s*\(", body)
    found = {kind: float(value) for kind, value in CLOCK_PATH.findall(body[:end.start()] if end else body)}
    if set(found) != {"min", "max"}:
        fail(f"{path}: pin {pin} lacks a min or max clock tree path")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=Path)
    parser.add_argument("--routed", type=Path, required=True, help="the element's routed database")
    parser.add_argument("--sdc", type=Path, required=True, help="the element's SDC, for the clock period")
    parser.add_argument("--name", default="dfp_element")
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()

    match = PERIOD.search(args.sdc.read_text()) if args.sdc.is_file() else None
    if not match:
        fail(f"no period in {args.sdc}")
    period = float(match.group(1))

    # A view written from the placed database sees one unbuffered clock net,
    # and its insertion delay of tens of ns would make the top's tree builder
    # insert hundreds of delay buffers.
    errors = []
    for corner in CORNERS:
        odb, spef, latencies = read_source(args.views / f"{args.name}_{corner}.source")
        if args.clock not in latencies:
            errors.append(f"{corner}: no mean register latency of {args.clock}")
        if Path(odb).resolve() != args.routed.resolve():
            errors.append(f"{corner}: written from {odb}, not from the routed {args.routed}")
        if spef == "none":
            errors.append(f"{corner}: timed without extracted parasitics")
        paths = clock_paths(args.views / f"{args.name}_{corner}.lib", args.clock)
        if not 0 < paths["min"] <= paths["max"] < period:
            errors.append(f"{corner}: clock tree path {paths['min']:.3f} to {paths['max']:.3f} ns "
                          f"outside 0 to {period} ns")
        print(f"{corner}: clock tree path {paths['min']:.3f} to {paths['max']:.3f} ns, from {odb}")
    if errors:
        fail("; ".join(errors))
    print("check_views: the views come from the routed element")


if __name__ == "__main__":
    main()
