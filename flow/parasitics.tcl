foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach {via resistance} $via_rc {
    set_layer_rc -via $via -resistance $resistance
}
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
