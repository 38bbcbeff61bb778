# The cells at the block's signal ports, for the antenna state in the
# integration notes: for each input the cells that it drives (antenna diodes
# counted apart), and the driver of each output. Environment: PORTS_DB.
if {![info exists ::env(PORTS_DB)] || ![file readable $::env(PORTS_DB)]} {
    error "PORTS_DB is not set or not readable"
}
read_db $::env(PORTS_DB)
set block [ord::get_db_block]

set inputs 0
set diodes 0
set loads [dict create]
set drivers [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$bterm getIoType] eq "INPUT"} {
        incr inputs
        set cells 0
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {$master eq "sg13g2_antennanp"} {
                incr diodes
                continue
            }
            incr cells
            dict incr loads $master
        }
        if {$cells != 1} {
            puts "input [$bterm getName] drives $cells cells"
        }
    } else {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict incr drivers [[[$iterm getInst] getMaster] getName]
            }
        }
    }
}
puts "PORT CELLS: $inputs inputs, $diodes antenna diodes on them"
dict for {master count} $loads {
    puts "PORT CELLS input load $master: $count"
}
dict for {master count} $drivers {
    puts "PORT CELLS output driver $master: $count"
}
