Integration notes
=================

These notes are for the modem's top level. They list what the chip receives
with demod, what it must do around the block, and what is still open. The
block is **not signed off** (see the README and ``signoff/pending``), so the
hand-off views come from the best routed database and are marked with the
run that made them.

Every figure below was measured by ``make handoff`` (run ``handoff_dev``) on
the final layout rebuilt on 2026-12-20, whose final stage reports the same
figures as r07 (78,101 cells, 51.8% utilisation, setup WNS +0.447 ns in
traffic at the slow corner). The manifest records the database's sha256
(``4615d11c...``) and the commit. Slow is ``slow_1p08V_125C``, typical
``typ_1p20V_25C`` and fast ``fast_1p32V_m40C``, with the 5% derates.

Hand-off views
--------------

``make handoff`` builds the views from ``build/demod/6_final.odb`` into
``build/demod/handoff/`` (``HANDOFF=`` names another folder, ``RUN=`` the
run). Each corner is written in a session of its own of the layout tool, so
no view carries another corner's delays.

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
   * - ``demod_MODE_CORNER.sdc``
     - stand-alone constraints of each mode (``traffic``, ``idle``,
       ``shift``) at each corner, port budgets as plain numbers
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

The SPEF is the flow's extraction with the kit's rules, which are nominal
only. The slow corner takes its capacitance times 1.12 and the fast corner
times 0.88, as the sign-off timing does.

Three checks read the views, and each has a ``-bad`` target that must fail
on a spoilt copy (``tests/handoff/bad_views.sh``):

.. list-table::
   :header-rows: 1
   :widths: 26 48 26

   * - target
     - what it checks
     - result, run ``handoff_dev``
   * - ``handoff-check-pins``
     - the abstract's outline and every pin against the GDS's outline, pin
       shapes and labels, against the netlist's ports, and against the
       edges of the requirements; supply pins on TopMetal1 only
     - pass: 112 signal pins, 65 ``VDD`` and 66 ``VSS`` straps
   * - ``handoff-check-models``
     - each model under its mode's constraints against the flat block under
       the same constraints, worst setup and hold slack of each port group
       within 20 ps
     - **fails** on every model, see below
   * - ``handoff-check-sdc``
     - each mode's constraints on ``demod_logic.v`` alone: nothing sourced,
       no warning while reading, every clock on a port, every port a clock,
       held by case analysis or timed
     - pass at every mode and corner

Outline and pins
----------------

The outline is 2,502.84 x 1,572.48 um with its origin at the south-west
corner. Signal pins are 0.2 um wide and 0.72 um deep, on Metal3 on the west
and east edges and on Metal2 on the south edge. The table gives each group's
span along its edge (y on the west and east edges, x on the south edge, pin
centres in um). ``demod.lef`` holds every pin's exact place.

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
     - 950.46
   * - west
     - ``cmd_ready``
     - Metal3
     - out
     - 1,021.86
   * - west
     - ``cmd_data[31:0]``, ``cmd_valid``
     - Metal3
     - in
     - 1,022.70 to 1,049.58
   * - west
     - ``clk_rx``
     - Metal3
     - in
     - 1,094.10
   * - west
     - ``rx_q[7:0]``, ``rx_i[7:0]``
     - Metal3
     - in
     - 1,094.94 to 1,107.54
   * - east
     - ``pc_bit``, ``pc_strobe``
     - Metal3
     - out
     - 834.54 and 835.38
   * - east
     - ``res_valid``, ``res_data[31:0]``
     - Metal3
     - out
     - 1,048.74 to 1,075.62
   * - east
     - ``res_ready``
     - Metal3
     - in
     - 1,076.46
   * - south
     - ``pll_sel``, ``pll_ack``
     - Metal2
     - in, out
     - 1,653.60 and 1,654.56
   * - south
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``
     - Metal2
     - in
     - 1,655.52 to 1,664.16
   * - south
     - ``rst_n``
     - Metal2
     - in
     - 1,681.44
   * - south
     - ``scan_out[7:0]``
     - Metal2
     - out
     - 1,710.24 to 1,718.88
   * - south
     - ``clk_pll``, ``clk_ref``, ``clk_scan``
     - Metal2
     - in
     - 1,713.60, 1,718.40 and 1,723.20

The clock pins stand 4.8 um apart over the two clock muxes, at the middle of
the south gap between PM0 and SM1. The abstract holds the block's own
wiring on Metal1 to TopMetal1 as obstructions.

Supplies and grid
-----------------

