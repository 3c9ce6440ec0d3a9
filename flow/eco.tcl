source flow/settings.tcl
set_thread_count $threads

# The stage runs in rounds, each in a session of its own between extractions: ECO_ROUND names the round, ECO_IN
# and ECO_OUT its databases and ECO_SPEF the extraction of ECO_IN.
set round $::env(ECO_ROUND)
read_db $::env(ECO_IN)
source flow/timing.tcl
source flow/parasitics.tcl
source flow/pin_buffer.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_dont_use $dont_use

set reports $build/5_eco/round_$round
file mkdir $reports

# EXTRACTED PARASITICS
# The routed wires were extracted on the kit's rules for each corner's RC in a session of their own (extract.tcl),
# so that the repair sees the delays that the routing gives and not the estimates of global route.
foreach corner {ss ff} {
    read_spef -corner $corner $build/5_eco/$::env(ECO_SPEF)_$corner.spef
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

# SRAM ADDRESS AND MASK PINS
# The integration notes give these pins at most 0.5 ns of slew, which the SDC's design limit of 0.75 ns does not
# hold, since set_max_transition takes no pins. In the sixteenth pass 30 of the 204 pins were over 0.5 ns on the
# routed extraction, up to 0.731 ns at avg_mem[2] addr1[1], the same figures as on sign-off's extraction. Each was
# driven by a buf_12 or buf_16 repeater 130 to 1,090 um away that fed up to nine macro pins, so the wire's own
# resistance set the slew and no stronger driver would help. A pin over macro_slew_target gets a buffer of its own
# at the free place nearest to it: the long wire then ends at the buffer's input, under the 0.75 ns limit, and the
# macro sees a short wire. The margin under 0.5 ns is for the new wire, which is not extracted until the next round.
set macro_slew_target 0.45
set macro_pin_buffer sky130_fd_sc_hd__buf_4
proc slow_macro_pins {} {
    set slow {}
    foreach pattern {addr0* addr1* wmask0*} {
        foreach pin [get_pins -quiet *u_macro/$pattern] {
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew]} {
                error "ECO: no slew at [get_full_name $pin]"
            }
            if {$slew > $::macro_slew_target} {
                lappend slow [list $pin $slew]
            }
        }
    }
    return $slow
}
if {[llength [get_pins -quiet *u_macro/addr0*]] == 0} {
    error "ECO: no SRAM address pin found"
}
set slow_pins [slow_macro_pins]
puts [format "ECO: %d SRAM address or mask pins over %.2f ns" [llength $slow_pins] $macro_slew_target]

# late rising arrival of a clock (clk_core unless named) at ss at each flop and macro clock pin, {pin time}
proc core_sink_arrivals {{clock clk_core}} {
    set found {}
    foreach pin [all_registers -clock_pins] {
        if {[string match *dlclkp* [[[$pin instance] cell] name]]} continue
        set latest ""
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ ss \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
                set time [expr {[$path arrival] * 1e9}]
                if {$latest eq "" || $time > $latest} {
                    set latest $time
                }
            }
        }
        $paths finish
        if {$latest ne ""} {
            lappend found [list $pin $latest]
        }
    }
    if {[llength $found] == 0} {
        error "ECO: no $clock arrival at any register clock pin"
    }
    return $found
}
# clk_core sinks at or after eco_clock_late at ss lose a balance pad (the limit is 3.5 ns), and the sinks behind a
# removed pad must stay eco_clock_keep or more after the earliest sink.
set eco_clock_late 3.45
set eco_clock_keep 0.0
# A stronger pad on a late sink only narrows the spread, so it stays wherever it gains this much. On the kit's
# maximum RC the sinks of the tenth pass's build lie up to 0.09 ns over the limit, and a clkbuf_16 in place of the
# clkbuf_8 pad of avg_mem[0]'s outer clock pin gains 6 ps.
set eco_clock_gain 0.003
# The sinks behind a pad taken out must also stay no sooner than eco_clock_spread before eco_clock_late (scan_clk skew
# limit 0.5 ns, less a margin for the extraction of sign-off).
set eco_clock_spread 0.40
set core_arrivals [core_sink_arrivals]
set late_sinks {}
foreach sink $core_arrivals {
    if {[lindex $sink 1] >= $eco_clock_late} {
        lappend late_sinks $sink
    }
}
puts [format "ECO: %d clk_core sinks at or after %.2f ns at ss" [llength $late_sinks] $eco_clock_late]

set core_times [lmap sink $core_arrivals {lindex $sink 1}]
set core_spread [expr {[tcl::mathfunc::max {*}$core_times] - [tcl::mathfunc::min {*}$core_times]}]

