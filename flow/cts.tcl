source flow/load.tcl
read_design $build_dir/3_7_place.odb
set block [ord::get_db_block]

# PORT BUFFERS
# Every switching port gets a buffer of its own next to its pin, so that its
# load and drive do not depend on the logic behind it. The clock ports get
# theirs from the tree. Each input gets its buffer by name, since
# buffer_ports passes over inputs held by case analysis and inputs that
# already drive a buffer, which may be a repeater far from the pin.
buffer_ports -outputs -buffer_cell sg13g2_buf_4
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $port in {clk_core clk_fab} || [$bterm getNet] eq "NULL"} continue
    regsub -all {[][]} $port _ name
    insert_buffer -buffer_cell sg13g2_buf_4 -net [[$bterm getNet] getName] \
        -buffer_name ${name}_buffer -net_name ${name}_buffered
}
detailed_placement
global_connect

# Each input's buffer is the one cell at its pin, and the chip's router and
# timing take its gate from the abstract. Hold repair would otherwise swap it
# for a delay cell or buffer its net, so the cell and its pin net are kept
# from every later repair, and the cell is fixed where it was legalized.
# global_connect passes over don't-touch cells, so their supply pins are
# connected above, first.
set input_cells 0
set farthest 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk_core clk_fab} || $net eq "NULL"} continue
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
        error "input [$bterm getName] drives [llength $loads] cells"
    }
    set inst [[lindex $loads 0] getInst]
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [$net getName]]
    $inst setPlacementStatus FIRM
    incr input_cells
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set cell [$inst getBBox]
    set distance [expr {abs(([$pin xMin] + [$pin xMax] - [$cell xMin] - [$cell xMax]) / 2) \
        + abs(([$pin yMin] + [$pin yMax] - [$cell yMin] - [$cell yMax]) / 2)}]
    set farthest [expr {max($farthest, $distance)}]
}
puts "input cells: $input_cells fixed, farthest [ord::dbu_to_microns $farthest] um from its pin"

# GATED BRANCHES
# A gate's clock pin runs ahead of its registers by the latency of the tree
# below it, and its enable loses that much. Every gate therefore drives one
# level only: its registers are split into groups of nearby registers, each
# group gets its own copy of the gate, and each copy drives one leaf buffer
# for every eight registers or fewer. The tree builder then balances the
# gates and the SRAMs as the leaves of one tree, so an SRAM is clocked ahead
# of its capture registers by a gate and a buffer.
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Halves a list of {iterm x y} across its longer side until every part holds
# at most size entries within span of half perimeter.
proc split_sinks {sinks size span} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] == 1 || ([llength $sinks] <= $size && $width + $height <= $span)} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [split_sinks [lrange $sorted $half end] $size $span]
}

proc half_perimeter {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc place_at {inst sinks} {
    set x 0
    set y 0
    foreach sink $sinks {
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 2]}]
    }
    $inst setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    $inst setPlacementStatus PLACED
}

proc move_sinks {sinks net} {
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
    }
}

# ENABLE SLACK
# Setup slack at each gate's enable on the placed design, with ideal clocks.
# Banks with a late enable, among them every bank that the stall holds, keep
# groups of 16 registers within 150 um. Banks whose enable has 3 ns or more
# take groups of up to 32 within the same span, whose copy drives up to four
# leaf buffers, so they need fewer copies. Spans of 225 and 300 um put up to
# 0.3 ns more latency under the FIFO storage and widened the spread of
# register clock arrivals, so the span stays. Banks with
# registers on port paths keep their groups, since the port budgets count
# from the mean clock arrival. The status flag bank (irq, st_overflow,
# st_error and the signal flag) stays one group under one gate instance,
# since ECO 1 needs irq and st_overflow on one gate.
estimate_parasitics -placement
set enable_slack [dict create]
foreach cell [get_cells -filter "ref_name == sg13g2_slgcp_1" *] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == GATE"]
    dict set enable_slack [[sta::sta_to_db_inst $cell] getName] [get_property $pin slack_max]
}
set early_enable 3.0
set gate_span [ord::microns_to_dbu 150.0]
set leaf_span [ord::microns_to_dbu 150.0]
set port_registers [dict create]
set port_inputs [get_ports {in_valid in_tag[*] in_data[*] out_ready}]
set port_outputs [get_ports {in_ready out_valid out_data[*] st_* irq}]
foreach cell [concat [get_fanout -flat -endpoints_only -only_cells -from $port_inputs] \
        [get_fanin -flat -startpoints_only -only_cells -to $port_outputs]] {
    dict set port_registers [[sta::sta_to_db_inst $cell] getName] 1
}
puts "port registers: [dict size $port_registers]"

# Groups whose leaves a single copy can drive within the fanout limit of 8.
proc branch_groups {sinks size span} {
    set groups {}
    foreach group [split_sinks $sinks $size $span] {
        if {[llength [split_sinks $group 8 $::leaf_span]] > 8} {
            lappend groups {*}[branch_groups $group [expr {[llength $group] / 2}] $span]
        } else {
            lappend groups $group
        }
    }
    return $groups
}

# LEAF BUFFER SIZE
# Each leaf buffer is sized to its load: register clock pins (2.94 fF at the
# typical corner) and 0.2 fF for each micron of half perimeter. A full leaf of
# eight registers within 40 um loads an sg13g2_buf_8 with about 32 fF, and an
# sg13g2_buf_2 (up to 10 fF) or sg13g2_buf_4 (up to 24 fF) takes at most 1.5
# times that load for each unit of drive.
proc leaf_master {sinks} {
    set load [expr {2.94 * [llength $sinks] + 0.2 * [ord::dbu_to_microns [half_perimeter $sinks]]}]
    if {$load <= 10.0} {
        set name sg13g2_buf_2
    } elseif {$load <= 24.0} {
        set name sg13g2_buf_4
    } else {
        set name sg13g2_buf_8
    }
    [ord::get_db] findMaster $name
}

