# Worst slew at the SRAM address and mask pins on the sign-off extraction, against the 0.5 ns of the integration notes.
source flow/settings.tcl
set_thread_count $threads

read_db $::env(SLEW_DB)
source flow/timing.tcl
read_spef -corner ss $::env(SLEW_SPEF_SS)
read_spef -corner ff $::env(SLEW_SPEF_FF)

set mode $::env(SLEW_MODE)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# The limit can be lowered to show that the check fails.
set limit 0.5
if {[info exists ::env(SLEW_LIMIT)]} {
    set limit $::env(SLEW_LIMIT)
}

# PINS
set pins {}
foreach pattern {addr0* addr1* wmask0*} {
    foreach pin [get_pins -quiet *u_macro/$pattern] {
        lappend pins $pin
    }
}
if {[llength $pins] == 0} {
    puts "FAIL: no macro address or mask pin found"
    exit 1
}

# WORST SLEW, ss and ff
set worst 0.0
set worst_pin ""
set over 0
set macros {}
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        puts "FAIL: no slew at [get_full_name $pin]"
        exit 1
    }
    set name [get_full_name $pin]
    regsub {/[^/]+$} $name {} macro
    if {![dict exists $macros $macro] || $slew > [dict get $macros $macro]} {
        dict set macros $macro $slew
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
    }
    if {$slew > $limit} {
        incr over
    }
}

foreach macro [lsort [dict keys $macros]] {
    puts [format "%-36s %.3f ns" $macro [dict get $macros $macro]]
}
puts [format "mode %s: %d pins, worst %.3f ns at %s, %d over %.3f ns" $mode [llength $pins] $worst $worst_pin $over $limit]
if {$over > 0} {
    puts "FAIL: macro address or mask slew over $limit ns"
    exit 1
}
puts "PASS: macro address and mask slew within $limit ns"
exit 0