# INPUTS OVER THE ANTENNA RATIO
# The antenna repair's diodes raise a net's limit by their diffusion alone (400 per um2 on met2 to met4), so a long
# wire into a small gate is past their reach: in the nineteenth pass's detailed-route stage, 22 diodes left ct_mem[0]'s
# addr1[8], whose run-time LEF gives 0.06 um2 of gate area for the macro's inner wiring, at a met4 side-area ratio
# of 15,081 against 4,026. Each input that check_antennas finds over the ratio on the routed wires that the round
# starts from gets a buffer of its own at the free place nearest to it, as a slow SRAM pin does. The long wire then
# ends at the buffer's input, a gate of 0.7425 um2 (buf_8) in place of 0.06 um2 at an SRAM input or 0.159 um2 at a
# flop's data input, and the pin sees a short wire. Clock pins and diodes are left to the antenna round.
# The buffer is antenna_buffer (flow/pin_buffer.tcl).
set antenna_violations [check_antennas -report_file $reports/antenna_in.rpt]
set antenna_pins [antenna_input_pins $reports/antenna_in.rpt]
puts [format "ECO: %d nets over the antenna ratio, %d inputs over it to buffer" $antenna_violations \
    [llength $antenna_pins]]

# A round that pads early leaves (ECO_SHIFT) always goes on, since the skew of scan_clk spans all three clocks.
set pad_round [expr {[info exists ::env(ECO_SHIFT)] && $::env(ECO_SHIFT) ne ""}]
if {$setup >= 0.0 && $hold >= 0.0 && $electrical == 0 && [llength $slow_pins] == 0 && [llength $late_sinks] == 0 &&
    $core_spread <= $eco_clock_spread && [llength $antenna_pins] == 0 && !$pad_round} {
    puts "ECO: no timing, electrical or antenna miss on the routed database, nothing changed"
    write_db $::env(ECO_OUT)
    exit
}

# SIZING AND BUFFERING IN FREE SITES
# The slew and capacitance misses left after routing lie on a few dozen nets whose routed wires detour round the dense
# correlator logic, up to 1,790 um of wire for 328 um between the pins in the seventh pass, most of it on met1 and
# met2. A general repair added 255 cells and moved others, and the router restarted from 7,121 violations and ended
# far above where it began (runs/eco-stage.rst). Here no placed cell moves. Each driver of such a net is given the
# smallest stronger cell of the same function, grown into free sites beside it, whose worst load slew on the extracted
# wires is within eco_slew_target, which leaves room for the sign-off extraction (9% above this one on the worst net
# of the seventh pass). Where no stronger cell fits or none is strong enough, which is where the wire's own
# resistance dominates, a buffer goes into the free site nearest to the middle between the driver and its loads.
# Only the nets of sized drivers and of new buffers lose their wires.
source flow/incremental.tcl

# a pin of the timer by the name that a report prints, with its brackets taken literally
proc report_pin {name} {
    return [get_pins -quiet [string map {[ \[ ] \]} $name]]
}

# a pin of the timer by its database name, which keeps the netlist's escapes
proc timer_pin {name} {
    return [get_pins -quiet $name]
}

proc violating_nets {} {
    set file [file join $::reports checks.rpt]
    sta::redirect_file_begin $file
    report_check_types -max_slew -max_capacitance -violators
    sta::redirect_file_end
    set f [open $file]
    set lines [split [read $f] \n]
    close $f
    set nets {}
    foreach line $lines {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} [string trim $line] -> name]} {
            error "ECO: unparsed line in the check report: $line"
        }
        set pin [report_pin $name]
        if {$pin eq ""} {
            # A port: its net is repaired from the driver inside the block. Up to 4cb5129 ports were passed
            # over, and in its ECO trial res_data[31], [23], [21] and [25] kept 0.76 to 0.83 ns at ss.
            set port [get_ports -quiet [string map {[ \[ ] \]} $name]]
            if {$port eq ""} {
                error "ECO: the check report names $name, which the timer does not know"
            }
            set bterm [[ord::get_db_block] findBTerm [get_name $port]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "ECO: no net on port $name"
            }
            set net [$bterm getNet]
            if {[lsearch -exact $nets $net] < 0} {
                lappend nets $net
            }
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "ECO: no net on $name"
        }
        set net [$iterm getNet]
        if {[lsearch -exact $nets $net] < 0} {
            lappend nets $net
        }
    }
    return $nets
}

