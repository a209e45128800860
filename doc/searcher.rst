Searcher
========

The searcher finds pilot paths. It correlates the received half-chip stream
with the short PN code at 512 half-chip offsets and two frequency bins, runs a
double-dwell test on every offset as in "Design of Chip Set for CDMA Mobile
Station" (section II.2, Demodulator), writes one energy word per offset into
the searcher energy memory (SE) and ends each sweep with a search report.

NUM_CORRELATORS correlators (16 to 32) work in parallel on consecutive
offsets, so a sweep is a series of passes of NUM_CORRELATORS offsets. Every
correlator sees the same rotated samples and a PN window that is one half
chip later for each correlator along the row. A shared squarer turns the
coherent sums into energies after each dwell while the correlators are idle.
In this chapter NC stands for NUM_CORRELATORS and every rule is exact: the
reference model in ``model/searcher_model_pkg.sv`` follows it bit for bit.
demod is built with NC = 16 and its derivative demod24 with NC = 24.

Half-chip stream
----------------

A sample is registered together with ``tb_valid`` and ``tb_time`` (one cycle
after ``smp_valid``). A valid sample is a *half-chip sample* when bit 2 of its
system time differs from bit 2 of the previous valid sample's time. With time
steps of 1 these are the samples whose time is a multiple of 4, two per chip.
Because the time base can step by 0 or 2, the rule catches the sample that
crosses a half-chip boundary rather than testing for a multiple. Bit 2 of the
previous time is tracked on every valid sample from reset (reset value 0),
whether or not a sweep runs. A ``SYSTIME`` preset moves nothing else in the
searcher.

Only half-chip samples are rotated and correlated. The other three of every
four samples can still move the PN reference while it is being placed (below).

Frequency-bin rotators
----------------------

Each bin has a rotator with a 16-bit phase accumulator. At the first
half-chip sample of a dwell the phase is 0, and after each half-chip sample of
the dwell the bin's frequency word F (``SEARCH_FREQ0`` or ``SEARCH_FREQ1``,
two's complement) is added modulo 65,536. The k-th half-chip sample of a dwell
(k from 0) therefore uses phase k·F. One unit of F is 2,457,600/65,536 =
37.5 Hz, and the rotator multiplies by exp(-j·phase), so a bin with F = 800
matches a carrier offset of +30 kHz.

The table index n is the top 5 bits of the phase (32 steps of 11.25 degrees).
With the quarter-wave values V = 15, 15, 14, 12, 11, 8, 6, 3, 0 for r = 0 to 8
and n = 8·quadrant + r, the cosine c(n) and sine s(n) are:

.. list-table::
   :header-rows: 1

   * - quadrant (n[4:3])
     - c(n)
     - s(n)
   * - 0
     - V[r]
     - V[8-r]
   * - 1
     - -V[8-r]
     - V[r]
   * - 2
     - -V[r]
     - -V[8-r]
   * - 3
     - V[8-r]
     - -V[r]

The despreader never needs the rotated sample y itself, only its sum and
difference, so the rotator gives those directly with one rounding. With the
sample (I, Q) in 8 bits, u = c - s and w = c + s (6 bits, -22 to 22):

* A = (I·u + Q·w + 16) >> 5
* B = (I·w - Q·u + 16) >> 5

where >> is an arithmetic shift (floor). A is yI + yQ and B is yI - yQ of
y = (I + jQ)·(c - js)/32. Over all inputs and table entries A and B stay within
-120 to 120, so they are 8-bit values. The rotator has three stages: phase
(and the registered index), table, and the multiply-add, which registers A and
B. The products are 8 x 6 bits and are added in the same stage.

PN reference and window
-----------------------

The searcher has its own ``short_pn_gen`` and a delay line of floor(NC/2)
chip registers behind it (I and Q each, reset 0), which shifts whenever the
generator steps. Together with a half-chip phase bit this gives the reference
position p = 2·chip_index + phase, in half chips modulo 65,536. Advancing p by
one half chip toggles the phase bit and steps the generator when the bit was
1. Advancing p by two steps the generator once. The PN chip with bit value 0 is
+1, as in the rest of the block.

