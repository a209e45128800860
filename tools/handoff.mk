# Hand-off views from the routed database: a laypnr session a corner for
# the views, and one for their figures on the flat block, then the GDS,
# the scan chain list and the manifest. HANDOFF names the folder and RUN
# the run that the manifest records.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_THREADS ?= $(THREADS)
RUN ?=
HANDOFF_SESSION = HANDOFF_DATABASE=$(FINAL).odb HANDOFF_PARASITICS=$(FINAL)_parasitics \
  HANDOFF_DIR=$(HANDOFF) LAYOUT_BUILD=$(HANDOFF)/work \
  THREADS=$(HANDOFF_THREADS) $(PNR)

define handoff_views
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/work
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner $(HANDOFF_SESSION) flow/demod/handoff.tcl > $(HANDOFF)/work/$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF)/work/$$corner.log; exit 1; }; \
	  HANDOFF_CORNER=$$corner $(HANDOFF_SESSION) scripts/handoff_figures.tcl \
	    > $(HANDOFF)/work/figures_$$corner.log 2>&1 || { tail -20 $(HANDOFF)/work/figures_$$corner.log; exit 1; }; \
	  grep -h '^handoff' $(HANDOFF)/work/$$corner.log $(HANDOFF)/work/figures_$$corner.log; \
	done
	cp $(FINAL).gds $(HANDOFF)/demod.gds
	python3 scripts/handoff_scan.py $(HANDOFF)/demod_logic.v $(HANDOFF)/work $(HANDOFF)/demod_scan_chains.txt \
	  > $(HANDOFF)/work/scan.log || { cat $(HANDOFF)/work/scan.log; exit 1; }
	grep -h -e '^scan chains' -e '^handoff' $(HANDOFF)/work/scan.log
	python3 scripts/handoff_spares.py $(FINAL).def $(HANDOFF)/demod_spares.txt $(SPARE_CHANGES)
	python3 scripts/handoff_manifest.py $(HANDOFF) "$(RUN)" $(FINAL).odb > $(HANDOFF)/MANIFEST.txt
	cat $(HANDOFF)/MANIFEST.txt
endef

# the views from the routed database as it stands, without the layout stages
.PHONY: handoff-views
handoff-views:
	test -f $(FINAL).odb && test -f $(FINAL).gds
	$(handoff_views)
