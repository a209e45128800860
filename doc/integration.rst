Integration notes
=================

These notes are for the modem's top level. They list what the chip receives
with demod, what it must do around the block, and what is still open. The
block is signed off on run r11 (release 1.0.1): its whole sign-off run gave
SIGNOFF PASS, and the project's own checks that ``make signoff`` runs pass,
but for one that is listed in ``signoff/pending`` (see Known limits and
open items). The hand-off views are marked with the run that made them.

Every figure below comes from run r11 unless it names another run. Its
routed database is that of r10, rebuilt unchanged, and its ECO stage and
views are made by the scripts of commit 118d3e6 (see the run record r11).
The views and their figures were written by ``make handoff`` within the
whole run's ``make signoff``, the insertion delays by the clock report and
the IR drop, slacks and power by the whole sign-off run, all on one layout,
``build/demod/7_eco.odb``. Sign-off counts 78,653 cells placed after the
ECO stage at 52.0% utilisation, with a setup WNS of +0.674 ns in traffic at
the slow corner and a hold WNS of +0.063 ns over every mode at the fast
corner. The manifest records the database's sha256 (``52180ddb...``) and
the commit of the checkout that wrote the views (``118d3e6``).
Slow is ``slow_1p08V_125C``, typical ``typ_1p20V_25C`` and fast
``fast_1p32V_m40C``, with the 5% derates.

Hand-off views
--------------

``make handoff`` builds the views from ``build/demod/7_eco.odb``, the
database of the ECO stage that follows the final stage, into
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

The SPEF is the sign-off's own extraction of the layout (OpenROAD with the
kit's rules and the technology's cut resistance), which the ECO stage
writes for each corner. The rules are nominal only, so the slow corner
takes its capacitance times 1.12 and the fast corner times 0.88, as the
sign-off timing does. Its resistance on the wide clock wires (the 0.4 um
trunk rule) is that of the 0.2 um default width, about 44% high on the
trunk net against a hand calculation, which puts ``clk_core`` about 60 to
80 ps later at the slow corner than a width-correct extraction would (run
record r11). The views carry this as signed off.

Four checks read the views, and each has a ``-bad`` target that must fail
on a spoilt copy:

.. list-table::
   :header-rows: 1
   :widths: 26 48 26

   * - target
     - what it checks
     - result, run r11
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
     - pass at every mode and corner, synchronous groups within 6.4 ps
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
     - pass at every mode and corner, slack within 0.1 ps, latest arrival
       within 0.4 ps, mean within 6.2 ps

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
     - 304.50
   * - west
     - ``clk_rx``
     - Metal3
     - in
     - 463.26
   * - west
     - ``rx_q[7:0]``, ``rx_i[7:0]``
     - Metal3
     - in
     - 464.10 to 476.70
   * - west
     - ``cmd_ready``
     - Metal3
     - out
     - 1,031.10
   * - west
     - ``cmd_data[31:0]``, ``cmd_valid``
     - Metal3
     - in
     - 1,031.94 to 1,058.82
   * - east
     - ``pc_bit``, ``pc_strobe``
     - Metal3
     - out
     - 889.14 and 895.02
   * - east
     - ``res_valid``, ``res_data[31:0]``
     - Metal3
     - out
     - 1,144.50 to 1,171.38
   * - east
     - ``res_ready``
     - Metal3
     - in
     - 1,172.22
   * - south
     - ``pll_sel``, ``scan_en``, ``pll_ack``
     - Metal2
     - in, in, out
     - 1,653.60, 1,654.56 and 1,655.52
   * - south
     - ``scan_in[7:0]``
     - Metal2
     - in
     - 1,656.48 to 1,663.20
   * - south
     - ``scan_mode``
     - Metal2
     - in
     - 1,670.88
   * - south
     - ``rst_n``
     - Metal2
     - in
     - 1,683.36
   * - south
     - ``scan_out[7:0]``
     - Metal2
     - out
     - 1,706.40 to 1,716.00
   * - south
     - ``clk_pll``, ``clk_ref``, ``clk_scan``
     - Metal2
     - in
     - 1,713.60, 1,718.40 and 1,723.20

