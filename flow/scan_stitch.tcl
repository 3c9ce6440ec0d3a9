source flow/settings.tcl
set_thread_count $threads

read_db $build/4_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/4_scan
file mkdir $reports

proc plain {name} {
    return [string map {\\ ""} $name]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "the block has no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc is_buffer {inst} {
    return [regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*_\d+$} [[$inst getMaster] getName]]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
if {![llength $flops]} {
    error "no scan flops in $build/4_place.odb"
}

# The replacement leaves SCD on the flop's own Q or on a tie cell and SCE open or tied, so both are
# freed here, and tie cells left without a load are removed.
set freed {}
foreach inst $flops {
    foreach pin {SCD SCE} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            $iterm disconnect
            dict set freed [$net getName] $net
        }
    }
}
proc drop_tie {net} {
    set tie [driver $net]
    if {$tie eq "NULL" || ![string match *__conb_* [[$tie getMaster] getName]]} {
        return 0
    }
    if {[llength [loads $net]] || [llength [$net getBTerms]]} {
        return 0
    }
    odb::dbNet_destroy $net
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    odb::dbInst_destroy $tie
    return 1
}

set ties_removed 0
foreach net [dict values $freed] {
    incr ties_removed [drop_tie $net]
}

# CLOCK DOMAINS
# A flop belongs to the clock port that reaches its CLK pin through buffers, the regional gates and
# the functional input of the root muxes.
proc domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [plain [$bterm getName]]
        }
        set source [driver $net]
        if {$source eq "NULL"} break
        set next NULL
        foreach pin {A0 CLK A} {
            if {[$source findITerm $pin] ne "NULL"} {
                set next [[$source findITerm $pin] getNet]
                break
            }
        }
        set net $next
    }
    error "[plain [$inst getName]]: no clock port found behind its CLK pin"
}

set domain_of {}
foreach inst $flops {
    dict set domain_of [$inst getName] [domain $inst]
}

# SYNCHRONIZER STAGES
# A synchronizer's stages are kept together in their own order, so that each stage but the last still
# feeds only the next one and no chain ends on a first stage.
proc next_stage {inst} {
    set net [[$inst findITerm Q] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set sinks [loads $net]
        if {[llength $sinks] != 1} break
        set sink [lindex $sinks 0]
        set next [$sink getInst]
        if {[is_buffer $next]} {
            set net [output_net $next]
            continue
        }
        if {[[$sink getMTerm] getName] eq "D" && [regexp {^sky130_fd_sc_hd__se?df} [[$next getMaster] getName]]} {
            return $next
        }
        break
    }
    return NULL
}

set first_stage {(stage_first|async_first|sync_first)}
set most_stages 4
set grouped {}
set units {}
foreach inst $flops {
    if {![regexp $first_stage [$inst getName]] || [dict exists $grouped [$inst getName]]} continue
    set unit [list $inst]
    set stage $inst
    while {[llength $unit] < $most_stages} {
        set stage [next_stage $stage]
        if {$stage eq "NULL" || [dict exists $grouped [$stage getName]] ||
            [dict get $domain_of [$stage getName]] ne [dict get $domain_of [$inst getName]]} break
        lappend unit $stage
    }
    foreach stage $unit {
        dict set grouped [$stage getName] 1
    }
    lappend units $unit
}
set synchronizers [llength $units]
foreach inst $flops {
    if {![dict exists $grouped [$inst getName]]} {
        lappend units [list $inst]
    }
}

set members {}
foreach unit $units {
    dict lappend members [dict get $domain_of [[lindex $unit 0] getName]] $unit
}
set sizes {}
dict for {name list} $members {
    dict set sizes $name [tcl::mathop::+ {*}[lmap unit $list {llength $unit}]]
}

# CHAIN PLAN
# Each domain first gets chains of its own, the spare ones going to the domain with the longest chains.
# Only if that leaves a chain over the length limit are the domains laid end to end and cut into equal
# chains, with a lockup latch wherever a chain passes from one domain to the next.
set shares {}
dict for {name size} $sizes {
    dict set shares $name 1
}
if {[dict size $shares] > $scan_chains} {
    error "[dict size $shares] clock domains and only $scan_chains chains"
}
for {set spare [expr {$scan_chains - [dict size $shares]}]} {$spare > 0} {incr spare -1} {
    set widest ""
    dict for {name size} $sizes {
        set length [expr {($size + [dict get $shares $name] - 1) / [dict get $shares $name]}]
        if {$widest eq "" || $length > $widest_length} {
            set widest $name
            set widest_length $length
        }
    }
    dict incr shares $widest
}
set plan {}
set longest 0
dict for {name size} $sizes {
    set count [dict get $shares $name]
    for {set i 0} {$i < $count} {incr i} {
        set length [expr {$size * ($i + 1) / $count - $size * $i / $count}]
        lappend plan [list [list $name $length]]
        set longest [expr {max($longest, $length)}]
    }
}

