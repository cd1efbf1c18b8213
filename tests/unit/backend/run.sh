#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
out=build/r3/unit
cells="tests/unit/backend/kit.vlt $kit/primitives.v $kit/sky130_fd_sc_hd.v"
options="--binary --timing --assert -Wall -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY=#0 -j 4 -Itests/cases"
seed=${SEED:-1}
failed=0

build() {
    bench=$1
    shift
    verilator $options $cells "$@" tests/unit/backend/$bench.sv \
        --top-module $bench -Mdir $out/$bench -o $bench > $out/$bench.build.log 2>&1 \
        || { tail -20 $out/$bench.build.log; exit 1; }
}

# The SRAM models print every access, so only the bench's own lines are shown.
run() {
    bench=$1
    log=$out/$bench.seed$seed.log
    $out/$bench/$bench +seed=$seed > $log 2>&1 || true
    grep -E "BENCH|FIGURE|%Error" $log || true
    if [ "$(grep -E 'BENCH (PASS|FAIL)' $log | tail -1)" != "BENCH PASS" ] || grep -q -E "BENCH FAIL|%Error" $log; then
        echo "$bench: FAILED, see $log"
        failed=1
    fi
}

mkdir -p $out
build log_table_builder_tb $sram/sky130_sram_2kbyte_1rw1r_32x512_8.v rtl/log_bank.sv rtl/log_table_builder.sv
build peak_finder_tb $sram/sky130_sram_2kbyte_1rw1r_32x512_8.v rtl/map_bank.sv rtl/clock_gate.sv \
    rtl/signature_crc.sv rtl/peak_finder.sv
build bit_sampler_tb $sram/sky130_sram_1kbyte_1rw1r_32x256_8.v rtl/frame_bank.sv rtl/clock_gate.sv rtl/sample_axis.sv rtl/bit_sampler.sv
build window_decoder_tb $sram/sky130_sram_2kbyte_1rw1r_32x512_8.v rtl/log_bank.sv rtl/clock_gate.sv \
    rtl/log_table_builder.sv rtl/window_decoder.sv

for bench in log_table_builder_tb peak_finder_tb bit_sampler_tb window_decoder_tb; do
    run $bench
done
exit $failed