proc worst_load_slew {net} {
    set worst 0.0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set pin [sta::get_port_pin [get_ports [string map {[ \[ ] \]} [$bterm getName]]]]
        foreach property {slew_max_rise slew_max_fall} {
            set worst [expr {max($worst, [get_property $pin $property])}]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [timer_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[llength $pin] != 1} {
            error "ECO: the timer does not know [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach property {slew_max_rise slew_max_fall} {
            set worst [expr {max($worst, [get_property $pin $property])}]
        }
    }
    return $worst
}


# Row segments by their lower edge, {y {{xmin xmax} ...}}; rows stop at the macros' halos.
proc row_segments {} {
    set segments {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return $segments
}

proc span_free {spans inst x0 x1} {
    set box [$inst getBBox]
    set inside 0
    if {[dict exists $::segments [$box yMin]]} {
        foreach segment [dict get $::segments [$box yMin]] {
            lassign $segment a b
            if {$x0 >= $a && $x1 <= $b} {
                set inside 1
            }
        }
    }
    if {!$inside} {
        return 0
    }
    foreach span [dict get $spans [$box yMin]] {
        lassign $span a b other
        if {$other eq $inst} continue
        if {$a < $x1 && $b > $x0} {
            return 0
        }
    }
    return 1
}

proc stronger_masters {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_([0-9]+)$} $name -> base size]} {
        return {}
    }
    set pins [lsort [lmap mterm [[$inst getMaster] getMTerms] {$mterm getName}]]
    set found {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> other_base other_size]} continue
            if {$other_base ne $base || $other_size <= $size} continue
            if {[lsort [lmap mterm [$master getMTerms] {$mterm getName}]] ne $pins} continue
            set dont 0
            foreach pattern $::dont_use {
                if {[string match $pattern [$master getName]]} {
                    set dont 1
                }
            }
            if {!$dont} {
                lappend found [list $other_size $master]
            }
        }
    }
    return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}


# A buffer driving all of a net's loads. Behind a driver weaker than the buffer it goes to the free place nearest to
# the driver, so that the weak cell drives only the buffer's input and the buffer the whole wire. In the thirteenth
# pass the first round put a buf_8 halfway out behind an a21oi_1 that no stronger cell could replace in place, and
# the second round put another halfway to that one, so the a21oi_1 still drove half the wire at 1.167 ns
# (runs/thirteenth-pass.rst). Behind a driver as strong as the buffer, or a buffer of this stage, the wire's own
# resistance is what is left, and the buffer goes to the free place nearest to the middle between driver and loads.
proc drive_size {master} {
    return [expr {[regexp {_([0-9]+)$} [$master getName] -> size] ? $size : 0}]
}

proc insert_buffer {spans net driver master index} {
    set block [ord::get_db_block]
    lassign [$driver getLocation] dx dy
    set lx 0.0
    set ly 0.0
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        set lx [expr {$lx + $x}]
        set ly [expr {$ly + $y}]
        lappend loads $iterm
    }
    # an output port counts as a load at its pin
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set lx [expr {$lx + ([$box xMin] + [$box xMax]) / 2}]
        set ly [expr {$ly + ([$box yMin] + [$box yMax]) / 2}]
        lappend loads $bterm
    }
    if {[llength $loads] == 0} {
        error "ECO: net [$net getName] has no loads"
    }
    set lx [expr {$lx / [llength $loads]}]
    set ly [expr {$ly / [llength $loads]}]
    if {[string match eco*_buffer_* [$driver getName]] || [drive_size [$driver getMaster]] >= [drive_size $master]} {
        set place [free_place $spans [expr {round(($dx + $lx) / 2)}] [expr {round(($dy + $ly) / 2)}] $master]
    } else {
        set place [free_place $spans $dx $dy $master]
    }
    if {$place eq ""} {
        return ""
    }
    lassign $place x y orient
    set buffer [odb::dbInst_create $block $master eco${::round}_buffer_$index]
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set feed [odb::dbNet_create $block eco${::round}_net_$index]
    set output ""
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] eq $net} {
            set output $iterm
        }
    }
    $output disconnect
    $output connect $feed
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    return $buffer
}


