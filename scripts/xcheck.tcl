source [file join [file dirname [info script]] netlist_common.tcl]

# FAULTS
# A fault changes only the netlist that is simulated, never the database.
switch -- $fault {
    "" {}
    reset_cut {
        set net [[$block findBTerm rst_core_n] getNet]
        set loads [$net getITerms]
        foreach iterm $loads {
            $iterm disconnect
        }
        puts "fault: rst_core_n cut from [llength $loads] loads"
    }
    default {
        error "unknown fault $fault"
    }
}

# NETLIST
write_signal_netlist $out_dir
puts "[llength [$block getInsts]] instances written"