if {$longest > $scan_length} {
    set total [tcl::mathop::+ {*}[dict values $sizes]]
    set quota [expr {($total + $scan_chains - 1) / $scan_chains}]
    set plan {}
    set chain {}
    set room $quota
    foreach name [lsort -command {apply {{a b} {upvar sizes sizes; expr {[dict get $sizes $b] - [dict get $sizes $a]}}}} [dict keys $sizes]] {
        set left [dict get $sizes $name]
        while {$left > 0} {
            set take [expr {min($left, $room)}]
            lappend chain [list $name $take]
            incr left -$take
            incr room -$take
            if {$room == 0} {
                lappend plan $chain
                set chain {}
                set room $quota
            }
        }
    }
    if {[llength $chain]} {
        lappend plan $chain
    }
    set longest $quota
}

if {$longest > $scan_length} {
    set figures [join [lmap {name size} $sizes {format "%s %d" $name $size}] {, }]
    error "[tcl::mathop::+ {*}[dict values $sizes]] scan flops ($figures) do not fit $scan_chains chains of $scan_length, the shortest plan has chains of $longest"
}

# ORDER BY PLACEMENT
# The units of a domain are cut into strips by x, one for each of its chain segments. Each strip is
# walked up and down in an even number of columns about one flop pitch wide, so that a segment starts
# and ends at the bottom, on the side of the scan pins.
proc serpentine {units} {
    set xs {}
    set ys {}
    set flops 0
    foreach unit $units {
        lassign [center [lindex $unit 0]] x y
        lappend xs $x
        lappend ys $y
        incr flops [llength $unit]
    }
    set left [tcl::mathfunc::min {*}$xs]
    set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - $left)}]
    set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set pitch [expr {sqrt($width * $height / $flops)}]
    set columns [expr {2 * max(1, round($width / $pitch / 2.0))}]
    set keyed {}
    foreach unit $units x $xs y $ys {
        set column [expr {min($columns - 1, int(($x - $left) / $width * $columns))}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $unit]
    }
    return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

set segments {}
dict for {name list} $members {
    set sorted [lmap item [lsort -real -index 0 [lmap unit $list {list [lindex [center [lindex $unit 0]] 0] $unit}]] {lindex $item 1}]
    set wanted {}
    foreach chain $plan {
        foreach segment $chain {
            if {[lindex $segment 0] eq $name} {
                lappend wanted [lindex $segment 1]
            }
        }
    }
    set index 0
    set strips {}
    foreach length $wanted {
        set strip {}
        set taken 0
        while {$index < [llength $sorted] && ($taken < $length || [llength $strips] == [llength $wanted] - 1)} {
            set unit [lindex $sorted $index]
            lappend strip $unit
            incr taken [llength $unit]
            incr index
        }
        lappend strips [serpentine $strip]
    }
    dict set segments $name $strips
}

# CHAINS TO PORTS
# Chains take the scan ports in the order of their first flop and of the scan_in pins along the edge.
set taken {}
set chains {}
foreach chain $plan {
    set elements {}
    foreach segment $chain {
        set name [lindex $segment 0]
        set strip [lindex [dict get $segments $name] [expr {[dict exists $taken $name] ? [dict get $taken $name] : 0}]]
        dict incr taken $name
        lappend elements [list $name $strip]
    }
    lappend chains [list [lindex [center [lindex [lindex $elements 0 1] 0 0]] 0] $elements]
}
set chains [lmap item [lsort -real -index 0 $chains] {lindex $item 1}]

set ports {}
for {set i 0} {$i < $scan_chains} {incr i} {
    set bterm [$block findBTerm "scan_in\[$i\]"]
    if {$bterm eq "NULL" || [$block findBTerm "scan_out\[$i\]"] eq "NULL"} {
        error "the block has no scan_in\[$i\] or scan_out\[$i\] for chain $i"
    }
    lappend ports [list [[[lindex [$bterm getBPins] 0] getBBox] xMin] $i]
}
set ports [lmap item [lrange [lsort -integer -index 0 $ports] 0 [llength $chains]-1] {lindex $item 1}]

