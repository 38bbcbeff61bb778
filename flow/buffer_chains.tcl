# BUFFER CHAINS
# Setup repair at global route and in the ECO rebuffers a net again on each
# pass and can leave a string of small buffers in series, each driving the
# next and all within a few microns, which adds delay and repeats no wire.
# A chain here is three or more buffers on signal nets, each output driving
# exactly one cell and no port, whose cells all lie within span_um (half
# perimeter of their bounding box). Clock nets and don't-touch cells are left
# alone, and so are the repeaters on long wires, which the span excludes.

proc chain_buffer {inst} {
    if {[$inst isDoNotTouch]} {
        return 0
    }
    set master [$inst getMaster]
    if {![regexp {^sg13g2_buf_[0-9]+$} [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && $net ne "NULL" && [$net getSigType] ne "SIGNAL"} {
            return 0
        }
    }
    return 1
}

proc chain_next {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            return ""
        }
        set loads [lsearch -all -inline -not [$net getITerms] $iterm]
        if {[llength $loads] != 1} {
            return ""
        }
        set next [[lindex $loads 0] getInst]
        if {[chain_buffer $next]} {
            return $next
        }
    }
    return ""
}

proc buffer_chains {block {span_um 50}} {
    set buffers {}
    set followers [dict create]
    foreach inst [$block getInsts] {
        if {![chain_buffer $inst]} continue
        lappend buffers $inst
        set next [chain_next $inst]
        if {$next ne ""} {
            dict set followers [$next getName] 1
        }
    }
    set span [expr {$span_um * [$block getDefUnits]}]
    set chains {}
    foreach inst $buffers {
        if {[dict exists $followers [$inst getName]]} continue
        set chain [list $inst]
        while {[set next [chain_next [lindex $chain end]]] ne ""} {
            lappend chain $next
        }
        if {[llength $chain] < 3} continue
        set xs [lmap member $chain {lindex [$member getLocation] 0}]
        set ys [lmap member $chain {lindex [$member getLocation] 1}]
        set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$extent <= $span} {
            lappend chains $chain
        }
    }
    return $chains
}

# The first buffer of each chain stays, so that the driver keeps the light
# load that the repair gave it, and its output takes the loads of the last. The
# rest of the chain is deleted in the database itself. remove_buffers stops
# inside an incremental global route on the merged net (GRT-0703), while the
# router follows these edits and routes the changed net again at its end.
proc shorten_buffer_chains {block} {
    set chains [buffer_chains $block]
    set removed 0
    foreach chain $chains {
        set kept [[lindex $chain 0] findITerm X]
        set kept_net [$kept getNet]
        set last_output [[lindex $chain end] findITerm X]
        set loads {}
        foreach iterm [[$last_output getNet] getITerms] {
            if {[$iterm getInst] ne [lindex $chain end]} {
                lappend loads $iterm
            }
        }
        set nets [list $kept_net]
        foreach inst [lrange $chain 1 end] {
            lappend nets [[$inst findITerm X] getNet]
        }
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        foreach load $loads {
            $load disconnect
        }
        foreach inst [lrange $chain 1 end] {
            odb::dbInst_destroy $inst
            incr removed
        }
        foreach net [lrange $nets 1 end] {
            odb::dbNet_destroy $net
        }
        foreach load $loads {
            $load connect $kept_net
        }
    }
    puts "BUFFER CHAINS: [llength $chains] chains shortened by $removed buffers"
    return [llength $chains]
}
