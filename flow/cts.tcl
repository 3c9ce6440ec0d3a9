source flow/settings.tcl
set_thread_count $threads

read_db $build/4_scan.odb
source flow/timing.tcl
source flow/parasitics.tcl
set_wire_rc -clock -layers $clock_wire_layers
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
        set out [odb::dbNet_create $block ${prefix}_${index}_out]
        $out setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm [expr {[string match *inv* $cell] ? "Y" : "X"}]] connect $out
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

# Two inverters, the first beside the pin and the second halfway from it to the mux, kept beyond the first after any
# slide. With the first a third of the way out, the chip's driver at the pin carried a third of the trunk (0.19 pF,
# 0.39 ns at ss) and the edge reached the first inverter at 0.50 ns of slew. Beside the pin, the trunk reaches the
# mux about 0.16 ns sooner at ss.
proc inverter_points {from to} {
    global trunk_pin_offset
    lassign $from x0 y0
    lassign $to x1 y1
    set length [distance $from $to]
    set t [expr {$trunk_pin_offset / $length}]
    set first [clear_of_macros $from $to [list [expr {$x0 + $t * ($x1 - $x0)}] [expr {$y0 + $t * ($y1 - $y0)}]]]
    set t [expr {[distance $from $first] / $length + 0.5 * (1.0 - [distance $from $first] / $length)}]
    set second [clear_of_macros $from $to [list [expr {$x0 + $t * ($x1 - $x0)}] [expr {$y0 + $t * ($y1 - $y0)}]]]
    return [list $first $second]
}

# CLOCK HUB
# The root muxes are taken up to mux2_8, which passes the clock 0.08 ns sooner at ss into the gates' load.
set mux_core [find_inst u_mux_core*u_mux]
set mux_cfg [find_inst u_mux_cfg*u_mux]
set mux_host [find_inst u_mux_host*u_mux]
foreach mux [list $mux_core $mux_cfg $mux_host] {
    $mux swapMaster [[ord::get_db] findMaster $root_mux]
}
set gates {}
foreach region {avg corr cal dop out} {
    lappend gates [find_inst u_gate_${region}*u_gate]
}
set row_height 2.72

# FUNCTIONAL TRUNKS
# Each functional clock runs from its pin to its root mux through evenly spaced buffers on the straight line.
# clk_core runs through two inverters instead, which hand the mux a 0.11 ns edge in place of 0.26 ns and bring
# every clk_core sink 0.08 ns sooner at ss.
set trunk_report [open $reports/trunk.rpt w]
foreach {port mux} [list clk_core $mux_core clk_cfg $mux_cfg clk_host $mux_host] {
    set from [port_location $port]
    set to [inst_location $mux]
    if {$port eq "clk_core"} {
        set points [inverter_points $from $to]
        set cell $trunk_inverter
    } else {
        set points [trunk_points $from $to]
        set cell $trunk_buffer
    }
    buffer_chain [$block findNet $port] [list [$mux findITerm A0]] $points ${port}_trunk $cell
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
# The ungated flops and the ungated macro clock pins move to two buffers of their own, so that the root net carries
# only the five gates and those buffers.
set root_net [[$mux_core findITerm X] getNet]
set ungated_flops {}
set ungated_macros {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal] || [lsearch -exact $gates [$iterm getInst]] >= 0} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend ungated_macros $iterm
    } else {
        lappend ungated_flops $iterm
    }
}
set location [inst_location $mux_core]
set hub_above [list [lindex $location 0] [expr {[lindex $location 1] + 2 * $row_height}]]
set branch_nets {}
set clock_of {}
foreach loads [list $ungated_flops $ungated_macros] prefix {clk_core_free clk_core_memory} {
    set net [buffer_chain $root_net $loads [list $hub_above] $prefix $trunk_buffer]
    lappend branch_nets $net
    dict set clock_of [$net getName] clk_core
}
foreach inst $gates {
    set net [[$inst findITerm GCLK] getNet]
    lappend branch_nets $net
    dict set clock_of [$net getName] clk_core
}
foreach inst [list $mux_cfg $mux_host] clock {clk_cfg clk_host} {
    set net [[$inst findITerm X] getNet]
    lappend branch_nets $net
    dict set clock_of [$net getName] $clock
}

# GATED MACROS
# Where a branch has macros or buffers among its flops, the tree builder gives them a short tree of their own and
# puts an extra buffer in front of the flops, which left the corner-turn macros 1.9 ns ahead of the Doppler flops.
# Macro clock pins behind a gate move to a buffer of their own beside the gate instead. That buffer hangs on the
# root net, out of sight of the tree builder and of every step that reshapes the trees, until its pins get inverter
# chains of their own and it moves behind its gate (GATED MACRO CHAINS).
set gated_macros {}
foreach inst $gates {
    set macros {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            lappend macros $iterm
        }
    }
    if {[llength $macros] == 0} continue
    set location [inst_location $inst]
    set below [list [lindex $location 0] [expr {[lindex $location 1] - $row_height}]]
    set gate_net [[$inst findITerm GCLK] getNet]
    set net [buffer_chain $root_net $macros [list $below] [$gate_net getName]_memory $trunk_buffer]
    dict set gated_macros [$gate_net getName]_memory_1 $gate_net
}

