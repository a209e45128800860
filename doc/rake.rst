Rake fingers and combiner
=========================

The rake demodulates up to four paths of the forward link and merges them
into one stream of soft symbols. Each of the four fingers follows one path
with its own local time: it removes the carrier offset with an NCO and a
rotator, despreads the short PN and Walsh codes, and tracks timing (DLL),
frequency (FLL) and pilot strength (lock detector). The combiner deskews
the fingers, weights each path by its pilot, removes the long-code
scrambling, extracts the power-control bit of each power-control group and
writes soft symbols to the deinterleaver. It also keeps system time on the
earliest locked path. The structure follows the finger and symbol combiner
of "Design of Chip Set for CDMA Mobile Station" (section II, Design of the
Modem ASIC).

The unit is ``rake`` with four ``finger`` instances (``u_finger0`` to
``u_finger3``) and one ``combiner``. Every rule below is exact: the reference
model ``rake_model_pkg`` follows it bit for bit, and soft symbols and
power-control decisions of the RTL must equal the model's for the same
samples and register writes.

Signal and time
---------------

A chip is 8 samples, a symbol 64 chips (512 samples), a power-control group
(PCG) 24 symbols, a frame 16 PCGs (384 symbols). System time ``tb_time``
counts samples in 1/8 chips modulo 786,432 (80 ms), so it holds 1,536 symbols,
64 PCGs and 4 frames. We number symbols by ``time >> 9`` (0 to 1535), PCGs by
symbol / 24 and frames by symbol / 384. A received sample carries
transmit time ``tb_time - offset`` of its path, and we use the same numbering
for transmit time, so system time is expected to sit a little after the
earliest path (offsets from 0 to 2047, see Time tracking).

Transmission is as in IS-95. Chip ``c`` of the pilot (Walsh 0) and of the
traffic channel (Walsh ``w``) is

  s(c) = (gp + gt * d(c / 64) * W(w, c mod 64)) * (a(c) + j b(c))

with ``a = 1 - 2 * pn_i(c mod 32768)`` and ``b = 1 - 2 * pn_q(c mod 32768)``.
``pn_i`` and ``pn_q`` are the short PN chips of ``short_pn_gen`` after a reset
(chip 0 is the 1 that follows the run of 15 zeros) and
``W(w, j) = 1 - 2 * parity(w & j)``. A traffic symbol is
``d = 1 - 2 * (code bit XOR scrambling bit)``, except at the two power-control
symbols, which carry ``1 - 2 * pc_bit`` unscrambled. Chip ``c`` occupies
transmit times ``8c`` to ``8c + 7``.

Finger
------

Local time and codes
~~~~~~~~~~~~~~~~~~~~

Each finger has a local time ``L`` in 1/8 chips modulo 786,432, zero at reset.
Every popped sample advances it by a step of 1, or 0 (retard) or 2 (advance)
when the finger slews, so ``L`` never jumps. The offset of a sample is
``(tb_time - L) mod 786,432``: a larger offset is a later path. The local
time, the short PN generator (``short_pn_gen``, stepped on each chip boundary
of ``L``) and the slew control run on the free clock for every sample, also
while the finger is disabled, so a finger keeps its place across a disable.

For a sample with step ``s`` and new local time ``L``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - event
     - rule
   * - chip boundary
     - ``s > 0`` and ``L mod 8 < s``
   * - on-time point
     - ``s > 0`` and ``(L - 4) mod 8 < s``
   * - chip, chip in symbol
     - ``c = L >> 3``, ``j = c mod 64``
   * - symbol number
     - ``L >> 9`` (0 to 1535)
   * - symbol end
     - on-time point with ``j = 63``

A step of at most 2 gives every chip exactly one boundary and one on-time
sample. The on-time sample is half a chip after the boundary, so a finger in
lock has its on-time sample in the middle of the received chip.

