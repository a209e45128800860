# The project's own checks on the derivative demod24, included after
# demod24/demod24.mk. No target starts the copy or a layout stage, so each
# first checks that its input is there.

DEMOD24_CHECKS ?= build/demod24_checks
DEMOD24_SCAN_NETLIST ?= $(DEMOD24)/3_place.v
DEMOD24_RELEASE := demod24
DEMOD24_TESTS = CLOCK_RTL=$(DEMOD24)/rtl CLOCK_RELEASE=$(DEMOD24_RELEASE) CLOCK_RTL_OUT=$(DEMOD24_CHECKS)/clock_switch_rtl \
  UNIT_RTL=$(DEMOD24)/rtl UNIT_OUT=$(DEMOD24_CHECKS)/unit \
  XPROP_OUT=$(DEMOD24_CHECKS)/xprop XPROP_RTL_FILES="$(DEMOD24_RTL_FILES)"

demod24_copy_present = test -f $(DEMOD24)/rtl/demod.sv -a -f $(DEMOD24)/model/searcher_model_pkg.sv \
  || { echo "FAIL $(1): no source copy in $(DEMOD24) (make demod24-copy)"; exit 1; }

.PHONY: demod24-unit-searcher demod24-unit-searcher-bad demod24-unit-ports demod24-unit-ports-bad \
  demod24-clock-switch demod24-clock-switch-bad demod24-unit-clocking demod24-xprop demod24-scan-chains \
  demod24-scan-shift demod24-scan-shift-bad demod24-unit-checks

# Searcher bench at the derivative's count and at demod's, with the sweep
# durations of the searcher chapter's dwell settings, each against the
# model. The ratio lines then set the two counts side by side.
DEMOD24_SEARCH_OUT = $(DEMOD24_CHECKS)/searcher
demod24_search = SEARCH_MODEL=$(DEMOD24)/model SEARCH_COUNTS="$(1)" SEARCH_BUILD=$(2) SEARCH_PLUSARGS="$(3)" \
  tests/unit/searcher/run.sh $(DEMOD24)/rtl

demod24-unit-searcher:
	@$(call demod24_copy_present,demod24-unit-searcher)
	$(call demod24_search,24 16,$(DEMOD24_SEARCH_OUT),)
	@awk 'FNR == NR { if (/^(duration|report interval)/) derivative[++count] = $$0; next } \
	  /^(duration|report interval)/ { demod[++line] = $$0 } \
	  END { \
	    if (count == 0 || count != line) { print "FAIL ratios: the two runs give different duration lines"; exit 1 } \
	    for (n = 1; n <= count; n++) { \
	      split(derivative[n], wide, ": "); split(demod[n], narrow, ": "); \
	      split(wide[2], a, " "); split(narrow[2], b, " "); \
	      settings = wide[1]; sub(/, NC 24/, "", settings); sub(/, D [0-9]+$$/, "", settings); \
	      match(wide[1], /D [0-9]+$$/); d24 = substr(wide[1], RSTART + 2); \
	      match(narrow[1], /D [0-9]+$$/); d16 = substr(narrow[1], RSTART + 2); \
	      printf "ratio %s, D %s and %s: %s at 24 against %s at 16, %.3f\n", settings, d24, d16, a[1], b[1], a[1] / b[1]; \
	    } \
	  }' $(DEMOD24_SEARCH_OUT)/nc24/sim.log $(DEMOD24_SEARCH_OUT)/nc16/sim.log

# The duration check must fail with the expected figure one half chip
# longer, and with the model's figure for 16 correlators on the bench at 24.
DEMOD24_SEARCH_BAD = $(DEMOD24_SEARCH_OUT)_bad
demod24-unit-searcher-bad:
	@$(call demod24_copy_present,demod24-unit-searcher-bad)
	rm -rf $(DEMOD24_SEARCH_BAD) && mkdir -p $(DEMOD24_SEARCH_BAD)
	! $(call demod24_search,24,$(DEMOD24_SEARCH_BAD)/offset,+duration_offset=1) > $(DEMOD24_SEARCH_BAD)/offset.log 2>&1
	grep -m 1 '^ERROR cycle .*: duration single: sweep took 1407 half chips, model 1408' \
	  $(DEMOD24_SEARCH_BAD)/offset/nc24/sim.log
	! $(call demod24_search,24,$(DEMOD24_SEARCH_BAD)/count,+duration_correlators=16) > $(DEMOD24_SEARCH_BAD)/count.log 2>&1
	grep -m 1 '^ERROR cycle .*: duration single: sweep took 1407 half chips, model 1750' \
	  $(DEMOD24_SEARCH_BAD)/count/nc24/sim.log
	@echo "searcher bench failed on a duration one half chip off and on the figure for 16 correlators, as it must"

