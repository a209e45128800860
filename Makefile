# demod: synthesis, layout and checks. A stage runs again when the content
# of one of its inputs changes; each keeps a hash of its inputs in build/.

.DEFAULT_GOAL := all
include tools/tools.mk

BUILD := build/demod
SIGNOFF_CONFIG := signoff/demod.toml
SRAM_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist \
  RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
RTL_FILES ?= rtl/demod_pkg.sv $(filter-out rtl/demod_pkg.sv,$(sort $(wildcard rtl/*.sv)))
NUM_CORRELATORS ?=
export SRAM_MACROS RTL_FILES NUM_CORRELATORS

FUNCTIONAL_SDC := constraints/traffic.sdc constraints/functional.tcl
LAYOUT_COMMON := flow/demod/setup.tcl flow/demod/settings.tcl $(wildcard flow/lib/*.tcl) $(FUNCTIONAL_SDC) $(PNR_SETTINGS)

.PHONY: all synth floorplan place image early floorplan-check floorplan-check-bad flow-checks-bad equivalence bench ci clean FORCE
all: place

# $(call hashed,NAME,FILES,WORDS): $(BUILD)/NAME.hash, renewed only when the
# files or the words differ from the last run
define hashed
$(BUILD)/$(1).hash: $(2) FORCE
	@mkdir -p $(BUILD)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# synthesis
$(eval $(call hashed,synth,$(RTL_FILES) $(SYNTH_SCRIPT) $(FUNCTIONAL_SDC) tools/tools.mk,$(NUM_CORRELATORS) $(THREADS)))
synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: $(BUILD)/synth.hash
	rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth
	SYNTH_OUT=$(BUILD)/synth SYNTH_SDC=constraints/traffic.sdc $(SYNTH) > $(BUILD)/synth/log.txt 2>&1 \
	  || { tail -20 $(BUILD)/synth/log.txt; exit 1; }
	grep summary: $(BUILD)/synth/log.txt
	cp $(BUILD)/synth/demod.v $@

# floorplan, pins, scan flops and power grid
FLOORPLAN_SCRIPTS := flow/demod/floorplan.tcl flow/demod/pins.tcl flow/demod/scan.tcl flow/demod/pdn.tcl
$(eval $(call hashed,floorplan,$(BUILD)/1_synth.v $(LAYOUT_COMMON) $(FLOORPLAN_SCRIPTS),$(THREADS)))
floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.hash
	$(PNR) flow/demod/floorplan.tcl > $(BUILD)/2_floorplan.log 2>&1 \
	  || { tail -30 $(BUILD)/2_floorplan.log; exit 1; }
	grep -h '^floorplan:' $(BUILD)/2_floorplan.log

# global placement, scan chains, repair and legal placement
PLACE_SCRIPTS := flow/demod/place.tcl flow/demod/stitch.tcl
$(eval $(call hashed,place,$(BUILD)/2_floorplan.odb $(LAYOUT_COMMON) $(PLACE_SCRIPTS),$(THREADS)))
place: $(BUILD)/3_place.odb
$(BUILD)/3_place.odb: $(BUILD)/place.hash
	$(PNR) flow/demod/place.tcl > $(BUILD)/3_place.log 2>&1 \
	  || { tail -30 $(BUILD)/3_place.log; exit 1; }
	grep -h '^place:' $(BUILD)/3_place.log

# picture of the placed layout
image: $(BUILD)/3_place.png
$(BUILD)/3_place.png: $(BUILD)/3_place.odb scripts/picture.tcl
	$(OPENROAD_GUI) scripts/picture.tcl > $(BUILD)/picture.log 2>&1 || { tail $(BUILD)/picture.log; exit 1; }

# checks
early: $(BUILD)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def

floorplan-check: $(BUILD)/3_place.odb
	FLOORPLAN_DEF=$(BUILD)/3_place.def $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a layout with a turned macro, a pin on the
# wrong edge and a broken chain.
floorplan-check-bad: $(BUILD)/3_place.odb
	$(OPENROAD) tests/cases/floorplan_bad.tcl > $(BUILD)/floorplan_bad.log 2>&1
	! FLOORPLAN_DEF=$(BUILD)/floorplan_bad.def $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/floorplan_bad_check.log 2>&1
	grep -q 'FAIL orientation' $(BUILD)/floorplan_bad_check.log
	grep -q 'FAIL pins' $(BUILD)/floorplan_bad_check.log
	grep -q 'FAIL chains' $(BUILD)/floorplan_bad_check.log
	@echo "floorplan check failed on the bad layout, as it must"

# The layout stages' own checks must stop on each fault they guard against.
flow-checks-bad: $(BUILD)/3_place.odb
	for fault in unmatched unconstrained macro supply; do \
	  if FAULT=$$fault $(PNR) tests/cases/flow_check_fault.tcl > $(BUILD)/fault_$$fault.log 2>&1; then \
	    echo "the layout checks missed the $$fault fault"; exit 1; fi; \
	  grep -h 'FLOW CHECK FAILED' $(BUILD)/fault_$$fault.log | cut -c1-160; \
	done

equivalence: $(BUILD)/3_place.odb
	$(call equivalence,$(BUILD)/equivalence,$(BUILD)/3_place_equivalence.v,$(BUILD)/synth/stages)

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

ci: tools-present bench place flow-checks-bad equivalence early floorplan-check floorplan-check-bad

clean:
	rm -rf $(BUILD)
include tools/tests.mk
