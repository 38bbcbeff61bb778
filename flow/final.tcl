# SESSION
set ::clock_tree_built 1
source flow/load.tcl
# The ECO stage sources this file with its own input and output names.
if {![info exists final_input]} {
    set final_input 6_1_fill
    set final_output 6_final
}
read_design $build_dir/$final_input.odb

# DATABASE AND VIEWS
# They are written before extraction, which drops the router's patches.
global_connect
write_db $build_dir/$final_output.odb
write_def $build_dir/$final_output.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/$final_output.v

# PARASITICS
source flow/metal_fill.tcl
puts "final: [ground_fill [ord::get_db_block]] fill shapes extracted as grounded metal"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$final_output.spef

# The extraction is nominal. Sign-off times the slow corner with 1.12 times
# its capacitance and the fast corner with 0.88 times, and so do these reports.
exec python3 flow/scale_spef.py $build_dir/$final_output.spef $build_dir/${final_output}_slow.spef 1.12
exec python3 flow/scale_spef.py $build_dir/$final_output.spef $build_dir/${final_output}_fast.spef 0.88
read_spef -corner slow $build_dir/${final_output}_slow.spef
read_spef -corner fast $build_dir/${final_output}_fast.spef

# REPORTS
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_clock_skew
report_design_area
