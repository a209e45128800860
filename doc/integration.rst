Integration notes
=================

These notes are for the modem's top level. They list what the chip receives
with demod, what it must do around the block, and what is still open.
The block is at release 1.4, a new layout of demod from synthesis (run
r17) that takes the repair of the searcher's abort. Releases 1.2 (commit
2732223, run r13) and 1.3 (commit 5b34430, run r14) were ECOs on the routed
database of release 1.1 (commit 85e603b, run r12), and release 1.4 replaces
that layout. What release 1.2 added as a late ECO (spare cells, buffers and
wider spacing on nets at risk of coupling) is now made by steps of the flow,
and scan capture is timed as a fourth mode as before. The project's own
checks that still miss are listed in ``signoff/pending`` (see Known limits
and open items). The hand-off views are marked with the run that made
them.

The layout of release 1.4 is ``build/demod/7_eco.odb``, the database of the
flow's ECO stage. Its whole sign-off run (r17) gave SIGNOFF PASS and counts
78,791 cells placed at 52.3% utilisation, with a setup WNS of +0.816 ns in
traffic at the slow corner and a hold WNS of +0.052 ns over every mode and
corner. The pin places, the scan chains, the static drop and the power
below are r17's too. Release 1.4's hand-off views were built from r17 by
the release run (``make signoff``) and passed their pin, model,
constraint and sign-off checks; the figures below that name no run are
still those of release 1.2's views and sign-off, from run r13, on a layout
with the same outline, floorplan settings and constraints, and have not
been read off release 1.4's views. Slow is ``slow_1p08V_125C``, typical
``typ_1p20V_25C`` and fast ``fast_1p32V_m40C``, with the 5% derates.

The derivative demod24
----------------------

A second product, ``demod24``, is laid out by the same flow (run r18) and
has no hand-off views yet. It has 24 searcher correlators instead of 16 and
reads ``ID`` 0x0DE71801, and a top level reads the correlator count from
bits 15:8 of ``ID`` (0x00 for demod, standing for 16). Its function is
release 1.4's, and its ports and their edges, clocks, modes, constraints
and supplies are demod release 1.4's. Its outline is its own: die 2,576.76
x 1,617.84 um against demod's 2,502.84 x 1,572.48 um. Its pins take places
and an order of their own along each edge (in r18 the command pins lie
south of the sample pins on the west edge, where demod has them north).
Its hand-off views will carry the top cell ``demod24``, so that both
products can stand in one library; inside the layout and the sign-off the
top cell is still ``demod``.

Changes since release 1.3
-------------------------

Release 1.4 keeps release 1.3's clock-switch rule, the chip's rules that
came with it (Clocks) and the timed change of ``scan_en`` (Test). What the
chip sees of the changes:

* ``ID`` reads 0x0DE70011, demod's second base with no metal revision
  (0x0DE70002 in release 1.3, 0x0DE70001 in releases 1.0 to 1.2). The
  fields are in :doc:`interface` (Register bus).
* A write that aborts a sweep gives busy (``STATUS`` bit 5) 0 from the
  2*NC + 21st cycle after the write (the 53rd at 16 correlators), wherever
  the abort lands. A readout under way is cut short and started again as
  the flush. In release 1.3 an abort during a readout kept busy at 1 up to
  2*NC cycles longer (87 cycles against 53), and a ``START`` written in
  between was ignored (:doc:`searcher`).
* Every cell is placed and routed anew, so every view changes. The
  outline, the edge and layer of every pin, the supply straps, clocks,
  modes and constraints stay. The pin placer sets the places and the order
  along each edge, which differ from release 1.3's (Outline and pins), so
  the chip's routes to the block must follow the new abstract.
* The spare groups are placed anew on the same grid, 78 groups of 10
  spares and 3 tie cells each, all unused. The logic that release 1.3 made
  from spares is now synthesised with the rest.

Hand-off views
--------------

