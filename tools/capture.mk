# Scan capture test: the routed netlist with the layout's delays at the slow
# and the fast corner, beside a copy of it with a unit clock-to-Q delay
# alone. It takes the SDF and netlist that the clock-switch test with delays
# writes, so this file is included after tools/tests.mk.

CAPTURE_PATTERNS := 8
CAPTURE_OUT := build/scan/capture
CAPTURE_UNKNOWN := tests/scan/capture_unknown.txt
# the bench's time precision, the step of the timing-check report
CAPTURE_CHECK_UNIT_FS := 10

# $(call capture_command,SDF OPTIONS,OUT)
capture_command = TIMING_CHECK_UNIT_FS=$(CAPTURE_CHECK_UNIT_FS) SIMULATOR="poppy sim $(1) \
  -tchk_report $(2)/timing_checks.txt --top tb_scan_capture --seed 1 --threads $(TEST_THREADS) \
  --build-threads $(TEST_THREADS) -f"
# $(call capture_simulator,min|max,SDF,OUT): the reference's SDF is the
# unit delay file that tests/scan/capture.sh writes into OUT.
capture_simulator = $(call capture_command,-sdf $(1):tb_scan_capture.dut=$(2) \
  -sdf max:tb_scan_capture.reference=$(3)/unit.sdf,$(3))

.PHONY: scan-capture-sdf scan-capture-sdf-slow scan-capture-sdf-fast scan-capture-sdf-bad

# One corner, or both one after the other, where either failing fails. Every
# cell of the SDF files must be found in the netlist.
scan-capture-sdf-slow: CAPTURE_RUNS = max:$(SDF_SLOW)
scan-capture-sdf-fast: CAPTURE_RUNS = min:$(SDF_FAST)
scan-capture-sdf: CAPTURE_RUNS = max:$(SDF_SLOW) min:$(SDF_FAST)
scan-capture-sdf scan-capture-sdf-slow scan-capture-sdf-fast: $(CLOCK_SDF)/$(SDF_SLOW).sdf
	status=0; \
	for run in $(CAPTURE_RUNS); do \
	  corner=$${run#*:}; out=$(CAPTURE_OUT)/$$corner; \
	  $(call capture_simulator,$${run%%:*},$(CLOCK_SDF)/$$corner.sdf,$$out) UNKNOWN_FLOPS=$(CAPTURE_UNKNOWN) \
	    tests/scan/capture.sh $(CLOCK_SDF)/netlist.v $$out +patterns=$(CAPTURE_PATTERNS) || status=1; \
	  grep -h '^\[sdf\]' $$out/run.log | cut -c1-160; \
	  if [ "$$(grep -c '^\[sdf\].*(0 not found, 0 CELLTYPE mismatch)' $$out/run.log)" != 2 ]; then \
	    echo "FAIL scan_capture $$corner: the two SDF files do not match the netlist in full"; status=1; fi; \
	done; \
	exit $$status

# The test must fail at the fast corner when the clock reaches a few flops
# late (on the flops whose scan input comes from scan_in or a lockup latch,
# so that the shift still works), when the list leaves out a flop that is
# unknown and names one that is known, when the list names a flop that
# does not exist, and when neither copy has delays.
CAPTURE_BAD = $(CAPTURE_OUT)/bad
CAPTURE_LATE_CLOCK := 5.0
scan-capture-sdf-bad: $(CLOCK_SDF)/$(SDF_SLOW).sdf
	rm -rf $(CAPTURE_BAD) && mkdir -p $(CAPTURE_BAD)
	tclsh scripts/scan_chains.tcl $(CLOCK_SDF)/netlist.v $(CAPTURE_BAD)/lengths.txt $(CAPTURE_BAD)/order.txt \
	  > $(CAPTURE_BAD)/chains.log
	tclsh tests/scan/capture_faults.tcl late_clock $(CLOCK_SDF)/netlist.v $(CLOCK_SDF)/$(SDF_FAST).sdf \
	  $(CAPTURE_LATE_CLOCK) $(CAPTURE_UNKNOWN) $(CAPTURE_BAD)/late.sdf $(CAPTURE_BAD)/late_flops.txt
	tclsh tests/scan/capture_faults.tcl list $(CAPTURE_UNKNOWN) $(CAPTURE_BAD)/order.txt $(CAPTURE_BAD)/list.txt
	tclsh tests/scan/capture_faults.tcl missing $(CAPTURE_UNKNOWN) $(CAPTURE_BAD)/missing.txt
	! $(call capture_simulator,min,$(CAPTURE_BAD)/late.sdf,$(CAPTURE_BAD)/late_clock) \
	  UNKNOWN_FLOPS=$(CAPTURE_BAD)/list.txt tests/scan/capture.sh $(CLOCK_SDF)/netlist.v $(CAPTURE_BAD)/late_clock \
	  +patterns=$(CAPTURE_PATTERNS) > $(CAPTURE_BAD)/late_clock.log 2>&1
	! $(call capture_simulator,min,$(CLOCK_SDF)/$(SDF_FAST).sdf,$(CAPTURE_BAD)/missing) \
	  UNKNOWN_FLOPS=$(CAPTURE_BAD)/missing.txt tests/scan/capture.sh $(CLOCK_SDF)/netlist.v $(CAPTURE_BAD)/missing \
	  > $(CAPTURE_BAD)/missing.log 2>&1
	! $(call capture_command,,$(CAPTURE_BAD)/no_delays) UNKNOWN_FLOPS=$(CAPTURE_UNKNOWN) \
	  tests/scan/capture.sh $(CLOCK_SDF)/netlist.v $(CAPTURE_BAD)/no_delays +patterns=1 > $(CAPTURE_BAD)/no_delays.log 2>&1
	grep '^ERROR: .* differs after' $(CAPTURE_BAD)/late_clock/run.log | grep -F -f $(CAPTURE_BAD)/late_flops.txt
	grep '^ERROR: .* is unknown in the reference .* not on the list' $(CAPTURE_BAD)/late_clock/run.log
	grep '^ERROR: .* is on the list but known in the reference' $(CAPTURE_BAD)/late_clock/run.log
	grep '^FAIL capture inputs: .* names u_no_such_unit' $(CAPTURE_BAD)/missing.log
	grep '^ERROR: no delay from clk_scan to the netlist' $(CAPTURE_BAD)/no_delays/run.log
	grep "^ERROR: the reference's scan_out does not follow" $(CAPTURE_BAD)/no_delays/run.log
	@echo "scan capture test failed on the late clocks, the wrong lists and the run without delays, as it must"

own-checks: scan-capture-sdf scan-capture-sdf-bad