# A clock buffer at the free place nearest to the middle between a clock port's pin and its net's loads, driving
# all the loads on a net of its own. The port keeps the first half of the wire. In the tenth pass clk_host's pin ran
# 600 um to its first trunk buffer with 0.86 ns of slew at ss, since the tree stage starts the trunk at the region it
# feeds and puts nothing beside the pin.
proc insert_port_buffer {spans net master index} {
    set block [ord::get_db_block]
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
        error "ECO: clock net [$net getName] has [llength $bterms] ports"
    }
    set pin_box [[lindex $bterms 0] getBBox]
    set dx [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set dy [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set lx 0.0
    set ly 0.0
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
        error "ECO: clock net [$net getName] has no loads"
    }
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        set lx [expr {$lx + $x}]
        set ly [expr {$ly + $y}]
    }
    set lx [expr {$lx / [llength $loads]}]
    set ly [expr {$ly / [llength $loads]}]
    set place [free_place $spans [expr {round(($dx + $lx) / 2)}] [expr {round(($dy + $ly) / 2)}] $master]
    if {$place eq ""} {
        return ""
    }
    lassign $place x y orient
    set buffer [odb::dbInst_create $block $master eco${::round}_port_buffer_$index]
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block eco${::round}_port_net_$index]
    $out setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    return $buffer
}

set snapshot [routed_snapshot]
global_route -start_incremental -allow_congestion
set spans [row_spans]
set segments [row_segments]

# CLOCK PADS OF LATE SINKS
# The tree stage's balance pads early leaves on global-route estimates. Where the routed wires then made a padded
# leaf late, the pad in front of it is changed: in the eighth pass two averaging macros' outer clock pins, reached
# along the 43 um margin outside the macro rows on met1, came at 3.503 and 3.460 ns against the 3.5 ns limit, each
# behind one pad of about 0.5 ns. The pad first gets a stronger cell, grown into free sites beside it, if that
# brings the sink eco_clock_gain or more earlier. Failing that it is taken out, but only where every sink behind it then
# still arrives after the earliest clk_core sink and no sooner than eco_clock_spread before eco_clock_late, so that
# the change cannot widen the skew: taken out, the pad of avg_mem[6]'s pin left that pin the earliest sink at
# 2.981 ns, and skew at 0.519 ns.
proc pad_of {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![string match *__clk*_* [[$driver getMaster] getName]]} {
            return ""
        }
        if {[string match *_pad_* [$driver getName]] && [llength [$net getITerms]] == 2} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
# late clk_core arrival at ss at one pin of the tree, for the clock's rising edge, which behind an odd number of
# inverters is the pin's falling one
# A cell swapped or added leaves the timer's arrivals stale until a search: the eighth to tenth passes read the
# arrival of the old pad after sizing it, so no pad was ever sized. worst_slack searches what changed first.
proc pin_arrival {pin {clock clk_core}} {
    sta::worst_slack -max
    set latest ""
    foreach transition {rise fall} {
        set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ ss \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
                set time [expr {[$path arrival] * 1e9}]
                if {$latest eq "" || $time > $latest} {
                    set latest $time
                }
            }
        }
        $paths finish
    }
    if {$latest eq ""} {
        error "ECO: no $clock arrival at [get_full_name $pin]"
    }
    return $latest
}

# full names of the flop and macro clock pins behind a clock buffer
proc pad_sinks {inst} {
    set names {}
    set pending [list [[$inst findITerm X] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set cell [[$load getMaster] getName]
            if {[string match *__clkbuf_* $cell]} {
                lappend pending [[$load findITerm X] getNet]
            } elseif {[string match *__clkinv_* $cell]} {
                lappend pending [[$load findITerm Y] getNet]
            } else {
                lappend names [get_full_name [timer_pin "[$load getName]/[[$iterm getMTerm] getName]"]]
            }
        }
    }
    return $names
}

