foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach {via resistance} $via_rc {
    set_layer_rc -via $via -resistance $resistance
}
set met2 [lsearch -exact $layer_rc met2]
set_wire_rc -signal -resistance [lindex $layer_rc [expr {$met2 + 1}]] \
    -capacitance [expr {[lindex $layer_rc [expr {$met2 + 2}]] * $signal_wire_cap_scale}]
set_wire_rc -clock -layer met3