Correlator j (0 to NC-1) uses the PN chip at half-chip position p - j, which is
delay-line entry m = (j + 1 - phase) >> 1 (entry 0 is the generator output).
The window of every correlator is thus one half chip later than its
neighbour's.

Offsets are counted in half chips from the window start W (``SEARCH_WINDOW``,
in chips). Offset o means that the PN chip with half-chip position x arrives
at system half-chip time x + 2W + o, so a path whose chip 0 starts at system
time 8W + 4o (in 1/8 chips) peaks at offset o. A pass with base offset b
tests offsets b to b + NC - 1, correlator j taking offset b + j, and needs
p = h - 2W - b at each half-chip sample h.

The searcher keeps the reference error d = (h - 2W - b) - p modulo 65,536 as a
register. At the *start sample* of a sweep (below) d is set from that sample's
time t as t[17:2] - p - 2W - b, and nothing else happens on that sample. On
every later valid sample of the sweep, with H = 1 for a half-chip sample and
0 otherwise:

1. d' = d + H.
2. The move m is 0 when d' = 0 or d' >= 0xE000, 1 when d' = 1, and 2
   otherwise.
3. p advances by m (so the generator steps at most one chip per sample) and
   d becomes d' - m.
4. The reference is *locked* on this sample when d is now 0.

So the reference is advanced when it lags by less than 0xE000 half chips and
held (the sweep waits for time to catch up) when it is ahead, which reaches
any position within about 32,800 samples. When locked, each half-chip sample
moves p by one, the normal rate. The reference never jumps. ``tb_time`` is
only read at the start sample, so a ``SYSTIME`` preset during a sweep does not
disturb it.

Correlators and broadcast
-------------------------

A correlator holds an I and a Q coherent sum for each bin (18 bits each) and an
energy register for each bin (16 bits). On a half-chip sample in a dwell,
with PN bits pI and pQ from its window position, it adds for each bin:

.. list-table::
   :header-rows: 1

   * - PN bits
     - I sum adds
     - Q sum adds
   * - pI = pQ
     - +A if pI = 0, -A if pI = 1
     - -B if pQ = 0, +B if pQ = 1
   * - pI /= pQ
     - +B if pI = 0, -B if pI = 1
     - -A if pQ = 0, +A if pQ = 1

which is the real and imaginary part of y·(PN_I - j·PN_Q). Each sum takes one
add per half-chip sample, and the choice of A or B and the sign come straight
from registers.

The rotator outputs (A and B of both bins, 32 bits), the PN bits of every
correlator and the control flags are registered once in the shared logic and
then once more in each *group* of about six correlators. That second register
level is the broadcast tree (the third known hazard): it ends the long wires
to each group in a register, and the groups are placed in rows under it. The
group register holds each correlator's PN bits already decoded (pI = pQ, and
the two signs), so that a correlator's add path starts at a register. There
are G = ceil(NC/6) groups, and group g holds correlators floor(g·NC/G) to
floor((g+1)·NC/G) - 1. At NC = 24 that is four groups of six, and at NC = 32
six groups of five or six.

The coherent sums form a shift chain from correlator 0 to correlator NC-1 with
zero shifted in at correlator 0, and the energy pairs form a second chain
along the same row. The squarer reads both chains at correlator NC-1 and puts
each new energy pair in at correlator 0, so the readout needs no multiplexer,
and a full readout leaves every coherent sum at zero for the next dwell and
every energy pair back in its own correlator.

Dwells and passes
-----------------

A sweep runs passes with base offsets b = 512 - NC, 512 - 2·NC and so on down
to the first b that is 0 or below, which makes P = ceil(512/NC) passes. In the
last pass, offsets below 0 are correlated but never written or counted.

Within a sweep the searcher is in one of these states, changing only on valid
samples:

.. list-table::
   :header-rows: 1

   * - state
     - on each valid sample
   * - place
     - move the reference; on a half-chip sample on which it is locked, start
       a dwell with this sample as its first half-chip sample
   * - dwell
     - move the reference; correlate each half-chip sample; after 2N half-chip
       samples go to gap (N = N1 or N2 chips as read at the dwell's first
       half-chip sample, a value of 0 acting as 1)
   * - gap
     - move the reference; count G = floor(NC/2) + 4 half-chip samples, then
       decide (below)

