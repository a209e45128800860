# Release 1.3 only: make includes this file at commit 6dc4e3c, whose
# make signoff rebuilds releases 1.1 to 1.3 by their ECO stages.
# Release 1.3's own proofs with the equivalence checker. The proof that
# passes is the patched copy's synthesis against the patched RTL, the first
# link of a chain whose second, the metal-only netlist against that
# synthesis, is the sign-off's equiv check. The direct proof of the
# metal-only netlist against the patched RTL ends with no answer, as it
# does for release 1.2's routed netlist against its RTL, and stands in
# signoff/pending (eco1-equivalence-routed).
ECO1_PROOF_OUT ?= $(ECO1)/equivalence
ECO1_PROOF_NETLIST ?= $(ECO1)/1_synth_equivalence.v
ECO1_PROOF_STAGES ?= $(ECO1)/synth/stages
.PHONY: eco1-proof eco1-equivalence eco1-equivalence-bad eco1-equivalence-routed
eco1-proof: RTL_FILES = $(ECO1_RTL_FILES)
# The synchronisers of pll_sel and pll_ack have no reset in release 1.3,
# so the reset's ticks count in rounds of every clock; counted on one
# clock alone, they cannot settle both designs alike.
eco1-proof: EQUIVALENCE_KEYS = "settle_on: each_clock"
eco1-proof:
	$(call equivalence,$(ECO1_PROOF_OUT),$(ECO1_PROOF_NETLIST),$(ECO1_PROOF_STAGES))

$(ECO1)/1_synth_equivalence.v: $(ECO1)/1_synth.v scripts/strip_scan_outputs.tcl
	STRIP_NETLIST=$< STRIP_OUT=$@ $(PNR) scripts/strip_scan_outputs.tcl > $(ECO1)/strip.log 2>&1 \
	  || { tail $(ECO1)/strip.log; exit 1; }

eco1-equivalence: $(ECO1)/1_synth_equivalence.v
	$(MAKE) --no-print-directory eco1-proof

# Release 1.2's placed netlist, which reads the ID 0x0DE70001 and opens
# its ports on a pending switch, must not prove equal to the patched RTL.
eco1-equivalence-bad: $(ECO1)/design.json $(BUILD)/3_place.odb
	! $(MAKE) --no-print-directory eco1-proof ECO1_PROOF_OUT=$(ECO1)/equivalence_bad \
	  ECO1_PROOF_NETLIST=$(BUILD)/3_place_equivalence.v ECO1_PROOF_STAGES=$(BUILD)/synth/stages
	grep 'NOT-EQUIVALENT' $(ECO1)/equivalence_bad/run.log
	@echo "release 1.2's netlist did not prove equal to the patched RTL, as it must"

# the metal-only netlist against the patched RTL, with release 1.2's
# synthesis hints, from which its logic descends
eco1-equivalence-routed: $(METAL_ECO).odb $(ECO1)/design.json
	$(MAKE) --no-print-directory eco1-proof ECO1_PROOF_OUT=$(ECO1)/equivalence_routed \
	  ECO1_PROOF_NETLIST=$(METAL_ECO)_equivalence.v ECO1_PROOF_STAGES=$(BUILD)/synth/stages