# The scan_out gate of the RTL is found behind any buffers, with scan_mode on one input.
proc source_port {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [plain [$bterm getName]]
            }
        }
        set source [driver $net]
        if {$source eq "NULL" || ![is_buffer $source]} break
        set net [[$source findITerm A] getNet]
    }
    return ""
}

proc place_near {inst anchor} {
    lassign [$anchor getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# STITCH
set scan_en [port_net scan_en]
set scan_mode [port_net scan_mode]
set lockup_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1]
set and_master [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1]
set summary {}
set list [open $reports/chains.txt w]
puts $list "chain\tposition\tkind\tdomain\tinstance"
set lockups {}
set gates_added 0
foreach elements $chains i $ports {
    # A first stage that the grouping could not pair is moved off the end of the chain.
    set strip [lindex $elements end 1]
    if {[llength $strip] > 1 && [regexp $first_stage [[lindex $strip end 0] getName]]} {
        set strip [linsert [lrange $strip 0 end-2] end [lindex $strip end] [lindex $strip end-1]]
        lset elements end 1 $strip
    }
    set net [port_net "scan_in\[$i\]"]
    set last ""
    set last_domain ""
    set length 0
    set domains {}
    set latches {}
    foreach element $elements {
        lassign $element name strip

        # A lockup latch opens while the clock of the launching flop is low, so that the capturing
        # flop of the other domain keeps half a period of hold whatever the skew between the trees.
        if {$last ne "" && $name ne $last_domain} {
            set latch [odb::dbInst_create $block $lockup_master scan_lockup_${i}_[llength $latches]]
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
            set net [odb::dbNet_create $block [$latch getName]_q]
            [$latch findITerm Q] connect $net
            place_near $latch $last
            lappend latches $latch
            lappend lockups [list $i [$latch getName] $last_domain $name]
            puts $list [format "%d\t-\tlockup\t%s\t%s" $i $name [$latch getName]]
        }
        lappend domains $name
        foreach unit $strip {
            foreach inst $unit {
                [$inst findITerm SCD] connect $net
                [$inst findITerm SCE] connect $scan_en
                set q [$inst findITerm Q]
                set net [$q getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block "[plain [$inst getName]]_q"]
                    $q connect $net
                }
                if {$last eq ""} {
                    set first $inst
                }
                set last $inst
                puts $list [format "%d\t%d\t%s\t%s\t%s" $i $length flop $name [plain [$inst getName]]]
                incr length
            }
        }
        set last_domain $name
    }

    set out [$block findBTerm "scan_out\[$i\]"]
    set out_net [$out getNet]
    set gate NULL
    if {$out_net ne "NULL"} {
        set gate [driver $out_net]
        while {$gate ne "NULL" && [is_buffer $gate]} {
            set gate [driver [[$gate findITerm A] getNet]]
        }
    }
    set rewired 0
    if {$gate ne "NULL" && [regexp {__and2_\d+$} [[$gate getMaster] getName]]} {
        foreach {pin other} {A B B A} {
            if {[source_port [[$gate findITerm $pin] getNet]] eq "scan_mode"} {
                [$gate findITerm $other] disconnect
                [$gate findITerm $other] connect $net
                set rewired 1
                break
            }
        }
    }

    # Synthesis folds the RTL's gate to a constant while the chain end is tied low, so it is put back.
    if {!$rewired} {
        if {$out_net ne "NULL"} {
            $out disconnect
            drop_tie $out_net
        }
        set gate [odb::dbInst_create $block $and_master scan_out_gate_$i]
        set out_net [odb::dbNet_create $block scan_out_gate_${i}_x]
        $out connect $out_net
        [$gate findITerm A] connect $net
        [$gate findITerm B] connect $scan_mode
        [$gate findITerm X] connect $out_net
        place_near $gate $last
        incr gates_added
    }

    if {$length > $scan_length} {
        error "chain $i has $length flops, over the limit of $scan_length"
    }
    if {[regexp $first_stage [$last getName]]} {
        error "chain $i ends on the synchronizer stage [plain [$last getName]]"
    }
    lappend summary [list $i [join $domains +] $length [llength $latches] [plain [$first getName]] [plain [$last getName]]]
}
close $list

