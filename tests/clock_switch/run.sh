#!/usr/bin/env bash
# Clock-switch test of the whole block, from the project root:
#   tests/clock_switch/run.sh [--rtl DIR] [--release R] [--out DIR]
#                                              runs the RTL in Verilator
#   tests/clock_switch/run.sh --files-only     writes the RTL's file list
#   SIMULATOR="COMMAND" tests/clock_switch/run.sh --netlist FILE --out DIR [--release R] [+PLUSARG...]
#                                              runs a flat netlist
# A file list holds the bench, the design, the kit's cell and SRAM models and
# the defines. The RTL comes from rtl/ unless --rtl names another folder,
# such as a patched copy. --release gives the release under test, 1.2 (the
# default), 1.3, 1.4 or demod24, whose ID the register replies must carry.
# For a netlist, COMMAND is the simulator's command up to its file list
# option (tools/tests.mk sets it, with the layout's delays if any), and the
# run's files go to DIR. The kit's flip-flop models do not load in Verilator
# 5.046, so a netlist runs in the simulator only.
set -u
cd "$(dirname "$0")/../.."

files_only=0
netlist=
rtl=rtl
release=1.2
out=build/clock_switch/rtl
plusargs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --files-only) files_only=1; shift ;;
    --netlist) netlist=$2; shift 2 ;;
    --rtl) rtl=${2%/}; shift 2 ;;
    --release) release=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    +*) plusargs+=("$1"); shift ;;
    *) echo "FAIL tb_demod_clock_switch: unknown option $1"; exit 1 ;;
  esac
done

verdict() {
  if [ "$1" = PASS ]; then
    echo "PASS tb_demod_clock_switch"
    echo "1 passed, 0 failed"
    exit 0
  fi
  echo "FAIL tb_demod_clock_switch: $2"
  echo "0 passed, 1 failed"
  exit 1
}

case "$release" in
  1.2) plusargs+=(+block_id=0de70001) ;;
  1.3) plusargs+=(+block_id=0de70002) ;;
  1.4) plusargs+=(+block_id=0de70011) ;;
  demod24) plusargs+=(+block_id=0de71801) ;;
  *) verdict FAIL "no ID known for release $release" ;;
esac

kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"
cells="$kit/sg13g2_stdcell/verilog"
srams="$kit/sg13g2_sram/verilog"
mkdir -p "$out"
list="$out/files.f"

if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || verdict FAIL "no netlist $netlist"
  tclsh tests/clock_switch/probes.tcl "$netlist" "$out/probes.svh" || verdict FAIL "no probes in $netlist"
elif [ ! -f "$rtl/demod.sv" ]; then
  verdict FAIL "no RTL in $rtl"
fi

{
  if [ -n "$netlist" ]; then
    echo -DNETLIST
    echo "+incdir+$out"
  fi
  echo -DFUNCTIONAL
  echo tests/clock_switch/tb_demod_clock_switch.sv
  if [ -n "$netlist" ]; then
    echo "$netlist"
  else
    echo "$rtl/demod_pkg.sv"
    ls "$rtl"/*.sv | grep -v -e /demod_pkg.sv
  fi
  echo "$cells/sg13g2_stdcell.v"
  echo "$cells/sg13g2_udp.v"
  ls "$srams"/RM_IHPSG13_*_c2_bm_bist.v "$srams"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    "$srams"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
} > "$list"

if [ "$files_only" -eq 1 ]; then
  echo "$list"
  exit 0
fi

log="$out/run.log"
start=$(date +%s)
if [ -n "$netlist" ]; then
  [ -n "${SIMULATOR:-}" ] || verdict FAIL "SIMULATOR is not set"
  command -v "${SIMULATOR%% *}" > /dev/null || verdict FAIL "${SIMULATOR%% *} is not installed"
  timeout 3600 $SIMULATOR "$list" "${plusargs[@]}" > "$log" 2>&1
else
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
    --top-module tb_demod_clock_switch -Mdir "$out/obj" -f "$list" > "$out/build.log" 2>&1 ||
    verdict FAIL "build failed, see $out/build.log"
  timeout 3600 "$out/obj/Vtb_demod_clock_switch" "${plusargs[@]}" > "$log" 2>&1
fi
status=$?
echo "simulation $(($(date +%s) - start)) s, exit $status, log $log"

echo "release $release, ${netlist:-RTL of $rtl}"
grep -e '^ERROR' "$log" | head -10
grep -e '^reset case .* FAIL' "$log"
grep -e '^switches' -e '^mux output' -e '^delay' -e '^register' -e '^samples' -e '^FIFO' -e '^reset cases' "$log"
if [ "$status" -eq 0 ] && grep -q '^PASS tb_demod_clock_switch' "$log" && ! grep -q -e '^ERROR' -e '^FAIL' -e '%Error' "$log"; then
  verdict PASS
fi
verdict FAIL "see $log"
