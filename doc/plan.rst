demod specification
===================

demod is the receive partition of the satellite handset modem. It takes 8-bit
I and Q samples from the RF transceiver, finds pilots with a searcher,
demodulates up to four paths with rake fingers, combines them, deinterleaves
the soft symbols and decodes the K=9, rate-1/2 convolutional code. The air
interface derives from IS-95 carried over LEO satellites, so the design
follows the modem of "Design of Chip Set for CDMA Mobile Station" (section II,
Design of the Modem ASIC) and adds Doppler tracking. It is built flat on IHP
SG13G2 as one level, ``demod``, with a 117.9648 MHz core clock, about 32,000
instances and seven SRAM macros.

.. toctree::
   :maxdepth: 1

   interface
   clocking
   ports
   searcher
   rake
   decoder
   integration
   design_review

Data flow and rates
-------------------

One sample pair arrives on every ``clk_rx`` edge, eight per chip at
1.2288 Mcps. The core clock gives 12 cycles per sample in traffic
(``clk_pll``, 96 times the chip rate) and only 2 in slotted idle (``clk_ref``,
16 times the chip rate). Every unit on the sample path therefore accepts one
sample per core cycle, back to back, and nothing on it is time-shared. A
symbol is 64 chips (512 samples), a power-control group 24 symbols (1.25 ms)
and a frame 384 symbols (20 ms).

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - unit
     - modules
     - job
   * - receive FIFO
     - ``rx_fifo``
     - 32 x 16-bit asynchronous FIFO with Gray pointers, written on every
       ``clk_rx`` edge and read one word per core cycle
   * - time base
     - ``timebase``
     - system time in 1/8 chips, counted on popped samples modulo 786,432
       (80 ms), and the chip, symbol, power-control group, frame, PN roll
       and wrap strobes
   * - command side
     - ``cmd_port``, ``reg_file``
     - packet parser, register bus, memory windows, global registers and
       events
   * - searcher
     - ``searcher``, ``search_correlator``, ``search_rotator``
     - double-dwell search of 512 half-chip offsets at two frequency bins
       with ``NUM_CORRELATORS`` correlators
   * - rake
     - ``rake``, ``finger`` x 4, ``combiner``
     - despreading, timing and frequency tracking, deskew, combining,
       long-code descrambling, power-control decisions, soft symbols
   * - decoder
     - ``decoder``, ``deinterleaver``, ``vit_*``, ``crc_check``
     - deinterleaving, repeat combining, radix-4 Viterbi decoding at 16
       cycles per bit, traceback, CRC and symbol-error count
   * - result side
     - ``res_port``, ``pc_port``
     - result packet arbitration and the east-edge output registers
   * - clocking
     - ``clock_mux_glitchfree``, ``clock_mux_test``, ``clock_switch``,
       ``clock_gate``, ``sync_cell``, ``reset_sync``
     - source selection and the switch sequence, test muxes, clock gates and
       synchronisers around kit cells

``NUM_CORRELATORS`` sets the searcher's size, which moves the total most. It
may lie between 16 and 32 and was set from the first synthesis so that the
block comes nearest 32,000 instances, which gave 16 (see :ref:`sizing`).

Memories
--------

All seven SRAMs are kit macros behind wrappers (``sram_se``, ``sram_di``,
``sram_sm``, ``sram_pm``). Their BIST pins are tied inactive, ``A_DLY`` and
``B_DLY`` are tied to 1, and their enables are held off while ``scan_mode`` is
1. Read data is captured in a register next to the macro with no logic in
front, because the slow-corner access time is most of the cycle.

.. list-table::
   :header-rows: 1

   * - instance
     - kit cell
     - size (um)
     - use
   * - SE
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - searcher energies, one word per half-chip offset
   * - DI
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 402.61 x 219.77
     - deinterleaver, two frame banks
   * - SM0, SM1, SM2
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - state metrics, eight 12-bit metrics per 96-bit word
   * - PM0, PM1
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - path memory, 64 decisions bits per word, 128 trellis steps deep

The macros cover 0.758 mm2.

.. _sizing:

Outline
-------

The outline is a rectangle with a 1.6:1 aspect ratio, long east-west, at 52%
utilisation counted as standard cells (no fill or decap) plus macros over the
core area. Every kit flop has a reset pin and a scan flop takes 63 to 69 um2,
so we expect about 0.70 mm2 of standard cells after scan, ties and the clock
tree. The core is then

   (0.758 + 0.70) mm2 / 0.52 = 2.80 mm2, and
   width = sqrt(2.80 mm2 x 1.6) = 2,117 um, height = 2,117 / 1.6 = 1,323 um,

