source flow/settings.tcl
set_thread_count $threads

read_db $::env(PLACED_DB)
source flow/timing.tcl
source flow/parasitics.tcl

# Every failure below stops CI.
set failures {}

# CONSTRAINTS
# A pattern that matches nothing is only a warning in the timer, so the log of reading the SDC is searched for it.
file mkdir $build/ci
set log $build/ci/sdc.log
sta::redirect_file_begin $log
read_sdc $::env(SDC)
sta::redirect_file_end
set handle [open $log]
foreach line [split [read $handle] "\n"] {
    if {[regexp {not found|matches no|no such} $line]} {
        lappend failures "constraint: $line"
    }
}
close $handle
set setup_report $build/ci/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $setup_report
set handle [open $setup_report]
set text [read $handle]
close $handle
# Scan enable pins stay open until the chains are stitched after placement, so they are not counted.
# check_setup also lists the first flop of each reset synchronizer, whose only path is bounded by set_max_delay from
# the reset port, so an endpoint that a path delay exception times is accepted.
set open_scan 0
set bounded 0
foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
        if {[regexp {/SC[DE]$} $pin]} {
            incr open_scan
            continue
        }
        set endpoint [get_pins -quiet $pin]
        if {$endpoint eq ""} {
            set endpoint [get_ports -quiet $pin]
        }
        set timed 0
        foreach path [find_timing_paths -to $endpoint -path_delay max] {
            if {[get_property $path slack] < 1e29} {
                set timed 1
            }
        }
        if {$timed} {
            incr bounded
        } else {
            lappend failures "unconstrained or unclocked: $pin"
        }
    } elseif {[regexp {^Warning: (.*)} $line -> message] && ![regexp {unconstrained endpoints} $message]} {
        lappend failures $message
    }
}
puts "open scan pins left out: $open_scan, endpoints timed by a path delay exception: $bounded"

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
