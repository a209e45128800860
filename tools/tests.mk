# The project's own simulations and checks: scan chains and the shift
# through every chain, and the clock-switch test on the RTL, on a layout
# netlist and on the routed netlist with the layout's delays.

TEST_THREADS := 3
LAYOUT_TEST_THREADS := 2
SCAN_NETLIST ?= build/demod/3_place.v
CLOCK_NETLIST ?= build/demod/3_place.v
CLOCK_RTL ?= $(ECO1)/rtl
CLOCK_RELEASE ?= 1.4
# Release 1.2 has no rule for a core reset released with a switch pending:
# its runs leave those cases out, and clock-switch-bad shows it failing them.
CLOCK_PLUSARGS ?= $(if $(filter 1.2,$(CLOCK_RELEASE)),+pending_release_cases=0)
SDF_DATABASE ?= build/demod/7_eco.odb
SDF_PARASITICS ?= $(patsubst %.odb,%_parasitics,$(SDF_DATABASE))
SCAN_NAME = $(basename $(notdir $(SCAN_NETLIST)))
SCAN_BAD = build/scan/$(SCAN_NAME)_shift_bad
SCAN_SIMULATOR := poppy sim -nospecify --top tb_scan_shift --seed 1 --threads $(TEST_THREADS) \
  --build-threads $(TEST_THREADS) -f

.PHONY: scan-chains scan-chains-bad scan-shift scan-shift-bad clock-switch clock-switch-bad clock-switch-netlist \
  clock-switch-netlist-bad clock-switch-sdf clock-switch-sdf-bad clock-switch-sdf-duty timing-checks \
  timing-checks-bad own-checks scan-chains-spares-bad

SCAN_CHAINS = build/scan/$(SCAN_NAME)_chains
scan-chains: build/demod/3_place.odb
	mkdir -p $(SCAN_CHAINS)
	tclsh scripts/scan_chains.tcl $(SCAN_NETLIST) $(SCAN_CHAINS)/lengths.txt $(SCAN_CHAINS)/order.txt

# The chain check must fail on a copy of the netlist with a flop taken off
# its chain, another taken off and named as a mux flop, and a chain flop
# named as a mux flop.
SCAN_CHAINS_BAD = build/scan/$(SCAN_NAME)_chains_bad
scan-chains-bad: build/demod/3_place.odb
	rm -rf $(SCAN_CHAINS_BAD) && mkdir -p $(SCAN_CHAINS_BAD)
	tclsh scripts/scan_chains.tcl $(SCAN_NETLIST) $(SCAN_CHAINS_BAD)/lengths.txt $(SCAN_CHAINS_BAD)/order.txt \
	  > $(SCAN_CHAINS_BAD)/good.log
	tclsh tests/scan/unchained_flops.tcl $(SCAN_NETLIST) $(SCAN_CHAINS_BAD)/order.txt $(SCAN_CHAINS_BAD)/netlist.v
	! tclsh scripts/scan_chains.tcl $(SCAN_CHAINS_BAD)/netlist.v $(SCAN_CHAINS_BAD)/bad_lengths.txt \
	  $(SCAN_CHAINS_BAD)/bad_order.txt > $(SCAN_CHAINS_BAD)/chains.log
	grep '^FAIL scan chains: plain flop .* is on no chain' $(SCAN_CHAINS_BAD)/chains.log
	grep '^FAIL scan chains: plain flop .* as a mux flop, but is clocked from' $(SCAN_CHAINS_BAD)/chains.log
	grep '^FAIL scan chains: mux flop .* is shifted' $(SCAN_CHAINS_BAD)/chains.log
	@echo "chain check failed on the flops out of place, as it must"

# The chain check must fail on two flops named as spares that are none,
# one on a clock tree and one driving logic, and pass a true spare.
SCAN_SPARES_BAD = build/scan/$(SCAN_NAME)_spares_bad
scan-chains-spares-bad: build/demod/3_place.odb
	rm -rf $(SCAN_SPARES_BAD) && mkdir -p $(SCAN_SPARES_BAD)
	tclsh scripts/scan_chains.tcl $(SCAN_NETLIST) $(SCAN_SPARES_BAD)/lengths.txt $(SCAN_SPARES_BAD)/order.txt \
	  > $(SCAN_SPARES_BAD)/good.log
	tclsh tests/scan/fake_spares.tcl $(SCAN_NETLIST) $(SCAN_SPARES_BAD)/order.txt $(SCAN_SPARES_BAD)/netlist.v
	! tclsh scripts/scan_chains.tcl $(SCAN_SPARES_BAD)/netlist.v $(SCAN_SPARES_BAD)/bad_lengths.txt \
	  $(SCAN_SPARES_BAD)/bad_order.txt > $(SCAN_SPARES_BAD)/chains.log
	grep '^FAIL scan chains: flop spare_0_0_flop_8 is named as a spare, but its clock comes from' $(SCAN_SPARES_BAD)/chains.log
	grep '^FAIL scan chains: flop spare_0_1_flop_8 is named as a spare, but its Q drives' $(SCAN_SPARES_BAD)/chains.log
	test "$$(grep -o '[0-9]* spare flops off' $(SCAN_SPARES_BAD)/chains.log | cut -d ' ' -f 1)" = \
	  "$$(( $$(grep -o '[0-9]* spare flops off' $(SCAN_SPARES_BAD)/good.log | cut -d ' ' -f 1) + 1 ))"
	@echo "chain check failed on the false spares and passed the true one, as it must"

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

