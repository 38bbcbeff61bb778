# SPARE CELLS
# Where the spare clusters stand and how far each register of the block is
# from the nearest one, on the final database unless SPARES_DB names
# another. A cluster is the bounding box of its spare_NN_* cells, its tie
# cells included. A register's distance is the Manhattan distance from its
# centre to the nearest point of that box, the wire that a later ECO would
# add at least, and it fails above 200 um. The boxes go to
# SPARES_DIR/spares.txt for flow/spares.py, which draws
# runs/kauai_dsp_spares.png.
set database [expr {[info exists ::env(SPARES_DB)] ? $::env(SPARES_DB) : "build/flow/7_final.odb"}]
set out_dir [expr {[info exists ::env(SPARES_DIR)] ? $::env(SPARES_DIR) : "build/flow"}]
read_db $database
set block [ord::get_db_block]

proc microns {value} {
    return [ord::dbu_to_microns $value]
}
proc box_line {file kind box} {
    puts $file [list $kind {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        microns $value
    }]]
}

# A register is a flip-flop of the block: clock gates are sequential too,
# and the spares hold none.
proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master isSequential] && ![string match *lgcp* [$master getName]]
        && ![string match spare_* [$inst getName]]}]
}

# CLUSTERS
set clusters [dict create]
set spare_cells 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} continue
    incr spare_cells
    set box [$inst getBBox]
    if {[dict exists $clusters $cluster]} {
        lassign [dict get $clusters $cluster] x0 y0 x1 y1 count
        dict set clusters $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}] [expr {$count + 1}]]
    } else {
        dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1]
    }
}
if {[dict size $clusters] == 0} {
    puts "FAIL spares: no spare cell in $database"
    exit 1
}
set counts [lsort -unique [lmap {cluster value} $clusters {lindex $value 4}]]
puts "spares: [dict size $clusters] clusters, $spare_cells cells, [join $counts {, }] cells a cluster"

# DISTANCES
set registers 0
set worst -1
set worst_name ""
set worst_cluster ""
set histogram [dict create 50 0 100 0 150 0 200 0 more 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_register $inst]} continue
    incr registers
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest -1
    dict for {cluster value} $clusters {
        lassign $value x0 y0 x1 y1
        set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
        set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
        set distance [expr {$dx + $dy}]
        if {$nearest < 0 || $distance < $nearest} {
            set nearest $distance
            set nearest_cluster $cluster
        }
    }
    set microns [microns $nearest]
    set bin more
    foreach limit {50 100 150 200} {
        if {$microns <= $limit} {
            set bin $limit
            break
        }
    }
    dict incr histogram $bin
    if {$nearest > $worst} {
        set worst $nearest
        set worst_name [$inst getName]
        set worst_cluster $nearest_cluster
    }
}
if {$registers == 0} {
    puts "FAIL spares: no register in $database"
    exit 1
}
puts [format "spares: %d registers, the farthest %.2f um (Manhattan) from cluster %s: %s" \
    $registers [microns $worst] $worst_cluster $worst_name]
puts "spares: registers by distance to the nearest cluster: [join [lmap {bin count} $histogram {
    expr {$bin eq "more" ? "over 200 um $count" : "up to $bin um $count"}
}] {, }]"

# BOXES FOR THE PICTURE
set file [open $out_dir/spares.txt w]
box_line $file die [$block getDieArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        box_line $file macro [$inst getBBox]
    } elseif {[is_register $inst]} {
        box_line $file register [$inst getBBox]
    }
}
dict for {cluster value} $clusters {
    lassign $value x0 y0 x1 y1
    puts $file [list cluster [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
}
close $file

# LIMIT
set limit 200.0
if {[microns $worst] > $limit} {
    puts [format "FAIL spares: %s is %.2f um from the nearest cluster, over %.0f um" \
        $worst_name [microns $worst] $limit]
    exit 1
}
