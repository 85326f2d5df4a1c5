# ---------------------------------------------------------------------------
# pin_antennas.py
# Gate and diffusion areas on an abstract's signal pins
# ---------------------------------------------------------------------------

import argparse
import re
import sys

import odb

SUPPLY = ("POWER", "GROUND")


def fail(message):
    sys.exit(f"pin_antennas: {message}")


# OpenROAD's antenna checker takes a pin's largest entry over its layers, so
# the same reading is used here for each cell pin.
def gate_area(mterm):
    if not mterm.hasDefaultAntennaModel():
        return 0.0
    return max((area for area, _ in mterm.getDefaultAntennaModel().getGateArea()), default=0.0)


def diffusion_area(mterm):
    return max((area for area, _ in mterm.getDiffArea()), default=0.0)


def pin_areas(block):
    """Gate and diffusion area that each signal pin's net reaches inside the block."""
    areas = {}
    unknown = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in SUPPLY:
            continue
        gate = diffusion = 0.0
        sinks = 0
        net = bterm.getNet()
        for iterm in net.getITerms() if net else []:
            mterm = iterm.getMTerm()
            if mterm.getSigType() in SUPPLY:
                continue
            gate += gate_area(mterm)
            diffusion += diffusion_area(mterm)
            sinks += 1
            # A cell input with neither area is a master without antenna data,
            # and its gates would go missing from the sum.
            if mterm.getIoType() == "INPUT" and gate_area(mterm) == 0 and diffusion_area(mterm) == 0:
                unknown.append(f"{bterm.getName()} at {iterm.getInst().getName()}/{mterm.getName()}"
                               f" ({mterm.getMaster().getName()})")
        areas[bterm.getName()] = (bterm.getIoType(), gate, diffusion, sinks)
    if unknown:
        fail(f"{len(unknown)} cell inputs without antenna data, for example {unknown[0]}")
    return areas


def number(value):
    text = f"{value:.5f}".rstrip("0").rstrip(".")
    return text or "0"


def add_statements(text, areas):
    """The abstract with both statements ahead of each signal pin's first PORT."""
    done = set()

    def one_pin(match):
        name, body = match.group(1), match.group(2)
        use = re.search(r"^\s*USE (\w+) ;", body, re.M)
        if use and use.group(1) in SUPPLY:
            return match.group(0)
        if name not in areas:
            fail(f"pin {name} of the abstract is no terminal of the database")
        if "ANTENNA" in body:
            fail(f"pin {name} already holds antenna statements")
        _, gate, diffusion, _ = areas[name]
        port = body.find("    PORT\n")
        if port < 0:
            fail(f"pin {name} has no PORT")
        done.add(name)
        statements = f"    ANTENNAGATEAREA {number(gate)} ;\n    ANTENNADIFFAREA {number(diffusion)} ;\n"
        return f"  PIN {name}\n{body[:port]}{statements}{body[port:]}  END {name}\n"

    text = re.sub(r"^  PIN (\S+)\n(.*?)^  END \1\n", one_pin, text, flags=re.M | re.S)
    missing = sorted(set(areas) - done)
    if missing:
        fail(f"{len(missing)} signal terminals have no pin in the abstract, for example {missing[0]}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Gate and diffusion areas on an abstract's signal pins")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--lef-in", required=True)
    parser.add_argument("--lef-out", required=True)
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"no block in {args.odb}")
    areas = pin_areas(chip.getBlock())
    text = add_statements(open(args.lef_in).read(), areas)
    open(args.lef_out, "w").write(text)

    # Table for the log
    print(f"{'pin':32} {'direction':9} {'gate um2':>10} {'diff um2':>10} {'pins':>5}")
    for name, (direction, gate, diffusion, sinks) in sorted(areas.items()):
        print(f"{name:32} {direction:9} {gate:10.4f} {diffusion:10.4f} {sinks:5d}")
    inputs = [values for values in areas.values() if values[0] == "INPUT"]
    print(f"pin_antennas: {args.lef_out}, {len(areas)} signal pins, "
          f"{sum(1 for values in inputs if values[1] == 0)} of {len(inputs)} inputs reach no gate")


if __name__ == "__main__":
    main()
