# WIRE SHAPES
# Each routed path becomes rectangles: a segment keeps its width and runs
# half a width past its end points unless the point gives its own
# extension, a via keeps its own shapes, and a patch is an offset from the
# point before it.
#
# dbWireDecoder::getRect takes its results by reference, which the Tcl
# interface cannot pass, so each patch's offsets are read from the wire's own
# opcodes (14 is a patch, followed by three operands), in the order in which
# the decoder meets the patches.
proc wire_patches {wire} {
    set patches {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 0x1F) == 14} {
            lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
        }
    }
    return $patches
}

proc wire_shapes {wire} {
    set patches [wire_patches $wire]
    set shapes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    set width 0
    set last {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        switch -- $opcode \
            $::odb::dbWireDecoder_PATH - \
            $::odb::dbWireDecoder_JUNCTION - \
            $::odb::dbWireDecoder_SHORT {
                set layer [$decoder getLayer]
                set width [$layer getWidth]
                set last {}
            } \
            $::odb::dbWireDecoder_RULE {
                set width [[$decoder getRule] getWidth]
            } \
            $::odb::dbWireDecoder_POINT - \
            $::odb::dbWireDecoder_POINT_EXT {
                if {$opcode == $::odb::dbWireDecoder_POINT} {
                    lassign [$decoder getPoint] x y
                    set extension [expr {$width / 2}]
                } else {
                    lassign [$decoder getPoint_ext] x y extension
                }
                if {[llength $last]} {
                    lassign $last last_x last_y last_extension
                    set half [expr {$width / 2}]
                    if {$last_x == $x} {
                        set low [expr {min($last_y, $y)}]
                        set high [expr {max($last_y, $y)}]
                        set low_extension [expr {$last_y <= $y ? $last_extension : $extension}]
                        set high_extension [expr {$last_y <= $y ? $extension : $last_extension}]
                        lappend shapes [list box $layer [expr {$x - $half}] [expr {$low - $low_extension}] \
                            [expr {$x + $half}] [expr {$high + $high_extension}]]
                    } else {
                        set low [expr {min($last_x, $x)}]
                        set high [expr {max($last_x, $x)}]
                        set low_extension [expr {$last_x <= $x ? $last_extension : $extension}]
                        set high_extension [expr {$last_x <= $x ? $extension : $last_extension}]
                        lappend shapes [list box $layer [expr {$low - $low_extension}] [expr {$y - $half}] \
                            [expr {$high + $high_extension}] [expr {$y + $half}]]
                    }
                }
                set last [list $x $y $extension]
            } \
            $::odb::dbWireDecoder_TECH_VIA {
                lassign $last x y
                lappend shapes [list tech_via [$decoder getTechVia] $x $y]
                set layer [$decoder getLayer]
                set width [$layer getWidth]
                set last [list $x $y [expr {$width / 2}]]
            } \
            $::odb::dbWireDecoder_VIA {
                lassign $last x y
                lappend shapes [list via [$decoder getVia] $x $y]
                set layer [$decoder getLayer]
                set width [$layer getWidth]
                set last [list $x $y [expr {$width / 2}]]
            } \
            $::odb::dbWireDecoder_RECT {
                lassign $last x y
                lassign [lindex $patches 0] x1 y1 x2 y2
                set patches [lrange $patches 1 end]
                lappend shapes [list box $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
            } \
            $::odb::dbWireDecoder_VWIRE {
                error "virtual wire in [[$wire getNet] getName]"
            }
    }
    return $shapes
}

# WIRE COPY
# A routed wire of another database is encoded again in the net of the
# same name here. Layers, vias and pins are found by name, and junctions by
# the encoder's own numbers for the points that they branch from.
proc copy_wire {wire net} {
    set block [$net getBlock]
    set tech [[$block getDataBase] getTech]
    set decoder [odb::dbWireDecoder]
    set encoder [odb::dbWireEncoder]
    $decoder begin $wire
    set patches [wire_patches $wire]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $encoder begin [odb::dbWire_create $net]
    set junctions [dict create]
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        set id ""
        switch -- $opcode \
            $::odb::dbWireDecoder_PATH {
                $encoder newPath [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
            } \
            $::odb::dbWireDecoder_JUNCTION {
                $encoder newPath [dict get $junctions [$decoder getJunctionValue]] [$decoder getWireType]
            } \
            $::odb::dbWireDecoder_POINT {
                lassign [$decoder getPoint] x y
                set id [$encoder addPoint $x $y]
            } \
            $::odb::dbWireDecoder_POINT_EXT {
                lassign [$decoder getPoint_ext] x y extension
                set id [$encoder addPoint $x $y $extension]
            } \
            $::odb::dbWireDecoder_TECH_VIA {
                set id [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
            } \
            $::odb::dbWireDecoder_VIA {
                set name [[$decoder getVia] getName]
                set via [$block findVia $name]
                if {$via eq "NULL"} {
                    error "via $name is missing in the target block"
                }
                set id [$encoder addVia $via]
            } \
            $::odb::dbWireDecoder_RECT {
                lassign [lindex $patches 0] x1 y1 x2 y2
                set patches [lrange $patches 1 end]
                $encoder addRect $x1 $y1 $x2 $y2
            } \
            $::odb::dbWireDecoder_ITERM {
                set source [$decoder getITerm]
                set inst [$block findInst [[$source getInst] getName]]
                $encoder addITerm [$inst findITerm [[$source getMTerm] getName]]
            } \
            $::odb::dbWireDecoder_BTERM {
                $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
            } \
            default {
                error "opcode $opcode in the wire of [$net getName] is not copied"
            }
        if {$id ne ""} {
            dict set junctions [$decoder getJunctionId] $id
        }
    }
    $encoder end
}
