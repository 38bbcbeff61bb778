# Deliberate test fault for the ECO 1 level: the spare or2 that ECO 1 put
# in front of the irq register takes the st_error D net in place of the
# st_overflow D net. Written over the ECO database of the fault's copy of
# the build; equivalence with the resynthesized copy must then fail.
set database build/eco1/7_final.odb
read_db $database
set block [ord::get_db_block]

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
set error_reg [find_register {^u_status\.st_error\$}]
set overflow_net [[$overflow findITerm D] getNet]
set error_net [[$error_reg findITerm D] getNet]

# The irq D net's driver must be a spare or2 with one input on the
# st_overflow D net, as ECO 1 left it.
set spare NULL
foreach iterm [[[$irq findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        set spare [$iterm getInst]
    }
}
if {$spare eq "NULL" || ![string match spare_*_or2 [$spare getName]]} {
    error "the irq D net is not driven by a spare or2"
}
# ECO 1 leaves the spare don't-touch, as every spare is.
$spare setDoNotTouch 0
set moved 0
foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq [$overflow_net getName]} {
        $iterm disconnect
        $iterm connect $error_net
        puts "fault: [$spare getName]/[[$iterm getMTerm] getName] moved from [$overflow_net getName] to [$error_net getName]"
        incr moved
    }
}
if {$moved != 1} {
    error "$moved inputs of [$spare getName] were on the st_overflow D net"
}
$spare setDoNotTouch 1
write_db $database
