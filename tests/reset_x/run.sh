#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/reset_x"
rtl="${RTL_DIR:-$root/rtl}"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
mkdir -p "$out"

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s reset_x_tb -o "$out/reset_x.vvp" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    "$root"/sim/sky130_sram_*.v "$rtl"/*.sv "$root/tests/reset_x/reset_x_tb.sv" > "$out/build.log" 2>&1 \
    || { grep -E ': (syntax )?error|error\(s\)' "$out/build.log" | head -20; echo "0 passed, 1 failed"; exit 1; }

vvp -n "$out/reset_x.vvp" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
[ -z "$status" ] && tail -1 "$out/run.log" | grep -q '^[0-9]* passed, 0 failed$'
