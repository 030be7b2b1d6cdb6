import sys

import klayout.db as db
import klayout.lay as lay

# With --routing only the signal metals of the top cell are drawn, and cells stay outlines.
arguments = sys.argv[1:]
routing = arguments[0] == "--routing"
if routing:
    arguments = arguments[1:]
def_file = arguments[0]
png_file = arguments[1]
lef_files = arguments[2:]

# READ
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1

# DRAW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
if routing:
    shown = ("Metal2 ", "Metal3 ", "Metal4 ", "Metal5 ", "OUTLINE ")
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current()
        node.visible = node.source.startswith(shown)
        layer.next()
    view.set_config("cell-box-visible", "false")
    view.set_config("min-inst-label-size", "100000")
    view.min_hier_levels = 0
    view.max_hier_levels = 1
    size = 900
else:
    view.max_hier()
    size = 640
view.zoom_fit()
view.save_image(png_file, size, size)
