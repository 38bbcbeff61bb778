set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set out $::env(VIEWS_CHECK)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set report_file $out/views_check_$corner.txt

# CLOCKS AND BUDGETS
# Periods of both modes and uncertainties, and the delay outside the block at
# each port group, as the integration notes give them. The scan ports get a
# quarter of the shift period on each side.
set clocks {
    clk_core {func 8.333 shift 40.0 setup 0.25 hold 0.05}
    clk_fab {func 20.0 shift 40.0 setup 0.6 hold 0.05}
}
set budgets [dict create \
    stream_input_max 9.0 \
    stream_input_min 0.0 \
    stream_output_max 8.0 \
    stream_output_min 0.0 \
    status_output_max 4.2 \
    status_output_min 0.0 \
    scan_input_max 10.0 \
    scan_input_min 0.0 \
    scan_output_max 10.0 \
    scan_output_min 0.0]
set output_load 0.020

# A deliberately wrong budget, given as NAME=VALUE, to show that the check
# that uses it fails.
if {[info exists ::env(VIEWS_FAULT)] && $::env(VIEWS_FAULT) ne ""} {
    lassign [split $::env(VIEWS_FAULT) =] name value
    if {![dict exists $budgets $name]} {
        error "unknown budget $name"
    }
    dict set budgets $name $value
    puts "fault: $name = $value"
}

# The views are written in the functional mode. The scan data ports keep
# their arcs there, through the scan data pins and the last flip-flop of each
# chain, and are held to the shift budgets.
set groups {
    {stream inputs} clk_fab func input {in_valid in_tag[*] in_data[*] out_ready} stream_input
    {stream outputs} clk_fab func output {in_ready out_valid out_data[*]} stream_output
    {status outputs} clk_core func output {st_* irq} status_output
    {core scan in} clk_core shift input {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]} scan_input
    {core scan out} clk_core shift output {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]} scan_output
    {fabric scan in} clk_fab shift input {scan_in[6] scan_in[7]} scan_input
    {fabric scan out} clk_fab shift output {scan_out[6] scan_out[7]} scan_output
}

# Clocks and resets are no data ports. Scan enable and scan mode are
# constant in each mode.
set untimed {clk_core clk_fab rst_core_n rst_fab_n scan_en scan_mode}

set report [open $report_file w]
set failures 0
proc line {text} {
    puts $text
    puts $::report $text
}

proc fail {text} {
    line "FAIL $text"
    incr ::failures
}

proc finish {} {
    if {$::failures} {
        line "views check ($::corner): $::failures failed"
        close $::report
        exit 1
    }
    line "views check ($::corner): all passed"
    close $::report
}

# VIEWS
set lef $views/kauai_dsp.lef
set liberty $views/kauai_dsp_$corner.lib
foreach file [list $lef $liberty] {
    if {![file exists $file]} {
        fail "$file does not exist"
    }
}
if {$failures} finish

if {[catch {
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $lef
    read_liberty $liberty
} message]} {
    fail "reading the views: $message"
    finish
}

set master [[ord::get_db] findMaster kauai_dsp]
set cell [sta::find_liberty_cell kauai_dsp]
if {$master eq "NULL" || $cell eq ""} {
    fail "no cell kauai_dsp in [expr {$master eq "NULL" ? $lef : $liberty}]"
    finish
}

# PORTS
# The LEF signal pins and the Liberty pins must be the same set.
# write_timing_model keeps the supplies as plain input pins with no arcs, so
# they are set aside by their LEF names.
set directions {}
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
        continue
    }
    dict set directions [$mterm getName] [string tolower [$mterm getIoType]]
}
set liberty_pins {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd] || [$port name] in $supplies} continue
    if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
            lappend liberty_pins [[$members next] name]
        }
        $members finish
    } else {
        lappend liberty_pins [$port name]
    }
}
$ports finish
set lef_pins [lsort [dict keys $directions]]
set liberty_pins [lsort $liberty_pins]
if {$lef_pins ne $liberty_pins} {
    set lef_only [lmap pin $lef_pins {if {$pin in $liberty_pins} continue; set pin}]
    set liberty_only [lmap pin $liberty_pins {if {$pin in $lef_pins} continue; set pin}]
    fail "LEF and Liberty pins differ: only in LEF [lrange $lef_only 0 4], only in Liberty [lrange $liberty_only 0 4]"
    finish
}

