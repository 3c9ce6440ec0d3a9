read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO MOVED INTO ITS NEIGHBOUR'S GAP
# Off the grid by 2 nm, 20 um closer to its west neighbour, and out of the channel blockage.
foreach inst [$block getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq "avg_mem\[1\].u_avg_mem.u_macro"} {
        set macro $inst
    }
}
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x - 20 * $dbu + 2}] $y
$macro setPlacementStatus FIRM

# PIN ON THE WRONG EDGE
set die [$block getDieArea]
place_pin -pin_name adc_valid -layer met3 -pin_size {0.3 0.3} -force_to_die_boundary \
    -location [list [expr {[$die xMax] / double($dbu)}] [expr {[$die dy] / 2.0 / $dbu}]]

write_db $::env(BAD_DB)