set earliest [tcl::mathfunc::min {*}[lmap sink $core_arrivals {lindex $sink 1}]]
set moved {}
set clock_sized {}
set pads_out {}
set report [open $reports/clock_pads.rpt w]
foreach sink [lsort -real -decreasing -index 1 $late_sinks] {
    lassign $sink pin time
    if {[lsearch -exact $moved [get_full_name $pin]] >= 0} continue
    set pad [pad_of $pin]
    if {$pad eq ""} {
        puts $report [format "%-50s %.3f ns, no pad in front of its leaf" [get_full_name $pin] $time]
        continue
    }
    # First a stronger pad, grown into free sites beside it, that brings the sink eco_clock_gain or more earlier.
    set old_master [$pad getMaster]
    set location [$pad getLocation]
    set box [$pad getBBox]
    set faster 0
    foreach master [stronger_masters $pad] {
        set width [$master getWidth]
        foreach x0 [list [$box xMin] [expr {[$box xMax] - $width}]] {
            if {[span_free $spans $pad $x0 [expr {$x0 + $width}]]} {
                $pad swapMaster $master
                $pad setLocation $x0 [lindex $location 1]
                if {[pin_arrival $pin] <= $time - $eco_clock_gain} {
                    set faster 1
                }
                break
            }
        }
        if {$faster} break
    }
    if {$faster} {
        set new_box [$pad getBBox]
        dict set spans [$new_box yMin] [lmap span [dict get $spans [$new_box yMin]] {
            expr {[lindex $span 2] eq $pad ? [list [$new_box xMin] [$new_box xMax] $pad] : $span}}]
        lappend clock_sized $pad
        lappend moved {*}[pad_sinks $pad]
        puts $report [format "%-50s %.3f ns, pad %s sized to %s, %.3f ns" [get_full_name $pin] $time [$pad getName] \
            [[$pad getMaster] getName] [pin_arrival $pin]]
        continue
    }
    $pad swapMaster $old_master
    $pad setLocation {*}$location
    set step [expr {[pin_arrival [timer_pin "[$pad getName]/X"]] - [pin_arrival [timer_pin "[$pad getName]/A"]]}]
    set behind [pad_sinks $pad]
    set times {}
    foreach other $core_arrivals {
        if {[lsearch -exact $behind [get_full_name [lindex $other 0]]] >= 0} {
            lappend times [lindex $other 1]
        }
    }
    if {[llength $times] == 0} {
        error "ECO: no clk_core arrival behind [$pad getName]"
    }
    set lowest [tcl::mathfunc::min {*}$times]
    if {$lowest - $step < max($earliest + $eco_clock_keep, $eco_clock_late - $eco_clock_spread)} {
        puts $report [format "%-50s %.3f ns, pad %s kept: its sinks would come at %.3f ns" \
            [get_full_name $pin] $time [$pad getName] [expr {$lowest - $step}]]
        continue
    }
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    puts $report [format "%-50s %.3f ns, pad %s taken out (%.3f ns)" [get_full_name $pin] $time [$pad getName] $step]
    lappend pads_out [$pad getName]
    lappend moved {*}$behind
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
}
puts $report [format "%d pads taken out, earliest clk_core sink %.3f ns" [llength $pads_out] $earliest]

# PADS FOR EARLY LEAVES AND TREES
# Skew is held to 0.5 ns for scan_clk, which reaches every flop and macro clock pin of clk_core, clk_cfg and clk_host
# through the three root muxes. Its latest sink is a clk_core sink; the earliest may lie on any of the three trees.
# The step is the median delay of the tree's own pads at ss.
# - A clk_core leaf whose earliest sink comes more than eco_clock_spread before eco_clock_late gets one pad (the tree
#   stage's pad cell) in the free site nearest to it, and so does every leaf on the same feed net, each only if its
#   latest sink then stays before eco_clock_late. A pad's input loads the feed net less than a leaf's clkinv_16, so
#   a pad in front of one leaf alone brings its unpadded neighbours earlier: in a trial on the seventeenth pass's
#   routed database, pads in front of three of the four leaves on one net brought the fourth from 3.08 to 2.93 ns
#   (runs/eighteenth-pass.rst).
# - The clk_cfg and clk_host trees are each judged whole on the shift arrivals that shift_arrivals.tcl wrote for this
#   round's extraction (ECO_SHIFT). A tree whose earliest sink comes more than eco_shift_spread before scan_clk's
#   latest sink gets one pad in front of every load of its root buffer's feed net, where all its sinks share the
#   delay, if its latest sink then stays eco_shift_margin before scan_clk's latest sink. The pad's delay is taken as
#   that of the feed net's driver, the branch's last pad, which drives the same loads.
# Pads are added only in a round whose result a later round extracts, and that round sizes or takes out a pad
# behind which a sink has come late (above): a pad fed by a long wire takes well over the step (0.457 ns against
# 0.318 ns in front of avg_mem[2]'s clk1 leaf in the seventeenth pass, runs/seventeenth-pass.rst).
set eco_shift_spread 0.42
set eco_shift_margin 0.10
set added_pads 0
set pad_master [[ord::get_db] findMaster $pad_buffer]

# one pad near x y that drives the given input terms from the net that fed them
proc add_pad {loads x y} {
    global spans block pad_master round added_pads
    set place [free_place $spans $x $y $pad_master]
    if {$place eq ""} {
        return ""
    }
    lassign $place px py orient
    set feed [[lindex $loads 0] getNet]
    set pad [odb::dbInst_create $block $pad_master eco${round}_clock_pad_[incr added_pads]]
    $pad setOrient $orient
    $pad setLocation $px $py
    $pad setPlacementStatus PLACED
    set box [$pad getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] $pad]
    set net [odb::dbNet_create $block eco${round}_clock_net_$added_pads]
    $net setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    [$pad findITerm A] connect $feed
    [$pad findITerm X] connect $net
    return $pad
}