# The RTL of CLOCK_RTL as release CLOCK_RELEASE, whose ID the replies must
# carry: demod's patched copy with release 1.4's ID by default. Release 1.2
# (rtl/) fails the reset cases that release the core with a switch pending.
CLOCK_RTL_OUT ?= build/clock_switch/rtl
clock-switch: $(ECO1)/design.json
	tests/clock_switch/run.sh --rtl $(CLOCK_RTL) --release $(CLOCK_RELEASE) --out $(CLOCK_RTL_OUT) $(CLOCK_PLUSARGS)

# Release 1.2 is the bad case of the reset cases: its ports open in the
# first cycle after every release, so it must fail the six cases that
# release the core with a switch pending, and only those. A copy whose
# ports stay held while the switch logic settles must fail a release with
# none pending, the patched copy with a guard of 63 clk_pll cycles must
# fail the latest reopening after a pending switch, and release 1.2 run as
# release 1.4 must fail the ID.
CLOCK_RTL_BAD ?= build/clock_switch/rtl_bad
clock-switch-bad:
	rm -rf $(CLOCK_RTL_BAD) && mkdir -p $(CLOCK_RTL_BAD)/held_rtl
	! tests/clock_switch/run.sh --release 1.2 --out $(CLOCK_RTL_BAD)/release_1p2 > $(CLOCK_RTL_BAD)/release_1p2.log 2>&1
	grep -m 1 '^ERROR .*: cmd_ready rose with a switch pending since the release' $(CLOCK_RTL_BAD)/release_1p2/run.log
	grep -m 1 '^ERROR .*: res_valid rose with a switch pending since the release' $(CLOCK_RTL_BAD)/release_1p2/run.log
	grep -m 1 '^ERROR .*: pop_enable 1 with a switch pending since the release' $(CLOCK_RTL_BAD)/release_1p2/run.log
	test "$$(grep -c '^reset case .*, released before pll_ack: .*, FAIL' $(CLOCK_RTL_BAD)/release_1p2/run.log)" -eq 6
	test "$$(grep -c '^reset case .*, FAIL' $(CLOCK_RTL_BAD)/release_1p2/run.log)" -eq 6
	cp rtl/*.sv $(CLOCK_RTL_BAD)/held_rtl/
	sed 's/assign port_hold = hold | ~rst_n;/assign port_hold = hold | ~rst_n | (state == INIT);/' rtl/clock_switch.sv \
	  > $(CLOCK_RTL_BAD)/held_rtl/clock_switch.sv
	grep -q 'port_hold = hold | ~rst_n | (state == INIT);' $(CLOCK_RTL_BAD)/held_rtl/clock_switch.sv
	! tests/clock_switch/run.sh --rtl $(CLOCK_RTL_BAD)/held_rtl --out $(CLOCK_RTL_BAD)/held \
	  > $(CLOCK_RTL_BAD)/held.log 2>&1
	grep -m 1 '^ERROR .*: cmd_ready 0 in the first cycle after the release, with no switch pending' \
	  $(CLOCK_RTL_BAD)/held/run.log
	mkdir -p $(CLOCK_RTL_BAD)/guard_rtl && cp -r rtl $(CLOCK_RTL_BAD)/guard_rtl/
	patch -p1 --quiet -d $(CLOCK_RTL_BAD)/guard_rtl < eco/rtl.patch
	sed -i 's/localparam int GUARD_PLL_CYCLES = 32;/localparam int GUARD_PLL_CYCLES = 63;/' \
	  $(CLOCK_RTL_BAD)/guard_rtl/rtl/clock_switch.sv
	grep -q 'GUARD_PLL_CYCLES = 63;' $(CLOCK_RTL_BAD)/guard_rtl/rtl/clock_switch.sv
	! tests/clock_switch/run.sh --rtl $(CLOCK_RTL_BAD)/guard_rtl/rtl --release 1.4 --out $(CLOCK_RTL_BAD)/guard \
	  > $(CLOCK_RTL_BAD)/guard.log 2>&1
	grep -m 1 '^ERROR .*: ports still closed .* ns after pll_ack followed' $(CLOCK_RTL_BAD)/guard/run.log
	! tests/clock_switch/run.sh --release 1.4 --out $(CLOCK_RTL_BAD)/id > $(CLOCK_RTL_BAD)/id.log 2>&1
	grep -m 1 '^ERROR .*: register reply 0de70001, expected the ID 0de70011' $(CLOCK_RTL_BAD)/id/run.log
	@echo "clock-switch test failed on release 1.2's release with a switch pending, on ports held after a" \
	  "release with none, on a late reopening and on the other release's ID, as it must"

# Unit bench of the command and result ports on the RTL of PORTS_RTL, whose
# ID register must read the ID of release PORTS_RELEASE. Release 1.2's RTL
# checked against release 1.4's ID must fail.
PORTS_RTL ?= $(ECO1)/rtl
PORTS_RELEASE ?= 1.4
PORTS_OUT ?= build/ports
.PHONY: unit-ports unit-ports-bad
unit-ports: $(ECO1)/design.json
	PORTS_BUILD=$(PORTS_OUT)/sim tests/unit/ports/run.sh $(PORTS_RTL) "1 2 3 4" $(PORTS_RELEASE)

unit-ports-bad:
	mkdir -p $(PORTS_OUT)
	! PORTS_BUILD=$(PORTS_OUT)/bad tests/unit/ports/run.sh rtl 1 1.4 > $(PORTS_OUT)/bad.log 2>&1
	grep -m 1 '^ERROR cycle .*: reply word 0x0de70001, expected 0x0de70011' $(PORTS_OUT)/bad.log
	@echo "ports bench failed on release 1.2's ID read as release 1.4's, as it must"

own-checks: unit-ports unit-ports-bad

# A layout netlist from X with the kit's cell models and no delays, in a
# folder named after it, on a copy that a layout run cannot change.
clock_simulator = poppy sim $(1) --top tb_demod_clock_switch --seed 1 --threads $(TEST_THREADS) \
  --build-threads $(TEST_THREADS) -f
CLOCK_SIMULATOR := $(call clock_simulator,-nospecify)
CLOCK_OUT ?= build/clock_switch/$(basename $(notdir $(CLOCK_NETLIST)))
clock-switch-netlist: build/demod/3_place.odb
	rm -rf $(CLOCK_OUT) && mkdir -p $(CLOCK_OUT)
	cp $(CLOCK_NETLIST) $(CLOCK_OUT)/netlist.v
	SIMULATOR="$(CLOCK_SIMULATOR)" tests/clock_switch/run.sh --netlist $(CLOCK_OUT)/netlist.v --out $(CLOCK_OUT) \
	  --release $(CLOCK_RELEASE) $(CLOCK_PLUSARGS)

# The test must fail on a copy of the netlist whose mux has no stages, on
# one with two result bits swapped, on a sample stream with a value left
# out, and on a netlist whose probe it cannot trust.
CLOCK_BAD = $(CLOCK_OUT)_bad
clock-switch-netlist-bad: build/demod/3_place.odb
	rm -rf $(CLOCK_BAD) && mkdir -p $(CLOCK_BAD)
	for fault in stages result_bits; do \
	  tclsh tests/clock_switch/faults.tcl $(CLOCK_NETLIST) $$fault $(CLOCK_BAD)/$$fault/netlist.v || exit 1; \
	  if SIMULATOR="$(CLOCK_SIMULATOR)" tests/clock_switch/run.sh --netlist $(CLOCK_BAD)/$$fault/netlist.v \
	    --out $(CLOCK_BAD)/$$fault --release $(CLOCK_RELEASE) > $(CLOCK_BAD)/$$fault.log 2>&1; then \
	    echo "the clock-switch test passed the netlist with the $$fault fault"; exit 1; fi; \
	done
	cp $(CLOCK_NETLIST) $(CLOCK_BAD)/netlist.v
	! SIMULATOR="$(CLOCK_SIMULATOR)" tests/clock_switch/run.sh --netlist $(CLOCK_BAD)/netlist.v \
	  --out $(CLOCK_BAD)/skip_sample --release $(CLOCK_RELEASE) +skip_sample=2000 > $(CLOCK_BAD)/skip_sample.log 2>&1
	grep "^ERROR: a phase of .* while switching, shorter than the sources' own" $(CLOCK_BAD)/stages/run.log
	grep -m 2 '^ERROR.* result header .*, expected' $(CLOCK_BAD)/result_bits/run.log
	grep -m 2 '^ERROR.* register reply .*, expected' $(CLOCK_BAD)/result_bits/run.log
	grep -m 2 '^ERROR.* sample 2001 follows 1999' $(CLOCK_BAD)/skip_sample/run.log
	tclsh tests/clock_switch/faults.tcl $(CLOCK_NETLIST) reset_one $(CLOCK_BAD)/reset_one/netlist.v
	! SIMULATOR="$(CLOCK_SIMULATOR)" tests/clock_switch/run.sh --netlist $(CLOCK_BAD)/reset_one/netlist.v \
	  --out $(CLOCK_BAD)/reset_one --release $(CLOCK_RELEASE) > $(CLOCK_BAD)/reset_one.log 2>&1
	grep '^FAIL probes: cannot read u_clock_switch.pop_enable, which resets to 1' $(CLOCK_BAD)/reset_one.log
	@echo "clock-switch test failed on the mux without stages, the swapped result bits, the lost sample" \
	  "and the doubtful probe, as it must"

# The routed netlist with the layout's delays at the slow and the fast
# corner. The SDF and the netlist are written from one copy of the routed
# database, with the ECO stage's parasitics of each corner. Timing checks
# only report, into the run's folder, because data that moves at any time
# fails them at power-up, where rst_n falls and at the synchronisers'
# first stages, and make timing-checks classifies them. SDF_DATABASE,
# CLOCK_SDF (the netlist and SDF) and CLOCK_SDF_OUT (the runs) take another
# layout, such as demod24's with its RTL's release.
CLOCK_SDF ?= build/clock_switch/sdf
CLOCK_SDF_OUT ?= build/clock_switch
SDF_SLOW := slow_1p08V_125C
SDF_FAST := fast_1p32V_m40C
clock_sdf_simulator = $(call clock_simulator,-DANNOTATED -sdf $(1):tb_demod_clock_switch.dut=$(2) \
  -tchk_report $(3)/timing_checks.txt)

$(CLOCK_SDF)/$(SDF_SLOW).sdf: $(SDF_DATABASE) scripts/write_sdf.tcl constraints/environment.tcl
	rm -rf $(CLOCK_SDF) && mkdir -p $(CLOCK_SDF)
	cp $(SDF_DATABASE) $(CLOCK_SDF)/layout.odb
	THREADS=$(LAYOUT_TEST_THREADS) SDF_DATABASE=$(CLOCK_SDF)/layout.odb SDF_CORNER=$(SDF_SLOW) \
	  SDF_SPEF=$(SDF_PARASITICS)/$(SDF_SLOW).spef SDF_OUT=$(CLOCK_SDF)/$(SDF_SLOW).sdf SDF_NETLIST=$(CLOCK_SDF)/netlist.v \
	  $(PNR) scripts/write_sdf.tcl > $(CLOCK_SDF)/$(SDF_SLOW).log 2>&1 || { tail $(CLOCK_SDF)/$(SDF_SLOW).log; exit 1; }
	THREADS=$(LAYOUT_TEST_THREADS) SDF_DATABASE=$(CLOCK_SDF)/layout.odb SDF_CORNER=$(SDF_FAST) \
	  SDF_SPEF=$(SDF_PARASITICS)/$(SDF_FAST).spef SDF_OUT=$(CLOCK_SDF)/$(SDF_FAST).sdf \
	  $(PNR) scripts/write_sdf.tcl > $(CLOCK_SDF)/$(SDF_FAST).log 2>&1 || { tail $(CLOCK_SDF)/$(SDF_FAST).log; exit 1; }
	grep -h '^sdf:' $(CLOCK_SDF)/$(SDF_SLOW).log $(CLOCK_SDF)/$(SDF_FAST).log

# Each corner runs whatever the other gives, and either failing fails.
clock-switch-sdf: $(CLOCK_SDF)/$(SDF_SLOW).sdf
	status=0; \
	for run in max:$(SDF_SLOW) min:$(SDF_FAST); do \
	  corner=$${run#*:}; out=$(CLOCK_SDF_OUT)/sdf_$$corner; rm -rf $$out; mkdir -p $$out; \
	  SIMULATOR="$(call clock_sdf_simulator,$${run%%:*},$(CLOCK_SDF)/$$corner.sdf,$$out)" \
	    tests/clock_switch/run.sh --netlist $(CLOCK_SDF)/netlist.v --out $$out --release $(CLOCK_RELEASE) \
	      $(CLOCK_PLUSARGS) || status=1; \
	  grep -h '^\[sdf\]' $$out/run.log | cut -c1-160; \
	  echo "timing check violations: $$(($$(wc -l < $$out/timing_checks.txt) - 1)), listed in $$out/timing_checks.txt"; \
	done; \
	exit $$status

# Half a clk_pll period at the mux output with the layout's delays, a
# listed miss: the gates' rise and fall delays differ, so one phase of the
# steady clock falls short of it. This target fails while any phase of the
# two runs does.
clock-switch-sdf-duty:
	@for corner in $(SDF_SLOW) $(SDF_FAST); do \
	  log=$(CLOCK_SDF_OUT)/sdf_$$corner/run.log; \
	  test -f $$log || { echo "FAIL duty: no run log $$log"; exit 1; }; \
	  grep -h '^mux output phases' $$log; \
	done; \
	if grep -h '^MISS' $(CLOCK_SDF_OUT)/sdf_$(SDF_SLOW)/run.log $(CLOCK_SDF_OUT)/sdf_$(SDF_FAST)/run.log; then \
	  echo "FAIL duty: phases under half a clk_pll period at the mux output"; exit 1; fi

# With the delays, the test must fail on the netlist whose mux has no
# stages, and it must see when no delays are annotated.
CLOCK_SDF_BAD ?= $(CLOCK_SDF_OUT)/sdf_bad
clock-switch-sdf-bad: $(CLOCK_SDF)/$(SDF_SLOW).sdf
	rm -rf $(CLOCK_SDF_BAD) && mkdir -p $(CLOCK_SDF_BAD)
	tclsh tests/clock_switch/faults.tcl $(CLOCK_SDF)/netlist.v stages $(CLOCK_SDF_BAD)/stages/netlist.v
	! SIMULATOR="$(call clock_sdf_simulator,max,$(CLOCK_SDF)/$(SDF_SLOW).sdf,$(CLOCK_SDF_BAD)/stages)" \
	  tests/clock_switch/run.sh --netlist $(CLOCK_SDF_BAD)/stages/netlist.v --out $(CLOCK_SDF_BAD)/stages \
	  --release $(CLOCK_RELEASE) > $(CLOCK_SDF_BAD)/stages.log 2>&1
	! SIMULATOR="$(call clock_simulator,-nospecify -DANNOTATED)" tests/clock_switch/run.sh --netlist $(CLOCK_SDF)/netlist.v \
	  --out $(CLOCK_SDF_BAD)/no_delays --release $(CLOCK_RELEASE) > $(CLOCK_SDF_BAD)/no_delays.log 2>&1
	grep "^ERROR: a phase of .* while switching, shorter than the sources' own" $(CLOCK_SDF_BAD)/stages/run.log
	grep '^ERROR: no delay from clk_pll' $(CLOCK_SDF_BAD)/no_delays/run.log
	@echo "clock-switch test with delays failed on the mux without stages and on a run without delays, as it must"

# The timing-check reports of the two runs with the layout's delays, in
# steps of the bench's 10 fs precision, classified against the run's log
# and the simulated netlist. A report passes before the power-up reset ends
# at 500 ns, as a setup, hold, recovery or removal check on a synchroniser's
# first stage, as such a check on one of the mux's counted clears within
# 20 ns after an rst_n edge, or as a data check inside a core reset on a
# register that the core reset tree clears on clk_core. A core reset runs
# from rst_n falling to the second core edge after it rises, as the log
# gives them ("core reset ASSERT:RELEASE" and "core edges after the release
# at RELEASE: FIRST, SECOND" in ns). The netlist tells which registers the
# core reset synchroniser clears, so the mux's stages, the receive side and
# the synchronisers' second stages are never excused by a core reset. A
# missing or unreadable log, netlist or report fails, and so does a release
# without its core edges.
TIMING_CHECK_UNIT_FS := 10
timing_checks = python3 scripts/timing_checks.py $(1) --unit-fs $(TIMING_CHECK_UNIT_FS) --log $(2) --netlist $(3)

timing-checks:
	status=0; \
	for corner in $(SDF_SLOW) $(SDF_FAST); do \
	  run=$(CLOCK_SDF_OUT)/sdf_$$corner; \
	  $(call timing_checks,$$run/timing_checks.txt,$$run/run.log,$(CLOCK_SDF)/netlist.v) || status=1; \
	done; \
	exit $$status

# The check must pass the reduced case of tests/cases/timing_checks, whose
# reports lie where the rules excuse them, and fail on its bad reports: a
# receive-side pointer inside a 5 ns core reset with a result register
# 140 ns after its release, the clock switch's pll_ack second stage before
# the second core edge after a release, and a receive-side register inside
# a long core reset. It must fail on a log without the core edges and on a
# missing log. On the slow corner's run it must class the routed netlist's
# registers in the same way, and fail on a line cut short and on a counted
# clear far from any rst_n edge.
TIMING_CHECKS_BAD ?= $(CLOCK_SDF_OUT)/timing_checks_bad
TIMING_CHECKS_SLOW_LOG = $(CLOCK_SDF_OUT)/sdf_$(SDF_SLOW)/run.log
TIMING_CASES := tests/cases/timing_checks
timing_case = $(call timing_checks,$(TIMING_CASES)/$(1).txt,$(2),$(TIMING_CASES)/netlist.v) > $(TIMING_CHECKS_BAD)/$(1).log
timing_routed = $(call timing_checks,$(TIMING_CHECKS_BAD)/$(1).txt,$(TIMING_CHECKS_SLOW_LOG),$(CLOCK_SDF)/netlist.v) \
  > $(TIMING_CHECKS_BAD)/$(1).log
timing-checks-bad:
	rm -rf $(TIMING_CHECKS_BAD) && mkdir -p $(TIMING_CHECKS_BAD)
	$(call timing_case,in_reset,$(TIMING_CASES)/run.log)
	test "$$(grep -c '^in reset: .*u_res_port\.res_valid' $(TIMING_CHECKS_BAD)/in_reset.log)" -eq 3
	! $(call timing_case,two_lines,$(TIMING_CASES)/run.log)
	grep '^other: .*u_rx_fifo\.wr_gray\[3\]' $(TIMING_CHECKS_BAD)/two_lines.log
	grep '^other: .*u_res_port\.res_valid' $(TIMING_CHECKS_BAD)/two_lines.log
	grep '^FAIL timing checks: 2 other reports, 0 faults' $(TIMING_CHECKS_BAD)/two_lines.log
	! $(call timing_case,second_stage,$(TIMING_CASES)/run.log)
	grep '^other: .*u_clock_switch\.u_ack_sync\.q' $(TIMING_CHECKS_BAD)/second_stage.log
	grep '^FAIL timing checks: 1 other reports, 0 faults' $(TIMING_CHECKS_BAD)/second_stage.log
	! $(call timing_case,receive_side,$(TIMING_CASES)/run.log)
	grep '^other: .*u_rx_fifo\.wr_bin\[1\]' $(TIMING_CHECKS_BAD)/receive_side.log
	grep '^FAIL timing checks: 1 other reports, 0 faults' $(TIMING_CHECKS_BAD)/receive_side.log
	grep -v '^core edges' $(TIMING_CASES)/run.log > $(TIMING_CHECKS_BAD)/no_edges_run.log
	! $(call timing_checks,$(TIMING_CASES)/in_reset.txt,$(TIMING_CHECKS_BAD)/no_edges_run.log,$(TIMING_CASES)/netlist.v) \
	  > $(TIMING_CHECKS_BAD)/no_edges.log
	grep '^FAIL timing checks: no core edges after the release at 1005.00000 ns' $(TIMING_CHECKS_BAD)/no_edges.log
	! $(call timing_checks,$(TIMING_CASES)/in_reset.txt,$(TIMING_CHECKS_BAD)/missing_run.log,$(TIMING_CASES)/netlist.v) \
	  > $(TIMING_CHECKS_BAD)/no_log.log
	grep '^FAIL timing checks: cannot read .*missing_run.log' $(TIMING_CHECKS_BAD)/no_log.log
	awk -v OFS='\t' '/^core reset / { split($$3, window, ":"); start[window[2]] = window[1] } \
	  /^core edges after the release at / { release = $$7; sub(/:$$/, "", release); second = $$9 } \
	  END { if (!(release in start)) exit 1; print "t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"; \
	    steps = 100000; a = start[release] * steps; r = release * steps; e = second * steps; \
	    printf "%d\tdut.u_res_port.res_valid\tcell\t$$setup\t%d\t%d\t12000\t3000\n", a + 100000, a + 105000, a + 100000; \
	    printf "%d\tdut.u_clock_switch.u_ack_sync.q\tcell\t$$setup\t%d\t%d\t12000\t3000\n", r + 50000, r + 55000, r + 50000; \
	    printf "%d\tdut.u_rx_fifo.wr_gray[3]\tcell\t$$setuphold\t%d\t%d\t12000\t3000\n", a + 200000, a + 200000, a + 200000; \
	    printf "%d\tdut.u_res_port.res_valid\tcell\t$$setup\t%d\t%d\t12000\t3000\n", e + 2000000, e + 2005000, e + 2000000 }' \
	  $(TIMING_CHECKS_SLOW_LOG) > $(TIMING_CHECKS_BAD)/routed.txt
	! $(call timing_routed,routed)
	test "$$(grep -c '^in reset: .*u_res_port\.res_valid' $(TIMING_CHECKS_BAD)/routed.log)" -eq 1
	grep '^other: .*u_clock_switch\.u_ack_sync\.q' $(TIMING_CHECKS_BAD)/routed.log
	grep '^other: .*u_rx_fifo\.wr_gray\[3\]' $(TIMING_CHECKS_BAD)/routed.log
	grep '^FAIL timing checks: 3 other reports, 0 faults' $(TIMING_CHECKS_BAD)/routed.log
	awk -F '\t' -v OFS='\t' 'NR == 2 { NF = 5 } { print }' \
	  $(CLOCK_SDF_OUT)/sdf_$(SDF_SLOW)/timing_checks.txt > $(TIMING_CHECKS_BAD)/short_line.txt
	! $(call timing_routed,short_line)
	grep '^FAIL timing checks: line 2 cannot be parsed' $(TIMING_CHECKS_BAD)/short_line.log
	release=$$(sed -n 's/^core reset [0-9.]*:\([0-9.]*\)$$/\1/p' $(TIMING_CHECKS_SLOW_LOG) | tail -1); \
	  test -n "$$release" && t=$$(awk -v r=$$release 'BEGIN { printf "%d", (r + 3000) * 100000 }') && \
	  { cat $(CLOCK_SDF_OUT)/sdf_$(SDF_SLOW)/timing_checks.txt; \
	    printf '%s\tdut.u_clk_mux.ref_clear_count[3]$$_DFF_PN0_\tsg13g2_dfrbpq_1\t$$recovery\t%s\t%s\t23460\t735\n' $$t $$t $$t; } \
	  > $(TIMING_CHECKS_BAD)/far_clear.txt
	! $(call timing_routed,far_clear)
	grep '^other: .*u_clk_mux\.ref_clear_count\[3\]' $(TIMING_CHECKS_BAD)/far_clear.log
	@echo "timing-check classification passed the reduced case and failed on a receive-side pointer and a result" \
	  "register after the second core edge, a second stage and a receive-side register inside core resets, a log" \
	  "without core edges, a missing log, the routed netlist's copies of those, a short line and a counted clear" \
	  "far from any rst_n edge, as it must"

# The run with the layout's delays comes last of these, after its bad
# inputs.
own-checks: scan-chains scan-chains-bad scan-chains-spares-bad scan-shift scan-shift-bad clock-switch clock-switch-bad \
  clock-switch-netlist clock-switch-netlist-bad clock-switch-sdf-bad clock-switch-sdf

# Unit benches of the clocking, the receive FIFO, the time base and the SRAM
# wrappers, in Verilator.
UNIT_OUT ?= build/clocking/unit
UNIT_BAD = $(UNIT_OUT)_bad
UNIT_RTL ?= $(ECO1)/rtl
export UNIT_RTL

.PHONY: unit-clocking unit-rx-fifo-bad
unit-clocking: $(ECO1)/design.json
	UNIT_OUT=$(UNIT_OUT) tests/unit/clocking/run.sh

# The receive FIFO bench must fail on bench-side faults: its bound on
# samples that a receive reset leaves uncounted one smaller, one more overflow
# pulse after each receive reset in overflow, rx_lost expected one core edge
# later, the count and status bits cleared as each such reset begins, and
# popping held too briefly to overflow. It must also fail on a copy of the
# RTL with one more register on the lost count's crossing, which its other
# checks pass.
rx_fifo_bad_run = ! UNIT_OUT=$(UNIT_BAD)/$(1) UNIT_PLUSARGS=$(2) tests/unit/clocking/run.sh tb_rx_fifo \
  > $(UNIT_BAD)/$(1).log 2>&1
unit-rx-fifo-bad: $(ECO1)/design.json
	rm -rf $(UNIT_BAD) && mkdir -p $(UNIT_BAD)/rtl
	$(call rx_fifo_bad_run,bound,+uncounted_bound=0)
	grep -m 1 '^ERROR .* were not counted, more than the bound of 0' $(UNIT_BAD)/bound/tb_rx_fifo.log
	$(call rx_fifo_bad_run,pulse,+extra_overflow_pulse)
	grep -m 1 '^ERROR .* overflow pulses for .* samples lost' $(UNIT_BAD)/pulse/tb_rx_fifo.log
	grep -m 1 '^ERROR .* an overflow pulse at the core edge .* after rx_rst_n fell' $(UNIT_BAD)/pulse/tb_rx_fifo.log
	grep -m 1 '^ERROR .* STATUS bits 2:0 after clearing bit 0 is 7, expected 6' $(UNIT_BAD)/pulse/tb_rx_fifo.log
	grep -m 1 '^ERROR: the resets in overflow missed a side' $(UNIT_BAD)/pulse/tb_rx_fifo.log
	$(call rx_fifo_bad_run,edge,+rx_lost_edge=9)
	grep -m 1 '^ERROR .* rx_lost reached the registers at the core edge 8 after rx_rst_n fell, expected 9' \
	  $(UNIT_BAD)/edge/tb_rx_fifo.log
	$(call rx_fifo_bad_run,clear,+clear_on_rx_reset)
	grep -m 1 '^ERROR .* OVERFLOW_COUNT fell from' $(UNIT_BAD)/clear/tb_rx_fifo.log
	grep -m 1 '^ERROR .* OVERFLOW_COUNT against overflow pulses is' $(UNIT_BAD)/clear/tb_rx_fifo.log
	grep -m 1 '^ERROR .* STATUS bits 2:0 after the receive reset is 6, expected 7' $(UNIT_BAD)/clear/tb_rx_fifo.log
	$(call rx_fifo_bad_run,hold,+overflow_hold=20)
	grep -m 1 '^ERROR .* only 0 samples dropped before the receive reset' $(UNIT_BAD)/hold/tb_rx_fifo.log
	cp rtl/*.sv $(UNIT_BAD)/rtl/
	sed -f tests/unit/clocking/late_lost_count.sed rtl/rx_fifo.sv > $(UNIT_BAD)/rtl/rx_fifo.sv
	test "$$(grep -c lost_gray_late $(UNIT_BAD)/rtl/rx_fifo.sv)" -eq 4
	! UNIT_OUT=$(UNIT_BAD)/late UNIT_RTL=$(UNIT_BAD)/rtl tests/unit/clocking/run.sh tb_rx_fifo \
	  > $(UNIT_BAD)/late.log 2>&1
	grep -m 1 '^ERROR .* were not counted, expected' $(UNIT_BAD)/late/tb_rx_fifo.log
	grep -m 1 '^ERROR .* were not counted, more than the bound of 1' $(UNIT_BAD)/late/tb_rx_fifo.log
	@echo "receive FIFO bench failed on each bench-side fault and on the later crossing, as it must"

own-checks: unit-clocking unit-rx-fifo-bad

# Searcher unit bench on demod's copy at its own count and at demod24's,
# each against the model, with an abort at every cycle of a readout and
# of the gap after it. A copy whose abort waits for the readout under way
# must fail it.
SEARCH_OUT ?= build/searcher
.PHONY: unit-searcher unit-searcher-bad
unit-searcher: $(ECO1)/design.json
	SEARCH_COUNTS="16 24" SEARCH_BUILD=$(SEARCH_OUT)/bench tests/unit/searcher/run.sh $(ECO1)/rtl

unit-searcher-bad: $(ECO1)/design.json
	rm -rf $(SEARCH_OUT)/bad && mkdir -p $(SEARCH_OUT)/bad
	cp -r $(ECO1)/rtl $(SEARCH_OUT)/bad/
	sed -i '/abort_count <= abort_count - 3.d1;/{n;s/end else begin/end else if (!drain_busy) begin/}' \
	  $(SEARCH_OUT)/bad/rtl/search_control.sv
	grep -q 'end else if (!drain_busy) begin' $(SEARCH_OUT)/bad/rtl/search_control.sv
	! SEARCH_COUNTS=16 SEARCH_BUILD=$(SEARCH_OUT)/bad/bench tests/unit/searcher/run.sh $(SEARCH_OUT)/bad/rtl \
	  > $(SEARCH_OUT)/bad/run.log 2>&1
	grep -m 1 '^ERROR cycle .*: busy still 1 at the START 53 cycles after the abort' $(SEARCH_OUT)/bad/bench/nc16/sim.log
	@echo "searcher bench failed on an abort that waits for the readout under way, as it must"

own-checks: unit-searcher unit-searcher-bad

# Four-state simulation: no control output unknown after reset. With
# +unknown_input the bench writes an unknown word into a register, and the
# check must fail.
XPROP_OUT ?= build/xprop
XPROP_RTL_FILES ?= $(RTL_FILES)
KIT_MODELS = $(foreach m,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist \
  RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(SRAM_DIR)/verilog/$(m).v) \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
XPROP_SIMULATOR = poppy sim -DFUNCTIONAL -nospecify --threads $(TEST_THREADS) --build-threads $(TEST_THREADS) \
  --timescale 1ns/1ps --top demod_xprop_tb $(KIT_MODELS) $(XPROP_RTL_FILES) tests/xprop/demod_xprop_tb.sv

.PHONY: xprop xprop-bad
xprop: $(ECO1)/design.json
	@mkdir -p $(XPROP_OUT)
	@$(XPROP_SIMULATOR) > $(XPROP_OUT)/run.log 2>&1; status=$$?; \
	grep -e '^XPROP' $(XPROP_OUT)/run.log; \
	if [ $$status -eq 0 ] && grep -q '^XPROP PASS' $(XPROP_OUT)/run.log; then echo "1 passed, 0 failed"; \
	else echo "0 passed, 1 failed (see $(XPROP_OUT)/run.log)"; exit 1; fi

xprop-bad: $(ECO1)/design.json
	@mkdir -p $(XPROP_OUT)
	@! $(XPROP_SIMULATOR) +unknown_input > $(XPROP_OUT)/bad.log 2>&1
	@grep '^XPROP FAIL' $(XPROP_OUT)/bad.log
	@echo "four-state check failed on an unknown register word, as it must"

own-checks: xprop xprop-bad

# Mutants that the bench cannot catch, proved to change no output from reset
# on. Each entry names the patch under tools/mutant_proofs/, the top of the
# proof, above one module the wrapper that joins the modules as their parent
# does, and where needed a patch applied to both designs first. The patched
# RTL copies are made in the proof's folder.
#
# The unreset late PN of a finger takes two proofs, since the whole finger
# does not finish: the local time with the late PN seen only beside the
# chip-boundary flag, and the datapath, which gives the same outputs when
# its late PN input is masked by that flag. The late PN flop of the mutant
# has no reset, so that job lets its value be chosen after the reset and
# turns the control rule off, which otherwise stops at the unpaired flop.
#
# The time base's chip-carry mutant (timebase_111.patch) is not in the list:
# on timebase_combiner it ends in a difference at tb_chip, where a time
# preset lands between a tracking decision and the step that it requests.
#
# The drain's flush mutant (search_drain_192) takes three proofs. With the
# ranking bank behind its clock gate, eqcheck finds no relation for the pass
# flags and ends inconclusive (exit 2) after about 870 s at 3 threads, while
# on a copy with the bank on clk (search_drain_ungated.patch) it proves the
# mutant in about 2 minutes. The RTL and the mutated RTL each prove equal to
# their copy without the gate, and the three claims, equal outputs from
# reset for every input sequence, chain into the mutant's.
SEARCH_DRAIN_PROOFS := search_drain_ungated:search_control_drain:search_control_drain.sv \
  search_drain_192:search_control_drain:search_control_drain.sv:search_drain_ungated \
  search_drain_ungated:search_control_drain:search_control_drain.sv:search_drain_192
MUTANT_PROOFS := combiner_288:timebase_combiner:timebase_combiner.sv \
  finger_timing_149:finger_timing_boundary:finger_timing_boundary.sv \
  finger_datapath_149:finger_datapath \
  crc_check_24:decoder_crc_path:decoder_crc_path.sv \
  $(SEARCH_DRAIN_PROOFS)
MUTANT_PROOF_OUT := build/mutant_proofs
# eqcheck runs its certificate check beside the search, so a job keeps
# more cores busy than its thread count. Since release 1.4's abort change
# the drain's flush mutant over its ungated copy needs about 1,190 s of
# wall time beside other jobs, where the default budget of 1,200 s left the
# search 975 s and ended with no answer.
MUTANT_PROOF_THREADS := 2
MUTANT_PROOF_BUDGET_S := 3000

mutant_proof_list = passed=0; failed=0; \
  for proof in $(1); do \
    set -- $$(echo $$proof | tr ':' ' '); \
    if PROOF_BASE=$$4 PROOF_THREADS=$(MUTANT_PROOF_THREADS) PROOF_BUDGET_S=$(MUTANT_PROOF_BUDGET_S) \
      tools/mutant_proofs/prove.sh $$1 $$2 \
      $(MUTANT_PROOF_OUT)/$$1$${4:+_over_$$4} $$3; then \
      passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
  done; \
  echo "$$passed passed, $$failed failed"; \
  test $$failed -eq 0

.PHONY: mutant-proofs mutant-proofs-bad mutant-proof-search-drain
mutant-proof-search-drain:
	@$(call mutant_proof_list,$(SEARCH_DRAIN_PROOFS))

mutant-proofs:
	@$(call mutant_proof_list,$(MUTANT_PROOFS))

# The same proof, with combiner_288's settings, must find the difference in
# a mutant that the bench catches (bit 6 of the retard count stuck at 0,
# seen by the tracking run): exit 1 with a trace at the retard count. An
# inconclusive end shows nothing, so exit 2 fails this target.
CAUGHT_PROOF_OUT = $(MUTANT_PROOF_OUT)/caught_combiner_tracking_104
mutant-proofs-bad:
	@mkdir -p $(MUTANT_PROOF_OUT)
	@! tools/mutant_proofs/prove.sh caught_combiner_tracking_104 timebase_combiner $(CAUGHT_PROOF_OUT) \
	  timebase_combiner.sv > $(CAUGHT_PROOF_OUT).log 2>&1
	@grep -F 'Verdict: NOT-EQUIVALENT (exit 1)' $(CAUGHT_PROOF_OUT)/run.log
	@grep -E 'Found difference for PO: reg_rdata\[(2[2-9]|30)\]' $(CAUGHT_PROOF_OUT)/run.log
	@test -s $(CAUGHT_PROOF_OUT)/difference.vcd
	@grep '^FAIL caught_combiner_tracking_104 (timebase_combiner): eqcheck exit 1 ' $(CAUGHT_PROOF_OUT).log
	@echo "mutant proof found the difference in a mutant that the bench catches, as it must"
