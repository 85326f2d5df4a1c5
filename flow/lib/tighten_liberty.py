#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# tighten_liberty.py
# Liberty copies with scaled slew limits
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

LIMIT = re.compile(r'(\bmax_transition\s*:\s*"?)([0-9.eE+-]+)')


def tighten(text, factor):
    count = 0

    def scale(match):
        nonlocal count
        count += 1
        return f"{match.group(1)}{float(match.group(2)) * factor:.4f}"

    return LIMIT.sub(scale, text), count


def main():
    parser = argparse.ArgumentParser(description="Copy Liberty files with every max_transition scaled.")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()
    if not 0.0 < args.factor <= 1.0:
        sys.exit(f"tighten_liberty: factor {args.factor} would not tighten")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in args.libs:
        source = Path(name)
        text, count = tighten(source.read_text(), args.factor)
        if count == 0:
            sys.exit(f"tighten_liberty: no max_transition in {source}")
        (out / source.name).write_text(text)
        print(f"{source.name}: {count} slew limits scaled by {args.factor}")


if __name__ == "__main__":
    main()
