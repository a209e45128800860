#!/usr/bin/env bash
# Searcher unit testbench in Verilator, for each correlator count, with the
# kit's models behind the SRAM and clock-gate wrappers.
# Usage, from anywhere: tests/unit/searcher/run.sh [RTL_DIR]
# SEARCH_COUNTS lists the correlator counts, SEARCH_MODEL another model
# folder, SEARCH_BUILD the build folder and SEARCH_PLUSARGS the bench's
# plusargs.
set -u
cd "$(dirname "$0")/../../.."
root=$(pwd)
rtl=${1:-$root/rtl}
model=${SEARCH_MODEL:-$root/model}
kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"
build=${SEARCH_BUILD:-build/searcher/bench}
counts=${SEARCH_COUNTS:-"16 17 24 32"}
status=0
passed=0
failed=0

sources=(
  "$rtl/demod_pkg.sv" "$model/searcher_model_pkg.sv" "$rtl/short_pn_gen.sv"
  "$rtl"/search_*.sv "$rtl/searcher.sv" "$rtl/clock_gate.sv" "$rtl/sram_se.sv"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  tests/unit/searcher/tb_searcher.sv
)

mkdir -p "$build"
for count in $counts; do
  dir=$build/nc$count
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
      -GNUM_CORRELATORS="$count" -GSEED="$count" --top tb_searcher --Mdir "$dir" -o sim \
      "${sources[@]}" > "$dir/build.log" 2>&1; then
    echo "NUM_CORRELATORS $count: FAIL (build, see $dir/build.log)"
    status=1
    failed=$((failed + 1))
    continue
  fi
  # shellcheck disable=SC2086
  timeout 1200 "$dir/sim" ${SEARCH_PLUSARGS:-} > "$dir/sim.log" 2>&1
  sim_status=$?
  grep -e '^duration' -e '^report interval' "$dir/sim.log"
  if [ $sim_status -eq 0 ] && grep -q "^PASS" "$dir/sim.log"; then
    echo "NUM_CORRELATORS $count: PASS ($(grep '^NUM_CORRELATORS' "$dir/sim.log"))"
    passed=$((passed + 1))
  else
    echo "NUM_CORRELATORS $count: FAIL (see $dir/sim.log)"
    grep -m 5 -E "ERROR|FAIL|%Error" "$dir/sim.log"
    status=1
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
if [ $status -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit $status
