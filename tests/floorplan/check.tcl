set database [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "build/flow/4_place.odb"}]
set settings_file [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/settings.tcl"}]

set utilization_target 48.0
set utilization_band 3.0
set macro_spacing 35.0
set channel_width 70.0      ;# a 60 um face gap and the rounding of macro edges to the row grid
set channel_cover 0.95
set top_signal_layer met4
set most_chains 8
set most_chain_flops 1000

set passed 0
set failed 0
set open 0

# A miss whose item stands as a key of its own in signoff/pending is reported as open and does not fail the run.
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
set pending {}
if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^([A-Za-z_]+)\s} $line -> key]} {
            lappend pending $key
        }
    }
    close $handle
}

proc result {item ok detail} {
    global passed failed open pending
    if {$ok} {
        incr passed
        puts "PASS $item: $detail"
    } elseif {$item in $pending} {
        incr open
        puts "OPEN $item: $detail (listed in signoff/pending)"
    } else {
        incr failed
        puts "FAIL $item: $detail"
    }
}

proc finish {} {
    global passed failed open
    puts "$passed passed, $open open, $failed failed"
    exit [expr {$failed > 0}]
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# INPUTS
if {[catch {read_db $database} message]} {
    result database 0 "cannot read $database: $message"
    finish
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    result database 0 "$database holds no block"
    finish
}
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
result database 1 "$database, [llength [$block getInsts]] instances"

# The flow's settings are read in an interpreter of their own, so that they cannot shadow names here.
set settings [interp create]
$settings eval [list set ::env(BUILD) [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]]
if {[catch {$settings eval [list source $settings_file]} message]} {
    result settings 0 "cannot read $settings_file: $message"
    finish
}
proc setting {name} {
    global settings settings_file
    if {![$settings eval [list info exists $name]]} {
        error "$settings_file sets no $name"
    }
    return [$settings eval [list set $name]]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] == 0} {
    result macros 0 "no macro instances in $database"
    finish
}

# UTILIZATION
# Scan flops are counted at the area of the plain flop that synthesis mapped (the Q-only twin where
# one exists), and cells that the resizer added are left out, so that the figure is the synthesized
# cell area that sized the core. The resizer also changes the size of cells it keeps, so on a placed
# database the figure is taken from the floorplan database that FLOORPLAN_DB names.
set measured_block $block
if {[info exists ::env(FLOORPLAN_DB)] && $::env(FLOORPLAN_DB) ne ""} {
    if {[catch {
        set floorplan_database [odb::dbDatabase_create]
        odb::read_db $floorplan_database $::env(FLOORPLAN_DB)
        set measured_block [[$floorplan_database getChip] getBlock]
    } message]} {
        result utilization 0 "cannot read $::env(FLOORPLAN_DB): $message"
        set measured_block ""
    }
}
set physical {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL CORE_TIEHIGH CORE_TIELOW ENDCAP ENDCAP_PRE ENDCAP_POST}
set added_pattern {^(input|output|wire|max_length|max_cap|split|rebuffer|hold|clkbuf|clkload|load_slew|place)[0-9]+$}
if {[catch {
    set cell_area 0.0
    set macro_area 0.0
    set added 0
    set swapped 0
    foreach inst [$measured_block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master getType] in $physical || [string match *tapvpwrvgnd* [$master getName]] ||
            [string match *__fill* [$master getName]] || [string match *__decap* [$master getName]] ||
            [string match *__diode* [$master getName]]} {
            continue
        }
        if {[regexp $added_pattern [$inst getName]]} {
            incr added
            continue
        }
        if {[regexp {^(sky130_fd_sc_hd__)s(e?df[a-z]+)(_\d+)$} [$master getName] -> library twin_name size]} {
            foreach candidate [list [regsub {bp$} $twin_name tp] $twin_name] {
                set twin [[ord::get_db] findMaster $library$candidate$size]
                if {$twin ne "NULL" && $twin ne ""} {
                    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
                    incr swapped
                    break
                }
            }
        }
        set cell_area [expr {$cell_area + $area}]
    }
    set measured_core [$measured_block getCoreArea]
    set free_area [expr {[$measured_core dx] * double([$measured_core dy]) / ($dbu * $dbu) - $macro_area}]
    set percent [expr {100.0 * $cell_area / $free_area}]
    set planned [expr {100.0 * [setting utilization]}]
    set ok [expr {abs($percent - $utilization_target) <= $utilization_band && abs($planned - $utilization_target) < 0.05}]
    result utilization $ok [format "%.1f%% of the core less macros (%.0f of %.0f um2, band %.1f to %.1f%%), flow setting %.1f%%; %d scan flops at their plain area, %d resizer cells left out" \
        $percent $cell_area $free_area [expr {$utilization_target - $utilization_band}] [expr {$utilization_target + $utilization_band}] $planned $swapped $added]
} message]} {
    result utilization 0 "cannot measure: $message"
}

