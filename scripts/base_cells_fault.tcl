# Deliberate test fault: one standard cell of a copy of the base moved one
# site to the east, for the base check's fault run.
read_db $::env(BASE_CELLS_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
        break
    }
}
set site [[lindex [$block getRows] 0] getSite]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + [$site getWidth]}] $y
puts "fault: [$inst getName] moved by one site"
write_db $::env(BASE_CELLS_MOVED)
