# SESSION
# Each corner's view is written in a session of its own. With both corners
# loaded, the fast view takes the slow corner's clock to output.
set_thread_count 8
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner_names {slow {1p08V_125C 1p08V_125C} fast {1p32V_m40C 1p32V_m55C}}
lassign [dict get $corner_names $corner] cell_corner sram_corner

read_liberty $platform_dir/lib/sg13g2_stdcell_${corner}_${cell_corner}.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_liberty $sram_dir/lib/${master}_${corner}_${sram_corner}.lib
}
set database [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "build/flow/7_final.odb"}]
read_db $database

# CONSTRAINTS
# The functional mode with a built tree. write_timing_model would count the
# driving cell of the constraints into every input arc, and the chip gives
# its own drivers, so that one line is left out.
set ::clock_tree_built 1
set file [open constraints/kauai_dsp_func.sdc]
set constraints [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
eval $constraints

# The parasitics are read after the constraints, whose port loads they use.
set spef_dir [expr {[info exists ::env(VIEWS_SPEF_DIR)] ? $::env(VIEWS_SPEF_DIR) : "build/flow"}]
read_spef $spef_dir/7_final_${corner}.spef

# VIEWS
write_timing_model -library_name kauai_dsp_$corner $views/kauai_dsp_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/kauai_dsp.lef
    write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
        $views/kauai_dsp_power.v
}

# ANTENNA FIGURES
# write_abstract_lef gives the pins no antenna figures, so each signal pin
# gets the gate and diffusion area of every cell pin on its net, written on
# the layer of the pin's shape. The Tcl getters of the cell pins' areas take a
# C++ output argument, so the areas are read from each library as OpenROAD
# writes it back.
if {$corner eq "slow"} {
    # A cell pin with entries on several layers repeats one device's area,
    # so the largest entry counts. Only OXIDE1 gate areas count, the one
    # model of the kit's LEF.
    set gate_areas {}
    set diffusion_areas {}
    set scratch [file tempfile scratch_name .lef]
    close $scratch
    foreach library [[ord::get_db] getLibs] {
        odb::write_macro_lef $library $scratch_name
        set file [open $scratch_name]
        set master ""
        set pin ""
        set model OXIDE1
        foreach text [split [read $file] \n] {
            if {[regexp {^\s*MACRO\s+(\S+)} $text -> master]} {
                continue
            }
            if {[regexp {^\s*PIN\s+(\S+)} $text -> pin]} {
                set model OXIDE1
                continue
            }
            regexp {^\s*ANTENNAMODEL\s+(\S+)} $text -> model
            set key $master/$pin
            if {[regexp {^\s*ANTENNAGATEAREA\s+(\S+)} $text -> area] && $model eq "OXIDE1"} {
                if {![dict exists $gate_areas $key] || $area > [dict get $gate_areas $key]} {
                    dict set gate_areas $key $area
                }
            }
            if {[regexp {^\s*ANTENNADIFFAREA\s+(\S+)} $text -> area]} {
                if {![dict exists $diffusion_areas $key] || $area > [dict get $diffusion_areas $key]} {
                    dict set diffusion_areas $key $area
                }
            }
        }
        close $file
    }
    file delete $scratch_name

    # Pin figures
    set figures {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
        set gate 0.0
        set diffusion 0.0
        set cells {}
        foreach iterm [$net getITerms] {
            set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
            if {[dict exists $gate_areas $key]} {
                set gate [expr {$gate + [dict get $gate_areas $key]}]
            }
            if {[dict exists $diffusion_areas $key]} {
                set diffusion [expr {$diffusion + [dict get $diffusion_areas $key]}]
            }
            lappend cells $key
        }
        set layers {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni $layers} {
                    lappend layers $layer
                }
            }
        }
        set lines {}
        if {$diffusion > 0.0} {
            foreach layer $layers {
                lappend lines [format "    ANTENNADIFFAREA %.6g LAYER %s ;" $diffusion $layer]
            }
        }
        if {$gate > 0.0} {
            lappend lines "    ANTENNAMODEL OXIDE1 ;"
            foreach layer $layers {
                lappend lines [format "      ANTENNAGATEAREA %.6g LAYER %s ;" $gate $layer]
            }
        }
        dict set figures [$bterm getName] $lines
        puts [format "antenna %-14s %-6s gate %8.4f diffusion %8.4f %s: %s" [$bterm getName] \
            [string tolower [$bterm getIoType]] $gate $diffusion [join $layers ,] [join $cells " "]]
    }

    # The figures go last in each pin, after its ports, as LEF orders them.
    set file [open $views/kauai_dsp.lef]
    set lef [split [read -nonewline $file] \n]
    close $file
    set edited {}
    set pin ""
    foreach text $lef {
        if {[regexp {^\s*PIN\s+(\S+)} $text -> name]} {
            set pin $name
        } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $text -> name] && $name eq $pin} {
            if {[dict exists $figures $pin]} {
                lappend edited {*}[dict get $figures $pin]
            }
            set pin ""
        }
        lappend edited $text
    }
    set file [open $views/kauai_dsp.lef w]
    puts $file [join $edited \n]
    close $file
}