if {!$pad_round} {
    puts $report "no pads added in front of early leaves or trees: no later round measures this round's changes"
} else {
    set steps {}
    foreach inst [$block getInsts] {
        if {[string match *_pad_* [$inst getName]] && [[$inst getMaster] getName] eq $pad_buffer} {
            # pads of clk_cfg and clk_host carry no clk_core arrival
            if {![catch {expr {[pin_arrival [timer_pin "[$inst getName]/X"]] - [pin_arrival [timer_pin "[$inst getName]/A"]]}} delay]} {
                lappend steps $delay
            }
        }
        if {[llength $steps] >= 200} break
    }
    if {[llength $steps] == 0} {
        error "ECO: no pad of the tree stage to measure a step on"
    }
    set step [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]

    # clk_core leaves, name -> {low high}
    set leaves {}
    foreach sink $core_arrivals {
        lassign $sink pin time
        if {[lsearch -exact $moved [get_full_name $pin]] >= 0} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        set leaf ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set leaf [$iterm getInst]
            }
        }
        if {$leaf eq "" || ![string match *__clk*_* [[$leaf getMaster] getName]]} continue
        set name [$leaf getName]
        if {[dict exists $leaves $name]} {
            lassign [dict get $leaves $name] low high
            dict set leaves $name [list [expr {min($low, $time)}] [expr {max($high, $time)}]]
        } else {
            dict set leaves $name [list $time $time]
        }
    }
    # early leaves and the leaves on their feed nets, in the order of the leaves
    set wanted {}
    dict for {name span} $leaves {
        lassign $span low high
        if {$low >= $eco_clock_late - $eco_clock_spread} continue
        foreach iterm [[[[$block findInst $name] findITerm A] getNet] getITerms] {
            set other [[$iterm getInst] getName]
            if {![$iterm isOutputSignal] && [dict exists $leaves $other]} {
                dict set wanted $other 1
            }
        }
    }
    dict for {name span} $leaves {
        if {![dict exists $wanted $name]} continue
        lassign $span low high
        set why [expr {$low < $eco_clock_late - $eco_clock_spread ? "early" : "on an early leaf's feed net"}]
        if {$high + $step >= $eco_clock_late} {
            puts $report [format "%-50s %.3f to %.3f ns, %s, no pad: its latest sink would pass %.2f ns" \
                $name $low $high $why $eco_clock_late]
            continue
        }
        set leaf [$block findInst $name]
        if {[add_pad [list [$leaf findITerm A]] {*}[$leaf getLocation]] eq ""} {
            puts $report [format "%-50s %.3f to %.3f ns, %s, no free site for a pad" $name $low $high $why]
            continue
        }
        puts $report [format "%-50s %.3f to %.3f ns, %s, one pad of %.3f ns" $name $low $high $why $step]
    }

    # the clk_cfg and clk_host trees in shift
    set shift_times {}
    set input [open $::env(ECO_SHIFT)]
    while {[gets $input line] >= 0} {
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
            error "ECO: unparsed line in $::env(ECO_SHIFT): $line"
        }
        dict set shift_times {*}$line
    }
    close $input
    if {[dict size $shift_times] == 0} {
        error "ECO: no shift arrival in $::env(ECO_SHIFT)"
    }
    set shift_latest [tcl::mathfunc::max {*}[dict values $shift_times]]
    puts $report [format "scan_clk's latest sink %.3f ns in shift at ss" $shift_latest]
    foreach clock {clk_cfg clk_host} {
        set times {}
        foreach sink [core_sink_arrivals $clock] {
            set name [get_full_name [lindex $sink 0]]
            if {![dict exists $shift_times $name]} {
                error "ECO: no shift arrival for $name"
            }
            lappend times [dict get $shift_times $name]
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        if {$low >= $shift_latest - $eco_shift_spread} {
            puts $report [format "%-50s shift %.3f to %.3f ns, no pad wanted" $clock $low $high]
            continue
        }
        set root [$block findInst clkbuf_0_${clock}_root]
        if {$root eq "NULL"} {
            error "ECO: no root buffer clkbuf_0_${clock}_root"
        }
        set feed [[$root findITerm A] getNet]
        set driver ""
        set loads {}
        foreach iterm [$feed getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || ![string match *__clkbuf_* [[$driver getMaster] getName]]} {
            error "ECO: the feed net of clkbuf_0_${clock}_root has no clock buffer driving it"
        }
        set root_step [expr {[pin_arrival [timer_pin "[$driver getName]/X"] $clock] - \
            [pin_arrival [timer_pin "[$driver getName]/A"] $clock]}]
        if {$high + $root_step >= $shift_latest - $eco_shift_margin} {
            puts $report [format "%-50s shift %.3f to %.3f ns, no pad: its latest sink would pass %.3f ns" $clock $low \
                $high [expr {$shift_latest - $eco_shift_margin}]]
            continue
        }
        set pad [add_pad $loads {*}[$driver getLocation]]
        if {$pad eq ""} {
            puts $report [format "%-50s shift %.3f to %.3f ns, no free site for a pad" $clock $low $high]
            continue
        }
        puts $report [format "%-50s shift %.3f to %.3f ns, pad %s in front of %d loads after %s, about %.3f ns" \
            $clock $low $high [$pad getName] [llength $loads] [$driver getName] $root_step]
    }
}
puts $report [format "%d pads added in front of early leaves and trees" $added_pads]
close $report
set sized {}
set buffered {}
set buffer_count 0
set unsized {}
set report [open $reports/sizing.rpt w]
foreach net [violating_nets] {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" && [$net getSigType] eq "CLOCK"} {
        set before [worst_load_slew $net]
        set buffer [insert_port_buffer $spans $net [[ord::get_db] findMaster $eco_port_clock_buffer] [incr buffer_count]]
        if {$buffer eq ""} {
            lappend unsized [$net getName]
            puts $report [format "%-40s left: port %.3f ns, no free site for a clock buffer" [$net getName] $before]
            continue
        }
        set box [$buffer getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] $buffer]
        lappend buffered $buffer
        lassign [$buffer getLocation] x y
        puts $report [format "%-40s port %.3f ns, clock buffer %s at %.1f %.1f, %.3f ns" [$net getName] $before \
            $eco_port_clock_buffer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [worst_load_slew $net]]
        continue
    }
    if {$driver eq "" || [$net getSigType] eq "CLOCK"} {
        lappend unsized [$net getName]
        puts $report [format "%-40s not sized: %s" [$net getName] [expr {$driver eq "" ? "driven by a port" : "clock net"}]]
        continue
    }
    set before [worst_load_slew $net]
    set old [$driver getMaster]
    set box [$driver getBBox]
    set location [$driver getLocation]
    set done 0
    foreach master [stronger_masters $driver] {
        set width [$master getWidth]
        set placed 0
        foreach x0 [list [$box xMin] [expr {[$box xMax] - $width}]] {
            if {[span_free $spans $driver $x0 [expr {$x0 + $width}]]} {
                $driver swapMaster $master
                $driver setLocation $x0 [lindex $location 1]
                set placed 1
                break
            }
        }
        if {!$placed} continue
        set after [worst_load_slew $net]
        if {$after <= $eco_slew_target} {
            set done 1
            break
        }
    }
    if {!$done} {
        # Nothing fits beside the driver or nothing is strong enough: the driver goes back as it was and a buffer
        # takes the wire (insert_buffer).
        $driver swapMaster $old
        $driver setLocation {*}$location
        set buffer [insert_buffer $spans $net $driver [[ord::get_db] findMaster $eco_buffer] [incr buffer_count]]
        if {$buffer eq ""} {
            lappend unsized [$net getName]
            puts $report [format "%-40s left: %s %.3f ns, no free site for a buffer" [$net getName] [$old getName] $before]
            continue
        }
        set box [$buffer getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] $buffer]
        lappend buffered $buffer
        lassign [$buffer getLocation] x y
        puts $report [format "%-40s %s %.3f ns, buffered at %.1f %.1f" [$net getName] [$old getName] $before \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        continue
    }
    set new_box [$driver getBBox]
    set spans [dict set spans [$new_box yMin] [lmap span [dict get $spans [$new_box yMin]] {
        expr {[lindex $span 2] eq $driver ? [list [$new_box xMin] [$new_box xMax] $driver] : $span}}]]
    lappend sized $driver
    puts $report [format "%-40s %s -> %s, %.3f -> %.3f ns" [$net getName] [$old getName] [[$driver getMaster] getName] \
        $before [worst_load_slew $net]]
}
puts $report [format "%d drivers sized, %d buffers added, %d nets left" [llength $sized] [llength $buffered] [llength $unsized]]
close $report

