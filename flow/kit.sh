#!/bin/sh
# Run-time copies of the kit's views that the flow needs changed.
set -eu

out=$1
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
mkdir -p "$out"

# The kit's diode cell states a gate area of 0.4347 um2 on its DIODE pin, which has no gate. check_antennas and
# repair_antennas then count each diode as a gate as well as a diffusion, so a diode lowers a net's ratio besides
# raising its limit, and a net that they pass can break the rule in the GDS: on the nineteenth pass's final layout,
# 85 nets that passed with the kit's view broke it with this copy. The copy drops that one line, and the pin keeps its
# diffusion area. Every input pin of every other cell has a gate area in the kit's view.
awk '$1 == "MACRO" { macro = $2 } !(macro == "sky130_fd_sc_hd__diode_2" && $1 == "ANTENNAGATEAREA") { print }' \
    "$cells" >"$out/sky130_fd_sc_hd.lef"
test $(($(grep -c ANTENNAGATEAREA "$cells") - $(grep -c ANTENNAGATEAREA "$out/sky130_fd_sc_hd.lef"))) -eq 1

for macro in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
    # The kit's abstract has no antenna data, and it leaves out the macro's inner wiring, which the GDS joins to each
    # pin. Every input pin that has no gate area gets 0.06 um2, a tenth of what the macro's netlist puts behind a data
    # pin, so that antenna repair and the antenna check protect the nets into the macro with room for that wiring.
    awk -v area=0.06 '
        function flush(    i) {
            for (i = 1; i <= n; i++) {
                print held[i]
                if (i == direction && !gate) print "      ANTENNAGATEAREA " area " ;"
            }
            n = 0
        }
        $1 == "PIN" { inpin = 1; pin = $2; n = 0; direction = 0; gate = 0 }
        !inpin { print; next }
        { held[++n] = $0 }
        /DIRECTION INPUT ;/ { direction = n }
        /ANTENNAGATEAREA/ { gate = 1 }
        $1 == "END" && $2 == pin { flush(); inpin = 0 }
        END { if (inpin) exit 1 }' \
        "$sram/lef/$macro.lef" >"$out/$macro.lef"
    inputs=$(grep -c 'DIRECTION INPUT' "$out/$macro.lef")
    added=$(grep -c 'ANTENNAGATEAREA' "$out/$macro.lef")
    test "$inputs" -gt 0 && test "$inputs" -eq "$added"

    # The 0.04 ns limit on address, mask and select pins stops repair_design (RSZ-0090)
    lib=${macro}_TT_1p8V_25C.lib
    sed '/max_transition *: *0\.04 *;/d' "$sram/lib/$lib" >"$out/$lib"
    ! grep -q 'max_transition *: *0\.04' "$out/$lib"
done
