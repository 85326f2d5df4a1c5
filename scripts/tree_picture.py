# ---------------------------------------------------------------------------
# tree_picture.py
# Clock tree picture from a clock net dump
# ---------------------------------------------------------------------------

import os
import sys

import klayout.db as db
import klayout.lay as lay

# Variables come from klayout -rd: dump, png, width, title.
dump_file, png = dump, png  # noqa: F821
size = int(width)  # noqa: F821
heading = title  # noqa: F821


# KLayout returns 0 from sys.exit with a message, so the status is given
def fail(message):
    print(f"tree_picture: {message}", file=sys.stderr)
    sys.exit(1)


if not os.path.isfile(dump_file):
    fail(f"no dump {dump_file}")

# ---------------------------------------------------------------------------
# Dump
# ---------------------------------------------------------------------------

die = core = None
macros, nets, cells = [], [], []
with open(dump_file) as lines:
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "die":
            die = db.DBox(*map(float, fields[1:5]))
        elif fields[0] == "core":
            core = db.DBox(*map(float, fields[1:5]))
        elif fields[0] == "macro":
            macros.append((fields[1], fields[2], db.DBox(*map(float, fields[3:7]))))
        elif fields[0] == "net":
            points = [float(value) for value in fields[4:]]
            pins = [db.DPoint(points[i], points[i + 1]) for i in range(0, len(points), 2)]
            nets.append((fields[2], int(fields[3]), pins[0], pins[1:]))
        elif fields[0] == "cell":
            cells.append((fields[3], db.DPoint(float(fields[4]), float(fields[5]))))

if die is None or core is None:
    fail(f"no die or core outline in {dump_file}")
if not nets:
    fail(f"no clock nets in {dump_file}")

# ---------------------------------------------------------------------------
# Branches and colours
# ---------------------------------------------------------------------------

TRUNK = "trunk"
TRUNK_COLOUR = 0x000000
OTHER_COLOUR = 0x8c8c8c
PALETTE = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd,
           0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22]

sinks = {}
for branch, count, _, _ in nets:
    sinks[branch] = sinks.get(branch, 0) + count
branches = sorted((name for name in sinks if name != TRUNK), key=lambda name: (-sinks[name], name))
named = branches[:len(PALETTE)]
others = branches[len(PALETTE):]
colour = {name: PALETTE[index] for index, name in enumerate(named)}
colour.update({name: OTHER_COLOUR for name in others})
colour[TRUNK] = TRUNK_COLOUR

# ---------------------------------------------------------------------------
# Picture frame
# ---------------------------------------------------------------------------

# Sizes in pixels are turned into microns by the scale of the die. Port
# pins can sit on the die edge, so the frame also takes in every pin.
margin = 0.02 * die.width()
extent = db.DBox(die)
for _, _, source, pins in nets:
    for pin in [source] + pins:
        extent += pin
scale = (extent.width() + 2 * margin) / size
row = 15 * scale
trunk_nets = sum(branch == TRUNK for branch, *_ in nets)
if branches:
    legend = [(TRUNK_COLOUR, f"trunk, hub and balance chains ({trunk_nets} nets)")]
else:
    legend = [(TRUNK_COLOUR, f"tree without root-stage cells ({trunk_nets} nets)")]
legend += [(colour[name], f"{name} ({sinks[name]} sinks)") for name in named]
if others:
    legend.append((OTHER_COLOUR, f"{len(others)} smaller branches ({sum(sinks[name] for name in others)} sinks)"))
columns = 1 if len(legend) <= 5 else 2
legend_rows = (len(legend) + columns - 1) // columns
legend_top = extent.bottom - margin
frame = db.DBox(extent.left - margin, legend_top - (legend_rows + 1.6) * row,
                extent.right + margin, extent.top + margin)
heading += f": {len(nets)} clock nets, {sum(sinks.values())} sinks"

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("TREE")
layer_styles = []


def new_layer(fill, frame_colour, pattern, line_width=1):
    index = layout.layer(len(layer_styles) + 1, 0)
    layer_styles.append((len(layer_styles) + 1, fill, frame_colour, pattern, line_width))
    return top.shapes(index)


def marker(shapes, point, side):
    shapes.insert(db.DBox(point.x - side / 2, point.y - side / 2, point.x + side / 2, point.y + side / 2))


# Font 0 is KLayout's bitmap font, drawn at its own pixel size
def label(shapes, text, point, align=db.HAlign.HAlignLeft):
    shape = db.DText(text, db.DTrans(point - db.DPoint()), 0, 0)
    shape.halign = align
    shape.valign = db.VAlign.VAlignCenter
    shapes.insert(shape)


# Later layers are drawn over earlier ones. The tree lies over the macros,
# the small branches over the large ones and the trunk over them all.
outline_shapes = new_layer(0xffffff, 0x404040, 1)
sram_shapes = new_layer(0xd4d4d4, 0x9a9a9a, 0)
partition_shapes = new_layer(0xececec, 0x808080, 0)
outline_shapes.insert(die)
outline_shapes.insert(core)
for name, master, box in macros:
    if master.startswith("RM_"):
        sram_shapes.insert(box)
    else:
        partition_shapes.insert(box)

# The trunk is drawn heavier where branches hang below it. A tree without
# root-stage cells is all trunk and is drawn like a branch.
trunk_style = 2 if branches else 1
line_shapes = {}
for name in named + others + [TRUNK]:
    if colour[name] not in line_shapes:
        line_shapes[colour[name]] = new_layer(colour[name], colour[name], 1, trunk_style if name == TRUNK else 1)
for branch, _, source, pins in nets:
    for pin in pins:
        if pin != source:
            line_shapes[colour[branch]].insert(db.DEdge(source, pin))

cell_shapes = {}
for name in named + others + [TRUNK]:
    if colour[name] not in cell_shapes:
        cell_shapes[colour[name]] = new_layer(colour[name], colour[name], 0)
for branch, point in cells:
    marker(cell_shapes[colour[branch]], point, (trunk_style + 1 if branch == TRUNK else 2) * scale)

# ---------------------------------------------------------------------------
# Legend
# ---------------------------------------------------------------------------

text_shapes = new_layer(0x000000, 0x000000, 0)
for name, master, box in macros:
    if not master.startswith("RM_"):
        label(text_shapes, name, box.center(), db.HAlign.HAlignCenter)

swatch_shapes = {}
swatch = 9 * scale
column_width = frame.width() / columns
label(text_shapes, heading, db.DPoint(frame.left + margin, legend_top - row))
for index, (entry_colour, text) in enumerate(legend):
    x = frame.left + margin + (index // legend_rows) * column_width
    y = legend_top - (index % legend_rows + 2) * row
    if entry_colour not in swatch_shapes:
        swatch_shapes[entry_colour] = new_layer(entry_colour, entry_colour, 0)
    swatch_shapes[entry_colour].insert(db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
    label(text_shapes, text, db.DPoint(x + 1.6 * swatch, y))

# ---------------------------------------------------------------------------
# Image
# ---------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, fill, frame_colour, pattern, line_width in layer_styles:
    properties = lay.LayerProperties()
    properties.source = f"{number}/0"
    properties.fill_color = fill
    properties.frame_color = frame_colour
    properties.dither_pattern = pattern
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
height = max(1, round(frame.height() / scale))
view.save_image_with_options(png, size, height, 0, 2, 0, frame, False)
print(f"tree_picture: {png} {size} x {height}, {len(nets)} nets in {len(branches)} branches and the trunk")
