#!/bin/sh
# Run-time copies of the SRAM views that the flow needs changed.
set -eu

out=$1
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
mkdir -p "$out"

for macro in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
    # Antenna gate area on every input, so that antenna repair protects the macro pins
    awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' \
        "$sram/lef/$macro.lef" >"$out/$macro.lef"
    inputs=$(grep -c 'DIRECTION INPUT' "$out/$macro.lef")
    added=$(grep -c 'ANTENNAGATEAREA 0.06' "$out/$macro.lef")
    test "$inputs" -gt 0 && test "$inputs" -eq "$added"

    # The 0.04 ns limit on address, mask and select pins stops repair_design (RSZ-0090)
    lib=${macro}_TT_1p8V_25C.lib
    sed '/max_transition *: *0\.04 *;/d' "$sram/lib/$lib" >"$out/$lib"
    ! grep -q 'max_transition *: *0\.04' "$out/$lib"
done
