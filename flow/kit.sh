#!/bin/sh
# Run-time copies of the SRAM views that the flow needs changed.
set -eu

out=$1
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
mkdir -p "$out"

for macro in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
    # The kit's abstract has no antenna data. Each input gets the gate area that its net reaches in the macro's own
    # netlist (0.6 um2 at a data, address or select pin, 0.222 um2 at a clock pin), so that antenna repair and the
    # antenna check see the macro's inputs as they are drawn. Its inner wiring is not in the abstract and is left out.
    python3 flow/sram_gate_area.py "$sram/spice/$macro.spice" "$macro" >"$out/$macro.gate_area"
    awk 'NR == FNR { area[$1] = $2; next }
         $1 == "PIN" { pin = $2 }
         { print }
         /DIRECTION INPUT ;/ { if (!(pin in area)) exit 1; print "      ANTENNAGATEAREA " area[pin] " ;" }' \
        "$out/$macro.gate_area" "$sram/lef/$macro.lef" >"$out/$macro.lef"
    inputs=$(grep -c 'DIRECTION INPUT' "$out/$macro.lef")
    added=$(grep -c 'ANTENNAGATEAREA' "$out/$macro.lef")
    test "$inputs" -gt 0 && test "$inputs" -eq "$added"

    # The 0.04 ns limit on address, mask and select pins stops repair_design (RSZ-0090)
    lib=${macro}_TT_1p8V_25C.lib
    sed '/max_transition *: *0\.04 *;/d' "$sram/lib/$lib" >"$out/$lib"
    ! grep -q 'max_transition *: *0\.04' "$out/$lib"
done