Despreading uses the PN chips of the sample's chip ``c``, and for the late
half of the early-minus-late correlator those of chip ``c - 1``. With ``(a, b)`` the PN pair and
``r`` a rotated sample, ``despread(r, a, b) = r * (a - j b)``.

NCO and rotator
~~~~~~~~~~~~~~~

The NCO phase ``theta`` is 20 bits (one cycle is 2^20). The frequency
``F`` is the 16-bit signed ``FREQ`` register, in 2^-20 cycles per sample
(9.375 Hz per unit, range +-307 kHz). The first sample after an enable has
``theta = 0``, and each later sample ``theta(n) = theta(n-1) + F(n-1)`` modulo
2^20, where ``F(n-1)`` is the frequency in force for the previous sample.

The table index is ``k = theta[19:14]``. ``C(k)`` and ``S(k)`` are the 6-bit
values ``round(31 cos(2 pi (k + 0.5) / 64))`` and
``round(31 sin(2 pi (k + 0.5) / 64))``. For ``m = k mod 16`` the first quadrant
is:

.. list-table::
   :header-rows: 1

   * - m
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - t(m)
     - 31
     - 31
     - 30
     - 29
     - 28
     - 27
     - 25
     - 23
     - 21
     - 18
     - 16
     - 13
     - 10
     - 8
     - 5
     - 2

``C = t(m)``, ``S = t(15 - m)`` for ``k`` in 0 to 15; the other quadrants
follow by rotation, ``(C, S)`` = ``(-t(15-m), t(m))``, ``(-t(m), -t(15-m))``
and ``(t(15-m), -t(m))`` for ``k >> 4`` = 1, 2, 3.

The rotated sample is ``x * (C - j S)`` shifted right by 5 with the sign
(floor):

  rI = (xI * C + xQ * S) >>> 5,   rQ = (xQ * C - xI * S) >>> 5

``rI`` and ``rQ`` lie in -248 to 248 (9 bits).

Correlators
~~~~~~~~~~~

All accumulators restart with the first term of each symbol and hold their
value from the symbol end until the next symbol's first term.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - accumulator
     - samples
     - term, width
   * - pilot ``P``
     - on-time
     - ``despread(r, a(c), b(c))``, 10 bits; 16-bit sum
   * - early minus late ``X``
     - chip boundary
     - ``(despread(r, a(c), b(c)) - despread(r, a(c-1), b(c-1))) / 2``,
       10 bits (the difference is always even); 16-bit sum
   * - data ``D``
     - on-time
     - ``Re{W(w, j) * despread(r, a(c), b(c)) * conj(G)}``, 14 bits;
       20-bit sum

The boundary sample lies half a chip before the on-time point of chip ``c``
(early for chip ``c``) and half a chip after that of chip ``c - 1`` (late for
chip ``c - 1``), so one sample serves both and ``X`` is the early correlation
less the late one. Its first and last terms in a symbol are the boundaries at
``j = 0`` and ``j = 63``. ``P`` and ``D`` restart at the on-time sample with
``j = 0``.

``G`` is the finger's combining weight, a complex number with parts in -7
to 7 that is constant over a symbol. At each symbol end ``G`` takes the value
``Gp`` computed at the previous symbol end, and ``Gp`` is then computed from
the updated pilot filter:

  Gp = clamp((2 Pf >>> ws + 1) >>> 1, -7, 7)

per part, where ``Pf`` is the pilot filter and ``ws`` the combiner's weight
shift. This is ``Pf / 2^ws`` rounded half up. The weight of symbol ``k + 2``
therefore comes from the filter after symbol ``k``, which leaves the whole
symbol for the arithmetic. Because ``G`` is constant over a symbol, ``D``
equals ``Re{W * Psym * conj(G)}`` with the despread traffic correlation, but
it is formed chip by chip so that the power-control decision follows the last
chip within one cycle. The term is computed as ``rI * U + rQ * V`` with
``U = W (a GI - b GQ)`` and ``V = W (b GI + a GQ)`` (-14 to 14), which are
formed one stage earlier from the chip's PN pair and Walsh chip.