# LEGALIZE TRUNK
set reach {1000 200}
set_detail_padding
detailed_placement -max_displacement $reach
foreach inst [$block getInsts] {
    if {[string match *_trunk_* [$inst getName]] || [string match scan_clk_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# LOCKED HUB
# The tree builder moves the driver of a tree towards the middle of its sinks, a clock gate up to 1 mm out of the
# hub, and the root mux then drives that wire. The hub and its buffers are locked for the tree.
foreach net $branch_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setPlacementStatus LOCKED
        }
    }
}
$mux_core setPlacementStatus LOCKED

# TREES
# Only the branch nets are listed, so that the trunks and the hub are not buffered again and every gate gets a
# tree of its own. Leaf clusters of about 50 flops keep the large trees to two levels below their root buffer,
# where the default clusters of 10 to 20 flops within 50 um gave four or five. Dummy loads are left out, since
# the tree builder stops on them here (CTS-0118, no physical master for inv_16).
estimate_parasitics -placement
set names [lmap net $branch_nets {$net getName}]
clock_tree_synthesis -clk_nets $names -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
    -dont_use_dummy_load -apply_ndr none

# ROOT BUFFERS
# The tree builder puts each tree's first buffer at the middle of its sinks. It is brought back below its driver
# in the hub, so that every gate drives one buffer a few microns away.
foreach net $branch_nets {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set location [inst_location [$iterm getInst]]
        } elseif {[[$iterm getInst] getPlacementStatus] ne "LOCKED"} {
            lappend loads [$iterm getInst]
        }
    }
    foreach inst $loads {
        $inst setLocation [expr {round([lindex $location 0] * $dbu)}] \
            [expr {round(([lindex $location 1] - $row_height) * $dbu)}]
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
}

# tree nets of each branch, through the clock buffers
proc tree_nets {net} {
    set nets {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $current
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![string match *__clk*_* [[$inst getMaster] getName]]} continue
            set out [$inst findITerm [expr {[string match *__clkinv_* [[$inst getMaster] getName]] ? "Y" : "X"}]]
            if {[$out getNet] ne "NULL"} {
                lappend pending [$out getNet]
            }
        }
    }
    return $nets
}

# STRAY SINKS
# The tree builder now and then hangs a single flop on an H-tree node beside its leaf buffers. Such a node is
# neither split nor inverted, and the leaf balance pads it as a leaf, which delays every leaf below it. Its
# flops move to a leaf buffer of their own.
set stray_count 0
foreach net $branch_nets {
    foreach node [tree_nets $net] {
        set driver [driver_of $node]
        if {[$driver getPlacementStatus] eq "LOCKED"} continue
        set sinks {}
        set buffers 0
        foreach iterm [$node getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[string match *__clk*_* [[[$iterm getInst] getMaster] getName]]} {
                incr buffers
            } else {
                lappend sinks $iterm
            }
        }
        if {$buffers == 0 || [llength $sinks] == 0} continue
        set x 0.0
        set y 0.0
        foreach iterm $sinks {
            lassign [inst_location [$iterm getInst]] ix iy
            set x [expr {$x + $ix / [llength $sinks]}]
            set y [expr {$y + $iy / [llength $sinks]}]
        }
        buffer_chain $node $sinks [list [list $x $y]] [$driver getName]_stray [[$driver getMaster] getName]
        incr stray_count [llength $sinks]
    }
}
puts "stray sinks: $stray_count moved to leaf buffers"

