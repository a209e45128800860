# demod: release 1.3's function (the patches of eco/ on rtl/ and model/),
# laid out by demod's flow on its own outline
include = "signoff/demod.limits.toml"
design = "build/eco1/design.json"

# Every tool's time-out doubled: at 78,000 cells the RTL check's second
# proof pass needs about 2 min 47 s, and with the default 2 minutes 186
# compare points fell back to random cycles.
patience = 2

[files]
synth = "build/demod/1_synth.v"
def = "build/demod/7_eco.def"
gds = "build/demod/7_eco.gds"

[[mode]]
name = "traffic"
sdc = ["constraints/traffic.sdc"]

[[mode]]
name = "idle"
sdc = ["constraints/idle.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# capture with scan_en free, so that its change between shift and capture
# is timed to every scan enable (doc/clocking.rst, Scan enable change)
[[mode]]
name = "capture"
sdc = ["constraints/capture_scan_enable.sdc"]

# capture, the project's own mode: clk_scan and its uncertainty as the
# specification gives them for shift
[[timing.clock]]
name = ["clk_scan"]
modes = ["capture"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
modes = ["capture"]
uncertainty_ns = [0.05, 1.0]

# outside the block: every input driven by a buf_4, every output loading 20 fF
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# scan ports, with the streams' fractions of the core clock in the
# functional modes and of clk_scan in shift and capture, where the other
# ports take the same
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["traffic", "idle"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 40.0]

# scan_en in capture: the test program changes it with clk_scan low and at
# least half a period before the next rising edge, at 20 ns, within the
# tester's skew of 2.5 ns either way (17.5 ns and 22.5 ns of 40 ns)
[[timing.port]]
name = ["scan_en"]
modes = ["capture"]
input_pct = [43.75, 56.25]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 40.0]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# receive FIFO, clk_rx to the core clock and back
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.wr_gray", "u_rx_fifo.lost_gray", "u_rx_fifo.wr_state"]
reason = "write pointer and lost count in Gray code, and the write side's flush state, Gray coded, into two-flop synchronisers on the read side"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.rd_gray", "u_rx_fifo.rd_ready"]
reason = "read pointer in Gray code and the read side's ready flag into two-flop synchronisers on the write side"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.storage"]
reason = "FIFO words are read only once the synchronised write pointer shows them written, and stay unchanged until the synchronised read pointer frees them"

# glitch-free clock mux, between clk_pll and clk_ref. In capture the
# request comes from clk_scan registers that the scan data moves; the test
# program holds clk_pll and clk_ref low (doc/integration.rst, Test), so no
# stage takes an edge, and the capture test leaves the stages out as unknown.
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["u_clk_mux.u_pll_stage.q", "u_clk_mux.u_ref_stage.q", "u_clock_switch.sel_request", "u_clock_switch.bypass", "pll_sel"]
to = ["u_clk_mux.u_pll_stage.meta", "u_clk_mux.u_ref_stage.meta"]
reason = "capture on clk_scan with clk_pll and clk_ref held low by the test program: the mux request moves with the scan data, and the stages, which take no edge, keep their state"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_mux.u_pll_stage.q", "u_clk_mux.u_ref_stage.q", "u_clock_switch.sel_request", "pll_sel"]
gated_by = ["u_clk_mux.u_pll_stage.q", "u_clk_mux.u_ref_stage.q", "u_clock_switch.bypass"]
reason = "cross-coupled enables: each stage's request is the mux select gated by the other stage's enable, into a two-flop synchroniser on its own source's falling edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_mux.pll_ack", "u_clk_mux.u_pll_stage.q"]
reason = "pll_ack into the core's two-flop synchroniser, and the PLL stage's enable into the acknowledge synchroniser on clk_ref"

[[crossing]]
scheme = "reset"
from = ["u_clk_mux.pll_clear_count", "u_clk_mux.ref_clear_count"]
reason = "counted clears of the mux stages, which act only while rst_n is low and the stage's source is not requested"

[[crossing]]
scheme = "reset"
from = ["pll_sel", "u_clock_switch.bypass", "u_clock_switch.sel_request"]
to = ["u_clk_mux.pll_clear_count", "u_clk_mux.ref_clear_count"]
reason = "the mux select holds each counted clear in reset unless rst_n is low and the stage's source is not requested; a count of ones released near an edge only starts a cycle later"

# ports that the specification calls asynchronous
[[crossing]]
scheme = "synchroniser"
from = ["pll_sel"]
reason = "asynchronous source request, synchronised in the core and by each mux stage"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rx_rst_n"]
reason = "asynchronous resets, released through a two-stage reset synchroniser in their own domain"

# scan is added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops, eight chains and their lockup latches are added to the placed netlist; the RTL only reserves the ports"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from the clk_rx tree to the clk_core tree"
