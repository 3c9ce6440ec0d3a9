#!/bin/sh
root=$(cd "$(dirname "$0")/../.." && pwd)
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"

fail() {
    echo "$1"
    echo "0 passed, 1 failed"
    exit 1
}

[ $# -ge 1 ] || fail "usage: run.sh NETLIST [CHAIN_LIST]"
netlist=$1
chains=${2:-${netlist%.v}/chains.txt}
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$chains" ] || fail "no chain list $chains"
out="$root/build/scan/shift/$(basename "${netlist%.v}")"
mkdir -p "$out"

# Chain lengths count the flops of each chain, lockup latches aside.
lengths=$(awk -F '\t' 'NR > 1 && $3 == "flop" { count[$1]++ } END { for (chain in count) printf "+length%d=%d ", chain, count[chain] }' "$chains")
[ -n "$lengths" ] || fail "no flops listed in $chains"

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o "$out/scan_shift.vvp" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$root"/sim/sky130_sram_*.v \
    "$netlist" "$root/tests/scan_shift/scan_shift_tb.sv" > "$out/build.log" 2>&1 \
    || { grep -E 'error' "$out/build.log" | head -20; fail "the bench could not be built"; }

vvp -n "$out/scan_shift.vvp" $lengths > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
tail -1 "$out/run.log" | grep -q '^[0-9]* passed, [0-9]* failed$' || fail "the simulation stopped early (status $status)"
[ $status -eq 0 ] && tail -1 "$out/run.log" | grep -q '^[0-9]* passed, 0 failed$'