# MACRO CLOCK PINS
# A macro's two clock pins sit on opposite faces, up to 450 um apart, and the ungated tree ran one node to eight
# of them across half the ring (0.58 pF, 0.96 ns of slew at ss). Every macro clock pin gets a buffer of its own
# just outside the macro in front of the pin.
set macro_count 0
set core [$block getCoreArea]
foreach net $branch_nets {
    foreach node [tree_nets $net] {
        set driver [driver_of $node]
        if {[$driver getPlacementStatus] eq "LOCKED" || [llength [$node getITerms]] == 2} continue
        foreach iterm [$node getITerms] {
            set macro [$iterm getInst]
            if {[$iterm isOutputSignal] || ![[$macro getMaster] isBlock]} continue
            set pin [$iterm getBBox]
            set box [$macro getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
            set gap [expr {$macro_halo + 5.0}]
            set faces [list \
                [list [expr {$x - [$box xMin] / double($dbu)}] [expr {[$box xMin] / double($dbu) - $gap}] $y] \
                [list [expr {[$box xMax] / double($dbu) - $x}] [expr {[$box xMax] / double($dbu) + $gap}] $y] \
                [list [expr {$y - [$box yMin] / double($dbu)}] $x [expr {[$box yMin] / double($dbu) - $gap}]] \
                [list [expr {[$box yMax] / double($dbu) - $y}] $x [expr {[$box yMax] / double($dbu) + $gap}]]]
            lassign [lindex [lsort -real -index 0 $faces] 0] - x y
            set x [expr {min(max($x, [$core xMin] / double($dbu) + $gap), [$core xMax] / double($dbu) - $gap)}]
            set y [expr {min(max($y, [$core yMin] / double($dbu) + $gap), [$core yMax] / double($dbu) - $gap)}]
            buffer_chain $node [list $iterm] [list [list $x $y]] \
                [string map {. _ [ _ ] _ \\ ""} [$macro getName]]_[[$iterm getMTerm] getName] [[$driver getMaster] getName]
            incr macro_count
        }
    }
}
puts "macro clock pins: $macro_count buffered"

# LEAF SPLIT
# A leaf buffer with 50 flops takes 0.5 ns at ss. Leaf buffers with more than leaf_size sinks, or whose sinks span
# more than leaf_reach (half the perimeter of their box), are halved along the longer side of their sinks, each half
# driven by a copy at its middle. A leaf of 14 flops over 368 x 117 um reached 184 ps of clock slew at tt against
# 150 ps (runs/fourth-pass.rst). Leaves are halved before the wide nodes are split, because each half adds a load
# to its node. Halving repeats until every leaf is within both limits: after one halving a leaf of 16 flops still
# spread over 467 um and reached 150.48 ps at tt in the fifth pass (runs/fifth-pass.rst).
set leaf_count 0
for {set pass 1} {$pass <= 10} {incr pass} {
    set pass_count 0
    foreach net $branch_nets {
        foreach node [tree_nets $net] {
            set driver [driver_of $node]
            if {![string match *__clkbuf_* [[$driver getMaster] getName]] || [$driver getPlacementStatus] eq "LOCKED"} continue
            set loads {}
            foreach iterm [$node getITerms] {
                if {![$iterm isOutputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] < 2} continue
            if {[llength [lsearch -all -glob [lmap iterm $loads {[[$iterm getInst] getMaster] getName}] *__clk*]]} continue
            set xs [lmap iterm $loads {lindex [inst_location [$iterm getInst]] 0}]
            set ys [lmap iterm $loads {lindex [inst_location [$iterm getInst]] 1}]
            set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            if {[llength $loads] <= $leaf_size && $span <= $leaf_reach} continue
            set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
            set ordered [lmap pair [lsort -real -index 1 [lmap iterm $loads {list $iterm [lindex [inst_location [$iterm getInst]] $axis]}]] {lindex $pair 0}]
            set half [expr {[llength $ordered] / 2}]
            set master [$driver getMaster]
            set twin [odb::dbInst_create $block $master [$driver getName]_half$pass]
            set twin_net [odb::dbNet_create $block [$node getName]_half$pass]
            $twin_net setSigType CLOCK
            [$twin findITerm A] connect [[$driver findITerm A] getNet]
            [$twin findITerm X] connect $twin_net
            foreach iterm [lrange $ordered $half end] {
                $iterm disconnect
                $iterm connect $twin_net
            }
            foreach inst [list $driver $twin] group [list [lrange $ordered 0 [expr {$half - 1}]] [lrange $ordered $half end]] {
                set x 0.0
                set y 0.0
                foreach iterm $group {
                    lassign [inst_location [$iterm getInst]] ix iy
                    set x [expr {$x + $ix / [llength $group]}]
                    set y [expr {$y + $iy / [llength $group]}]
                }
                $inst setLocation [expr {round(($x - [$master getWidth] / 2.0 / $dbu) * $dbu)}] \
                    [expr {round(($y - [$master getHeight] / 2.0 / $dbu) * $dbu)}]
                $inst setPlacementStatus PLACED
            }
            incr leaf_count
            incr pass_count
        }
    }
    puts "leaf split, pass $pass: $pass_count leaves halved"
    if {$pass_count == 0} break
}
if {$pass_count} {
    error "leaf split: $pass_count leaves halved in the tenth pass, so the halving does not settle"
}
puts "leaf split: $leaf_count leaves halved"

# LEAF PARENTS
# A leaf stays on the node that the tree builder gave it, and a halved leaf moves to the middle of its half with the
# node unchanged. In the seventh pass the latest Doppler flops sat on a leaf at 1,392/1,001 um whose node was at
# 851/849 um, 0.45 ns behind the Doppler tree's other leaves. Each leaf moves to the nearest node at the same depth
# among those reached from its branch's root, when that node is nearer by more than leaf_parent_gain; the wide-node
# split below then halves any node that this loads beyond node_fanout. A gate's nodes include those of its macro
# buffer, which carry the same gated clock. With this and the node clearance below, on the seventh pass's placement
# the balance's latest clk_core sink on global routes came 2.208 ns after the root mux instead of 2.448 ns.
proc buffer_depth {inst} {
    set depth 0
    set net [[$inst findITerm A] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match *__clk*_* [[$driver getMaster] getName]]} break
        incr depth
        set net [[$driver findITerm A] getNet]
    }
    return $depth
}
set moved_leaves 0
foreach net $branch_nets {
    set parents {}
    set leaves {}
    foreach node [tree_nets $net] {
        set driver [driver_of $node]
        if {![string match *__clkbuf_* [[$driver getMaster] getName]] || [$driver getPlacementStatus] eq "LOCKED"} continue
        set buffers 0
        set others 0
        foreach iterm [$node getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[string match *__clk*_* [[[$iterm getInst] getMaster] getName]]} {
                incr buffers
            } else {
                incr others
            }
        }
        if {$buffers == 0} {
            lappend leaves $driver
        } elseif {$others == 0} {
            dict lappend parents [buffer_depth $driver] $driver
        }
    }
    foreach leaf $leaves {
        set input [$leaf findITerm A]
        set parent [driver_of [$input getNet]]
        if {[$parent getPlacementStatus] eq "LOCKED"} continue
        set depth [buffer_depth $parent]
        if {![dict exists $parents $depth]} continue
        set here [inst_location $leaf]
        set best $parent
        set best_distance [distance $here [inst_location $parent]]
        foreach node [dict get $parents $depth] {
            set d [distance $here [inst_location $node]]
            if {$d < $best_distance - $leaf_parent_gain} {
                set best $node
                set best_distance $d
            }
        }
        if {$best ne $parent} {
            $input disconnect
            $input connect [[$best findITerm X] getNet]
            incr moved_leaves
        }
    }
}
puts "leaf parents: $moved_leaves leaves moved to a nearer node"
set_detail_padding
detailed_placement -max_displacement $reach

