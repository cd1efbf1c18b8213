#!/bin/sh
# Lints the lattice fitter and runs its testbench under build/r2/unit.
set -e
cd "$(dirname "$0")/../../.."
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
out=build/r2/unit/lattice_fitter
rtl="rtl/lattice_fitter.sv rtl/lattice_indexer.sv rtl/normal_sums.sv rtl/lattice_solver.sv
     rtl/serial_multiplier.sv rtl/serial_divider.sv rtl/clock_gate.sv"
cells="tests/unit/lattice_fitter/kit.vlt $kit/primitives.v $kit/sky130_fd_sc_hd.v"
defines="-DFUNCTIONAL -DUNIT_DELAY=#0"
mkdir -p $out

verilator --lint-only -Wall $defines $cells $rtl --top-module lattice_fitter

verilator --binary --timing --assert -Wno-fatal -j 4 $defines -Itests/cases -Itests/unit/lattice_fitter $cells $rtl \
    tests/unit/lattice_fitter/lattice_fitter_tb.sv --top-module lattice_fitter_tb \
    -Mdir $out -o lattice_fitter_tb > $out/build.log 2>&1 || { tail -30 $out/build.log; exit 1; }

verilator --binary --timing --assert -Wno-fatal -j 4 $defines -Itests/unit/lattice_fitter rtl/lattice_solver.sv \
    rtl/serial_multiplier.sv rtl/serial_divider.sv tests/unit/lattice_fitter/lattice_solver_tb.sv \
    --top-module lattice_solver_tb -Mdir $out/solver -o lattice_solver_tb > $out/solver_build.log 2>&1 \
    || { tail -30 $out/solver_build.log; exit 1; }

$out/lattice_fitter_tb > $out/run.log 2>&1 || true
$out/solver/lattice_solver_tb > $out/solver_run.log 2>&1 || true
grep -E "FIGURE|BENCH|outcome" $out/run.log $out/solver_run.log
grep -q "^BENCH PASS" $out/run.log
grep -q "^BENCH PASS" $out/solver_run.log
