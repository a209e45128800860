Integration notes
=================

These notes are for the modem's top level. They list what the chip must do
around demod and what it receives with the block.

Hand-off views
--------------

``make handoff`` builds the views from the routed database into
``build/handoff/``: the GDS, the LEF abstract, Liberty timing views for the
slow, typical and fast corners (each written in a session of its own), the
routed Verilog netlist, SPEF for each corner, and one SDC per mode
(``traffic``, ``idle``, ``shift``).

Supplies and grid
-----------------

The block's supply pins (``VDD``, ``VSS``) are TopMetal1 straps running
north-south. The chip joins them from TopMetal2 and keeps TopMetal2 free of
its own signals over the block otherwise. The static IR-drop limit of 3% per
rail is the whole chip's. The block's share of it is measured from its
TopMetal1 pins, and the chip's grid must stay within the remainder.

Clocks and the switch protocol
------------------------------

``clk_pll`` and ``clk_ref`` must both run from a change of ``pll_sel`` until
``pll_ack`` follows it. The chip switches the core to ``clk_ref`` before it
stops the PLL, and starts the PLL before it asks for ``clk_pll``. From its own
change of ``pll_sel`` the chip's side keeps ``cmd_valid`` and ``res_ready`` at
0, and it raises them again only once it runs on the new source itself.
``pll_ack`` is a register on ``clk_ref`` and must be synchronised by the
receiver. The cycle-by-cycle sequence and the guard time are in
:doc:`clocking`.

To recover from a source that stopped while selected, request the other
source and assert ``rst_n``. The stopped source's enable is then cleared after
the count given in :doc:`clocking`.

Resets
------

``rst_n`` also resets the chip's command source and result sink, since a
packet cut in either direction is otherwise seen as a malformed one. After
``rst_n`` rises, the first result word is a header. ``rx_rst_n`` belongs with
the RF transceiver's interface and may be asserted alone; the block reports
it with the timing-lost event.

Port timing
-----------

The command, result and power-control ports are timed against ``clk_pll`` in
traffic and ``clk_ref`` in idle, with the budgets in :doc:`interface`.
``res_ready`` gates the result output registers directly and must arrive
within 45% of the period like the other inputs.
