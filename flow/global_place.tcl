source flow/load.tcl
read_design $build_dir/3_3_scan_stitch.odb
set block [ord::get_db_block]

# ROUTING ESTIMATE
set_global_routing_layer_adjustment Metal2-Metal5 0.3

# CELLS
global_placement -timing_driven -routability_driven -density 0.60

# TIE CELLS
# repair_tie_fanout gives every tied pin a cell of its own. Every flip-flop
# has a reset pin, so that is about one cell in eight. Once the cells are
# placed, the tied pins of each polarity are grouped by location, at most
# eight (the library's fanout limit) in one 40 um square, and each group keeps
# one tie cell, moved to the middle of its pins.
set tie_grid 40.0
foreach {tie_master tie_pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set groups [dict create]
    set kept 0
    set removed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tie_master} {
            continue
        }
        set net [[$inst findITerm $tie_pin] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[[$iterm getInst] getBBox] getBox] x y
            }
            set key [list [expr {int([ord::dbu_to_microns $x] / $tie_grid)}] \
                [expr {int([ord::dbu_to_microns $y] / $tie_grid)}]]
            dict lappend groups $key [list $x $y $iterm $inst]
        }
    }

    dict for {key pins} $groups {
        set pins [lsort -integer -index 0 [lsort -integer -index 1 $pins]]
        for {set first 0} {$first < [llength $pins]} {incr first 8} {
            set group [lrange $pins $first [expr {$first + 7}]]
            set keeper [lindex $group 0 3]
            set keeper_net [[$keeper findITerm $tie_pin] getNet]
            set sum_x 0
            set sum_y 0
            foreach pin $group {
                lassign $pin x y iterm inst
                incr sum_x $x
                incr sum_y $y
                if {$inst ne $keeper} {
                    set old_net [$iterm getNet]
                    $iterm disconnect
                    $iterm connect $keeper_net
                    if {[llength [$old_net getITerms]] == 1} {
                        odb::dbNet_destroy $old_net
                        odb::dbInst_destroy $inst
                        incr removed
                    }
                }
            }
            set count [llength $group]
            set master [$keeper getMaster]
            $keeper setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] \
                [expr {$sum_y / $count - [$master getHeight] / 2}]
            $keeper setPlacementStatus PLACED
            incr kept
        }
    }
    puts "tie cells $tie_master: $kept kept, $removed removed"
}

# SPARE CELLS
# Clusters of spare gates on a 150 um grid over the rows, for later changes
# in metal only. A grid point whose cluster cannot stand within 30 um of it,
# clear of macros, halos, slot registers and blockages, gets no cluster.
# Every spare input is tied low through tie cells of the cluster's own (net
# names end in _low, since a Verilog net may not share a cell's name), and
# every output is left open. The cells are fixed and don't-touch, so no
# repair, resizing or tree building uses them.
set spare_pitch 150.0
set spare_search_x 30.0
set spare_search_rows 4
set spare_rows {
    {tie_0 sg13g2_tielo inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1 nand2_0 sg13g2_nand2_1
        nand2_1 sg13g2_nand2_1 nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1
        and2 sg13g2_and2_1 or2 sg13g2_or2_1 tie_1 sg13g2_tielo}
    {tie_2 sg13g2_tielo a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 xor2 sg13g2_xor2_1
        mux2 sg13g2_mux2_1 buf2 sg13g2_buf_2 antenna sg13g2_antennanp tie_3 sg13g2_tielo}
}

set db [ord::get_db]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set spare_width 0
foreach row_cells $spare_rows {
    set width 0
    foreach {suffix master_name} $row_cells {
        incr width [[$db findMaster $master_name] getWidth]
    }
    set spare_width [expr {max($spare_width, $width)}]
}

# Row segments and what already stands in them, by row height.
set row_segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
proc spare_take {y low high} {
    dict lappend ::taken $y [list $low $high]
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} continue
    set box [$inst getBBox]
    dict for {y segments} $row_segments {
        if {$y < [$box yMax] && [$box yMin] < $y + $row_height} {
            spare_take $y [$box xMin] [$box xMax]
        }
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    dict for {y segments} $row_segments {
        if {$y < [$box yMax] && [$box yMin] < $y + $row_height} {
            spare_take $y [$box xMin] [$box xMax]
        }
    }
}