Symbol-end processing
~~~~~~~~~~~~~~~~~~~~~

At the symbol end, with ``P``, ``X`` and ``D`` final:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - step
     - rule (shifts are register fields, ``>>>`` is an arithmetic shift)
   * - weight
     - ``G = Gp``
   * - pilot filter
     - ``Pf += (P - Pf) >>> kp`` per part, 16 bits; then ``Gp`` from ``Pf``
   * - pilot samples
     - ``q = clamp(P >>> kq, -31, 31)`` and ``qx = clamp(X >>> kq, -31, 31)``
       per part
   * - FLL
     - ``e_f = qQ * prevI - qI * prevQ`` (``prev`` is ``q`` of the previous
       symbol, zero after an enable); ``F = clamp(F + ((e_f + 2^(kf-1)) >>>
       kf), -32768, 32767)`` when FLL is enabled (no rounding term for
       ``kf = 0``)
   * - lock
     - ``en = qI^2 + qQ^2``; ``Ef += (en - Ef) >>> ke`` (11 bits); lock is set
       when ``Ef >= T`` and cleared when ``Ef < T >> 1``
   * - DLL
     - ``e_d = Re{qx * conj(q)} = qxI * qI + qxQ * qQ``; ``acc += e_d``; when
       ``acc >= 2^(kd+3)`` the finger advances one step and ``acc = 0``, when
       ``acc <= -2^(kd+3)`` it retards one step and ``acc = 0``; while the DLL
       is disabled ``acc`` stays 0
   * - combiner
     - ``D`` with the symbol number goes to the combiner

The DLL discriminator is coherent: the early-minus-late correlation is
projected on the pilot, so a positive ``e_d`` means more early than late
energy, the on-time sample is late, and the finger advances (step 2) and its
offset falls by one.

The pilot filter and ``Gp`` take effect at once. The FLL, lock and DLL
results take effect together after the 15th valid sample following the
symbol end: the frequency and lock state seen by sample ``n_end + 16`` are the
new ones, and the DLL step is the step of sample ``n_end + 16``. This keeps
every result a function of the sample sequence alone, at any number of cycles
per sample. The FLL adds its step to the frequency in force when the results
take effect, so a ``FREQ`` write after the symbol end keeps the step. A write
at the clock edge at which they take effect wins. A DLL step that falls
while the finger slews is dropped.

Assignment and slewing
~~~~~~~~~~~~~~~~~~~~~~

A write to ``ASSIGN`` moves the finger to a new path. The first sample after
the write (``n_w``) takes ``off = offset(n_w - 1)``, the offset of the sample
before it; sample ``n_w + 1`` computes the distance
``dist = target - off`` wrapped into -393,216 to 393,215. Both samples step by
1. From sample ``n_w + 2`` on, each sample steps by 0 while ``dist > 0``
(``dist -= 1``) and by 2 while ``dist < 0`` (``dist += 1``), so the finger
reaches the target in ``|dist|`` samples. Slews of system time during the
move shift the final offset with them, so the finger lands on the path's
position, not on a number. A new write restarts the sequence. The finger
counts as slewing from ``n_w`` until ``dist`` is 0.

Enable and clock gating
~~~~~~~~~~~~~~~~~~~~~~~

A finger's datapath and loops run on a clock gate (``clock_gate``,
``test_en`` from ``scan_en``) that is open while the finger is enabled and for
16 cycles after it is disabled, so that samples in flight leave the
pipeline. The registers, the local time, the PN generator and the slew
control stay on the free clock. The first sample after an enable clears the
datapath and loops: phase, accumulators, pilot filter, ``G``, ``Gp``,
``prev``, ``Ef``, the DLL accumulator, pending loop results and the lock
state. ``FREQ`` keeps its value. A disabled finger keeps its lock state and
energy, as its status reads them, until it is enabled again.