# MACRO PLACEMENT
set outside {}
set off_grid {}
set grid [$tech getManufacturingGrid]
foreach inst $macros {
    set box [$inst getBBox]
    set name [plain [$inst getName]]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend outside "$name unplaced"
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside $name
    }
    lassign [$inst getLocation] x y
    if {$grid <= 0 || $x % $grid || $y % $grid} {
        lappend off_grid [format "%s at (%.3f, %.3f)" $name [microns $x] [microns $y]]
    }
}
result macros_in_core [expr {![llength $outside]}] [expr {[llength $outside] ? "outside the core: [join $outside {, }]" : "[llength $macros] macros inside the core"}]
if {$grid <= 0} {
    result macro_grid 0 "the technology gives no manufacturing grid"
} else {
    result macro_grid [expr {![llength $off_grid]}] [expr {[llength $off_grid] ? "off the [microns $grid] um grid: [join $off_grid {, }]" : "every origin on the [microns $grid] um grid"}]
}

set overlaps {}
set close {}
set channels {}
set limit [expr {round($macro_spacing * $dbu)}]
set reach [expr {round($channel_width * $dbu)}]
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        set pair "[plain [[lindex $macros $i] getName]] and [plain [[lindex $macros $j] getName]]"
        set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        if {$dx < 0 && $dy < 0} {
            lappend overlaps $pair
            continue
        }
        if {max($dx, $dy) < $limit} {
            lappend close [format "%s %.2f um" $pair [microns [expr {max($dx, $dy)}]]]
        }
        # A channel is the strip between two facing edges that share a span.
        if {$dx >= 0 && $dx <= $reach && $dy < 0} {
            lappend channels [list [format "%s %.1f um" $pair [microns $dx]] [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}] \
                [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}]]
        }
        if {$dy >= 0 && $dy <= $reach && $dx < 0} {
            lappend channels [list [format "%s %.1f um" $pair [microns $dy]] [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}] \
                [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}]]
        }
    }
    foreach {side gap} [list west [expr {[$a xMin] - [$core xMin]}] east [expr {[$core xMax] - [$a xMax]}] \
        south [expr {[$a yMin] - [$core yMin]}] north [expr {[$core yMax] - [$a yMax]}]] {
        if {$gap > 0 && $gap < $limit} {
            lappend close [format "%s %.2f um from the %s core edge" [plain [[lindex $macros $i] getName]] [microns $gap] $side]
        }
    }
}
result macro_overlap [expr {![llength $overlaps]}] [expr {[llength $overlaps] ? "overlapping: [join $overlaps {, }]" : "no two macros overlap"}]
result macro_spacing [expr {![llength $close]}] [expr {[llength $close] ? "closer than $macro_spacing um: [join $close {, }]" : "at least $macro_spacing um apart, and flush with or $macro_spacing um clear of each core edge"}]

# MACRO ORIENTATION
if {[catch {
    set arrangement [setting arrangement]
    set intended [setting macro_orientation]
    if {![dict exists $intended $arrangement]} {
        error "macro_orientation has no list for the arrangement $arrangement"
    }
    set wanted {}
    dict for {name orient} [dict get $intended $arrangement] {
        dict set wanted [plain $name] $orient
    }
    set wrong {}
    foreach inst $macros {
        set name [plain [$inst getName]]
        if {![dict exists $wanted $name]} {
            lappend wrong "$name is not in the list"
            continue
        }
        set orient [dict get $wanted $name]
        if {$orient ni {R0 MX MY R180 R90 R270 MXR90 MYR90}} {
            lappend wrong "$name is meant to be $orient, which is neither a row nor a side orientation"
        } elseif {[$inst getOrient] ne $orient} {
            lappend wrong "$name is [$inst getOrient], meant to be $orient"
        }
        dict unset wanted $name
    }
    foreach name [dict keys $wanted] {
        lappend wrong "$name is listed but not placed"
    }
    result macro_orientation [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong {, }] : "[llength $macros] macros as the $arrangement arrangement intends"}]
} message]} {
    result macro_orientation 0 "cannot read the intended orientations: $message"
}