During the gap the squarer reads out the dwell. The readout is over at most
2·NC + 12 core cycles after the cycle in which the dwell's last half-chip
sample arrives (76 cycles at NC = 32). The gap's G half-chip samples are at
least 4·G - 1 samples, which is 2·NC + 13 or more, so the readout is complete
even when every sample follows the previous one in the next cycle and the
time base steps by 2 once in the gap. G is 12 at NC = 16, 16 at NC = 24 and
20 at NC = 32. An assertion checks that the readout is complete when the gap
ends; if it were not, the searcher would stay in the gap until it is, and the
reference model would no longer match.

At the G-th half-chip sample of the gap:

* after a first dwell in which at least one valid offset passed the threshold,
  the pass runs its second dwell: state place, same base (the reference is
  locked, so the second dwell starts on the next half-chip sample);
* otherwise, if b <= 0, the sweep ends;
* otherwise the next pass begins: b decreases by NC, d increases by NC after
  this sample's move, and the state is place. The reference then advances NC
  half chips at up to two per sample.

Energies and threshold
----------------------

After each dwell the squarer handles the correlators from NC-1 down to 0, bin
0 before bin 1. For a coherent sum X the scaled value is v = X >> s
(arithmetic), where s = floor(log2(N)) for the dwell's length N (0 for N = 1,
8 for N = 256 to 511), taken when the dwell starts. This keeps a pilot's
energy roughly independent of the dwell length. Then:

* when abs(vI) >= 256 or abs(vQ) >= 256, S = 131,071; otherwise S = vI² + vQ²;
* E = min(65,535, S + E_old), where E_old is 0 after a first dwell and the
  first-dwell energy of the same correlator and bin after a second dwell.

An offset *passes* when it is valid (0 or above) and either bin's first-dwell
energy is above ``SEARCH_THRESHOLD`` (strictly greater). What is written:

.. list-table::
   :header-rows: 1

   * - offset
     - written after
     - SE word
   * - fails the first dwell
     - the first dwell
     - bits 15:0 bin 0 and 31:16 bin 1 first-dwell energy
   * - passes the first dwell
     - the second dwell
     - bits 15:0 bin 0 and 31:16 bin 1 of E1 + E2, each saturated at 65,535

Every offset 0 to 511 is written exactly once per completed sweep. A passing
offset always ends above the threshold in at least one bin, so it ranks above
every failing offset in the report. For a sense of scale: a noiseless pilot of
amplitude a per component (8-bit samples) gives E of about 3.8·a² when N is a
power of two, and noise of standard deviation sigma per component gives about
1.9·sigma²/N.

Search report
-------------

When a sweep ends the searcher offers a report on ``rpt_valid``, ``rpt_data``,
``rpt_ready`` and ``rpt_last``: a header ``result_header(TYPE_SEARCH, 5, tag)``
and five payload words. A word moves on a cycle with both ``rpt_valid`` and
``rpt_ready`` at 1, ``rpt_data`` is stable while it waits, and ``rpt_last``
marks the fifth payload word. The tag is the new sweep count modulo 8192, so
the first sweep after reset reports tag 1.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - content
   * - 0
     - 19:0
     - system time of the sweep's start sample
   * - 0
     - 29:20
     - number of offsets that passed the first dwell (0 to 512)
   * - 1 to 4
     - 15:0
     - energy: the larger of the offset's two SE energies
   * - 1 to 4
     - 16
     - bin of that energy (1 only when bin 1 is strictly larger)
   * - 1 to 4
     - 25:17
     - offset

Words 1 to 4 are the four strongest offsets of the sweep, strongest first,
ranked by energy and, between equal energies, lower offset first. Unused bits
are 0. Word 0 lets a testbench that cannot see the sample pipeline find the
sample on which the sweep began.

``rpt_valid`` rises two cycles after the cycle in which the sample that
ends the sweep is registered with ``tb_valid``, at every NC. From there the
report takes its turn in the result port's order (:doc:`interface`, Result
packets). There is one report per completed sweep, so in continuous
sweeping the reports follow one another at the intervals given under Sweep
duration.

Control and status
------------------

