# SIGNAL PINS
# The chip has placed release 1.4's block, so every signal pin takes the
# layer and rectangle that release 1.4's abstract gives it. The reference is
# runs/abstract_release_1_4.txt, which scripts/lef_pins.py wrote from run
# R10's LEF, and make abstract-compare holds every later LEF to the same file.
# Release 1.4 placed them with place_pins on its own first placement, which
# moves them whenever the netlist changes.
set block [ord::get_db_block]
set reference [open runs/abstract_release_1_4.txt]
set placed {}
foreach line [split [read $reference] \n] {
    if {![regexp {^pin (\S+) port 1 (Metal[1-5]) (\S+) (\S+) (\S+) (\S+)$} $line -> name layer x0 y0 x1 y1]} continue
    if {$name in $placed} {
        error "release 1.4's abstract gives $name more than one rectangle"
    }
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    lappend placed $name
}
close $reference

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
        error "release 1.4's abstract has no pin [$bterm getName]"
    }
}
puts "signal pins: [llength $placed] placed as in release 1.4"
