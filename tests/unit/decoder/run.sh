#!/usr/bin/env bash
# Decoder unit testbench: builds the decoder with the kit's SRAM and clock
# gate models in Verilator and checks it against the reference model.
# Prints PASS or FAIL. Usage: run.sh [RTL_DIR] [SEED]
set -u
cd "$(dirname "$0")/../../.."
root=$(pwd)
rtl=${1:-$root/rtl}
seed=${2:-1}
build=${DECODER_BUILD:-build/decoder/bench}
kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"

rm -rf "$build"
mkdir -p "$build"
if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
    --top-module tb_decoder --Mdir "$build" -o sim \
    "$rtl/demod_pkg.sv" "$root/model/decoder_model_pkg.sv" \
    "$rtl/decoder.sv" "$rtl/decoder_regs.sv" "$rtl/deinterleaver.sv" \
    "$rtl/vit_control.sv" "$rtl/vit_branch.sv" "$rtl/vit_acs.sv" "$rtl/vit_regroup.sv" \
    "$rtl/vit_best.sv" "$rtl/vit_metric.sv" "$rtl/vit_path.sv" "$rtl/vit_traceback.sv" \
    "$rtl/vit_bits.sv" "$rtl/vit_reencode.sv" "$rtl/crc_check.sv" "$rtl/vit_packet.sv" \
    "$rtl/sram_di.sv" "$rtl/sram_sm.sv" "$rtl/sram_pm.sv" "$rtl/clock_gate.sv" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    tests/unit/decoder/tb_decoder.sv > "$build/build.log" 2>&1; then
  echo "FAIL (build, see $build/build.log)"
  exit 1
fi
if timeout 1800 "$build/sim" "+seed=$seed" > "$build/sim.log" 2>&1 \
    && grep -q "^PASS" "$build/sim.log" && ! grep -q -e "^ERROR" -e "%Error" "$build/sim.log"; then
  grep -E "^FIGURE|passed" "$build/sim.log"
  echo "PASS"
  exit 0
fi
grep -E "^ERROR|%Error|passed|FIGURE" "$build/sim.log" | head -20
echo "FAIL (see $build/sim.log)"
exit 1
