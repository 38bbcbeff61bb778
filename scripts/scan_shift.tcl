source [file join [file dirname [info script]] netlist_common.tcl]

# NET TRACING
# Repair can put buffers, delay cells or inverter pairs on a chain, so a scan
# net is followed through them. The parity counts the inverters passed.
proc is_scan_flop {inst} {
    expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}
}

# Zero for a buffer or delay cell, one for an inverter, empty for any other
# cell.
proc buffer_parity {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        return 0
    }
    if {[regexp {^sg13g2_inv_} $master]} {
        return 1
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Returns every scan data pin and port that a net reaches, each with the
# parity on the way.
proc scan_loads {net parity} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend loads [list port [$bterm getName] $parity]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_scan_flop $inst] && $pin eq "SCD"} {
            lappend loads [list flop $inst $parity]
            continue
        }
        set invert [buffer_parity $inst]
        if {$invert eq ""} continue
        set next [output_net $inst]
        if {$next ne "NULL"} {
            lappend loads {*}[scan_loads $next [expr {$parity ^ $invert}]]
        }
    }
    return $loads
}

# A flip-flop's clock is the port that its clock pin traces back to through
# buffers, inverters and clock gates.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {$master eq "sg13g2_slgcp_1"} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[buffer_parity $driver] ne ""} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "[$inst getName]: clock traced to $master [$driver getName]"
        }
    }
    error "[$inst getName]: clock reaches no port"
}

# CHAINS
set chains [dict create]
set chained [dict create]
set chain_args {}
puts [format "%-6s %-9s %7s %7s" chain clock length parity]
for {set index 0} {$index < 8} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        error "scan_in\[$index\] is missing or unconnected"
    }
    set net [$scan_in getNet]
    set parity 0
    set order {}
    while {1} {
        set loads [scan_loads $net $parity]
        if {[llength $loads] != 1} {
            set names [lmap load $loads {
                expr {[lindex $load 0] eq "flop" ? [[lindex $load 1] getName] : [lindex $load 1]}
            }]
            error "chain $index is broken after [llength $order] flip-flops: [llength $loads] scan loads ($names)"
        }
        lassign [lindex $loads 0] kind object parity
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$index\]"} {
                error "chain $index ends at $object"
            }
            break
        }
        if {[dict exists $chained $object]} {
            error "chain $index reaches [$object getName] a second time"
        }
        dict set chained $object $index
        lappend order $object
        set net [output_net $object]
        if {$net eq "NULL"} {
            error "chain $index is broken at [$object getName], whose output is unconnected"
        }
    }

    if {[llength $order] == 0} {
        error "chain $index holds no flip-flop"
    }
    set clock [clock_port [lindex $order 0]]
    foreach inst $order {
        if {[clock_port $inst] ne $clock} {
            error "chain $index mixes $clock with [clock_port $inst] at [$inst getName]"
        }
    }
    if {$clock ni {clk_core clk_fab}} {
        error "chain $index is clocked from $clock"
    }
    dict set chains $index $order
    lappend chain_args "+length$index=[llength $order]" "+clock$index=[expr {$clock eq "clk_fab"}]" "+invert$index=$parity"
    puts [format "%-6d %-9s %7d %7d" $index $clock [llength $order] $parity]
}

set unchained 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![dict exists $chained $inst]} {
        puts "unchained: [$inst getName]"
        incr unchained
    }
}
if {$unchained} {
    error "$unchained scan flip-flops are on no chain"
}
puts "[dict size $chained] scan flip-flops on 8 chains"

# FAULTS
# Each fault changes the netlist that is simulated, never the database, and
# the lengths above still come from the intact chains. The shift simulation
# must fail on every one of them.
switch -- $fault {
    "" {}
    cut {
        set inst [lindex [dict get $chains 3] 200]
        [$inst findITerm SCD] disconnect
        puts "fault: SCD of [$inst getName] on chain 3 left open"
    }
    skip {
        set order [dict get $chains 5]
        set skipped [lindex $order 100]
        set bypass [[$skipped findITerm SCD] getNet]
        set successor [[lindex $order 101] findITerm SCD]
        $successor disconnect
        $successor connect $bypass
        puts "fault: [$skipped getName] taken out of chain 5"
    }
    swap {
        # The netlist names a port's net after the port, so the loads change
        # nets rather than the ports.
        set first [[$block findBTerm "scan_in\[0\]"] getNet]
        set second [[$block findBTerm "scan_in\[1\]"] getNet]
        set first_loads [$first getITerms]
        set second_loads [$second getITerms]
        foreach iterm $first_loads {
            $iterm disconnect
            $iterm connect $second
        }
        foreach iterm $second_loads {
            $iterm disconnect
            $iterm connect $first
        }
        puts "fault: the loads of scan_in\[0\] and scan_in\[1\] swapped"
    }
    default {
        error "unknown fault $fault"
    }
}

# NETLIST
write_signal_netlist $out_dir

set file [open $out_dir/chains.args w]
puts $file [join $chain_args "\n"]
close $file
