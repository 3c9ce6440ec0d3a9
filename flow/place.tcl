source flow/settings.tcl
set_thread_count $threads

read_db $build/4_1_gpl.odb
source flow/timing.tcl
source flow/parasitics.tcl
read_sdc $::env(SDC)

set reports $build/4_place
file mkdir $reports

# TIE CELLS
# Synthesis leaves one tie-high and one tie-low cell for the whole die, whose nets run to SRAM pins and constant
# outputs on every side at up to 4.5 ns of slew, and repair_design leaves tie nets alone. Each load gets its own.
repair_tie_fanout -separation 1 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 1 sky130_fd_sc_hd__conb_1/HI

# INPUT BUFFERS
# Every data input port drives one buffer of its own, so that the chip's wire ends at a known load and no port net
# fans into the logic. The fourth pass left 13 AXI inputs driving logic directly (runs/fourth-pass.rst).
set_dont_use $dont_use
buffer_ports -inputs -buffer_cell sky130_fd_sc_hd__buf_4

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
# The clock hub was fixed for global placement and is now legalized among the taps with the rest.
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
# Where the placer packs cells tighter than the rows allow, the legalizer needs more than its default reach
# (500 sites, 100 rows), so the reach is doubled.
set reach {1000 200}
set_detail_padding
detailed_placement -max_displacement $reach

# REPAIR AFTER LEGALIZATION
# Legalization stretches the nets of the cells it moves far, so slew and setup are repaired again on the legal
# placement and the new and resized cells are legalized once more.
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement -max_displacement $reach
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
sta::redirect_file_begin $reports/area.rpt
report_design_area
sta::redirect_file_end
report_worst_slack -max > $reports/slack.rpt
report_tns >> $reports/slack.rpt
report_worst_slack -min >> $reports/slack.rpt
set summary [open $reports/clock_groups.rpt w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay max -scenes ss -to [get_clocks $name] -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    puts $summary [format "%-10s wns %8.3f tns %10.3f failing %d" $name $worst $total $failing]
}
close $summary
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -format end > $reports/setup_ss_ends.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {fanout cap slew} > $reports/setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format end > $reports/hold_ff_ends.rpt

# Read, enable and trunk paths judge the arrangement
set reads [get_cells -filter "ref_name == $sram_avg" *]
report_checks -path_delay max -scenes ss -from $reads -group_path_count 8 -endpoint_path_count 1 -format end > $reports/read_paths.rpt
report_checks -path_delay max -scenes ss -from $reads -group_path_count 1 >> $reports/read_paths.rpt
set gates {}
foreach cell [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *] {
    lappend gates [get_pins [get_full_name $cell]/GATE]
}
report_checks -path_delay max -scenes ss -to $gates -group_path_count 5 -endpoint_path_count 1 -format end > $reports/enable_paths.rpt
report_checks -path_delay max -scenes ss -to $gates -group_path_count 1 >> $reports/enable_paths.rpt

# Trunk length from the clk_core pin to the root mux and on to each regional gate
proc center {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk [open $reports/trunk.rpt w]
set pin [center [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]]
set root_cell [lindex [get_cells -filter "ref_name =~ sky130_fd_sc_hd__mux2*" u_mux_core*] 0]
set root [center [[sta::sta_to_db_inst $root_cell] getBBox]]
puts $trunk [format "pin at %.1f %.1f, root mux at %.1f %.1f, %.0f um apart" {*}$pin {*}$root [distance $pin $root]]
foreach cell [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *] {
    set gate [center [[sta::sta_to_db_inst $cell] getBBox]]
    puts $trunk [format "%-24s at %7.1f %7.1f, %5.0f um from the root mux" [get_full_name $cell] {*}$gate [distance $gate $root]]
}
close $trunk

# DENSITY MAP
# Cell area over free area in 100 um bins, with macros taken out, one digit a bin (9 is 90% or more).
set core [$block getCoreArea]
set bin [expr {100 * $dbu}]
set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / double($bin)))}]
set rows [expr {int(ceil(([$core yMax] - [$core yMin]) / double($bin)))}]
array set used {}
array set blocked {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    set column [expr {([$box xMin] + [$box xMax]) / 2 - [$core xMin]}]
    set row [expr {([$box yMin] + [$box yMax]) / 2 - [$core yMin]}]
    if {[$master isBlock]} {
        for {set i 0} {$i < $columns} {incr i} {
            for {set j 0} {$j < $rows} {incr j} {
                set x0 [expr {max([$box xMin], [$core xMin] + $i * $bin)}]
                set x1 [expr {min([$box xMax], [$core xMin] + ($i + 1) * $bin)}]
                set y0 [expr {max([$box yMin], [$core yMin] + $j * $bin)}]
                set y1 [expr {min([$box yMax], [$core yMin] + ($j + 1) * $bin)}]
                if {$x1 > $x0 && $y1 > $y0} {
                    set key $i,$j
                    set blocked($key) [expr {[info exists blocked($key)] ? $blocked($key) + ($x1 - $x0) * double($y1 - $y0) : ($x1 - $x0) * double($y1 - $y0)}]
                }
            }
        }
        continue
    }
    set key [expr {$column / $bin}],[expr {$row / $bin}]
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    set used($key) [expr {[info exists used($key)] ? $used($key) + $area : $area}]
}
set map [open $reports/density.rpt w]
set crowded 0
set peak 0.0
for {set j [expr {$rows - 1}]} {$j >= 0} {incr j -1} {
    set line ""
    for {set i 0} {$i < $columns} {incr i} {
        set free [expr {double($bin) * $bin - ([info exists blocked($i,$j)] ? $blocked($i,$j) : 0)}]
        if {$free < 0.25 * $bin * $bin} {
            append line "#"
            continue
        }
        set density [expr {([info exists used($i,$j)] ? $used($i,$j) : 0) / $free}]
        set peak [expr {max($peak, $density)}]
        if {$density > 0.8} {
            incr crowded
        }
        append line [expr {min(9, int($density * 10))}]
    }
    puts $map $line
}
puts $map [format "peak %.2f, bins over 80%%: %d" $peak $crowded]
close $map

global_connect
write_db $build/4_place.odb
write_def $build/4_place.def
