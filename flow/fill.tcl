# SESSION
set ::clock_tree_built 1
source flow/load.tcl
read_design $build_dir/5_2_detail_route.odb

# FILL
# Plain fill cells only. The kit's decap cells break Metal1 spacing to
# detailed wires placed before them.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# The metal fill goes in before the final extraction, so that the ECO
# repairs against wires that see it.
source flow/metal_fill.tcl
insert_metal_fill

write_db $build_dir/6_1_fill.odb
