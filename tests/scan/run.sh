#!/usr/bin/env bash
# Scan shift test of a layout netlist, from the project root:
#   SIMULATOR="COMMAND" tests/scan/run.sh [NETLIST]
# NETLIST defaults to build/demod/3_place.v. COMMAND is the simulator's
# command up to its file list option (tools/tests.mk sets it), and the chain
# lengths follow the file list as plusargs. The netlist runs with the kit's
# cell and SRAM models. Output goes to build/scan/NAME/, after the netlist,
# or to SCAN_OUT.
set -u
cd "$(dirname "$0")/../.."

netlist=${1:-build/demod/3_place.v}
kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"

verdict() {
  if [ "$1" = PASS ]; then
    echo "PASS scan_shift $netlist"
    echo "1 passed, 0 failed"
    exit 0
  fi
  echo "FAIL scan_shift $netlist: $2"
  echo "0 passed, 1 failed"
  exit 1
}

[ -n "${SIMULATOR:-}" ] || verdict FAIL "SIMULATOR is not set"
for tool in tclsh "${SIMULATOR%% *}"; do
  command -v "$tool" > /dev/null || verdict FAIL "$tool is not installed"
done
[ -f "$netlist" ] || verdict FAIL "no netlist"
[ -d "$kit/sg13g2_stdcell/verilog" ] || verdict FAIL "no cell models in $kit"

# a copy, so that a layout run in the meantime cannot change it
name=$(basename "$netlist" .v)
out=${SCAN_OUT:-build/scan/$name}
rm -rf "$out"
mkdir -p "$out"
cp "$netlist" "$out/netlist.v"

# chain order and lengths
tclsh scripts/scan_chains.tcl "$out/netlist.v" "$out/lengths.txt" "$out/order.txt" > "$out/chains.log" 2>&1
chains_status=$?
cat "$out/chains.log"
[ -s "$out/lengths.txt" ] || verdict FAIL "no chain lengths"

# bench, netlist and the kit's models of the cells and of the SRAMs it holds
{
  echo tests/scan/tb_scan_shift.sv
  echo "$out/netlist.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  for macro in $(sed -n 's/^ *\(RM_IHPSG13_[A-Za-z0-9_]*\) .*/\1/p' "$out/netlist.v" | sort -u); do
    echo "$kit/sg13g2_sram/verilog/$macro.v"
  done
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
} > "$out/files.f"

start=$(date +%s)
timeout 1800 $SIMULATOR "$out/files.f" $(cat "$out/lengths.txt") > "$out/run.log" 2>&1
status=$?
echo "simulation $(($(date +%s) - start)) s, exit $status"

grep -e '^ERROR' "$out/run.log" | head -12
grep -e '^chain' -e '^shift' "$out/run.log"
bench=$(grep -e '^PASS tb_scan_shift' -e '^FAIL tb_scan_shift' "$out/run.log" | head -1)
echo "${bench:-FAIL tb_scan_shift: no verdict, see $out/run.log}"
if [ "$chains_status" -ne 0 ]; then
  verdict FAIL "chain structure, see $out/chains.log"
fi
if [ "$status" -ne 0 ] || [ "${bench%% *}" != PASS ]; then
  verdict FAIL "shift, see $out/run.log"
fi
verdict PASS
