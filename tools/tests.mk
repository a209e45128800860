# The project's own simulations: scan shift through every chain and the
# clock-switch test on the RTL and on the placed netlist.

TEST_THREADS := 3
SCAN_NETLIST ?= build/demod/3_place.v
CLOCK_NETLIST ?= build/demod/3_place.v
SCAN_BAD := build/scan/bad
SCAN_SIMULATOR := poppy sim -nospecify --top tb_scan_shift --seed 1 --threads $(TEST_THREADS) \
  --build-threads $(TEST_THREADS) -f

.PHONY: scan-shift scan-shift-bad clock-switch clock-switch-netlist own-checks

scan-shift: build/demod/3_place.odb
	SIMULATOR="$(SCAN_SIMULATOR)" tests/scan/run.sh $(SCAN_NETLIST)

# The test must fail on a copy of the netlist with two chain links swapped,
# both in the chain trace and in the shift.
scan-shift-bad: build/demod/3_place.odb
	rm -rf $(SCAN_BAD) && mkdir -p $(SCAN_BAD)
	cp $(SCAN_NETLIST) $(SCAN_BAD)/netlist.v
	tclsh scripts/scan_chains.tcl $(SCAN_BAD)/netlist.v $(SCAN_BAD)/lengths.txt $(SCAN_BAD)/order.txt > $(SCAN_BAD)/chains.log
	tclsh tests/scan/swap_links.tcl $(SCAN_BAD)/netlist.v $(SCAN_BAD)/order.txt $(SCAN_BAD)/swapped.v
	! SIMULATOR="$(SCAN_SIMULATOR)" tests/scan/run.sh $(SCAN_BAD)/swapped.v > $(SCAN_BAD)/run.log 2>&1
	grep '^FAIL scan chains' $(SCAN_BAD)/run.log
	grep '^FAIL tb_scan_shift' $(SCAN_BAD)/run.log
	@echo "scan shift test failed on the swapped chains, as it must"

clock-switch:
	tests/clock_switch/run.sh

# The bench probes the glitch-free mux's output net, found by its driver.
CLOCK_SWITCH_OUT := build/scan/clock_switch_netlist
clock-switch-netlist: build/demod/3_place.odb
	@command -v poppy > /dev/null || { echo "FAIL tb_demod_clock_switch: poppy is not installed"; exit 1; }
	rm -rf $(CLOCK_SWITCH_OUT) && mkdir -p $(CLOCK_SWITCH_OUT)
	cp $(CLOCK_NETLIST) $(CLOCK_SWITCH_OUT)/netlist.v
	@net=$$(sed -n '/u_clk_mux\.u_out_gate /,/;/p' $(CLOCK_SWITCH_OUT)/netlist.v | tr -d '\n' | \
	  sed -n 's/.*\.X(\([A-Za-z_][A-Za-z0-9_]*\) *).*/\1/p'); \
	test -n "$$net" || { echo "FAIL tb_demod_clock_switch: no plain mux output net in $(CLOCK_NETLIST)"; exit 1; }; \
	echo "mux output net $$net"; \
	list=$$(tests/clock_switch/run.sh --netlist $(CLOCK_SWITCH_OUT)/netlist.v --net $$net) || { echo "$$list"; exit 1; }; \
	cp $$list $(CLOCK_SWITCH_OUT)/files.f
	@timeout 3600 poppy sim -f $(CLOCK_SWITCH_OUT)/files.f -nospecify --top tb_demod_clock_switch --seed 1 \
	  --threads $(TEST_THREADS) --build-threads $(TEST_THREADS) > $(CLOCK_SWITCH_OUT)/run.log 2>&1; \
	status=$$?; \
	grep -e '^ERROR' $(CLOCK_SWITCH_OUT)/run.log | head -10; \
	grep -e '^switches' -e '^mux output' -e '^register' $(CLOCK_SWITCH_OUT)/run.log; \
	if [ $$status -eq 0 ] && grep '^PASS tb_demod_clock_switch' $(CLOCK_SWITCH_OUT)/run.log; then \
	  echo "1 passed, 0 failed"; \
	else \
	  grep '^FAIL tb_demod_clock_switch' $(CLOCK_SWITCH_OUT)/run.log || \
	    echo "FAIL tb_demod_clock_switch: exit $$status, see $(CLOCK_SWITCH_OUT)/run.log"; \
	  echo "0 passed, 1 failed"; \
	  exit 1; \
	fi

own-checks: scan-shift scan-shift-bad clock-switch clock-switch-netlist

# Four-state simulation: no control output unknown after reset. With
# +unknown_input the bench writes an unknown word into a register, and the
# check must fail.
XPROP_OUT := build/xprop
KIT_MODELS = $(foreach m,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist \
  RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(SRAM_DIR)/verilog/$(m).v) \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
XPROP_SIMULATOR = poppy sim -DFUNCTIONAL -nospecify --threads $(TEST_THREADS) --build-threads $(TEST_THREADS) \
  --timescale 1ns/1ps --top demod_xprop_tb $(KIT_MODELS) $(RTL_FILES) tests/xprop/demod_xprop_tb.sv

.PHONY: xprop xprop-bad
xprop:
	@mkdir -p $(XPROP_OUT)
	@$(XPROP_SIMULATOR) > $(XPROP_OUT)/run.log 2>&1; status=$$?; \
	grep -e '^XPROP' $(XPROP_OUT)/run.log; \
	if [ $$status -eq 0 ] && grep -q '^XPROP PASS' $(XPROP_OUT)/run.log; then echo "1 passed, 0 failed"; \
	else echo "0 passed, 1 failed (see $(XPROP_OUT)/run.log)"; exit 1; fi

xprop-bad:
	@mkdir -p $(XPROP_OUT)
	@! $(XPROP_SIMULATOR) +unknown_input > $(XPROP_OUT)/bad.log 2>&1
	@grep '^XPROP FAIL' $(XPROP_OUT)/bad.log
	@echo "four-state check failed on an unknown register word, as it must"

own-checks: xprop xprop-bad
