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

global_connect
estimate_parasitics -placement
report_tns
report_wns

write_db $build_dir/3_4_global_place.odb
