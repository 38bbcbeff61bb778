source flow/load.tcl

# TARGETS
set targets [dict create \
    database $build_dir/3_7_place.odb \
    synthesis_database $build_dir/1_synth.odb \
    slots $build_dir/3_1_slots.tsv \
    utilization 53.0 \
    utilization_tolerance 2.0 \
    side_halo 5.0 \
    pin_halo 7.56 \
    strip_density 40 \
    in_edge bottom \
    out_edge top \
    control_edge left \
    status_edge right \
    north_orient R0 \
    south_orient MX \
    max_signal_layer Metal5 \
    supply_pin_layer TopMetal1 \
    chains 8 \
    chain_spread 1 \
    slot_tolerance 5.0 \
    slot_shift 0.0 \
    cells 30000 \
    cells_tolerance 10.0]
if {[info exists ::env(CHECK_DB)]} {
    dict set targets database $::env(CHECK_DB)
}

# A deliberately wrong target or input, given as NAME=VALUE, to show that the
# check it feeds fails.
if {[info exists ::env(CHECK_FAULT)]} {
    lassign [split $::env(CHECK_FAULT) =] name value
    if {![dict exists $targets $name]} {
        error "unknown target $name"
    }
    dict set targets $name $value
    puts "fault: $name = $value"
}

set failures 0
proc verdict {check passed detail} {
    if {$passed} {
        puts "PASS $check: $detail"
    } else {
        puts "FAIL $check: $detail"
        incr ::failures
    }
}

