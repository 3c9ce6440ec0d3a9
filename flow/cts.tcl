source flow/settings.tcl
set_thread_count $threads

read_db $build/4_place.odb
source flow/timing.tcl
source flow/parasitics.tcl
read_sdc $::env(SDC)

set reports $build/5_cts
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use

proc port_location {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc inst_location {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc find_inst {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "no instance matches $pattern"
}

proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Buffers put on a macro are slid along the line to the macro's far edge, since the trunk crosses macro rows.
proc clear_of_macros {from to point} {
    global macro_halo
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
    lassign $point x y
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set left [expr {[$box xMin] / double($dbu) - $macro_halo - 3}]
        set right [expr {[$box xMax] / double($dbu) + $macro_halo + 3}]
        set bottom [expr {[$box yMin] / double($dbu) - $macro_halo - 3}]
        set top [expr {[$box yMax] / double($dbu) + $macro_halo + 3}]
        if {$x < $left || $x > $right || $y < $bottom || $y > $top} continue
        set step [expr {1.0 / $length}]
        set t [expr {hypot($x - $x0, $y - $y0) / $length}]
        while {$t < 1.0 && $x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            set t [expr {$t + $step}]
            set x [expr {$x0 + $t * ($x1 - $x0)}]
            set y [expr {$y0 + $t * ($y1 - $y0)}]
        }
    }
    return [list $x $y]
}

# One buffer at each point, in order, between a net and the given loads. Returns the last net.
proc buffer_chain {net loads points prefix cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $cell]
    foreach iterm $loads {
        $iterm disconnect
    }
    set index 0
    foreach point $points {
        incr index
        set buffer [odb::dbInst_create $block $master ${prefix}_$index]
        set out [odb::dbNet_create $block ${prefix}_$index]
        $out setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out
        lassign $point x y
        set x [expr {round(($x - [$master getWidth] / 2.0 / $dbu) * $dbu)}]
        set y [expr {round(($y - [$master getHeight] / 2.0 / $dbu) * $dbu)}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $out
    }
    foreach iterm $loads {
        $iterm connect $net
    }
    return $net
}

# Points every trunk_spacing from a port towards a pin, each measured from the one before after any slide past a macro.
proc trunk_points {from to} {
    global trunk_spacing
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
    set points {}
    set last $from
    while {[distance $last $to] > 1.25 * $trunk_spacing} {
        set t [expr {[distance $from $last] / $length + $trunk_spacing / $length}]
        set last [clear_of_macros $from $to [list [expr {$x0 + $t * ($x1 - $x0)}] [expr {$y0 + $t * ($y1 - $y0)}]]]
        lappend points $last
    }
    return $points
}

# CLOCK HUB
set mux_core [find_inst u_mux_core*u_mux]
set mux_cfg [find_inst u_mux_cfg*u_mux]
set mux_host [find_inst u_mux_host*u_mux]
set gates {}
foreach region {avg corr cal dop out} {
    lappend gates [find_inst u_gate_${region}*u_gate]
}
set row_height 2.72

# FUNCTIONAL TRUNKS
# Each functional clock runs from its pin to its root mux through evenly spaced buffers on the straight line.
set trunk_report [open $reports/trunk.rpt w]
foreach {port mux} [list clk_core $mux_core clk_cfg $mux_cfg clk_host $mux_host] {
    set from [port_location $port]
    set to [inst_location $mux]
    set points [trunk_points $from $to]
    buffer_chain [$block findNet $port] [list [$mux findITerm A0]] $points ${port}_trunk $trunk_buffer
    puts $trunk_report [format "%-9s pin at %7.1f %7.1f, root mux at %7.1f %7.1f, %5.0f um" $port {*}$from {*}$to [distance $from $to]]
    set last $from
    foreach point $points {
        puts $trunk_report [format "          buffer at %7.1f %7.1f, %5.0f um from the one before" {*}$point [distance $last $point]]
        set last $point
    }
    puts $trunk_report [format "          last stage %5.0f um" [distance $last $to]]
}

# SCAN CLOCK TRUNK
# scan_clk runs to a split buffer above the middle of the three muxes and from there to one buffer beside
# each mux, so that the three scan routes have the same stages and nearly the same length.
set from [port_location scan_clk]
set muxes [list $mux_cfg $mux_core $mux_host]
set x 0.0
foreach mux $muxes {
    set x [expr {$x + [lindex [inst_location $mux] 0] / 3.0}]
}
set split [list $x [expr {[lindex [inst_location $mux_core] 1] + 2 * $row_height}]]
set points [concat [trunk_points $from $split] [list $split]]
set scan_net [buffer_chain [$block findNet scan_clk] {} $points scan_clk_trunk $trunk_buffer]
puts $trunk_report [format "%-9s pin at %7.1f %7.1f, split at %7.1f %7.1f, %5.0f um" scan_clk {*}$from {*}$split [distance $from $split]]
foreach mux $muxes {
    set to [inst_location $mux]
    set leaf [list [lindex $to 0] [expr {[lindex $to 1] + $row_height}]]
    set name [string map {. _ * ""} [lindex [split [$mux getName] .] 0]]
    buffer_chain $scan_net [list [$mux findITerm A1]] [list $leaf] scan_clk_${name} $trunk_buffer
    puts $trunk_report [format "          %-10s buffer at %7.1f %7.1f, %5.0f um from the split" $name {*}$leaf [distance $split $leaf]]
}
close $trunk_report

# UNGATED BRANCH
# The ungated sinks move to a buffer of their own, so that the root net carries only the five gates and that buffer.
set root_net [[$mux_core findITerm X] getNet]
set ungated {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal] || [lsearch -exact $gates [$iterm getInst]] >= 0} continue
    lappend ungated $iterm
}
set location [inst_location $mux_core]
set hub_above [list [lindex $location 0] [expr {[lindex $location 1] + 2 * $row_height}]]
set branch_nets [list [buffer_chain $root_net $ungated [list $hub_above] clk_core_free $trunk_buffer]]
foreach inst [concat $gates [list $mux_cfg $mux_host]] {
    lappend branch_nets [[$inst findITerm [expr {$inst in $gates ? "GCLK" : "X"}]] getNet]
}

