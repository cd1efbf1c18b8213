#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
out=build/r4/unit
cells="tests/unit/frontend/kit.vlt $kit/primitives.v $kit/sky130_fd_sc_hd.v"
options="--binary --timing --assert -Wall -Wno-fatal -DFUNCTIONAL -DUNIT_DELAY=#0 -j 4"
mkdir -p $out

# Each bench is built twice: with every variable starting at 0, and with
# random start values, as a netlist starts.
build() {
    bench=$1
    shift
    for start in zero random; do
        extra=""
        if [ $start = random ]; then
            extra="--x-initial unique --x-assign unique"
        fi
        if ! verilator $options $extra $cells "$@" tests/unit/frontend/$bench.sv \
                --top-module $bench -Mdir $out/$bench.$start -o $bench > $out/$bench.$start.build.log 2>&1; then
            tail -20 $out/$bench.$start.build.log
            exit 1
        fi
    done
}

build registers_tb rtl/reset_sync.sv rtl/clock_gate.sv rtl/reset_control.sv rtl/axi_lite_slave.sv rtl/control_registers.sv
build ingest_tb rtl/clock_gate.sv rtl/pixel_ingest.sv rtl/frame_control.sv
build position_output_tb rtl/clock_gate.sv rtl/position_output.sv

# A run passes when it prints BENCH PASS and no failure, assertion or error.
passed=0
failed=0
for bench in registers_tb ingest_tb position_output_tb; do
    for start in zero random; do
        for seed in 1 2 3; do
            log=$out/$bench.$start.seed$seed.log
            status=0
            $out/$bench.$start/$bench +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed > $log 2>&1 || status=$?
            if [ $status -eq 0 ] && grep -q "^BENCH PASS" $log \
                    && ! grep -q -e "BENCH FAIL" -e "Assertion failed" -e "%Error" $log; then
                passed=$((passed + 1))
                echo "pass $bench $start start, seed $seed: $(grep -e "checks" $log)"
            else
                failed=$((failed + 1))
                echo "FAIL $bench $start start, seed $seed, see $log"
            fi
        done
    done
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
