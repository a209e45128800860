# Release 1.3's own proof with the equivalence checker: the metal-only
# netlist against the patched RTL, with release 1.2's synthesis hints,
# from which the netlist's logic descends.
ECO1_PROOF_OUT ?= $(ECO1)/equivalence
ECO1_PROOF_NETLIST ?= $(METAL_ECO)_equivalence.v
.PHONY: eco1-proof eco1-equivalence eco1-equivalence-bad
eco1-proof: RTL_FILES = $(ECO1_RTL_FILES)
# The synchronisers of pll_sel and pll_ack have no reset in release 1.3,
# so the reset's ticks count in rounds of every clock; counted on one
# clock alone, they cannot settle both designs alike.
eco1-proof: EQUIVALENCE_KEYS = "settle_on: each_clock"
eco1-proof:
	$(call equivalence,$(ECO1_PROOF_OUT),$(ECO1_PROOF_NETLIST),$(BUILD)/synth/stages)

eco1-equivalence: $(METAL_ECO).odb $(ECO1)/design.json $(BUILD)/1_synth.v
	$(MAKE) --no-print-directory eco1-proof

# Release 1.2's placed netlist, which reads the ID 0x0DE70001 and opens
# its ports on a pending switch, must not prove equal to the patched RTL.
eco1-equivalence-bad: $(ECO1)/design.json $(BUILD)/3_place.odb
	! $(MAKE) --no-print-directory eco1-proof ECO1_PROOF_OUT=$(ECO1)/equivalence_bad \
	  ECO1_PROOF_NETLIST=$(BUILD)/3_place_equivalence.v
	grep 'NOT-EQUIVALENT' $(ECO1)/equivalence_bad/run.log
	@echo "release 1.2's netlist did not prove equal to the patched RTL, as it must"
