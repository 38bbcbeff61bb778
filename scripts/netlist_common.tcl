# Shared by the netlist checks (scan_shift.tcl, xcheck.tcl): the database and
# output folder from the environment, an optional fault, and the netlist that
# the simulator reads.
set database $::env(NETCHECK_DB)
set out_dir $::env(NETCHECK_OUT)
set fault ""
if {[info exists ::env(NETCHECK_FAULT)]} {
    set fault $::env(NETCHECK_FAULT)
}

read_db $database
set block [ord::get_db_block]

# Writes the netlist without the cells that have no signal pin (fill, tap and
# decap cells), which have no simulation model.
proc write_signal_netlist {out_dir} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signal 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    set signal 1
                }
            }
            if {!$signal} {
                lappend physical [$master getName]
            }
        }
    }
    file mkdir $out_dir
    write_verilog -remove_cells $physical $out_dir/kauai_dsp.v
}