# LEGALIZE TRUNK
set reach {1000 200}
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement $reach
foreach inst [$block getInsts] {
    if {[string match *_trunk_* [$inst getName]] || [string match scan_clk_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# TREES
# Only the branch nets are listed, so that the trunks and the hub are not buffered again and every gate gets a
# tree of its own.
estimate_parasitics -placement
set names [lmap net $branch_nets {$net getName}]
clock_tree_synthesis -clk_nets $names -root_buf $trunk_buffer -buf_list $cts_buffers {*}$cts_options \
    -sink_clustering_enable -dont_use_dummy_load -apply_ndr none

# MATCHED GATE LOADS
# The tree builder puts each tree's first buffer, and the ungated buffer, at the middle of its sinks. They are
# brought back beside their drivers in the hub, so that every gate drives one buffer a few microns away.
set ungated_buffer [find_inst clk_core_free_1]
$ungated_buffer setPlacementStatus PLACED
$ungated_buffer setLocation {*}[lmap value $hub_above {expr {round($value * $dbu)}}]
foreach gate $gates {
    set location [inst_location $gate]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        [$iterm getInst] setLocation [expr {round([lindex $location 0] * $dbu)}] \
            [expr {round(([lindex $location 1] - $row_height) * $dbu)}]
    }
}
detailed_placement -max_displacement $reach
write_db $reports/trees.odb

# TIMING REPAIR
# The SDC is read again with the tree in place, so that port budgets count from the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# DETAILED PLACEMENT
detailed_placement -max_displacement $reach
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max > $reports/slack.rpt
report_tns -max >> $reports/slack.rpt
report_worst_slack -min >> $reports/slack.rpt
report_tns -min >> $reports/slack.rpt
report_clock_latency -scenes ss > $reports/latency.rpt
report_clock_latency -scenes ff >> $reports/latency.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -format end > $reports/setup_ss_ends.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -format end > $reports/hold_ff_ends.rpt

write_db $build/5_cts.odb