``make handoff`` builds the views from ``build/demod/7_eco.odb``, the
final database of the flow's ECO stage, into ``build/demod/handoff/``
(``HANDOFF=`` names another folder, ``RUN=`` the run). Each corner is
written in a session of its own of the layout tool, so no view carries
another corner's delays. ``make signoff`` builds them before its sign-off
run. Release 1.4's views passed these checks in the release run; the
results below are still those of release 1.2's views (r13).

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - file
     - contents
   * - ``demod.gds``
     - the layout, with the kit's cell and SRAM layouts merged in
   * - ``demod.lef``
     - abstract: outline, every signal pin with its layer and place and its
       antenna figures, and the TopMetal1 supply straps as ``VDD`` and
       ``VSS`` pins
   * - ``demod.v``
     - routed netlist with every cell, fill and antenna diodes included
   * - ``demod_logic.v``
     - the same without the physical-only cells (fill, decap, antenna
       diodes, taps), for timing and simulation
   * - ``demod_scan_chains.txt``
     - each chain's length, scan-in and scan-out port and flop order
   * - ``demod_spares.txt``
     - every spare cell with its group, kind, name, place and orientation
   * - ``demod_MODE_CORNER.sdc``
     - stand-alone constraints of each mode (``traffic``, ``idle``,
       ``shift``, ``capture``) at each corner, port budgets as plain numbers
   * - ``demod_MODE_CORNER.lib``
     - timing model of each mode at each corner (cell ``demod``)
   * - ``demod_CORNER.spef``
     - parasitics of the routed wires at each corner
   * - ``demod_port_slack_CORNER.txt``
     - worst port slack by group on the flat block, and the clock arrival
       at the registers by tree
   * - ``demod_power.txt``
     - power in traffic at the typical corner
   * - ``MANIFEST.txt``
     - sha256 and size of each view, the run, the commit, the state of the
       working tree and the database's sha256

The SPEF is the sign-off's own extraction of the layout (OpenROAD with the
kit's rules and the technology's cut resistance), which the ECO stage
writes for each corner. The rules are nominal only, so the slow corner
takes its capacitance times 1.12 and the fast corner times 0.88, as the
sign-off timing does. Its resistance on the wide clock wires (the 0.4 um
trunk rule) is that of the 0.2 um default width, about 44% high on the
trunk net against a hand calculation, which put ``clk_core`` about 60 to
80 ps later at the slow corner than a width-correct extraction would on the
layout of run r11 (run record r11). The views carry this as signed off.

Four checks read the views, and each has a ``-bad`` target that must fail
on a spoilt copy:

.. list-table::
   :header-rows: 1
   :widths: 26 48 26

   * - target
     - what it checks
     - result, release 1.2 views (r13)
   * - ``handoff-check-pins``
     - the abstract's outline and every pin against the GDS's outline, pin
       shapes and labels, against the netlist's ports, and against the
       edges of the requirements; supply pins on TopMetal1 only
     - pass: 112 signal pins, 65 ``VDD`` and 66 ``VSS`` straps
   * - ``handoff-check-models``
     - each model under its mode's constraints against the flat block under
       the same constraints, worst setup and hold slack of each synchronous
       port group within 20 ps; no clocked arc on an asynchronous port, and
       a bound on it in the constraints that the flat block meets
     - pass at every mode and corner, capture included, synchronous groups
       within 20 ps
   * - ``handoff-check-sdc``
     - each mode's constraints on ``demod_logic.v`` alone: nothing sourced,
       no warning while reading, every clock on a port, every port a clock,
       held by case analysis or timed
     - pass at every mode and corner
   * - ``handoff-check-signoff``
     - the hand-off netlist, each mode's constraints and each corner's SPEF
       timed alone in OpenSTA against the whole sign-off run: worst setup
       and hold slack and the mean clock arrival at the registers, and the
       latest ``clk_core`` arrival against the clock report, within 10 ps
     - pass: setup and hold within 0.1 ps, the latest clock arrival within
       0.4 ps and the mean within 6.0 ps of the sign-off run in every mode
       and corner, capture included

Outline and pins
----------------

The outline is 2,502.84 x 1,572.48 um with its origin at the south-west
corner. Signal pins are 0.2 um wide and 0.72 um deep, on Metal3 on the west
and east edges and on Metal2 on the south edge. The table gives each group's
span along its edge in r17 (y on the west and east edges, x on the south
edge, pin centres in um). ``demod.lef`` holds every pin's exact place.

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 14 32

   * - edge
     - pins
     - layer
     - direction
     - place
   * - west
     - ``rx_rst_n``
     - Metal3
     - in
     - 261.66
   * - west
     - ``clk_rx``
     - Metal3
     - in
     - 294.42
   * - west
     - ``rx_q[7:0]``, ``rx_i[7:0]``
     - Metal3
     - in
     - 295.26 to 307.86
   * - west
     - ``cmd_ready``
     - Metal3
     - out
     - 1,113.42
   * - west
     - ``cmd_data[31:0]``, ``cmd_valid``
     - Metal3
     - in
     - 1,114.26 to 1,141.14
   * - east
     - ``pc_strobe``, ``pc_bit``
     - Metal3
     - out
     - 1,047.06 and 1,050.42
   * - east
     - ``res_ready``
     - Metal3
     - in
     - 1,080.66
   * - east
     - ``res_data[31:0]``, ``res_valid``
     - Metal3
     - out
     - 1,081.50 to 1,108.38
   * - south
     - ``pll_sel``, ``scan_en``
     - Metal2
     - in
     - 1,653.60 and 1,654.56
   * - south
     - ``scan_in[7:0]``
     - Metal2
     - in
     - 1,655.52 to 1,662.24
   * - south
     - ``pll_ack``
     - Metal2
     - out
     - 1,675.68
   * - south
     - ``rst_n``, ``scan_mode``
     - Metal2
     - in
     - 1,683.36 and 1,692.96
   * - south
     - ``clk_pll``, ``clk_ref``, ``clk_scan``
     - Metal2
     - in
     - 1,713.60, 1,718.40 and 1,723.20
   * - south
     - ``scan_out[7:0]``
     - Metal2
     - out
     - 1,721.76 to 1,729.44

