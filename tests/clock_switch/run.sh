#!/usr/bin/env bash
# Clock-switch test of the whole block, from the project root:
#   tests/clock_switch/run.sh                    runs the RTL in Verilator
#   tests/clock_switch/run.sh --files-only       writes the RTL's file list
#   tests/clock_switch/run.sh --netlist FILE --net NAME
#                                                writes a netlist's file list,
#                                                NAME being the mux output net
#                                                below dut
# A file list holds the bench, the design, the kit's cell and SRAM models and
# the defines, for the simulator. The kit's flip-flop models do not load in
# Verilator 5.046, so a netlist runs in the simulator only. Until every unit
# of rtl/demod.sv exists, a missing one is taken from the stand-ins in
# build/clocking/standins/, which are never committed.
set -u
cd "$(dirname "$0")/../.."

files_only=0
netlist=
net=
while [ $# -gt 0 ]; do
  case "$1" in
    --files-only) files_only=1; shift ;;
    --netlist) netlist=$2; files_only=1; shift 2 ;;
    --net) net=$2; shift 2 ;;
    *) echo "FAIL: unknown option $1"; exit 1 ;;
  esac
done

kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"
cells="$kit/sg13g2_stdcell/verilog"
srams="$kit/sg13g2_sram/verilog"
mode=rtl
[ -n "$netlist" ] && mode=netlist
out="build/clocking/clock_switch/$mode"
mkdir -p "$out"
list="$out/files.f"

{
  if [ -n "$netlist" ]; then
    echo -DNETLIST
    echo "-DCLK_MUX_NET=dut.$net"
  fi
  echo -DFUNCTIONAL
  echo tests/clock_switch/tb_demod_clock_switch.sv
  if [ -n "$netlist" ]; then
    echo "$netlist"
  else
    echo rtl/demod_pkg.sv
    for unit in $(sed -n 's/^  \([a-z_0-9]*\) \(#\|u_\).*/\1/p' rtl/demod.sv | sort -u); do
      if [ -f "rtl/$unit.sv" ]; then
        :
      elif [ -f "build/clocking/standins/$unit.sv" ]; then
        echo "build/clocking/standins/$unit.sv"
      else
        echo "MISSING $unit"
      fi
    done
    ls rtl/*.sv | grep -v -e demod_pkg.sv
  fi
  echo "$cells/sg13g2_stdcell.v"
  echo "$cells/sg13g2_udp.v"
  ls "$srams"/RM_IHPSG13_*_c2_bm_bist.v "$srams"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    "$srams"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
} > "$list"

if grep -q '^MISSING' "$list"; then
  echo "FAIL tb_demod_clock_switch: no source for $(grep '^MISSING' "$list" | cut -d' ' -f2 | tr '\n' ' ')"
  exit 1
fi
if [ -n "$netlist" ] && [ -z "$net" ]; then
  echo "FAIL: --netlist needs --net"
  exit 1
fi
if [ "$files_only" -eq 1 ]; then
  echo "$list"
  exit 0
fi

log="$out/run.log"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  --top-module tb_demod_clock_switch -Mdir "$out/obj" -f "$list" > "$out/build.log" 2>&1 ||
  { echo "FAIL tb_demod_clock_switch: build failed, see $out/build.log"; exit 1; }
timeout 3600 "$out/obj/Vtb_demod_clock_switch" > "$log" 2>&1

grep -v '^ok' "$log" | grep -e '^ERROR' | head -10
grep -e '^switches' -e '^mux output' -e '^register' -e '^samples' -e '^FIFO' "$log"
if grep -q '^PASS tb_demod_clock_switch' "$log" && ! grep -q -e '^ERROR' -e '^FAIL' -e '%Error' "$log"; then
  echo "PASS tb_demod_clock_switch"
  echo "1 passed, 0 failed"
else
  echo "FAIL tb_demod_clock_switch: see $log"
  echo "0 passed, 1 failed"
  exit 1
fi