# SPLIT WIDE NODES
# The last level of each H-tree drives up to 20 leaf buffers spread over a quarter of the die, about 0.5 pF at
# 0.75 ns and 0.8 ns slew. Such a node is halved along the longer side of its loads until no buffer drives more
# than node_fanout of them, each part driven by a copy of the buffer at its middle. Nodes are visited from the
# leaves up, so that a root sees the copies below it. Copies of a root stay below its gate and load it, so a root
# is split only beyond root_fanout, or while its loads lie more than root_reach from it in sum. Without the
# second rule the ungated SRAM root drives the halves of its two nodes at the four corners of the die (0.82 pF
# and 0.79 ns of slew at ss). With it, each of the two copies still drove two nodes at two corners of the die over
# the macro rows, 0.43 and 0.36 pF after extraction, 0.82 ns of slew at ss on the kit's maximum RC (eleventh pass,
# runs/eleventh-pass.rst). The ungated SRAM root is therefore split down to memory_root_fanout loads a copy. Its
# copies stay in the hub, where they load only the hub buffer of the ungated SRAM branch.
proc split_node {node report} {
    global node_fanout root_fanout root_reach memory_root_fanout dbu
    set block [ord::get_db_block]
    set driver ""
    set loads {}
    foreach iterm [$node getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[string match *__clkbuf_* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    set root_net [[$driver findITerm A] getNet]
    set at_root [expr {$root_net in $::branch_nets}]
    set limit [expr {!$at_root ? $node_fanout : [$root_net getName] eq "clk_core_memory_1_out" ? $memory_root_fanout : $root_fanout}]
    if {[llength $loads] < 2 || [llength $loads] != [llength [$node getITerms]] - 1} return
    lassign [inst_location $driver] root_x root_y
    set length 0.0
    foreach iterm $loads {
        lassign [inst_location [$iterm getInst]] x y
        set length [expr {$length + abs($x - $root_x) + abs($y - $root_y)}]
    }
    if {[llength $loads] <= $limit && (!$at_root || $length <= $root_reach)} return
    set xs [lmap iterm $loads {lindex [inst_location [$iterm getInst]] 0}]
    set ys [lmap iterm $loads {lindex [inst_location [$iterm getInst]] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set ordered [lsort -real -index 1 [lmap iterm $loads {list $iterm [lindex [inst_location [$iterm getInst]] $axis]}]]
    set half [expr {[llength $ordered] / 2}]
    set groups [list [lmap pair [lrange $ordered 0 [expr {$half - 1}]] {lindex $pair 0}] \
        [lmap pair [lrange $ordered $half end] {lindex $pair 0}]]
    set master [$driver getMaster]
    set twin [odb::dbInst_create $block $master [$driver getName]_[incr ::split_count]]
    set twin_net [odb::dbNet_create $block [$node getName]_$::split_count]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    [$twin findITerm X] connect $twin_net
    foreach iterm [lindex $groups 1] {
        $iterm disconnect
        $iterm connect $twin_net
    }
    foreach inst [list $driver $twin] group $groups {
        set x 0.0
        set y 0.0
        foreach iterm $group {
            lassign [inst_location [$iterm getInst]] ix iy
            set x [expr {$x + $ix / [llength $group]}]
            set y [expr {$y + $iy / [llength $group]}]
        }
        if {$at_root} {
            set x $root_x
            set y $root_y
        }
        $inst setLocation [expr {round(($x - [$master getWidth] / 2.0 / $dbu) * $dbu)}] \
            [expr {round(($y - [$master getHeight] / 2.0 / $dbu) * $dbu)}]
        $inst setPlacementStatus PLACED
        puts $report [format "%-36s %2d loads at %7.1f %7.1f" [[[$inst findITerm X] getNet] getName] [llength $group] $x $y]
    }
    split_node $node $report
    split_node $twin_net $report
}

set split_count 0
set split_report [open $reports/split.rpt w]
foreach net $branch_nets {
    foreach node [lreverse [tree_nets $net]] {
        set driver [driver_of $node]
        if {[string match *__clkbuf_* [[$driver getMaster] getName]] && [$driver getPlacementStatus] ne "LOCKED"} {
            split_node $node $split_report
        }
    }
}
close $split_report

# NODES CLEAR OF MACROS
# The tree builder puts a node at the middle of its loads, and the ungated SRAM tree's nodes came to lie in the
# channels between the northern averaging macros. The global route then ran their nets through the 43 um margin above
# the macros on met1 (1,057 um in one run), and after extraction the ungated SRAM clocks came 0.45 ns later than the
# tree stage's estimate (seventh pass). A node within node_clearance of a macro moves out to the side of that zone that
# faces the middle of the core, so that its wires run over the logic and reach each macro pin from its own side.
set core_middle [list [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}] [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]]
set cleared 0
foreach net $branch_nets {
    foreach node [tree_nets $net] {
        set driver [driver_of $node]
        if {[$driver getPlacementStatus] eq "LOCKED" || ![string match *__clk*_* [[$driver getMaster] getName]]} continue
        set leaf 1
        foreach iterm [$node getITerms] {
            if {![$iterm isOutputSignal] && [string match *__clk*_* [[[$iterm getInst] getMaster] getName]]} {
                set leaf 0
            }
        }
        if {$leaf} continue
        lassign [inst_location $driver] x y
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            set left [expr {[$box xMin] / double($dbu) - $node_clearance}]
            set right [expr {[$box xMax] / double($dbu) + $node_clearance}]
            set bottom [expr {[$box yMin] / double($dbu) - $node_clearance}]
            set top [expr {[$box yMax] / double($dbu) + $node_clearance}]
            if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
            # the side of the macro's zone that faces the middle of the core: above or below it when the middle lies
            # beyond its top or bottom edge, else beside it
            lassign $core_middle mx my
            if {$my < [$box yMin] / double($dbu) || $my > [$box yMax] / double($dbu)} {
                set y [expr {$my > $top ? $top : $bottom}]
            } else {
                set x [expr {$mx > $right ? $right : $left}]
            }
        }
        set master [$driver getMaster]
        set x [expr {min(max($x, [$core xMin] / double($dbu) + 5), [$core xMax] / double($dbu) - 5)}]
        set y [expr {min(max($y, [$core yMin] / double($dbu) + 5), [$core yMax] / double($dbu) - 5)}]
        if {[list $x $y] ne [inst_location $driver]} {
            $driver setLocation [expr {round(($x - [$master getWidth] / 2.0 / $dbu) * $dbu)}] \
                [expr {round(($y - [$master getHeight] / 2.0 / $dbu) * $dbu)}]
            incr cleared
        }
    }
}
puts "nodes clear of macros: $cleared moved"
set_detail_padding
detailed_placement -max_displacement $reach
write_db $reports/trees.odb

# INVERTER PAIRS
# At ss a clkbuf_16 takes 0.37 to 0.58 ns a level here, most of it inside the cell, and a clkinv_16 about half that
# at the same load. A tree buffer that drives only buffers, at most pair_fanout of them, becomes an inverter
# together with all its loads, so that every sink still sees an even number of inversions. Leaf buffers with
# flops stay buffers unless their parent is inverted.
proc replace_master {inst cell} {
    global dbu
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set name [$inst getName]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    lassign [inst_location $inst] x y
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round(($x - [$master getWidth] / 2.0 / $dbu) * $dbu)}] \
        [expr {round(($y - [$master getHeight] / 2.0 / $dbu) * $dbu)}]
    $inst setPlacementStatus PLACED
}

