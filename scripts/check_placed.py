# ==============================================================================
# check_placed.py
# Legal placement, macros and supply connections of a database
# ==============================================================================
#
# Run inside OpenROAD:  openroad -python -exit scripts/check_placed.py -- DB.odb [--break]

import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from checklib import Verdict


def box_of(inst):
    box = inst.getBBox()
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


arguments = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
database_path = arguments[0]
damage = "--break" in arguments

verdict = Verdict("check_placed")
tech = Tech()
design = Design(tech)
try:
    design.readDb(database_path)
except Exception as problem:
    verdict.error(f"cannot read {database_path}: {problem}")

block = design.getBlock()
if block is None:
    verdict.error(f"{database_path} holds no block")
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
instances = list(block.getInsts())
macros = [inst for inst in instances if inst.getMaster().isBlock()]

# Self-test damage: one macro onto another, one supply pin cut
if damage:
    if len(macros) < 2:
        verdict.error("the self-test needs two macros")
    macros[1].setLocation(*macros[0].getLocation())
    for term in instances[0].getITerms():
        if term.getSigType() in ("POWER", "GROUND"):
            term.disconnect()
            break

# Every instance placed
unplaced = [inst.getName() for inst in instances if not inst.isPlaced()]
verdict.item("placed", not unplaced, f"{len(instances) - len(unplaced)} of {len(instances)} placed"
             + (f", first unplaced {unplaced[0]}" if unplaced else ""))

# Macros inside the die, on the grid, apart
grid = tech.getDB().getTech().getManufacturingGrid() or 1
outside = []
off_grid = []
for macro in macros:
    x0, y0, x1, y1 = box_of(macro)
    if x0 < die.xMin() or y0 < die.yMin() or x1 > die.xMax() or y1 > die.yMax():
        outside.append(macro.getName())
    x, y = macro.getLocation()
    if x % grid or y % grid:
        off_grid.append(macro.getName())
verdict.item("macros_inside_die", not outside, f"{len(macros)} macros" + (f", outside: {outside}" if outside else ""))
verdict.item("macros_on_grid", not off_grid, f"grid {grid} dbu" + (f", off grid: {off_grid}" if off_grid else ""))
clashes = []
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        if overlaps(box_of(first), box_of(second)):
            clashes.append(f"{first.getName()}/{second.getName()}")
verdict.item("macros_apart", not clashes, "no overlap" if not clashes else "overlap: " + ", ".join(clashes))

# Standard cells legal: in rows, on sites, no overlap
rows = list(block.getRows())
site_width = rows[0].getSite().getWidth() if rows else 0
row_height = rows[0].getSite().getHeight() if rows else 0
row_bottoms = {row.getOrigin()[1] for row in rows}
row_left = min((row.getOrigin()[0] for row in rows), default=0)
misplaced = []
cells = [inst for inst in instances if not inst.getMaster().isBlock() and not inst.getMaster().isPad()]
for cell in cells:
    x, y = cell.getLocation()
    if y not in row_bottoms or (site_width and (x - row_left) % site_width):
        misplaced.append(cell.getName())
verdict.item("cells_on_rows", bool(rows) and not misplaced,
             f"{len(cells)} cells, {len(rows)} rows" + (f", first off a row or site: {misplaced[0]}" if misplaced else ""))
cell_overlaps = 0
by_row = {}
for cell in cells:
    by_row.setdefault(cell.getLocation()[1], []).append(box_of(cell))
for boxes in by_row.values():
    boxes.sort()
    for previous, current in zip(boxes, boxes[1:]):
        if current[0] < previous[2] and current[3] > previous[1] and previous[3] > current[1]:
            cell_overlaps += 1
blocked = 0
for cell in cells:
    for macro in macros:
        if overlaps(box_of(cell), box_of(macro)):
            blocked += 1
            break
verdict.item("cells_apart", cell_overlaps == 0 and blocked == 0,
             f"{cell_overlaps} cell overlaps, {blocked} cells on a macro")

# Every supply pin on a supply net
unconnected = []
wrong_kind = []
for inst in instances:
    for term in inst.getITerms():
        kind = term.getSigType()
        if kind not in ("POWER", "GROUND"):
            continue
        net = term.getNet()
        if net is None:
            unconnected.append(f"{inst.getName()}/{term.getMTerm().getName()}")
        elif net.getSigType() != kind:
            wrong_kind.append(f"{inst.getName()}/{term.getMTerm().getName()}")
verdict.item("supply_pins_connected", not unconnected,
             f"{len(unconnected)} unconnected" + (f", first {unconnected[0]}" if unconnected else ""))
verdict.item("supply_pins_kind", not wrong_kind,
             f"{len(wrong_kind)} on a net of the other kind" + (f", first {wrong_kind[0]}" if wrong_kind else ""))

# Supply nets in one piece
supply_nets = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
verdict.item("supply_nets", len(supply_nets) >= 2, ", ".join(net.getName() for net in supply_nets) or "none")
for net in supply_nets:
    wires = [swire for swire in net.getSWires()]
    verdict.item(f"grid_{net.getName()}", bool(wires), f"{len(wires)} special wires")

verdict.finish()
