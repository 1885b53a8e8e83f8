import os
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

# VIEW LAYERS
# Signal wires keep their metal's colour. Special nets, the supply grid, are drawn dark grey,
# so that the cells' outlines, clock trunks and signal routes show through.
METALS = [
    ("Metal1", 0x3050c0),
    ("Metal2", 0xd04040),
    ("Metal3", 0x40b040),
    ("Metal4", 0xd0a020),
    ("Metal5", 0xb040c0),
    ("TopMetal1", 0x30b0b0),
    ("TopMetal2", 0x909090),
]
SIGNAL = 0
GRID = 1
OUTLINE = 100
SPARE = 200

layer_map = tempfile.NamedTemporaryFile("w", suffix=".map", delete=False)
for number, (name, colour) in enumerate(METALS, start=1):
    layer_map.write(f"{name} NET,VIA {number} {SIGNAL}\n")
    layer_map.write(f"{name} SPNET {number} {GRID}\n")
# A block's die area shares the outline layer, from which its instances above take its size.
layer_map.write(f"DIEAREA ALL {OUTLINE} 0\n")
layer_map.close()


def read_def(path, lefs, blocks):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.map_file = layer_map.name
    config.produce_cell_outlines = True
    config.cell_outline_layer = f"OUTLINE ({OUTLINE}/0)"
    for kind in ("pins", "lef_pins", "obstructions", "blockages", "labels", "fills"):
        setattr(config, f"produce_{kind}", False)
    if blocks:
        config.macro_layouts = blocks
        config.macro_resolution_mode = 2
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    return layout


# LAYOUT
# A level's DEF over the cells' LEF. Each hardened block below it is drawn from its own DEF in
# place of its abstract.
# The reader looks for a relative LEF path beside the DEF, so every path is made absolute.
lefs = [os.path.abspath(path) for path in os.environ["LEF_FILES"].split()]
block_lefs = [os.path.abspath(path) for path in os.environ.get("BLOCK_LEFS", "").split()]
blocks = [read_def(path, lefs, []) for path in os.environ.get("BLOCK_DEFS", "").split()]
layout = read_def(os.environ["DEF"], lefs + block_lefs, blocks)

# SPARE CELLS
# With SPARES set, the spare cells of the level are drawn in yellow, each grown by SPARES um, so
# that a group shows at the picture's scale. Their places come from the DEF's components and
# their sizes from the LEF, since the cells are read without their drawn shapes.
spare_layer = None
if os.environ.get("SPARES"):
    sizes = {}
    for path in lefs:
        macro = None
        for line in open(path):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
            elif len(fields) >= 4 and fields[0] == "SIZE" and macro:
                sizes[macro] = (float(fields[1]), float(fields[3]))
    scale = 1.0
    marks = db.Region()
    for line in open(os.environ["DEF"]):
        fields = line.split()
        if len(fields) >= 4 and fields[0] == "UNITS" and fields[1] == "DISTANCE":
            scale = layout.dbu * float(fields[3])
        if len(fields) >= 9 and fields[0] == "-" and fields[1].startswith("spare_") and fields[2] in sizes:
            x = int(int(fields[6]) / scale)
            y = int(int(fields[7]) / scale)
            width, height = sizes[fields[2]]
            marks.insert(db.Box(x, y, x + int(width / layout.dbu), y + int(height / layout.dbu)))
    marks = marks.sized(int(float(os.environ["SPARES"]) / layout.dbu))
    spare_layer = layout.layer(SPARE, 0)
    layout.top_cell().shapes(spare_layer).insert(marks)
    print(f"{marks.count()} spare marks", file=sys.stderr)

# The view takes the layout from a file, as it takes a GDS.
merged = tempfile.NamedTemporaryFile(suffix=".oas", delete=False)
merged.close()
layout.write(merged.name)
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(merged.name, True)
view.set_config("background-color", "#000000")
# Cells of a few pixels are drawn as boxes in the instance colour, which is set dark too.
view.set_config("inst-visible", "false")
view.set_config("inst-color", "#303030")
view.max_hier()
view.clear_layers()

layers = [(OUTLINE, 0, 0x505050)]
for number, (name, colour) in enumerate(METALS, start=1):
    layers.append((number, GRID, 0x262626))
for number, (name, colour) in enumerate(METALS, start=1):
    layers.append((number, SIGNAL, colour))
if spare_layer is not None:
    layers.append((SPARE, 0, 0xffff00))
for layer, datatype, colour in layers:
    props = lay.LayerProperties()
    props.source = f"{layer}/{datatype}@{index + 1}"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)

image = os.environ["IMAGE"]
width = int(os.environ.get("WIDTH", "900"))
box = view.cellview(index).layout().top_cell().dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(image, width, height)
os.unlink(layer_map.name)
os.unlink(merged.name)
print(f"{image}: {width} x {height}", file=sys.stderr)