Within a group the bits run from the south or the west in index order
(``rx_q`` before ``rx_i``), except the scan pins. From the west,
``scan_in`` runs 1 to 6, then 0 and 7, and ``scan_out`` runs 0 to 7 with 4
before 3. ``clk_pll`` and ``clk_ref`` lie just west of ``scan_out[0]``, and
``clk_scan`` between ``scan_out[1]`` and ``scan_out[2]``. The clock pins
stand 4.8 um apart over the glitch-free mux and the core test mux, in the
middle of the south gap between PM0 and SM1. The receive test mux is fixed
just inside ``clk_rx`` on the west edge, so in shift ``clk_scan`` crosses
the die to reach it. The abstract holds the block's own wiring on Metal1 to
TopMetal1 as obstructions.

Supplies and grid
-----------------

The block's grid is Metal1 rails, Metal5 straps along the middle of the rows
and TopMetal1 straps across them. Every rail is joined by a stacked via to
each TopMetal1 strap of its net, and the Metal5 straps join TopMetal1 only.
The TopMetal1 straps are the supply pins:

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - width
     - pitch
     - first and last strap, west edge (x)
     - span (y)
   * - ``VDD``
     - 65
     - 2.2 um
     - 37.8 um
     - 38.77 to 2,457.97 um
     - 11.12 to 1,561.36 um
   * - ``VSS``
     - 66
     - 2.2 um
     - 37.8 um
     - 19.87 to 2,476.87 um
     - 10.71 to 1,561.77 um

The chip joins them from TopMetal2, which runs east-west across the straps
with TopVia2 where the nets meet, as a macro grid with only
``add_pdn_connect``.

Static IR drop adds across the levels. The block's target is 3% of the
supply per rail, measured from its TopMetal1 pins, and the chip's drop to
those pins comes on top of the block's own. Sign-off measured the block with
ideal supplies on its 65 ``VDD`` and 66 ``VSS`` straps and reports the worse
of the two rails:

.. list-table::
   :header-rows: 1

   * - rail
     - block's drop from its pins
     - run
   * - worse of ``VDD`` and ``VSS``
     - 0.062% (0.74 mV, ``VSS``)
     - r17

The chip's grid must allow for the block's figure as measured.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - clock
     - period
     - source
     - use
   * - ``clk_pll``
     - 8.4771 ns
     - chip PLL
     - core clock in traffic
   * - ``clk_ref``
     - 50.8626 ns
     - TCXO
     - core clock in slotted idle
   * - ``clk_rx``
     - 101.7253 ns
     - RF transceiver, with the samples
     - receive FIFO write side
   * - ``clk_scan``
     - 40.0 ns
     - tester
     - every register in scan shift

``clk_pll`` and ``clk_ref`` pass the glitch-free mux and the core test mux
and drive one tree, ``clk_core``. ``clk_rx`` drives its own tree through the
receive test mux, and ``clk_scan`` drives both trees in shift. The arrival at
the registers (midway between early and late, with the clock port driven by
an ``sg13g2_buf_4``) is, in ns, with the latest register's late arrival:

.. list-table::
   :header-rows: 1
   :widths: 24 12 16 16 16 16

   * - tree, mode
     - corner
     - mean
     - earliest to latest
     - spread (skew)
     - latest, late
   * - ``clk_core`` from ``clk_pll``, traffic
     - slow
     - 1.9975
     - 1.8702 to 2.1097
     - 0.2395
     - 2.2152
   * - 
     - typical
     - 1.2996
     - 1.2127 to 1.3822
     - 0.1694
     - 1.4513
   * - 
     - fast
     - 0.8953
     - 0.8335 to 0.9585
     - 0.1250
     - 1.0064
   * - ``clk_core`` from ``clk_ref``, idle
     - slow
     - 1.9892
     - 1.8619 to 2.1014
     - 0.2395
     - 2.2064
   * - ``clk_core`` from ``clk_scan``, shift
     - slow
     - 2.1364
     - 2.0091 to 2.2486
     - 0.2395
     - 2.3610
   * - ``clk_rx``, traffic and idle
     - slow
     - 0.9378
     - 0.9298 to 0.9441
     - 0.0144
     - 0.9914
   * - ``clk_rx`` tree from ``clk_scan``, shift
     - slow
     - 1.5302
     - 1.5221 to 1.5365
     - 0.0144
     - 1.6133

