# SESSION
set ::clock_tree_built 1
source flow/load.tcl
source flow/metal_fill.tcl
set eco_dir build/eco1
file mkdir $eco_dir
read_db $build_dir/7_final.odb
set block [ord::get_db_block]
read_sdc_checked constraints/kauai_dsp_func.sdc
read_spef -corner slow $build_dir/7_final_slow.spef
read_spef -corner fast $build_dir/7_final_fast.spef

# REGISTERS
proc find_register {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[regexp $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}
set irq [find_register {^u_status\.irq\$}]
set overflow [find_register {^u_status\.st_overflow\$}]
set irq_d [$irq findITerm D]
set overflow_d [$overflow findITerm D]
set irq_net [$irq_d getNet]
set overflow_net [$overflow_d getNet]
puts "ECO1 registers: [$irq getName] (D on [$irq_net getName]), [$overflow getName] (D on [$overflow_net getName])"

# GO OR NO-GO
# Both registers must take their clock from one gate, so that an overflow
# alone also loads irq.
proc clock_gate {inst} {
    set iterm [$inst findITerm CLK]
    while {1} {
        set driver NULL
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} {
            error "no clock gate drives [$inst getName]"
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            return $driver
        }
        if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
            error "[$inst getName] is clocked through $master"
        }
        set iterm [$driver findITerm A]
    }
}
set irq_gate [clock_gate $irq]
set overflow_gate [clock_gate $overflow]
if {$irq_gate ne $overflow_gate} {
    puts "ECO1 NO GO: irq is clocked by [$irq_gate getName], st_overflow by [$overflow_gate getName]"
    exit 1
}
puts "ECO1 GO clock gate: both registers are clocked by [$irq_gate getName]"

# Setup slack at both D pins before the change, at the slow corner with the
# fill extracted as grounded metal.
proc d_slack {inst} {
    set path [lindex [find_timing_paths -to [get_pins [$inst getName]/D] -path_delay max -corner slow] 0]
    return [expr {[$path slack] * 1e9}]
}
foreach inst [list $irq $overflow] {
    dict set filled_slack $inst [d_slack $inst]
    puts [format "ECO1 slack with fill: %.3f ns at %s/D" [dict get $filled_slack $inst] [$inst getName]]
}

# SPARE
# The free or2 whose pins are nearest to the old irq D net, the st_overflow
# D net and the irq D pin, by Manhattan distance summed.
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[[$iterm getInst] getBBox] getBox] x y
    }
    return [list $x $y]
}
proc nearest {iterm net skip} {
    lassign [pin_xy $iterm] x y
    set best {}
    foreach other [$net getITerms] {
        if {$other eq $skip} continue
        lassign [pin_xy $other] other_x other_y
        set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}
set spare NULL
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_or2$} [$inst getName]]} continue
    if {![string match spare_*_tie_*_low [[[$inst findITerm A] getNet] getName]]} continue
    lassign [pin_xy [$inst findITerm X]] x y
    lassign [pin_xy $irq_d] irq_x irq_y
    set distance [expr {[nearest [$inst findITerm A] $irq_net $irq_d] + [nearest [$inst findITerm B] $overflow_net NULL]
        + abs($x - $irq_x) + abs($y - $irq_y)}]
    if {$spare eq "NULL" || $distance < $spare_distance} {
        set spare $inst
        set spare_distance $distance
    }
}
if {$spare eq "NULL"} {
    error "no free spare or2"
}
puts [format "ECO1 spare: %s, %.1f um of Manhattan wire" [$spare getName] [ord::dbu_to_microns $spare_distance]]

# WHAT-IF
# The cost of the change is estimated with placement parasitics, once
# before and once after the edits in this session, path by path: the old
# irq path through the spare's A pin against irq's slack with fill, and the
# st_overflow path, which now also runs through the B pin into irq, against
# st_overflow's slack with fill. The change goes ahead only if every path
# keeps at least 0.05 ns, a margin for the estimate. Nothing is written
# before that.
#
# The slack with fill is timed on the extraction scaled by 1.12 at the slow
# corner, as sign-off scales it, and routed wires run longer than the
# placement estimate's Manhattan trees. The estimate takes both into its
# slow-corner wire values, the detour as the ratio of routed to Manhattan
# length over the base's two-pin signal nets of 20 to 200 um. With the
# platform's values alone the cost fell short of the routed one by 0.02 ns
# on R10 and 0.06 ns on S1 and S2 (runs/eco1.rst).
source flow/eco1_wires.tcl
set routed_length 0
set manhattan_length 0
set detour_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 2 || [$net getWire] eq "NULL"} continue
    lassign [pin_xy [lindex $iterms 0]] x0 y0
    lassign [pin_xy [lindex $iterms 1]] x1 y1
    set distance [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
    if {$distance < [ord::microns_to_dbu 20] || $distance > [ord::microns_to_dbu 200]} continue
    foreach shape [wire_shapes [$net getWire]] {
        lassign $shape kind object x1 y1 x2 y2
        if {$kind eq "box"} {
            incr routed_length [expr {max($x2 - $x1, $y2 - $y1)}]
        }
    }
    incr manhattan_length $distance
    incr detour_nets
}
if {$detour_nets == 0} {
    error "no routed two-pin net to take the detour from"
}
set detour [expr {double($routed_length) / $manhattan_length}]
puts [format "ECO1 detour: %.3f, routed over Manhattan length of %d two-pin nets" $detour $detour_nets]