# A check that stops with an error fails, so none can pass without running.
proc run_check {check body} {
    if {[catch {uplevel #0 $body} message]} {
        verdict $check 0 "could not run: $message"
    }
}

proc microns {dbu} {
    ord::dbu_to_microns $dbu
}

proc macros {} {
    lsort [lmap inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set inst
    }]
}

proc find_macro {pattern} {
    foreach inst [macros] {
        if {[string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "no macro named $pattern"
}

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box {rect} {
    list [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]
}

# DATABASE
set database [dict get $targets database]
if {![file exists $database]} {
    verdict database 0 "$database does not exist"
    exit 1
}
read_db $database
set block [ord::get_db_block]
lassign [box [$block getCoreArea]] core_left core_bottom core_right core_top
lassign [box [$block getDieArea]] die_left die_bottom die_right die_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# UTILIZATION
# The starting utilization counts the synthesized cells without the buffers
# that the floorplan removes, and the macros.
run_check utilization {
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db [dict get $targets synthesis_database]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [[[$start_db getChip] getBlock] getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![string match sg13g2_buf_* [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    odb::dbDatabase_destroy $start_db
    set start [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set placed_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set placed [expr {100.0 * $placed_area / $core_area}]
    verdict utilization [expr {abs($start - [dict get $targets utilization]) <= [dict get $targets utilization_tolerance]}] \
        [format "%.1f%% at synthesis (%.0f um2 of cells without buffers, %.0f um2 of macros, core %.0f um2), %.1f%% in this database" \
            $start $cell_area $macro_area $core_area $placed]
}

# KEEP-OUTS
# Rows clear of each macro by the halo, a density-limited strip along each
# pin edge, and a soft blockage in each gap between neighbouring macros.
run_check keep-outs {
    set side [dict get $targets side_halo]
    set pin [dict get $targets pin_halo]
    set problems {}
    set rows [lmap row [$block getRows] {box [$row getBBox]}]
    set blockages [$block getBlockages]
    foreach inst [macros] {
        lassign [box [$inst getBBox]] left bottom right top
        set keepout [list [expr {$left - $side + 0.01}] [expr {$bottom - $pin + 0.01}] \
            [expr {$right + $side - 0.01}] [expr {$top + $pin - 0.01}]]
        foreach row $rows {
            if {[overlaps $row $keepout]} {
                lappend problems "a row reaches into the halo of [$inst getName]"
                break
            }
        }
        set strip_found 0
        foreach blockage $blockages {
            if {[$blockage getMaxDensity] > [dict get $targets strip_density]} continue
            lassign [box [$blockage getBBox]] b_left b_bottom b_right b_top
            if {$b_left > $left + 0.01 || $b_right < $right - 0.01} continue
            if {[$inst getOrient] eq "R0" && abs($b_top - ($bottom - $pin)) < 0.01} { set strip_found 1 }
            if {[$inst getOrient] eq "MX" && abs($b_bottom - ($top + $pin)) < 0.01} { set strip_found 1 }
        }
        if {!$strip_found} {
            lappend problems "no density-limited strip along the pins of [$inst getName]"
        }
    }
    foreach west [macros] {
        foreach east [macros] {
            lassign [box [$west getBBox]] w_left w_bottom w_right w_top
            lassign [box [$east getBBox]] e_left e_bottom e_right e_top
            set gap [expr {$e_left - $w_right}]
            if {$gap <= 0 || $gap > 20.0 || $w_bottom != $e_bottom} continue
            set covered 0
            foreach blockage $blockages {
                if {![$blockage isSoft]} continue
                lassign [box [$blockage getBBox]] b_left b_bottom b_right b_top
                if {$b_left <= $w_right + 0.01 && $b_right >= $e_left - 0.01 && $b_bottom <= $w_bottom + 0.01 && $b_top >= $w_top - 0.01} {
                    set covered 1
                }
            }
            if {!$covered} {
                lappend problems "no soft blockage between [$west getName] and [$east getName]"
            }
        }
    }
    verdict keep-outs [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 3] "; "] : "halos of $side and $pin um, pin strips and gap blockages present"}]
}

# PIN SIDES
run_check pin-sides {
    set coef_east [lindex [box [[find_macro u_coef_ram1?u_macro] getBBox]] 2]
    set gap_west [lindex [box [[find_macro u_data_ram1?u_macro] getBBox]] 2]
    set gap_east [lindex [box [[find_macro u_data_ram2?u_macro] getBBox]] 0]
    set groups [list \
        in_* [dict get $targets in_edge] [list $gap_west $gap_east] \
        out_* [dict get $targets out_edge] [list $coef_east $die_right] \
        {clk_* rst_* scan_*} [dict get $targets control_edge] {} \
        {st_* irq} [dict get $targets status_edge] {}]
    set problems {}
    set counted 0
    foreach {patterns edge span} $groups {
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            set matched 0
            foreach pattern $patterns {
                if {[string match $pattern $name]} { set matched 1 }
            }
            if {!$matched} continue
            incr counted
            lassign [box [$bterm getBBox]] left bottom right top
            set on_edge [dict create left [expr {$left <= $die_left + 0.01}] right [expr {$right >= $die_right - 0.01}] \
                bottom [expr {$bottom <= $die_bottom + 0.01}] top [expr {$top >= $die_top - 0.01}]]
            if {![dict get $on_edge $edge]} {
                lappend problems "$name is not on the $edge edge"
            } elseif {[llength $span] && ($left < [lindex $span 0] || $right > [lindex $span 1])} {
                lappend problems "$name lies outside [lindex $span 0] to [lindex $span 1] um"
            }
        }
    }
    set signal_pins [llength [lmap bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set bterm
    }]]
    if {$counted != $signal_pins} {
        lappend problems "$counted of $signal_pins signal pins belong to a group"
    }
    verdict pin-sides [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "$counted signal pins on their edges"}]
}

# MACRO ORIENTATION
run_check macro-orientation {
    set problems {}
    set north [concat [list [find_macro u_prog_ram?u_macro]] \
        [lmap bank {0 1} {find_macro u_coef_ram${bank}?u_macro}]]
    set south [lmap bank {0 1 2 3} {find_macro u_data_ram${bank}?u_macro}]
    foreach inst $north {
        if {[$inst getOrient] ne [dict get $targets north_orient]} {
            lappend problems "[$inst getName] is [$inst getOrient]"
        }
        if {abs([lindex [box [$inst getBBox]] 3] - $core_top) > 0.01} {
            lappend problems "[$inst getName] is not on the north edge"
        }
    }
    foreach inst $south {
        if {[$inst getOrient] ne [dict get $targets south_orient]} {
            lappend problems "[$inst getName] is [$inst getOrient]"
        }
        if {abs([lindex [box [$inst getBBox]] 1] - $core_bottom) > 0.01} {
            lappend problems "[$inst getName] is not on the south edge"
        }
    }
    set west_most [lindex [lsort -real -index 1 [lmap inst $north {list $inst [lindex [box [$inst getBBox]] 0]}]] 0 0]
    if {![string match u_prog_ram* [$west_most getName]]} {
        lappend problems "the program SRAM is not at the west end"
    }
    set middle [expr {($core_left + $core_right) / 2}]
    set west_banks [llength [lmap inst $south {if {[lindex [box [$inst getBBox]] 2] > $middle} continue; set inst}]]
    if {$west_banks != 2} {
        lappend problems "$west_banks data banks west of the middle gap"
    }
    verdict macro-orientation [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] ? [join $problems "; "] : "north row [dict get $targets north_orient], south row [dict get $targets south_orient]"}]
}

