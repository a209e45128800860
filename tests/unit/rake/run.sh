#!/usr/bin/env bash
# Rake unit testbench: builds the bench in Verilator and runs every scenario
# against the reference model. Prints PASS or FAIL. Usage: run.sh [RTL_DIR]
set -u
cd "$(dirname "$0")/../../.."
root=$(pwd)
rtl=${1:-$root/rtl}
build=${RAKE_BUILD:-build/rake/bench}

rm -rf "$build"
mkdir -p "$build"
if ! verilator --binary --timing -j 2 -Wno-fatal --assert \
    --top tb_rake --Mdir "$build" -o sim \
    "$rtl/demod_pkg.sv" "$root/model/rake_model_pkg.sv" "$rtl/short_pn_gen.sv" \
    "$rtl/timebase.sv" "$rtl/long_code_gen.sv" \
    "$rtl/finger_timing.sv" "$rtl/finger_datapath.sv" "$rtl/finger_loops.sv" "$rtl/finger.sv" \
    "$rtl/combiner_pc.sv" "$rtl/combiner_tracking.sv" "$rtl/combiner.sv" "$rtl/rake.sv" \
    tests/unit/rake/bench_clock_gate.sv tests/unit/rake/tb_rake.sv > "$build/build.log" 2>&1; then
  echo "FAIL (build, see $build/build.log)"
  exit 1
fi
if timeout 3600 "$build/sim" > "$build/sim.log" 2>&1 && grep -q "^PASS" "$build/sim.log"; then
  grep -E "PASS$|passed" "$build/sim.log"
  echo "PASS"
  exit 0
fi
grep -E "ERROR|FAIL|passed|Assertion|rror" "$build/sim.log" | head -20
echo "FAIL (see $build/sim.log)"
exit 1
