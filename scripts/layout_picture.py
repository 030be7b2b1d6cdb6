import argparse
import tempfile

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--routing", action="store_true", help="add a panel with Metal4 and Metal5")
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("lef_files", nargs="+")
arguments = parser.parse_args()

# READ
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = arguments.lef_files
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_net_names = True
options.lefdef_config.net_property_name = "net"
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()
die = top.bbox()

# PICTURE LAYERS
# Each layer gets one colour; the routing panel sits to the right of the floorplan panel.
picture = db.Layout()
picture.dbu = layout.dbu
chip = picture.create_cell("picture")
styles = []


def picture_layer(name, fill, frame, solid=True):
    index = picture.layer(db.LayerInfo(len(styles) + 1, 0, name))
    styles.append((len(styles) + 1, fill, frame, solid))
    return index


density_colours = ["#f1f8e9", "#c5e1a5", "#8bc34a", "#558b2f", "#2e4d17"]
density_layers = [picture_layer(f"cells{level}", colour, colour) for level, colour in enumerate(density_colours)]
die_layer = picture_layer("die", "#ffffff", "#202020", solid=False)
macro_layer = picture_layer("sram", "#3f51b5", "#1a237e")
pad_layer = picture_layer("pad", "#757575", "#424242")
bond_layer = picture_layer("bond", "#d4a017", "#8a6500")
metal4_layer = picture_layer("Metal4", "#e65100", "#e65100")
metal5_layer = picture_layer("Metal5", "#0277bd", "#0277bd")
outline_layer = picture_layer("outline", "#ffffff", "#606060", solid=False)

offset = db.Trans(db.Vector(die.width() + die.width() // 12, 0)) if arguments.routing else None

# CELLS, MACROS AND PADS
# Standard cells are drawn as their area share in 40 um tiles; fill and decap cells are left out.
tile = int(40.0 / layout.dbu)
columns = die.width() // tile + 1
rows = die.height() // tile + 1
share = [[0.0] * columns for _ in range(rows)]
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    box = instance.bbox()
    if name.startswith("RM_IHPSG13"):
        chip.shapes(macro_layer).insert(box)
        if offset:
            chip.shapes(outline_layer).insert(box.transformed(offset))
    elif name.startswith("bondpad"):
        chip.shapes(bond_layer).insert(box)
        if offset:
            chip.shapes(outline_layer).insert(box.transformed(offset))
    elif name.startswith("sg13g2_IO") or name.startswith("sg13g2_Corner") or name.startswith("sg13g2_Filler"):
        chip.shapes(pad_layer).insert(box)
    elif name.startswith("sg13g2_") and not name.startswith(("sg13g2_fill", "sg13g2_decap", "VIA")):
        centre = box.center()
        share[(centre.y - die.bottom) // tile][(centre.x - die.left) // tile] += box.area() / tile / tile

for row in range(rows):
    for column in range(columns):
        if share[row][column] <= 0.0:
            continue
        level = min(int(share[row][column] / 0.2), len(density_layers) - 1)
        left = die.left + column * tile
        bottom = die.bottom + row * tile
        chip.shapes(density_layers[level]).insert(db.Box(left, bottom, left + tile, bottom + tile))
chip.shapes(die_layer).insert(die)

# UPPER ROUTING
# Signal wires only: the supply straps would cover the SRAMs.
if offset:
    chip.shapes(outline_layer).insert(die.transformed(offset))
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        target = {"Metal4": metal4_layer, "Metal5": metal5_layer}.get(info.name)
        if target is None:
            continue
        for shape in top.shapes(index).each():
            if shape.property("net") not in ("VDD", "VSS"):
                chip.shapes(target).insert(shape.bbox().transformed(offset))

# DRAW
with tempfile.NamedTemporaryFile(suffix=".oas") as scratch:
    picture.write(scratch.name)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(scratch.name, False)
    node = view.begin_layers()
    while not node.at_end():
        current = node.current()
        for number, fill, frame, solid in styles:
            if current.source_layer == number:
                current.fill_color = int(fill[1:], 16)
                current.frame_color = int(frame[1:], 16)
                current.dither_pattern = 0 if solid else 1
                current.width = 1
        node.next()
    view.max_hier()
    view.zoom_fit()
    width = 1300 if offset else 640
    view.save_image(arguments.png_file, width, 640 if offset else 640)
