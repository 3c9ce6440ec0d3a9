source flow/settings.tcl
set_thread_count $threads

read_db $::env(CLOCK_DB)
source flow/timing.tcl
source flow/parasitics.tcl
set_wire_rc -clock -layers $clock_wire_layers

# PARASITICS
# A routed database comes with one SPEF a corner, and a placed one is estimated.
if {[info exists ::env(SPEF_SS)] && $::env(SPEF_SS) ne ""} {
    read_spef -corner ss $::env(SPEF_SS)
    read_spef -corner ff $::env(SPEF_FF)
} else {
    estimate_parasitics -placement
}

set mode $::env(CLOCK_MODE)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
sta::worst_slack_cmd max

# LIMITS
set insertion_limit {clk_core 3.5}
set skew_limit {clk_core 0.6 clk_cfg 0.5 clk_host 0.5 scan_clk 0.5}
set spread_limit 0.3
set share_limit 0.90
set corners {ss ff}

set passed 0
set failed 0
proc figure {label value limit {relation <=}} {
    global passed failed
    if {$value eq ""} {
        puts [format "%-44s %10s   limit %s %-6s FAIL (missing)" $label - $relation $limit]
        incr failed
        return
    }
    set verdict [expr {[expr "$value $relation $limit"] ? "PASS" : "FAIL"}]
    puts [format "%-44s %10.3f   limit %s %-6s %s" $label $value $relation $limit $verdict]
    incr [expr {$verdict eq "PASS" ? "passed" : "failed"}]
}

# {clock corner} -> late arrival of the rising clock edge in ns
proc arrivals {pin} {
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
            dict set found [list $clock $corner] [expr {[$path arrival] * 1e9}]
        }
    }
    $paths finish
    return $found
}

# SINK ARRIVALS
# Clock gates are no sinks of the tree, so their clock pins are left out.
set sinks {}
set flop_clock {}
set core_ss {}
foreach pin [all_registers -clock_pins] {
    set cell [[[$pin instance] cell] name]
    if {[string match *dlclkp* $cell]} continue
    dict for {key time} [arrivals $pin] {
        dict lappend sinks $key $time
        if {$key eq {clk_core ss}} {
            # keyed by pin: a macro's two clock pins arrive apart
            dict set core_ss [list [string map {\\ ""} [get_full_name [$pin instance]]] [get_name $pin]] $time
        }
        if {![string match sky130_sram_* $cell]} {
            dict set flop_clock [string map {\\ ""} [get_full_name [$pin instance]]] [lindex $key 0]
        }
    }
}

# INSERTION AND SKEW
set clocks [dict get {func {clk_core clk_cfg clk_host} shift {scan_clk}} $mode]
foreach clock $clocks {
    foreach corner $corners {
        if {![dict exists $sinks [list $clock $corner]]} {
            figure "$mode $clock $corner insertion max" "" [expr {[dict exists $insertion_limit $clock] ? [dict get $insertion_limit $clock] : "-"}]
            figure "$mode $clock $corner skew" "" [dict get $skew_limit $clock]
            continue
        }
        set times [lsort -real [dict get $sinks [list $clock $corner]]]
        set least [lindex $times 0]
        set most [lindex $times end]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "%-44s %d sinks, min %.3f mean %.3f max %.3f" "$mode $clock $corner insertion" [llength $times] $least $mean $most]
        if {[dict exists $insertion_limit $clock]} {
            figure "$mode $clock $corner insertion max" $most [dict get $insertion_limit $clock]
        }
        figure "$mode $clock $corner skew" [expr {$most - $least}] [dict get $skew_limit $clock]
    }
}

if {$mode eq "func"} {
    # GATE OUTPUTS
    set gates [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" u_gate_*]
    foreach corner $corners {
        set times {}
        foreach gate $gates {
            set found [arrivals [get_pins [get_full_name $gate]/GCLK]]
            if {[dict exists $found [list clk_core $corner]]} {
                lappend times [dict get $found [list clk_core $corner]]
            }
        }
        if {[llength $gates] != 5 || [llength $times] != 5} {
            figure "func gate output spread $corner" "" $spread_limit
            continue
        }
        set times [lsort -real $times]
        figure "func gate output spread $corner" [expr {[lindex $times end] - [lindex $times 0]}] $spread_limit
    }

    # STAGES OF THE LATEST SINKS
    # clk_core's insertion at ss is split at the root mux and the gate outputs, against the specification's
    # budget, for the latest sink behind each gate and the latest ungated sink.
    set budget {trunk 0.6 mux 0.8 gate 0.5 tree 1.3}
    set mux_in [dict get [arrivals [get_pins u_mux_core.u_mux/A0]] {clk_core ss}]
    set mux_out [dict get [arrivals [get_pins u_mux_core.u_mux/X]] {clk_core ss}]
    set owner {}
    foreach gate $gates {
        set nets [list [[[sta::sta_to_db_inst $gate] findITerm GCLK] getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {__(clk)?(buf|inv)} [[$inst getMaster] getName]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend nets [$out getNet]
                        }
                    }
                } else {
                    dict set owner [string map {\\ ""} [$inst getName]] [get_full_name $gate]
                }
            }
        }
    }
    set latest {}
    dict for {key time} $core_ss {
        lassign $key name port
        set branch [expr {[dict exists $owner $name] ? [dict get $owner $name] : "ungated"}]
        if {![dict exists $latest $branch] || $time > [lindex [dict get $latest $branch] 1]} {
            dict set latest $branch [list $name/$port $time]
        }
    }
    puts [format "func clk_core ss stages: trunk %.3f (budget %.1f), root mux %.3f (budget %.1f)" \
        $mux_in [dict get $budget trunk] [expr {$mux_out - $mux_in}] [dict get $budget mux]]
    dict for {branch found} $latest {
        lassign $found name time
        if {$branch eq "ungated"} {
            puts [format "func clk_core ss stages: %-18s gate   -   tree %.3f (budget %.1f), total %.3f at %s" \
                $branch [expr {$time - $mux_out}] [expr {[dict get $budget gate] + [dict get $budget tree]}] $time $name]
        } else {
            set gate_out [dict get [arrivals [get_pins $branch/GCLK]] {clk_core ss}]
            puts [format "func clk_core ss stages: %-18s gate %.3f (budget %.1f), tree %.3f (budget %.1f), total %.3f at %s" \
                [lindex [split $branch .] 0] [expr {$gate_out - $mux_out}] [dict get $budget gate] \
                [expr {$time - $gate_out}] [dict get $budget tree] $time $name]
        }
    }

    # GATED SHARE
    # A flop is gated when the fanout of a gate output, through clock buffers and inverters, reaches its clock pin.
    set gated 0
    set total 0
    set behind {}
    set nets {}
    foreach gate $gates {
        lappend nets [[[sta::sta_to_db_inst $gate] findITerm GCLK] getNet]
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {__(clk)?(buf|inv)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } else {
                dict set behind [string map {\\ ""} [$inst getName]] 1
            }
        }
    }
    dict for {flop clock} $flop_clock {
        if {$clock ne "clk_core"} continue
        incr total
        if {[dict exists $behind $flop]} {
            incr gated
        }
    }
    if {$total == 0} {
        figure "func clk_core gated share" "" $share_limit >=
    } else {
        puts [format "%-44s %d of %d flops" "func clk_core gated share" $gated $total]
        figure "func clk_core gated share" [expr {double($gated) / $total}] $share_limit >=
    }
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