# ROUTING LAYERS
# The flow's signal layers and every signal pin stay at or below the top
# signal layer, and the supply pins are on TopMetal1 with TopMetal2 empty.
run_check routing-layers {
    set tech [ord::get_db_tech]
    set top_level [[$tech findLayer [dict get $targets max_signal_layer]] getRoutingLevel]
    set problems {}
    lassign [split $signal_layers -] lowest highest
    if {[[$tech findLayer $highest] getRoutingLevel] > $top_level || [[$tech findLayer $lowest] getRoutingLevel] < 1} {
        lappend problems "the flow routes signals on $signal_layers"
    }
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                set layer [$shape getTechLayer]
                if {[$bterm getSigType] in {POWER GROUND}} {
                    if {[$layer getName] ne [dict get $targets supply_pin_layer]} {
                        lappend problems "[$bterm getName] has a pin on [$layer getName]"
                    }
                } elseif {[$layer getRoutingLevel] > $top_level} {
                    lappend problems "[$bterm getName] has a pin on [$layer getName]"
                }
            }
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} continue
                if {[[$shape getTechLayer] getName] eq "TopMetal2"} {
                    lappend problems "[$net getName] has a wire on TopMetal2"
                    break
                }
            }
        }
    }
    verdict routing-layers [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] ? [join [lrange [lsort -unique $problems] 0 4] "; "] : "signals on $signal_layers, supply pins on [dict get $targets supply_pin_layer]"}]
}

# SCAN
# Every flip-flop must be a scan flip-flop. Once the chains are stitched, each
# scan input leads through the scan data pins to its own scan output, and no
# chain ends on the first stage of a synchronizer. Every chain stays in one
# clock domain, and the chains of a domain differ in length by at most the
# spread.
# The next link of a chain from a net: the scan data pin or the scan output
# port that the net reaches directly or through buffers.
proc next_on_chain {net} {
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list {} {} [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return [list $inst [[$inst findITerm Q] getNet] {}]
            }
            if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return {}
}

