# The project's own simulations and checks: scan chains and the shift
# through every chain, and the clock-switch test on the RTL, on a layout
# netlist and on the routed netlist with the layout's delays.

TEST_THREADS := 3
LAYOUT_TEST_THREADS := 2
SCAN_NETLIST ?= build/demod/3_place.v
CLOCK_NETLIST ?= build/demod/3_place.v
SDF_DATABASE ?= build/demod/8_late_eco.odb
SDF_PARASITICS ?= $(patsubst %.odb,%_parasitics,$(SDF_DATABASE))
SCAN_NAME = $(basename $(notdir $(SCAN_NETLIST)))
SCAN_BAD = build/scan/$(SCAN_NAME)_shift_bad
SCAN_SIMULATOR := poppy sim -nospecify --top tb_scan_shift --seed 1 --threads $(TEST_THREADS) \
  --build-threads $(TEST_THREADS) -f

.PHONY: scan-chains scan-chains-bad scan-shift scan-shift-bad clock-switch clock-switch-netlist \
  clock-switch-netlist-bad clock-switch-sdf clock-switch-sdf-bad clock-switch-sdf-duty timing-checks \
  timing-checks-bad own-checks scan-chains-spares-bad

SCAN_CHAINS = build/scan/$(SCAN_NAME)_chains
scan-chains: build/demod/3_place.odb
	mkdir -p $(SCAN_CHAINS)
	tclsh scripts/scan_chains.tcl $(SCAN_NETLIST) $(SCAN_CHAINS)/lengths.txt $(SCAN_CHAINS)/order.txt

# The chain check must fail on a copy of the netlist with a flop taken off
# its chain, another taken off and named as a mux flop, and a chain flop
# named as a mux flop.
SCAN_CHAINS_BAD = build/scan/$(SCAN_NAME)_chains_bad
scan-chains-bad: build/demod/3_place.odb
	rm -rf $(SCAN_CHAINS_BAD) && mkdir -p $(SCAN_CHAINS_BAD)
	tclsh scripts/scan_chains.tcl $(SCAN_NETLIST) $(SCAN_CHAINS_BAD)/lengths.txt $(SCAN_CHAINS_BAD)/order.txt \
	  > $(SCAN_CHAINS_BAD)/good.log
	tclsh tests/scan/unchained_flops.tcl $(SCAN_NETLIST) $(SCAN_CHAINS_BAD)/order.txt $(SCAN_CHAINS_BAD)/netlist.v
	! tclsh scripts/scan_chains.tcl $(SCAN_CHAINS_BAD)/netlist.v $(SCAN_CHAINS_BAD)/bad_lengths.txt \
	  $(SCAN_CHAINS_BAD)/bad_order.txt > $(SCAN_CHAINS_BAD)/chains.log
	grep '^FAIL scan chains: plain flop .* is on no chain' $(SCAN_CHAINS_BAD)/chains.log
	grep '^FAIL scan chains: plain flop .* as a mux flop, but is clocked from' $(SCAN_CHAINS_BAD)/chains.log
	grep '^FAIL scan chains: mux flop .* is shifted' $(SCAN_CHAINS_BAD)/chains.log
	@echo "chain check failed on the flops out of place, as it must"

