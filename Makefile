# demod: synthesis, layout and checks. A stage runs again when the content
# of one of its inputs changes; each keeps a hash of its inputs in build/.

.DEFAULT_GOAL := all
include tools/tools.mk

BUILD := build/demod
export LAYOUT_BUILD = $(BUILD)
SIGNOFF_CONFIG ?= signoff/demod.toml
SRAM_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist \
  RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
SOURCE_RTL_FILES := rtl/demod_pkg.sv $(filter-out rtl/demod_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# demod is built from a copy of rtl/ and model/ with the patches of eco/
# (release 1.3's ID and clock-switch rule, which the locked model lacks)
ECO1 := build/eco1
ECO1_PATCHES := eco/rtl.patch eco/model.patch
ECO1_RTL_FILES := $(patsubst rtl/%,$(ECO1)/rtl/%,$(SOURCE_RTL_FILES))
RTL_FILES ?= $(ECO1_RTL_FILES)
NUM_CORRELATORS ?=
export SRAM_MACROS RTL_FILES NUM_CORRELATORS

# The product whose settings the layout stages take (flow/PRODUCT): demod,
# or a derivative, whose settings and steps start from demod's and join the
# hash inputs of its own stages only (demod24/demod24.mk).
PRODUCT ?= demod
PRODUCT_FILES ?=
export PRODUCT

# steps of the main flow that the settings name: spares and the release
# flops' scan buffers on the legal placement, the coupled nets' spacing
# before global route, the reset trees' repair on the routed wires
PRODUCT_STEPS := flow/demod/place_spares.tcl flow/demod/eco_spares.tcl flow/demod/eco_reset_nets.tcl \
  flow/demod/route_spacing.tcl scripts/coupling_classes.tcl flow/demod/eco_reset_tree.tcl

FUNCTIONAL_SDC := constraints/traffic.sdc constraints/functional.tcl
LAYOUT_COMMON := flow/demod/setup.tcl flow/demod/settings.tcl $(wildcard flow/lib/*.tcl) $(FUNCTIONAL_SDC) $(PNR_SETTINGS) \
  $(PRODUCT_STEPS) $(PRODUCT_FILES)

.PHONY: all synth floorplan place cts route eco gds pictures handoff image image-route early floorplan-check \
  floorplan-check-bad flow-checks-bad equivalence bench clock-report clock-report-bad signoff ci clean FORCE
all: place

# $(call hashed,NAME,FILES,WORDS): $(BUILD)/NAME.hash, renewed only when the
# files or the words differ from the last run
define hashed
$(BUILD)/$(1).hash: $(2) FORCE
	@mkdir -p $(BUILD)
	@new=$$@.new.$$$$$$$$; { sha256sum $(2); echo '$(3)'; } | sha256sum > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# the patched copy, with its hash beside it
$(ECO1)/copy.hash: $(SOURCE_RTL_FILES) $(wildcard model/*.sv) design.json $(ECO1_PATCHES) scripts/eco_design.py FORCE
	@mkdir -p $(ECO1)
	@new=$@.new.$$$$; sha256sum $(SOURCE_RTL_FILES) $(wildcard model/*.sv) design.json $(ECO1_PATCHES) \
	  scripts/eco_design.py > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

.PHONY: eco1-copy
eco1-copy: $(ECO1)/design.json
$(ECO1)/design.json: $(ECO1)/copy.hash
	rm -rf $(ECO1)/rtl $(ECO1)/model && mkdir -p $(ECO1)
	cp -r rtl model $(ECO1)/
	for patch in $(ECO1_PATCHES); do patch -p1 --quiet -d $(ECO1) < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(ECO1) > $@
$(ECO1_RTL_FILES): $(ECO1)/design.json ;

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
$(eval $(call hashed,eco,$(BUILD)/6_final.odb $(LAYOUT_COMMON) $(ALL_SDC) constraints/capture.sdc flow/demod/eco.tcl \
  $(EXTRACTION),$(THREADS)))
eco: $(BUILD)/7_eco.odb
$(BUILD)/7_eco.odb: $(BUILD)/eco.hash
	$(PNR) flow/demod/eco.tcl > $(BUILD)/7_eco.log 2>&1 \
	  || { tail -30 $(BUILD)/7_eco.log; exit 1; }
	grep -h '^eco' $(BUILD)/7_eco.log

# the layout that the views and checks take
FINAL ?= $(BUILD)/7_eco

# GDS from a routed DEF and the kit's cell and SRAM layouts
gds: $(FINAL).gds
$(sort $(BUILD)/7_eco.gds $(FINAL).gds): %.gds: %.odb flow/demod/gds.py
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
bench: $(ECO1)/design.json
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

# Spare groups on the final layout; a copy with one group taken out must
# fail the check.
SPARES_BAD = $(BUILD)/spares_bad
.PHONY: spares-check spares-check-bad
spares-check: $(FINAL).odb
	python3 scripts/check_spares.py $(FINAL).def

spares-check-bad: $(FINAL).odb
	rm -rf $(SPARES_BAD) && mkdir -p $(SPARES_BAD)
	awk '/^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && $$2 ~ /^spare_0_0_/ { while ($$NF != ";") getline; next } { print }' $(FINAL).def > $(SPARES_BAD)/layout.def
	test "$$(awk '/^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } inside && $$2 ~ /^spare_0_0_/' \
	  $(SPARES_BAD)/layout.def | wc -l)" = 0
	! python3 scripts/check_spares.py $(SPARES_BAD)/layout.def > $(SPARES_BAD)/check.log 2>&1
	grep '^FAIL spares: .* grid points have no group' $(SPARES_BAD)/check.log
	@echo "spare check failed on the layout with a group taken out, as it must"

# Coupled fraction of every reset, clock and clock-mux net against its
# bound (doc/clocking.rst). A copy of the table with one core reset net
# coupled at 30% of its capacitance must fail the check.
COUPLING_REPORT = $(OPENROAD) -threads $(THREADS) scripts/coupling_report.tcl
.PHONY: coupling-check coupling-check-bad
coupling-check: $(FINAL).odb
	COUPLING_DEF=$(FINAL).def COUPLING_TABLE=$(FINAL)_coupling.csv $(COUPLING_REPORT) > $(FINAL)_coupling.log 2>&1 \
	  || { tail $(FINAL)_coupling.log; exit 1; }
	python3 scripts/check_coupling.py $(FINAL)_coupling.csv

coupling-check-bad:
	test -f $(FINAL)_coupling.csv || { echo "FAIL coupling check: no table $(FINAL)_coupling.csv (make coupling-check)"; exit 1; }
	awk -F , -v OFS=, 'NR > 1 && $$1 == "reset_core" && !done { $$7 = sprintf("%.4f", 0.3 * $$8); $$9 = "0.3000"; done = 1 } \
	  { print }' $(FINAL)_coupling.csv > $(BUILD)/coupling_bad.csv
	! python3 scripts/check_coupling.py $(BUILD)/coupling_bad.csv > $(BUILD)/coupling_bad.log 2>&1
	grep '^FAIL .* coupled fraction' $(BUILD)/coupling_bad.log
	@echo "coupling check failed on a core reset net coupled at 30%, as it must"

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

# Every stage of both products from a clean build to GDS, demod's hand-off
# views, the whole sign-off runs, and the project's own checks on each
# final layout; each check runs whatever the others give, and any failure
# fails the target. SIGNOFF_FLAGS=--record renews runs/signoff.csv. The
# two layouts are built side by side. The two sign-off runs follow each
# other, and beside them run demod's own checks on the routed netlist and,
# in turn, the checks that read no sign-off report; the checks that do
# come last.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS := 8
SIGNOFF_LOGS := build/signoff/logs
DEMOD_CHECKS := clock-report clock-report-bad clock-estimate clock-estimate-bad clock-estimate-openroad-bad \
  floorplan-check-bad spares-check-bad coupling-check coupling-check-bad \
  layout-crosstalk-bad scan-enable-timing scan-enable-timing-bad handoff-check-pins handoff-check-models \
  handoff-check-sdc handoff-check-pins-bad handoff-check-models-bad handoff-check-sdc-bad
DEMOD_REPORT_CHECKS := worst-paths worst-paths-bad handoff-check-signoff handoff-check-signoff-bad
.PHONY: demod24-layout
demod24-layout:
	$(MAKE) demod24-eco
	$(MAKE) demod24-gds

signoff:
	rm -rf $(BUILD) $(ECO1) $(DEMOD24) build/signoff/full $(dir $(DEMOD24_REPORT)) $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) eco1-copy demod24-copy
	$(MAKE) -j 2 handoff demod24-layout
	status=0; \
	{ signoff run $(SIGNOFF_CONFIG) --out build/signoff/full -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    > $(SIGNOFF_LOGS)/demod.txt 2>&1; echo $$? > $(SIGNOFF_LOGS)/demod.status; \
	  signoff run $(DEMOD24_CONFIG) --out $(dir $(DEMOD24_REPORT)) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    > $(SIGNOFF_LOGS)/demod24.txt 2>&1; echo $$? > $(SIGNOFF_LOGS)/demod24.status; } & runs=$$!; \
	$(MAKE) -k own-checks SCAN_NETLIST=$(FINAL).v CLOCK_NETLIST=$(FINAL).v > $(SIGNOFF_LOGS)/own_checks.txt 2>&1 & \
	  own=$$!; \
	$(MAKE) -k $(DEMOD_CHECKS) || status=1; \
	FLOORPLAN_DEF=$(FINAL).def $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	$(MAKE) -k demod24-unit-checks demod24-clock-switch-sdf || status=1; \
	$(MAKE) -k demod24-floorplan-check demod24-clock-report demod24-coupling-check demod24-spares-check || status=1; \
	$(MAKE) -k mutant-proofs mutant-proofs-bad || status=1; \
	wait $$own || status=1; \
	cat $(SIGNOFF_LOGS)/own_checks.txt; \
	$(MAKE) -k timing-checks-bad || status=1; \
	wait $$runs; \
	cat $(SIGNOFF_LOGS)/demod.txt $(SIGNOFF_LOGS)/demod24.txt; \
	test "$$(cat $(SIGNOFF_LOGS)/demod.status)" = 0 || status=1; \
	test "$$(cat $(SIGNOFF_LOGS)/demod24.status)" = 0 || status=1; \
	$(MAKE) -k $(DEMOD_REPORT_CHECKS) demod24-worst-paths || status=1; \
	$(MAKE) pending-checks || status=1; \
	exit $$status

# Release 1.1's target of less routed wire than r11's 3,713,297 um, from
# the whole sign-off run's figures; listed in signoff/pending while missed.
R11_WIRE_LENGTH_UM := 3713297.01
.PHONY: wire-length-target
wire-length-target:
	@python3 -c "import json, sys; length = json.load(open('$(SIGNOFF_REPORT)'))['figures']['wire_length_um']; \
	  print('routed wire %.0f um against %.0f um in r11' % (length, $(R11_WIRE_LENGTH_UM))); \
	  sys.exit(0 if length < $(R11_WIRE_LENGTH_UM) else 1)"

# Release 1.1's target of at most 10 buffers between the core reset
# release's scan bypass mux and any register, from the sign-off
# parasitics in traffic at the slow corner; listed in signoff/pending while
# missed.
RESET_CHAIN_LIMIT := 10
.PHONY: reset-chain-target
reset-chain-target:
	RESET_DEF=$(FINAL).def RESET_SPEF=$(dir $(SIGNOFF_REPORT))parasitics RESET_MODE=traffic \
	  RESET_CORNER=slow_1p08V_125C $(OPENROAD) scripts/reset_report.tcl > $(BUILD)/reset_chain.log 2>&1 \
	  || { tail $(BUILD)/reset_chain.log; exit 1; }
	@awk -v limit=$(RESET_CHAIN_LIMIT) '/^reset traffic slow_1p08V_125C core: source/ { \
	    for (n = 1; n < NF; n++) if ($$n == "most") cells = $$(n + 1) } \
	  END { if (cells == "") { print "FAIL reset chain: no core line in the report"; exit 1 } \
	    printf "core reset release: %d buffers after the scan bypass mux, target at most %d\n", cells - 1, limit; \
	    exit (cells - 1 <= limit ? 0 : 1) }' $(BUILD)/reset_chain.log

# The project's own checks listed in signoff/pending (keys without a
# colon) run too. Each must still fail, or its row must go.
.PHONY: pending-checks
pending-checks:
	status=0; \
	for key in $$(awk '!/^#/ && NF && $$1 !~ /:/ { print $$1 }' signoff/pending); do \
	  if $(MAKE) --no-print-directory $$key > $(BUILD)/pending_$$key.log 2>&1; then \
	    echo "FAIL pending: $$key passes, so its row in signoff/pending must go"; status=1; \
	  else \
	    echo "OPEN $$key, listed in signoff/pending:"; tail -4 $(BUILD)/pending_$$key.log; \
	  fi; \
	done; \
	exit $$status

ci: tools-present bench bench-demod24 demod24-differences demod24-differences-bad place flow-checks-bad equivalence \
  early floorplan-check floorplan-check-bad

clean:
	rm -rf $(BUILD)
include tools/tests.mk
include tools/eco.mk
include tools/capture.mk
include demod24/demod24.mk
include tools/demod24_tests.mk
