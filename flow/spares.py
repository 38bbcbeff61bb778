# Draws the spare clusters of the final database from the boxes that
# flow/spares.tcl writes: the die, the macros, the registers and each
# cluster, drawn 12 um larger on each side so that it shows at this scale.
import pya

boxes_file = globals().get("boxes_file", "build/flow/spares.txt")
png_file = globals().get("png_file", "runs/kauai_dsp_spares.png")

# LAYERS
styles = {
    "die": (1, 0x000000, 1),
    "macro": (2, 0x909090, 3),
    "register": (3, 0x6080c0, 0),
    "cluster": (4, 0xd02020, 0),
}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("kauai_dsp")
layers = {kind: layout.layer(number, 0) for kind, (number, color, dither) in styles.items()}

# BOXES
counts = {kind: 0 for kind in styles}
with open(boxes_file) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        box = pya.DBox(*[float(value) for value in corners])
        counts[kind] += 1
        shapes = top.shapes(layers[kind])
        if kind == "die":
            shapes.insert(pya.DPath([box.p1, pya.DPoint(box.right, box.bottom), box.p2,
                                     pya.DPoint(box.left, box.top), box.p1], 2.0))
        elif kind == "cluster":
            shapes.insert(box.enlarged(12.0, 12.0))
        else:
            shapes.insert(box)
if counts["die"] != 1 or counts["cluster"] == 0:
    raise SystemExit(f"spares picture: {counts['die']} die boxes and {counts['cluster']} clusters in {boxes_file}")

# VIEW
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "kauai_dsp"
for kind, (number, color, dither) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 560)
print(f"spares picture: {counts['cluster']} clusters, {counts['register']} registers, {counts['macro']} macros in {png_file}")