proc buffer_loads {inst} {
    set loads {}
    set sinks 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[string match *__clkbuf_* [[$load getMaster] getName]] && [$load getPlacementStatus] ne "LOCKED"} {
            lappend loads $load
        } else {
            incr sinks
        }
    }
    return [list $loads $sinks]
}

proc pair_inverters {inst siblings} {
    global pair_fanout pair_inverter
    lassign [buffer_loads $inst] loads sinks
    if {$sinks > 0 || [llength $loads] == 0 || [llength $loads] > $pair_fanout || $siblings > $pair_fanout - 1} {
        set count 0
        foreach load $loads {
            incr count [pair_inverters $load [llength $loads]]
        }
        return $count
    }
    set below {}
    foreach load $loads {
        set grandchildren [lindex [buffer_loads $load] 0]
        foreach grandchild $grandchildren {
            lappend below $grandchild [llength $grandchildren]
        }
    }
    set count [expr {[llength $loads] + 1}]
    foreach cell [concat [list $inst] $loads] {
        replace_master $cell $pair_inverter
    }
    foreach {load siblings} $below {
        incr count [pair_inverters $load $siblings]
    }
    return $count
}

set inverted 0
foreach net $branch_nets {
    set roots {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match *__clkbuf_* [[$inst getMaster] getName]] \
                && [$inst getPlacementStatus] ne "LOCKED"} {
            lappend roots $inst
        }
    }
    # A split root stays a buffer, since each inverting copy would put 0.04 pF more on its gate.
    foreach inst $roots {
        incr inverted [pair_inverters $inst [expr {[llength $roots] > 1 ? $pair_fanout : 1}]]
    }
}

