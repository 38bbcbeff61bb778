# SESSION
# A scratch session from the ECO's DEF. Every net but the ones named in
# ECO1_NETS is held as special wiring, so the router can neither move nor
# reroute it, and the named nets are routed on Metal1 to Metal3 only.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count 8
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_lef $sram_dir/lef/$master.lef
}
read_def $::env(ECO1_DEF)
set block [ord::get_db_block]
set routed_nets $::env(ECO1_NETS)
set out_dir $::env(ECO1_OUT)

# HELD NETS
source flow/eco1_wires.tcl
set held 0
foreach net [$block getNets] {
    if {[$net getName] in $routed_nets || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [wire_shapes $wire]
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
        switch [lindex $shape 0] {
            box {
                lassign $shape kind layer x1 y1 x2 y2
                odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 NONE
            }
            tech_via - via {
                lassign $shape kind via x y
                odb::dbSBox_create $special $via $x $y NONE
            }
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "ECO1 ROUTE: $held nets held as special wiring"

# ROUTING
set_routing_layers -signal Metal2-Metal3
global_route -verbose
detailed_route \
    -output_drc $out_dir/eco1_route_drc.rpt \
    -verbose 1
foreach name $routed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "net $name was not routed"
    }
}
write_db $out_dir/eco1_route.odb