The table counts 8,767 registers on ``clk_core`` and 577 on ``clk_rx``. It
leaves out the SRAM clock pins, the clock gates and the glitch-free mux's
own registers, which run on the sources ahead of the tree. The typical and
fast figures of the other trees are in ``demod_port_slack_CORNER.txt``.

The insertion delay that the specification limits to 2.7 ns is measured by
the clock report (``make clock-report``), which extracts the wires as
sign-off does and counts the SRAM clock pins in the skew. In r13 it gives,
at the slow corner, 2.229 ns on ``clk_core`` in
traffic (to ``u_rake.u_finger1.u_datapath.phase[9]``),
2.221 ns in idle and
2.366 ns in shift and capture, and
1.003 ns on ``clk_rx``. Its skew is
0.240 ns on ``clk_core`` and
0.014 ns on ``clk_rx``, against the 0.6 ns and 0.5 ns
targets. The whole sign-off run puts the mean ``clk_core`` arrival in
traffic at the slow corner at
1.997 ns. The hand-off SPEF
is the same extraction, and ``make handoff-check-signoff`` holds the views
to the clock report and to sign-off (see Hand-off views). The timing models
carry these tree delays at their corner.

The chip must keep these rules for the sources, which :doc:`clocking`
explains cycle by cycle:

* ``clk_pll`` and ``clk_ref`` both run from a change of ``pll_sel`` until
  ``pll_ack`` follows it. The chip switches the core to ``clk_ref`` before
  it stops the PLL, and starts the PLL before it asks for ``clk_pll``.
* From its own change of ``pll_sel`` the chip keeps ``cmd_valid`` and
  ``res_ready`` at 0, and raises them again only once it runs on the new
  source itself, within 250 ns of seeing ``pll_ack`` follow. ``pc_strobe``
  stays valid on the old source until the mux moves, so a decision in
  flight, which leaves at E8 of the switch sequence, is taken there.
* ``pll_sel`` changes again only after ``pll_ack`` has followed the last
  change, and stays steady for 1 us after ``rst_n`` rises. From release
  1.3 it also stays steady for 200 ns before ``rst_n`` rises.
* From release 1.3, ``clk_ref`` runs at all times, and at power-up ``rst_n``
  stays low for at least 1 us with ``clk_ref`` running.
* To recover from a source that stopped while selected, the chip requests
  the other source and holds ``rst_n`` low for at least 1 us. At power-up
  with the PLL off it holds ``rst_n`` low with ``pll_sel`` at 0 as long.
* Outside a switch, and as an exception to the rules above on stopping the
  PLL and on ``clk_ref``, the selected source may pause and resume without a
  reset. The samples lost meanwhile are counted as overflow while fewer than
  32 are lost (:doc:`clocking`, Overflow).
* ``clk_rx`` may stop and restart at any time. System time stops with the
  samples, and a reset during the stop restarts the FIFO as usual.
* ``clk_scan`` is held low outside scan, and ``clk_rx`` is held low in
  shift.

Port timing
-----------

The command, result and power-control ports are synchronous to the core
clock, which is ``clk_pll`` in traffic and ``clk_ref`` in idle, and the
chip's side of them runs on the same source. The block's constraints count
each budget from the core clock's mean arrival at its registers:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - traffic
     - idle
     - shift (``clk_scan``)
   * - ``cmd_valid``, ``cmd_data``, ``res_ready``, ``scan_in`` input delay
     - 3.8147 ns (45%)
     - 22.8882 ns (45%)
     - 18.0 ns
   * - ``cmd_ready``, ``res_valid``, ``res_data``, ``pc_strobe``, ``pc_bit``,
       ``scan_out`` output delay
     - 3.4 ns (40%)
     - 20.345 ns (40%)
     - 16.0 ns
   * - ``rx_i``, ``rx_q``
     - 5 ns to 50 ns after ``clk_rx`` at the pins
     - the same
     - 18.0 ns on ``clk_scan``
   * - minimum input and output delay
     - 0
     - 0
     - 0

