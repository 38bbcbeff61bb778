import pya

# LAYERS
# Signal metals and the TopMetal1 straps of the routed GDS, each with its
# GDS layer number in the kit's layer map.
styles = [
    ("Metal2", 10, 0xc04040, 1),
    ("Metal3", 30, 0x40a040, 1),
    ("Metal4", 50, 0x4060d0, 1),
    ("Metal5", 67, 0xd0a020, 1),
    ("TopMetal1", 126, 0x808080, 3),
]

# VIEW
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds_file, True)
view.clear_layers()
for name, number, color, dither in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.name = name
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 560)
