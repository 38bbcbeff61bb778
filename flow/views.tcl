# SESSION
# Each corner's view is written in a session of its own. With both corners
# loaded, the fast view takes the slow corner's clock to output.
set_thread_count 8
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner_names {slow {1p08V_125C 1p08V_125C} fast {1p32V_m40C 1p32V_m55C}}
lassign [dict get $corner_names $corner] cell_corner sram_corner

read_liberty $platform_dir/lib/sg13g2_stdcell_${corner}_${cell_corner}.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_liberty $sram_dir/lib/${master}_${corner}_${sram_corner}.lib
}
read_db build/flow/7_final.odb

# CONSTRAINTS
# The functional mode with a built tree. write_timing_model would count the
# driving cell of the constraints into every input arc, and the chip gives
# its own drivers, so that one line is left out.
set ::clock_tree_built 1
set file [open constraints/kauai_dsp_func.sdc]
set constraints [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
eval $constraints

# The parasitics are read after the constraints, whose port loads they use.
read_spef build/flow/7_final_${corner}.spef

# VIEWS
write_timing_model -library_name kauai_dsp_$corner $views/kauai_dsp_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/kauai_dsp.lef
    write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
        $views/kauai_dsp_power.v
}
