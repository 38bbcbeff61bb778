import os
import re
import sys

import pya

# INPUTS
# def_file and gds_file are set by klayout's -rd options.
top_name = "kauai_dsp"
fill_name = top_name + "_DEF_FILL"
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
sram_masters = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]

# The same abstracts that the database was built from. They are given with
# absolute paths because the technology file would count relative ones from
# the DEF's folder, and a LEF that is not found only costs the vias a warning.
lef_files = [
    os.path.join(platform_dir, "lef", "sg13g2_tech.lef"),
    os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(sram_dir, "lef", master + ".lef") for master in sram_masters]
gds_files = [os.path.join(platform_dir, "gds", "sg13g2_stdcell.gds")] + [
    os.path.join(sram_dir, "gds", master + ".gds") for master in sram_masters
]

# KLayout ends with status 0 on sys.exit with a message, so failures print
# their message and exit with status 1.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


for path in lef_files + gds_files + [def_file]:
    if not os.path.isfile(path):
        fail("missing input: " + path)

# DEF
# The platform's layer map puts pin shapes on the drawing and pin datatypes
# and their labels on the text datatype, as the kit's decks expect.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.map_file = os.path.join(platform_dir, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    fail("no cell " + top_name + " in " + def_file)

# METAL FILL
# The reader puts the DEF's fill shapes in a cell of their own. They are
# moved into the top cell, where sign-off expects fill and finds no cell that
# the database lacks.
fill = layout.cell(fill_name)
if fill is not None:
    for instance in list(top.each_inst()):
        if instance.cell_index == fill.cell_index():
            instance.flatten()
    layout.delete_cell(fill.cell_index())

# CELL LAYOUTS
# The LEF abstracts are emptied and the kit's layouts read over them. Via
# cells come from the DEF itself and stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

# Only the design's own tree is written, so the libraries' unused cells stay out.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)

# The SRAM layouts hold a few placeholder cells that are empty in the kit.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not placeholder.match(cell.name)]
if empty:
    fail("cells without layout: " + " ".join(sorted(empty)))

result.write(gds_file)
print("wrote %s with %d cells" % (gds_file, result.cells()))
