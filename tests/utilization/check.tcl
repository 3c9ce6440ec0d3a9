# Starting utilization from the synthesized netlist and the outline of a database, against the specification's target.
set db_file $::env(UTILIZATION_DB)
set netlist $::env(NETLIST)
set target 48.0
set tolerance 1.0
set aspect_target 1.4

read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set core_area [expr {$core_width * $core_height}]
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        incr macros
    }
}
if {$macros == 0} {
    error "no macros in $db_file"
}

# SYNTHESIZED CELL AREA
set handle [open $netlist]
set text [read $handle]
close $handle
set cell_area 0.0
set cells 0
foreach {match name} [regexp -all -inline -line {^\s*(sky130_fd_sc_hd__\w+)\s+\S+\s*\(} $text] {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "$name in $netlist has no LEF in $db_file"
    }
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    incr cells
}
if {$cells == 0} {
    error "no standard cells read from $netlist"
}

set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set aspect [expr {$core_width / $core_height}]
puts [format "cells %d, synthesized cell area %.0f um2" $cells $cell_area]
puts [format "core %.2f x %.2f um, %.0f um2, ratio %.2f" $core_width $core_height $core_area $aspect]
puts [format "die %.2f x %.2f um, %.0f um2" [expr {[[$block getDieArea] dx] / double($dbu)}] \
    [expr {[[$block getDieArea] dy] / double($dbu)}] [expr {[[$block getDieArea] dx] * double([[$block getDieArea] dy]) / ($dbu * $dbu)}]]
puts [format "macros %d, %.0f um2" $macros $macro_area]
puts [format "starting utilization %.1f%% (target %.0f%%)" $utilization $target]

set failed 0
if {abs($utilization - $target) > $tolerance} {
    puts "FAIL: starting utilization is not the specification's"
    set failed 1
}
if {abs($aspect - $aspect_target) > 0.05} {
    puts "FAIL: core ratio is not about $aspect_target"
    set failed 1
}
if {$failed} {
    exit 1
}
puts PASS