In shift the chains reach the functional ports too, so they take the scan
ports' budgets. The stand-alone constraints give these budgets as plain
numbers from the clock edge at the port. They count from the clock pin of
the register nearest the mean arrival, named in each file, and add its late
arrival to input ``-max`` and take it off output ``-min``, and add its early
arrival to input ``-min`` and take it off output ``-max``:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - corner
     - traffic, early and late
     - idle, early and late
     - shift, early and late
   * - slow
     - 1.8875, 2.0862 ns
     - 1.7977, 1.9870 ns
     - 1.9484, 2.1535 ns
   * - typical
     - 1.2219, 1.3505 ns
     - 1.1716, 1.2949 ns
     - 1.2821, 1.4170 ns
   * - fast
     - 0.8354, 0.9233 ns
     - 0.8112, 0.8966 ns
     - 0.8449, 0.9338 ns

For example, at the slow corner in traffic ``cmd_data`` has an input delay
of 5.9009 ns (3.8147 + 2.0862) for setup and 1.8875 ns for hold, and
``res_data`` an output delay of 1.5125 ns (3.4 - 1.8875) for setup and
-2.0862 ns for hold. The plain numbers lose the reconvergence credit that
the block's own constraints get from the tree they share with the
reference register, so they are pessimistic at the outputs: setup and hold
read up to 0.14 ns worse than under the block's constraints (both on
``pc_strobe`` and ``pc_bit`` in shift at the slow corner). The inputs read the same under both.

Worst slack under the hand-off constraints, setup at the slow corner and
hold at the fast corner (``demod_port_slack_CORNER.txt``):

.. list-table::
   :header-rows: 1

   * - ports
     - traffic, setup and hold
     - idle, setup and hold
     - shift, setup and hold
   * - ``cmd_valid``, ``cmd_data``
     - 2.585, 0.154 ns
     - 24.738, 0.134 ns
     - 19.237, 0.122 ns
   * - ``cmd_ready``
     - 2.754, 0.398 ns
     - 26.864, 0.422 ns
     - 20.842, 0.426 ns
   * - ``res_valid``, ``res_data``
     - 2.379, 0.352 ns
     - 26.489, 0.375 ns
     - 20.467, 0.379 ns
   * - ``res_ready``
     - 1.784, 0.224 ns
     - 23.937, 0.204 ns
     - 18.437, 0.191 ns
   * - ``pc_strobe``, ``pc_bit``
     - 3.095, 0.288 ns
     - 27.204, 0.311 ns
     - 21.182, 0.316 ns
   * - ``rx_i``, ``rx_q``
     - 49.532, 5.388 ns
     - 48.282, 5.388 ns
     - 17.466, 0.937 ns
   * - ``scan_in``
     - 2.473, 0.167 ns
     - 24.626, 0.146 ns
     - 19.125, 0.134 ns
   * - ``scan_out``
     - 2.703, 0.149 ns
     - 26.812, 0.172 ns
     - 20.791, 0.177 ns

``res_ready`` gates the result output registers directly, so it has the
least setup slack in traffic, 1.784 ns. The chip must deliver it within the
same 45% of the period as the other inputs.

Asynchronous ports
------------------

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - port
     - inside the block
     - the chip
   * - ``rst_n``
     - asserted asynchronously, released through a two-flop synchroniser on
       ``clk_core``; in scan mode the pin drives the core's resets directly
     - may drive it from any domain; it also resets the chip's command
       source and result sink
   * - ``rx_rst_n``
     - asserted asynchronously, released through a two-flop synchroniser on
       ``clk_rx``; bypassed in scan mode like ``rst_n``
     - may assert it alone; the block reports it with the timing-lost event
   * - ``pll_sel``
     - synchronised by two flops on ``clk_core`` in the switch logic, and
       by each mux stage's own two-flop synchroniser on its source's falling
       edge
     - may drive it from any domain, under the rules in Clocks above
   * - ``pll_ack``
     - a register on ``clk_ref``; the block's own copy is synchronised into
       ``clk_core`` and read as ``STATUS`` bit 4
     - **must synchronise it** into the domain that reads it; it is not
       synchronous to ``clk_pll``
   * - ``rx_i``, ``rx_q``
     - registered at the pins on ``clk_rx``, then crossed into the core by
       the receive FIFO
     - forwards ``clk_rx`` with them; the samples change 5 ns to 50 ns
       after its rising edge at the pins

The constraints bound ``rst_n``, ``rx_rst_n`` and ``pll_sel`` from the pin to
the first stage, and ``pll_ack`` from its register to the pin, by one
``clk_pll`` period (8.4771 ns) with the clock latency left out, and take
them off hold. The block meets these bounds with 4.59 ns to spare on the
inputs and 7.53 ns on ``pll_ack`` at the slow corner in traffic. The
timing models carry no clocked arc on these four ports, so the top times
them as the hand-off constraints do, as crossings and not by a clocked
budget.