# REPORT
set report [open $reports/chains.rpt w]
puts $report [format "%d scan flops in %d chains, %d synchronizers kept whole, %d tie cells removed, %d scan_out gates added" \
    [llength $flops] [llength $summary] $synchronizers $ties_removed $gates_added]
puts $report ""
puts $report [format "%-5s %-26s %6s %7s  %s" chain domain length lockups "first flop / last flop"]
foreach row [lsort -integer -index 0 $summary] {
    lassign $row i domains length latches first last
    puts $report [format "%-5d %-26s %6d %7d  %s" $i $domains $length $latches $first]
    puts $report [format "%-47s  %s" "" $last]
}
puts $report ""
foreach lockup $lockups {
    lassign $lockup i name from to
    puts $report [format "lockup %s in chain %d, %s to %s" $name $i $from $to]
}
close $report

# SCAN CONTROL TREES
# The timer holds scan_en constant in functional mode, so repair_design leaves its fanout alone, and the tree is
# built here. Sinks are grouped into tiles of at most 32 under a buf_4, those buffers
# in groups of 8 under a buf_8, and so on up to one root buffer.
proc clusters {items size} {
    set count [llength $items]
    set columns [expr {max(1, int(ceil(sqrt($count / double($size)))))}]
    set per_column [expr {int(ceil($count / double($columns)))}]
    set groups {}
    set sorted [lsort -real -index 1 $items]
    for {set start 0} {$start < $count} {incr start $per_column} {
        set column [lsort -real -index 2 [lrange $sorted $start [expr {$start + $per_column - 1}]]]
        for {set first 0} {$first < [llength $column]} {incr first $size} {
            lappend groups [lrange $column $first [expr {$first + $size - 1}]]
        }
    }
    return $groups
}

# Returns the number of buffers and of levels.
proc control_tree {net prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set items {}
    foreach iterm [loads $net] {
        lassign [center [$iterm getInst]] x y
        lappend items [list $iterm $x $y]
    }
    if {![llength $items]} {
        error "[$net getName] has no loads to buffer"
    }
    set level 0
    set size 32
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
    set buffers 0
    while {1} {
        set groups [expr {[llength $items] <= 8 ? [list $items] : [clusters $items $size]}]
        set next {}
        set index 0
        foreach group $groups {
            set buffer [odb::dbInst_create $block $master ${prefix}_buffer_${level}_$index]
            set branch [odb::dbNet_create $block ${prefix}_${level}_$index]
            [$buffer findITerm X] connect $branch
            set x 0.0
            set y 0.0
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $branch
                set x [expr {$x + [lindex $item 1] / [llength $group]}]
                set y [expr {$y + [lindex $item 2] / [llength $group]}]
            }
            $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $buffer setPlacementStatus PLACED
            lappend next [list [$buffer findITerm A] $x $y]
            incr index
            incr buffers
        }
        if {[llength $groups] == 1} break
        set items $next
        set size 8
        set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
        incr level
    }
    [lindex $next 0 0] connect $net
    return [list $buffers [expr {$level + 1}]]
}

set enable_tree [control_tree $scan_en scan_en]

# OUTPUT PORT BUFFERS
# An output port whose net also feeds a cell input gets a buffer of its own beside its driver, so that the chip's
# wire never meets logic inside the block. The stitch above makes such nets of its own wherever a chain passes through
# a flop that drives a port: in the thirteenth pass cfg_rdata[6]'s flop drove the port, logic and a scan input, with
# no buffer between (runs/thirteenth-pass.rst). This comes after the stitch, so that it sees every scan load.
set port_buffers 0
set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [loads $net]]} continue
    set source [driver $net]
    if {$source eq "NULL"} {
        error "output port [$bterm getName] has loads but no driver"
    }
    # The port keeps its net, whose name the netlist writes as the port itself, and the driver and loads move.
    set name [string map {[ _ ] _} [plain [$bterm getName]]]
    set buffer [odb::dbInst_create $block $master ${name}_port_buffer]
    set feed [odb::dbNet_create $block ${name}_port_feed]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $feed
    }
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    lassign [center $source] x y
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    incr port_buffers
}

# LEGALIZATION
set_detail_padding
detailed_placement
global_connect
check_placement -verbose

set report [open $reports/chains.rpt a]
puts $report [format "scan_en tree %d buffers in %d levels" {*}$enable_tree]
puts $report [format "%d output port buffers" $port_buffers]
close $report

write_db $build/4_scan.odb
write_verilog $build/4_scan.v