# Ports bench on the derivative's RTL, whose ID register must read
# 0x0DE71801. The derivative read as demod's release 1.4, and demod's copy
# (make eco1-copy) read as the derivative, must fail on the ID.
demod24-unit-ports:
	@$(call demod24_copy_present,demod24-unit-ports)
	PORTS_BUILD=$(DEMOD24_CHECKS)/ports/sim tests/unit/ports/run.sh $(DEMOD24)/rtl "1 2 3 4" $(DEMOD24_RELEASE)

demod24-unit-ports-bad:
	@$(call demod24_copy_present,demod24-unit-ports-bad)
	rm -rf $(DEMOD24_CHECKS)/ports_bad && mkdir -p $(DEMOD24_CHECKS)/ports_bad
	! PORTS_BUILD=$(DEMOD24_CHECKS)/ports_bad/release_1p4 tests/unit/ports/run.sh $(DEMOD24)/rtl 1 1.4 \
	  > $(DEMOD24_CHECKS)/ports_bad/release_1p4.log 2>&1
	grep -m 1 '^ERROR cycle .*: reply word 0x0de71801, expected 0x0de70011' $(DEMOD24_CHECKS)/ports_bad/release_1p4.log
	! PORTS_BUILD=$(DEMOD24_CHECKS)/ports_bad/demod tests/unit/ports/run.sh $(ECO1)/rtl 1 $(DEMOD24_RELEASE) \
	  > $(DEMOD24_CHECKS)/ports_bad/demod.log 2>&1
	grep -m 1 '^ERROR cycle .*: reply word 0x0de70011, expected 0x0de71801' $(DEMOD24_CHECKS)/ports_bad/demod.log
	@echo "ports bench failed on the derivative read as demod and on demod read as the derivative, as it must"

# clock-switch test, the clocking and receive FIFO benches and the
# four-state check on the derivative's RTL
demod24-clock-switch:
	@$(call demod24_copy_present,demod24-clock-switch)
	$(MAKE) --no-print-directory $(DEMOD24_TESTS) clock-switch

# The derivative's RTL run as demod's release 1.4 must fail on the ID.
DEMOD24_CLOCK_BAD = $(DEMOD24_CHECKS)/clock_switch_bad
demod24-clock-switch-bad:
	@$(call demod24_copy_present,demod24-clock-switch-bad)
	rm -rf $(DEMOD24_CLOCK_BAD) && mkdir -p $(DEMOD24_CLOCK_BAD)
	! tests/clock_switch/run.sh --rtl $(DEMOD24)/rtl --release 1.4 --out $(DEMOD24_CLOCK_BAD)/id \
	  > $(DEMOD24_CLOCK_BAD)/id.log 2>&1
	grep -m 1 '^ERROR .*: register reply 0de71801, expected the ID 0de70011' $(DEMOD24_CLOCK_BAD)/id/run.log
	@echo "clock-switch test failed on the derivative's RTL run as demod's release 1.4, as it must"

demod24-unit-clocking:
	@$(call demod24_copy_present,demod24-unit-clocking)
	$(MAKE) --no-print-directory $(DEMOD24_TESTS) unit-clocking

demod24-xprop:
	@$(call demod24_copy_present,demod24-xprop)
	$(MAKE) --no-print-directory $(DEMOD24_TESTS) xprop