Writing ``SEARCH_CONTROL`` with START and ENABLE at 1 while the searcher is not
busy starts a sweep; the next valid sample is its start sample. START is
ignored while busy. A sweep ends after its last gap; the SE words are then
complete and the report waits. Busy stays 1 until the report's last word has
been taken into the result port, and only then is a new START accepted. That
word can still wait in the port behind up to three other words before it is
transferred at the pins. With CONTINUOUS at 1 when the report's last word is
taken, the next sweep starts on the following valid sample, so busy stays 1.

Writing ENABLE = 0 aborts a sweep: the searcher handles no further sample,
writes nothing more, sends no report, does not count the sweep, and clears its
coherent sums with one readout of NC shifts; busy is 0 from the 2·NC + 21st
cycle after the write, whether or not a readout is under way. A readout under
way is cut short and started again as the flush. A report that is already
waiting is still sent. SE words already written stay; the words of a readout
under way when the abort arrives may or may not be written.

``SEARCH_WINDOW`` is read only at the start sample. The other settings are
read when they are used (a dwell length at the dwell's first half-chip sample,
the frequency words at each half-chip sample, the threshold during each
readout), so they should be written while busy is 0.

The energies of a finished sweep stay readable until the next sweep writes
them.

Registers
---------

All searcher registers are on the free-running clock. Reserved bits read 0 and
addresses 0x18 to 0x1F read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 10 54

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x10
     - ``SEARCH_CONTROL``
     - RW
     - 0
     - 0 ENABLE, 1 CONTINUOUS, 2 START (write 1 to start, reads 0)
   * - 0x11
     - ``SEARCH_WINDOW``
     - RW
     - 0
     - 14:0 window start W in chips, relative to system time
   * - 0x12
     - ``SEARCH_DWELL1``
     - RW
     - 64
     - 8:0 first dwell N1 in chips (1 to 511, 0 acts as 1)
   * - 0x13
     - ``SEARCH_DWELL2``
     - RW
     - 256
     - 8:0 second dwell N2 in chips (1 to 511, 0 acts as 1)
   * - 0x14
     - ``SEARCH_THRESHOLD``
     - RW
     - 1024
     - 15:0 first-dwell energy threshold
   * - 0x15
     - ``SEARCH_FREQ0``
     - RW
     - 0
     - 15:0 bin 0 frequency word, two's complement, 37.5 Hz per unit
   * - 0x16
     - ``SEARCH_FREQ1``
     - RW
     - 0
     - 15:0 bin 1 frequency word
   * - 0x17
     - ``SEARCH_STATUS``
     - RO
     - 0
     - 0 BUSY, 1 REPORT_WAITING, 28:16 SWEEP_COUNT (completed sweeps modulo
       8192)

``busy`` (global ``STATUS`` bit 5) is the BUSY bit.

Energy memory port
------------------

SE (instance ``u_se_ram``, a ``sram_se``) sits inside the searcher. The
searcher writes at most one word every two cycles, only during a readout, and
its writes always go first. A command read is presented on ``se_req`` with
``se_addr`` and held until it is taken in a cycle in which ``se_req`` and
``se_gnt`` are both 1. ``se_gnt`` is 0 exactly in the cycles in which the
searcher writes, and does not depend on ``se_req``. The word returns on
``se_rdata`` with ``se_rvalid`` at 1 two cycles after the cycle in which the
read was taken, so replies come back in request order and one read can be
taken in every cycle without a write. A read in the same cycle as the
searcher's write of that word is not possible; a read before or after it
returns the old or the new word.

Clock gating
------------

Each group has three ``clock_gate`` cells with ``test_en`` from ``scan_en``.
The distribution gate clocks the group's broadcast registers on a cycle that
carries a half-chip sample; the accumulator gate clocks the coherent sums on
a cycle in which they add or shift; the energy gate clocks the energy
registers when they shift. No correlator flop needs a load enable, and all
three gates are closed while the searcher is idle (it idles in slotted mode).
At six correlators the gates have 50, 432 and 192 sinks, all under the 512
allowed; one gate for the whole group would have 674. Everything that a
command can read, and all control, is on the free-running clock.

Pipeline and size
-----------------

