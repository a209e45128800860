#!/usr/bin/env bash
# Unit tests of the clocking, receive FIFO, time base and SRAM wrappers.
# Usage, from the project root: tests/unit/clocking/run.sh [bench ...]
# UNIT_OUT names the build folder, UNIT_RTL another RTL folder and
# UNIT_PLUSARGS the benches' plusargs.
set -u
cd "$(dirname "$0")/../../.."

kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"
cells="$kit/sg13g2_stdcell/verilog"
srams="$kit/sg13g2_sram/verilog"
out=${UNIT_OUT:-build/clocking/unit}
rtl=${UNIT_RTL:-rtl}
here=tests/unit/clocking
benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(tb_rx_fifo tb_timebase tb_clock_switch tb_sram_wrappers)
fi

sources() {
  case "$1" in
    tb_rx_fifo)
      echo "$rtl/demod_pkg.sv" "$rtl/rx_fifo.sv" "$rtl/reg_file.sv" "$rtl/reset_sync.sv" "$rtl/sync_cell.sv" ;;
    tb_timebase)
      echo "$rtl/demod_pkg.sv" "$rtl/timebase.sv" ;;
    tb_clock_switch)
      echo "$rtl/clock_mux_glitchfree.sv" "$rtl/clock_switch.sv" "$rtl/reset_sync.sv" "$rtl/sync_cell.sv" \
        "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" ;;
    tb_sram_wrappers)
      echo "$rtl/sram_se.sv" "$rtl/sram_di.sv" "$rtl/sram_sm.sv" "$rtl/sram_pm.sv" \
        "$srams"/RM_IHPSG13_1P_512x32_c2_bm_bist.v "$srams"/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
        "$srams"/RM_IHPSG13_2P_256x32_c2_bm_bist.v "$srams"/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
        "$srams"/RM_IHPSG13_1P_core_behavioral_bm_bist.v "$srams"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v ;;
    *)
      return 1 ;;
  esac
}

passed=0
failed=0
mkdir -p "$out"
for bench in "${benches[@]}"; do
  if ! files=$(sources "$bench"); then
    echo "FAIL $bench: no such bench"
    failed=$((failed + 1))
    continue
  fi
  # shellcheck disable=SC2086
  if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
      --top-module "$bench" -Mdir "$out/$bench" "$here/$bench.sv" $files > "$out/$bench.build.log" 2>&1; then
    echo "FAIL $bench: build failed, see $out/$bench.build.log"
    failed=$((failed + 1))
    continue
  fi
  # shellcheck disable=SC2086
  timeout 300 "$out/$bench/V$bench" ${UNIT_PLUSARGS:-} > "$out/$bench.log" 2>&1
  if grep -q "^PASS $bench" "$out/$bench.log" && ! grep -q -e "^FAIL" -e "^ERROR" -e "%Error" "$out/$bench.log"; then
    echo "PASS $bench"
    passed=$((passed + 1))
  else
    grep -e "^ERROR" -e "^FAIL" -e "%Error" "$out/$bench.log" | head -5
    echo "FAIL $bench: see $out/$bench.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
