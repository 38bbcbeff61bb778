source flow/load.tcl
read_design $build_dir/3_1_slices.odb

# ROUTING ESTIMATE
# The placer's congestion model reads this adjustment. Heavier per-layer
# adjustments belong to global routing, where the placer does not see them.
set_global_routing_layer_adjustment Metal2-Metal5 0.3

# FIRST PLACEMENT
# Cells are placed once with the pins where release 1.4 put them
# (flow/pins.tcl), and the scan chains are stitched on this placement before
# the final one.
global_placement -skip_io -density 0.60
source flow/pins.tcl

write_db $build_dir/3_2_io_place.odb