# ANTENNA FIGURES
# Each input must carry the gate area and each output the diffusion area of
# the cells behind it. The Tcl getters of these areas take a C++ output
# argument, so the block is written back as OpenROAD read it and the figures
# are taken from that copy.
set antenna_lef $out/kauai_dsp_antenna_$corner.lef
odb::write_macro_lef [$master getLib] $antenna_lef
set file [open $antenna_lef]
set pin ""
set model OXIDE1
set gate_pins {}
set diffusion_pins {}
foreach text [split [read $file] \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $text -> pin]} {
        set model OXIDE1
        continue
    }
    regexp {^\s*ANTENNAMODEL\s+(\S+)} $text -> model
    if {[regexp {^\s*ANTENNAGATEAREA\s+(\S+)} $text -> area] && $model eq "OXIDE1" && $area > 0} {
        dict set gate_pins $pin $area
    }
    if {[regexp {^\s*ANTENNADIFFAREA\s+(\S+)} $text -> area] && $area > 0} {
        dict set diffusion_pins $pin $area
    }
}
close $file

set missing 0
foreach name [lsort -dictionary [dict keys $directions]] {
    set direction [dict get $directions $name]
    if {$direction eq "input" && ![dict exists $gate_pins $name]} {
        fail "$name: input without antenna gate area in $lef"
        incr missing
    } elseif {$direction eq "output" && ![dict exists $diffusion_pins $name]} {
        fail "$name: output without antenna diffusion area in $lef"
        incr missing
    }
}
line [format "Antenna figures: %d signal pins, %d with gate area, %d with diffusion area, %d missing" \
    [dict size $directions] [dict size $gate_pins] [dict size $diffusion_pins] $missing]

# WRAPPER
# Each bus of the block becomes a port of the same name and width.
set widths {}
set port_directions {}
dict for {pin direction} $directions {
    set name $pin
    set width 0
    if {[regexp {^(.+)\[(\d+)\]$} $pin -> name bit]} {
        set width [expr {$bit + 1}]
    }
    if {![dict exists $widths $name] || [dict get $widths $name] < $width} {
        dict set widths $name $width
    }
    dict set port_directions $name $direction
}
set declarations {}
set connections {}
dict for {name width} $widths {
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend declarations "  [dict get $port_directions $name] ${range}$name;"
    lappend connections "    .$name\($name\)"
}
set wrapper $out/kauai_dsp_wrapper_$corner.v
set file [open $wrapper w]
puts $file "// Generated by flow/views_check.tcl from $lef."
puts $file "module kauai_dsp_wrapper ([join [dict keys $widths] {, }]);"
puts $file [join $declarations \n]
puts $file "  kauai_dsp u_block (\n[join $connections ,\n]\n  );"
puts $file "endmodule"
close $file

if {[catch {
    read_verilog $wrapper
    link_design kauai_dsp_wrapper
} message]} {
    fail "linking the wrapper: $message"
    finish
}

# CONSTRAINTS
# Clocks arrive at the block's pins with no latency of their own, so every
# figure below counts from the clock edge at the pin.
dict for {clock values} $clocks {
    create_clock -name $clock -period [dict get $values func] [get_ports $clock]
    set_clock_uncertainty -setup [dict get $values setup] [get_clocks $clock]
    set_clock_uncertainty -hold [dict get $values hold] [get_clocks $clock]
}
set_propagated_clock [all_clocks]
set_load $output_load [all_outputs]

# INSERTION DELAY
# The Liberty gives the shortest and longest clock insertion inside the
# block. The budgets count from the mean arrival at the port registers, which
# the Liberty does not carry, so the midpoint of the two stands in for it.
set insertion {}
dict for {clock values} $clocks {
    utl::teeStringBegin
    report_clock_latency -clocks [get_clocks $clock] -include_internal_latency -digits 3
    set text [utl::teeStringEnd]
    if {![regexp {rise -> rise.*?(-?[0-9.]+)\s+(-?[0-9.]+) internal clock latency} $text -> shortest longest]} {
        fail "$clock: no clock tree path in $liberty"
        continue
    }
    dict set insertion $clock [list $shortest $longest [expr {($shortest + $longest) / 2.0}]]
}
if {$failures} finish

