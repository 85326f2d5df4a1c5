#!/usr/bin/env python3
# ==============================================================================
# net_tree_summary.py
# Level and sink figures from a net_tree.tcl log
# ==============================================================================

import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

STAGE = re.compile(r"stage (\d+) (\S+) (\S+) fanout (\d+) wire ([\d.]+) rule (\S+) at (\S+) (\S+) "
                   r"slew (\S+) arrival (\S+) (\S+)$")
SINK = re.compile(r"sink (\d+) (\S+) (\S+) slew (\S+) arrival (\S+) (\S+) clock (\S+) late (\S+) early (\S+)$")
TOTAL = re.compile(r"tree wire ([\d.]+)$")
IGNORED = re.compile(r"^(\[WARNING STA-1010\]|\[INFO ODB-|OpenROAD |Features |This program |Components |\[INFO ORD-0030\])")


def number(text):
    return None if text == "n/a" else float(text)


def read_log(path):
    if not path.is_file():
        sys.exit(f"net_tree_summary: missing input {path}")
    stages, sinks, total, ended = [], [], None, False
    for line in path.read_text().splitlines():
        if not line.strip() or IGNORED.match(line):
            continue
        if line == "tree end":
            ended = True
        elif match := STAGE.match(line):
            level, name, cell, fanout, wire, rule, x, y, slew, late, early = match.groups()
            stages.append(dict(level=int(level), name=name, cell=cell, fanout=int(fanout), wire=float(wire),
                               rule=rule, slew=number(slew), late=number(late), early=number(early)))
        elif match := SINK.match(line):
            level, pin, cell, slew, late, early, clock, setup, hold = match.groups()
            sinks.append(dict(level=int(level), pin=pin, cell=cell, slew=number(slew), late=number(late),
                              early=number(early), clock=number(clock), setup=number(setup), hold=number(hold)))
        elif match := TOTAL.match(line):
            total = float(match.group(1))
        else:
            sys.exit(f"net_tree_summary: unparsed line in {path}: {line}")
    if not ended or total is None:
        sys.exit(f"net_tree_summary: {path} did not finish")
    return stages, sinks, total


def spread(values):
    values = [value for value in values if value is not None]
    if not values:
        return "n/a"
    return f"min {min(values):.3f} max {max(values):.3f} mean {statistics.mean(values):.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", type=Path)
    parser.add_argument("--group", action="append", default=[],
                        help="name=regex, sinks whose pin matches go in that group")
    arguments = parser.parse_args()

    stages, sinks, total = read_log(arguments.log)

    # Levels
    by_level = defaultdict(list)
    for stage in stages:
        by_level[stage["level"]].append(stage)
    print(f"drivers {len(stages)} levels {max(by_level)} wire {total:.1f} um")
    print(f"cells {dict(Counter(stage['cell'] for stage in stages))}")
    for level in sorted(by_level):
        group = by_level[level]
        fanouts = [stage["fanout"] for stage in group]
        print(f"level {level}: drivers {len(group)} cells {dict(Counter(stage['cell'] for stage in group))} "
              f"fanout {min(fanouts)}-{max(fanouts)} wire {sum(stage['wire'] for stage in group):.1f} "
              f"slew max {max((stage['slew'] or 0) for stage in group):.3f}")
    worst_slew = max(stages, key=lambda stage: stage["slew"] or 0)
    print(f"worst driver slew {worst_slew['slew']:.3f} at {worst_slew['name']} ({worst_slew['cell']}, "
          f"fanout {worst_slew['fanout']}, wire {worst_slew['wire']:.1f})")

    # Sinks
    groups = [group.split("=", 1) for group in arguments.group] or [["all", "."]]
    for name, pattern in groups:
        chosen = [sink for sink in sinks if re.search(pattern, sink["pin"])]
        if not chosen:
            sys.exit(f"net_tree_summary: no sink matches {name}={pattern}")
        print(f"sinks {name}: {len(chosen)}, levels {min(s['level'] for s in chosen)}-{max(s['level'] for s in chosen)}")
        print(f"  late arrival  {spread(s['late'] for s in chosen)}")
        print(f"  early arrival {spread(s['early'] for s in chosen)}")
        print(f"  clock arrival {spread(s['clock'] for s in chosen)}")
        print(f"  slew          {spread(s['slew'] for s in chosen)}")
        print(f"  late slack    {spread(s['setup'] for s in chosen)}")
        print(f"  early slack   {spread(s['hold'] for s in chosen)}")
        if len(chosen) <= 8:
            for sink in chosen:
                print(f"  {sink['pin']} level {sink['level']} late {sink['late']} early {sink['early']} "
                      f"clock {sink['clock']} slew {sink['slew']} slacks {sink['setup']} {sink['hold']}")


if __name__ == "__main__":
    main()
