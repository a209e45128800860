# demod24, the derivative at 24 correlators: its source copy, and its
# layout by demod's stages with the derivative's settings (flow/demod24).
# Its stage databases stand under build/demod24; demod's are untouched.
#
# The copy is release 1.2's RTL, model and bench with release 1.3's patches
# (eco/) and then the derivative's own (demod24/): the correlator count and
# the ID in the RTL, the ID in the model, the bench's correlator count.
DEMOD24 := build/demod24
DEMOD24_CONFIG := signoff/demod24.toml
DEMOD24_PATCHES := eco/rtl.patch eco/model.patch demod24/rtl.patch demod24/model.patch demod24/tb.patch
DEMOD24_RTL_FILES := $(patsubst rtl/%,$(DEMOD24)/rtl/%,$(SOURCE_RTL_FILES))
DEMOD24_SOURCES := $(SOURCE_RTL_FILES) $(wildcard model/*.sv) $(wildcard tb/*.sv) design.json $(DEMOD24_PATCHES) \
  scripts/product_design.py

# the copy's hash stands beside the copy, so that demod's folder holds
# nothing of the derivative's
$(DEMOD24)/copy.hash: $(DEMOD24_SOURCES) FORCE
	@mkdir -p $(DEMOD24)
	@new=$@.new.$$$$; sha256sum $(DEMOD24_SOURCES) > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

.PHONY: demod24-copy
demod24-copy: $(DEMOD24)/design.json
$(DEMOD24)/design.json: $(DEMOD24)/copy.hash
	rm -rf $(DEMOD24)/rtl $(DEMOD24)/model $(DEMOD24)/tb && mkdir -p $(DEMOD24)
	cp -r rtl model tb $(DEMOD24)/
	for patch in $(DEMOD24_PATCHES); do patch -p1 --quiet -d $(DEMOD24) < $$patch || exit 1; done
	python3 scripts/product_design.py design.json $(DEMOD24) demod24 > $@

# every stage of demod's flow, run for the derivative
DEMOD24_VARS = PRODUCT=demod24 BUILD=$(DEMOD24) RTL_FILES="$(DEMOD24_RTL_FILES)" \
  PRODUCT_FILES="$(wildcard flow/demod24/*.tcl)" SIGNOFF_CONFIG=$(DEMOD24_CONFIG)
DEMOD24_STAGES := synth floorplan place cts route eco
.PHONY: $(addprefix demod24-,$(DEMOD24_STAGES)) demod24-gds
$(addprefix demod24-,$(DEMOD24_STAGES)): demod24-%: demod24-copy
	$(MAKE) --no-print-directory $(DEMOD24_VARS) $*
demod24-gds: demod24-copy
	$(MAKE) --no-print-directory $(DEMOD24_VARS) FINAL=$(DEMOD24)/7_eco gds

# Cells, area and flops by floorplan unit at the first synthesis, demod
# against demod24, from both synthesis netlists. The totals must equal the
# synthesis summaries. A netlist with a cell of an unknown master and a
# cut-off netlist must fail.
UNIT_CELLS_OUT ?= $(DEMOD24)/unit_cells
UNIT_CELLS = python3 scripts/unit_cells.py \
  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(SRAM_MACROS),--lef $(SRAM_DIR)/lef/$(m).lef) \
  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(SRAM_MACROS),--liberty $(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
.PHONY: unit-cells unit-cells-bad
unit-cells:
	mkdir -p $(UNIT_CELLS_OUT)
	$(UNIT_CELLS) --summary $(BUILD)/synth/summary.txt --summary $(DEMOD24)/synth/summary.txt \
	  --csv $(UNIT_CELLS_OUT)/unit_cells.csv $(BUILD)/1_synth.v $(DEMOD24)/1_synth.v > $(UNIT_CELLS_OUT)/unit_cells.txt; \
	  status=$$?; cat $(UNIT_CELLS_OUT)/unit_cells.txt; exit $$status

unit-cells-bad:
	mkdir -p $(UNIT_CELLS_OUT)
	sed '0,/^  sg13g2_inv_1 _/s//  sg13g2_inv_0 _/' $(BUILD)/1_synth.v > $(UNIT_CELLS_OUT)/unknown_master.v
	! $(UNIT_CELLS) --summary $(BUILD)/synth/summary.txt $(UNIT_CELLS_OUT)/unknown_master.v > $(UNIT_CELLS_OUT)/unknown_master.log 2>&1
	grep '^FAIL unit cells: .*masters not in the LEFs: sg13g2_inv_0 (1 cells' $(UNIT_CELLS_OUT)/unknown_master.log
	head -n 200000 $(BUILD)/1_synth.v > $(UNIT_CELLS_OUT)/cut_off.v
	! $(UNIT_CELLS) $(UNIT_CELLS_OUT)/cut_off.v > $(UNIT_CELLS_OUT)/cut_off.log 2>&1
	grep '^FAIL unit cells: .*cut_off.v: ends early' $(UNIT_CELLS_OUT)/cut_off.log
	@echo "unit cells failed on a netlist with an unknown master and on a cut-off netlist, as it must"

# the sign-off's lock, design and bench checks, on the copy
.PHONY: bench-demod24
bench-demod24: demod24-copy
	signoff run $(DEMOD24_CONFIG) --only lock,design,bench -j $(BENCH_JOBS) --out build/signoff/bench_demod24

# The copy's bench and model may differ from tb/ and model/ only in the
# lines that scripts/copy_differences.py lists. The bad case changes one
# more line of the bench in a spoilt copy.
DEMOD24_SPOILT ?= build/demod24_spoilt
.PHONY: demod24-differences demod24-differences-bad
demod24-differences: demod24-copy
	python3 scripts/copy_differences.py $(DEMOD24) tb model

demod24-differences-bad: demod24-copy
	rm -rf $(DEMOD24_SPOILT) && mkdir -p $(DEMOD24_SPOILT)
	cp -r $(DEMOD24)/tb $(DEMOD24)/model $(DEMOD24_SPOILT)/
	sed -i 's/2 \* NUM_CORRELATORS + 21)/2 * NUM_CORRELATORS + 20)/' $(DEMOD24_SPOILT)/tb/demod_tb_tests.sv
	if python3 scripts/copy_differences.py $(DEMOD24_SPOILT) tb model > $(DEMOD24_SPOILT)/differences.log; then \
	  cat $(DEMOD24_SPOILT)/differences.log; echo "the copy check passed a spoilt copy"; exit 1; fi
	cat $(DEMOD24_SPOILT)/differences.log
	grep -q '^not listed tb/demod_tb_tests.sv:1461:' $(DEMOD24_SPOILT)/differences.log
	grep '^FAIL copy differences' $(DEMOD24_SPOILT)/differences.log

# the derivative's layout checks and records, by demod's targets
DEMOD24_REPORT ?= build/signoff/demod24/report.json
DEMOD24_FINAL = $(DEMOD24_VARS) FINAL=$(DEMOD24)/7_eco SIGNOFF_REPORT=$(DEMOD24_REPORT) \
  CLOCK_REPORT_LOG=$(DEMOD24)/clock_report.log WORST_PATHS=$(DEMOD24)/worst_paths PICTURES=$(DEMOD24)/pictures
.PHONY: demod24-floorplan-check demod24-clock-report demod24-pictures demod24-worst-paths demod24-coupling-check \
  demod24-spares-check demod24-layout-crosstalk
demod24-floorplan-check: demod24-copy
	$(MAKE) --no-print-directory $(DEMOD24_VARS) floorplan-check
	FLOORPLAN_DEF=$(DEMOD24)/7_eco.def PRODUCT=demod24 $(OPENROAD) scripts/check_floorplan.tcl
demod24-clock-report demod24-pictures demod24-worst-paths demod24-coupling-check demod24-spares-check \
  demod24-layout-crosstalk: demod24-%: demod24-copy
	$(MAKE) --no-print-directory $(DEMOD24_FINAL) $*

# The derivative from its sources to GDS, its whole sign-off run and its
# own checks on the routed layout; each check runs whatever the others give.
.PHONY: demod24 demod24-checks
demod24: demod24-eco demod24-gds
	status=0; \
	signoff run $(DEMOD24_CONFIG) --out $(dir $(DEMOD24_REPORT)) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k demod24-checks || status=1; \
	exit $$status

demod24-checks:
	$(MAKE) -k demod24-floorplan-check demod24-clock-report demod24-coupling-check demod24-spares-check \
	  demod24-worst-paths demod24-pictures eco1-copy demod24-unit-checks \
	  demod24-clock-switch-sdf
