#!/bin/sh
# Runs the sequencer and averager unit bench under Icarus from the repository root.
set -e
build=build/rtl_seq
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p $build

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s limpet_avg_tb -o $build/limpet_avg_tb.vvp \
    $cells/primitives.v $cells/sky130_fd_sc_hd.v \
    sim/sky130_sram_1kbyte_1rw1r_32x256_8.v \
    rtl/limpet_reset_sync.sv rtl/limpet_clock_gate.sv rtl/limpet_seq.sv rtl/limpet_avg.sv rtl/limpet_sram_avg.sv \
    tests/units/limpet_avg_tb.sv

vvp -n $build/limpet_avg_tb.vvp | tee $build/limpet_avg_tb.log
grep -q "UNIT PASS" $build/limpet_avg_tb.log
! grep -q "ERROR" $build/limpet_avg_tb.log