so the first runs used a core of 2,120 x 1,325 um. The whole design came
out at about twice the planned size (see below), and that core was 73% full.
The outline was recomputed from the first full pass (run r04) with 1.191 mm2
of placed cells and 0.050 mm2 allowed for tree and hold buffers:

   (1.191 + 0.050 + 0.758) mm2 / 0.52 = 3.845 mm2, and
   width = 2,480 um, height = 1,550 um at 1.6:1,

which, snapped to rows and sites, gives a core of 2,479.68 x 1,549.80 um and
a die of 2,502.84 x 1,572.48 um. The routed layout holds 1.236 mm2 of cells
at 51.9%.

The first synthesis gave 80,959 cells at 24 correlators and 68,767 at 16,
the smallest count allowed, against the 32,000 that the requirements
expected. The fingers take about 6,750 cells each, the searcher about 640 per
correlator plus 5,700 shared, and the decoder about 15,000, each about twice
its first estimate.

Floorplan
---------

Samples, ``clk_rx`` and commands enter on the west edge, results and power
control leave on the east edge, and clocks and scan enter on the south edge at
a gap near the centre. The data flow runs west to east. The searcher and the
fingers both take the samples from the receive FIFO near the sample pins, the
combiner sums the fingers, the deinterleaver holds the symbols in DI, and the
decoder's add-compare-select and traceback work between the metric and path
memories in the east.

We placed the macros and the units from the nets between them. The table
counts, in the synthesized netlist, the nets that join each pair (clock and
reset pins left out). Registers and memories keep their unit's name through
synthesis, and each other cell is counted with the unit that most of its
neighbours belong to (``scripts/unit_nets.py``).

.. list-table::
   :header-rows: 1

   * - from
     - to
     - nets
   * - command port
     - fingers
     - 769
   * - combiner
     - fingers
     - 500
   * - decoder control
     - regroup
     - 455
   * - combiner
     - command port
     - 411
   * - command port
     - searcher
     - 354
   * - decoder control
     - traceback
     - 253
   * - command port
     - register file
     - 242
   * - fingers
     - time base
     - 136
   * - PM0, PM1
     - traceback
     - 81 each
   * - SE
     - searcher
     - 77
   * - DI
     - deinterleaver
     - 72
   * - SM0, SM1, SM2
     - add-compare-select
     - 44 each
   * - combiner, branch metrics
     - deinterleaver
     - 35 each
   * - receive FIFO
     - searcher, fingers
     - 32, 21

The command port is the hub of the west part. It writes every unit's
settings and reads their status, so it sits in the middle, between the
searcher, the rake and the decoder. SE has no other partner than the
searcher, and the searcher's registers belong beside SE's pin edge. DI's
partners are the deinterleaver and, through it, the combiner and the branch
metrics, so DI stands between the rake and the decoder. The metric and path
memories have only the decoder as partner.

The SRAMs have all their pins on one long edge, on Metal2, which runs
vertically. They are placed only in R0 or MX with the pin edge facing the
logic, never rotated, and they sit flush with the north and south core edges.

.. list-table::
   :header-rows: 1

   * - row
     - west to east
   * - north edge, R0, pins south
     - SE centred over the searcher, SM2 over the centre, SM0 in the
       north-east corner
   * - south edge, MX, pins north
     - DI one channel west of PM0, PM0, a 140 um gap for the clock and test
       pins, SM1 in the south-east corner
   * - inner row, R0, pins south
     - PM1 directly above PM0 across a 150 um channel

The south edge cannot take all four of its macros and the gap, and the north
edge cannot take PM1 beside SE and the metric memories, so PM1 stands over
PM0. The add-compare-select sits where SM2, SM0 and SM1 meet, near the centre
of the east half, within about 1.2 mm of every metric pin. The channel
between PM0 and PM1 holds both path memories' capture registers, the
decision buffer, the traceback and the ties for their unused inputs. The
transport register stages on DI's read and write paths were sized for DI in
the south-west corner. They stay, and cost only latency.

Units are placed by fences during global placement. The floorplan finds each
unit's registers by hierarchy and gives every other cell the unit of most of
its neighbours, as above. The west part is as wide as the searcher, the rake
(fingers, combiner and deinterleaver) and the band units (command port,
register file, receive FIFO and time base) need at a density of 0.80, with
SE and DI and their 30 um halos, plus a 60 um strip along its east side. The
searcher's fence takes the north of the west part under SE, and its drain,
which reads and writes SE, has a fence of its own right under SE's pin edge.
The rake's fence takes the south over DI, and a band between the two fences
takes the band units. The decoder and the ports are not fenced and take the
east. Fences are closed to every other cell, and macros and their halos
inside a fence hold no cells, so a fence's own density is the cell area over
its box less those. The placement stage lifts the fences after global
placement, so that repair, reset and clock buffers can go where their loads
are, and so that the capture registers at PM0's, PM1's and SM2's pin edges,
which lie next to the west part, stay free. ``scripts/arrangement.tcl``
gives each arrangement's figures at placement, and the run record r12
compares the arrangements that were tried.

