# Scan capture test: the routed netlist with the layout's delays at the slow
# and the fast corner, beside a copy of it with a unit clock-to-Q delay
# alone, on the patterns that tests/scan/capture_patterns.py makes. It takes
# the corners and thread counts of tools/tests.mk, so this file is included
# after it.

CAPTURE_OUT ?= build/scan/capture

# Layout under test, demod's final one by default. Another layout is named
# by its database, its netlist and its folder of SPEF files per corner.
CAPTURE_STAGE ?= build/demod/7_eco
CAPTURE_DATABASE ?= $(CAPTURE_STAGE).odb
CAPTURE_NETLIST ?= $(CAPTURE_STAGE).v
CAPTURE_PARASITICS ?= $(CAPTURE_STAGE)_parasitics
CAPTURE_SDF := $(CAPTURE_OUT)/sdf

# The layout's SDF at both corners. The inputs are checked in the recipe,
# not as prerequisites, so that the test never starts a layout build; their
# sizes and times in inputs.txt make the SDF follow a new layout.
$(CAPTURE_SDF)/inputs.txt: FORCE
	@mkdir -p $(CAPTURE_SDF)
	@ls -l --time-style=full-iso $(CAPTURE_DATABASE) $(CAPTURE_NETLIST) \
	  $(foreach corner,$(SDF_SLOW) $(SDF_FAST),$(CAPTURE_PARASITICS)/$(corner).spef) > $@.new \
	  || { echo "FAIL scan_capture: a file of the layout under test is missing"; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CAPTURE_SDF)/$(SDF_SLOW).sdf: $(CAPTURE_SDF)/inputs.txt scripts/write_sdf.tcl constraints/environment.tcl
	rm -f $(CAPTURE_SDF)/*.sdf $(CAPTURE_SDF)/layout.odb
	cp $(CAPTURE_DATABASE) $(CAPTURE_SDF)/layout.odb
	for corner in $(SDF_FAST) $(SDF_SLOW); do \
	  THREADS=$(LAYOUT_TEST_THREADS) SDF_DATABASE=$(CAPTURE_SDF)/layout.odb SDF_CORNER=$$corner \
	    SDF_SPEF=$(CAPTURE_PARASITICS)/$$corner.spef SDF_OUT=$(CAPTURE_SDF)/$$corner.sdf \
	    $(PNR) scripts/write_sdf.tcl > $(CAPTURE_SDF)/$$corner.log 2>&1 \
	    || { tail $(CAPTURE_SDF)/$$corner.log; exit 1; }; \
	done
	rm $(CAPTURE_SDF)/layout.odb
	grep -h '^sdf:' $(CAPTURE_SDF)/$(SDF_FAST).log $(CAPTURE_SDF)/$(SDF_SLOW).log

# lists of flops
CAPTURE_UNKNOWN := tests/scan/capture_unknown.txt
CAPTURE_ONE_VALUE := tests/scan/capture_one_value.txt
# the bench's time precision, the step of the timing-check report
CAPTURE_CHECK_UNIT_FS := 10

# Patterns. The generator reads the cells' functions from the typical
# library, which the corners share.
CAPTURE_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CAPTURE_SEED := 1
CAPTURE_SOLVER := z3 -in -smt2
CAPTURE_PATTERN_LIMIT := 120
CAPTURE_PATTERN_DIR = $(CAPTURE_OUT)/patterns
CAPTURE_PATTERN_FILE = $(CAPTURE_PATTERN_DIR)/patterns.txt
# Simulations side by side, one thread each; a corner's patterns are
# shared out among its runs. The simulator runs a netlist this size on one
# thread whatever --threads says.
CAPTURE_RUNS := 4

# $(call capture_command,SDF OPTIONS,OUT)
capture_command = TIMING_CHECK_UNIT_FS=$(CAPTURE_CHECK_UNIT_FS) SIMULATOR="poppy sim $(1) \
  -tchk_report $(2)/timing_checks.txt --top tb_scan_capture --seed 1 --threads 1 --build-threads 1 -f"
# $(call capture_simulator,min|max,SDF,OUT): the reference's SDF is the
# unit delay file that tests/scan/capture.sh writes into OUT.
capture_simulator = $(call capture_command,-sdf $(1):tb_scan_capture.dut=$(2) \
  -sdf max:tb_scan_capture.reference=$(3)/unit.sdf,$(3))

.PHONY: scan-capture-sdf scan-capture-sdf-slow scan-capture-sdf-fast scan-capture-sdf-bad

# The generator's exit status is kept beside its patterns: a rule of the
# list that the capture logic disproves, or a value that no pattern gives,
# fails the test after the simulations.
$(CAPTURE_PATTERN_FILE): $(CAPTURE_SDF)/inputs.txt $(CAPTURE_UNKNOWN) $(CAPTURE_ONE_VALUE) scripts/scan_chains.tcl \
  tests/scan/capture_inputs.tcl tests/scan/capture_patterns.py
	rm -rf $(CAPTURE_PATTERN_DIR) && mkdir -p $(CAPTURE_PATTERN_DIR)
	tclsh scripts/scan_chains.tcl $(CAPTURE_NETLIST) $(CAPTURE_PATTERN_DIR)/lengths.txt $(CAPTURE_PATTERN_DIR)/order.txt \
	  > $(CAPTURE_PATTERN_DIR)/chains.log || { tail $(CAPTURE_PATTERN_DIR)/chains.log; exit 1; }
	tclsh tests/scan/capture_inputs.tcl $(CAPTURE_NETLIST) $(CAPTURE_PATTERN_DIR)/order.txt $(CAPTURE_UNKNOWN) \
	  $(CAPTURE_ONE_VALUE) $(CAPTURE_PATTERN_DIR)/flops.txt $(CAPTURE_PATTERN_DIR)/unit.sdf
	start=$$(date +%s); \
	PYTHONHASHSEED=0 timeout 1800 python3 tests/scan/capture_patterns.py $(CAPTURE_LIBERTY) $(CAPTURE_NETLIST) \
	  $(CAPTURE_PATTERN_DIR)/flops.txt $(CAPTURE_PATTERN_DIR)/patterns.new --seed $(CAPTURE_SEED) \
	  --limit $(CAPTURE_PATTERN_LIMIT) --first $(CAPTURE_PATTERN_DIR)/first.txt --solver "$(CAPTURE_SOLVER)" \
	  > $(CAPTURE_PATTERN_DIR)/generator.log 2>&1; \
	echo $$? > $(CAPTURE_PATTERN_DIR)/generator.status; \
	grep -v '^pattern ' $(CAPTURE_PATTERN_DIR)/generator.log; \
	echo "capture patterns: generator exit $$(cat $(CAPTURE_PATTERN_DIR)/generator.status), $$(($$(date +%s) - start)) s"
	test -s $(CAPTURE_PATTERN_DIR)/patterns.new
	mv $(CAPTURE_PATTERN_DIR)/patterns.new $@

# One corner, or both side by side, where any run failing fails. Every
# cell of the SDF files must be found in the netlist, and the runs of a
# corner must together give every flop the values its rule asks for.
scan-capture-sdf-slow: CAPTURE_CORNERS = max:$(SDF_SLOW)
scan-capture-sdf-fast: CAPTURE_CORNERS = min:$(SDF_FAST)
scan-capture-sdf: CAPTURE_CORNERS = max:$(SDF_SLOW) min:$(SDF_FAST)
scan-capture-sdf scan-capture-sdf-slow scan-capture-sdf-fast: $(CAPTURE_SDF)/$(SDF_SLOW).sdf $(CAPTURE_PATTERN_FILE)
	status=0; start=$$(date +%s); \
	count=$$(sed -n '1s/^patterns \([0-9]*\) .*/\1/p' $(CAPTURE_PATTERN_FILE)); \
	corners=$$(echo $(CAPTURE_CORNERS) | wc -w); \
	runs=$$(( $(CAPTURE_RUNS) / corners )); [ $$runs -ge 1 ] || runs=1; \
	share=$$(( (count + runs - 1) / runs )); \
	for run in $(CAPTURE_CORNERS); do \
	  corner=$${run#*:}; \
	  rm -rf $(CAPTURE_OUT)/$$corner-*; \
	  for part in $$(seq 1 $$runs); do \
	    first=$$(( (part - 1) * share )); take=$$(( count - first < share ? count - first : share )); \
	    [ $$take -gt 0 ] || continue; \
	    out=$(CAPTURE_OUT)/$$corner-$$part; \
	    { $(call capture_simulator,$${run%%:*},$(CAPTURE_SDF)/$$corner.sdf,$$out) PATTERNS=$(CAPTURE_PATTERN_FILE) \
	      UNKNOWN_FLOPS=$(CAPTURE_UNKNOWN) ONE_VALUE_FLOPS=$(CAPTURE_ONE_VALUE) tests/scan/capture.sh \
	      $(CAPTURE_NETLIST) $$out +first_pattern=$$first +patterns=$$take > $$out.log 2>&1; \
	      echo $$? > $$out.status; } & \
	  done; \
	done; \
	wait; \
	for run in $(CAPTURE_CORNERS); do \
	  corner=$${run#*:}; \
	  for out in $(CAPTURE_OUT)/$$corner-*/; do \
	    out=$${out%/}; echo "== $$out"; \
	    grep -v '^capture flops' $$out.log; \
	    [ "$$(cat $$out.status)" = 0 ] || status=1; \
	    grep -h '^\[sdf\]' $$out/run.log | cut -c1-160; \
	    if [ "$$(grep -c '^\[sdf\].*(0 not found, 0 CELLTYPE mismatch)' $$out/run.log)" != 2 ]; then \
	      echo "FAIL scan_capture $$out: the two SDF files do not match the netlist in full"; status=1; fi; \
	  done; \
	  echo "== $$corner: patterns 0 to $$((count - 1)) in $$runs runs"; \
	  tclsh tests/scan/capture_coverage.tcl -errors $(CAPTURE_OUT)/$$corner.errors.txt $(CAPTURE_PATTERN_FILE) \
	    $(CAPTURE_OUT)/$$corner-*/captures.txt || status=1; \
	done; \
	if [ "$$(cat $(CAPTURE_PATTERN_DIR)/generator.status)" != 0 ]; then \
	  echo "FAIL scan_capture: the pattern generator found the list of flops that take one value untrue, or missed a value"; \
	  status=1; fi; \
	echo "scan capture: $(CAPTURE_CORNERS), $$count patterns, $$(($$(date +%s) - start)) s"; \
	exit $$status