source $platform_dir/setRC.tcl
set_wire_rc -signal -corner slow -resistance [expr {2.07259e-3 * $detour}] \
    -capacitance [expr {1.73072e-4 * 1.12 * $detour}]
estimate_parasitics -placement
foreach inst [list $irq $overflow] {
    dict set estimated_before $inst [d_slack $inst]
}
proc through_slack {pin inst} {
    set path [lindex [find_timing_paths -through [get_pins $pin] -to [get_pins [$inst getName]/D] \
        -path_delay max -corner slow] 0]
    return [expr {[$path slack] * 1e9}]
}

# EDITS
# The spare and its tie net are don't-touch, which odb enforces on every
# connection, so the flag is lifted for the edit and put back on the spare.
$spare setDoNotTouch 0
set tie_nets {}
foreach pin {A B} {
    [[$spare findITerm $pin] getNet] setDoNotTouch 0
}
foreach pin {A B} {
    set iterm [$spare findITerm $pin]
    lappend tie_nets [[$iterm getNet] getName]
    $iterm disconnect
}
set irq_next [odb::dbNet_create $block eco1_irq_next]
$irq_d disconnect
$irq_d connect $irq_next
[$spare findITerm X] connect $irq_next
[$spare findITerm A] connect $irq_net
[$spare findITerm B] connect $overflow_net
$spare setDoNotTouch 1

estimate_parasitics -placement
set margin 0.05
set go 1
foreach {label reference estimated} [list \
        "old irq path through [$spare getName]/A" $irq [through_slack [$spare getName]/A $irq] \
        "st_overflow path through [$spare getName]/B into irq" $overflow [through_slack [$spare getName]/B $irq] \
        "st_overflow path" $overflow [d_slack $overflow]] {
    set cost [expr {[dict get $estimated_before $reference] - $estimated}]
    set projected [expr {[dict get $filled_slack $reference] - $cost}]
    puts [format "ECO1 what-if, %s: %.3f ns estimated cost, %.3f ns projected with fill (bar %.2f ns)" \
        $label $cost $projected $margin]
    if {$projected < $margin} {
        set go 0
    }
}
if {!$go} {
    puts "ECO1 NO GO: the projected slack is under the bar"
    exit 1
}
puts "ECO1 GO: every projected slack is above the bar"

# NET LIST
# The nets that the ECO routes again, each with its part in the change,
# for the bound of sign-off's nets_rerouted.
set roles [dict create \
    [$irq_net getName] "old irq D net" \
    [$overflow_net getName] "st_overflow D net" \
    [$irq_next getName] "new irq D net"]
foreach name $tie_nets {
    dict set roles $name "tie net left by [$spare getName]"
}
set touched [lsort [dict keys $roles]]
puts "ECO1 nets to route: $touched"

