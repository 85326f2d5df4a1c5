# ---------------------------------------------------------------------------
# picture.py
# Small layout picture from a DEF, drawn by KLayout
# ---------------------------------------------------------------------------

import os
import sys

import klayout.db as db
import klayout.lay as lay

# Variables come from klayout -rd: def, lefs, tech, layers, png, width.
def_file, png = def_file, png  # noqa: F821
lef_files = lefs.split()  # noqa: F821

technology = db.Technology()
technology.load(tech)  # noqa: F821
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.map_file = os.path.join(os.path.dirname(tech), options.lefdef_config.map_file)  # noqa: F821
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(def_file, options)

# KLayout ends with status 0 on sys.exit with a message, so print and exit 1
if layout.top_cell() is None or layout.top_cell().bbox().empty():
    print(f"picture: nothing read from {def_file}", file=sys.stderr)
    sys.exit(1)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.load_layer_props(layers)  # noqa: F821
view.max_hier()
view.zoom_fit()
size = int(width)  # noqa: F821
box = layout.top_cell().bbox()
view.save_image(png, size, max(1, int(size * box.height() / box.width())))