Scan
----

Eight chains run from ``scan_in[k]`` to ``scan_out[k]``. They shift on
rising edges of ``clk_scan`` with ``scan_mode`` and ``scan_en`` at 1, and
``rst_n`` and ``rx_rst_n`` held at 1, as the shift constraints state. No
chain inverts. In r17 chains 0 to 4 each hold a run of the 577 ``clk_rx``
flops (19 to 205 of them) and cross into the ``clk_rx`` tree and back
through two lockup latches. The glitch-free mux's 43 flops are on no chain.
``scan_mode`` and ``scan_en`` are 0 in functional use.

.. list-table::
   :header-rows: 1

   * - chain
     - length
     - scan-in
     - scan-out
     - lockup latches
   * - 0
     - 1,168
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 2
   * - 1 to 4
     - 1,167 each
     - ``scan_in[1]`` to ``scan_in[4]``
     - ``scan_out[1]`` to ``scan_out[4]``
     - 2 each
   * - 5 to 7
     - 1,167 each
     - ``scan_in[5]`` to ``scan_in[7]``
     - ``scan_out[5]`` to ``scan_out[7]``
     - 0

``demod_scan_chains.txt`` lists every flop of each chain in shift order
from its scan-in, by its instance name in the layout. The scan shift test
(``make scan-shift``) on release 1.2's routed netlist (r13) gave no
mismatch through all eight chains. It has not yet run on release 1.4's.

Test
----

The block is tested by full scan at 25 MHz on ``clk_scan``: shift loads
and unloads the eight chains, and one capture pulse between two shifts
takes every register's functional next state (:doc:`clocking`, Scan
capture). Capture on ``clk_scan`` is the design's reading of the
requirements, which name ``clk_scan`` for shift only. It is a slow-speed
capture for stuck-at faults.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - pin
     - shift
     - capture
     - note
   * - ``scan_mode``
     - 1
     - 1
     - 0 in functional use
   * - ``scan_en``
     - 1
     - 0
     - changes with ``clk_scan`` low, at least 20 ns before the next edge,
       within 2.5 ns of the falling edge
   * - ``clk_scan``
     - 25 MHz
     - one pulse
     - rising edges; 40 ns period in both
   * - ``rst_n``, ``rx_rst_n``
     - 1
     - 1
     - held inactive from before ``scan_mode`` rises
   * - ``clk_pll``, ``clk_ref``
     - low
     - low
     - stopped, so that the mux and ``pll_ack`` stay put
   * - ``clk_rx``
     - any
     - any
     - the receive test mux takes ``clk_scan``
   * - ``pll_sel``
     - steady
     - steady
     - 
   * - ``scan_in[7:0]``
     - data
     - any
     - 45% of the period after the edge at the latest
   * - ``scan_out[7:0]``
     - data
     - unload
     - valid 40% of the period after the edge
   * - functional inputs
     - any
     - steady
     - at 45% of the period after the edge at the latest, as in shift
   * - functional outputs
     - masked
     - compare
     - valid 40% of the period after the edge

The block allows the tester 2.5 ns of skew on ``scan_en``. The program
changes ``scan_en`` at the falling edge of ``clk_scan``, half a period
before the next rising edge. The capture constraints of the sign-off, from
release 1.3 on, time the change anywhere from 17.5 ns to 22.5 ns after the
rising edge, counted from the mean arrival of ``clk_scan`` at the registers
as the port budgets are (Port timing). On release 1.3's layout (r14) the
change had at least 7.4 ns of setup slack and 17.6 ns of hold slack at the
slow and fast corners (:doc:`clocking`, Scan enable change). Release 1.2
does not time it.

The test program must treat as unknown:

* every register that loads SRAM read data in capture, since the wrappers
  hold the SRAMs off in scan mode and their outputs keep an unknown word;
* the glitch-free mux's 43 flops, which are on no chain, and ``pll_ack``;
* the first flop of the core's ``pll_ack`` synchroniser
  (``u_clock_switch.u_ack_sync``), which samples ``pll_ack`` in capture.

``tests/scan/capture_unknown.txt`` names these flops as the capture test
leaves them out. No memory test is provided: the SRAMs' test ports are tied
off and the decoder's memories have no window to the ports.

