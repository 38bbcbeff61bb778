source flow/load.tcl
read_design $build_dir/2_3_pdn.odb
set block [ord::get_db_block]

# SLICE TABLE
# Each group gives a pattern for its registers' instance names, whose last
# capture is the bit, the range of bits that it takes, the macro and data
# output bus whose pin columns the bits follow, the first column, the number
# of columns and the first row. Bit b takes column first + (b - low) mod
# columns, and each wrap moves it two rows further. Rows are counted from
# the macro's halo into the channel, and a group's even columns take its
# first row and odd columns the next one, because a scan flip-flop (16.8 um)
# is wider than the pin pitch (11.24 um).
#
# The read capture registers of the six banks and the operation register of
# the program SRAM stand in row 0, right at their pins, inside the strip
# kept for them and for the hold buffers. The product register and the four
# accumulators follow the coefficient bank columns from row 4, mantissa
# under u_coef_ram0 and exponent under the first columns of u_coef_ram1, so
# each 40-bit word runs west to east in bit order. The pointer registers, two
# to a band, follow the east half of the program SRAM from row 4, which is
# where the address unit meets the multiplier.
set capture {u_datapath\.u_bank_steer\.capture\[(\d+)\]}
set accumulator {u_datapath\.u_accumulator\.accumulator\[%d\]\.%s\[(\d+)\]}
set slices [list \
    [list data0_capture $capture 0 31 u_data_ram0 A_DOUT 0 32 0] \
    [list data1_capture $capture 32 63 u_data_ram1 A_DOUT 0 32 0] \
    [list data2_capture $capture 64 95 u_data_ram2 A_DOUT 0 32 0] \
    [list data3_capture $capture 96 127 u_data_ram3 A_DOUT 0 32 0] \
    [list coef0_capture $capture 128 159 u_coef_ram0 A_DOUT 0 32 0] \
    [list coef1_capture $capture 160 191 u_coef_ram1 A_DOUT 0 32 0] \
    [list operation {u_sequencer\.operation\[(\d+)\]} 0 63 u_prog_ram A_DOUT 0 64 0] \
    [list product_mantissa {u_datapath\.u_multiplier\.c_mantissa\[(\d+)\]} 0 31 u_coef_ram0 A_DOUT 0 32 4] \
    [list product_exponent {u_datapath\.u_multiplier\.c_exponent\[(\d+)\]} 0 7 u_coef_ram1 A_DOUT 0 8 4] \
    [list pointers {u_datapath\.u_address_unit\.pointer\[(\d+)\]} 0 255 u_prog_ram A_DOUT 32 32 4]]
foreach index {0 1 2 3} {
    lappend slices \
        [list accumulator${index}_mantissa [format $accumulator $index mantissa] 0 31 u_coef_ram0 A_DOUT 0 32 [expr {6 + 2 * $index}]] \
        [list accumulator${index}_exponent [format $accumulator $index exponent] 0 7 u_coef_ram1 A_DOUT 0 8 [expr {6 + 2 * $index}]]
}

# MULTIPLIER PIPELINE
# The X1 and X2 registers follow the product's weights instead of one bus.
# Weight w takes the column of product mantissa bit w - 17, so each partial
# product bit and each sum and carry bit stands over the carry-save column
# that adds it and the final adder bit that takes it. Weights under 17
# continue west under the east end of the program SRAM, below the pointers.
# Each Booth digit takes a row pair with a free row after it for the tree.
# Synthesis drops the constant bits 23 and 24 of the last digit, the top
# digit's sign and carry bit 6, and sign bit i of digit i goes with the
# next digit, whose row has weight 2i free. Exponents and flags follow the
# product exponent under u_coef_ram1. Scalar flags capture an empty bit.
# The block starts at row 40, so rows 14 to 39 under the coefficient banks
# and 20 to 39 under the pointers stay free for the accumulate loop's and
# the address unit's logic.
set multiplier {u_datapath\.u_multiplier\.%s}
lappend slices \
    [list x2_sum [format $multiplier {x2_sum\[(\d+)\]}] 5 47 weight - 5 43 40] \
    [list x2_carry_low [format $multiplier {x2_carry\[(\d+)\]}] 5 5 weight - 5 1 42] \
    [list x2_carry [format $multiplier {x2_carry\[(\d+)\]}] 7 47 weight - 7 41 42] \
    [list x2_exponent [format $multiplier {x2_exponent\[(\d+)\]}] 0 7 u_coef_ram1 A_DOUT 0 8 40] \
    [list x2_zero [format $multiplier {x2_zero()}] 0 0 u_coef_ram1 A_DOUT 8 1 40] \
    [list x2_saturated [format $multiplier {x2_saturated()}] 0 0 u_coef_ram1 A_DOUT 9 1 40] \
    [list x2_negative [format $multiplier {x2_negative()}] 0 0 u_coef_ram1 A_DOUT 10 1 40] \
    [list x1_exponent [format $multiplier {x1_exponent\[(\d+)\]}] 0 7 u_coef_ram1 A_DOUT 0 8 42] \
    [list x1_zero [format $multiplier {x1_zero()}] 0 0 u_coef_ram1 A_DOUT 8 1 42] \
    [list x1_saturated [format $multiplier {x1_saturated()}] 0 0 u_coef_ram1 A_DOUT 9 1 42] \
    [list x1_negative [format $multiplier {x1_negative()}] 0 0 u_coef_ram1 A_DOUT 10 1 42]