The power grid uses Metal1 rails, Metal5 horizontal straps and TopMetal1
vertical straps, with Metal5 straps crossing each SRAM's Metal4 supply pins.
The block's supply pins are on TopMetal1, which the chip joins from
TopMetal2. Signals route on Metal1 to Metal5 only.

The cells draw their current from the rails, and every rail is joined by a
stacked via to each TopMetal1 strap of its net that crosses it (every
37.8 um per net), so no cell is more than about 19 um of rail from a
stack. The core's Metal5 straps (2 um, a VDD and a VSS strap every 75.6 um)
run along the middle of a row, clear of the rails, and join TopMetal1
only. A strap laid over a rail would take that rail's stacks, which is
what limited the first grid (see run r08).

Placement as built
~~~~~~~~~~~~~~~~~~

The table gives where each unit sits in the routed layout of run r12
(release 1.1). A unit is found by the registers, clock gates and ties that
keep its hierarchical name through synthesis, since the combinational cells
are renamed. Coordinates are cell centres in um from the die's south-west
corner (the die is 2,502.84 by 1,572.48 um), and the extent is the range
from the 10th to the 90th percentile, so a few stray cells do not stretch
it.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - unit
     - named cells
     - centroid x, y
     - extent x
     - extent y
   * - searcher correlators
     - 1,861
     - 446, 1,329
     - 61 to 885
     - 1,136 to 1,521
   * - searcher, shared logic
     - 919
     - 483, 1,174
     - 101 to 799
     - 1,057 to 1,314
   * - searcher, SE wrapper
     - 143
     - 482, 1,328
     - 304 to 667
     - 1,317 to 1,336
   * - finger 0
     - 659
     - 247, 429
     - 24 to 494
     - 127 to 705
   * - finger 1
     - 652
     - 351, 341
     - 152 to 526
     - 51 to 637
   * - finger 2
     - 655
     - 229, 681
     - 34 to 503
     - 505 to 796
   * - finger 3
     - 658
     - 653, 400
     - 436 to 822
     - 168 to 656
   * - combiner
     - 630
     - 677, 597
     - 485 to 846
     - 414 to 777
   * - deinterleaver
     - 282
     - 770, 357
     - 575 to 880
     - 266 to 535
   * - receive FIFO
     - 654
     - 565, 951
     - 308 to 841
     - 883 to 1,015
   * - time base
     - 57
     - 797, 868
     - 722 to 862
     - 841 to 894
   * - command side
     - 553
     - 983, 989
     - 876 to 1,101
     - 826 to 1,170
   * - decoder, metric memories
     - 876
     - 1,888, 980
     - 1,251 to 2,379
     - 183 to 1,389
   * - decoder, path memories
     - 644
     - 1,311, 307
     - 1,035 to 1,577
     - 266 to 346
   * - decoder, other
     - 1,684
     - 1,476, 887
     - 1,095 to 1,805
     - 720 to 1,087
   * - result side
     - 154
     - 1,188, 1,129
     - 1,120 to 1,241
     - 1,087 to 1,196

The searcher lies under SE in the north-west, the fingers, the combiner and
the deinterleaver in the south-west over DI, and the receive FIFO and the
command side in the band between them, as planned. The decoder takes the
middle and east of the die around its memories, and the result side sits
north of PM1, about 1.2 mm from the east pins, with 2.38 ns of setup slack
on its outputs in traffic at the slow corner (see :doc:`integration`). The centroid of the searcher's
registers, the wrapper's capture registers left out, is at 458, 1,278 um,
94 um from the middle of SE's pin edge (480, 1,370 um) in a straight line
and 113 um in x plus y. In release 1.0.1 it was 1,582 um.

We count the memory's paths from SE's input pins back to the registers that
drive them, and from its capture registers on to the registers that take the
data, through any gates and buffers on the way. Those that end at one of the
searcher's registers are 174 nets, 14.05 mm of routed wire (13.60 mm
half-perimeter), and reach 47 registers, 75 to 164 um from SE's pin edge
(10th to 90th percentile); in release 1.0.1 they were 178 nets and 43.4 mm.
With the 138 command-side registers that reach SE through its window in the
register file, the memory's paths come to 531 nets and 53.8 mm (548 nets
and 96.3 mm in release 1.0.1). ``scripts/unit_extents.py`` prints these
figures from a routed DEF and the kit's standard-cell and SRAM LEFs::

   python3 scripts/unit_extents.py build/demod/7_eco.def \
     $PLATFORM_DIR/lef/sg13g2_stdcell.lef $SRAM_DIR/lef/RM_IHPSG13_*_c2_bm_bist.lef