Resets are not pulsed in scan. The reset synchronisers are bypassed while
``scan_mode`` is 1, so a pulse would clear the registers straight from the
pin, and its release is timed in no scan mode. The chip's power-on reset
must therefore keep ``rst_n`` and ``rx_rst_n`` high through the test, and
the reset trees' faults on their inactive side are not covered. To leave
scan, the program drives ``rst_n`` and ``rx_rst_n`` low before
``scan_mode`` falls, because the state of the mux, the FIFO and the switch
is arbitrary after a pattern, and then follows the power-up sequence
(Resets).

``make scan-capture-sdf`` runs this protocol on the routed netlist with
the slow and the fast corner's delays: loaded states through the eight
chains, one capture, unload, and every flop compared with a race-free
reference. From release 1.3 the 79 loads are chosen by a solver over a
model of one capture (``tests/scan/capture_patterns.py``), so that every
compared flop captures both 0 and 1 (a 0 unloaded from a flop loaded with
1, and the reverse). On release 1.2's layout (r13) 8,846 of the 9,112
compared flops do. ``tests/scan/capture_one_value.txt`` names the other
266 with their reasons: 18 that no loaded state can move to one of the values (a
reset synchroniser's first stage with D at 1, a count that stops, a bit of
a square that is always 0, read-back bits that no register drives), and
the decoder's 248 lane bits, of which one pair is written per capture, so
that both values of all of them would take 248 patterns. The test fails
if a flop not named misses a value, or a named flop takes a value that its
rule excludes. ``constraints/capture.sdc`` and the hand-off's
``demod_capture_CORNER.sdc`` and ``.lib`` time capture for the chip's own
test.

Spare flops and the chains
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 78 spare flops (``sg13g2_sdfrbpq_1``, one in each spare group) are on
no chain. Their clock, scan enable, scan data and data are tied low and
their reset high, so they neither shift nor capture. The chain check lets
a flop off the chains only when it is named ``spare_*``, a tie cell holds
its clock and its outputs drive nothing, so a change that brings a spare
flop into use also stitches it into a chain, or the check fails.

Chain 0 holds 1,168 flops and chains 1 to 7 hold 1,167, and the chains stay
within one flop of each other. One spare flop can go into each of chains 1
to 7 without upsetting that balance, and chain 0 can take one only after
the other seven. The chains are cut by x, so each serves a band of the
layout, and most spare flops lie on a chain's path. In r13 the bands were:

.. list-table::
   :header-rows: 1

   * - chain
     - band x (um)
     - spare flops nearest
     - added wire, median and largest (um)
   * - 0
     - 20 to 133
     - 8
     - 0 and 17
   * - 1
     - 163 to 295
     - 7
     - 0 and 4
   * - 2
     - 330 to 460
     - 3
     - 8 and 8
   * - 3
     - 486 to 627
     - 4
     - 0 and 8
   * - 4
     - 667 to 796
     - 5
     - 0 and 10
   * - 5
     - 816 to 928
     - 3
     - 0 and 0
   * - 6
     - 977 to 1,290
     - 10
     - 0 and 90
   * - 7
     - 1,398 to 1,892
     - 38
     - 0 and 780

The spare flops of groups 7_6, 9_6 to 12_6 and 12_1 to 12_5, north-east of
the decoder and along the east edge, were 180 to 780 um of detour from
chain 7 in r13. Chain 7 has no lockup latch and no ``clk_rx`` flops, so a
spare flop on ``clk_core`` joins it, or any chain between two ``clk_core``
flops, without a latch. A spare flop put on ``clk_rx`` goes into the
``clk_rx`` run of one of chains 0 to 4 (in r17), between its two lockup
latches. A used spare flop takes its clock from a free slot of the nearest
clock leaf and its reset from the nearest reset leaf through a spare
buffer, since the reset tree's leaves are nearly full at a fanout of 8.
``demod_spares.txt`` lists every spare with its kind, name and place.

Resets
------

``rst_n`` also resets the chip's command source and result sink, since a
packet cut in either direction is otherwise seen as a malformed one. After
``rst_n`` rises, the first result word is a header. ``rx_rst_n`` belongs
with the RF transceiver's interface and may be asserted alone. ``rst_n``
alone never moves the clock mux or ``pll_ack``. Only the counted clear of a
stopped source does, while ``rst_n`` is low and the other source is
requested (:doc:`clocking`).

Inside the block each release leaves its synchroniser through a balanced
buffer tree, so every reset pin is the same number of buffers from it. The
core's tree has 5 levels of 1,225 buffers over 8,560 pins, and the receive
side's 2 levels of 9 buffers over 63 pins. The release is checked for
recovery and removal at every reset pin in traffic and idle (in shift the
ports are held at 1 and bypass the synchronisers). The worst slacks in
traffic are:

.. list-table::
   :header-rows: 1

   * - release
     - recovery, slow
     - removal, fast
   * - ``rst_n``, core
     - 5.276 ns
     - 0.701 ns
   * - ``rx_rst_n``, receive
     - 100.088 ns
     - 0.376 ns

