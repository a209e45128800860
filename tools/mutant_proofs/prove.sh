#!/usr/bin/env bash
# Sequential equivalence from reset of a mutated RTL copy with the RTL as it
# stands: prove.sh NAME TOP OUT [WRAPPER.sv]
#
# NAME.patch beside this script holds the mutation, and NAME.job, where
# present, the job lines that this proof adds (a threads line there takes
# the place of PROOF_THREADS). PROOF_BASE=NAME2 applies NAME2.patch to both
# designs first, so that a proof can run on a copy that another proof has
# shown equal to the RTL. The golden is gatesyn's word-level reference of
# the RTL; the candidate is gatesyn's netlist of the patched copy, since
# eqcheck reads word cells in the golden only. The proof runs in mode reset
# (both designs from the end of the reset) with free registers, so that a
# mutated register may differ wherever nothing reads it. Only exit 0 of
# eqcheck passes.
set -euo pipefail

name=$1
top=$2
out=$3
wrapper=${4:-}
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
job=$here/$name.job
job_threads=
if [ -f "$job" ]; then
  job_threads=$(sed -n 's/^threads: *\([0-9][0-9]*\) *$/\1/p' "$job")
fi
threads=${job_threads:-${PROOF_THREADS:-4}}
base_patch=${PROOF_BASE:-}
label=$name${base_patch:+ over $base_patch}
budget=${PROOF_BUDGET_S:-1200}

platform_dir=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
sram_dir=${SRAM_DIR:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram}
libs=("$platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in ${SRAM_MACROS:-RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist \
  RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}; do
  libs+=("$sram_dir/lib/${macro}_slow_1p08V_125C.lib")
done
lib_options=()
for lib in "${libs[@]}"; do
  lib_options+=(--lib "$lib")
done

# golden copy of the RTL, with the patch that PROOF_BASE names, and the
# mutated copy of it
rm -rf "$out"
mkdir -p "$out/in" "$out/golden" "$out/mutant"
cp -r "$repo/rtl" "$out/golden/"
if [ -n "$base_patch" ]; then
  patch --quiet --forward --fuzz=0 -d "$out/golden" -p0 < "$here/$base_patch.patch"
fi
cp -r "$out/golden/rtl" "$out/mutant/"
patch --quiet --forward --fuzz=0 -d "$out/mutant" -p0 < "$here/$name.patch"
golden_files=("$out/golden/rtl/demod_pkg.sv")
mutant_files=("$out/mutant/rtl/demod_pkg.sv")
for file in "$out"/golden/rtl/*.sv; do
  base=$(basename "$file")
  [ "$base" = demod_pkg.sv ] && continue
  golden_files+=("$file")
  mutant_files+=("$out/mutant/rtl/$base")
done
if [ -n "$wrapper" ]; then
  golden_files+=("$here/$wrapper")
  mutant_files+=("$here/$wrapper")
fi

# golden reference and mutant netlist
gatesyn ref --top "$top" "${lib_options[@]}" --findings "$out/in/findings.txt" -o "$out/in/golden.v" \
  "${golden_files[@]}" > "$out/reference.log" 2>&1 || { tail "$out/reference.log"; exit 1; }
gatesyn --top "$top" "${lib_options[@]}" --same-polarity --threads "$threads" -o "$out/in/mutant.v" \
  "${mutant_files[@]}" > "$out/synthesis.log" 2>&1 || { tail "$out/synthesis.log"; exit 1; }

# The mutation must reach the netlist: a patch that no longer applies to
# the line it names fails above, and one whose change synthesis drops
# would prove nothing.
if cmp -s "$out/golden/rtl/$(sed -n 's/^+++ rtl\/\([^ \t]*\).*/\1/p' "$here/$name.patch")" \
  "$out/mutant/rtl/$(sed -n 's/^+++ rtl\/\([^ \t]*\).*/\1/p' "$here/$name.patch")"; then
  echo "FAIL $label: the patch changed nothing"
  exit 1
fi

library_list=$(printf "'%s', " "${libs[@]}")
reset_map=${PROOF_RESET:-"{rst_n: 0}"}
clock_list=${PROOF_CLOCKS:-"[clk]"}
printf '%s\n' \
  "input_paths:" \
  "  - ['in/golden.v', 'in/golden.v.boxes']" \
  "  - ['in/mutant.v', 'in/golden.v.boxes']" \
  "verilog_design1_top: '$top'" \
  "verilog_design2_top: '$top'" \
  "liberty_files: [${library_list%, }]" \
  "mode: reset" \
  "coarse_cells: true" \
  "clock: $clock_list" \
  "reset: $reset_map" \
  "reset_cycles: 2" \
  "report_json: report.json" \
  "log_file: eqcheck.log" \
  "trace_vcd: difference.vcd" \
  "budget_wall_s: $budget" \
  "threads: $threads" > "$out/job.yaml"
if [ -f "$job" ]; then
  sed '/^threads:/d' "$job" >> "$out/job.yaml"
fi

start=$(date +%s)
status=0
(cd "$(realpath "$out")" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
seconds=$(( $(date +%s) - start ))
grep -h -m 3 -e 'Verdict' -e 'Found difference for' "$out/run.log" || true
if [ $status -eq 0 ]; then
  echo "PROVED $label ($top): equivalent from reset, eqcheck exit 0, ${seconds} s"
else
  echo "FAIL $label ($top): eqcheck exit $status after ${seconds} s, see $out/run.log"
fi
exit $status