set copies 0
set leaf_sizes [dict create sg13g2_buf_2 0 sg13g2_buf_4 0 sg13g2_buf_8 0]
set wide_banks 0
foreach gate [$block getInsts] {
    if {[$gate getMaster] ne $gate_master} continue
    set gated [[$gate findITerm GCLK] getNet]
    set sinks [lmap iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        list $iterm {*}[centre [$iterm getInst]]
    }]
    set flags [llength [lsearch -all -regexp [lmap sink $sinks {[[lindex $sink 0] getInst] getName}] {^u_status\.(irq|st_overflow)\$}]]
    set slack [dict get $enable_slack [$gate getName]]
    if {$flags} {
        if {$flags != 2 || [llength [split_sinks $sinks 8 $leaf_span]] > 8} {
            error "status flag bank under [$gate getName] cannot stay one group"
        }
        set groups [list $sinks]
    } elseif {$slack >= $early_enable && ![llength [lmap sink $sinks {
            if {![dict exists $port_registers [[[lindex $sink 0] getInst] getName]]} continue
            list 1
        }]]} {
        set groups [branch_groups $sinks 32 $gate_span]
        incr wide_banks
    } else {
        set groups [branch_groups $sinks 16 $gate_span]
    }
    puts [format "gate %s: enable slack %.2f ns, %d registers, %d groups" [$gate getName] $slack [llength $sinks] [llength $groups]]
    set index 0
    foreach group $groups {
        if {$index == 0} {
            set copy $gate
            set net $gated
        } else {
            set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy_$index"]
            set net [odb::dbNet_create $block "[$gated getName]_copy_$index"]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm GCLK] connect $net
            incr copies
        }
        place_at $copy $group
        set part 0
        foreach leaf [split_sinks $group 8 $leaf_span] {
            set master [leaf_master $leaf]
            set buffer [odb::dbInst_create $block $master "[$net getName]_leaf_buffer_$part"]
            set leaf_net [odb::dbNet_create $block "[$net getName]_leaf_$part"]
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $leaf_net
            move_sinks $leaf $leaf_net
            place_at $buffer $leaf
            dict incr leaf_sizes [$master getName]
            incr part
        }
        incr index
    }
}
puts "gated branches: $wide_banks banks with early enables, $copies gate copies, leaf buffers $leaf_sizes"
global_connect
detailed_placement

# The enables now fan out to every copy of their gate.
estimate_parasitics -placement
repair_design
detailed_placement

# CLOCK TREES
# Liberty limits every net to a fanout of eight, clock nets too, so the
# clusters hold eight sinks at most. The gated branches are built already, so
# trees are built on the two root nets only. The tree is built without the
# builder's own rule, and the trunk gets its rule below.
clock_tree_synthesis \
    -clk_nets {clk_core clk_fab} \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 50 \
    -macro_clustering_size 8 \
    -macro_clustering_max_diameter 50 \
    -distance_between_buffers 100 \
    -repair_clock_nets \
    -dont_use_dummy_load \
    -apply_ndr none

# CORE CLOCK TRUNK
# The trunk runs from the west pin along the channel to the leaf clusters.
# Its nets are those of the core clock tree that drive tree buffers only, and
# they take double width and double spacing on every signal layer.
create_ndr -name clock_trunk \
    -width {Metal1 0.16 Metal2 0.40 Metal3 0.40 Metal4 0.40 Metal5 0.40} \
    -spacing {Metal1 0.18 Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42}

proc trunk_nets {net} {
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return {}
        }
        lappend buffers $inst
    }
    set found [list $net]
    foreach inst $buffers {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
            lappend found {*}[trunk_nets $output]
        }
    }
    return $found
}

set trunk [trunk_nets [[$block findBTerm clk_core] getNet]]
foreach net $trunk {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock trunk: [llength $trunk] nets"

# LEGALIZATION
detailed_placement
check_placement -verbose

# SRAM CLOCKS
# Every SRAM must be clocked no later than the registers that capture its
# read data, so that the read path keeps the whole period.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set sram_arrival [get_property [get_pins [$sram getName]/A_CLK] arrival_max_rise]
    set capture_arrival {}
    foreach iterm [$sram getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set register [$load getInst]
            if {$register eq $sram} continue
            lappend capture_arrival [get_property [get_pins [$register getName]/CLK] arrival_max_rise]
        }
    }
    set earliest [tcl::mathfunc::min {*}$capture_arrival]
    puts [format "%s: clock %.3f ns, capture registers from %.3f ns" [$sram getName] $sram_arrival $earliest]
    if {$sram_arrival > $earliest} {
        error "[$sram getName] is clocked after its capture registers"
    }
}

# REPORTS
set enable_slacks [lmap cell [get_cells -filter "ref_name == sg13g2_slgcp_1" *] {
    get_property [get_pins -of_objects $cell -filter "lib_pin_name == GATE"] slack_max
}]
puts [format "worst gate enable slack: %.3f ns" [tcl::mathfunc::min {*}$enable_slacks]]
report_clock_skew
report_clock_latency
report_tns
report_wns
report_worst_slack -min

write_db $build_dir/4_1_cts.odb