A half-chip sample passes these registers: the sample with ``tb_time`` (in
that cycle the reference moves and the dwell logic decides), the rotators'
index and table stages, the multiply-add stage, which is the shared broadcast
stage together with the PN bits captured behind the move, the group register,
and the coherent sums. The readout runs through the tail register, scale,
magnitude, square, sum of squares, energy and write stages. The longest
paths are the correlators' adds, the rotators' multiply-add and the energy
sum.

A trial synthesis at the slow corner, with registers kept and the SE macro
from its timing library, met 8.48 ns by its own layout estimate and still met 7.0 ns at
NC = 24 and 32, so the stages have about 1.5 ns of margin before layout. It
gave these cell counts (estimates, before scan insertion, which swaps flops
one for one):

.. list-table::
   :header-rows: 1

   * - NC
     - cells
     - of them flops
   * - 16
     - 15,979
     - 2,766
   * - 24
     - 21,191
     - 3,697
   * - 32
     - 26,222
     - 4,664

That is about 640 cells per correlator (104 flops, four 18-bit add paths and
the shift multiplexers of the readout chain) and about 5,700 in the shared
logic, of which the two rotators take 2,000 and the readout and ranking
2,300.

Widths
------

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - reason
   * - A, B
     - 8 bits signed
     - at most 120 in magnitude for every 8-bit input and table entry
   * - coherent sum
     - 18 bits signed
     - 2·511 half-chip terms of at most 120: 122,640 < 2^17
   * - scaled value v
     - checked at 256
     - any abs(v) of 256 or more saturates the energy, so the squarers are
       8 x 8 bits
   * - energy
     - 16 bits unsigned
     - the SE word's field; saturating
   * - reference error d
     - 16 bits
     - one PN period in half chips

The dwell limit of 511 chips (0.42 ms) sets the coherent width; a longer
coherent dwell would also need finer frequency bins than two.

Sweep duration
--------------

With time steps of one per sample, no register change during the sweep and
k = ceil(NC/7), a sweep takes, from the first dwell's first half-chip sample
to the half-chip sample that ends it,

   P·(2·N1 + G) + D·(2·N2 + G) + (P - 1)·(k - 1) half-chip samples

where D is the number of passes that ran a second dwell. Between passes the
reference advances NC half chips in k - 1 half-chip samples plus the next
one, at which the following dwell starts. One half-chip sample is 4 samples
(406.9 ns). Before the first dwell the reference is placed: about 4·d0/7
samples when the initial error d0 is below 0xE000 and 4·(65,536 - d0)
samples otherwise, at most about 32,800. In continuous sweeping d0 is about
-(P - 1)·NC, so each new sweep waits about 4·(P - 1)·NC samples first. With
the report taken before the next sample, a sweep in continuous sweeping
then takes exactly 4·H + 1,980 samples at NC = 16 and 4·H + 2,012 at
NC = 24 from its start sample to its end, where H is the count above.

.. list-table:: Sweep constants
   :header-rows: 1

   * - NC
     - passes P
     - gap G
     - k
   * - 16 (demod)
     - 32
     - 12
     - 3
   * - 24 (demod24)
     - 22
     - 16
     - 4

More correlators cut the number of first dwells, but each gap grows by four
half-chip samples and a second dwell costs 2·N2 + G at either count, so the
gain depends on the dwell setting and on D. The tables give the formula's
counts (``sweep_half_chips`` in the model) at the reset setting
(N1 = 64, N2 = 256) and at the short setting N1 = 16, N2 = 64, each with no
second dwell and with two. For example, the short setting with two second
dwells takes 22·48 + 2·144 + 21·3 = 1,407 half-chip samples at NC = 24
against 32·44 + 2·140 + 31·2 = 1,750 at NC = 16.

.. list-table:: Sweep from the first dwell to its end
   :header-rows: 1

   * - N1, N2 (chips)
     - D
     - half-chip samples at NC = 16
     - at NC = 24
     - ratio
     - time at NC = 16
     - at NC = 24
   * - 16, 64
     - 0
     - 1,470
     - 1,119
     - 0.76
     - 0.598 ms
     - 0.455 ms
   * - 16, 64
     - 2
     - 1,750
     - 1,407
     - 0.80
     - 0.712 ms
     - 0.573 ms
   * - 64, 256
     - 0
     - 4,542
     - 3,231
     - 0.71
     - 1.848 ms
     - 1.315 ms
   * - 64, 256
     - 2
     - 5,590
     - 4,287
     - 0.77
     - 2.275 ms
     - 1.744 ms

