# Buffer chains in a routed database, timed with its slow and fast
# extraction. A chain of flow/buffer_chains.tcl is delay only when the hold
# slack through its last buffer exceeds its own delay at the fast corner, so
# that the path would meet hold without it. The run fails on any delay-only
# chain. Environment: CHAINS_DB, CHAINS_SPEF (the extraction's stem, to which
# _slow.spef and _fast.spef are added).
foreach name {CHAINS_DB CHAINS_SPEF} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
foreach file [list $::env(CHAINS_DB) $::env(CHAINS_SPEF)_slow.spef $::env(CHAINS_SPEF)_fast.spef] {
    if {![file readable $file]} {
        error "missing input: $file"
    }
}

# SESSION
set ::clock_tree_built 1
source flow/load.tcl
source flow/buffer_chains.tcl
read_design $::env(CHAINS_DB)
read_spef -corner slow $::env(CHAINS_SPEF)_slow.spef
read_spef -corner fast $::env(CHAINS_SPEF)_fast.spef
set block [ord::get_db_block]

proc pin_value {pin property} {
    tcl::mathfunc::min {*}[lmap edge {rise fall} {get_property $pin ${property}_$edge}]
}

# CHAINS
set delay_only 0
set buffers 0
set worst ""
puts [format "%-5s %-8s %9s %9s %9s %9s  %s" cells span_um delay_ns setup_ns hold_ns fast_ns chain]
foreach chain [buffer_chains $block] {
    set first [lindex $chain 0]
    set last [lindex $chain end]
    set input [get_pins [$first getName]/A]
    set output [get_pins [$last getName]/X]
    set xs [lmap inst $chain {lindex [$inst getLocation] 0}]
    set ys [lmap inst $chain {lindex [$inst getLocation] 1}]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDefUnits])}]
    set delay [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
    set fast_delay [expr {[pin_value $output arrival_min] - [pin_value $input arrival_min]}]
    set setup [get_property $output slack_max]
    set hold [get_property $output slack_min]
    set names [lmap inst $chain {$inst getName}]
    if {$hold > $fast_delay} {
        set kind delay-only
        incr delay_only
        incr buffers [llength $chain]
        if {$worst eq "" || $setup < $worst} {
            set worst $setup
        }
    } else {
        set kind hold
    }
    puts [format "%-5d %-8.1f %9.3f %9.3f %9.3f %9.3f  %s %s" [llength $chain] $span $delay $setup $hold $fast_delay $kind $names]
}

# WORST PATH
report_checks -path_delay max -corner slow -format end -group_path_count 1
puts "BUFFER CHAINS: $delay_only delay-only chains, $buffers buffers[expr {$worst eq "" ? "" : ", worst setup slack through one [format %.3f $worst] ns"}]"
if {$delay_only} {
    puts "FAIL buffer chains: $delay_only delay-only chains"
    exit 1
}
puts "PASS buffer chains"