The scan pins are not in index order (``scan_in`` runs 2 to 6, 0, 1, 7 from
the west), and ``clk_pll`` sits between ``scan_out[5]`` and ``scan_out[6]``.
The clock pins stand 4.8 um apart over the two clock muxes, at the middle of
the south gap between PM0 and SM1. The abstract holds the block's own
wiring on Metal1 to TopMetal1 as obstructions.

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
ideal supplies on its 65 ``VDD`` and 66 ``VSS`` straps:

.. list-table::
   :header-rows: 1

   * - rail
     - block's drop from its pins
     - run
   * - ``VDD``
     - 0.040% (0.48 mV)
     - r11
   * - ``VSS``
     - 0.042% (0.51 mV)
     - r11

Both are far inside the block's 3% target. The chip's grid must still allow
for the block's figure as measured.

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
     - 2.0441
     - 1.9352 to 2.1683
     - 0.2331
     - 2.2767
   * - 
     - typical
     - 1.3168
     - 1.2389 to 1.4065
     - 0.1676
     - 1.4768
   * - 
     - fast
     - 0.9000
     - 0.8408 to 0.9680
     - 0.1272
     - 1.0164
   * - ``clk_core`` from ``clk_ref``, idle
     - slow
     - 2.0301
     - 1.9212 to 2.1543
     - 0.2331
     - 2.2620
   * - ``clk_core`` from ``clk_scan``, shift
     - slow
     - 2.0348
     - 1.9259 to 2.1590
     - 0.2331
     - 2.2669
   * - ``clk_rx``, traffic and idle
     - slow
     - 0.8880
     - 0.8803 to 0.8947
     - 0.0144
     - 0.9394
   * - ``clk_rx`` tree from ``clk_scan``, shift
     - slow
     - 1.2199
     - 1.2122 to 1.2266
     - 0.0144
     - 1.2879

The table counts 8,767 registers on ``clk_core`` and 577 on ``clk_rx``. It
leaves out the SRAM clock pins, the clock gates and the glitch-free mux's
own registers, which run on the sources ahead of the tree. The typical and
fast figures of the other trees are in ``demod_port_slack_CORNER.txt``.

The insertion delay that the specification limits to 2.7 ns is measured by
the clock report (``make clock-report``), which extracts the wires as
sign-off does and counts the SRAM clock pins in the skew. In r11 it gives,
at the slow corner, 2.278 ns on ``clk_core`` in traffic (to
``u_rake.u_finger3.u_datapath.product_ic[6]``, 0.422 ns inside the limit),
2.264 ns in idle and 2.266 ns in shift, and 0.941 ns on ``clk_rx``. Its skew
is 0.233 ns on ``clk_core`` in every mode and 0.014 ns on ``clk_rx``, within
the 0.6 ns and 0.5 ns targets. The hand-off SPEF is the same extraction,
so the table above, the views and the clock report agree: timed on the
views alone, the latest ``clk_core`` arrival is within 0.4 ps of the clock
report's and the mean within 6.2 ps of sign-off's in every mode and corner
(``make handoff-check-signoff``). The timing models carry these tree
delays at their corner.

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
     - 2.0044, 2.2154 ns
     - 1.9848, 2.1937 ns
     - 1.8668, 2.0633 ns
   * - typical
     - 1.3062, 1.4437 ns
     - 1.2937, 1.4298 ns
     - 1.2500, 1.3816 ns
   * - fast
     - 0.8130, 0.8986 ns
     - 0.8615, 0.9522 ns
     - 0.8537, 0.9435 ns

For example, at the slow corner in traffic ``cmd_data`` has an input delay
of 6.0301 ns (3.8147 + 2.2154) for setup and 2.0044 ns for hold, and
``res_data`` an output delay of 1.3956 ns (3.4 - 2.0044) for setup and
-2.2154 ns for hold. The plain numbers lose the reconvergence credit that
the block's own constraints get from the tree they share with the
reference register, so they are pessimistic at the outputs: setup reads up
to 0.17 ns and hold up to 0.13 ns worse than under the block's constraints
(both in shift at the slow corner). The inputs read the same under both.

Worst slack under the hand-off constraints, setup at the slow corner and
hold at the fast corner (``demod_port_slack_CORNER.txt``):

