foreach name {PINS_DB PINS_OUT PINS_LABEL} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set label $::env(PINS_LABEL)
set out_dir $::env(PINS_OUT)
set scale [expr {[info exists ::env(PINS_SCALE)] ? $::env(PINS_SCALE) : 1.0}]
set bar [expr {[info exists ::env(PINS_BAR)] ? $::env(PINS_BAR) : ""}]
if {![file readable $::env(PINS_DB)]} {
    error "missing input: $::env(PINS_DB)"
}
file mkdir $out_dir

# SESSION
set ::clock_tree_built 1
source flow/load.tcl
source flow/metal_fill.tcl
set_thread_count 4
read_db $::env(PINS_DB)
set block [ord::get_db_block]

# PARASITICS
# The fill is extracted as grounded metal and the slow corner scaled as
# sign-off scales it, as in make fill-timing. PINS_SCALE multiplies every
# capacitance on top, for the fault run.
set fills [ground_fill $block]
if {$fills == 0} {
    error "no fill in $::env(PINS_DB)"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set nominal $out_dir/${label}_nominal.spef
write_spef $nominal
read_sdc_checked constraints/kauai_dsp_func.sdc
set spef $out_dir/${label}_slow.spef
exec python3 flow/scale_spef.py $nominal $spef [expr {1.12 * $scale}]
read_spef -corner slow $spef
file delete $nominal $spef

# D PINS
set report [open $out_dir/$label.txt w]
set failed 0
foreach {register pattern} {irq {u_status.irq$*/D} st_overflow {u_status.st_overflow$*/D}} {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] != 1} {
        error "[llength $pins] pins match $pattern"
    }
    set path [lindex [find_timing_paths -to $pins -path_delay max -corner slow] 0]
    if {$path eq ""} {
        error "no setup path to $pattern"
    }
    set slack [expr {[$path slack] * 1e9}]
    set line [format "%s %s D setup with fill %.3f ns (slow) from %s" $label $register $slack \
        [get_full_name [get_property $path startpoint]]]
    if {$scale != 1.0} {
        append line " with capacitance times $scale"
    }
    puts $report $line
    puts "ECO1 PINS $line"
    if {$bar ne "" && $slack < $bar} {
        puts [format "FAIL eco1 pins: %s D keeps %.3f ns, under %.2f ns" $register $slack $bar]
        set failed 1
    }
}
close $report
if {$failed} {
    exit 1
}
