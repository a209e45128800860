# Tools of each step; tools/README.rst lists their versions.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SIGNOFF_DIR ?= /opt/signoff
THREADS := 8
export PLATFORM_DIR SRAM_DIR SIGNOFF_DIR THREADS

# every program and kit folder that the targets use
TOOL_COMMANDS := sha256sum sed tclsh gatesyn laypnr eqcheck poppy openroad klayout signoff verilator z3
.PHONY: tools-present
tools-present:
	@for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; done
	@for folder in $(PLATFORM_DIR)/lib $(SRAM_DIR)/lib $(SIGNOFF_DIR); do \
	  test -d $$folder || { echo "$$folder is missing"; exit 1; }; done

# synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = gatesyn $(SYNTH_SCRIPT)

# placement and routing, on OpenROAD scripts, with the tool's own settings
PNR = laypnr -exit
PNR_SETTINGS := tools/layout.tcl
export PNR_SETTINGS

# GDS merge
KLAYOUT = klayout -zz

# pictures and the project's own layout checks
OPENROAD = openroad -no_init -exit
OPENROAD_GUI = QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit

# Equivalence of a layout netlist with the RTL. The scan outputs are taken
# off both sides (the layout stage writes its copy without them) and
# scan_en is held at 0, so the chains drop out. The checker wants real
# paths and its inputs one folder below its own.
#
# The glitch-free mux's counted clears depend on its select, which comes
# from registers on clk_core, the mux's own output: a loop through a clock
# pin to a clear, which this checker refuses in both designs alike. Both
# sides therefore get the core test mux's functional input from a new
# port, clk_core_cut; the mux's stages are still compared up to pll_ack.
cut_clock_mux = sed -e '/u_clk_core_test_mux\.u_cell *(/{:join' -e '/);/!{N;b join' -e '}' \
  -e 's/\.A0([^)]*)/.A0(clk_core_cut)/' -e '}' \
  -e 's/^module demod *(clk_pll,/module demod(clk_core_cut, clk_pll,/' \
  -e 's/^\( *\)input clk_pll;/\1input clk_core_cut;\n\1input clk_pll;/'

# EQUIVALENCE_KEYS adds lines to the job, each a quoted word. The
# synchronisers of pll_sel and pll_ack have no reset since release 1.3, so
# the reset's ticks count in rounds of every clock; counted on one clock
# alone, they cannot settle both designs alike.
EQUIVALENCE_KEYS ?= "settle_on: each_clock"
define equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top demod --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(foreach m,$(SRAM_MACROS),--lib $(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
	  --remove-port scan_out --findings $(1)/in/findings.txt -o $(1)/reference.v $(RTL_FILES) \
	  > $(1)/reference.log 2>&1 || { tail $(1)/reference.log; exit 1; }
	cp $(1)/reference.v.boxes $(1)/in/reference.v.boxes
	$(cut_clock_mux) $(1)/reference.v > $(1)/in/reference.v
	$(cut_clock_mux) $(2) > $(1)/in/netlist.v
	mkdir -p $(1)/in/stages && cp $(3)/hints.lec $(3)/ladder.txt $(1)/in/stages/
	for stage in $(3)/*.v; do $(cut_clock_mux) $$stage > $(1)/in/stages/$$(basename $$stage); done
	grep -c 'A0(clk_core_cut)' $(1)/in/reference.v $(1)/in/netlist.v
	printf '%s\n' \
	  "input_paths:" "  - ['in/reference.v', 'in/reference.v.boxes']" "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: 'demod'" "verilog_design2_top: 'demod'" \
	  "liberty_files: ['$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib'$(foreach m,$(SRAM_MACROS),, '$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib')]" \
	  "mode: replace" "unset_registers: chosen_after_reset" "coarse_cells: true" "control_rule: off" \
	  "clock: [clk_pll, clk_ref, clk_rx, clk_scan, clk_core_cut]" "constants: {scan_en: 0}" \
	  "reset: {rst_n: 0, rx_rst_n: 0}" "reset_cycles: 4" "hints: ['in/stages']" \
	  "report_json: report.json" "log_file: eqcheck.log" "budget_wall_s: 900" "threads: $(THREADS)" \
	  $(EQUIVALENCE_KEYS) > $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; exit $$status
endef