The block's grid is Metal1 rails, Metal5 straps along the rows and TopMetal1
straps across them. The TopMetal1 straps are the supply pins:

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - width
     - pitch
     - first and last strap (x)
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
those pins comes on top of the block's own:

.. list-table::
   :header-rows: 1

   * - rail
     - block's drop from its pins
     - run
   * - ``VDD``
     - measured figure for this layout: **to be filled from the next whole
       sign-off run**; last measured 3.45%
     - r06
   * - ``VSS``
     - measured figure for this layout: **to be filled from the next whole
       sign-off run**; last measured 3.40%
     - r06

The last measurement is above the block's 3% target. This is an open item,
and the chip's grid must allow for the block's figure as measured, not as
targeted.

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
     - 2.418
     - 2.220 to 2.594
     - 0.374
     - 2.724
   * - 
     - typical
     - 1.491
     - 1.361 to 1.588
     - 0.227
     - 1.667
   * - 
     - fast
     - 0.968
     - 0.871 to 1.017
     - 0.145
     - 1.068
   * - ``clk_core`` from ``clk_ref``, idle
     - slow
     - 2.384
     - 2.186 to 2.560
     - 0.374
     - 2.688
   * - ``clk_core`` from ``clk_scan``, shift
     - slow
     - 2.380
     - 2.182 to 2.556
     - 0.374
     - 2.684
   * - ``clk_rx``, traffic and idle
     - slow
     - 1.358
     - 1.349 to 1.375
     - 0.026
     - 1.443
   * - ``clk_rx`` tree from ``clk_scan``, shift
     - slow
     - 1.458
     - 1.448 to 1.474
     - 0.026
     - 1.548

The counts leave out the SRAM clock pins, the clock gates and the
glitch-free mux's own registers, which run on the sources ahead of the
tree. The typical and fast figures of the other trees are in
``demod_port_slack_CORNER.txt``. The skew is within the 0.6 ns and 0.5 ns
targets. The latest late arrival in traffic, 2.724 ns, is over the 2.7 ns
insertion target; ``scripts/clock_report.tcl`` on the same layout agrees
(2.723 ns to ``u_decoder.u_path.u_pm1.b_rdata[7]``, a 23 ps miss). The
timing models carry the tree's delays at their corner, so the top's tree
balances against the models' clock-tree arcs rather than a number from
this table.

The chip must keep these rules for the sources, which :doc:`clocking`
explains cycle by cycle:

* ``clk_pll`` and ``clk_ref`` both run from a change of ``pll_sel`` until
  ``pll_ack`` follows it. The chip switches the core to ``clk_ref`` before
  it stops the PLL, and starts the PLL before it asks for ``clk_pll``.
* From its own change of ``pll_sel`` the chip keeps ``cmd_valid`` and
  ``res_ready`` at 0, and raises them again only once it runs on the new
  source itself, within 250 ns of seeing ``pll_ack`` follow.
* ``pll_sel`` changes again only after ``pll_ack`` has followed the last
  change, and stays steady for 1 us after ``rst_n`` rises.
* To recover from a source that stopped while selected, the chip requests
  the other source and holds ``rst_n`` low for at least 1 us. At power-up
  with the PLL off it holds ``rst_n`` low with ``pll_sel`` at 0 as long.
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
     - 2.2621, 2.5002 ns
     - 2.3029, 2.5453 ns
     - 2.2354, 2.4707 ns
   * - typical
     - 1.3923, 1.5388 ns
     - 1.3841, 1.5297 ns
     - 1.3670, 1.5109 ns
   * - fast
     - 0.9416, 1.0407 ns
     - 0.9312, 1.0293 ns
     - 0.8759, 0.9681 ns

For example, at the slow corner in traffic ``cmd_data`` has an input delay
of 6.3149 ns (3.8147 + 2.5002) for setup and 2.2621 ns for hold, and
``res_data`` an output delay of 1.1379 ns (3.4 - 2.2621) for setup and
-2.5002 ns for hold. The plain numbers lose the reconvergence credit that
the block's own constraints get from the tree they share with the
reference register, so they are pessimistic at the outputs: setup reads up
to 0.19 ns and hold up to 0.18 ns worse than under the block's constraints.
The inputs read the same under both.

Worst slack under the hand-off constraints, setup at the slow corner and
hold at the fast corner (``demod_port_slack_CORNER.txt``):