# Scan chains and the shift through them on the derivative's placed
# netlist, each on a copy of it in its own folder.
DEMOD24_SCAN_CHAINS = $(DEMOD24_CHECKS)/scan_chains
demod24-scan-chains:
	@test -f $(DEMOD24_SCAN_NETLIST) || { echo "FAIL scan chains: no netlist $(DEMOD24_SCAN_NETLIST)"; exit 1; }
	rm -rf $(DEMOD24_SCAN_CHAINS) && mkdir -p $(DEMOD24_SCAN_CHAINS)
	cp $(DEMOD24_SCAN_NETLIST) $(DEMOD24_SCAN_CHAINS)/netlist.v
	tclsh scripts/scan_chains.tcl $(DEMOD24_SCAN_CHAINS)/netlist.v $(DEMOD24_SCAN_CHAINS)/lengths.txt \
	  $(DEMOD24_SCAN_CHAINS)/order.txt

demod24-scan-shift:
	SIMULATOR="$(SCAN_SIMULATOR)" SCAN_OUT=$(DEMOD24_CHECKS)/scan_shift tests/scan/run.sh $(DEMOD24_SCAN_NETLIST)

# Both must fail on a copy of the netlist with two chain links swapped.
DEMOD24_SCAN_BAD = $(DEMOD24_CHECKS)/scan_shift_bad
demod24-scan-shift-bad:
	@test -f $(DEMOD24_SCAN_NETLIST) || { echo "FAIL scan chains: no netlist $(DEMOD24_SCAN_NETLIST)"; exit 1; }
	rm -rf $(DEMOD24_SCAN_BAD) && mkdir -p $(DEMOD24_SCAN_BAD)
	cp $(DEMOD24_SCAN_NETLIST) $(DEMOD24_SCAN_BAD)/netlist.v
	tclsh scripts/scan_chains.tcl $(DEMOD24_SCAN_BAD)/netlist.v $(DEMOD24_SCAN_BAD)/lengths.txt \
	  $(DEMOD24_SCAN_BAD)/order.txt > $(DEMOD24_SCAN_BAD)/chains.log
	tclsh tests/scan/swap_links.tcl $(DEMOD24_SCAN_BAD)/netlist.v $(DEMOD24_SCAN_BAD)/order.txt \
	  $(DEMOD24_SCAN_BAD)/swapped.v
	! SIMULATOR="$(SCAN_SIMULATOR)" SCAN_OUT=$(DEMOD24_SCAN_BAD)/run tests/scan/run.sh $(DEMOD24_SCAN_BAD)/swapped.v \
	  > $(DEMOD24_SCAN_BAD)/run.log 2>&1
	grep '^FAIL scan chains' $(DEMOD24_SCAN_BAD)/run.log
	grep '^FAIL tb_scan_shift' $(DEMOD24_SCAN_BAD)/run.log
	@echo "scan chain check and shift test failed on the swapped chains, as they must"

# The derivative's routed netlist with the layout's delays at both corners,
# with the clock-switch test's bad cases and the timing-check
# classification's.
DEMOD24_SDF = $(DEMOD24_TESTS) SDF_DATABASE=$(DEMOD24)/7_eco.odb CLOCK_SDF=$(DEMOD24_CHECKS)/clock_switch_sdf \
  CLOCK_SDF_OUT=$(DEMOD24_CHECKS)/clock_switch
.PHONY: demod24-clock-switch-sdf demod24-timing-checks demod24-clock-switch-sdf-duty
demod24-clock-switch-sdf:
	@$(call demod24_copy_present,demod24-clock-switch-sdf)
	@test -f $(DEMOD24)/7_eco.odb || { echo "FAIL demod24-clock-switch-sdf: no layout $(DEMOD24)/7_eco.odb"; exit 1; }
	$(MAKE) -k --no-print-directory $(DEMOD24_SDF) clock-switch-sdf-bad clock-switch-sdf timing-checks-bad

# the classification of those runs' timing-check reports and the mux
# output's steady phases, as for demod
demod24-timing-checks:
	@$(MAKE) --no-print-directory $(DEMOD24_SDF) timing-checks

demod24-clock-switch-sdf-duty:
	@$(MAKE) --no-print-directory $(DEMOD24_SDF) clock-switch-sdf-duty

# each whatever the others give
demod24-unit-checks:
	status=0; \
	$(MAKE) -k --no-print-directory demod24-unit-searcher demod24-unit-searcher-bad demod24-unit-ports \
	  demod24-unit-ports-bad demod24-clock-switch demod24-clock-switch-bad demod24-unit-clocking demod24-xprop \
	  demod24-scan-chains demod24-scan-shift demod24-scan-shift-bad || status=1; \
	exit $$status