# PIN SIDES
set sides {
    clk_core west scan_clk west rst_core_n west
    clk_host east rst_host_n east
    clk_cfg south rst_cfg_n south
}
set prefixes {adc_ west sw_ north res_ east cfg_ south scan_ south}
set misplaced {}
set high {}
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr count
    set name [$bterm getName]
    set base [regsub {\[\d+\]$} [plain $name] ""]
    set expected ""
    if {[dict exists $sides $base]} {
        set expected [dict get $sides $base]
    } else {
        dict for {prefix side} $prefixes {
            if {[string match $prefix* $base]} {
                set expected $side
            }
        }
    }
    set found {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend high "$name on [$layer getName]"
            }
            if {[$box xMin] <= [$die xMin]} { lappend found west }
            if {[$box xMax] >= [$die xMax]} { lappend found east }
            if {[$box yMin] <= [$die yMin]} { lappend found south }
            if {[$box yMax] >= [$die yMax]} { lappend found north }
        }
    }
    set found [lsort -unique $found]
    if {$expected eq ""} {
        lappend misplaced "$name has no side assigned"
    } elseif {![llength $found]} {
        lappend misplaced "$name is not on the die edge"
    } elseif {$found ne $expected} {
        lappend misplaced "$name on [join $found /], meant $expected"
    }
}
result pin_sides [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? "[llength $misplaced] pins: [join [lrange $misplaced 0 9] {, }]" : "$count signal pins on their edges"}]

# ROUTING LAYERS
if {[catch {
    set layers {}
    foreach name {routing_layers clock_layers} {
        set range [setting $name]
        if {![regexp {^(\w+)-(\w+)$} $range -> bottom top]} {
            error "$name is $range, not a range of layers"
        }
        if {[$tech findLayer $top] eq "NULL"} {
            error "$name names $top, which the technology lacks"
        }
        if {[[$tech findLayer $top] getRoutingLevel] != $top_level} {
            lappend layers "$name tops out at $top"
        }
    }
    set problems [concat $layers $high]
    result routing_layers [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 9] {, }] : "signal and clock routing top out at $top_signal_layer, no signal pin above it"}]
} message]} {
    result routing_layers 0 "cannot read the flow's routing layers: $message"
}

# CHANNEL BLOCKAGES
# The covered share of each channel is measured on the compressed grid of the blockage edges.
proc covered {x0 y0 x1 y1 rectangles} {
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    set clipped {}
    foreach rectangle $rectangles {
        lassign $rectangle a0 b0 a1 b1
        set a0 [expr {max($a0, $x0)}]
        set b0 [expr {max($b0, $y0)}]
        set a1 [expr {min($a1, $x1)}]
        set b1 [expr {min($b1, $y1)}]
        if {$a0 < $a1 && $b0 < $b1} {
            lappend clipped [list $a0 $b0 $a1 $b1]
            lappend xs $a0 $a1
            lappend ys $b0 $b1
        }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set cx [lindex $xs $i]
            set cy [lindex $ys $j]
            foreach rectangle $clipped {
                lassign $rectangle a0 b0 a1 b1
                if {$cx >= $a0 && $cx < $a1 && $cy >= $b0 && $cy < $b1} {
                    set area [expr {$area + double([lindex $xs $i+1] - $cx) * ([lindex $ys $j+1] - $cy)}]
                    break
                }
            }
        }
    }
    return [expr {$area / (double($x1 - $x0) * ($y1 - $y0))}]
}
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend soft [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set bare {}
foreach channel $channels {
    lassign $channel pair x0 y0 x1 y1
    set share [covered $x0 $y0 $x1 $y1 $soft]
    if {$share < $channel_cover} {
        lappend bare [format "%s (%.0f%% covered)" $pair [expr {100 * $share}]]
    }
}
result channel_blockages [expr {![llength $bare]}] [expr {[llength $bare] ? "channels without a soft blockage: [join $bare {, }]" : "[llength $channels] macro channels under $channel_width um, each at least [expr {round(100 * $channel_cover)}]% under soft blockages"}]

# SCAN CHAINS
proc pin {iterm} {
    return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}
proc is_scan_flop {inst} {
    return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}
proc is_latch {inst} {
    return [regexp {__dlx} [[$inst getMaster] getName]]
}
proc is_buffer {inst} {
    return [regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)\w*_\d+$} [[$inst getMaster] getName]]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The scan inputs and lockup latches on a net, through buffers, and whether it reaches scan_out.