Timing models
-------------

Each model is one Liberty cell, ``demod``, with the block's port checks,
its arcs from the clock ports and its clock-tree delays at its corner and in
its mode. The models were written without the block's driving cell on the
inputs, so the top's own drivers count. They are timed with the block's 5%
derates at the top, as ``handoff-check-models`` does, which is how the
agreement below was measured. A model has no inner pins, so the
case analysis of the mux stages is fixed by the mode of the model, and
the check leaves those lines out.

Under the hand-off constraints the models agree with the flat block within
7.8 ps on every synchronous port group, the sample ports included, at every
mode and corner. ``rst_n``, ``rx_rst_n``, ``pll_sel`` and ``pll_ack`` keep
their pins and capacitance but no clocked arc: their bounds are maximum
delays that leave the clock latency out, which a clocked check can't
express. The hand-off
constraints hold these bounds, and the check requires both that no model
times these ports and that the flat block meets the bounds. Hold is
untimed on these ports.

Power
-----

``demod_power.txt`` holds the power in traffic at the typical corner. The
sign-off figure of release 1.4's layout comes from the whole run of r17,
with the top-level testbench's ``+test=workload`` run on the final netlist
as its workload. It is 65.04 mW in traffic at the typical corner, of which
54.039 mW is internal, 10.989 mW switching and 0.017 mW leakage (65.01 mW
on release 1.2's layout in r13). Release 1.0.1 drew 74.56 mW in the
same workload, without the 29 clock gates on register banks that release
1.1 adds (:doc:`clocking`). The activity comes from a run without cell
delays, so glitch power is left out. The timer's own estimate for r12, with
its default activity and no workload, is 38.93 mW, which is no substitute
for the workload's figure.

Known limits and open items
---------------------------

The project's own checks that miss on r17 stand in ``signoff/pending`` with
their figures:

* ``make clock-switch-sdf-duty``: with the routed layout's delays
  annotated, the glitch-free mux's output runs 4.23655 ns at the slow
  corner and 4.23745 ns at the fast one in its shorter phase in steady
  running, under half a ``clk_pll`` period (4.23855 ns). The NAND-NAND
  output gates still rise and fall a few ps apart, and the bound asks them
  equal to 10 fs. No switch makes a shorter phase. The requirement's bound
  holds on the RTL and on the scan-inserted netlist.
* ``make wire-length-target``: r17 routes 3,952,201 um of wire (3,886,326 um
  in release 1.2 and 3,874,605 um in release 1.1) against r11's
  3,713,297 um. The units placed by the data flow lengthen the nets they
  share (the samples, the command port's settings and status, the fingers'
  common inputs).
* ``make layout-crosstalk``: the layout tool still buffers one net of
  r17, the counted clear ``u_clk_mux.ref_clear_count[31]`` of the clock
  mux, whose net the repairs have split into a chain of buffers near the
  fixed mux cells (:doc:`clocking`, Coupling on reset and clock nets). The
  project's coupling check finds no net of r17 over its bound.
* ``make timing-checks``: with r17's delays the clock-switch runs give
  timing-check reports that the classification does not excuse (15 at the
  slow corner and 4 at the fast one), on the decoder's clock gates just
  after ``rst_n`` falls, on second stages of the receive FIFO's
  synchronisers as a short core reset ends, and on the mux's counted
  clears inside a long core reset (:doc:`clocking`, Verification).

Other limits of the views and of the release:

* The plain port budgets are pessimistic by the lost reconvergence credit,
  up to 0.14 ns at the outputs.
* The SPEF takes the wide clock wires at the resistance of the default
  width, so the views place ``clk_core`` later at the slow corner than a
  width-correct extraction would (see Hand-off views). This is the
  extraction that the block is signed off with.
* 166 compare points of the sign-off RTL check (the radix-4 products and
  the power-control sum) rest on its random cycles. The equivalence proof of
  the placed netlist covers them only through the outputs and memory pins
  (README).
* The RTL of release 1.1 is proved equivalent to that of release 1.0.1
  unit by unit, not as a whole: each changed unit from reset, the finger
  and the combiner on the assumption that the core reset's release never
  meets a clock edge, which the removal checks hold, and the clock mux as a
  logic function, whose pulses rest on the clock-switch tests.
* A reset pulse in scan is not supported (Test).
* A spare flop brought into use needs a free slot on the nearest clock
  leaf and reaches the reset tree through a spare buffer.
* The design has 68,488 cells after synthesis in r17 against the
  requirements' estimate of about 32,000 instances.