# FIGURES
# Each input gets a zero delay, so a setup or hold path gives the Liberty's
# check value at the pin as its margin. Each output gets a zero delay, so its
# data arrival is the clock to output delay.
proc ns {seconds} {
    sta::time_sta_ui $seconds
}

proc port_names {patterns} {
    lsort -dictionary [lmap port [get_ports $patterns] {get_full_name $port}]
}

set grouped {}
foreach {title clock mode direction patterns budget} $groups {
    foreach name [port_names $patterns] {
        lappend grouped $name
        if {$direction eq "input"} {
            set_input_delay -clock $clock 0.0 [get_ports $name]
        } else {
            set_output_delay -clock $clock 0.0 [get_ports $name]
        }
    }
}
foreach name [lsort -dictionary [dict keys $directions]] {
    if {$name in $grouped} continue
    set known 0
    foreach pattern $untimed {
        if {[string match $pattern $name]} {
            set known 1
        }
    }
    if {!$known} {
        fail "$name belongs to no port group"
    }
}

# The worst figure of a group: the largest setup, hold or latest output, or
# the earliest output, with the port that gives it.
proc worst {names direction side} {
    set best ""
    set best_port ""
    foreach name $names {
        if {$direction eq "input"} {
            set ends [find_timing_paths -from [get_ports $name] -path_delay $side -group_path_count 1]
        } else {
            set ends [find_timing_paths -to [get_ports $name] -path_delay $side -group_path_count 1]
        }
        if {![llength $ends]} {
            return [list "" $name]
        }
        set end [lindex $ends 0]
        set value [ns [expr {$direction eq "input" ? [$end margin] : [$end data_arrival_time]}]]
        if {$best eq ""} {
            set worse 1
        } elseif {$direction eq "output" && $side eq "min"} {
            set worse [expr {$value < $best}]
        } else {
            set worse [expr {$value > $best}]
        }
        if {$worse} {
            set best $value
            set best_port $name
        }
    }
    list $best $best_port
}

# TABLE
# A limit is the budget moved from the mean register arrival to the pin.
line [format "Views %s, corner %s" $views $corner]
dict for {clock values} $insertion {
    lassign $values shortest longest middle
    line [format "%s insertion %.3f to %.3f ns, budgets counted from %.3f ns" $clock $shortest $longest $middle]
}
line [format "%-16s %-9s %-18s %9s %9s %9s  %s" Group Clock Figure Liberty Limit Margin Port]
foreach {title clock mode direction patterns budget} $groups {
    set names [port_names $patterns]
    set period [dict get $clocks $clock $mode]
    set setup_uncertainty [dict get $clocks $clock setup]
    set hold_uncertainty [dict get $clocks $clock hold]
    set middle [lindex [dict get $insertion $clock] 2]
    set latest [dict get $budgets ${budget}_max]
    set earliest [dict get $budgets ${budget}_min]
    if {$direction eq "input"} {
        set rows [list \
            setup max [expr {$period - $setup_uncertainty - $latest - $middle}] at_most \
            hold min [expr {$earliest + $middle - $hold_uncertainty}] at_most]
    } else {
        set rows [list \
            "clock to output" max [expr {$period - $setup_uncertainty - $latest + $middle}] at_most \
            "clock to output" min [expr {$middle - $earliest + $hold_uncertainty}] at_least]
    }
    foreach {figure side limit sense} $rows {
        set label "$figure, $side"
        lassign [worst $names $direction $side] value port
        if {$value eq ""} {
            fail "$title: no $label figure at $port in $liberty"
            continue
        }
        set margin [expr {$sense eq "at_most" ? $limit - $value : $value - $limit}]
        line [format "%-16s %-9s %-18s %9.3f %9.3f %9.3f  %s" $title $clock $label $value $limit $margin $port]
        if {$margin < 0} {
            fail [format "%s: %s of %.3f ns at %s breaks the budget (%s %.3f ns)" \
                $title $label $value $port [string map {_ " "} $sense] $limit]
        }
    }
}

finish
