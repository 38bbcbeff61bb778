# METAL FILL
# Metal1 to Metal5 and TopMetal1 are filled to the kit's density minimums
# with the shapes of flow/fill_rules.json. TopMetal2 is the chip's. Fill
# stays 1.5 um inside the die edge, clear of the signal pins and of whatever
# the chip places against the outline.
proc insert_metal_fill {} {
    set die [[ord::get_db_block] getDieArea]
    set margin 1.5
    density_fill -rules flow/fill_rules.json -area [list \
        [expr {[ord::dbu_to_microns [$die xMin]] + $margin}] \
        [expr {[ord::dbu_to_microns [$die yMin]] + $margin}] \
        [expr {[ord::dbu_to_microns [$die xMax]] - $margin}] \
        [expr {[ord::dbu_to_microns [$die yMax]] - $margin}]]
}

# The ECO takes the fill out before it routes again and fills anew after.
proc remove_metal_fill {block} {
    foreach fill [$block getFills] {
        odb::dbFill_destroy $fill
    }
}

# GROUNDED FILL
# OpenRCX passes over fill shapes, so an extraction of the filled database
# equals one without fill. Each fill shape is copied into a special wire of
# VSS, which the extraction sees as grounded metal. Grounded fill couples
# more than the floating fill in silicon, so the result is a bound from
# above. The copy lives in the session only and is never written.
proc ground_fill {block} {
    set fills [$block getFills]
    if {[llength $fills] == 0} {
        return 0
    }
    set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
    foreach fill $fills {
        set box [$fill getRect]
        odb::dbSBox_create $wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] FILLWIRE
    }
    return [llength $fills]
}