# BUFFERS AT SLOW SRAM PINS
# Sizing above may have changed a driver, so the pins are measured again.
set slow_pins [slow_macro_pins]
set report [open $reports/macro_pins.rpt w]
set pin_buffers 0
set pins_left 0
foreach slow $slow_pins {
    lassign $slow pin before
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO: no net on [get_full_name $pin]"
    }
    set buffer [insert_pin_buffer $spans $iterm [[ord::get_db] findMaster $macro_pin_buffer] eco${round}_macro \
        [incr pin_buffers]]
    if {$buffer eq ""} {
        incr pins_left
        puts $report [format "%-45s %.3f ns, left: no free site within %.0f um" [get_full_name $pin] $before \
            $macro_buffer_reach]
        continue
    }
    set box [$buffer getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] $buffer]
    lappend buffered $buffer
    puts $report [format "%-45s %.3f ns, buffered at %.1f %.1f" [get_full_name $pin] $before \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
puts $report [format "%d pins over %.2f ns, %d buffered, %d left" [llength $slow_pins] $macro_slew_target \
    [expr {[llength $slow_pins] - $pins_left}] $pins_left]
close $report

# BUFFERS AT INPUTS OVER THE ANTENNA RATIO
# No diode is taken out to make room for a buffer. In the twenty-first pass a round that took out the diodes on each
# such pin's own net, after its check_antennas, crashed in the antenna repair after its route (setDiodeLoc, a stale
# instance), both when the diodes went inside the incremental global route and before it. With the global-route
# stage's SRAM buffers, a scratch session on that pass's routed database found the nearest free place to each of its
# 39 inputs over the ratio within 27 um of the pin, with no diode taken out (runs/twenty-first-pass.rst).
# An SRAM pin that the slow-pin buffers above have already put on a short net of its own is left to the antenna round.
set report [open $reports/antenna_pins.rpt w]
set antenna_left 0
set antenna_buffers 0
foreach iterm $antenna_pins {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[string match "eco${round}_macro_net_*" [[$iterm getNet] getName]]} {
        puts $report [format "%-60s already buffered for slew" $name]
        continue
    }
    set buffer [insert_pin_buffer $spans $iterm [[ord::get_db] findMaster $antenna_buffer] eco${round}_antenna \
        [incr antenna_buffers]]
    if {$buffer eq ""} {
        incr antenna_left
        puts $report [format "%-60s left: no free site within %.0f um" $name $macro_buffer_reach]
        continue
    }
    set box [$buffer getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] $buffer]
    lappend buffered $buffer
    puts $report [format "%-60s buffered at %.1f %.1f" $name [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}]]
}
puts $report [format "%d inputs over the antenna ratio, %d left" [llength $antenna_pins] $antenna_left]
close $report

