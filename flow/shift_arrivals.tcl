source flow/settings.tcl
set_thread_count $threads

# SHIFT ARRIVALS
# scan_clk reaches every register through the three root muxes, so its skew spans the clk_core, clk_cfg and
# clk_host trees, which the functional mode times as three clocks with three trunks. The ECO stage pads early leaves
# against scan_clk's latest sink and reads the arrivals that this session writes, one line a flop or macro clock pin
# with its late rising arrival of scan_clk at ss in ns, on the extraction that the ECO round repairs. SHIFT_DB names
# the database, SHIFT_SPEF its extraction without the corner suffix, and SHIFT_OUT the file written.
read_db $::env(SHIFT_DB)
source flow/timing.tcl
source flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_dont_use $dont_use
foreach corner {ss ff} {
    read_spef -corner $corner $::env(SHIFT_SPEF)_$corner.spef
}
sta::worst_slack_cmd max

set out [open $::env(SHIFT_OUT).new w]
set count 0
foreach pin [all_registers -clock_pins] {
    if {[string match *dlclkp* [[[$pin instance] cell] name]]} continue
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ ss \S+ scan_clk \^ \(clock prop\)} [$path tag]]} {
            set time [expr {[$path arrival] * 1e9}]
            if {$latest eq "" || $time > $latest} {
                set latest $time
            }
        }
    }
    $paths finish
    if {$latest eq ""} {
        error "shift arrivals: no scan_clk arrival at [get_full_name $pin]"
    }
    puts $out [list [get_full_name $pin] [format %.4f $latest]]
    incr count
}
close $out
if {$count == 0} {
    error "shift arrivals: no register clock pin"
}
file rename -force $::env(SHIFT_OUT).new $::env(SHIFT_OUT)
puts "shift arrivals: $count clock pins written to $::env(SHIFT_OUT)"
