#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
    echo "$1"
    echo "0 passed, 1 failed"
    exit 1
}

variant="${1:-clean}"
case "$variant" in
    clean|forced_on|all_on|late_enable|netlist) ;;
    *) fail "unknown variant $variant" ;;
esac
kit="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
work="${GATING_WORK:-build/tb/gating}/$variant"
mkdir -p "$work"

# DESIGN SOURCES
# The faulty variants replace the top level by a changed copy, to show that the checks can fail.
sources=()
defines=()
for file in rtl/*.sv; do
    [ "$file" = rtl/limpet.sv ] || sources+=("$file")
done
case "$variant" in
    clean)
        sources+=(rtl/limpet.sv)
        ;;
    forced_on)
        sed 's/\.enable(en_avg)/.enable(1'"'"'b1)/' rtl/limpet.sv > "$work/limpet.sv"
        sources+=("$work/limpet.sv")
        ;;
    all_on)
        sed 's/\.enable(en_[a-z]*)/.enable(1'"'"'b1)/' rtl/limpet.sv > "$work/limpet.sv"
        sources+=("$work/limpet.sv")
        ;;
    late_enable)
        sed -e 's/\.enable(en_corr)/.enable(en_corr_late[2])/' \
            -e '/limpet_clock_gate u_gate_avg/i\    logic [2:0] en_corr_late;\n    always_ff @(posedge clk_core_root) en_corr_late <= {en_corr_late[1:0], en_corr};\n' \
            rtl/limpet.sv > "$work/limpet.sv"
        sources+=("$work/limpet.sv")
        ;;
    netlist)
        netlist="${2:-}"
        [ -n "$netlist" ] || fail "usage: run.sh netlist NETLIST"
        [ -f "$netlist" ] || fail "no netlist $netlist"
        sources=("$netlist")
        defines=(-DNETLIST "+incdir+$work")
        ;;
esac
for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done

# NETLIST PROBES
# Each region's gate is found by its instance name and its enable flop by the net on its Q pin.
# The flop's D pin carries the request, since the functional data input is selected while scan_en is 0.
if [ "$variant" = netlist ]; then
    awk '
        BEGIN { split("avg corr cal dop out", regions, " ") }
        /^ *sky130_fd_sc_hd__/ { text = ""; name = $2; open = 1 }
        open { text = text $0 }
        open && /\);/ {
            open = 0
            for (number = 1; number <= 5; number++) {
                region = regions[number]
                if (name == "\\u_gate_" region ".u_gate" && text ~ /\.GCLK\(/)
                    gate[region] = name
                if (text ~ ("\\.Q\\(en_" region "\\)")) {
                    drivers[region]++
                    if (text ~ /\.D\(/)
                        flop[region] = name
                }
            }
        }
        END {
            for (number = 1; number <= 5; number++) {
                region = regions[number]
                if (gate[region] == "" || flop[region] == "" || drivers[region] != 1) {
                    printf "// no gate or enable flop found for %s\n", region
                    continue
                }
                printf "assign gated_clock[%d] = bench.dut.%s .GCLK;\n", number - 1, gate[region]
                printf "assign enable[%d] = bench.dut.%s .Q;\n", number - 1, flop[region]
                printf "assign request[%d] = bench.dut.%s .D;\n", number - 1, flop[region]
            }
        }
    ' "$netlist" > "$work/gating_probes.svh"
    cat "$work/gating_probes.svh"
    [ "$(grep -c '^assign' "$work/gating_probes.svh")" -eq 15 ] || fail "gates or enable flops missing in $netlist"
fi

# BUILD
# Verilator takes no delay from the cells' primitives, so the netlist runs in zero delay.
# The model is compiled at -O1, which builds the netlist in less than half the time of the default for a little more run time.
if ! verilator --binary --timing -Wno-fatal -j 2 --top-module limpet_gating_tb -Mdir "$work/obj" -o limpet_gating_tb \
        -MAKEFLAGS OPT_FAST=-O1 -DFUNCTIONAL -DUNIT_DELAY=#1 "${defines[@]}" \
        tests/gating/limpet_gating_tb.sv tb/limpet_tb.sv "${sources[@]}" sim/sky130_sram_*.v \
        -v "$kit/primitives.v" -v "$kit/sky130_fd_sc_hd.v" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    fail "the bench could not be built"
fi

# RUN
"$work/obj/limpet_gating_tb" +test=workload +period_ns=13.333 > "$work/run.log" 2>&1
status=$?
grep -E '^(GATING|BENCH|FIGURE)' "$work/run.log"

passed=$(grep -c '^GATING PASS' "$work/run.log")
failed=$(grep -c '^GATING FAIL' "$work/run.log")
if [ "$status" -ne 0 ] || [ $((passed + failed)) -eq 0 ]; then
    echo "simulation ended with status $status"
    failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
