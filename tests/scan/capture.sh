#!/usr/bin/env bash
# Scan capture test of a routed netlist with the layout's delays, from the
# project root:
#   SIMULATOR="COMMAND" tests/scan/capture.sh NETLIST OUT [+PLUSARG...]
# COMMAND is the simulator's command up to its file list option (tools/capture.mk
# sets it). It annotates the layout's SDF on tb_scan_capture.dut and
# OUT/unit.sdf, which this script writes, on tb_scan_capture.reference, and
# writes the timing-check reports to OUT/timing_checks.txt, in steps of
# TIMING_CHECK_UNIT_FS. UNKNOWN_FLOPS names the list of flops left out
# (tests/scan/capture_unknown.txt), ONE_VALUE_FLOPS the list of flops that
# take one value (tests/scan/capture_one_value.txt) and PATTERNS the pattern
# file of tests/scan/capture_patterns.py. OUT/captures.txt gets what each
# chain flop captured, for tests/scan/capture_coverage.tcl.
set -u
cd "$(dirname "$0")/../.."

netlist=${1:-}
out=${2:-}
shift 2 2> /dev/null
unknown=${UNKNOWN_FLOPS:-tests/scan/capture_unknown.txt}
one_value=${ONE_VALUE_FLOPS:-tests/scan/capture_one_value.txt}
patterns=${PATTERNS:-}
kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"

verdict() {
  if [ "$1" = PASS ]; then
    echo "PASS scan_capture $netlist"
    echo "1 passed, 0 failed"
    exit 0
  fi
  echo "FAIL scan_capture $netlist: $2"
  echo "0 passed, 1 failed"
  exit 1
}

[ -n "$out" ] || verdict FAIL "usage: tests/scan/capture.sh NETLIST OUT [+PLUSARG...]"
[ -n "${SIMULATOR:-}" ] || verdict FAIL "SIMULATOR is not set"
[ -n "${TIMING_CHECK_UNIT_FS:-}" ] || verdict FAIL "TIMING_CHECK_UNIT_FS is not set"
for tool in tclsh "${SIMULATOR%% *}"; do
  command -v "$tool" > /dev/null || verdict FAIL "$tool is not installed"
done
[ -f "$netlist" ] || verdict FAIL "no netlist"
[ -f "$patterns" ] || verdict FAIL "no pattern file (PATTERNS)"
[ -d "$kit/sg13g2_stdcell/verilog" ] || verdict FAIL "no cell models in $kit"

rm -rf "$out"
mkdir -p "$out"
cp "$netlist" "$out/netlist.v"

# chain order, flop map and the reference's delays
tclsh scripts/scan_chains.tcl "$out/netlist.v" "$out/lengths.txt" "$out/order.txt" > "$out/chains.log" 2>&1 ||
  { cat "$out/chains.log"; verdict FAIL "chain structure, see $out/chains.log"; }
tclsh tests/scan/capture_inputs.tcl "$out/netlist.v" "$out/order.txt" "$unknown" "$one_value" "$out/flops.txt" "$out/unit.sdf" \
  > "$out/inputs.log" 2>&1
inputs_status=$?
cat "$out/inputs.log"
[ "$inputs_status" -eq 0 ] || verdict FAIL "flop list, see $out/inputs.log"

{
  echo tests/scan/tb_scan_capture.sv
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
timeout 7200 $SIMULATOR "$out/files.f" "+flop_map=$out/flops.txt" "+pattern_file=$patterns" \
  "+capture_report=$out/captures.txt" "$@" > "$out/run.log" 2>&1
status=$?
echo "simulation $(($(date +%s) - start)) s, exit $status"

grep -e '^ERROR' "$out/run.log" | head -40
grep -e '^captures' -e '^flops' -e '^compared flops' -e '^outputs' -e '^scan_out delay' "$out/run.log"

# timing checks of the netlist under test, those of a capture edge apart
checks="$out/timing_checks.txt"
[ -f "$checks" ] || verdict FAIL "no timing-check report $checks"
awk -F '\t' -v log_file="$out/run.log" -v scale="$TIMING_CHECK_UNIT_FS" '
  BEGIN {
    while ((getline line < log_file) > 0) {
      if (line ~ /^capture edge /) { split(line, word, " "); edge[++edges] = word[5] }
    }
    scale *= 1e-6
  }
  NR == 1 && $0 != "t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by" { bad = "header " $0; exit 1 }
  NR > 1 && NF != 8 { bad = "line " NR; exit 1 }
  NR > 1 && $2 !~ /^tb_scan_capture\.dut\./ { reference++ }
  NR > 1 && $2 ~ /^tb_scan_capture\.dut\./ {
    all++
    for (k = 1; k <= edges; k++) {
      if ($5 * scale >= edge[k] && $5 * scale < edge[k] + 20) { at_capture++; kind[$4]++; break }
    }
  }
  END {
    if (NR == 0) bad = "empty report"
    if (bad != "") { print "timing checks: cannot parse the " bad; exit 1 }
    if (!edges) { print "timing checks: no capture edge in " log_file; exit 1 }
    printf "timing check violations of the netlist: %d, %d at capture edges", all, at_capture
    for (name in kind) printf ", %s %d", name, kind[name]
    printf "; of the reference: %d\n", reference
  }' "$checks" || verdict FAIL "timing-check report, see $checks"

bench=$(grep -e '^PASS tb_scan_capture' -e '^FAIL tb_scan_capture' "$out/run.log" | head -1)
echo "${bench:-FAIL tb_scan_capture: no verdict, see $out/run.log}"
if [ "$status" -ne 0 ] || [ "${bench%% *}" != PASS ]; then
  verdict FAIL "capture, see $out/run.log"
fi
verdict PASS