# The chain check must fail on two flops named as spares that are none,
# one on a clock tree and one driving logic, and pass a true spare.
SCAN_SPARES_BAD = build/scan/$(SCAN_NAME)_spares_bad
scan-chains-spares-bad: build/demod/3_place.odb
	rm -rf $(SCAN_SPARES_BAD) && mkdir -p $(SCAN_SPARES_BAD)
	tclsh scripts/scan_chains.tcl $(SCAN_NETLIST) $(SCAN_SPARES_BAD)/lengths.txt $(SCAN_SPARES_BAD)/order.txt \
	  > $(SCAN_SPARES_BAD)/good.log
	tclsh tests/scan/fake_spares.tcl $(SCAN_NETLIST) $(SCAN_SPARES_BAD)/order.txt $(SCAN_SPARES_BAD)/netlist.v
	! tclsh scripts/scan_chains.tcl $(SCAN_SPARES_BAD)/netlist.v $(SCAN_SPARES_BAD)/bad_lengths.txt \
	  $(SCAN_SPARES_BAD)/bad_order.txt > $(SCAN_SPARES_BAD)/chains.log
	grep '^FAIL scan chains: flop spare_0_0_flop_8 is named as a spare, but its clock comes from' $(SCAN_SPARES_BAD)/chains.log
	grep '^FAIL scan chains: flop spare_0_1_flop_8 is named as a spare, but its Q drives' $(SCAN_SPARES_BAD)/chains.log
	test "$$(grep -o '[0-9]* spare flops off' $(SCAN_SPARES_BAD)/chains.log | cut -d ' ' -f 1)" = \
	  "$$(( $$(grep -o '[0-9]* spare flops off' $(SCAN_SPARES_BAD)/good.log | cut -d ' ' -f 1) + 1 ))"
	@echo "chain check failed on the false spares and passed the true one, as it must"

scan-shift: build/demod/3_place.odb
	SIMULATOR="$(SCAN_SIMULATOR)" tests/scan/run.sh $(SCAN_NETLIST)

# The test must fail on a copy of the netlist with two chain links swapped,
# both in the chain trace and in the shift.
scan-shift-bad: build/demod/3_place.odb
	rm -rf $(SCAN_BAD) && mkdir -p $(SCAN_BAD)
	cp $(SCAN_NETLIST) $(SCAN_BAD)/netlist.v
	tclsh scripts/scan_chains.tcl $(SCAN_BAD)/netlist.v $(SCAN_BAD)/lengths.txt $(SCAN_BAD)/order.txt > $(SCAN_BAD)/chains.log
	tclsh tests/scan/swap_links.tcl $(SCAN_BAD)/netlist.v $(SCAN_BAD)/order.txt $(SCAN_BAD)/swapped.v
	! SIMULATOR="$(SCAN_SIMULATOR)" tests/scan/run.sh $(SCAN_BAD)/swapped.v > $(SCAN_BAD)/run.log 2>&1
	grep '^FAIL scan chains' $(SCAN_BAD)/run.log
	grep '^FAIL tb_scan_shift' $(SCAN_BAD)/run.log
	@echo "scan shift test failed on the swapped chains, as it must"

clock-switch:
	tests/clock_switch/run.sh

# A layout netlist from X with the kit's cell models and no delays, in a
# folder named after it, on a copy that a layout run cannot change.
clock_simulator = poppy sim $(1) --top tb_demod_clock_switch --seed 1 --threads $(TEST_THREADS) \
  --build-threads $(TEST_THREADS) -f
CLOCK_SIMULATOR := $(call clock_simulator,-nospecify)
CLOCK_OUT = build/clock_switch/$(basename $(notdir $(CLOCK_NETLIST)))
clock-switch-netlist: build/demod/3_place.odb
	rm -rf $(CLOCK_OUT) && mkdir -p $(CLOCK_OUT)
	cp $(CLOCK_NETLIST) $(CLOCK_OUT)/netlist.v
	SIMULATOR="$(CLOCK_SIMULATOR)" tests/clock_switch/run.sh --netlist $(CLOCK_OUT)/netlist.v --out $(CLOCK_OUT)

