# SESSION
set ::clock_tree_built 1
source flow/load.tcl
read_design $build_dir/4_2_repair.odb
set reports $build_dir/reports
file mkdir $reports

# ROUTING RESOURCES
# Pin access crowds Metal2 and Metal3 in detailed routing, so global routes
# may fill only about a third of Metal2 and half of Metal3. Above that only
# the straps over the SRAMs take tracks. Metal5 keeps a smaller margin,
# because in the channel the router already counts the via stacks down from
# each TopMetal1 strap, and the multiplier's slot columns fill the strap
# columns' Metal5 to within a track.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05

# GLOBAL ROUTE
# The router stops with an error on any overflow left after its iterations,
# and leaves its congestion report behind.
pin_access
global_route \
    -congestion_iterations 100 \
    -congestion_report_file $reports/5_1_congestion.rpt \
    -verbose

# WIRE PARASITICS
# The platform's layer values give Metal5 0.086 fF/um. A fit of the first
# routed run's extraction gives about 0.20 fF/um in this channel, where the
# long buses run on Metal5 between TopMetal1 straps, so the estimate from
# the global routes missed the long nets by up to 0.8 ns. The fitted values
# replace the platform's, 12% higher at the slow corner and 12% lower at the
# fast one, as sign-off takes them. The resistances stay the platform's.
set wire_rc {
    Metal2 2.53519e-3 1.19e-4
    Metal3 1.54329e-3 1.59e-4
    Metal4 6.31424e-4 1.44e-4
    Metal5 6.84051e-4 2.04e-4
}
foreach {layer resistance capacitance} $wire_rc {
    set_layer_rc -corner slow -layer $layer -resistance $resistance -capacitance [expr {$capacitance * 1.12}]
    set_layer_rc -corner fast -layer $layer -resistance $resistance -capacitance [expr {$capacitance * 0.88}]
}

# REPAIR
# The global routes lengthen the long nets beyond the placement estimate, so
# slew, capacitance, setup and hold are repaired again on them. The detours
# of the detailed routes still cost the longest paths up to 0.3 ns against
# this estimate, hence the margins. Cells that the repair adds or moves are
# legalized and their nets routed again.
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin 0.3 -verbose

# BUFFER CHAINS
# Rebuffering the same net on pass after pass leaves strings of small
# buffers that only add delay once the wires are extracted. Each chain is cut
# back to its first buffer, and a second setup pass without buffering
# recovers the slack without building new ones.
source flow/buffer_chains.tcl
shorten_buffer_chains [ord::get_db_block]
repair_timing -setup -setup_margin 0.3 -skip_buffering -verbose

# POWER RECOVERY
# Cells on paths that hold more slack than the 0.3 ns margin, many of them
# sized up by the repairs above, are sized down here, before detailed
# routing, so that the tree, the port figures, fill and every slack are
# judged after it. The resizer lets the worst slack fall to about half the
# margin (0.30 to 0.15 ns on the first trial).
# The cells of the st_overflow and irq D cones are kept out, so that the
# room left for ECO 1 is not spent.
set eco1_cone {}
foreach cell [get_fanin -flat -only_cells -to [get_pins -quiet {u_status.st_overflow$*/D u_status.irq$*/D}]] {
    if {![[sta::sta_to_db_inst $cell] isDoNotTouch]} {
        lappend eco1_cone $cell
    }
}
if {[llength $eco1_cone] < 10} {
    error "the st_overflow and irq D cones hold [llength $eco1_cone] cells"
}
puts "power recovery: [llength $eco1_cone] cells of the st_overflow and irq D cones kept out"
set_dont_touch $eco1_cone
repair_timing -recover_power 100 -setup_margin 0.3 -verbose
unset_dont_touch $eco1_cone

# The smaller drivers leave some long nets over their slew and capacitance
# limits (up to 1.8 ns at SRAM data pins on the first trial), so those are
# repaired again before hold.
repair_design -slew_margin 30 -cap_margin 20

repair_timing -hold -hold_margin 0.05 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt

# ANTENNAS
# Diodes are placed on the nets that break the ratio by the global routes,
# with a 30% margin for the detailed routes.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
global_connect
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

write_db $build_dir/5_1_global_route.odb