# HOLD
# Hold buffers are new cells: they are placed with every other cell locked, and only nets whose pins changed lose
# their wires. Setup has been met on every routed database since the fourth pass; a miss stops the stage, since
# the repair of setup would resize and move cells on routed nets.
set hold_buffers 0
if {[sta::worst_slack -min] < 0.0} {
    set before [sta::worst_slack -min]
    set sized_snapshot [routed_snapshot]
    set count [llength [[ord::get_db_block] getInsts]]
    repair_timing -hold -hold_margin $hold_margin_route
    set hold_buffers [expr {[llength [[ord::get_db_block] getInsts]] - $count}]
    set locked [lock_snapshot $sized_snapshot]
    set_detail_padding
    detailed_placement
    unlock $locked
    puts [format "ECO: hold %.3f ns before, %d hold buffers" $before $hold_buffers]
}
if {[sta::worst_slack -max] < 0.0} {
    error [format "ECO: setup %.3f ns missed on the routed database" [sta::worst_slack -max]]
}

# WIRES OF CHANGED CELLS
# Every net on a sized cell loses its wires, so that the router draws them to the new pins and the long net may
# take a shorter way than before; so does every net whose pins the hold repair changed.
lassign [unroute_changes $snapshot] changed touched destroyed
foreach inst [concat $sized $clock_sized] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
}
set out [open $reports/changes.rpt w]
puts $out "[llength $sized] drivers sized in place, [llength $buffered] buffers added, $hold_buffers hold buffers, $touched nets touched, $destroyed wires destroyed"
close $out
set_placement_padding -global -left 0 -right 0
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion.rpt

# DETAILED ROUTE OF THE TOUCHED NETS
set_routing_layers -signal $routing_layers -clock $clock_layers
detailed_route -save_guide_updates -verbose 1 \
    -droute_end_iter $droute_iterations -output_drc $reports/drc.rpt
if {[check_antennas -report_file $reports/antenna_first.rpt] > 0} {
    repair_routed_antennas $reports
}
check_antennas -report_file $reports/antenna.rpt
global_connect
write_db $::env(ECO_OUT)