# The test must fail at the fast corner when the clock reaches a few flops
# late (on the flops whose scan input comes from scan_in or a lockup latch,
# so that the shift still works), when the list of unknown flops leaves out
# a flop that is unknown and names one that is known, when either list
# names a flop that does not exist, and when neither copy has delays. The
# late run takes the first few patterns alone, with a list of flops that
# take one value that leaves out one of them and names a flop that captures
# both as never capturing 1: its coverage must fail on all three, and the
# generator must disprove that list.
CAPTURE_BAD = $(CAPTURE_OUT)/bad
CAPTURE_LATE_CLOCK := 5.0
CAPTURE_BAD_PATTERNS := 8
scan-capture-sdf-bad: $(CAPTURE_SDF)/$(SDF_SLOW).sdf $(CAPTURE_PATTERN_FILE)
	rm -rf $(CAPTURE_BAD) && mkdir -p $(CAPTURE_BAD)
	tclsh scripts/scan_chains.tcl $(CAPTURE_NETLIST) $(CAPTURE_BAD)/lengths.txt $(CAPTURE_BAD)/order.txt \
	  > $(CAPTURE_BAD)/chains.log
	tclsh tests/scan/capture_faults.tcl late_clock $(CAPTURE_NETLIST) $(CAPTURE_SDF)/$(SDF_FAST).sdf \
	  $(CAPTURE_LATE_CLOCK) $(CAPTURE_UNKNOWN) $(CAPTURE_BAD)/late.sdf $(CAPTURE_BAD)/late_flops.txt
	tclsh tests/scan/capture_faults.tcl list $(CAPTURE_UNKNOWN) $(CAPTURE_BAD)/order.txt $(CAPTURE_BAD)/list.txt
	tclsh tests/scan/capture_faults.tcl missing $(CAPTURE_UNKNOWN) $(CAPTURE_BAD)/missing.txt
	tclsh tests/scan/capture_faults.tcl missing $(CAPTURE_ONE_VALUE) $(CAPTURE_BAD)/one_value_missing.txt
	tclsh tests/scan/capture_faults.tcl one_value $(CAPTURE_ONE_VALUE) $(CAPTURE_PATTERN_DIR)/first.txt \
	  $(CAPTURE_BAD_PATTERNS) $(CAPTURE_BAD)/list.txt $(CAPTURE_BAD)/one_value.txt > $(CAPTURE_BAD)/one_value.log
	cat $(CAPTURE_BAD)/one_value.log
	tclsh tests/scan/capture_inputs.tcl $(CAPTURE_NETLIST) $(CAPTURE_BAD)/order.txt $(CAPTURE_BAD)/list.txt \
	  $(CAPTURE_BAD)/one_value.txt $(CAPTURE_BAD)/flops.txt $(CAPTURE_BAD)/unit.sdf > $(CAPTURE_BAD)/inputs.log
	! PYTHONHASHSEED=0 python3 tests/scan/capture_patterns.py $(CAPTURE_LIBERTY) $(CAPTURE_NETLIST) \
	  $(CAPTURE_BAD)/flops.txt $(CAPTURE_BAD)/patterns.txt --check-list --solver "$(CAPTURE_SOLVER)" \
	  > $(CAPTURE_BAD)/generator.log 2>&1
	! $(call capture_simulator,min,$(CAPTURE_BAD)/late.sdf,$(CAPTURE_BAD)/late_clock) PATTERNS=$(CAPTURE_PATTERN_FILE) \
	  UNKNOWN_FLOPS=$(CAPTURE_BAD)/list.txt ONE_VALUE_FLOPS=$(CAPTURE_BAD)/one_value.txt tests/scan/capture.sh \
	  $(CAPTURE_NETLIST) $(CAPTURE_BAD)/late_clock +patterns=$(CAPTURE_BAD_PATTERNS) > $(CAPTURE_BAD)/late_clock.log 2>&1
	! tclsh tests/scan/capture_coverage.tcl -errors $(CAPTURE_BAD)/coverage_errors.txt $(CAPTURE_PATTERN_FILE) \
	  $(CAPTURE_BAD)/late_clock/captures.txt \
	  > $(CAPTURE_BAD)/coverage.log 2>&1
	! $(call capture_simulator,min,$(CAPTURE_SDF)/$(SDF_FAST).sdf,$(CAPTURE_BAD)/missing) PATTERNS=$(CAPTURE_PATTERN_FILE) \
	  UNKNOWN_FLOPS=$(CAPTURE_BAD)/missing.txt ONE_VALUE_FLOPS=$(CAPTURE_BAD)/one_value_missing.txt \
	  tests/scan/capture.sh $(CAPTURE_NETLIST) $(CAPTURE_BAD)/missing \
	  > $(CAPTURE_BAD)/missing.log 2>&1
	! $(call capture_command,,$(CAPTURE_BAD)/no_delays) PATTERNS=$(CAPTURE_PATTERN_FILE) UNKNOWN_FLOPS=$(CAPTURE_UNKNOWN) \
	  tests/scan/capture.sh $(CAPTURE_NETLIST) $(CAPTURE_BAD)/no_delays +patterns=1 > $(CAPTURE_BAD)/no_delays.log 2>&1
	grep '^ERROR: .* differs after' $(CAPTURE_BAD)/late_clock/run.log | grep -F -f $(CAPTURE_BAD)/late_flops.txt
	grep '^ERROR: .* is unknown in the reference .* not on the list' $(CAPTURE_BAD)/late_clock/run.log
	grep '^ERROR: .* is on the list but known in the reference' $(CAPTURE_BAD)/late_clock/run.log
	dropped=$$(sed -n 's/^one-value list: without \(.*\), with .*/\1/p' $(CAPTURE_BAD)/one_value.log); \
	added=$$(sed -n 's/^one-value list: without .*, with \(.*\) as never capturing 1$$/\1/p' $(CAPTURE_BAD)/one_value.log); \
	grep -F "ERROR: $$dropped captured no 1 in $(CAPTURE_BAD_PATTERNS) patterns and is not on the list" \
	  $(CAPTURE_BAD)/coverage_errors.txt && \
	grep -F "ERROR: $$added is listed as never capturing 1 but captured 1" $(CAPTURE_BAD)/coverage_errors.txt && \
	grep "^ERROR: the runs took $(CAPTURE_BAD_PATTERNS) patterns, not each of the" $(CAPTURE_BAD)/coverage_errors.txt && \
	grep -F "ERROR: $$dropped cannot capture 1" $(CAPTURE_BAD)/generator.log && \
	grep -F "ERROR: $$added is listed as never capturing 1, but a load lets it" $(CAPTURE_BAD)/generator.log
	grep '^FAIL capture inputs: .*/missing.txt names u_no_such_unit' $(CAPTURE_BAD)/missing.log
	grep '^FAIL capture inputs: .*/one_value_missing.txt names u_no_such_unit.* matches no compared chain flop' \
	  $(CAPTURE_BAD)/missing.log
	grep '^ERROR: no delay from clk_scan to the netlist' $(CAPTURE_BAD)/no_delays/run.log
	grep "^ERROR: the reference's scan_out does not follow" $(CAPTURE_BAD)/no_delays/run.log
	@echo "scan capture test failed on the late clocks, the wrong lists, the short run and the run without delays," \
	  "as it must"

own-checks: scan-capture-sdf scan-capture-sdf-bad
