"""Layout picture drawn from the boxes that layout_boxes.tcl writes."""

import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]

# Colours by kind, drawn in this order
KINDS = {
    "core": ("#f4f4f4", "#a0a0a0"),
    "logic": ("#3a7bd5", None),
    "buffer": ("#9ecbff", None),
    "flop": ("#e07b00", None),
    "macro": ("#606060", "#202020"),
    "pin": ("#d00000", None),
}

# Read the boxes
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("carronade_ta")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(KINDS, 1)}
die = None
with open(boxes_file) as handle:
    for line in handle:
        kind, *numbers = line.split()
        box = db.Box(*(int(number) for number in numbers))
        if kind == "die":
            die = box
            continue
        top.shapes(layers[kind]).insert(box)
if die is None:
    sys.exit("layout_picture: no die box in " + boxes_file)

# Draw
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "carronade_ta"
for kind, (fill, frame) in KINDS.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{list(KINDS).index(kind) + 1}/0@1"
    props.fill_color = int(fill[1:], 16)
    props.frame_color = int((frame or fill)[1:], 16)
    props.dither_pattern = 0
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(db.DBox(die.left * 0.001 - 2, die.bottom * 0.001 - 2, die.right * 0.001 + 2, die.top * 0.001 + 2))
width = 600
height = int(width * die.height() / die.width())
view.save_image(png_file, width, height)
print(f"layout_picture: wrote {png_file} ({width} x {height})")
