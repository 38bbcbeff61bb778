# Timing of the final database with every wire capacitance raised by one
# factor, as an estimate of what the chip's fill inside the outline may cost.
# The functional constraints are read as sign-off's func mode reads them
# (scan enable held by case analysis), and both corners take the flow's
# extraction with the scaling that matches sign-off's (1.12 slow, 0.88 fast),
# then the extra factor on top. One factor a session, so no earlier
# parasitics stay loaded.
#
# Environment: FILL_DB, FILL_SPEF (the flow's nominal extraction), FILL_OUT
# (a folder), FILL_FACTOR.

# SESSION
set ::clock_tree_built 1
source flow/load.tcl
set_thread_count 4

foreach name {FILL_DB FILL_SPEF FILL_OUT FILL_FACTOR} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set factor $::env(FILL_FACTOR)
set out_dir $::env(FILL_OUT)
foreach file [list $::env(FILL_DB) $::env(FILL_SPEF)] {
    if {![file readable $file]} {
        error "$file is missing"
    }
}
file mkdir $out_dir

read_db $::env(FILL_DB)
read_sdc_checked constraints/kauai_dsp_func.sdc

# PARASITICS
foreach {corner base} {slow 1.12 fast 0.88} {
    set spef $out_dir/${corner}_$factor.spef
    exec python3 flow/scale_spef.py $::env(FILL_SPEF) $spef [expr {$base * $factor}]
    read_spef -corner $corner $spef
    file delete $spef
}

# REPORT
# Setup at the slow corner and hold at the fast one, each the worst path of
# all groups, in ns.
proc worst_slack {delay corner} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack]
    if {![llength $paths]} {
        error "no $delay path at the $corner corner"
    }
    return [expr {[[lindex $paths 0] slack] * 1e9}]
}
set setup [worst_slack max slow]
set hold [worst_slack min fast]
report_checks -path_delay max -corner slow -sort_by_slack -format end -group_path_count 3
report_checks -path_delay min -corner fast -sort_by_slack -format end -group_path_count 3
puts [format "FILL MARGIN factor %s: setup %.3f ns (slow), hold %.3f ns (fast)" $factor $setup $hold]

# Setup endpoints by slack at the slow corner, the worst path of each.
set ends [find_timing_paths -path_delay max -corner slow -sort_by_slack \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.4]
set counts {}
foreach bound {0.0 0.1 0.2 0.25 0.4} {
    set count 0
    foreach path $ends {
        if {[$path slack] * 1e9 < $bound} {
            incr count
        }
    }
    lappend counts "$count under $bound ns"
}
puts "FILL MARGIN factor $factor endpoints: [join $counts {, }]"