# Every flop and macro behind a branch must see an even number of inversions.
set odd 0
foreach net $branch_nets {
    set pending [list $net 0]
    while {[llength $pending]} {
        lassign $pending current parity
        set pending [lrange $pending 2 end]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[string match *__clkinv_* $cell]} {
                lappend pending [[$inst findITerm Y] getNet] [expr {1 - $parity}]
            } elseif {[string match *__clkbuf_* $cell] && [[$inst findITerm X] getNet] ne "NULL"} {
                lappend pending [[$inst findITerm X] getNet] $parity
            } elseif {$parity} {
                incr odd
            }
        }
    }
}
puts "inverter pairs: $inverted inverters, $odd sinks behind an odd count"
if {$odd > 0} {
    error "$odd clock sinks behind an odd number of inverters"
}

# GATED MACRO CHAINS
# The tree builder took the gated macros' clock pins, the corner-turn macros' four at the west and east ends of the
# middle band, 740 to 1,140 um from the hub, as a tree of its own: a clkbuf_16 with three loads and then a clkinv_16
# driving 1,100 um of wire, 0.57 and 0.53 ns a stage at ss on global routes, and those pins came latest of all
# clk_core sinks, 3.772 ns after extraction against 3.5 (thirteenth pass, runs/thirteenth-pass.rst). Once behind
# its gate among the tree's roots, the macro buffer was also copied by the root split and given a leaf buffer
# in front of each pin by the macro pin step, so it stays on the root net until here. The clk_core
# trunk covers 590 um a stage in 0.25 ns with clkinv_16. Each gated macro clock pin now gets a chain of its own
# from its gate's macro buffer: an even number of clkinv_16, the first beside the macro buffer and the last at the
# pin's face point (macro_face_point), the rest evenly spaced between, with at most macro_chain_stage um of wire a
# stage counted along x and y. The chains join the branches
# after the trees and the inverter pairs, so that the balance measures their pins and pads their last inverters.
proc macro_face_point {iterm} {
    global macro_halo
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set macro [$iterm getInst]
    set pin [$iterm getBBox]
    set box [$macro getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    set gap [expr {$macro_halo + 5.0}]
    set faces [list \
        [list [expr {$x - [$box xMin] / double($dbu)}] [expr {[$box xMin] / double($dbu) - $gap}] $y] \
        [list [expr {[$box xMax] / double($dbu) - $x}] [expr {[$box xMax] / double($dbu) + $gap}] $y] \
        [list [expr {$y - [$box yMin] / double($dbu)}] $x [expr {[$box yMin] / double($dbu) - $gap}]] \
        [list [expr {[$box yMax] / double($dbu) - $y}] $x [expr {[$box yMax] / double($dbu) + $gap}]]]
    lassign [lindex [lsort -real -index 0 $faces] 0] - x y
    set x [expr {min(max($x, [$core xMin] / double($dbu) + $gap), [$core xMax] / double($dbu) - $gap)}]
    set y [expr {min(max($y, [$core yMin] / double($dbu) + $gap), [$core yMax] / double($dbu) - $gap)}]
    return [list $x $y]
}

# The chain follows one of the two L-shaped ways from the hub to the face point, the one that crosses fewer macros,
# with its inverters evenly spaced along it. On the straight line the point two thirds out lay on ct_mem[1] and
# slid to its far face beside the last inverter, so the stage before ran 920 um round the macro at 0.61 ns, and the
# pin came at 3.628 ns after extraction (fourteenth pass, runs/fourteenth-pass.rst).
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
            [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
    }
}

proc on_macro {point} {
    lassign $point x y
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

proc along_corner {from corner to distance} {
    set first [distance $from $corner]
    if {$distance <= $first} {
        set t [expr {$first > 0 ? $distance / $first : 0}]
        return [list [expr {[lindex $from 0] + $t * ([lindex $corner 0] - [lindex $from 0])}] \
            [expr {[lindex $from 1] + $t * ([lindex $corner 1] - [lindex $from 1])}]]
    }
    set second [distance $corner $to]
    set t [expr {$second > 0 ? ($distance - $first) / $second : 0}]
    return [list [expr {[lindex $corner 0] + $t * ([lindex $to 0] - [lindex $corner 0])}] \
        [expr {[lindex $corner 1] + $t * ([lindex $to 1] - [lindex $corner 1])}]]
}

proc chain_corner {from to} {
    set best ""
    foreach corner [list [list [lindex $from 0] [lindex $to 1]] [list [lindex $to 0] [lindex $from 1]]] {
        set length [expr {[distance $from $corner] + [distance $corner $to]}]
        set blocked 0
        for {set d 0.0} {$d < $length} {set d [expr {$d + 10.0}]} {
            incr blocked [on_macro [along_corner $from $corner $to $d]]
        }
        if {$best eq "" || $blocked < [lindex $best 1]} {
            set best [list $corner $blocked]
        }
    }
    return [lindex $best 0]
}

set chain_branches {}
set chain_report [open $reports/macro_chains.rpt w]
dict for {name gate_net} $gated_macros {
    set memory [$block findInst $name]
    set input [$memory findITerm A]
    $input disconnect
    $input connect $gate_net
    $memory setPlacementStatus LOCKED
    set net [[$memory findITerm X] getNet]
    set from [inst_location $memory]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set to [macro_face_point $iterm]
        set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        set count [expr {int(ceil($length / $macro_chain_stage)) + 1}]
        set count [expr {max(2, $count + $count % 2)}]
        set corner [chain_corner $from $to]
        set points [list $from]
        for {set i 1} {$i < $count} {incr i} {
            lappend points [expr {$i == $count - 1 ? $to : [along_corner $from $corner $to [expr {$i * $length / ($count - 1)}]]}]
        }
        set prefix [string map {. _ [ _ ] _ \\ ""} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]_chain
        buffer_chain $net [list $iterm] $points $prefix $pair_inverter
        puts $chain_report [format "%-44s %d clkinv from %7.1f %7.1f by %7.1f %7.1f to %7.1f %7.1f, %5.0f um along x and y" \
            $prefix $count {*}$from {*}$corner {*}$to $length]
    }
    lappend branch_nets $net
    dict set clock_of [$net getName] clk_core
    dict set chain_branches [$net getName] 1
}
close $chain_report