Registers
~~~~~~~~~

Finger ``f`` has registers at ``0x20 + 16 f``. Fields marked static are read
during symbol-end processing; write them while the finger is disabled.
Every other write takes effect from the first sample whose FIFO read is in a
later cycle than the write.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 10 60

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0
     - ``CONTROL``
     - RW
     - 0
     - 0 enable; 1 DLL enable; 2 FLL enable; 8:3 Walsh code of the traffic
       channel
   * - 1
     - ``ASSIGN``
     - RW
     - 0
     - 19:0 target offset in 1/8 chips (below 786,432); a write starts a slew
   * - 2
     - ``LOOP``
     - RW, static
     - 0xB255
     - 3:0 ``kd`` DLL threshold exponent; 7:4 ``kf`` FLL shift; 10:8 ``kp``
       pilot filter shift; 13:11 ``kq`` pilot sample shift; 16:14 ``ke``
       energy filter shift
   * - 3
     - ``LOCK_THRESHOLD``
     - RW, static
     - 64
     - 10:0 ``T``
   * - 4
     - ``FREQ``
     - RW
     - 0
     - 15:0 frequency, signed; the FLL updates it, a write overrides
   * - 5
     - ``STATUS``
     - RO
     - 0
     - 0 locked; 1 slewing
   * - 6
     - ``OFFSET``
     - RO
     - 0
     - 19:0 offset of the latest sample
   * - 7
     - ``ENERGY``
     - RO
     - 0
     - 10:0 filtered pilot energy ``Ef``, which changes with the lock state
       (seen by sample ``n_end + 16``)

The default ``LOOP`` value gives ``kd = 5``, ``kf = 5``, ``kp = 2``, ``kq = 6``,
``ke = 2``. With ``SCALE`` at its default, these suit a pilot whose despread
symbol sum ``P`` is about 1,500 (a pilot chip of about 12 LSB per part at the
FIFO), where the FLL corrects about 5% of the frequency error per symbol and
pulls in up to 9.6 kHz.

Combiner
--------

Deskew and combining
~~~~~~~~~~~~~~~~~~~~

A finger is combined for a sample when it is enabled, locked, not slewing and
its offset is below 2048. At its symbol end a combined finger adds ``D`` into
the deskew buffer, eight 22-bit entries indexed by the symbol number modulo
8. When system time starts symbol ``n`` (``tb_symbol``), the entry of symbol
``k = n - 5`` (modulo 1536) is read out and cleared. A combined finger ends
symbol ``k`` at system time ``512 k + 508 + offset``, before ``512 (k + 5)``,
and never adds to an entry before it was read out, so fingers are deskewed
over four symbols without tags.

Soft symbols
~~~~~~~~~~~~

For symbol ``k`` with buffer value ``v`` and scrambling bit ``lc(k)``:

  u = lc(k) ? -v : v,   soft = clamp((u + 2^(ss-1)) >>> ss, -127, 127)

with the soft shift ``ss`` (for ``ss = 0`` no rounding term). ``sym_index`` is
``k mod 384``, ``sym_bank`` is bit 0 of the frame number ``k / 384``, so banks
alternate per frame. While power control is enabled, the two power-control
symbols of each PCG are written as 0.

Writes start at the first symbol of a frame read out while the combiner is
enabled and stop at once when it is disabled. After the write of index 383,
``frame_start`` is high for one cycle with ``frame_bank``, ``frame_rates`` and
``frame_cont`` from ``CONTROL``. The deskew buffer runs also while writes are
off.

Long code
~~~~~~~~~

The long-code generator is a 42-bit Galois register: at each chip the state,
read as a polynomial over GF(2), is multiplied by x modulo

  x^42 + x^35 + x^33 + x^31 + x^27 + x^26 + x^25 + x^22 + x^21 + x^19 +
  x^18 + x^17 + x^16 + x^10 + x^7 + x^6 + x^5 + x^3 + x^2 + x + 1

