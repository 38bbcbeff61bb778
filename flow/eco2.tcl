# A second ECO round on the first round's extracted result.
set eco_input 7_eco_final
set eco_output 7_eco2

# PIN SWAPS
# On trial T2 a pin swap in this round left a global route short of its pin,
# and the repair stopped with GRT-0703 at +0.223 ns. This round therefore
# repairs setup without pin swaps, and a repair that still stops on GRT-0703
# keeps the moves made so far, says so, and goes on to the reroute, which
# routes every changed net again.
rename repair_timing repair_timing_all_moves
proc repair_timing {args} {
    if {"-setup" in $args} {
        lappend args -skip_pin_swap
    }
    if {[catch {repair_timing_all_moves {*}$args} message]} {
        if {![string match *GRT-0703* $message]} {
            error $message
        }
        puts "ECO round 2: repair_timing $args stopped on GRT-0703, moves so far kept"
    }
}

source flow/eco.tcl