.. list-table::
   :header-rows: 1

   * - ports
     - traffic, setup and hold
     - idle, setup and hold
     - shift, setup and hold
   * - ``cmd_valid``, ``cmd_data``
     - 2.875, 0.139 ns
     - 24.859, 0.140 ns
     - 19.455, 0.108 ns
   * - ``cmd_ready``
     - 3.208, 0.236 ns
     - 27.475, 0.237 ns
     - 21.394, 0.277 ns
   * - ``res_valid``, ``res_data``
     - 2.472, 0.248 ns
     - 26.739, 0.249 ns
     - 20.658, 0.289 ns
   * - ``res_ready``
     - 0.822, 0.269 ns
     - 22.807, 0.270 ns
     - 17.403, 0.238 ns
   * - ``pc_strobe``, ``pc_bit``
     - 2.929, 0.312 ns
     - 27.196, 0.313 ns
     - 21.116, 0.354 ns
   * - ``rx_i``, ``rx_q``
     - 52.299, 4.509 ns
     - 51.049, 4.509 ns
     - 19.448, 0.326 ns
   * - ``scan_in``
     - 2.601, 0.156 ns
     - 24.586, 0.157 ns
     - 19.182, 0.125 ns
   * - ``scan_out``
     - 2.071, 0.064 ns
     - 26.338, 0.065 ns
     - 20.257, 0.106 ns

``res_ready`` gates the result output registers directly, so it has the
least setup slack in traffic, 0.822 ns. The chip must deliver it within the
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
``clk_pll`` period with the clock latency left out, and take them off hold.
The top should time them the same way, as crossings, and not by a clocked
budget.

Scan
----

Eight chains run from ``scan_in[k]`` to ``scan_out[k]``. They shift on
rising edges of ``clk_scan`` with ``scan_mode`` and ``scan_en`` at 1, and
``rst_n`` and ``rx_rst_n`` held at 1, as the shift constraints state. No
chain inverts. Chain 0 crosses between the ``clk_rx`` and ``clk_core``
trees through its two lockup latches. The glitch-free mux's own flops are on
no chain. ``scan_mode`` and ``scan_en`` are 0 in functional use.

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
   * - 1 to 7
     - 1,167 each
     - ``scan_in[1]`` to ``scan_in[7]``
     - ``scan_out[1]`` to ``scan_out[7]``
     - 0

``demod_scan_chains.txt`` lists every flop of each chain in shift order
from its scan-in, by its instance name in the layout. The scan shift test (``make scan-shift``) passed through
all eight chains on the routed netlist of r07.

Resets
------

``rst_n`` also resets the chip's command source and result sink, since a
packet cut in either direction is otherwise seen as a malformed one. After
``rst_n`` rises, the first result word is a header. ``rx_rst_n`` belongs
with the RF transceiver's interface and may be asserted alone. ``rst_n``
alone never moves the clock mux or ``pll_ack``. Only the counted clear of a
stopped source does, while ``rst_n`` is low and the other source is
requested (:doc:`clocking`).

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
8.4 ps on every port group of the core clock and the scan ports, at every
mode and corner. The check still fails, on two groups:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - group
     - model against the flat block
     - what the top does
   * - ``rx_i``, ``rx_q``
     - setup 23 ps optimistic and hold 25 ps pessimistic at the slow corner
       (traffic and idle), hold 21 ps pessimistic at typical
     - nothing at these margins: the samples' setup slack is over 50 ns in
       traffic and idle
   * - ``rst_n``, ``rx_rst_n``, ``pll_sel``; ``pll_ack``
     - the models time the latency-free bounds as clocked checks: up to
       0.69 ns optimistic on the inputs and 0.19 ns pessimistic on
       ``pll_ack``
     - times these ports as crossings (above), not from the models

Power
-----

``demod_power.txt`` holds the power in traffic at the typical corner. The
sign-off figure, with the top-level testbench's ``+test=workload`` run on
the final netlist as its workload, is **to be quoted from the next whole
sign-off run** on this layout. The last one, on the r06 layout, was
76.2 mW. The timer's own estimate with its default activity and no workload
is 32.79 mW, which is no substitute for the workload's figure.

Known limits and open items
---------------------------

* The block is not signed off. ``signoff/pending`` lists the open items.
* Static IR drop was last measured at 3.45% (``VDD``) and 3.40% (``VSS``)
  in r06, over the block's 3% target.
* The latest register's clock arrives 2.724 ns after the port edge in
  traffic at the slow corner, 24 ps over the 2.7 ns insertion target.
* ``handoff-check-models`` fails on the sample ports by up to 25 ps and on
  the asynchronous ports, as above.
* The plain port budgets are pessimistic by the lost reconvergence credit,
  up to 0.19 ns at the outputs.
* The SPEF takes the via resistance of the flow's extraction, not the
  kit's values that the sign-off timing sets.
* The sign-off power figure and the IR-drop figure of this layout are
  slots to fill.