for {set digit 0} {$digit < 13} {incr digit} {
    set low [expr {25 * $digit}]
    set high [expr {$digit == 12 ? $low + 22 : $low + 24}]
    set row [expr {45 + 3 * $digit}]
    lappend slices [list x1_digit$digit [format $multiplier {x1_partial\[(\d+)\]}] $low $high weight - [expr {2 * $digit}] 25 $row]
    if {$digit < 11} {
        lappend slices [list x1_sign$digit [format $multiplier {x1_negative_digit\[(\d+)\]}] $digit $digit weight - [expr {2 * $digit}] 1 [expr {$row + 3}]]
    }
}

# Weight w as a macro and pin column
proc weight_column {weight} {
    set column [expr {$weight - 17}]
    if {$column < 0} {
        return [list u_prog_ram [expr {64 + $column}]]
    } elseif {$column < 32} {
        return [list u_coef_ram0 $column]
    }
    return [list u_coef_ram1 [expr {$column - 32}]]
}

# Bands start at the macro halo (7.56 um), as the rows do.
set slice_offset 7.56

# ROWS
# Rows are cut around the macros, so one height can have several segments.
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The height of row row_index counted into the channel from the macro's pins:
# downwards under a north macro (R0, pins facing south), upwards over a south
# macro (MX, pins facing north).
proc slice_row {macro row_index} {
    set facing_south [expr {[$macro getOrient] eq "R0"}]
    set box [$macro getBBox]
    set offset [ord::microns_to_dbu $::slice_offset]
    set heights {}
    foreach y [dict keys $::rows] {
        if {$facing_south && $y + $::row_height <= [$box yMin] - $offset} {
            lappend heights $y
        } elseif {!$facing_south && $y >= [$box yMax] + $offset} {
            lappend heights $y
        }
    }
    set order [expr {$facing_south ? "-decreasing" : "-increasing"}]
    return [lindex [lsort -integer $order $heights] $row_index]
}

proc find_macro {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $name?u_macro [$inst getName]]} {
            return $inst
        }
    }
    error "no macro $name"
}

# SLOTS
set slots_file [open $build_dir/3_1_slots.tsv w]
set occupied {}
set placed 0
foreach entry $slices {
    lassign $entry group pattern low high macro_name bus first columns first_row
    set members 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        regsub {\$_[A-Z0-9_]+_$} $name {} name
        if {![regexp "^$pattern\$" $name -> bit]} continue
        if {$bit eq ""} {
            set bit $low
        }
        if {$bit < $low || $bit > $high} continue
        incr members
        if {$macro_name eq "weight"} {
            set weight [expr {$first + $bit - $low}]
            lassign [weight_column $weight] weight_macro column
            set macro [find_macro $weight_macro]
            set bus A_DOUT
            set parity [expr {($weight - 17) % 2}]
            set row_index [expr {$first_row + $parity}]
        } else {
            set macro [find_macro $macro_name]
            set column [expr {$first + ($bit - $low) % $columns}]
            set row_index [expr {$first_row + 2 * (($bit - $low) / $columns) + $column % 2}]
        }
        set pin [$macro findITerm "$bus\[$column\]"]
        if {$pin eq "NULL"} {
            error "$group: [$macro getName] has no pin $bus\[$column\]"
        }
        set pin_box [$pin getBBox]
        set width [[$inst getMaster] getWidth]
        set center [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set site [ord::microns_to_dbu $site_width]
        set origin [ord::microns_to_dbu $core_left]
        set x [expr {$origin + round(double($center - $width / 2 - $origin) / $site) * $site}]
        set y [slice_row $macro $row_index]
        if {$y eq ""} {
            error "$group: no row $row_index next to [$macro getName]"
        }

        set orient ""
        foreach segment [dict get $rows $y] {
            lassign $segment row_low row_high row_orient
            if {$x >= $row_low && $x + $width <= $row_high} {
                set orient $row_orient
            }
        }
        if {$orient eq ""} {
            error "$group: bit $bit at [ord::dbu_to_microns $x] um falls outside the rows"
        }
        if {[dict exists $occupied $y]} {
            foreach {other_low other_high other} [dict get $occupied $y] {
                if {$x < $other_high && $other_low < $x + $width} {
                    error "$group: [$inst getName] overlaps $other"
                }
            }
        }
        dict lappend occupied $y $x [expr {$x + $width}] [$inst getName]

        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        puts $slots_file [list [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr placed
    }
    if {$members != $high - $low + 1} {
        error "$group: $members registers match $pattern for bits $low to $high"
    }
    puts "$group: $members registers from row $first_row"
}
close $slots_file
puts "slices: $placed registers fixed"

write_db $build_dir/3_1_slices.odb