# The clock port of a flip-flop, traced back from its clock pin through clock
# gates (their CLK pin) and through buffers and inverters of the clock tree.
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
        set inputs [lmap iterm [$driver getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        if {[string match sg13g2_slgcp_* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return "[[$driver getMaster] getName] [$driver getName]"
        }
    }
    return "no port"
}

run_check scan {
    set plain {}
    set flops 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_df* $master]} {
            lappend plain [$inst getName]
        } elseif {[string match sg13g2_sdf* $master]} {
            incr flops
        }
    }
    set chains {}
    foreach bterm [$block getBTerms] {
        if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        set net [$bterm getNet]
        set length 0
        set end ""
        set last ""
        set clocks {}
        while {$end eq "" && $net ne "" && $net ne "NULL" && $length <= 100000} {
            lassign [next_on_chain $net] inst net end
            if {$inst ne ""} {
                incr length
                set last $inst
                dict incr clocks [clock_port $inst]
            }
        }
        if {$length > 0} {
            lappend chains [list [$bterm getName] $end $length [$last getName] $clocks]
        }
    }
    if {[llength $plain]} {
        verdict scan 0 "[llength $plain] flip-flops without scan, such as [lindex $plain 0]"
    } elseif {$flops == 0} {
        verdict scan 0 "no scan flip-flops in the database"
    } elseif {[llength $chains] == 0} {
        verdict scan 1 "all $flops flip-flops are scan flip-flops; chains are not stitched in this database"
    } else {
        set broken [lmap chain $chains {
            lassign $chain start end length last
            if {$end eq [string map {scan_in scan_out} $start] && ![regexp {\.stage1($|\$)} $last]} continue
            set start
        }]
        set lengths [lmap chain $chains {lindex $chain 2}]
        set stitched [tcl::mathop::+ {*}$lengths]
        set problems {}
        if {[llength $chains] != [dict get $targets chains]} {
            lappend problems "[llength $chains] chains where [dict get $targets chains] are planned"
        }
        if {[llength $broken]} {
            lappend problems "[join $broken {, }] not ending on their own scan output or ending on a synchronizer's first stage"
        }
        if {$stitched != $flops} {
            lappend problems "$stitched of $flops scan flip-flops on a chain"
        }

        # Chain lengths by clock domain
        set domains {}
        foreach chain $chains {
            lassign $chain start end length last clocks
            if {[dict size $clocks] != 1} {
                lappend problems "$start mixes [join [lmap {clock count} $clocks {format "%d on %s" $count $clock}] {, }]"
                continue
            }
            dict lappend domains [lindex [dict keys $clocks] 0] $length
        }
        set summary [lmap {clock lengths} $domains {
            set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
            if {$spread > [dict get $targets chain_spread]} {
                lappend problems "the $clock chains differ by $spread (at most [dict get $targets chain_spread])"
            }
            format "%s %s" $clock [join $lengths {, }]
        }]
        verdict scan [expr {[llength $problems] == 0}] \
            "[llength $chains] chains ([join $summary {; }]), $stitched of $flops flip-flops[expr {[llength $problems] ? "; [join $problems {; }]" : ""}]"
    }
}

# SLOTS
# Each register that the slice script placed is within tolerance of its slot.
run_check slots {
    set file [open [dict get $targets slots]]
    set entries [split [string trim [read $file]] \n]
    close $file
    set shift [dict get $targets slot_shift]
    set worst 0.0
    set worst_name ""
    set missing {}
    foreach entry $entries {
        if {[llength $entry] != 3} {
            error "unreadable slot line: $entry"
        }
        lassign $entry name x y
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend missing $name
            continue
        }
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {hypot([microns $inst_x] - $x - $shift, [microns $inst_y] - $y)}]
        if {$distance > $worst} {
            set worst $distance
            set worst_name $name
        }
    }
    if {[llength $entries] == 0} {
        error "no slots in [dict get $targets slots]"
    }
    verdict slots [expr {[llength $missing] == 0 && $worst <= [dict get $targets slot_tolerance]}] \
        [format "%d registers, worst %.2f um%s%s" [llength $entries] $worst \
            [expr {$worst_name ne "" ? " ($worst_name)" : ""}] \
            [expr {[llength $missing] ? ", [llength $missing] missing such as [lindex $missing 0]" : ""}]]
}

# SIZE
# Placed cells are counted on a routed database, since the clock tree, the
# repair buffers and the antenna diodes come after placement. Macros, fill
# and decap cells are not counted, as in sign-off's placed_cells figure.
run_check size {
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
            incr cells
        }
    }
    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    set target [dict get $targets cells]
    set deviation [expr {100.0 * ($cells - $target) / $target}]
    set detail [format "%d cells, %+.1f%% against %d" $cells $deviation $target]
    if {$routed} {
        verdict size [expr {abs($deviation) <= [dict get $targets cells_tolerance]}] $detail
    } else {
        puts "SKIP size: $detail, judged on a routed database only"
    }
}

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