proc reached {net} {
    set found {}
    set ends 0
    set todo [list $net]
    set seen {}
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [plain [$bterm getName]]]} { incr ends }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set name [[$iterm getMTerm] getName]
            if {$name eq "SCD" || ([is_latch $inst] && $name eq "D")} {
                lappend found $iterm
            } elseif {[is_buffer $inst]} {
                lappend todo [output_net $inst]
            } else {
                foreach bterm [[output_net $inst] getBTerms] {
                    if {[string match scan_out* [plain [$bterm getName]]]} { incr ends }
                }
            }
        }
    }
    return [list $found $ends]
}

# The functional clock port behind a register's clock pin, through buffers, gates and root muxes.
proc domain {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm GATE_N] }
    if {$iterm eq "NULL"} { set iterm [$inst findITerm GATE] }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [plain [$bterm getName]]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq "NULL"} break
        set next ""
        foreach input {A0 CLK A} {
            if {[$driver findITerm $input] ne "NULL"} {
                set next [[$driver findITerm $input] getNet]
                break
            }
        }
        if {$next eq ""} break
        set net $next
    }
    return unknown
}

# The instance that drives a net, through buffers and inverters.
proc source_of {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![is_buffer $driver]} {
            return $driver
        }
        set next NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
        }
        set net $next
    }
    return ""
}

set scan_flops 0
set stitched 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr scan_flops
        set net [[$inst findITerm SCD] getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            # A flop's own Q on its SCD, through repair buffers, is the replacement's hold value, not a chain link.
            set source [source_of $net]
            set driven [expr {$source ne "" && $source ne $inst && ![string match *conb* [[$source getMaster] getName]]}]
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { set driven 1 }
            }
            if {$driven} { incr stitched }
        }
    }
}
if {[catch {
    set chains_set [setting scan_chains]
    set length_set [setting scan_length]
    result scan_settings [expr {$chains_set <= $most_chains && $length_set <= $most_chain_flops}] \
        "flow sets $chains_set chains of at most $length_set flops (limits $most_chains and $most_chain_flops)"
} message]} {
    result scan_settings 0 "cannot read the flow's scan settings: $message"
}
if {$stitched == 0} {
    puts "chains: not stitched yet ($scan_flops scan flops, no scan input connected)"
} else {
    set chains {}
    set faults {}
    foreach bterm [$block getBTerms] {
        set name [plain [$bterm getName]]
        if {![string match scan_in* $name] || [$bterm getNet] eq "NULL"} continue
        lassign [reached [$bterm getNet]] next ends
        set flops 0
        set crossings 0
        set last_domain ""
        set latched 0
        set visited {}
        while {[llength $next] == 1} {
            set inst [[lindex $next 0] getInst]
            if {[dict exists $visited [$inst getName]]} {
                lappend faults "$name loops at [plain [$inst getName]]"
                break
            }
            dict set visited [$inst getName] 1
            if {[is_latch $inst]} {
                set latched 1
            } else {
                incr flops
                set this_domain [domain $inst]
                if {$last_domain ne "" && $this_domain ne $last_domain} {
                    incr crossings
                    if {!$latched} {
                        lappend faults "$name passes from $last_domain to $this_domain at [plain [$inst getName]] without a lockup latch"
                    }
                }
                set last_domain $this_domain
                set latched 0
            }
            set q [$inst findITerm Q]
            if {$q eq "NULL"} { set q [$inst findITerm Q_N] }
            lassign [reached [$q getNet]] next ends
        }
        if {[llength $next] > 1} {
            lappend faults "$name forks into [llength $next] scan inputs after $flops flops"
        } elseif {!$ends} {
            lappend faults "$name does not reach a scan output after $flops flops"
        }
        if {$flops > $most_chain_flops} {
            lappend faults "$name has $flops flops"
        }
        lappend chains [list $name $flops $crossings]
    }
    if {[llength $chains] > $most_chains} {
        lappend faults "[llength $chains] chains"
    }
    set total [tcl::mathop::+ 0 {*}[lmap chain $chains {lindex $chain 1}]]
    if {$total != $scan_flops} {
        lappend faults "the chains hold $total of $scan_flops scan flops"
    }
    set lengths [join [lmap chain $chains {format "%s %d" [lindex $chain 0] [lindex $chain 1]}] {, }]
    result chains [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 9] {, }] : "[llength $chains] chains ($lengths), one clock domain each or a lockup latch between"}]
}

finish
