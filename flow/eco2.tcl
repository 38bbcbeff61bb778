# A second ECO round on the first round's extracted result.
set eco_input 7_eco_final
set eco_output 7_eco2

# GRT-0703
# On trial T2 the setup repair of this round stopped with GRT-0703, a global
# route that no longer reaches its pin, at +0.223 ns, and again at +0.220 ns
# without pin swaps. The round repairs setup without pin swaps, as it ran
# then, and a repair that stops on GRT-0703 keeps the moves made so far and
# says so, and the cells that the stopped move left unconnected are deleted
# (flow/eco.tcl). The pass without buffering, hold repair and the reroute of
# every changed net follow, and sign-off judges the result.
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
        remove_unconnected_cells
    }
}

source flow/eco.tcl