# BRANCH BALANCE
# The tree builder balances each branch on its own. Every branch, clk_cfg and clk_host included, is measured at ss
# and gets clock buffers in front of its root buffer until its latest sink comes within a step of the latest
# clk_core sink. A round times the whole block, so the first buffer measures the step and two more rounds add
# the rest. Arrivals are counted from each clock's root mux, because in shift mode scan_clk reaches the three
# muxes together while the functional trunks differ in delay. The gated branches are left to the leaf
# balance, since a buffer behind a gate would take its roots' load off that gate alone and widen the spread of
# the gate outputs.
set_propagated_clock [all_clocks]

# The balance times the trees on global routes. On placement estimates the branches with long wires, the averaging
# region and the ungated macro clocks at the north and south edges, came out of the detailed route 0.33 ns later
# than estimated, while the Doppler tree in the middle came out as estimated, so the balance padded them to a
# target that they then overshot (runs/clock-insertion.rst). The global route's estimate of the latest clk_core sink
# was within 0.03 ns of extraction. Pads added by the balance are routed incrementally.
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations $balance_route_iterations
global_route -start_incremental -allow_congestion

proc time_block {} {
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    sta::worst_slack_cmd max
    global_route -start_incremental -allow_congestion
}

proc late_arrival {pin clock} {
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^} [$path tag] -> corner name] && $corner eq "ss" && $name eq $clock} {
            set time [expr {[$path arrival] * 1e9}]
            if {$found eq "" || $time > $found} {
                set found $time
            }
        }
    }
    $paths finish
    return $found
}

# the input pin of a branch's root buffer
proc root_input {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getInst] getPlacementStatus] ne "LOCKED"} {
            return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
}

# {branch net time} for every flop and macro clock pin, late at ss, counted from the root mux of its clock
proc sink_arrivals {} {
    global branch_of clock_of mux_arrival
    set found {}
    foreach pin [all_registers -clock_pins] {
        if {[string match *dlclkp* [[[$pin instance] cell] name]]} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![dict exists $branch_of [[$iterm getNet] getName]]} continue
        set branch [dict get $branch_of [[$iterm getNet] getName]]
        set clock [dict get $clock_of $branch]
        set time [late_arrival $pin $clock]
        if {$time ne ""} {
            lappend found [list $branch [$iterm getNet] [expr {$time - [dict get $mux_arrival $clock]}]]
        }
    }
    return $found
}

set branch_of {}
foreach net $branch_nets {
    foreach node [tree_nets $net] {
        dict set branch_of [$node getName] [$net getName]
    }
}
time_block
set mux_arrival {}
foreach mux [list $mux_core $mux_cfg $mux_host] clock {clk_core clk_cfg clk_host} {
    dict set mux_arrival $clock [late_arrival [get_pins [$mux getName]/X] $clock]
}
set arrivals {}
set core_latest 0.0
foreach sink [sink_arrivals] {
    lassign $sink branch net time
    dict lappend arrivals $branch $time
    if {[dict get $clock_of $branch] eq "clk_core"} {
        set core_latest [expr {max($core_latest, $time)}]
    }
}

set shift {}
set root {}
set start {}
set added {}
foreach net $branch_nets {
    set branch [$net getName]
    set times [dict get $arrivals $branch]
    dict set shift $branch [expr {$core_latest - [tcl::mathfunc::max {*}$times]}]
    dict set root $branch [get_full_name [root_input $net]]
    dict set start $branch [late_arrival [root_input $net] [dict get $clock_of $branch]]
    dict set added $branch 0
}

# The first buffer also relieves the driver of the root, so the step is timed across the buffers alone.
proc pad_step {branch} {
    global root clock_of added
    set clock [dict get $clock_of $branch]
    set first [late_arrival [get_pins ${branch}_pad_1_1/A] $clock]
    return [expr {([late_arrival [get_pins [dict get $root $branch]] $clock] - $first) / [dict get $added $branch]}]
}