# OLD WIRES
# The touched nets lose their wiring and are routed again whole. A net
# whose old wiring reached above Metal3 changes that layer too, and is
# named here.
set low_layers {Metal1 Via1 Metal2 Via2 Metal3}
foreach name $touched {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set layers {}
    foreach shape [wire_shapes $wire] {
        lassign $shape kind object
        if {$kind eq "box"} {
            lappend layers [$object getName]
        } else {
            foreach box [$object getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    set high [lmap layer [lsort -unique $layers] {
        if {$layer in $low_layers} continue
        set layer
    }]
    if {[llength $high]} {
        puts "ECO1 TAP ABOVE METAL3: $name had wiring on [join $high {, }], which changes"
    }
    odb::dbWire_destroy $wire
}

# FILL
# Fill on Metal1 to Metal3 is taken out before routing and put back after
# with the same rules. The fill on the held layers stays as it is.
proc fill_key {fill} {
    set box [$fill getRect]
    list [[$fill getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set base_fill [dict create]
foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] in $low_layers} {
        dict set base_fill [fill_key $fill] 1
        odb::dbFill_destroy $fill
    }
}
set fill_removed [dict size $base_fill]
puts "ECO1 fill: $fill_removed shapes removed on Metal1 to Metal3"

# SCRATCH ROUTE
# The placement blockages are left out of the scratch DEF. They do not bear
# on routing, and OpenROAD's DEF reader refuses the soft partial ones that
# its writer gives.
write_def $eco_dir/eco1_edit.def
exec sed -i {/^BLOCKAGES/,/^END BLOCKAGES/d} $eco_dir/eco1_edit.def
set route_log $eco_dir/eco1_route.log
puts "ECO1 route: flow/eco1_route.tcl > $route_log"
if {[catch {exec env ECO1_DEF=$eco_dir/eco1_edit.def ECO1_NETS=$touched ECO1_OUT=$eco_dir \
        openroad -no_init -exit -threads 8 flow/eco1_route.tcl > $route_log 2>@1} message]} {
    error "the scratch route failed: $message"
}

# SPLICE
set scratch [odb::dbDatabase_create]
odb::read_db $scratch $eco_dir/eco1_route.odb
set scratch_block [[$scratch getChip] getBlock]
foreach name $touched {
    copy_wire [[$scratch_block findNet $name] getWire] [$block findNet $name]
    set layers {}
    set length 0
    foreach shape [wire_shapes [[$block findNet $name] getWire]] {
        lassign $shape kind object x1 y1 x2 y2
        if {$kind eq "box"} {
            lappend layers [$object getName]
            incr length [expr {max($x2 - $x1, $y2 - $y1)}]
        } else {
            foreach box [$object getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    set layers [lsort -unique $layers]
    foreach layer $layers {
        if {$layer ni $low_layers} {
            error "the new wiring of $name uses $layer"
        }
    }
    puts [format "ECO1 routed %s: %.1f um of wire on %s" $name [ord::dbu_to_microns $length] [join $layers {, }]]
}

# Fill goes back on the three layers only.
set low_rules $eco_dir/fill_rules_low.json
exec python3 -c {
import json, sys
rules = json.load(open(sys.argv[1]))
rules["layers"] = {name: layer for name, layer in rules["layers"].items() if name in sys.argv[3:]}
json.dump(rules, open(sys.argv[2], "w"), indent=2)
} flow/fill_rules.json $low_rules Metal1 Metal2 Metal3
set die [$block getDieArea]
set margin 1.5
density_fill -rules $low_rules -area [list \
    [expr {[ord::dbu_to_microns [$die xMin]] + $margin}] \
    [expr {[ord::dbu_to_microns [$die yMin]] + $margin}] \
    [expr {[ord::dbu_to_microns [$die xMax]] - $margin}] \
    [expr {[ord::dbu_to_microns [$die yMax]] - $margin}]]
set fill_added 0
set fill_new 0
foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] in $low_layers} {
        incr fill_added
        set key [fill_key $fill]
        if {[dict exists $base_fill $key]} {
            dict unset base_fill $key
        } else {
            incr fill_new
        }
    }
}
puts "ECO1 fill: $fill_added shapes put back on Metal1 to Metal3"

# FILL CHANGE
# Sign-off counts the fill of every layer as one more net, named fill. A
# base fill shape that the new wiring overlaps cannot come back, so the fill
# changes whenever the new wiring crosses one, and then it is listed.
set new_wiring {}
foreach name $touched {
    foreach shape [wire_shapes [[$block findNet $name] getWire]] {
        lassign $shape kind object x1 y1 x2 y2
        if {$kind eq "box"} {
            lappend new_wiring [list [$object getName] $x1 $y1 $x2 $y2]
        }
    }
}
set fill_gone [dict size $base_fill]
set fill_crossed 0
foreach key [dict keys $base_fill] {
    lassign $key layer x1 y1 x2 y2
    foreach box $new_wiring {
        lassign $box wire_layer wire_x1 wire_y1 wire_x2 wire_y2
        if {$wire_layer eq $layer && $wire_x1 < $x2 && $x1 < $wire_x2 && $wire_y1 < $y2 && $y1 < $wire_y2} {
            incr fill_crossed
            break
        }
    }
}
puts "ECO1 fill change: $fill_gone base shapes gone, $fill_new new, $fill_crossed of the gone under the new wiring"
if {$fill_gone + $fill_new > 0} {
    dict set roles fill [format "fill on Metal1 to Metal3, %d base shapes gone (%d under the new wiring), %d new" \
        $fill_gone $fill_crossed $fill_new]
}

set nets_file [open $eco_dir/eco1_nets.txt w]
foreach name [concat $touched [lsearch -all -inline -exact [dict keys $roles] fill]] {
    puts $nets_file "$name\t[dict get $roles $name]"
}
close $nets_file
puts "ECO1 nets for sign-off's count: [dict size $roles] ($eco_dir/eco1_nets.txt)"

write_db $eco_dir/7_eco1.odb
