#!/usr/bin/env bash
set -uo pipefail

# A variant that names a directory builds the design from the RTL files in it, and corr_dwell_busy builds a changed
# copy of limpet_seq.sv. Either can show that the checks fail.
variant="${1:-clean}"
rtl=rtl
changed=""
sed_script=()
if [ -d "$variant" ]; then
    rtl="$(cd "$variant" && pwd)"
    variant=folder
fi
cd "$(dirname "$0")/../.."
kit="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
case "$variant" in
    clean | folder)
        ;;
    corr_dwell_busy)
        changed=rtl/limpet_seq.sv
        sed_script=(-e 's/(corr_run & ~corr_started)/corr_run/')
        ;;
    *)
        echo "unknown variant $variant"
        echo "0 passed, 1 failed"
        exit 1
        ;;
esac
work="${WORK:-build/tb/lags32}/$variant"
mkdir -p "$work"

# DESIGN SOURCES
sources=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
    if [ "$file" = "$changed" ]; then
        sed "${sed_script[@]}" "$file" > "$work/$(basename "$file")"
        if cmp -s "$file" "$work/$(basename "$file")"; then
            echo "variant $variant changed nothing in $file"
            echo "0 passed, 1 failed"
            exit 1
        fi
        sources+=("$work/$(basename "$file")")
    elif [ ! -f "$rtl/$(basename "$file")" ]; then
        echo "no $(basename "$file") in $rtl"
        echo "0 passed, 1 failed"
        exit 1
    else
        sources+=("$rtl/$(basename "$file")")
    fi
done

# BUILD
# The block's parameter reaches the RTL only through the bench's BENCH_LAGS.
if ! verilator --binary --timing -Wno-fatal -j "${THREADS:-2}" --top-module limpet_tb -Mdir "$work/obj" \
        -o limpet_tb -DFUNCTIONAL -DUNIT_DELAY=#1 -DBENCH_LAGS=32 \
        tb/limpet_tb.sv "${sources[@]}" sim/sky130_sram_*.v \
        -v "$kit/primitives.v" -v "$kit/sky130_fd_sc_hd.v" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "0 passed, 1 failed"
    exit 1
fi

# RUNS
# workload and axi hold the records and the ID register to LAGS = 32, busy_fall the drain of a one-link sweep.
passed=0
failed=0
for test in busy_fall workload axi; do
    "$work/obj/limpet_tb" +test=$test +cases="$PWD/tests/cases" +period_ns=13.333 > "$work/$test.log" 2>&1
    status=$?
    grep -E "^(BENCH|$test:)" "$work/$test.log" | sed "s/^BENCH/$test: BENCH/"
    run_passed=$(grep -c '^BENCH PASS' "$work/$test.log")
    run_failed=$(grep -c '^BENCH FAIL' "$work/$test.log")
    if [ "$status" -ne 0 ] || [ $((run_passed + run_failed)) -eq 0 ]; then
        echo "$test: simulation ended with status $status"
        run_failed=$((run_failed + 1))
    fi
    passed=$((passed + run_passed))
    failed=$((failed + run_failed))
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
