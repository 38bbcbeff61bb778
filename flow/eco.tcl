# SESSION
set ::clock_tree_built 1
source flow/load.tcl
# The second round sources this file with its own input and output names.
if {![info exists eco_input]} {
    set eco_input 6_final
    set eco_output 7_eco
}
read_design $build_dir/$eco_input.odb
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# NET SNAPSHOT
# Each net is keyed by its pins and their cells' places, so that a net the
# repair touches can be found afterwards and rerouted.
proc net_keys {block} {
    set keys [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] [$inst getLocation]]
        }
        dict set keys [$net getName] [lsort $pins]
    }
    return $keys
}

# PARASITICS
# Untouched nets keep the final stage's extraction, scaled as sign-off
# scales it: 1.12 times the capacitance at the slow corner and 0.88 times at
# the fast one. Extraction is not run here because it drops the router's
# patches from the wires. Nets that the repair adds or changes are estimated
# from placement, with the wire capacitance fitted at global route. An
# estimate from the global routes cannot serve, because those routes do not
# reach the antenna diodes and the repair stops on such nets (RSZ-0074).
set wire_capacitance 2.04e-4
set_wire_rc -signal -corner slow -resistance 2.07259e-3 -capacitance [expr {$wire_capacitance * 1.12}]
set_wire_rc -signal -corner fast -resistance 2.07259e-3 -capacitance [expr {$wire_capacitance * 0.88}]
remove_fillers
source flow/metal_fill.tcl
remove_metal_fill $block
set before [net_keys $block]

global_route -start_incremental
estimate_parasitics -placement
exec python3 flow/scale_spef.py $build_dir/$eco_input.spef $build_dir/${eco_output}_slow.spef 1.12
exec python3 flow/scale_spef.py $build_dir/$eco_input.spef $build_dir/${eco_output}_fast.spef 0.88
read_spef -corner slow $build_dir/${eco_output}_slow.spef
read_spef -corner fast $build_dir/${eco_output}_fast.spef

report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CLOCK TRUNK
# The trunk nets carry the double-width rule. Their cells keep their places
# and the nets themselves are left out of the repair.
set trunk {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend trunk $net
    }
}
set_dont_touch [lmap net $trunk {get_nets [$net getName]}]
puts "ECO: [llength $trunk] clock trunk nets"

# GRT-0703
# The setup repair can stop inside the incremental global route with
# GRT-0703, a global route that no longer reaches its pin: on trial T2 in
# the second round, and on the first round of the build with the multiplier
# slots from row 40, after 760 iterations that had held the worst slack at
# +0.123 ns for the last 350. A repair that stops on it keeps the moves made
# so far and says so, and the rest of the round runs. The move that it was
# making can leave new buffers with no signal pin connected (two on that
# build, which sign-off's undriven check caught), so every cell without a
# connected signal pin is then deleted. Spare cells are don't-touch or keep
# their tied inputs, and fill cells have no signal pins, so neither is
# touched. The second
# round wraps the repair itself (flow/eco2.tcl) and calls the same cleanup.
proc remove_unconnected_cells {} {
    set unconnected {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} continue
        set signal_pins 0
        set connected 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            incr signal_pins
            if {[$iterm getNet] ne "NULL"} {
                incr connected
            }
        }
        if {$signal_pins > 0 && $connected == 0} {
            lappend unconnected $inst
        }
    }
    set names [lmap inst $unconnected {$inst getName}]
    foreach inst $unconnected {
        odb::dbInst_destroy $inst
    }
    puts "ECO: [llength $names] cells without a connected signal pin deleted: $names"
}
if {[info commands repair_timing_all_moves] eq ""} {
    rename repair_timing repair_timing_all_moves
    proc repair_timing {args} {
        if {[catch {repair_timing_all_moves {*}$args} message]} {
            if {![string match *GRT-0703* $message]} {
                error $message
            }
            puts "ECO: repair_timing $args stopped on GRT-0703, moves so far kept"
            remove_unconnected_cells
        }
    }
}

# REPAIR
# Slew, capacitance and fanout first, then setup and hold. The repair judges
# slew at the driver and sign-off at the loads, and on the long nets into
# SRAM data pins the wire adds up to 35%, hence the slew margin. The setup
# margin of 0.25 ns is kept for the chip's fill inside the outline: with a
# margin of 0.05 ns, 2% more wire capacitance on every net left the worst path
# 6 ps short (runs/fill_margin.rst), and 57 endpoints lie under 0.25 ns.
repair_design -slew_margin 40 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 0.25 -verbose

# BUFFER CHAINS
# As at global route, chains of buffers that the setup repair strings on one
# net are cut back to their first buffer, and the second pass does without
# buffering (flow/buffer_chains.tcl).
source flow/buffer_chains.tcl
shorten_buffer_chains $block
repair_timing -setup -setup_margin 0.25 -skip_buffering -verbose
repair_timing -hold -hold_margin 0.03 -verbose

report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# LEGALIZATION
# The cells on the clock trunk are locked while the new and resized cells are
# legalized into the gaps that the fill left.
set locked {}
foreach net $trunk {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTE
# The nets whose pins or cells changed lose their wires, and so do the trunk
# nets. The detailed router rewrote the double-width trunk wires that it
# found in place and left some of them open, so the trunk is routed again
# whole, within its own guides, as in the first detailed route.
set after [net_keys $block]
set changed 0
dict for {name pins} $after {
    set net [$block findNet $name]
    if {[dict exists $before $name] && [dict get $before $name] eq $pins && $net ni $trunk} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr changed
}
puts "ECO: $changed nets rerouted"
global_route -end_incremental -congestion_report_file $reports/${eco_output}_congestion.rpt
detailed_route -output_drc $reports/${eco_output}_drc.rpt -verbose 1

# ANTENNAS
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp
    global_connect
    detailed_route -output_drc $reports/${eco_output}_drc.rpt -verbose 1
}
check_antennas -report_file $reports/${eco_output}_antennas.rpt

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
insert_metal_fill

write_db $build_dir/$eco_output.odb
