#!/bin/sh
# Unit testbench of the command and result ports in Verilator.
# Usage: tests/unit/ports/run.sh [RTL_DIR] [SEEDS] [RELEASE]
# RELEASE, 1.2 (the default), 1.3, 1.4 or demod24, gives the ID that
# register 0 must read.
# Prints PASS or FAIL and exits non-zero on FAIL.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${1:-$root/rtl}
seeds=${2:-"1 2 3 4"}
release=${3:-1.2}
work=${PORTS_BUILD:-$root/build/ports/sim}

case "$release" in
  1.2) block_id=0de70001 ;;
  1.3) block_id=0de70002 ;;
  1.4) block_id=0de70011 ;;
  demod24) block_id=0de71801 ;;
  *) echo "FAIL (no ID known for release $release)"; exit 1 ;;
esac

mkdir -p "$work"
rm -rf "$work/obj"

if ! verilator --binary --timing --timescale 1ns/1ps --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module ports_tb -Mdir "$work/obj" \
    "$rtl/demod_pkg.sv" "$rtl/cmd_port.sv" "$rtl/reg_file.sv" "$rtl/res_port.sv" \
    "$rtl/pc_port.sv" "$here/../rake/bench_clock_gate.sv" "$here/ports_tb.sv" >"$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "FAIL (build)"
  exit 1
fi

result=PASS
for seed in $seeds; do
  log="$work/run_$seed.log"
  "$work/obj/Vports_tb" "+seed=$seed" "+block_id=$block_id" >"$log" 2>&1
  status=$?
  echo "seed $seed"
  grep -E '^(ERROR|LATENCY|SUMMARY)|%Error' "$log" | head -20
  if [ "$status" -ne 0 ] || ! grep -qx 'PASS' "$log" || grep -q '%Error' "$log"; then
    result=FAIL
  fi
done

echo "$result"
[ "$result" = PASS ]