# A cluster fits at (x, y) when both of its rows have a segment that holds it
# and nothing stands in its span.
proc spare_fits {x y} {
    foreach row_y [list $y [expr {$y + $::row_height}]] {
        if {![dict exists $::row_segments $row_y]} {
            return 0
        }
        set inside 0
        foreach segment [dict get $::row_segments $row_y] {
            lassign $segment low high
            if {$x >= $low && $x + $::spare_width <= $high} {
                set inside 1
            }
        }
        if {!$inside} {
            return 0
        }
        if {[dict exists $::taken $row_y]} {
            foreach span [dict get $::taken $row_y] {
                lassign $span low high
                if {$x < $high && $low < $x + $::spare_width} {
                    return 0
                }
            }
        }
    }
    return 1
}

proc spare_cluster {x y} {
    set block $::block
    set row_height $::row_height
    set cluster [format %02d $::clusters]
    set pin_count 0
    foreach row_cells $::spare_rows row_y [list $y [expr {$y + $row_height}]] {
        set orient [lindex [dict get $::row_segments $row_y] 0 2]
        set cell_x $x
        set ties {}
        set inputs {}
        foreach {suffix master_name} $row_cells {
            set master [$::db findMaster $master_name]
            set inst [odb::dbInst_create $block $master spare_${cluster}_$suffix]
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            incr cell_x [$master getWidth]
            if {$master_name eq "sg13g2_tielo"} {
                lappend ties $inst
            } elseif {$master_name ne "sg13g2_antennanp"} {
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                        lappend inputs [$inst findITerm [$mterm getName]]
                    }
                }
            }
        }
        spare_take $row_y $x $cell_x

        # Inputs are shared out evenly over the row's tie cells.
        set per_tie [expr {([llength $inputs] + [llength $ties] - 1) / [llength $ties]}]
        foreach tie $ties {
            set net [odb::dbNet_create $block [$tie getName]_low]
            [$tie findITerm L_LO] connect $net
            foreach iterm [lrange $inputs 0 [expr {$per_tie - 1}]] {
                $iterm connect $net
                incr pin_count
            }
            set inputs [lrange $inputs $per_tie end]
            $net setDoNotTouch 1
        }
        if {[llength $inputs]} {
            error "spare cluster $cluster: [llength $inputs] inputs left untied"
        }
    }
    puts [format "spare cluster %s at (%.2f, %.2f) um, %d inputs tied" $cluster \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $pin_count]
    lappend ::cluster_boxes [list $x $y [expr {$x + $::spare_width}] [expr {$y + 2 * $row_height}]]
    incr ::clusters
}

set core [$block getCoreArea]
set row_heights [lsort -integer [dict keys $row_segments]]
set pitch [ord::microns_to_dbu $spare_pitch]
set search_x [ord::microns_to_dbu $spare_search_x]
set clusters 0
set cluster_boxes {}
set skipped 0
for {set grid_y [expr {[$core yMin] + $pitch / 2}]} {$grid_y < [$core yMax]} {incr grid_y $pitch} {
    for {set grid_x [expr {[$core xMin] + $pitch / 2}]} {$grid_x < [$core xMax]} {incr grid_x $pitch} {
        # Candidate places, nearest to the grid point first.
        set candidates {}
        foreach y $row_heights {
            set rows_away [expr {abs($y + $row_height - $grid_y) / $row_height}]
            if {$rows_away > $spare_search_rows} continue
            for {set dx [expr {-$search_x}]} {$dx <= $search_x} {incr dx $site_width} {
                set x [expr {[$core xMin] + (($grid_x - $spare_width / 2 + $dx - [$core xMin]) / $site_width) * $site_width}]
                lappend candidates [list [expr {abs($x + $spare_width / 2 - $grid_x) + abs($y + $row_height - $grid_y)}] $x $y]
            }
        }
        set found 0
        foreach candidate [lsort -integer -index 0 $candidates] {
            lassign $candidate distance x y
            if {[spare_fits $x $y]} {
                set found 1
                break
            }
        }
        if {!$found} {
            incr skipped
            continue
        }

        spare_cluster $x $y
    }
}

