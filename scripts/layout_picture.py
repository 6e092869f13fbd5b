# ==============================================================================
# layout_picture.py    PNG picture of a routed GDS, drawn in batch by KLayout
# ==============================================================================

# Run as: $PYTHON_EXE scripts/layout_picture.py LAYOUT.gds LAYERS.lyp PICTURE.png [WIDTH]
#
# The KLayout module of the installed Python draws the layout without a
# display. The layer colours come from the kit's layer properties file, named
# on the command line. The M5 to M9 supply grid would hide the signal routes
# below it and the device layers are too fine to show at this scale, so only
# the drawing purpose of M1 to M4 and their vias is drawn.

import re
import sys

import klayout.db as db
import klayout.lay as lay

layout_file, layer_file, picture = sys.argv[1], sys.argv[2], sys.argv[3]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1200

# Colours of the layers drawn: horizontal M2 and M4, vertical M3, and M1 for
# the cells' own wiring, each with a sparse stipple so that the layers below
# show through.
SHOWN = {"M1": 0x505050, "M2": 0x3060ff, "M3": 0xff4040, "M4": 0x40d040}
# A layer's name in the kit's file reads "19   / 0     M1 drawing".
NAME = re.compile(r"^\s*\d+\s*/\s*(\d+)\s+(\S+)")

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(layout_file, 0)
view.load_layer_props(layer_file)
view.max_hier()

shown = 0
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current()
    match = NAME.match(props.name or "")
    visible = bool(match) and match.group(1) == "0" and match.group(2) in SHOWN
    props.visible = visible
    if visible:
        props.fill_color = props.frame_color = SHOWN[match.group(2)]
        props.dither_pattern = 0 if match.group(2) == "M1" else 5
    shown += 1 if visible else 0
    view.set_layer_properties(iterator, props)
    iterator.next()
if shown == 0:
    sys.exit("layout_picture: no layer of the layer properties file is shown")

view.zoom_fit()
box = view.box()
height = int(width * box.height() / box.width())
view.save_image_with_options(picture, width, height, 0, 2, 0, db.DBox(), False)
print(f"layout_picture: {picture} written, {width} x {height} pixels, {shown} layers shown")
