#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

variant="${1:-clean}"
kit="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
work="build/tb/gating/$variant"
mkdir -p "$work"

# DESIGN SOURCES
# The faulty variants replace the top level by a changed copy, to show that the checks can fail.
sources=()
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
    late_enable)
        sed -e 's/\.enable(en_corr)/.enable(en_corr_late[2])/' \
            -e '/limpet_clock_gate u_gate_avg/i\    logic [2:0] en_corr_late;\n    always_ff @(posedge clk_core_root) en_corr_late <= {en_corr_late[1:0], en_corr};\n' \
            rtl/limpet.sv > "$work/limpet.sv"
        sources+=("$work/limpet.sv")
        ;;
    *)
        echo "unknown variant $variant"
        echo "0 passed, 1 failed"
        exit 1
        ;;
esac
for file in "${sources[@]}"; do
    [ -f "$file" ] || { echo "missing $file"; echo "0 passed, 1 failed"; exit 1; }
done

# BUILD
if ! verilator --binary --timing -Wno-fatal -j 3 --top-module limpet_gating_tb -Mdir "$work/obj" -o limpet_gating_tb \
        -DFUNCTIONAL -DUNIT_DELAY=#1 \
        tests/gating/limpet_gating_tb.sv tb/limpet_tb.sv "${sources[@]}" sim/sky130_sram_*.v \
        -v "$kit/primitives.v" -v "$kit/sky130_fd_sc_hd.v" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "0 passed, 1 failed"
    exit 1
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
