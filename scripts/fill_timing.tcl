# Setup and hold of the filled final database with its fill extracted as
# grounded metal, one mode a session. Sign-off's extraction does not see the
# fill, so this check stands in for timing with fill. It fails on negative
# slack and on a database without fill. FILL_TIMING_SCALE multiplies every
# capacitance on top of the corner's own scaling, for the fault run.
# Environment: FILL_TIMING_DB, FILL_TIMING_MODE (func or shift),
# FILL_TIMING_OUT (a folder), FILL_TIMING_SCALE (optional).
foreach name {FILL_TIMING_DB FILL_TIMING_MODE FILL_TIMING_OUT} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set mode $::env(FILL_TIMING_MODE)
set sdc constraints/kauai_dsp_$mode.sdc
set out_dir $::env(FILL_TIMING_OUT)
set scale [expr {[info exists ::env(FILL_TIMING_SCALE)] ? $::env(FILL_TIMING_SCALE) : 1.0}]
foreach file [list $::env(FILL_TIMING_DB) $sdc] {
    if {![file readable $file]} {
        error "missing input: $file"
    }
}
file mkdir $out_dir

# SESSION
set ::clock_tree_built 1
source flow/load.tcl
source flow/metal_fill.tcl
set_thread_count 4
read_db $::env(FILL_TIMING_DB)
set block [ord::get_db_block]

# PARASITICS
set fills [ground_fill $block]
if {$fills == 0} {
    error "no fill in $::env(FILL_TIMING_DB)"
}
puts "FILL TIMING: $fills fill shapes grounded"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set nominal $out_dir/${mode}_nominal.spef
write_spef $nominal
read_sdc_checked $sdc
foreach {corner factor} {slow 1.12 fast 0.88} {
    set spef $out_dir/${mode}_$corner.spef
    exec python3 flow/scale_spef.py $nominal $spef [expr {$factor * $scale}]
    read_spef -corner $corner $spef
}

# REPORT
# The path ends live only as long as the list that holds them, so each is
# read inside the procedure.
proc worst_path {delay corner} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack]
    if {![llength $paths]} {
        error "no $delay path at the $corner corner"
    }
    set path [lindex $paths 0]
    list [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]
}
report_checks -path_delay max -corner slow -format end -group_path_count 3
report_checks -path_delay min -corner fast -format end -group_path_count 3
lassign [worst_path max slow] setup setup_end
lassign [worst_path min fast] hold hold_end
set result [format "FILL TIMING %s: setup %.3f ns (slow) at %s, hold %.3f ns (fast) at %s" \
    $mode $setup $setup_end $hold $hold_end]
if {$scale != 1.0} {
    append result " with capacitance times $scale"
}
puts $result
if {$setup < 0 || $hold < 0} {
    puts "FAIL fill timing $mode: negative slack"
    exit 1
}
puts "PASS fill timing $mode"
