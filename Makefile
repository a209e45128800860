# demod: synthesis, layout and checks. A stage runs again when the content
# of one of its inputs changes; each keeps a hash of its inputs in build/.

.DEFAULT_GOAL := all
include tools/tools.mk

BUILD := build/demod
export LAYOUT_BUILD = $(BUILD)
SIGNOFF_CONFIG ?= signoff/demod.toml
SRAM_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist \
  RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
RTL_FILES ?= rtl/demod_pkg.sv $(filter-out rtl/demod_pkg.sv,$(sort $(wildcard rtl/*.sv)))
NUM_CORRELATORS ?=
export SRAM_MACROS RTL_FILES NUM_CORRELATORS

# The product whose settings the layout stages take (flow/PRODUCT): demod,
# or a derivative, whose settings and steps start from demod's and join the
# hash inputs of its own stages only (demod24/demod24.mk).
PRODUCT ?= demod
PRODUCT_FILES ?=
export PRODUCT

FUNCTIONAL_SDC := constraints/traffic.sdc constraints/functional.tcl
LAYOUT_COMMON := flow/demod/setup.tcl flow/demod/settings.tcl $(wildcard flow/lib/*.tcl) $(FUNCTIONAL_SDC) $(PNR_SETTINGS) \
  $(PRODUCT_FILES)

.PHONY: all synth floorplan place cts route eco late-eco gds pictures handoff image image-route early floorplan-check \
  floorplan-check-bad flow-checks-bad equivalence bench clock-report clock-report-bad signoff ci clean FORCE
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

# clock trees, routing and the final database, timed in every mode
ALL_SDC := constraints/traffic.sdc constraints/idle.sdc constraints/shift.sdc constraints/functional.tcl \
  constraints/environment.tcl
$(eval $(call hashed,cts,$(BUILD)/3_place.odb $(LAYOUT_COMMON) $(ALL_SDC) flow/demod/clock.tcl,$(THREADS)))
cts: $(BUILD)/4_cts.odb
$(BUILD)/4_cts.odb: $(BUILD)/cts.hash
	$(PNR) flow/demod/clock.tcl > $(BUILD)/4_cts.log 2>&1 \
	  || { tail -30 $(BUILD)/4_cts.log; exit 1; }
	grep -h '^cts' $(BUILD)/4_cts.log

$(eval $(call hashed,route,$(BUILD)/4_cts.odb $(LAYOUT_COMMON) $(ALL_SDC) flow/demod/route.tcl,$(THREADS)))
EXTRACTION := scripts/extract.tcl scripts/corner_spef.py
$(eval $(call hashed,final,$(BUILD)/5_route.odb $(LAYOUT_COMMON) $(ALL_SDC) flow/demod/finish.tcl $(EXTRACTION),$(THREADS)))
route: $(BUILD)/6_final.odb
$(BUILD)/5_route.odb: $(BUILD)/route.hash
	$(PNR) flow/demod/route.tcl > $(BUILD)/5_route.log 2>&1 \
	  || { tail -30 $(BUILD)/5_route.log; exit 1; }
	grep -h '^route' $(BUILD)/5_route.log
$(BUILD)/6_final.odb: $(BUILD)/final.hash
	$(PNR) flow/demod/finish.tcl > $(BUILD)/6_final.log 2>&1 \
	  || { tail -30 $(BUILD)/6_final.log; exit 1; }
	grep -h '^final' $(BUILD)/6_final.log

# ECO on the routed database for the last misses of every mode, timed on
# the final stage's extraction of it
$(eval $(call hashed,eco,$(BUILD)/6_final.odb $(LAYOUT_COMMON) $(ALL_SDC) flow/demod/eco.tcl $(EXTRACTION),$(THREADS)))
eco: $(BUILD)/7_eco.odb
$(BUILD)/7_eco.odb: $(BUILD)/eco.hash
	$(PNR) flow/demod/eco.tcl > $(BUILD)/7_eco.log 2>&1 \
	  || { tail -30 $(BUILD)/7_eco.log; exit 1; }
	grep -h '^eco' $(BUILD)/7_eco.log

# Late ECO on release 1.1's routed database: the capture fix, spare cells
# and wider spacing on coupled reset and clock nets. It starts only from
# the exact database of release 1.1 (the digest of its DEF at 85e603b).
RELEASE_1_1_DEF_SHA256 := 8abc699455551119a2b39c1ff5bd2347c23f5100145f772d16a5026c978fa0df
LATE_ECO_INPUTS := flow/demod/late_eco.tcl flow/demod/eco_spares.tcl flow/demod/eco_spacing.tcl \
  flow/demod/eco_spacing_nets.txt constraints/capture.sdc
$(eval $(call hashed,late_eco,$(BUILD)/7_eco.odb $(LAYOUT_COMMON) $(ALL_SDC) $(LATE_ECO_INPUTS) $(EXTRACTION),$(THREADS)))
LATE_ECO := $(BUILD)/8_late_eco
late-eco: $(LATE_ECO).odb
$(LATE_ECO).odb: $(BUILD)/late_eco.hash $(BUILD)/7_eco.odb
	echo '$(RELEASE_1_1_DEF_SHA256)  $(BUILD)/7_eco.def' | sha256sum --check --quiet \
	  || { echo "FAIL late eco: $(BUILD)/7_eco.def is not release 1.1's routed database"; exit 1; }
	$(PNR) flow/demod/late_eco.tcl > $(LATE_ECO).log 2>&1 || { tail -30 $(LATE_ECO).log; exit 1; }
	grep -h '^late eco' $(LATE_ECO).log

# Release 1.3: release 1.2's RTL and model with the patches of eco/, as a
# copy under build/ that is synthesised on its own, and the change made in
# the metal and via layers of release 1.2's routed database (its DEF's
# digest, the same from two clean builds at 91d3882).
ECO1 := build/eco1
ECO1_CONFIG := signoff/demod_eco1.toml
ECO1_PATCHES := eco/rtl.patch eco/model.patch
ECO1_RTL_FILES := $(patsubst rtl/%,$(ECO1)/rtl/%,$(RTL_FILES))
$(eval $(call hashed,eco1_copy,$(RTL_FILES) $(wildcard model/*.sv) design.json $(ECO1_PATCHES) scripts/eco_design.py,))
.PHONY: eco1-copy eco1-synth metal-eco
eco1-copy: $(ECO1)/design.json
$(ECO1)/design.json: $(BUILD)/eco1_copy.hash
	rm -rf $(ECO1)/rtl $(ECO1)/model && mkdir -p $(ECO1)
	cp -r rtl model $(ECO1)/
	for patch in $(ECO1_PATCHES); do patch -p1 --quiet -d $(ECO1) < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(ECO1) > $@

$(eval $(call hashed,eco1_synth,$(ECO1)/design.json $(SYNTH_SCRIPT) $(FUNCTIONAL_SDC) tools/tools.mk,$(NUM_CORRELATORS) $(THREADS)))
eco1-synth: $(ECO1)/1_synth.v
$(ECO1)/1_synth.v: $(BUILD)/eco1_synth.hash
	rm -rf $(ECO1)/synth && mkdir -p $(ECO1)/synth
	RTL_FILES="$(ECO1_RTL_FILES)" SYNTH_OUT=$(ECO1)/synth SYNTH_SDC=constraints/traffic.sdc $(SYNTH) \
	  > $(ECO1)/synth/log.txt 2>&1 || { tail -20 $(ECO1)/synth/log.txt; exit 1; }
	grep summary: $(ECO1)/synth/log.txt
	cp $(ECO1)/synth/demod.v $@

RELEASE_1_2_DEF_SHA256 := ec9521c799b9be01be67edeeb7146c2b70cc3b023b0fc3be7e956e01ac6d7573
METAL_ECO := $(BUILD)/9_metal_eco
METAL_ECO_INPUTS := flow/demod/metal_eco.tcl flow/demod/metal_eco_changes.txt
$(eval $(call hashed,metal_eco,$(LATE_ECO).odb $(LAYOUT_COMMON) $(ALL_SDC) $(METAL_ECO_INPUTS) $(EXTRACTION),$(THREADS)))
metal-eco: $(METAL_ECO).odb
$(METAL_ECO).odb: $(BUILD)/metal_eco.hash $(LATE_ECO).odb
	echo '$(RELEASE_1_2_DEF_SHA256)  $(LATE_ECO).def' | sha256sum --check --quiet \
	  || { echo "FAIL metal eco: $(LATE_ECO).def is not release 1.2's routed database"; exit 1; }
	$(PNR) flow/demod/metal_eco.tcl > $(METAL_ECO).log 2>&1 || { tail -30 $(METAL_ECO).log; exit 1; }
	grep -h '^metal eco' $(METAL_ECO).log

# Release 1.3's placed layout: demod's placed DEF must keep the digest of
# release 1.3's rebuild from a clean clone. A shared flow file that moves
# one cell would otherwise pass CI and fail only at the late ECO's start.
# The bad case moves one placed cell by one site in a copy.
RELEASE_1_3_PLACE_DEF_SHA256 := 2bf1dd2bfe828be240e688b215deb7e39d01703f1451bba87a851410abcf5aa4
place_digest = echo '$(RELEASE_1_3_PLACE_DEF_SHA256)  $(1)' | sha256sum --check --quiet \
  || { echo "FAIL place digest: $(1) is not release 1.3's placed layout"; exit 1; }
PLACE_DIGEST_SPOILT ?= build/place_digest_spoilt
.PHONY: place-digest place-digest-bad
place-digest: $(BUILD)/3_place.odb
	$(call place_digest,$(BUILD)/3_place.def)
	@echo "place digest: $(BUILD)/3_place.def is release 1.3's placed layout"

place-digest-bad: $(BUILD)/3_place.odb
	rm -rf $(PLACE_DIGEST_SPOILT) && mkdir -p $(PLACE_DIGEST_SPOILT)
	awk '/^ROW / && !step { step = $$(NF - 2) } /^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && !moved && $$3 ~ /^sg13g2_/ && $$5 == "PLACED" { sub("[(] " $$7 " ", "( " $$7 + step " "); moved = 1 } \
	  { print }' $(BUILD)/3_place.def > $(PLACE_DIGEST_SPOILT)/3_place.def
	diff $(BUILD)/3_place.def $(PLACE_DIGEST_SPOILT)/3_place.def > $(PLACE_DIGEST_SPOILT)/moved.diff || true
	cat $(PLACE_DIGEST_SPOILT)/moved.diff
	test "$$(grep -c '^>' $(PLACE_DIGEST_SPOILT)/moved.diff)" = 1
	! ( $(call place_digest,$(PLACE_DIGEST_SPOILT)/3_place.def) ) > $(PLACE_DIGEST_SPOILT)/digest.log 2>&1
	grep '^FAIL place digest' $(PLACE_DIGEST_SPOILT)/digest.log

# The layout that the views and checks take: release 1.2's, or release
# 1.3's with FINAL=$(METAL_ECO) (see signoff-eco1).
FINAL ?= $(LATE_ECO)

# GDS from a routed DEF and the kit's cell and SRAM layouts
gds: $(FINAL).gds
$(sort $(BUILD)/7_eco.gds $(LATE_ECO).gds $(METAL_ECO).gds $(FINAL).gds): %.gds: %.odb flow/demod/gds.py
	$(KLAYOUT) -r flow/demod/gds.py -rd source_def=$*.def -rd target_gds=$@ \
	  > $*_gds.log 2>&1 || { tail $*_gds.log; exit 1; }
	grep -h '^gds:' $*_gds.log

# Hand-off views from the final routed database: GDS, abstract, netlists
# with and without the physical-only cells, scan chains, each mode's
# stand-alone constraints and timing model at each corner, parasitics,
# power and a manifest (tools/handoff.mk)
include tools/handoff.mk
handoff: $(FINAL).gds
	$(handoff_views)

# Checks of the views. Each must fail on the copy that
# tests/handoff/bad_views.sh spoils for it, in its -bad target.
STA = sta -no_init -no_splash -exit
HANDOFF_MODES := traffic idle shift capture
HANDOFF_BAD := $(HANDOFF)/work/bad
.PHONY: handoff-checks handoff-check-pins handoff-check-models handoff-check-sdc handoff-bad \
  handoff-check-pins-bad handoff-check-models-bad handoff-check-sdc-bad
handoff-checks:
	status=0; \
	for check in pins models sdc; do $(MAKE) --no-print-directory handoff-check-$$check || status=1; done; \
	exit $$status

# pins and outline of the abstract against the GDS and the edges
handoff-check-pins:
	python3 scripts/handoff_pins.py $(HANDOFF)/demod.lef $(HANDOFF)/demod.gds $(HANDOFF)/demod_logic.v \
	  $(HANDOFF)/work/pins.txt

# each timing model against the flat block, port group by port group
handoff-check-models:
	status=0; \
	for corner in $(HANDOFF_CORNERS); do for mode in $(HANDOFF_MODES); do \
	  HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	    $(STA) scripts/handoff_models.tcl || status=1; \
	done; done; exit $$status

# each mode's constraints on the hand-off netlist alone
handoff-check-sdc:
	status=0; \
	for corner in $(HANDOFF_CORNERS); do for mode in $(HANDOFF_MODES); do \
	  HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	    $(STA) scripts/handoff_constraints.tcl || status=1; \
	done; done; exit $$status

handoff-bad:
	tests/handoff/bad_views.sh $(HANDOFF) $(HANDOFF_BAD)

handoff-check-pins-bad: handoff-bad
	! python3 scripts/handoff_pins.py $(HANDOFF_BAD)/pins/demod.lef $(HANDOFF_BAD)/pins/demod.gds \
	  $(HANDOFF_BAD)/pins/demod_logic.v > $(HANDOFF_BAD)/pins.log 2>&1
	grep '^FAIL pins' $(HANDOFF_BAD)/pins.log
	@echo "pin check failed on the spoilt abstract, as it must"

handoff-check-models-bad: handoff-bad
	! HANDOFF_DIR=$(HANDOFF_BAD)/models HANDOFF_MODE=traffic HANDOFF_CORNER=slow_1p08V_125C \
	  $(STA) scripts/handoff_models.tcl > $(HANDOFF_BAD)/models.log 2>&1
	grep -E '^traffic .* commands +setup .* MISS' $(HANDOFF_BAD)/models.log
	grep '^FAIL models' $(HANDOFF_BAD)/models.log
	! HANDOFF_DIR=$(HANDOFF_BAD)/arc HANDOFF_MODE=traffic HANDOFF_CORNER=slow_1p08V_125C \
	  $(STA) scripts/handoff_models.tcl > $(HANDOFF_BAD)/arc.log 2>&1
	grep -E '^traffic .* resets_select +bound .* MISS, clocked arcs in the model on rst_n' $(HANDOFF_BAD)/arc.log
	grep '^FAIL models' $(HANDOFF_BAD)/arc.log
	@echo "model check failed on the fast view named as the slow one and on the clocked arcs of rst_n, as it must"

# The views alone (netlist, each mode's constraints, each corner's
# parasitics) against the sign-off run's slack and clock arrival, and the
# clock report's latest arrival, within HANDOFF_TOLERANCE in ns. A line
# whose setup slack is 50 ps off must fail it.
HANDOFF_TOLERANCE := 0.010
SIGNOFF_REPORT ?= build/signoff/full/report.json
CLOCK_REPORT_LOG = $(BUILD)/clock_report.log
HANDOFF_TIMING = $(HANDOFF)/work/timing
.PHONY: handoff-timing handoff-check-signoff handoff-check-signoff-bad
handoff-timing:
	rm -rf $(HANDOFF_TIMING) && mkdir -p $(HANDOFF_TIMING)
	for corner in $(HANDOFF_CORNERS); do for mode in $(HANDOFF_MODES); do \
	  HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	    $(STA) scripts/handoff_timing.tcl > $(HANDOFF_TIMING)/$${mode}_$$corner.txt 2>&1 & \
	done; done; wait
	grep -h -e '^handoff timing' -e '^FAIL' $(HANDOFF_TIMING)/*.txt

handoff-check-signoff: handoff-timing
	python3 scripts/handoff_compare.py $(SIGNOFF_REPORT) $(CLOCK_REPORT_LOG) $(HANDOFF_TOLERANCE) \
	  $(HANDOFF_TIMING)/*.txt

handoff-check-signoff-bad:
	mkdir -p $(HANDOFF_BAD)
	awk '/^handoff timing traffic slow_1p08V_125C/ { $$6 = sprintf("%.6f", $$6 + 0.05) } { print }' \
	  $(HANDOFF_TIMING)/*.txt > $(HANDOFF_BAD)/timing.txt
	! python3 scripts/handoff_compare.py $(SIGNOFF_REPORT) $(CLOCK_REPORT_LOG) $(HANDOFF_TOLERANCE) \
	  $(HANDOFF_BAD)/timing.txt > $(HANDOFF_BAD)/compare.log 2>&1
	grep '^FAIL compare: setup in traffic at slow_1p08V_125C off by +0.05' $(HANDOFF_BAD)/compare.log
	@echo "comparison with the sign-off failed on the timing 50 ps off, as it must"

handoff-check-sdc-bad: handoff-bad
	! HANDOFF_DIR=$(HANDOFF_BAD)/constraints HANDOFF_MODE=traffic HANDOFF_CORNER=slow_1p08V_125C \
	  $(STA) scripts/handoff_constraints.tcl > $(HANDOFF_BAD)/sdc.log 2>&1
	grep '^FAIL constraints' $(HANDOFF_BAD)/sdc.log
	@echo "constraint check failed on the spoilt constraints, as it must"

# pictures for the run records, in 16 colours: the placement with the
# units coloured, the Metal4 and Metal5 wiring, and the static drop on VDD
# of the last whole sign-off run
PICTURES ?= $(BUILD)/pictures
.PHONY: pictures
pictures: $(FINAL).odb
	mkdir -p $(PICTURES)
	PICTURE_UNITS=1 PICTURE_RESOLUTION=2.1 PICTURE_DEF=$(FINAL).def PICTURE_PNG=$(PICTURES)/place_full.png \
	  $(if $(SPARE_CHANGES),PICTURE_USED_SPARES=$(SPARE_CHANGES)) \
	  $(OPENROAD_GUI) scripts/picture.tcl > $(PICTURES)/place.log 2>&1 || { tail $(PICTURES)/place.log; exit 1; }
	PICTURE_RESOLUTION=2.1 PICTURE_LAYERS="Metal4 Metal5" PICTURE_DEF=$(FINAL).def \
	  PICTURE_PNG=$(PICTURES)/route_full.png $(OPENROAD_GUI) scripts/picture.tcl > $(PICTURES)/route.log 2>&1 \
	  || { tail $(PICTURES)/route.log; exit 1; }
	python3 scripts/png_small.py $(PICTURES)/place_full.png $(PICTURES)/place.png
	python3 scripts/png_small.py $(PICTURES)/route_full.png $(PICTURES)/route.png
	python3 scripts/ir_map.py $(dir $(SIGNOFF_REPORT))ir/VDD.voltage.csv VDD 1.2 $(PICTURES)/ir_vdd.png 800

# picture of the placed layout
image: $(BUILD)/3_place.png
$(BUILD)/3_place.png: $(BUILD)/3_place.odb scripts/picture.tcl
	$(OPENROAD_GUI) scripts/picture.tcl > $(BUILD)/picture.log 2>&1 || { tail $(BUILD)/picture.log; exit 1; }

# picture of the routed layout
image-route: $(FINAL).png
$(FINAL).png: $(FINAL).odb scripts/picture.tcl
	PICTURE_DEF=$(FINAL).def PICTURE_PNG=$@ PICTURE_LAYERS="Metal4 Metal5" PICTURE_RESOLUTION=5 \
	  $(OPENROAD_GUI) scripts/picture.tcl > $(BUILD)/picture_route.log 2>&1 \
	  || { tail $(BUILD)/picture_route.log; exit 1; }

# The clock stage's estimate of clk_core, as its own layout tool makes it,
# against the routed tree on the final extraction, within 0.1 ns in mean
# and latest arrival; the placed layout, which has no tree yet, must fail
# it. clock-estimate-openroad holds OpenROAD's estimate with the fitted
# clock wire figures to the same bound, and must fail with the platform's.
CLOCK_ESTIMATE = ROUTED_DEF=$(FINAL).def ROUTED_SPEF=$(FINAL)_parasitics/slow_1p08V_125C.spef
.PHONY: clock-estimate clock-estimate-bad clock-estimate-openroad clock-estimate-openroad-bad
clock-estimate: $(FINAL).odb
	$(CLOCK_ESTIMATE) ESTIMATE_DEF=$(BUILD)/4_cts.def ESTIMATE_COMMAND="$(PNR)" $(OPENROAD) scripts/clock_estimate.tcl \
	  > $(BUILD)/clock_estimate.log 2>&1; status=$$?; grep -h -e '^PASS' -e '^FAIL' $(BUILD)/clock_estimate.log; exit $$status

clock-estimate-bad: $(FINAL).odb
	! $(CLOCK_ESTIMATE) ESTIMATE_DEF=$(BUILD)/3_place.def ESTIMATE_COMMAND="$(PNR)" $(OPENROAD) scripts/clock_estimate.tcl \
	  > $(BUILD)/clock_estimate_bad.log 2>&1
	grep '^FAIL clock estimate' $(BUILD)/clock_estimate_bad.log
	@echo "clock estimate check failed on the layout without a tree, as it must"

clock-estimate-openroad: $(FINAL).odb
	$(CLOCK_ESTIMATE) ESTIMATE_DEF=$(BUILD)/4_cts.def $(OPENROAD) scripts/clock_estimate.tcl \
	  > $(BUILD)/clock_estimate_openroad.log 2>&1; status=$$?; \
	  grep -h -e '^PASS' -e '^FAIL' $(BUILD)/clock_estimate_openroad.log; exit $$status

clock-estimate-openroad-bad: $(FINAL).odb
	! $(CLOCK_ESTIMATE) ESTIMATE_DEF=$(BUILD)/4_cts.def CLOCK_WIRE_RC="2.48603E-03 1.44812E-04" $(OPENROAD) \
	  scripts/clock_estimate.tcl > $(BUILD)/clock_estimate_openroad_bad.log 2>&1
	grep '^FAIL clock estimate' $(BUILD)/clock_estimate_openroad_bad.log
	@echo "OpenROAD's clock estimate failed with the platform's clock wire figures, as it must"

# checks
early: $(BUILD)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def --out build/signoff/early

floorplan-check: $(BUILD)/3_place.odb
	FLOORPLAN_DEF=$(BUILD)/3_place.def $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a layout with a turned macro, a pin on the
# wrong edge, a broken chain and the searcher far from its memory.
floorplan-check-bad: $(BUILD)/3_place.odb
	$(OPENROAD) tests/cases/floorplan_bad.tcl > $(BUILD)/floorplan_bad.log 2>&1
	! FLOORPLAN_DEF=$(BUILD)/floorplan_bad.def $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/floorplan_bad_check.log 2>&1
	grep -q 'FAIL orientation' $(BUILD)/floorplan_bad_check.log
	grep -q 'FAIL pins' $(BUILD)/floorplan_bad_check.log
	grep -q 'FAIL chains' $(BUILD)/floorplan_bad_check.log
	grep -q 'FAIL searcher' $(BUILD)/floorplan_bad_check.log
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

# The bench's runs and mutants go side by side with the layout in CI,
# so they take half the machine.
BENCH_JOBS ?= 6
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(BENCH_JOBS) --out build/signoff/bench

# Clock insertion and skew by stage in traffic and idle; the report must
# fail on the placed layout, whose clocks have no tree yet.
clock-report: $(FINAL).odb
	CLOCK_DEF=$(FINAL).def $(OPENROAD) scripts/clock_report.tcl > $(CLOCK_REPORT_LOG) 2>&1; \
	  status=$$?; cat $(CLOCK_REPORT_LOG); exit $$status

clock-report-bad: $(BUILD)/3_place.odb
	! CLOCK_DEF=$(BUILD)/3_place.def CLOCK_MODE=traffic $(OPENROAD) scripts/clock_report.tcl > $(BUILD)/clock_report_bad.log 2>&1
	grep '^FAIL traffic insertion' $(BUILD)/clock_report_bad.log
	@echo "clock report failed on the layout without a tree, as it must"

# Spare groups on the final layout, with the spares that a metal-only
# ECO's list (SPARE_CHANGES) puts in use; release 1.1's layout, which has
# none, must fail the check.
SPARE_CHANGES ?=
.PHONY: spares-check spares-check-bad spares-check-unlisted-bad
spares-check: $(FINAL).odb
	python3 scripts/check_spares.py $(FINAL).def $(SPARE_CHANGES)

spares-check-bad: $(BUILD)/7_eco.odb
	! python3 scripts/check_spares.py $(BUILD)/7_eco.def > $(BUILD)/spares_bad.log 2>&1
	grep '^FAIL spares: .* grid points have no group' $(BUILD)/spares_bad.log
	@echo "spare check failed on release 1.1's layout, as it must"

# Release 1.3's layout read without its list must fail: its spares in use
# drive logic and its tie cells hold pins outside their groups.
spares-check-unlisted-bad: $(METAL_ECO).odb
	! python3 scripts/check_spares.py $(METAL_ECO).def > $(BUILD)/spares_unlisted_bad.log 2>&1
	grep '^FAIL spares: spare_5_3_.*: output .* drives 1 pins' $(BUILD)/spares_unlisted_bad.log
	grep '^FAIL spares: spare_5_3_tielo_1: drives pins outside its group' $(BUILD)/spares_unlisted_bad.log
	@echo "spare check failed on release 1.3's layout without its list, as it must"

# Coupled fraction of every reset, clock and clock-mux net against its
# bound (doc/clocking.rst). coupling-nets writes the spacing ECO's list
# from release 1.1's layout, which must fail the check.
COUPLING_REPORT = $(OPENROAD) -threads $(THREADS) scripts/coupling_report.tcl
.PHONY: coupling-check coupling-check-bad coupling-nets
coupling-check: $(FINAL).odb
	COUPLING_DEF=$(FINAL).def COUPLING_TABLE=$(FINAL)_coupling.csv $(COUPLING_REPORT) > $(FINAL)_coupling.log 2>&1 \
	  || { tail $(FINAL)_coupling.log; exit 1; }
	python3 scripts/check_coupling.py $(FINAL)_coupling.csv

coupling-check-bad: $(BUILD)/7_eco.odb
	COUPLING_DEF=$(BUILD)/7_eco.def COUPLING_TABLE=$(BUILD)/7_eco_coupling.csv $(COUPLING_REPORT) \
	  > $(BUILD)/7_eco_coupling.log 2>&1 || { tail $(BUILD)/7_eco_coupling.log; exit 1; }
	! python3 scripts/check_coupling.py $(BUILD)/7_eco_coupling.csv > $(BUILD)/coupling_bad.log 2>&1
	grep '^FAIL .* coupled fraction' $(BUILD)/coupling_bad.log
	@echo "coupling check failed on release 1.1's layout, as it must"

# The spare tie nets that release 1.3 gives the synchronisers' reset pins
# are reset nets of its coupling table (after coupling-check on its
# layout). The table made with release 1.2's rule, which left out every
# spare tie by its driver, must miss them.
COUPLING_TIE_NETS := spare_6_3_high_0 spare_7_1_high_0
coupling_ties = for net in $(COUPLING_TIE_NETS); do \
	  grep "^reset_tie,$$net," $(1) || { echo "FAIL coupling ties: $$net is no reset net of $(1)"; exit 1; }; done
.PHONY: coupling-ties coupling-ties-bad
coupling-ties:
	$(call coupling_ties,$(METAL_ECO)_coupling.csv)

coupling-ties-bad: $(METAL_ECO).odb
	COUPLING_TIE_RULE=driver COUPLING_DEF=$(METAL_ECO).def COUPLING_TABLE=$(METAL_ECO)_coupling_driver.csv \
	  $(COUPLING_REPORT) > $(METAL_ECO)_coupling_driver.log 2>&1 || { tail $(METAL_ECO)_coupling_driver.log; exit 1; }
	! ( $(call coupling_ties,$(METAL_ECO)_coupling_driver.csv) ) > $(METAL_ECO)_coupling_driver_ties.log
	grep '^FAIL coupling ties: spare_6_3_high_0 is no reset net' $(METAL_ECO)_coupling_driver_ties.log
	@echo "the coupling table by release 1.2's tie rule misses the synchronisers' tie nets, as it must"

coupling-nets: coupling-check-bad
	python3 scripts/check_coupling.py $(BUILD)/7_eco_coupling.csv --nets-out flow/demod/eco_spacing_nets.txt || true

# Masks of release 1.3 against release 1.2, layer by layer from the GDS:
# only the metal and via layers may differ, and every placed cell must be
# the same. Release 1.2 against release 1.1, whose late ECO added the
# spare cells in the base layers, must fail.
WIRING_LAYERS := Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5,TopVia1,TopMetal1,TopVia2,TopMetal2
GDS_LAYERS = $(KLAYOUT) -r scripts/gds_layers.py -rd lyp=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
  -rd wiring=$(WIRING_LAYERS)
.PHONY: gds-layers gds-layers-bad
gds-layers: $(LATE_ECO).gds $(METAL_ECO).gds
	$(GDS_LAYERS) -rd before=$(LATE_ECO).gds -rd after=$(METAL_ECO).gds > $(METAL_ECO)_layers.log 2>&1; \
	  status=$$?; grep -v ': same$$' $(METAL_ECO)_layers.log; exit $$status

gds-layers-bad: $(BUILD)/7_eco.gds $(LATE_ECO).gds
	! $(GDS_LAYERS) -rd before=$(BUILD)/7_eco.gds -rd after=$(LATE_ECO).gds > $(LATE_ECO)_layers_bad.log 2>&1
	grep '^FAIL gds layers: the placed cells differ' $(LATE_ECO)_layers_bad.log
	grep '^FAIL gds layers: Activ.drawing .* differs and is not a wiring layer' $(LATE_ECO)_layers_bad.log
	@echo "layer comparison failed on release 1.1 against 1.2, as it must"

# The three worst setup paths at the slow corner and hold paths at the
# fast corner in every mode, for the run records. Each mode's worst slack
# must agree with the sign-off run's within 1 ps.
WORST_PATHS ?= $(BUILD)/worst_paths
.PHONY: worst-paths worst-paths-bad
worst-paths: $(FINAL).odb
	WORST_NETLIST=$(FINAL).v WORST_SPEF_DIR=$(FINAL)_parasitics WORST_CSV=$(WORST_PATHS).csv \
	  WORST_SIGNOFF=$(SIGNOFF_REPORT) WORST_JOBS=2 $(OPENROAD) scripts/worst_paths.tcl > $(WORST_PATHS).log 2>&1; \
	  status=$$?; cat $(WORST_PATHS).log; exit $$status

# The report must fail on a parasitics folder without the fast corner.
worst-paths-bad: $(FINAL).odb
	rm -rf $(WORST_PATHS)_bad && mkdir -p $(WORST_PATHS)_bad/spef
	ln -s $(abspath $(FINAL)_parasitics/slow_1p08V_125C.spef) $(WORST_PATHS)_bad/spef/
	! WORST_MODES=traffic WORST_NETLIST=$(FINAL).v WORST_SPEF_DIR=$(WORST_PATHS)_bad/spef \
	  WORST_CSV=$(WORST_PATHS)_bad/worst_paths.csv $(OPENROAD) scripts/worst_paths.tcl > $(WORST_PATHS)_bad.log 2>&1
	grep '^FAIL worst paths: traffic at fast_1p32V_m40C: .*/fast_1p32V_m40C.spef is missing' $(WORST_PATHS)_bad.log
	@echo "worst path report failed without the fast corner's parasitics, as it must"

# Setup and hold from scan_en to every scan flop and clock gate at the slow
# and fast corners, under release 1.3's capture constraints, where scan_en
# is free. The layout is named as for the capture test and checked by the
# script, so that the report never starts a layout build. It must fail
# with scan_en held at 0 (release 1.2's capture constraints), where nothing
# is timed, and with a change 2 ns before the edge.
SCAN_ENABLE_STAGE ?= $(FINAL)
SCAN_ENABLE_SDC ?= constraints/capture_scan_enable.sdc
SCAN_ENABLE_OUT ?= $(BUILD)/scan_enable
SCAN_ENABLE_REPORT = SCAN_ENABLE_NETLIST=$(SCAN_ENABLE_STAGE).v SCAN_ENABLE_SPEF_DIR=$(SCAN_ENABLE_STAGE)_parasitics \
  $(OPENROAD) scripts/scan_enable_report.tcl
.PHONY: scan-enable-timing scan-enable-timing-bad
scan-enable-timing:
	SCAN_ENABLE_SDC=$(SCAN_ENABLE_SDC) SCAN_ENABLE_WORK=$(SCAN_ENABLE_OUT) $(SCAN_ENABLE_REPORT) \
	  > $(SCAN_ENABLE_OUT).log 2>&1; status=$$?; cat $(SCAN_ENABLE_OUT).log; exit $$status

scan-enable-timing-bad:
	! SCAN_ENABLE_SDC=constraints/capture.sdc SCAN_ENABLE_WORK=$(SCAN_ENABLE_OUT)_held $(SCAN_ENABLE_REPORT) \
	  > $(SCAN_ENABLE_OUT)_held.log 2>&1
	grep -E '^FAIL scan enable: slow_1p08V_125C: scan flops: 0 of [0-9]+ scan enable pins timed for setup' \
	  $(SCAN_ENABLE_OUT)_held.log
	! SCAN_ENABLE_SDC=tests/cases/scan_enable_late.sdc SCAN_ENABLE_WORK=$(SCAN_ENABLE_OUT)_late $(SCAN_ENABLE_REPORT) \
	  > $(SCAN_ENABLE_OUT)_late.log 2>&1
	grep -E '^FAIL scan enable: slow_1p08V_125C: scan flops: setup slack -' $(SCAN_ENABLE_OUT)_late.log
	@echo "scan enable report failed with scan_en held and with a late change, as it must"

# Every stage from a clean build to GDS and the hand-off views, the whole
# sign-off run, and the project's own checks on the final layout; each
# check runs whatever the others give, and any failure fails the target.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the whole run.
SIGNOFF_FLAGS ?=
signoff:
	rm -rf $(BUILD) build/signoff/full
	$(MAKE) handoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k clock-report clock-report-bad clock-estimate clock-estimate-bad \
	  clock-estimate-openroad-bad floorplan-check-bad || status=1; \
	FLOORPLAN_DEF=$(FINAL).def $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	$(MAKE) -k own-checks SCAN_NETLIST=$(FINAL).v CLOCK_NETLIST=$(FINAL).v || status=1; \
	$(MAKE) -k timing-checks timing-checks-bad mutant-proofs mutant-proofs-bad || status=1; \
	$(MAKE) -k spares-check spares-check-bad coupling-check coupling-check-bad layout-crosstalk layout-crosstalk-bad \
	  worst-paths worst-paths-bad || status=1; \
	$(MAKE) -k handoff-check-pins handoff-check-models handoff-check-sdc handoff-check-signoff \
	  handoff-check-pins-bad handoff-check-models-bad handoff-check-sdc-bad handoff-check-signoff-bad || status=1; \
	$(MAKE) pending-checks PENDING_SKIP=eco1-equivalence-routed || status=1; \
	$(MAKE) signoff-eco1 || status=1; \
	exit $$status

# Release 1.3 after release 1.2 (target signoff): the patched copy and its
# synthesis, the metal-only stage and its GDS, the views, the sign-off of
# signoff/demod_eco1.toml and the project's own checks on its layout, with
# the patched RTL wherever a test takes RTL. The variables point every
# check at release 1.3's layout, views, RTL and run folders.
ECO1_HANDOFF := $(BUILD)/handoff_eco1
ECO1_REPORT := build/signoff/eco1/report.json
ECO1_LAYOUT = FINAL=$(METAL_ECO) SIGNOFF_CONFIG=$(ECO1_CONFIG) SIGNOFF_REPORT=$(ECO1_REPORT) HANDOFF=$(ECO1_HANDOFF) \
  SPARE_CHANGES=flow/demod/metal_eco_changes.txt CLOCK_REPORT_LOG=$(METAL_ECO)_clock_report.log \
  WORST_PATHS=$(METAL_ECO)_worst_paths SCAN_ENABLE_STAGE=$(METAL_ECO) PICTURES=$(BUILD)/pictures_eco1
ECO1_TESTS = $(ECO1_LAYOUT) SCAN_NETLIST=$(METAL_ECO).v CLOCK_NETLIST=$(METAL_ECO).v SDF_DATABASE=$(METAL_ECO).odb \
  CLOCK_RELEASE=1.3 CLOCK_RTL=$(ECO1)/rtl CLOCK_RTL_OUT=build/clock_switch/eco1_rtl \
  CLOCK_OUT=build/clock_switch/eco1_netlist CLOCK_SDF=build/clock_switch/eco1_sdf CLOCK_SDF_OUT=build/clock_switch/eco1 \
  PORTS_RTL=$(ECO1)/rtl PORTS_RELEASE=1.3 PORTS_OUT=build/ports_eco1 UNIT_RTL=$(ECO1)/rtl UNIT_OUT=build/eco1/unit \
  XPROP_OUT=build/eco1/xprop XPROP_RTL_FILES="$(ECO1_RTL_FILES)" \
  CAPTURE_STAGE=$(METAL_ECO) CAPTURE_OUT=build/scan/capture_eco1
.PHONY: signoff-eco1 eco1-checks
signoff-eco1:
	rm -rf build/signoff/eco1 $(ECO1_HANDOFF)
	$(MAKE) eco1-copy eco1-synth metal-eco
	$(MAKE) $(ECO1_LAYOUT) handoff RUN="$(RUN)"
	status=0; \
	signoff run $(ECO1_CONFIG) --out build/signoff/eco1 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) eco1-checks || status=1; \
	exit $$status

# release 1.3's own checks, each whatever the others give
eco1-checks:
	status=0; \
	$(MAKE) -k $(ECO1_LAYOUT) clock-report clock-estimate spares-check spares-check-unlisted-bad \
	  gds-layers gds-layers-bad coupling-check coupling-ties coupling-ties-bad layout-crosstalk worst-paths worst-paths-bad \
	  scan-enable-timing scan-enable-timing-bad eco1-equivalence eco1-equivalence-bad || status=1; \
	FLOORPLAN_DEF=$(METAL_ECO).def $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	$(MAKE) -k $(ECO1_TESTS) scan-chains scan-shift clock-switch clock-switch-netlist clock-switch-sdf \
	  timing-checks timing-checks-bad unit-ports unit-clocking xprop scan-capture-sdf || status=1; \
	$(MAKE) -k $(ECO1_LAYOUT) handoff-check-pins handoff-check-models handoff-check-sdc handoff-check-signoff \
	  || status=1; \
	$(MAKE) $(ECO1_TESTS) pending-checks || status=1; \
	exit $$status

# Release 1.1's target of less routed wire than r11's 3,713,297 um, from
# the whole sign-off run's figures; listed in signoff/pending while missed.
R11_WIRE_LENGTH_UM := 3713297.01
.PHONY: wire-length-target
wire-length-target:
	@python3 -c "import json, sys; length = json.load(open('$(SIGNOFF_REPORT)'))['figures']['wire_length_um']; \
	  print('routed wire %.0f um against %.0f um in r11' % (length, $(R11_WIRE_LENGTH_UM))); \
	  sys.exit(0 if length < $(R11_WIRE_LENGTH_UM) else 1)"

# The project's own checks listed in signoff/pending (keys without a
# colon) run too. Each must still fail, or its row must go.
.PHONY: pending-checks
# PENDING_SKIP names keys that another configuration's checks run.
PENDING_SKIP ?=
pending-checks:
	status=0; \
	for key in $$(awk '!/^#/ && NF && $$1 !~ /:/ { print $$1 }' signoff/pending); do \
	  case " $(PENDING_SKIP) " in *" $$key "*) echo "SKIP $$key, run with release 1.3's checks"; continue ;; esac; \
	  if $(MAKE) --no-print-directory $$key > $(BUILD)/pending_$$key.log 2>&1; then \
	    echo "FAIL pending: $$key passes, so its row in signoff/pending must go"; status=1; \
	  else \
	    echo "OPEN $$key, listed in signoff/pending:"; tail -4 $(BUILD)/pending_$$key.log; \
	  fi; \
	done; \
	exit $$status

# release 1.3's lock, design and bench checks, on the patched copy
.PHONY: bench-eco1
bench-eco1: $(ECO1)/design.json
	signoff run $(ECO1_CONFIG) --only lock,design,bench -j $(BENCH_JOBS) --out build/signoff/bench_eco1

ci: tools-present bench bench-eco1 bench-demod24 demod24-differences demod24-differences-bad place place-digest \
  place-digest-bad flow-checks-bad equivalence early floorplan-check floorplan-check-bad

clean:
	rm -rf $(BUILD)
include tools/tests.mk
include tools/eco.mk
include tools/capture.mk
include tools/eco1.mk
include demod24/demod24.mk
include tools/demod24_tests.mk
