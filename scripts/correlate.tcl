# SESSION
# The session file asks for eight threads. This script runs beside the flow,
# so it keeps to four.
set ::clock_tree_built 1
source flow/load.tcl
set_thread_count 4

set database $::env(CORRELATE_DB)
set out_dir $::env(CORRELATE_OUT)
file mkdir $out_dir
if {![file readable $database]} {
    error "$database is missing"
}
read_design $database
set scene [sta::find_scene slow]

# Slack of one endpoint at the slow corner. An endpoint that is missing or
# has no constrained path stops the run, so that no row drops out unseen.
proc endpoint_slack {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "endpoint $name is not in $::database"
    }
    set paths [find_timing_paths -to $pin -path_delay max -corner slow -sort_by_slack]
    if {![llength $paths]} {
        error "endpoint $name has no setup path in $::database"
    }
    return [[lindex $paths 0] slack]
}

# Wire capacitance of every net at the slow corner
proc net_capacitances {} {
    set values {}
    foreach net [get_nets *] {
        dict set values [get_full_name $net] [$net wire_capacitance $::scene max]
    }
    return $values
}

# Slacks and net capacitances of one estimate
proc record {estimate} {
    global slacks capacitances
    report_wns
    report_tns
    foreach name $::endpoints {
        dict set slacks $name $estimate [endpoint_slack $name]
    }
    report_path_loads [lindex $::endpoints 0]
    dict for {name capacitance} [net_capacitances] {
        dict set capacitances $name $estimate $capacitance
    }
}

# Slow-corner capacitance per micron of each signal layer, as the global
# routing estimate takes it
proc layer_capacitances {} {
    set values {}
    foreach name {Metal2 Metal3 Metal4 Metal5} {
        set layer [[ord::get_db_tech] findLayer $name]
        dict set values $name [expr {[est::layer_capacitance $layer $::scene] * 1e-6}]
    }
    return $values
}

# Worst path to one endpoint with the load of every stage
proc report_path_loads {name} {
    report_checks -to [get_pins $name] -corner slow -path_delay max -fields {cap slew} -digits 3
}

proc write_table {file header rows} {
    set channel [open $file w]
    puts $channel [join $header \t]
    foreach row $rows {
        puts $channel [join $row \t]
    }
    close $channel
    puts "wrote $file ([llength $rows] rows)"
}

# EXTRACTION
# The final database is timed on the scaled SPEF files as the final stage
# reads them, and its worst setup endpoints become the sample.
if {[info exists ::env(CORRELATE_SPEF_SLOW)]} {
    foreach corner {slow fast} {
        set spef $::env(CORRELATE_SPEF_[string toupper $corner])
        if {![file readable $spef]} {
            error "$spef is missing"
        }
        read_spef -corner $corner $spef
    }
    report_wns
    report_tns

    set endpoints {}
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    foreach path $paths {
        set name [get_full_name [$path pin]]
        if {[dict exists $endpoints $name]} continue
        dict set endpoints $name [$path slack]
        if {[dict size $endpoints] == 20} break
    }
    if {[dict size $endpoints] < 20} {
        error "only [dict size $endpoints] setup endpoints found"
    }
    report_path_loads [lindex [dict keys $endpoints] 0]
    set rows {}
    dict for {name slack} $endpoints {
        lappend rows [list $name $slack]
    }
    write_table $out_dir/endpoints_extraction.tsv {endpoint extraction} $rows

    set rows {}
    dict for {name capacitance} [net_capacitances] {
        lappend rows [list $name $capacitance]
    }
    write_table $out_dir/nets_extraction.tsv {net extraction} $rows
} else {
    # ESTIMATES
    # The endpoints come from the extraction session. Each estimate is timed
    # in turn on the global-route database.
    set endpoint_file $::env(CORRELATE_ENDPOINTS)
    if {![file readable $endpoint_file]} {
        error "$endpoint_file is missing"
    }
    set channel [open $endpoint_file]
    set endpoints [lmap line [lrange [split [string trim [read $channel]] \n] 1 end] {
        lindex [split $line \t] 0
    }]
    close $channel
    if {![grt::have_routes]} {
        error "$database holds no global routes"
    }

    set estimates {placement platform fitted}

    # Placement
    estimate_parasitics -placement
    record placement

    # Platform layer values
    report_layer_rc -corner slow
    estimate_parasitics -global_routing
    record platform
    set layer_values [dict map {layer value} [layer_capacitances] {list $value}]

    # Fitted layer values
    # The wire_rc list and the set_layer_rc loop are evaluated as they stand in
    # the global route stage, so this estimate follows any change made there.
    set channel [open flow/global_route.tcl]
    set text [read $channel]
    close $channel
    set command ""
    set taken 0
    foreach line [split $text \n] {
        append command $line \n
        if {![info complete $command]} continue
        if {[regexp {^\s*set wire_rc\s} $command] || [regexp {^\s*foreach\s[^\n]*\n\s*set_layer_rc\s} $command]} {
            eval $command
            incr taken
        }
        set command ""
    }
    if {$taken != 2} {
        error "flow/global_route.tcl: expected the wire_rc list and its set_layer_rc loop, found $taken commands"
    }
    report_layer_rc -corner slow
    report_layer_rc -corner fast
    estimate_parasitics -global_routing
    record fitted
    dict for {layer value} [layer_capacitances] {
        dict lappend layer_values $layer $value
    }

    # TABLES
    set rows {}
    foreach name $endpoints {
        lappend rows [concat [list $name] [lmap estimate $estimates {dict get $slacks $name $estimate}]]
    }
    write_table $out_dir/endpoints_estimates.tsv [concat endpoint $estimates] $rows

    set rows {}
    dict for {name values} $capacitances {
        lappend rows [concat [list $name] [lmap estimate $estimates {dict get $values $estimate}]]
    }
    write_table $out_dir/nets_estimates.tsv [concat net $estimates] $rows

    set rows {}
    dict for {layer values} $layer_values {
        lappend rows [concat [list $layer] $values]
    }
    write_table $out_dir/layers.tsv {layer platform fitted} $rows
}