that is ``state = {state[40:0], 0} ^ (state[41] ? 42'h0a8e6f04ef : 0)``,
where the constant has the bits 35, 33, 31, 27, 26, 25, 22, 21, 19, 18, 17,
16, 10, 7, 6, 5, 3, 2, 1 and 0 set. The long-code chip is
``parity(state & mask)`` with the 42-bit mask from ``LC_MASK_HI`` and
``LC_MASK_LO``. The generator steps on every system chip boundary
(``tb_chip``). After ``LC_LOAD`` is armed, the first sample with ``tb_frame``
loads ``LC_STATE`` instead of stepping, so that state belongs to chip 0 of that
frame. The scrambling bit ``lc(k)`` is the long-code chip of the first chip of
symbol ``k`` (decimation by 64, as IS-95), taken at the system symbol boundary
and kept for eight symbols.

Power control
~~~~~~~~~~~~~

The power-control bit of PCG ``g`` occupies symbols ``p`` and ``p + 1`` of the
group, with ``p = 8 lc(24g - 1) + 4 lc(24g - 2) + 2 lc(24g - 3) + lc(24g - 4)``
(the last four scrambling bits of the previous group, the last one most
significant), as in IS-95. When system time starts symbol ``24g + p``, the
combiner takes the set of combined fingers as the participants of PCG ``g``.
Each participant adds ``D`` of both symbols into the decision sum; a
participant that is disabled or starts a slew before its second symbol ends
leaves the set, and what it added stays in the sum. When the last participant
ends its second symbol, or leaves after another has ended its own, the
decision is

  pc_decision = (sum < 0)

so a positive sum, a transmitted 0, asks for more power. ``pc_valid`` is
high for that one cycle. A PCG gives no decision when it has no participant
or when all of them leave before any ends its second symbol.

The decision register loads five cycles after the FIFO read of the last
on-time sample, through this pipeline (``e0`` is the edge at which
``rx_fifo`` loads that sample):

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - edge
     - register
     - content
   * - e0
     - ``rx_fifo`` output
     - sample of the last on-time chip of the second PC symbol
   * - e0+1
     - finger input
     - sample, table values of its phase, flags from the local time
   * - e0+2
     - finger products
     - four rotator products and the chip's PN pair
   * - e0+3
     - finger rotated sample
     - ``rI``, ``rQ`` and the chip's weight terms ``U``, ``V``
   * - e0+4
     - finger ``D`` accumulator
     - final ``D`` of the symbol
   * - e0+5
     - combiner decision
     - ``pc_valid``, ``pc_decision`` (sum of the decision sum and every
       finger ending its symbol in this cycle)
   * - e0+6
     - ``pc_port`` transport stage 1
     -
   * - e0+7
     - ``pc_port`` transport stage 2
     -
   * - e0+8
     - ``pc_port`` output
     - ``pc_strobe``, ``pc_bit`` at the east edge

The register at e0+1 is in the finger, so the cycle from the west-edge FIFO
has only wire. An assertion in ``rake`` checks that every decision made at a
symbol end comes four cycles after the finger input register took that
sample.

Time tracking
~~~~~~~~~~~~~

System time counts popped samples, but a LEO path drifts by up to 20 ppm, so
after 10 s the fingers would be four symbols from system time. The combiner
therefore keeps the earliest locked finger near a target offset. At each
system symbol boundary whose symbol number has its low ``ti`` bits zero, it
takes ``omin``, the smallest signed offset of the fingers that are enabled,
locked and not slewing (offsets of 393,216 and above count as negative). If
``omin > target + h`` it requests ``slew_ret``, if ``omin < target - h``
``slew_adv``; otherwise nothing. So there is at most one slew per symbol.
The time base then steps by 0 or 2 on one sample (below), which moves every
finger's offset by -1 or +1 in the same step and keeps its position on its
path; pending slews and assignments keep their positions too. Boundary
strobes, the long code and the deskew buffer all follow system time, so they
stay consistent.

The request is a one-cycle pulse raised at the edge after the FIFO read of
the fourth sample after the decision sample. ``timebase`` applies a request to
the first sample read from the FIFO in a later cycle, which is the fifth
sample when samples are at least two cycles apart and the sixth when they
are back to back. The model is given the read cycle of each sample to follow
this.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 10 58

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x60
     - ``CONTROL``
     - RW
     - 0x78
     - 0 enable (symbol writes and frame strobes); 1 power control
       (decisions and puncturing); 2 time tracking; 6:3 ``frame_rates``;
       7 ``frame_cont``
   * - 0x61
     - ``SCALE``
     - RW, static
     - 0x808
     - 4:0 soft shift ``ss`` (0 to 21); 11:8 weight shift ``ws``
   * - 0x62
     - ``LC_MASK_LO``
     - RW
     - 0
     - 30:0 mask bits 30:0
   * - 0x63
     - ``LC_MASK_HI``
     - RW
     - 0
     - 10:0 mask bits 41:31
   * - 0x64
     - ``LC_STATE_LO``
     - RW
     - 0
     - 30:0 load state bits 30:0
   * - 0x65
     - ``LC_STATE_HI``
     - RW
     - 0
     - 10:0 load state bits 41:31
   * - 0x66
     - ``LC_LOAD``
     - RW
     - 0
     - 0 armed; writing 1 arms, the load at the next frame boundary clears it
   * - 0x67
     - ``TRACKING``
     - RW, static
     - 0x08040
     - 11:0 target offset; 19:12 hysteresis ``h``; 23:20 interval ``ti``
       (0 to 9)
   * - 0x68
     - ``TRACKING_COUNT``
     - RO
     - 0
     - 15:0 advances, 30:16 retards, both wrapping. A slew is counted in
       the cycle in which its request is raised
   * - 0x69
     - ``PC_STATUS``
     - RO
     - 0
     - 15:0 decisions, wrapping; 16 last decision
   * - 0x6A
     - ``STATUS``
     - RO
     - 0
     - 0 writing frames

``SCALE`` resets to ``ss = 8``, ``ws = 8``; ``TRACKING`` to target 64, ``h = 8``,
``ti = 0``. An ``LC_LOAD`` write takes effect for samples read from the FIFO
after it; mask, state and ``CONTROL`` changes are meant to be made before
writes are enabled and take effect within one symbol.

Widths
------

.. list-table::
   :header-rows: 1

   * - quantity
     - range
     - bits
   * - sample ``x``
     - -128 to 127
     - 8
   * - ``C``, ``S``
     - -31 to 31
     - 6
   * - rotator product
     - magnitude up to 3,968
     - 13
   * - ``rI``, ``rQ``
     - -248 to 248
     - 9
   * - despread term
     - -496 to 496
     - 10
   * - ``P``, ``X``, ``Pf``
     - magnitude up to 31,744
     - 16
   * - ``G`` parts
     - -7 to 7
     - 4
   * - ``D`` term, ``D``
     - 6,944 and 444,416
     - 14, 20
   * - deskew entry
     - four fingers
     - 22
   * - decision sum
     - two symbols of four fingers
     - 23
   * - ``q``, ``qx``
     - -31 to 31
     - 6
   * - ``e_f``, ``e_d``, ``en``, ``Ef``
     - up to 1,922
     - 12, 12, 11, 11
   * - DLL accumulator
     - below 2^18 + 1,922
     - 20

Interfaces
----------

``rake`` takes the FIFO output (``smp_valid``, ``smp_i``, ``smp_q``, loaded at
e0) and the time base outputs (loaded at e0+1) and drives ``slew_adv`` and
``slew_ret`` back. Towards the deinterleaver it drives ``sym_valid``,
``sym_bank``, ``sym_index`` and ``sym_soft`` (one-cycle write), and
``frame_start`` with ``frame_bank``, ``frame_rates`` and ``frame_cont`` in the
cycle after the last write of a frame. ``pc_valid`` and ``pc_decision`` go to
``pc_port``. Samples may arrive every cycle, every 2 cycles (idle) or every
12 (traffic), in any mix. The symbol-end sequence takes seven cycles. It reads
``X`` in the cycle of the symbol end and ``P`` in the two cycles after it,
before the next symbol's first terms can reach them (two and four samples
later at the least), and its results are due only at the 15th sample.