# Registers out of reach
# The grid leaves the slot columns under the north macros far from any
# cluster. The farthest register out of reach gets a cluster at the nearest
# free place, which is at a column end or in a gap between slot registers,
# until every register is in reach or has no free place within it. The reach
# is 10 um under the 200 um target, because resizing and legalization still
# move the registers.
set spare_reach [ord::microns_to_dbu 190.0]
set registers [lmap inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match *lgcp* [$master getName]]
        || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]
}]
set unreachable {}
set reach_clusters 0
while {1} {
    set worst -1
    foreach register $registers {
        lassign $register register_x register_y name
        set nearest -1
        foreach box $cluster_boxes {
            lassign $box x0 y0 x1 y1
            set distance [expr {max(0, $x0 - $register_x, $register_x - $x1) + max(0, $y0 - $register_y, $register_y - $y1)}]
            if {$nearest < 0 || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $spare_reach && $nearest > $worst && $name ni $unreachable} {
            set worst $nearest
            set worst_register $register
        }
    }
    if {$worst < 0} break

    # Candidate places within reach, nearest to the register first.
    lassign $worst_register register_x register_y name
    set candidates {}
    foreach y $row_heights {
        set dy [expr {max(0, $y - $register_y, $register_y - $y - 2 * $row_height)}]
        if {$dy > $spare_reach} continue
        set span [expr {$spare_reach - $dy + $spare_width}]
        set first [expr {[$core xMin] + (($register_x - $span - [$core xMin]) / $site_width) * $site_width}]
        for {set x $first} {$x <= $register_x + $spare_reach - $dy} {incr x $site_width} {
            set distance [expr {max(0, $x - $register_x, $register_x - $x - $spare_width) + $dy}]
            if {$distance <= $spare_reach} {
                lappend candidates [list $distance $x $y]
            }
        }
    }
    set found 0
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance x y
        if {[spare_fits $x $y]} {
            set found 1
            break
        }
    }
    if {!$found} {
        puts [format "spare cells: no free place within %.2f um of %s" [ord::dbu_to_microns $spare_reach] $name]
        lappend unreachable $name
        continue
    }
    puts [format "spare cells: %s was %.2f um from the nearest cluster" $name [ord::dbu_to_microns $worst]]
    spare_cluster $x $y
    incr reach_clusters
}
# Status flag cluster
# A metal change to irq or the flags, ECO 1 among them, needs a spare gate
# next to the flag registers. On trial T3 the nearest or2 stood 108 um from
# them, ECO 1's three new wires came to 305 um and its go/no-go stopped, so
# when no cluster lies within 40 um of the flags' centre, one is placed at
# the nearest free place to it.
set flag_x 0
set flag_y 0
set flags 0
foreach register $registers {
    lassign $register register_x register_y name
    if {![regexp {^u_status\.(irq|st_overflow|st_error)\$} $name]} continue
    incr flag_x $register_x
    incr flag_y $register_y
    incr flags
}
if {$flags < 3} {
    error "spare cells: $flags status flag registers found"
}
set flag_x [expr {$flag_x / $flags}]
set flag_y [expr {$flag_y / $flags}]
set flag_reach [ord::microns_to_dbu 40.0]
set nearest -1
foreach box $cluster_boxes {
    lassign $box x0 y0 x1 y1
    set distance [expr {max(0, $x0 - $flag_x, $flag_x - $x1) + max(0, $y0 - $flag_y, $flag_y - $y1)}]
    if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
    }
}
if {$nearest > $flag_reach} {
    set candidates {}
    foreach y $row_heights {
        set dy [expr {abs($y + $row_height - $flag_y)}]
        if {$dy > $spare_reach} continue
        for {set x [expr {[$core xMin] + (($flag_x - $spare_reach - [$core xMin]) / $site_width) * $site_width}]} \
                {$x <= $flag_x + $spare_reach} {incr x $site_width} {
            lappend candidates [list [expr {abs($x + $spare_width / 2 - $flag_x) + $dy}] $x $y]
        }
    }
    set found 0
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance x y
        if {[spare_fits $x $y]} {
            set found 1
            break
        }
    }
    if {!$found} {
        error "spare cells: no free place near the status flag registers"
    }
    puts [format "spare cells: the status flags were %.2f um from the nearest cluster, a cluster goes %.2f um from them" \
        [ord::dbu_to_microns $nearest] [ord::dbu_to_microns $distance]]
    spare_cluster $x $y
}

set spares [lmap inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set inst
}]
puts "spare cells: $clusters clusters, $reach_clusters of them for registers out of reach,\
    [llength $spares] cells, $skipped grid points without a cluster, [llength $unreachable] registers out of reach"

# The supply pins are joined before the spares become don't-touch, because
# global_connect passes over don't-touch cells.
global_connect
foreach inst $spares {
    $inst setDoNotTouch 1
}

estimate_parasitics -placement
report_tns
report_wns

write_db $build_dir/3_4_global_place.odb
