#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

variant="${1:-clean}"
kit="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
work="${WORK:-build/tb/schedule}/$variant"
mkdir -p "$work"

# DESIGN SOURCES
# The other variants build a changed copy of one RTL file, to show that the checks can fail.
changed=""
sed_script=()
case "$variant" in
    clean)
        ;;
    gates_on)
        changed=rtl/limpet.sv
        sed_script=(-e 's/\.enable(en_avg)/.enable(1'"'"'b1)/' -e 's/\.enable(en_cal)/.enable(1'"'"'b1)/')
        ;;
    avg_selects_on)
        changed=rtl/limpet.sv
        sed_script=(-e 's/\.write_en(en_avg & avg_write_en\[SET\])/.write_en(en_avg \& avg_write_en[SET] | (index == 5))/'
                    -e 's/\.read_en(avg_side | corr_side)/.read_en(avg_side | corr_side | (index == 2))/')
        ;;
    corr_gate_on)
        changed=rtl/limpet.sv
        sed_script=(-e 's/\.enable(en_corr)/.enable(1'"'"'b1)/')
        ;;
    corr_request_on)
        changed=rtl/limpet_seq.sv
        sed_script=(-e 's/en_corr <= force_on | corr_window/en_corr <= 1'"'"'b1 | corr_window/')
        ;;
    ct_read_on)
        changed=rtl/limpet.sv
        sed_script=(-e 's/\.read_en(ct_read_en\[index\])/.read_en(ct_read_en[index] | (index == 1))/')
        ;;
    tag_bit)
        changed=rtl/limpet_cal.sv
        sed_script=(-e 's/^    assign out_tag = link_tag;/    logic [TAG_WIDTH-1:0] link_stored;\n\n    assign link_tag = link_stored ^ (TAG_WIDTH'"'"'(1) << 24);\n    assign out_tag = link_tag;/'
                    -e 's/^            link_tag <= in_tag;/            link_stored <= in_tag;\n        end else begin\n            link_stored <= link_tag;/')
        ;;
    *)
        echo "unknown variant $variant"
        echo "0 passed, 1 failed"
        exit 1
        ;;
esac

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
    else
        sources+=("$file")
    fi
done

# BUILD
if ! verilator --binary --timing -Wno-fatal -j "${THREADS:-2}" --top-module limpet_schedule_tb -Mdir "$work/obj" \
        -o limpet_schedule_tb -DFUNCTIONAL -DUNIT_DELAY=#1 -DSCHEDULE_INSIDE \
        tests/schedule/limpet_schedule_tb.sv tb/limpet_tb.sv "${sources[@]}" sim/sky130_sram_*.v \
        -v "$kit/primitives.v" -v "$kit/sky130_fd_sc_hd.v" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "0 passed, 1 failed"
    exit 1
fi

# RUNS
passed=0
failed=0
for test in workload partial; do
    "$work/obj/limpet_schedule_tb" +test=$test +period_ns=13.333 > "$work/$test.log" 2>&1
    status=$?
    grep -E '^(SCHEDULE|BENCH)' "$work/$test.log" | sed "s/^/$test: /"
    run_passed=$(grep -c '^SCHEDULE PASS' "$work/$test.log")
    run_failed=$(grep -c '^SCHEDULE FAIL' "$work/$test.log")
    if [ "$status" -ne 0 ] || [ $((run_passed + run_failed)) -eq 0 ]; then
        echo "$test: simulation ended with status $status"
        run_failed=$((run_failed + 1))
    fi
    passed=$((passed + run_passed))
    failed=$((failed + run_failed))
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
