source flow/settings.tcl
set_thread_count $threads

read_db $::env(PLACED_DB)

# Every failure below stops CI.
set failures {}

# MACROS
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] || [$box xMin] % 5 || [$box yMin] % 5} {
        lappend failures "macro [$inst getName] is unplaced, off the grid or outside the die"
    }
}

# SUPPLIES
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        if {[$term getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[$mterm getName] is unconnected"
        }
    }
}
# Cells are not yet on their rows at global placement, so the grid is checked with the fixed cells only, and the
# supply pins of the rest are checked above.
foreach net_name {VPWR VGND} {
    if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
        lappend failures "grid $net_name: $message"
    }
}

foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
}
if {[llength $failures] > 0} {
    error "[llength $failures] placement checks failed"
}
puts "placement checks passed"
