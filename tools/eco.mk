# The layout tool's own count of reset nets that switching neighbours
# could flip (RSZ-9970, RSZ-9971), from its repair in a session that saves
# nothing. The final layout must have none; the routed layout before the
# ECO stage's repair of the reset trees must show the warning.
CROSSTALK = $(PNR) scripts/layout_crosstalk.tcl
.PHONY: layout-crosstalk layout-crosstalk-bad
layout-crosstalk: $(FINAL).odb
	CROSSTALK_DATABASE=$(FINAL).odb CROSSTALK_PARASITICS=$(FINAL)_parasitics $(CROSSTALK) \
	  > $(BUILD)/layout_crosstalk.log 2>&1 || { tail $(BUILD)/layout_crosstalk.log; exit 1; }
	grep -q '^crosstalk: done' $(BUILD)/layout_crosstalk.log
	! grep 'RSZ-997[01]' $(BUILD)/layout_crosstalk.log
	@echo "the layout tool finds no reset net that switching neighbours could flip"

layout-crosstalk-bad: $(BUILD)/6_final.odb
	CROSSTALK_DATABASE=$(BUILD)/6_final.odb CROSSTALK_PARASITICS=$(BUILD)/6_final_parasitics $(CROSSTALK) \
	  > $(BUILD)/layout_crosstalk_bad.log 2>&1 || { tail $(BUILD)/layout_crosstalk_bad.log; exit 1; }
	grep 'RSZ-9971' $(BUILD)/layout_crosstalk_bad.log
	@echo "the layout tool warned of the reset nets before the ECO stage's repair of the trees, as it must"
