#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
out=build/r1/unit
# The reference's loops would be unrolled whole at the default count, which
# takes more memory than the machine has.
options="--binary --timing --assert -Wall -Wno-fatal --unroll-count 16 --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY=#0 -j 4 -Itests/cases"
sources="tests/unit/correlator/kit.vlt -v $kit/primitives.v -v $kit/sky130_fd_sc_hd.v \
    $sram/sky130_sram_1kbyte_1rw1r_32x256_8.v $sram/sky130_sram_2kbyte_1rw1r_32x512_8.v \
    rtl/clock_gate.sv rtl/signature_crc.sv rtl/template_tile.sv rtl/correlator.sv \
    rtl/frame_bank.sv rtl/map_bank.sv tests/unit/correlator/correlator_tb.sv"
model=$(sed -n 's/^localparam int CASE_ORIENTATIONS = \([0-9]*\);/\1/p' tests/cases/cases.svh)
failed=0
mkdir -p $out

# Each orientation count is built with every variable starting at 0, and with
# random start values, as a netlist starts.
build() {
    name=$1
    orientations=$2
    extra=$3
    if ! verilator $options $extra $sources -GORIENTATIONS=$orientations \
            --top-module correlator_tb -Mdir $out/$name -o correlator_tb > $out/$name.build.log 2>&1; then
        tail -20 $out/$name.build.log
        exit 1
    fi
}

# The SRAM models print every access, so only the bench's own lines are shown.
run() {
    name=$1
    shift
    log=$out/$name.log
    $out/$name/correlator_tb "$@" > $log 2>&1 || true
    grep -E "BENCH|FIGURE|%Error" $log || true
    if [ "$(grep -E 'BENCH (PASS|FAIL)' $log | tail -1)" != "BENCH PASS" ] || grep -q -E "BENCH FAIL|%Error" $log; then
        echo "$name: FAILED, see $log"
        failed=1
    fi
}

for orientations in 4 $model; do
    build k$orientations.zero $orientations ""
    build k$orientations.random $orientations "--x-initial unique --x-assign unique"
    run k$orientations.zero
    run k$orientations.random +verilator+rand+reset+2 +verilator+seed+7
done
run k$model.zero +cases
exit $failed