# one buffer where wanted, then the measured number of steps
foreach round {1 2 3} {
    set changed 0
    foreach net $branch_nets {
        set branch [$net getName]
        if {[string match *dlclkp* [[[driver_of $net] getMaster] getName]] || [dict exists $chain_branches $branch]} continue
        set pin [get_pins [dict get $root $branch]]
        set gained [expr {[late_arrival $pin [dict get $clock_of $branch]] - [dict get $start $branch]}]
        set missing [expr {[dict get $shift $branch] - $gained}]
        if {$round == 1} {
            set count [expr {$missing > $pad_minimum ? 1 : 0}]
        } elseif {[dict get $added $branch] > 0} {
            set count [expr {int(floor($missing / [pad_step $branch]))}]
        } else {
            set count 0
        }
        if {$count <= 0} continue
        set input [sta::sta_to_db_pin $pin]
        set points [lrepeat $count [inst_location [$input getInst]]]
        set index [dict get $added $branch]
        set loads {}
        foreach iterm [[$input getNet] getITerms] {
            if {![$iterm isOutputSignal] && [[$iterm getInst] getPlacementStatus] ne "LOCKED"} {
                lappend loads $iterm
            }
        }
        buffer_chain [$input getNet] $loads $points ${branch}_pad_[expr {$index + 1}] $pad_buffer
        dict set added $branch [expr {$index + $count}]
        set changed 1
    }
    if {$changed} {
        time_block
    }
}

set balance_report [open $reports/balance.rpt w]
foreach net $branch_nets {
    set branch [$net getName]
    set times [dict get $arrivals $branch]
    set gained [expr {[late_arrival [get_pins [dict get $root $branch]] [dict get $clock_of $branch]] - [dict get $start $branch]}]
    puts $balance_report [format "%-24s %4d sinks, min %.3f mean %.3f max %.3f, wanted %+.3f, %d buffers for %+.3f" \
        $branch [llength $times] [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::max {*}$times] [dict get $shift $branch] [dict get $added $branch] $gained]
}
close $balance_report

# LEAF BALANCE
# Leaves of one tree still differ by up to 0.8 ns, since the clusters hold from 12 to 50 flops and no dummy loads
# even them out. Every leaf buffer whose latest sink is early by half a step or more gets the nearest whole number
# of buffers in front of it, in two rounds, so that the leaves of all three clocks end within a step of the latest
# clk_core sink. The target is set half a step below that sink, once, because a first buffer behind a slow node
# takes up to 0.37 ns and the leaves it pads would otherwise end past the latest sink. The step is the largest
# branch step, because a buffer in front of an inverting leaf adds about 0.29 ns, and the median of the branch
# steps (0.22 ns on the first placement with scan chains) padded too many leaves.
set steps {}
dict for {branch count} $added {
    if {$count > 0} {
        lappend steps [pad_step $branch]
    }
}
set step [tcl::mathfunc::max {*}$steps]
set leaf_pads 0
set target ""
foreach round {1 2} {
    set leaves {}
    set core_latest 0.0
    foreach sink [sink_arrivals] {
        lassign $sink branch net time
        if {[dict get $clock_of $branch] eq "clk_core"} {
            set core_latest [expr {max($core_latest, $time)}]
        }
        set driver [driver_of $net]
        if {[string match *__clk*_* [[$driver getMaster] getName]] && [$driver getPlacementStatus] ne "LOCKED"} {
            dict set leaves [$driver getName] [expr {[dict exists $leaves [$driver getName]] ? \
                max([dict get $leaves [$driver getName]], $time) : $time}]
        }
    }
    if {$target eq ""} {
        set target [expr {$core_latest - $step / 2}]
    }
    dict for {name latest} $leaves {
        set count [expr {int(round(($target - $latest) / $step))}]
        if {$count <= 0} continue
        set input [[$block findInst $name] findITerm A]
        buffer_chain [$input getNet] [list $input] [lrepeat $count [inst_location [$input getInst]]] \
            ${name}_pad_$round $pad_buffer
        incr leaf_pads $count
    }
    time_block
}
global_route -end_incremental -allow_congestion
set balance_report [open $reports/balance.rpt a]
puts $balance_report [format "%d leaf buffers, %d buffers added in front of them at %.3f ns a step" \
    [dict size $leaves] $leaf_pads $step]
close $balance_report
set_detail_padding
detailed_placement -max_displacement $reach

# TIMING REPAIR
# The SDC is read again with the tree in place, so that port budgets count from the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
repair_design_all_nets -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# DETAILED PLACEMENT
set_detail_padding
detailed_placement -max_displacement $reach
optimize_mirroring
check_placement -verbose

write_db $build/5_cts.odb

# REPORTS
estimate_parasitics -placement
report_worst_slack -max > $reports/slack.rpt
report_tns -max >> $reports/slack.rpt
report_worst_slack -min >> $reports/slack.rpt
report_tns -min >> $reports/slack.rpt
report_clock_latency -scenes ss > $reports/latency.rpt
report_clock_latency -scenes ff >> $reports/latency.rpt
sta::redirect_file_begin $reports/setup_ss_ends.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -format end
sta::redirect_file_end
sta::redirect_file_begin $reports/hold_ff_ends.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -format end
sta::redirect_file_end