# The test must fail on a copy of the netlist whose mux has no stages, on
# one with two result bits swapped, on a sample stream with a value left
# out, and on a netlist whose probe it cannot trust.
CLOCK_BAD = $(CLOCK_OUT)_bad
clock-switch-netlist-bad: build/demod/3_place.odb
	rm -rf $(CLOCK_BAD) && mkdir -p $(CLOCK_BAD)
	for fault in stages result_bits; do \
	  tclsh tests/clock_switch/faults.tcl $(CLOCK_NETLIST) $$fault $(CLOCK_BAD)/$$fault/netlist.v || exit 1; \
	  if SIMULATOR="$(CLOCK_SIMULATOR)" tests/clock_switch/run.sh --netlist $(CLOCK_BAD)/$$fault/netlist.v \
	    --out $(CLOCK_BAD)/$$fault > $(CLOCK_BAD)/$$fault.log 2>&1; then \
	    echo "the clock-switch test passed the netlist with the $$fault fault"; exit 1; fi; \
	done
	cp $(CLOCK_NETLIST) $(CLOCK_BAD)/netlist.v
	! SIMULATOR="$(CLOCK_SIMULATOR)" tests/clock_switch/run.sh --netlist $(CLOCK_BAD)/netlist.v \
	  --out $(CLOCK_BAD)/skip_sample +skip_sample=2000 > $(CLOCK_BAD)/skip_sample.log 2>&1
	grep "^ERROR: a phase of .* while switching, shorter than the sources' own" $(CLOCK_BAD)/stages/run.log
	grep -m 2 '^ERROR.* result header .*, expected' $(CLOCK_BAD)/result_bits/run.log
	grep -m 2 '^ERROR.* register reply .*, expected' $(CLOCK_BAD)/result_bits/run.log
	grep -m 2 '^ERROR.* sample 2001 follows 1999' $(CLOCK_BAD)/skip_sample/run.log
	tclsh tests/clock_switch/faults.tcl $(CLOCK_NETLIST) reset_one $(CLOCK_BAD)/reset_one/netlist.v
	! SIMULATOR="$(CLOCK_SIMULATOR)" tests/clock_switch/run.sh --netlist $(CLOCK_BAD)/reset_one/netlist.v \
	  --out $(CLOCK_BAD)/reset_one > $(CLOCK_BAD)/reset_one.log 2>&1
	grep '^FAIL probes: cannot read u_clock_switch.pop_enable, which resets to 1' $(CLOCK_BAD)/reset_one.log
	@echo "clock-switch test failed on the mux without stages, the swapped result bits, the lost sample" \
	  "and the doubtful probe, as it must"

# The routed netlist with the layout's delays at the slow and the fast
# corner. The SDF and the netlist are written from one copy of the routed
# database, with the ECO stage's parasitics of each corner. Timing checks
# only report, into the run's folder, because data that moves at any time
# fails them at power-up, where rst_n falls and at the synchronisers'
# first stages.
CLOCK_SDF := build/clock_switch/sdf
SDF_SLOW := slow_1p08V_125C
SDF_FAST := fast_1p32V_m40C
clock_sdf_simulator = $(call clock_simulator,-DANNOTATED -sdf $(1):tb_demod_clock_switch.dut=$(2) \
  -tchk_report $(3)/timing_checks.txt)

$(CLOCK_SDF)/$(SDF_SLOW).sdf: $(SDF_DATABASE) scripts/write_sdf.tcl constraints/environment.tcl
	rm -rf $(CLOCK_SDF) && mkdir -p $(CLOCK_SDF)
	cp $(SDF_DATABASE) $(CLOCK_SDF)/layout.odb
	THREADS=$(LAYOUT_TEST_THREADS) SDF_DATABASE=$(CLOCK_SDF)/layout.odb SDF_CORNER=$(SDF_SLOW) \
	  SDF_SPEF=$(SDF_PARASITICS)/$(SDF_SLOW).spef SDF_OUT=$(CLOCK_SDF)/$(SDF_SLOW).sdf SDF_NETLIST=$(CLOCK_SDF)/netlist.v \
	  $(PNR) scripts/write_sdf.tcl > $(CLOCK_SDF)/$(SDF_SLOW).log 2>&1 || { tail $(CLOCK_SDF)/$(SDF_SLOW).log; exit 1; }
	THREADS=$(LAYOUT_TEST_THREADS) SDF_DATABASE=$(CLOCK_SDF)/layout.odb SDF_CORNER=$(SDF_FAST) \
	  SDF_SPEF=$(SDF_PARASITICS)/$(SDF_FAST).spef SDF_OUT=$(CLOCK_SDF)/$(SDF_FAST).sdf \
	  $(PNR) scripts/write_sdf.tcl > $(CLOCK_SDF)/$(SDF_FAST).log 2>&1 || { tail $(CLOCK_SDF)/$(SDF_FAST).log; exit 1; }
	grep -h '^sdf:' $(CLOCK_SDF)/$(SDF_SLOW).log $(CLOCK_SDF)/$(SDF_FAST).log