.. list-table:: Report interval in continuous sweeping
   :header-rows: 1

   * - N1, N2 (chips)
     - D
     - samples at NC = 16
     - at NC = 24
     - ratio
     - time at NC = 16
     - at NC = 24
   * - 16, 64
     - 0
     - 7,860
     - 6,488
     - 0.83
     - 0.800 ms
     - 0.660 ms
   * - 16, 64
     - 2
     - 8,980
     - 7,640
     - 0.85
     - 0.913 ms
     - 0.777 ms
   * - 64, 256
     - 0
     - 20,148
     - 14,936
     - 0.74
     - 2.050 ms
     - 1.519 ms
   * - 64, 256
     - 2
     - 24,340
     - 19,160
     - 0.79
     - 2.476 ms
     - 1.949 ms

The gain is largest for a long single dwell (0.71 at the reset setting) and
smallest where second dwells and the wait before each sweep weigh in (0.85
for the short setting with two second dwells, sweeping continuously). A
sweep in which every pass runs a second dwell (D = P) is the slowest case,
5,950 against 4,287 half-chip samples at the short setting (0.72).

``make demod24-unit-searcher`` runs the searcher's unit testbench on the
derivative's copy at NC = 24 and NC = 16. It compares every SE write,
report word and busy cycle with the model, and the cycle in which the
report is offered with the model's sweep end. Sweeps at the two dwell
settings above, alone and in continuous sweeping, are held to
``sweep_half_chips`` and to the model's sample count.

Reference model
---------------

``model/searcher_model_pkg.sv`` (package ``searcher_model_pkg``) follows this
chapter per valid sample. It has no notion of cycles: a testbench feeds it
the same valid samples, register writes and report hand-offs in the same
order as the searcher sees them, and compares SE words and report words. A
register write or a report's last word in cycle t reaches every sample whose
``tb_valid`` cycle is after t, so within one cycle the sample goes first,
then the write, then the hand-off. After an abort the model is idle at once,
while the searcher stays busy for its flush. A testbench that cannot follow
the sample pipeline can take the start time from the report's first payload
word and replay its samples into the model from there.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - function
     - use
   * - ``pn_chip_i(index)``, ``pn_chip_q(index)``
     - short PN bit (0 = +1) at generator chip index 0 to 32767
   * - ``rotator_cos(n)``, ``rotator_sin(n)``
     - table values c(n) and s(n)
   * - ``rotated_sum(i, q, n)``, ``rotated_difference(i, q, n)``
     - A and B
   * - ``energy_shift(dwell_chips)``
     - s
   * - ``dwell_energy(sum_i, sum_q, shift, previous)``
     - E
   * - ``sweep_passes(num_correlators)``, ``gap_half_chips(num_correlators)``
     - P and G
   * - ``sweep_half_chips(num_correlators, n1, n2, second_dwells)``
     - the duration formula above
   * - ``REG_SEARCH_CONTROL`` to ``REG_SEARCH_STATUS``
     - register addresses
   * - class ``searcher_model``: ``new(num_correlators)``, ``reset()``
     - one model per searcher instance
   * - ``write_reg(address, data)``, ``read_reg(address)``
     - register writes as issued; reads of the configuration, BUSY,
       REPORT_WAITING and SWEEP_COUNT
   * - ``sample(i, q, time)``
     - one valid sample with its ``tb_time``
   * - ``report_taken()``
     - the report's last word has been taken (continuous sweeping starts the
       next sweep on the next sample)
   * - ``se_word(offset)``, ``busy()``, ``pop_report(words)``
     - expected SE word; busy; the oldest finished report (six words) if any
   * - ``reference_position()``
     - p, for choosing a window that keeps the placement short
   * - ``sweep_samples``, ``sweep_half_chip_count``, ``second_dwells``,
       ``start_time``
     - members, of the last sweep: samples from the start sample to the
       sweep's end, half-chip samples as counted by the duration formula,
       passes with a second dwell, and the start sample's time
