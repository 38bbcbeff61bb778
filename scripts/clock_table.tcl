# INPUTS
foreach name {CLOCK_DB CLOCK_SPEF CLOCK_OUT} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
foreach name {CLOCK_DB CLOCK_SPEF} {
    if {![file readable $::env($name)]} {
        error "$name $::env($name) is missing"
    }
}
set out_dir $::env(CLOCK_OUT)
file mkdir $out_dir

# SESSION
set ::clock_tree_built 1
source flow/load.tcl
set_thread_count 4
read_design $::env(CLOCK_DB)
read_spef -corner slow $::env(CLOCK_SPEF)
set block [ord::get_db_block]

proc figure {name value unit} {
    puts "CLOCK $name $value $unit"
}

proc sta_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "[llength $pin] timing pins match $name"
    }
    return $pin
}

# Arrivals are the late ones, with the constraints' derate of 1.05, and the
# worst over both corners. The fast corner has no parasitics loaded and the
# faster library, so they are the slow corner's.
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $value
}

# CLOCK NETWORKS
# Each network is followed from its port through buffers, inverters and the
# clock pins of the gates, down to register and SRAM clock pins. Any other
# load on a clock net stops the table.
proc follow {net clock} {
    global network_nets gates register_pins sram_pins
    if {$net eq "NULL"} {
        error "a cell on clock $clock drives no net"
    }
    lappend network_nets $net
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$master eq "sg13g2_slgcp_1" && $pin eq "CLK"} {
            dict lappend gates $clock $inst
            follow [[$inst findITerm GCLK] getNet] $clock
        } elseif {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
            set output [lindex [lmap term [$inst getITerms] {
                if {![$term isOutputSignal]} continue
                set term
            }] 0]
            follow [$output getNet] $clock
        } elseif {[[$inst getMaster] isBlock] && $pin eq "A_CLK"} {
            dict lappend sram_pins $clock $iterm
        } elseif {[get_property [[sta_pin $iterm] liberty_port] is_register_clock]} {
            dict lappend register_pins $clock $iterm
        } else {
            error "clock $clock reaches [$inst getName]/$pin ($master)"
        }
    }
}

set clocks {clk_core clk_fab}
set network_nets {}
set gates [dict create]
set register_pins [dict create]
set sram_pins [dict create]
foreach clock $clocks {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "no clock port $clock"
    }
    follow [$port getNet] $clock
}

# CLOCK GATES
# The RTL gates are named *.u_cell and their copies *.u_cell_copy_N.
set all_gates [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set inst
}]
if {![llength $all_gates]} {
    error "no clock gate in $::env(CLOCK_DB)"
}
set clocked_gates 0
foreach clock $clocks {
    set originals 0
    set copies 0
    foreach gate [expr {[dict exists $gates $clock] ? [dict get $gates $clock] : {}}] {
        if {[regexp {\.u_cell_copy_[0-9]+$} [$gate getName]]} {
            incr copies
        } elseif {[regexp {\.u_cell$} [$gate getName]]} {
            incr originals
        } else {
            error "clock gate [$gate getName] is neither an RTL gate nor a copy"
        }
    }
    figure gates_$clock $originals count
    figure gate_copies_$clock $copies count
    incr clocked_gates [expr {$originals + $copies}]
}
if {$clocked_gates != [llength $all_gates]} {
    error "[llength $all_gates] clock gates, of which $clocked_gates are on a clock network"
}

# LEAF BUFFERS
set leaf_buffers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {_leaf_buffer_[0-9]+$} [$inst getName]]} {
        dict incr leaf_buffers [[$inst getMaster] getName]
    }
}
if {![dict size $leaf_buffers]} {
    error "no leaf buffer in $::env(CLOCK_DB)"
}
foreach master [lsort [dict keys $leaf_buffers]] {
    figure leaf_buffers_$master [dict get $leaf_buffers $master] count
}

# CLOCK WIRE
# The router's own report gives the length of each routed wire. It is called
# per database net and into a file, because report_wire_length looks the
# names up again and misses those with escaped brackets, and the log stops
# its lines after a thousand.
set wire_file $out_dir/clock_wires.txt
grt::create_wl_report_file $wire_file 0
utl::redirectStringBegin
foreach net $network_nets {
    if {[$net getWire] eq "NULL"} {
        error "clock net [$net getName] has no routed wire"
    }
    grt::report_net_wire_length $net 0 1 0 $wire_file
}
utl::redirectStringEnd
set lengths [dict create]
set channel [open $wire_file]
foreach line [split [read $channel] \n] {
    if {[regexp {^drt: (\S+) ([0-9.]+) } $line -> name length]} {
        dict set lengths $name $length
    }
}
close $channel
set wire_length 0
foreach net $network_nets {
    if {![dict exists $lengths [$net getName]]} {
        error "no wire length for clock net [$net getName] in $wire_file"
    }
    set wire_length [expr {$wire_length + [dict get $lengths [$net getName]]}]
}
figure clock_nets [llength $network_nets] count
figure clock_wire [format %.1f $wire_length] um

# INSERTION AND SPREAD
# The spread is the largest less the smallest register clock arrival of a
# clock, not the skew between the launch and capture of any timed path.
foreach clock $clocks {
    if {![dict exists $register_pins $clock]} {
        error "clock $clock reaches no register"
    }
    set arrivals [lmap iterm [dict get $register_pins $clock] {arrival [sta_pin $iterm]}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    figure registers_$clock [llength $arrivals] count
    figure insertion_mean_$clock [format %.3f $mean] ns
    figure insertion_max_$clock [format %.3f $latest] ns
    figure skew_$clock [format %.3f [expr {$latest - $earliest}]] ns
}

# SRAM CLOCK LEAD
# The capture registers are the timing endpoints of the read data, so a hold
# buffer or logic between A_DOUT and the register does not hide it.
set leads {}
foreach clock $clocks {
    if {![dict exists $sram_pins $clock]} continue
    foreach clock_pin [dict get $sram_pins $clock] {
        set sram [$clock_pin getInst]
        set outputs [lmap iterm [$sram getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            sta_pin $iterm
        }]
        set capture {}
        foreach cell [get_fanout -from $outputs -flat -endpoints_only -only_cells] {
            if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
            foreach pin [get_pins -of_objects $cell] {
                set port [$pin liberty_port]
                if {$port ne "NULL" && [get_property $port is_register_clock]} {
                    lappend capture [arrival $pin]
                }
            }
        }
        if {![llength $capture]} {
            error "no capture register behind [$sram getName]"
        }
        set lead [expr {[tcl::mathfunc::min {*}$capture] - [arrival [sta_pin $clock_pin]]}]
        lappend leads $lead
        figure sram_lead_[$sram getName] [format %.3f $lead] ns
    }
}
if {![llength $leads]} {
    error "no SRAM on a clock network"
}
figure sram_lead_min [format %.3f [tcl::mathfunc::min {*}$leads]] ns

# GATE ENABLE SLACK
set enables [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1" *] -filter "lib_pin_name == GATE"]
set paths [find_timing_paths -to $enables -path_delay max -corner slow -sort_by_slack -group_path_count 1]
if {![llength $paths]} {
    error "no setup path to a clock gate enable"
}
set worst [lindex $paths 0]
foreach path $paths {
    if {[$path slack] < [$worst slack]} {
        set worst $path
    }
}
puts "worst gate enable: [get_full_name [$worst pin]]"
figure gate_enable_slack [format %.3f [expr {[$worst slack] * 1e9}]] ns