# Each corner runs whatever the other gives, and either failing fails.
clock-switch-sdf: $(CLOCK_SDF)/$(SDF_SLOW).sdf
	status=0; \
	for run in max:$(SDF_SLOW) min:$(SDF_FAST); do \
	  corner=$${run#*:}; out=build/clock_switch/sdf_$$corner; rm -rf $$out; mkdir -p $$out; \
	  SIMULATOR="$(call clock_sdf_simulator,$${run%%:*},$(CLOCK_SDF)/$$corner.sdf,$$out)" \
	    tests/clock_switch/run.sh --netlist $(CLOCK_SDF)/netlist.v --out $$out || status=1; \
	  grep -h '^\[sdf\]' $$out/run.log | cut -c1-160; \
	  echo "timing check violations: $$(($$(wc -l < $$out/timing_checks.txt) - 1)), listed in $$out/timing_checks.txt"; \
	done; \
	exit $$status

# Half a clk_pll period at the mux output with the layout's delays, a
# listed miss: the gates' rise and fall delays differ, so one phase of the
# steady clock falls short of it. This target fails while any phase of the
# two runs does.
clock-switch-sdf-duty:
	@for corner in $(SDF_SLOW) $(SDF_FAST); do \
	  log=build/clock_switch/sdf_$$corner/run.log; \
	  test -f $$log || { echo "FAIL duty: no run log $$log"; exit 1; }; \
	  grep -h '^mux output phases' $$log; \
	done; \
	if grep -h '^MISS' build/clock_switch/sdf_$(SDF_SLOW)/run.log build/clock_switch/sdf_$(SDF_FAST)/run.log; then \
	  echo "FAIL duty: phases under half a clk_pll period at the mux output"; exit 1; fi

# With the delays, the test must fail on the netlist whose mux has no
# stages, and it must see when no delays are annotated.
CLOCK_SDF_BAD := build/clock_switch/sdf_bad
clock-switch-sdf-bad: $(CLOCK_SDF)/$(SDF_SLOW).sdf
	rm -rf $(CLOCK_SDF_BAD) && mkdir -p $(CLOCK_SDF_BAD)
	tclsh tests/clock_switch/faults.tcl $(CLOCK_SDF)/netlist.v stages $(CLOCK_SDF_BAD)/stages/netlist.v
	! SIMULATOR="$(call clock_sdf_simulator,max,$(CLOCK_SDF)/$(SDF_SLOW).sdf,$(CLOCK_SDF_BAD)/stages)" \
	  tests/clock_switch/run.sh --netlist $(CLOCK_SDF_BAD)/stages/netlist.v --out $(CLOCK_SDF_BAD)/stages \
	  > $(CLOCK_SDF_BAD)/stages.log 2>&1
	! SIMULATOR="$(call clock_simulator,-nospecify -DANNOTATED)" tests/clock_switch/run.sh --netlist $(CLOCK_SDF)/netlist.v \
	  --out $(CLOCK_SDF_BAD)/no_delays > $(CLOCK_SDF_BAD)/no_delays.log 2>&1
	grep "^ERROR: a phase of .* while switching, shorter than the sources' own" $(CLOCK_SDF_BAD)/stages/run.log
	grep '^ERROR: no delay from clk_pll' $(CLOCK_SDF_BAD)/no_delays/run.log
	@echo "clock-switch test with delays failed on the mux without stages and on a run without delays, as it must"

# The timing-check reports of the two runs with the layout's delays. Their
# times are steps of the bench's 10 fs precision. A report passes before
# the power-up reset ends at 500 ns, on a synchroniser's first stage, or as
# a data check inside one of the bench's later core resets, which are its
# rst_n times with --seed 1 and move with the seed or the bench's sequence.
TIMING_CHECK_UNIT_FS := 10
CLOCK_SDF_RESETS := 0:500 104399.4075:105899.4075 186958.57195:187758.57195 271689.18645:274689.18645 \
  365428.3235:375028.3235
timing_checks = python3 scripts/timing_checks.py $(1) --unit-fs $(TIMING_CHECK_UNIT_FS) \
  $(addprefix --reset ,$(CLOCK_SDF_RESETS))

timing-checks:
	status=0; \
	for corner in $(SDF_SLOW) $(SDF_FAST); do \
	  $(call timing_checks,build/clock_switch/sdf_$$corner/timing_checks.txt) || status=1; \
	done; \
	exit $$status

# The check must fail on a copy of the slow corner's report with the
# pll_ack synchroniser's report moved to its second stage, and on one with
# a line cut short.
TIMING_CHECKS_BAD := build/clock_switch/timing_checks_bad
timing-checks-bad:
	rm -rf $(TIMING_CHECKS_BAD) && mkdir -p $(TIMING_CHECKS_BAD)
	sed 's/u_clock_switch\.u_ack_sync\.meta/u_clock_switch.u_ack_sync.q/' \
	  build/clock_switch/sdf_$(SDF_SLOW)/timing_checks.txt > $(TIMING_CHECKS_BAD)/second_stage.txt
	! $(call timing_checks,$(TIMING_CHECKS_BAD)/second_stage.txt) > $(TIMING_CHECKS_BAD)/second_stage.log
	grep '^other: .*u_clock_switch\.u_ack_sync\.q' $(TIMING_CHECKS_BAD)/second_stage.log
	awk -F '\t' -v OFS='\t' 'NR == 2 { NF = 5 } { print }' \
	  build/clock_switch/sdf_$(SDF_SLOW)/timing_checks.txt > $(TIMING_CHECKS_BAD)/short_line.txt
	! $(call timing_checks,$(TIMING_CHECKS_BAD)/short_line.txt) > $(TIMING_CHECKS_BAD)/short_line.log
	grep '^FAIL timing checks: line 2 cannot be parsed' $(TIMING_CHECKS_BAD)/short_line.log
	@echo "timing-check classification failed on the second-stage report and the short line, as it must"

# The run with the layout's delays comes last of these, after its bad
# inputs.
own-checks: scan-chains scan-chains-bad scan-chains-spares-bad scan-shift scan-shift-bad clock-switch clock-switch-netlist \
  clock-switch-netlist-bad clock-switch-sdf-bad clock-switch-sdf

# Four-state simulation: no control output unknown after reset. With
# +unknown_input the bench writes an unknown word into a register, and the
# check must fail.
XPROP_OUT := build/xprop
KIT_MODELS = $(foreach m,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist \
  RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(SRAM_DIR)/verilog/$(m).v) \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
XPROP_SIMULATOR = poppy sim -DFUNCTIONAL -nospecify --threads $(TEST_THREADS) --build-threads $(TEST_THREADS) \
  --timescale 1ns/1ps --top demod_xprop_tb $(KIT_MODELS) $(RTL_FILES) tests/xprop/demod_xprop_tb.sv

.PHONY: xprop xprop-bad
xprop:
	@mkdir -p $(XPROP_OUT)
	@$(XPROP_SIMULATOR) > $(XPROP_OUT)/run.log 2>&1; status=$$?; \
	grep -e '^XPROP' $(XPROP_OUT)/run.log; \
	if [ $$status -eq 0 ] && grep -q '^XPROP PASS' $(XPROP_OUT)/run.log; then echo "1 passed, 0 failed"; \
	else echo "0 passed, 1 failed (see $(XPROP_OUT)/run.log)"; exit 1; fi

xprop-bad:
	@mkdir -p $(XPROP_OUT)
	@! $(XPROP_SIMULATOR) +unknown_input > $(XPROP_OUT)/bad.log 2>&1
	@grep '^XPROP FAIL' $(XPROP_OUT)/bad.log
	@echo "four-state check failed on an unknown register word, as it must"

own-checks: xprop xprop-bad

# Mutants that the bench cannot catch, proved to change no output from reset
# on. Each entry names the patch under tools/mutant_proofs/, the top of the
# proof, above one module the wrapper that joins the modules as their parent
# does, and where needed a patch applied to both designs first. The patched
# RTL copies are made in the proof's folder.
#
# The unreset late PN of a finger takes two proofs, since the whole finger
# does not finish: the local time with the late PN seen only beside the
# chip-boundary flag, and the datapath, which gives the same outputs when
# its late PN input is masked by that flag. The late PN flop of the mutant
# has no reset, so that job lets its value be chosen after the reset and
# turns the control rule off, which otherwise stops at the unpaired flop.
#
# The time base's chip-carry mutant (timebase_111.patch) is not in the list:
# on timebase_combiner it ends in a difference at tb_chip, where a time
# preset lands between a tracking decision and the step that it requests.
#
# The drain's flush mutant (search_drain_192) takes three proofs. With the
# ranking bank behind its clock gate, eqcheck finds no relation for the pass
# flags and ends inconclusive (exit 2) after about 870 s at 3 threads, while
# on a copy with the bank on clk (search_drain_ungated.patch) it proves the
# mutant in about 2 minutes. The RTL and the mutated RTL each prove equal to
# their copy without the gate, and the three claims, equal outputs from
# reset for every input sequence, chain into the mutant's.
SEARCH_DRAIN_PROOFS := search_drain_ungated:search_control_drain:search_control_drain.sv \
  search_drain_192:search_control_drain:search_control_drain.sv:search_drain_ungated \
  search_drain_ungated:search_control_drain:search_control_drain.sv:search_drain_192
MUTANT_PROOFS := combiner_288:timebase_combiner:timebase_combiner.sv \
  finger_timing_149:finger_timing_boundary:finger_timing_boundary.sv \
  finger_datapath_149:finger_datapath \
  crc_check_24:decoder_crc_path:decoder_crc_path.sv \
  $(SEARCH_DRAIN_PROOFS)
MUTANT_PROOF_OUT := build/mutant_proofs
# eqcheck runs its certificate check beside the search, so a job keeps
# more cores busy than its thread count.
MUTANT_PROOF_THREADS := 2

mutant_proof_list = passed=0; failed=0; \
  for proof in $(1); do \
    set -- $$(echo $$proof | tr ':' ' '); \
    if PROOF_BASE=$$4 PROOF_THREADS=$(MUTANT_PROOF_THREADS) tools/mutant_proofs/prove.sh $$1 $$2 \
      $(MUTANT_PROOF_OUT)/$$1$${4:+_over_$$4} $$3; then \
      passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
  done; \
  echo "$$passed passed, $$failed failed"; \
  test $$failed -eq 0

.PHONY: mutant-proofs mutant-proofs-bad mutant-proof-search-drain
mutant-proof-search-drain:
	@$(call mutant_proof_list,$(SEARCH_DRAIN_PROOFS))

mutant-proofs:
	@$(call mutant_proof_list,$(MUTANT_PROOFS))

# The same proof, with combiner_288's settings, must find the difference in
# a mutant that the bench catches (bit 6 of the retard count stuck at 0,
# seen by the tracking run): exit 1 with a trace at the retard count. An
# inconclusive end shows nothing, so exit 2 fails this target.
CAUGHT_PROOF_OUT = $(MUTANT_PROOF_OUT)/caught_combiner_tracking_104
mutant-proofs-bad:
	@mkdir -p $(MUTANT_PROOF_OUT)
	@! tools/mutant_proofs/prove.sh caught_combiner_tracking_104 timebase_combiner $(CAUGHT_PROOF_OUT) \
	  timebase_combiner.sv > $(CAUGHT_PROOF_OUT).log 2>&1
	@grep -F 'Verdict: NOT-EQUIVALENT (exit 1)' $(CAUGHT_PROOF_OUT)/run.log
	@grep -E 'Found difference for PO: reg_rdata\[(2[2-9]|30)\]' $(CAUGHT_PROOF_OUT)/run.log
	@test -s $(CAUGHT_PROOF_OUT)/difference.vcd
	@grep '^FAIL caught_combiner_tracking_104 (timebase_combiner): eqcheck exit 1 ' $(CAUGHT_PROOF_OUT).log
	@echo "mutant proof found the difference in a mutant that the bench catches, as it must"