Unit testbench
--------------

``tests/unit/rake/run.sh`` builds ``tests/unit/rake/tb_rake.sv`` in Verilator
with ``rake``, the project's ``timebase`` and the model, and prints PASS or
FAIL. An optional argument names another RTL folder. The bench generates
the forward link of the Signal section through up to four rays with a
carrier offset and Gaussian noise, loads the long code at the first sample
and compares, against the model, every symbol write, frame strobe,
decision, slew request, system time and, at the end, every register. The
decision must reach ``pc_strobe`` (through a copy of the ``pc_port`` stages)
eight cycles after the FIFO read that the model names. It also checks that
the soft-symbol signs and decisions match the transmitted bits, that each
assigned finger is locked on its ray and that the earliest finger sits at
the tracking target.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - scenario
     - content
   * - two rays, 12 cycles per sample
     - rays at 30 and 300, 400 Hz offset, time tracking off
   * - four rays, 1 to 4 cycles per sample
     - rays at 20, 85, 400 and 1100, -1.5 kHz, back-to-back samples in
       bursts, time tracking on
   * - drift, 2 cycles per sample
     - two rays whose delay grows by one sample in 1,500 (33 times a LEO
       path's 20 ppm), time tracking on
   * - back-to-back samples
     - every sample in the next cycle; a finger moved to a new ray, one
       disabled and enabled again and a frequency overwritten while samples
       run

Reference model
---------------

``model/rake_model_pkg.sv`` holds the model and the signal generation functions. It runs in
Verilator and in the simulator.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - function
     - purpose
   * - ``short_pn_i(chip)``, ``short_pn_q(chip)``
     - short PN bits of chip 0 to 32767, as ``short_pn_gen``
   * - ``walsh_chip(code, j)``
     - Walsh bit ``parity(code & j)``
   * - ``lc_step(state)``
     - long-code state of the next chip
   * - ``lc_chip(state, mask)``
     - long-code chip ``parity(state & mask)``
   * - ``lc_advance(state, chips)``
     - state after a number of chips
   * - ``pc_position(b20, b21, b22, b23)``
     - first PC symbol of a group from the previous group's scrambling bits
   * - ``rotator_cos(k)``, ``rotator_sin(k)``
     - table values ``C(k)``, ``S(k)``
   * - ``tx_chip(gp, gt, d, code, c, re, im)``
     - transmitted chip ``s(c)`` of the Signal section
   * - ``rake_model::new()``, ``reset()``
     - model after a core reset
   * - ``rake_model::write(addr, data)``
     - register write between two samples
   * - ``rake_model::read(addr)``
     - register value, as a read would return it
   * - ``rake_model::preset_time(t)``
     - a ``SYSTIME`` write, taken by the next sample
   * - ``rake_model::sample(i, q, cycle)``
     - one popped sample with the cycle of its FIFO read
   * - ``rake_model::sym_q``, ``frame_q``, ``pc_q``, ``slew_q``
     - output queues: symbol writes (``symbol``, ``bank``, ``index``,
       ``value``), frame strobes (``bank``, ``rates``, ``cont``), decisions
       (``group``, ``decision``, and ``sample`` and ``cycle`` of the deciding
       sample, ``by_leave`` when a participant left last), slew requests
   * - ``rake_model::offset(f)``, ``locked(f)``, ``frequency(f)``,
       ``system_time()``
     - state for checks
