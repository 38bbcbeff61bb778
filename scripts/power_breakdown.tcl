# INPUTS
set run $::env(POWER_RUN)
set out_dir $::env(POWER_OUT)
file mkdir $out_dir
set_thread_count 4

set power_script $run/power/power.tcl
set database $run/layout/final.odb
set parasitics $run/parasitics/typ_1p20V_25C.spef
set ports $run/power/ports.sdc
set activity $run/activity/activity.tcl
foreach file [list $power_script $database $parasitics $ports $activity] {
    if {![file readable $file]} {
        error "input $file is missing"
    }
}

# The Liberty list is taken from the power check's own script, so that the
# breakdown reads the patched macro views that the check wrote beside it.
set channel [open $power_script]
set text [read $channel]
close $channel
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libraries]} {
    error "no Liberty list in $power_script"
}
set libraries [string map {\" {}} $libraries]

# DESIGN
foreach library $libraries {
    if {![file readable $library]} {
        error "Liberty file $library is missing"
    }
    puts "liberty: $library"
    read_liberty $library
}
read_db $database
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $parasitics] 1]
read_spef $parasitics
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports

# ACTIVITY
# The activity file fills ::so::activity and applies it by pin name, skipping
# any name that matches nothing. Every name is therefore looked up here too,
# because a skipped name would leave its pin at the default activity and give
# a smaller figure without a word.
namespace eval ::so {}
source $activity
set names {}
foreach object [get_pins -hierarchical *] {
    dict set names [string map {\\ {} / .} [get_full_name $object]] 1
}
foreach object [get_ports *] {
    dict set names [string map {\\ {} / .} [get_full_name $object]] 1
}
set unmatched 0
foreach name [array names ::so::activity] {
    if {![dict exists $names $name]} {
        if {$unmatched < 10} {
            puts "unmatched activity: $name"
        }
        incr unmatched
    }
}
puts "activity: [array size ::so::activity] names, $unmatched unmatched"
if {$unmatched} {
    error "$unmatched activity names match no pin or port"
}

# INSTANCE POWER
set scene [sta::cmd_scene]
set instances [sta::network_leaf_instances]
set unset_pins 0
set power {}
foreach inst $instances {
    set name [string map {\\ {}} [get_full_name $inst]]
    dict set power $name [sta::instance_power $inst $scene]
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            incr unset_pins
            if {$unset_pins <= 10} {
                puts "pin without activity: [get_full_name $pin]"
            }
        }
    }
}
puts "instances: [llength $instances], pins without activity: $unset_pins"
if {$unset_pins} {
    error "$unset_pins connected pins have no activity from $activity"
}

# CONNECTIVITY
set channel [open $out_dir/pins.tsv w]
puts $channel "instance\tcell\tpin\tdirection\tnet"
foreach inst $instances {
    set name [string map {\\ {}} [get_full_name $inst]]
    set cell [get_property $inst ref_name]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        set net [string map {\\ {}} [get_full_name [$pin net]]]
        puts $channel [join [list $name $cell [get_property $pin lib_pin_name] [get_property $pin direction] $net] \t]
    }
}
foreach port [get_ports *] {
    set net [get_nets -quiet [get_full_name $port]]
    if {[llength $net] != 1} {
        continue
    }
    set name [string map {\\ {}} [get_full_name $port]]
    puts $channel [join [list $name port $name [get_property $port direction] [string map {\\ {}} [get_full_name $net]]] \t]
}
close $channel

# REGISTER CLOCK PINS
# Each register is timed again with every pin but its clock pin held still.
# What it then draws above its leakage is the power of its clock pin. The
# other instances are not read in this pass.
set registers {}
foreach inst $instances {
    if {![string match sg13g2_* [get_property $inst ref_name]]} {
        continue
    }
    set clock_pins 0
    set other_pins {}
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        set port [$pin liberty_port]
        if {$port ne "NULL" && [get_property $port is_register_clock]} {
            incr clock_pins
        } else {
            lappend other_pins $pin
        }
    }
    if {$clock_pins && [get_property $inst ref_name] ne "sg13g2_slgcp_1"} {
        lappend registers $inst
        foreach pin $other_pins {
            sta::set_power_pin_activity $pin 0 0
        }
    }
}
puts "registers: [llength $registers]"
if {![llength $registers]} {
    error "no registers found"
}
set clock_only {}
foreach inst $registers {
    set name [string map {\\ {}} [get_full_name $inst]]
    dict set clock_only $name [sta::instance_power $inst $scene]
}

# TABLE
set channel [open $out_dir/instances.tsv w]
puts $channel "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_pin_w"
foreach inst $instances {
    set name [string map {\\ {}} [get_full_name $inst]]
    set clock_pin ""
    if {[dict exists $clock_only $name]} {
        lassign [dict get $clock_only $name] internal switching leakage total
        set clock_pin [expr {$total - $leakage}]
    }
    puts $channel [join [list $name [get_property $inst ref_name] {*}[dict get $power $name] $clock_pin] \t]
}
close $channel
puts "wrote $out_dir/instances.tsv and $out_dir/pins.tsv"
