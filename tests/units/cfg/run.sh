#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/rtl_cfg"
mkdir -p "$out"

verilator --binary --timing -j 2 -Wno-fatal --assert --top-module cfg_tb \
    -Mdir "$out/obj" "${RTL:-$root/rtl/limpet_cfg.sv}" "$root/tests/units/cfg/cfg_tb.sv" > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; echo "0 passed, 1 failed"; exit 1; }

"$out/obj/Vcfg_tb" +verilator+seed+${SEED:-1} | tee "$out/run.log"
grep -q '^[0-9]* passed, 0 failed$' "$out/run.log"