.. list-table::
   :header-rows: 1

   * - ports
     - traffic, setup and hold
     - idle, setup and hold
     - shift, setup and hold
   * - ``cmd_valid``, ``cmd_data``
     - 2.972, 0.133 ns
     - 25.043, 0.186 ns
     - 19.703, 0.189 ns
   * - ``cmd_ready``
     - 3.686, 0.238 ns
     - 27.871, 0.180 ns
     - 21.731, 0.179 ns
   * - ``res_valid``, ``res_data``
     - 2.871, 0.276 ns
     - 27.056, 0.218 ns
     - 20.916, 0.217 ns
   * - ``res_ready``
     - 1.601, 0.189 ns
     - 23.672, 0.242 ns
     - 18.332, 0.245 ns
   * - ``pc_strobe``, ``pc_bit``
     - 3.262, 0.256 ns
     - 27.448, 0.198 ns
     - 21.307, 0.197 ns
   * - ``rx_i``, ``rx_q``
     - 51.313, 4.792 ns
     - 50.063, 4.792 ns
     - 19.089, 0.481 ns
   * - ``scan_in``
     - 2.553, 0.118 ns
     - 24.624, 0.172 ns
     - 19.284, 0.175 ns
   * - ``scan_out``
     - 2.260, 0.209 ns
     - 26.445, 0.151 ns
     - 20.305, 0.150 ns

``res_ready`` gates the result output registers directly, so it has the
least setup slack in traffic, 1.601 ns. The chip must deliver it within the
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
them off hold. The block meets these bounds with 4.78 ns to spare on the
inputs and 7.40 ns on ``pll_ack`` at the slow corner in traffic. The
timing models carry no clocked arc on these four ports, so the top times
them as the hand-off constraints do, as crossings and not by a clocked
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
from its scan-in, by its instance name in the layout. The scan shift test
(``make scan-shift``) passed through all eight chains on the routed netlist
of r11 (``build/demod/7_eco.v``), with no mismatch.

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
6.4 ps on every synchronous port group, the sample ports included, at every
mode and corner. ``rst_n``, ``rx_rst_n``, ``pll_sel`` and ``pll_ack`` keep
their pins and capacitance but no clocked arc: their bounds are maximum
delays that leave the clock latency out, which a clocked check can't
express (timed that way, the inputs read 0.37 ns optimistic and
``pll_ack`` 0.23 ns pessimistic at the slow corner). The hand-off
constraints hold these bounds, and the check requires both that no model
times these ports and that the flat block meets the bounds. Hold is
untimed on these ports.

Power
-----

``demod_power.txt`` holds the power in traffic at the typical corner. The
sign-off figure of this layout comes from the whole run of r11, with the
top-level testbench's ``+test=workload`` run on the final netlist as its
workload. It is 74.56 mW in traffic at the typical corner, of which
62.41 mW is internal, 12.13 mW switching and 0.017 mW leakage. The
activity comes from a run without cell delays, so glitch power is left
out. The timer's own estimate for r11, with its default activity and no
workload, is 29.43 mW, which is no substitute for the workload's figure.

Known limits and open items
---------------------------

* One of the project's own checks misses and stands in
  ``signoff/pending``. ``make clock-switch-sdf-duty``: with the routed
  layout's delays annotated, the glitch-free mux's output runs
  4.19575 ns at the slow corner and 4.22025 ns at the fast one in its
  shorter phase in steady running, under half a ``clk_pll`` period
  (4.23855 ns), because its gates rise and fall at different speeds. No
  switch makes a shorter phase. The requirement's bound holds on the RTL
  and on the scan-inserted netlist, where the shortest phase over 52
  switches each way is 4.23855 ns.
* The plain port budgets are pessimistic by the lost reconvergence credit,
  up to 0.17 ns at the outputs.
* The SPEF takes the wide clock wires at the resistance of the default
  width, so the views place ``clk_core`` about 60 to 80 ps later at the
  slow corner than a width-correct extraction would. This is the
  extraction that the block is signed off with.
* The core reset's release reaches the combiner's deskew registers through
  29 repair buffers in series, 5.846 ns of the period in traffic at the
  slow corner, with 2.053 ns of recovery slack (:doc:`clocking`).
* The searcher's logic lies about 1.6 mm from its energy memory, whose
  nets cross the north half of the die (:doc:`plan`).
