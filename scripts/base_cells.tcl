# Every instance of the database in name order, with master, place and
# orientation, reduced to one SHA-256 sum. BASE_CELLS_WRITE writes the sum
# file, BASE_CELLS_CHECK compares the database with a committed one.
read_db $::env(BASE_CELLS_DB)
set block [ord::get_db_block]

set lines {}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    lappend lines [format "%s %s %d %d %s" [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
}
set lines [lsort $lines]
set list_file [file rootname $::env(BASE_CELLS_DB)].cells
set handle [open $list_file w]
puts $handle [join $lines \n]
close $handle
set sum [lindex [exec sha256sum $list_file] 0]
set count [llength $lines]
puts "BASE CELLS $count instances, sha256 $sum"

# WRITE
if {[info exists ::env(BASE_CELLS_WRITE)]} {
    set handle [open $::env(BASE_CELLS_WRITE) w]
    puts $handle "# Written by make base-cells (scripts/base_cells.tcl) from the base's final database."
    puts $handle "instances $count"
    puts $handle "sha256 $sum"
    close $handle
    exit 0
}

# CHECK
set handle [open $::env(BASE_CELLS_CHECK)]
set committed [dict create]
foreach line [split [read $handle] \n] {
    if {[regexp {^(instances|sha256) (\S+)$} $line -> key value]} {
        dict set committed $key $value
    }
}
close $handle
if {![dict exists $committed instances] || ![dict exists $committed sha256]} {
    puts "FAIL base cells: $::env(BASE_CELLS_CHECK) holds no instance count and sum"
    exit 1
}
if {[dict get $committed sha256] ne $sum} {
    puts "FAIL base cells: $count instances, sha256 $sum, against [dict get $committed instances] instances, sha256 [dict get $committed sha256] in $::env(BASE_CELLS_CHECK)"
    exit 1
}
puts "PASS base cells: the database matches $::env(BASE_CELLS_CHECK)"
