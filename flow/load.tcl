# SESSION
set_thread_count 8

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set build_dir build/flow

# LIBRARIES
# Setup is repaired at the slow corner and hold at both, so both are loaded.
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
    read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# CELL CHOICE
# The clock gate sg13g2_slgcp_1 is left usable because the RTL instantiates
# it. No other gating, hold or dual-drive flop cell is added by the tools.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ROUTING LAYERS
# Metal1 carries pins and followpins only. TopMetal1 and TopMetal2 are left to
# the power grid and the chip.
set signal_layers Metal2-Metal5

proc read_design {database} {
    read_db $database
    set_dont_use $::dont_use_cells
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing_layers -signal $::signal_layers -clock $::signal_layers
    }
    source $::platform_dir/setRC.tcl
    read_constraints
}

# CONSTRAINTS
# A constraint whose object is missing only draws a warning from the timer,
# so any "not found" while the file is read stops the flow.
proc read_sdc_checked {file} {
    utl::teeStringBegin
    source $file
    set messages [utl::teeStringEnd]
    if {[regexp {\[WARNING STA-[0-9]+\][^\n]*not found[^\n]*} $messages unmatched]} {
        error "$file names an object that does not exist: $unmatched"
    }
}

# The flow times the functional constraints with scan enable left free, so
# the shift paths through the scan muxes get setup and hold repair as well.
# Scan enable itself is constant in both signed-off modes, so its own paths
# to the scan and clock-gate pins are left out of repair.
#
# Release 1.4's base also leaves room at the st_overflow D pin for ECO 1,
# whose or2 and wire to a spare cost about 0.4 ns there (see the plan,
# section Spare cells and ECO 1). The flow times the paths into that pin to
# 8.08 ns, 0.25 ns under the period, and sign-off times them to the period.
# A margin of 0.43 ns cost the accumulate loop its setup (runs/eco1.rst).
proc read_constraints {} {
    read_sdc_checked constraints/kauai_dsp_func.sdc
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
    set overflow_d [get_pins -quiet {u_status.st_overflow$*/D}]
    if {[llength $overflow_d] != 1} {
        error "[llength $overflow_d] pins match u_status.st_overflow\$*/D"
    }
    set_max_delay 8.08 -to $overflow_d
}