Spares, reset buffers and spacing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three steps of the flow prepare the layout for later metal-only changes and
keep the reset and clock nets quiet (:doc:`clocking`, Coupling on reset and
clock nets). The settings name them by stage (``place_steps``,
``route_steps`` and ``eco_steps`` in ``flow/demod/settings.tcl``), and the
derivative runs the same ones:

* On the legal placement, ``flow/demod/place_spares.tcl`` locks every
  placed cell, adds the spare groups below (``flow/demod/eco_spares.tcl``)
  and a buffer beside each reset release flop, core and receive, on its
  scan branch (``flow/demod/eco_reset_nets.tcl``), legalises the new cells
  and gives every other cell its status back.
* Before global routing, ``flow/demod/route_spacing.tcl`` puts the nets of
  the coupling report's classes (``scripts/coupling_classes.tcl``) that the
  settings list on a rule of twice the minimum spacing.
* In the ECO stage, ``flow/demod/eco_reset_tree.tcl`` opens the reset trees
  to the layout tool's repair once on the routed wires. The tool buffers
  the long top nets that it counts at risk of coupling, and the new buffers
  are kept from later repair like the rest of the tree (67 buffers in r17,
  69 in demod24's r18). The stage times capture as well as the other three
  modes, and repairs once more on its own extraction.

The reset trees are not opened to repair at placement
(``reset_tree_repair`` is 0). On estimated wires the repair buffered every
net near a reset pin (513 buffers and 128 tie cells in a trial of the
derivative) and held the buffers from later repair.

demod spaces the reset trees, the reset ports' nets, the tie nets on reset
pins, the glitch-free mux's nets and the test muxes' selects, and of the
clock nets only those with a single load (``spacing_clock_loads``). In a
trial layout before r17, spacing all 2,203 clock nets in the fences at
0.80 took setup at global route from +0.40 ns to -0.98 ns through detours,
with 1,008 tracks over the adjusted capacity against 646. The first layout
of r17 spaced no clock net, and two single-load clock nets of a few fF went
over the bound (0.273 and 0.251), while no clock net with more loads came
above 0.16. r17 now spaces its 544 single-load clock nets, and no net is
over the bound. The derivative spaces every clock net (How it is built,
below).

Spare cells
~~~~~~~~~~~

Spare groups give later metal-only changes something to connect. The
spares take only free sites of the legal placement, and no cell that is
already there moves. The table counts the free rows of release 1.1's routed
layout, on which the groups were first placed. Of its 2,822,840 um2 of rows
outside the placement blockages, 1,583,579 um2 (56%) were free, all of it
fill (the layout has no decap cells). The west part is much fuller than the
east, because its fences are placed at 0.80. A gap is a run of free sites
between two cells of a row.

.. list-table::
   :header-rows: 1

   * - region
     - free
     - gaps
     - median gap (um)
     - gaps of 16.8 um and wider
   * - searcher
     - 15%
     - 4,225
     - 1.92
     - 35
   * - searcher drain
     - 8%
     - 391
     - 1.92
     - 2
   * - rake
     - 17%
     - 9,771
     - 1.92
     - 70
   * - band between rake and searcher
     - 55%
     - 2,835
     - 2.88
     - 224
   * - strip east of the rake
     - 42%
     - 737
     - 3.36
     - 76
   * - decoder
     - 81%
     - 8,680
     - 2.88
     - 1,351

The widths that decide are 1.92 um for a nand2, nor2, buffer or tie cell
(an inverter takes 1.44 um and the a21oi 2.4 um), 4.8 um for the mux2 and
16.8 um for the flop, ``sg13g2_sdfrbpq_1``, the kit's smallest scan flop
with reset and the cell of the chains. The rake has one gap of 1.92 um or
more for every 90 to 130 um2 of rows, but only two or three gaps a flop
wide in each 190 by 194 um cell of the grid below, and one cell with none.

The grid divides the core into 13 by 8 cells of 190.74 by 193.73 um, under
the 200 um pitch, with a point at the centre of each. 26 points lie on a
macro, in its 30 um halo or on a placement blockage, which leaves 78
groups named ``spare_COLUMN_LINE`` from the south-west. A group holds two
``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two ``sg13g2_inv_1``, one
``sg13g2_buf_1``, one ``sg13g2_mux2_1``, one ``sg13g2_a21oi_1`` and the
flop, with one ``sg13g2_tiehi`` and two ``sg13g2_tielo``. Its 22 inputs are
tied at most eight to a tie cell, the flop's clock, scan enable and data
low and its reset high, so the flop is on no clock tree. Outputs are open,
and the spares are kept from repair, sizing and fill. The 78 groups make
780 spare cells, 1.0% of the 77,789 cells of r13, and 234 tie cells. Half
of the row sites lie within 97 um of a group's point (along x plus y), 99%
within 186 um.

Each cell takes the free place nearest to its grid point, the flop first
and the tie cells last, so a group may spread over several gaps. With a
small gap every 90 to 130 um2, the twelve small cells of a group find
places within about 25 to 30 um in the rake, while flop-wide gaps come
about one for every 15,000 um2, which puts the nearest about 90 um away.
In the band and the decoder they are about ten times as dense. A spare
cell may therefore lie from its grid point, along x plus y, at most:

.. list-table::
   :header-rows: 1

   * - part
     - logic and tie cells
     - flop
     - farthest placed (r13)
   * - west of x = 947.6 um (searcher, drain, rake, band, strip)
     - 40 um
     - 150 um
     - 29.4 um, flop 133.3 um
   * - east (decoder)
     - 25 um
     - 60 um
     - 16.7 um, flop 51.4 um

``make spares-check`` (``scripts/check_spares.py``) counts the groups by
the grid, checks each for its kinds and each cell's distance, and fails
where a usable grid point has no complete group. On r17 it fails on one
flop, of group 9_3, 62.1 um from its point in the east part, which stands
in ``signoff/pending``. A copy of the final
layout without the group at grid point 0_0 must fail it (``make
spares-check-bad``). The hand-off lists every spare with its kind, name and
place (``demod_spares.txt``).

Releases 1.2 and 1.3
~~~~~~~~~~~~~~~~~~~~

Releases 1.2 and 1.3 were ECOs on release 1.1's routed database. Release
1.2 (run r13) added the spare groups, the reset nets' buffers and double
spacing on the fourteen nets over the coupling bound in a late ECO stage
(``flow/demod/late_eco.tcl``) that locked every cell of release 1.1.
Release 1.3 (run r14) made the clock-switch rule and its ``ID`` from 13
spares and existing tie cells in the metal and via layers alone
(``flow/demod/metal_eco.tcl``) and was signed off by
``signoff/demod_eco1.toml`` under a ``[frozen]`` table against release 1.2.
Their scripts stay in the tree but outside the build, and ``make signoff``
at commit 6dc4e3c rebuilds both. Release 1.4 takes the searcher's repair
in a new layout by the flow above. Its synthesis reads a copy of ``rtl/``
and ``model/`` under ``build/eco1`` with the patches of ``eco/``
(``rtl.patch`` for ``clock_switch`` and the ID in ``reg_file``,
``model.patch`` for the model's ID), because the locked model lacks
release 1.3's clock-switch rule and the later IDs.

Clocking and resets
-------------------

``clk_pll`` and ``clk_ref`` enter a glitch-free mux whose output, after a
test mux, drives one tree (``clk_core``) for both rates. ``clk_rx`` drives the
FIFO's write side through its own test mux. Clock gates sit on each finger,
the decoder and each group of about six searcher correlators. The mux, the
switch sequence, the reset rules, the crossings and the itemised insertion
budget are in :doc:`clocking`.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - item
     - budget
   * - register to register, traffic, slow corner
     - 8.4771 ns less 0.25 ns uncertainty, the 5% derate, setup and
       clock-to-q leaves about 7.0 ns of logic and wire
   * - SRAM read to capture register
     - slow-corner access is 5.25 ns for SM and 6.4 to 6.6 ns for SE, DI and
       PM; times 1.05 that leaves 1.3 ns (PM) to 2.7 ns (SM) for wire and
       setup, so each capture register sits within about 50 um of its pin
   * - add-compare-select
     - 12-bit add, six modulo compares and a 4:1 select, about 3.5 ns, plus
       up to 1.0 ns of wire from the capture registers
   * - power control
     - 8 core cycles from the FIFO read of the last on-time sample of the
       power-control symbol in the latest finger to ``pc_strobe`` at the port,
       across about 2 mm; the cycle table is in :doc:`rake`
   * - command and result ports
     - inputs have 8.48 - 3.81 - 0.25, about 4.4 ns, to the first register
       (``res_ready`` included, which gates the output registers); outputs
       have about 4.8 ns from the clock
   * - clock tree
     - insertion at most 2.7 ns from the clock port through both muxes at
       the slow corner with the derate; skew 0.6 ns on ``clk_core`` in both
       modes and 0.5 ns on ``clk_rx``; registers on port paths within 0.5 ns
       of the mean arrival
   * - static IR drop
     - 3% of the supply per rail at the workload's power

Modes and constraints
---------------------

``constraints/`` holds one SDC per mode. In traffic and idle, case analysis
on the glitch-free mux enables selects the mode's source and ``scan_mode`` is
0. In shift, ``scan_mode`` and ``scan_en`` are 1 and ``clk_scan`` clocks every
register through the test muxes. In capture, the design's own mode,
``scan_en`` is 0 and one ``clk_scan`` pulse loads every register from its
functional input (:doc:`clocking`, Scan capture). Setup uncertainty is
0.25 ns in traffic, 1.5 ns in idle and 1.0 ns in shift and capture, hold
uncertainty 0.05 ns, with 5% derates early and late. Every exception carries a comment with its reason, and none
is a blanket. All four modes close on one layout with no mode-specific ECO.

Scan
----

Full scan in eight balanced chains (lengths within one flop). Mux-D scan
flops are swapped in after the floorplan and stitched by location after the
first global placement. A chain crosses between the ``clk_rx`` and
``clk_core`` trees only through a lockup latch, never ends on a synchroniser's
first stage, and leaves out the glitch-free mux's own flops. The scan ports
stand in the RTL, with ``scan_out`` tied low, and are listed as inserted.

Verification
------------

Each unit chapter gives its rules at bit level and names its reference model
in ``model/``. The top-level testbench in ``tb/`` is self-checking and is
written from this specification. Its runs are a sustained workload that
prints ``FIGURE cycles_per_bit`` (the marginal decode cost at the ports: full
rate minus half rate over 96 bits, each measured from a one-rate decode
command's acceptance to its frame packet's header in a quiet window), the
clock switch in mid-traffic, each reset alone, search, tracking, a time
preset that lands between a tracking decision and its step, power-control
latency, every rate, continuous decoding, malformed packets, backpressure and
overflow, and idle mode. Unit testbenches under ``tests/unit/`` compare each
unit with its model. The project's own scripts cover what the sign-off
command does not: the clock-switch pulse-width test on the RTL and on the
scan-inserted netlist, a scan shift simulation through every chain, a short
four-state simulation, clock insertion and skew by stage, and the floorplan
and scan targets.

Known hazards
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - hazard
     - answer
   * - add-compare-select fixed at one cycle across three metric macros
     - macro placement above, capture registers at the pins feeding the ACS
       directly, the regroup buffer on the write side, and the schedule
       table in :doc:`decoder`
   * - power-control path across the full outline
     - two transport register stages placed along the path, latency asserted
       in the RTL and measured in the testbench
   * - searcher broadcast to every correlator each cycle
     - a registered distribution tree, one register level per group of about
       six correlators, with the correlators placed in rows under it
   * - one tree behind the mux for both rates
     - the mux at the tree root, skew measured in both modes by the project's
       own script
   * - SRAM access time
     - read data registered with no logic in front, capture registers next
       to the pins

The derivative demod24
----------------------

demod24 is a second product beside demod release 1.4, for handsets that
must acquire faster. Its searcher has the requirements' nominal 24
correlators, where demod has the 16 that came nearest the planned size. A
sweep then takes ceil(512/24) = 22 passes instead of 32, and its duration
for each dwell setting is in :doc:`searcher` (Sweep duration). The cost is
4,874 cells after synthesis (below).

What stays
~~~~~~~~~~

Everything else is demod release 1.4's. The function is that of ``rtl/``
with the patches of ``eco/``, and the ports stand on the same edges, with
the same clocks, modes (traffic, idle, shift and capture), macros,
constraints and specification targets. The pin placer sets their places
and order along each edge for each layout. Through synthesis, layout
and sign-off the top module and the layout's top cell stay ``demod``, with
``NUM_CORRELATORS`` defaulting to 24 in the derivative's copy, because the
locked testbench instantiates ``demod`` and the sign-off takes no
parameter override on the bench. The hand-off views (netlist, LEF,
Liberty, GDS) are renamed copies with the top cell ``demod24``, so that
both products can stand in one library, and the hand-off checks run on
those copies. Instance, clock, mode and port names are demod's. ``ID``
reads 0x0DE71801, and its fields are in :doc:`interface` (Register bus).
The locked testbench compares every register word with the model, so the
correlator count lives in ``ID`` and nowhere else.

``signoff/demod24.toml`` signs off the derivative and includes the locked
``signoff/demod24.limits.toml``. Its stage databases stand under
``build/demod24``, apart from demod's.

How it is built
~~~~~~~~~~~~~~~

``rtl/``, ``model/`` and ``tb/`` are demod's and are not changed for the
derivative. ``make demod24-copy`` copies them into ``build/demod24``,
applies demod's patches (``eco/rtl.patch``, ``eco/model.patch``) and then
the derivative's own:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - patch
     - change
   * - ``demod24/rtl.patch``
     - ``NUM_CORRELATORS`` defaults to 24 in ``demod.sv``, and ``ID`` reads
       0x0DE71801 in ``reg_file.sv``
   * - ``demod24/model.patch``
     - the model's ``ID`` alone
   * - ``demod24/tb.patch``
     - the locked testbench's correlator count alone

The design description of the copy, ``build/demod24/design.json``, is made
from demod's by ``scripts/product_design.py``. Any further RTL change that
the derivative's timing needs goes into its own patch and must leave
demod's function untouched. ``make demod24-differences`` checks that the
copy's testbench and model differ from the released ones in those lines
only.

The layout runs demod's flow, parameterised by product rather than copied.
The make variable ``PRODUCT`` (``demod`` unless set) names the settings
that every layout stage sources, and ``flow/demod24/settings.tcl`` starts
from ``flow/demod/settings.tcl`` and sets the derivative's outline and
floorplan. It takes demod's steps for spares, reset buffers and spacing as
they are (Spares, reset buffers and spacing, above), but puts every clock
net on the spacing rule, since at its density they cost no setup at global
route and r15 had two clock nets over the bound without them. In r18 that
rule holds 4,148 nets, 2,544 of them clock nets. Spacing only the reset
trees and the mux, as release 1.2's late ECO had spaced its 14 nets by
name, left 32 nets over the bound in run r15, most of them tie nets. Scan
capture and the ``scan_en`` change are timed in the derivative's own
capture mode, as in demod.

Both products share every stage script, so a change to one reaches the
other. ``make signoff`` builds both from a clean build and signs off demod
and then the derivative.

The outline rule
~~~~~~~~~~~~~~~~

The outline follows demod's rule (Outline, above). We place the
derivative once at a trial outline with its scan flops and spare groups in,
add 0.050 mm2 for tree and hold buffers and the macros' 0.758 mm2, and
divide by 0.52. The core is a 1.6:1 rectangle, long east-west, of that
area, snapped to rows and sites. Synthesis area alone understates the
cells. At 24 correlators they took 1.189 mm2 after synthesis and 1.385 mm2
placed with scan (r02), and an outline from the smaller figure would leave
the layout near 59%, outside the floorplan check's band of 52 +/- 3%. We
expected a core near 4.2 mm2 (about 2,600 x 1,620 um) and placed the
first pass at 2,600 x 1,625 um. The outline is fixed once it is stated
here (Outline, below), and the die-area goal is in the locked limits.

Risks that grow
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - risk
     - how it grows, and the answer
   * - searcher broadcast
     - The samples and code phases reach 24 correlators each cycle, in four
       groups of six instead of three groups of five or six, over rows half
       as long again. The group register level stays, with the correlators
       in rows under it.
   * - power-control path
     - The path from the receive FIFO on the west edge to ``pc_strobe`` on
       the east edge crosses an outline about 5% wider and must still take
       at most 8 cycles. The two transport stages are placed along it, and
       the testbench measures the latency.
   * - clock tree
     - About 10% more flops hang on ``clk_core`` (10,270 scan flops at 24
       correlators in r02 against 9,339 at 16 in r04), behind one more
       correlator group's gates. Insertion must stay at most 2.7 ns and
       skew within 0.6 ns in traffic and idle, which the project's own
       script measures stage by stage.
   * - scan chains
     - Each of the eight chains grows by about a tenth, and they must stay
       balanced to within one flop.

Cells and area by unit
~~~~~~~~~~~~~~~~~~~~~~

The first synthesis gave 73,295 cells and 1.099 mm2 of standard cells,
against 68,421 and 1.013 mm2 for demod from the same synthesis script, or
69,235 and 64,637 without buffers and ties. The sign-off counts 69,228
logic cells, within its ceiling of 96,000. ``make unit-cells`` splits the
cells by unit (registers by name, the other cells by the unit of most of
their neighbours, as the floorplan does):

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - unit
     - demod
     - demod24
     - change
     - area change (um2)
   * - searcher correlators
     - 9,934
     - 14,836
     - +4,902
     - +84,331 (+49%)
   * - rest of the searcher
     - 5,372
     - 5,589
     - +217
     - +3,421
   * - rake and deinterleaver
     - 30,185
     - 30,269
     - +84
     - +1,323
   * - ports, register file, FIFO, time base, clocking
     - 9,105
     - 9,086
     - -19
     - -599
   * - decoder
     - 13,808
     - 13,498
     - -310
     - -2,571

Flops grow from 9,380 to 10,311 (+931, all in the searcher), so the clock
tree and the scan chains carry 10% more, not the 12% first estimated. The
small changes outside the searcher, whose RTL is the same, come from the
vote and from synthesis, not from the design. The placed cells, with scan,
spares, tree and repair, are 1.312 mm2 at the trial outline.

Outline
~~~~~~~

The first placement at a trial core of 2,600 x 1,625 um, with scan flops
and spare groups in, held 1.312 mm2 of cells. By the rule above:

   (1.312 + 0.050 + 0.758) mm2 / 0.52 = 4.077 mm2, and
   width = sqrt(4.077 mm2 x 1.6) = 2,554 um, height = 2,554 / 1.6 = 1,596 um,

which, snapped to rows and sites, gives a core of 2,553.60 x 1,595.16 um
and a die of 2,576.76 x 1,617.84 um (4,168,785 um2). This outline is
fixed. ``signoff/demod24.limits.toml`` holds the die area as a goal
between 4,164,000 and 4,174,000 um2, a band that only absorbs grid
snapping. The core is 3% wider and 3% taller than
demod's and 0.13 mm2 smaller than the 4.2 mm2 first expected, because the
cells placed 0.073 mm2 under r02's figure. The routed layout of run r15
holds 1.365 mm2 of cells at 52.1%.

Floorplan
~~~~~~~~~

Macros, pins and the rules that place them are demod's, so the derivative
keeps the west-to-east order: SE over the searcher in the north-west, DI,
PM0 and SM1 along the south edge, SM2 and SM0 along the north, the
command and sample pins west and the result pins east. What changes is
the density. demod's fences are planned at 0.80 and global placement at
0.70; at this outline that packs the west and leaves the east third
almost empty (bins of 200 um from 0.82 down to nothing, 40 of 95 under
0.10). The derivative plans its fences at 0.45 and places at 0.50, near
the mean over the core once macros and halos are taken out, from the
cell areas of the first placement (searcher 0.359, drain 0.042, rake
0.467, west band 0.143 and decoder 0.219 mm2 with scan flops). The fences
then span 0.812 mm2 for the searcher, 0.094 for its drain and 1.152 for
the rake. At 0.40 the energy memory, centred over the wider west part,
met SM2.

The searcher's larger correlator rows now lie under SE across the north,
the rake in the south-west, the band between them, and the decoder's
logic between its metric and path memories, with the ACS registers where
SM2, SM0 and SM1 meet. The most filled 200 um bin holds 0.66 against
0.82, the spread over the bins is 0.21 against 0.33, and 22 bins stay
under 0.10, most of them east of x = 2,200 um between SM0 and SM1, where
the decoder's 0.219 mm2 does not reach. Setup slack at placement fell
from +0.972 to +0.655 ns with the longer wires, well above the target of
-0.42 ns. The spare groups keep demod's grid rule (80 groups at this
outline), and the power grid is demod's, spread by the settings' pitches
over the larger core.

First full pass
~~~~~~~~~~~~~~~

Run r15 took the derivative from synthesis to GDS in about 9 minutes at 8
threads: eight chains of 1,283 to 1,284 flops, clock trees with 2.263 ns
of insertion in traffic and 2.285 ns in idle and 0.250 ns of skew at the
slow corner, 0 routing violations and 4.83 m of wire. Its sign-off run
passed 29 checks in the four modes, with setup slack +0.572 ns in traffic
and hold slack +0.060 ns, and failed only ``record``, which had no row for
the new configuration; the run with ``--record`` gave SIGNOFF PASS. The
figures and the worst paths are in the run record. The project's coupling
check found 32 tie, reset-port and clock nets over its bound on that
layout, so run r16 spaces every net of the coupling bounds before routing
(How it is built, above): 0 nets over the bound, setup slack +0.466 ns,
hold +0.060 ns, and SIGNOFF PASS with the figures recorded. Run r18 lays
the derivative out again with demod's release 1.4 flow and function: the
searcher's repair, a buffer on each release flop's scan branch and the reset
trees' repair in the ECO stage (69 buffers). On the flow's own extraction it
has setup slack +0.623 ns in traffic at the slow corner and hold slack
+0.059 ns at the fast corner, and its whole sign-off run gave SIGNOFF PASS
demod24 (29 checks; setup +0.624 ns, hold +0.059 ns, 66.89 mW).
r18's layout is the derivative's layout of record.
