Decoder
=======

The decoder unit holds the deinterleaver memory and the Viterbi decoder for
the K=9, rate-1/2 convolutional code of the forward traffic and paging
channels. The combiner writes soft symbols into one of two frame banks of the
deinterleaver (DI) memory in transmission order, and each symbol lands at its
deinterleaved position. A decode request then runs the trellis over the bank
at one or more rates, traces back, re-encodes the decoded bits to count
symbol errors, checks the frame CRC and sends one frame packet per rate on
the result stream. The design follows the deinterleaver and Viterbi decoder
of the reference modem ("Design of Chip Set for CDMA Mobile Station",
section II.3), with two radix-4 add-compare-select (ACS) butterflies that
decode one bit every 16 cycles.

Normal operation
----------------

A decode request carries a rate mask, a bank, a mode (frame or continuous)
and an 8-bit tag. It comes either from the combiner (``frame_start`` with
``frame_bank``, ``frame_rates``, ``frame_cont``) or from a write to the
``DEC_CMD`` register. In frame mode each enabled rate is decoded in turn,
full rate first, from state 0 to the tail's state 0, and gives one frame
packet. In continuous mode one rate is decoded (the highest rate enabled in
the mask), and the metrics and path memory carry over from the previous
continuous decode, so that a continuously encoded stream such as the paging
channel is decoded across frame boundaries without loss.

One rate's decode runs these phases:

#. Initialisation (32 cycles). The metric memory is preset and the branch
   metrics of the first double step are fetched from the DI memory.
#. Trellis (32 cycles per double step of two trellis steps). The ACS updates
   256 states per double step. After every twelfth double step a sliding
   window traceback runs alongside and fixes the oldest decoded bits.
#. Final traceback (3 cycles per double step traced, at most 44).
#. Post pass (192 DI reads, one per cycle). The decoded bits are re-encoded
   and compared with the received symbols, and the CRC is checked.
#. Frame packet on ``frm_valid``/``frm_ready``.

Rate set 1 frames fill 384 code symbols per 20 ms frame:

=======  ====  ===========  ====  ====  ======  ==============  ============
rate     code  information  CRC   tail  steps   double steps N  repeat R
=======  ====  ===========  ====  ====  ======  ==============  ============
full     0     172          12    8     192     96              1
half     1     80           8     8     96      48              2
quarter  2     40           none  8     48      24              4
eighth   3     16           none  8     24      12              8
=======  ====  ===========  ====  ====  ======  ==============  ============

In continuous mode the frame has no CRC and no tail, so all 192/R steps
carry information bits.

Code
----

The encoder is the IS-95 rate-1/2, K=9 encoder with generators
g0 = 753 and g1 = 561 (octal). Let u(n) be the input bit of trellis step n.
The 9-bit register of step n is {u(n), u(n-1), ..., u(n-8)} with u(n) in
bit 8, and the two code symbols of the step are c0(n) = parity(register AND
753) and c1(n) = parity(register AND 561), sent in that order. The state
after step n is the 8-bit value {u(n), ..., u(n-7)}, newest bit in bit 7, so
the step from state s with input u goes to state {u, s[7:1]}. A frame starts
from state 0 and its 8 tail bits are zero.

Each code symbol is repeated R times in a row, so code symbol i (i = 2n for
c0(n), 2n+1 for c1(n)) fills the deinterleaved positions i*R to i*R+R-1.
Positions run from 0 to 383 in encoder order.

Deinterleaver
-------------

The DI memory (``u_deint.u_di_ram``, one two-port 512 x 16 macro) holds two
frame banks. Bank 0 is words 0 to 191 and bank 1 is words 256 to 447. The
symbol at position p of bank b sits in word 256*b + p/2 (integer division),
in byte p mod 2, where byte 0 is bits 7:0 and byte 1 is bits 15:8. Words 192
to 255 and 448 to 511 are not used by the decoder but can be written and
read by command.

The IS-95 forward traffic channel interleaver for 19.2 ksps writes the 384
symbols by columns into an array of 64 rows and 6 columns and reads it out
by rows, taking the rows in bit-reversed order. The symbol sent at
transmission index i (``sym_index``, 0 to 383) therefore has position

   p(i) = 64 * (i mod 6) + BR6(i div 6)

where BR6 reverses the order of the six bits of its argument. Some entries:

==================  ==  ==  ===  ===  ==  ==  ==  ===  ===
transmission index  0   1   2    5    6   7   12  100  383
position            0   64  128  320  32  96  16  258  383
==================  ==  ==  ===  ===  ==  ==  ==  ===  ===

A combiner symbol (``sym_valid`` with ``sym_bank``, ``sym_index`` and the
8-bit two's complement ``sym_soft``, positive meaning code bit 0) is written
through port A with the byte enable of its position, so the other byte of
the word is kept.

Port A also serves the command port's ``DI_WRITE`` and ``DI_READ`` accesses
on the ``di_*`` handshake:

* ``di_req`` and ``di_gnt`` form a valid/ready pair. An access transfers at
  the end of a cycle in which both are 1. While ``di_req`` is 1 and
  ``di_gnt`` is 0 the command port holds ``di_we``, ``di_addr`` and
  ``di_wdata`` stable. ``di_gnt`` comes from decoder registers and never
  depends on ``di_req`` in the same cycle. One access can transfer in every
  cycle.
* A write (``di_we`` = 1) writes all 16 bits of word ``di_addr``.
* A read returns the word on ``di_rdata`` in the single cycle in which
  ``di_rvalid`` is 1. This is 5 cycles after the transfer cycle, or later by
  one cycle for each combiner write that goes first. Reads return in
  transfer order.
* Port A never writes a word in the cycle in which port B reads it. Such a
  write waits one cycle.

Combiner symbols and command accesses meet at the port A issue stage, which
both reach two cycles after they arrive. A combiner symbol that arrives in
the same cycle as a command access transfers goes first, so a command write
to the same word lands last. Later command accesses wait while combiner
writes are issued. The combiner gives at most one symbol every two cycles.

The decoder reads port B only. ``frame_start`` may be given in the same
cycle as the last ``sym_valid`` of the frame or later, since the decoder's
first read of the bank comes at least 4 cycles after ``frame_start``.

The DI macro sits in the south-west corner, about 1.5 mm from the decoder
core in the east half. Port A requests are registered next to the macro
(the symbol input register and the issue stage), and both directions of port
B have a transport register: the read address is registered in the decoder
and again next to the macro, and the captured read data is registered again
in the decoder. A read issued by the decoder's address register in cycle t
is therefore available to the decoder in cycle t+4.

Branch metrics
--------------

For every code symbol the decoder adds the R repeats (an 11-bit sum for
R = 8), averages them and saturates the result to 6 bits:

   a = (sum + R/2) >> log2(R), arithmetic shift (a = sum for R = 1)

   y = min(max(a, -31), 31)

so the average is rounded half up. The branch metric of a code symbol is
one-sided: for a hypothesised bit c it is 0 when c agrees with the sign of y
(c = 0 and y >= 0, or c = 1 and y <= 0) and abs(y) otherwise. A zero symbol
costs 0 for both hypotheses. The metric of one trellis step is the sum over
its two symbols (0 to 62).

A double step k covers steps 2k-2 and 2k-1 (k counts from 1). Its four
symbols y0, y1 (c0 and c1 of step 2k-2) and y2, y3 (step 2k-1) come from the
2R words 2R(k-1) to 2R(k-1)+2R-1 of the bank. For each 4-bit hypothesis
h = 8 c0 + 4 c1 + 2 c0' + c1', where c0, c1 belong to the first step and
c0', c1' to the second, the decoder keeps the double-step metric T[h] (0 to
124) in a register for the 32 cycles of the double step. T for double step
k+1 is fetched and summed during double step k.

Add-compare-select
------------------

The metrics are 12-bit modulo values. Metric a is smaller than metric b when
(a - b) mod 4096 is 2048 or more. Over two trellis steps a new state
s' = 64 U + a (U = {u(2k-1), u(2k-2)}, a = 6 bits) has the four
predecessors 4a + x, x = 0 to 3, so a radix-4 butterfly reads the group of
four states 4a to 4a+3 and writes the four states a, a+64, a+128, a+192. The
candidate for predecessor x is its metric plus T of the transition, and the
new metric is the smallest candidate. Ties go to the smallest x. The
decision is x (2 bits).

Both butterflies are built for group a = 0, and the other groups are mapped
onto them. The hypothesis of the transition from 4a + x to 64 U + a is the
one of the transition from x' to 64 U' with x' = x XOR dx(a) and U' = U XOR
du(a), where (bits of a named a5 to a0)

   dx(a) = 2 (a5 XOR a2 XOR a1) + (a4 XOR a0)

   du(a) = 2 (a4 XOR a3 XOR a2 XOR a1) + (a3 XOR a2 XOR a0)

so a butterfly fed with the metric of state 4a + (j XOR dx(a)) on its input
j uses fixed wiring to the T registers: input j of output U' uses T[h] with
c0 = u1 XOR x1 XOR x0, c1 = u1 XOR x0, c0' = u2 XOR u1 XOR x1,
c1' = u2 XOR x1, where U' = 2 u2 + u1 and j = 2 x1 + x0. The metric layout
below places every state at the input that this needs, and the regroup stage
moves output U' to state U = U' XOR du(a). Inside the ACS the tie rule
compares x = j XOR dx(a), not j.

Metric spread
~~~~~~~~~~~~~

The modulo compare is right as long as the four candidates of an ACS lie
within 2,047 of each other. The largest metric of one trellis step is 62.
Any state at step t can be reached from any state at step t-8 in exactly 8
steps, since the state is just the last eight inputs. So for t >= 8 no
metric at t exceeds the smallest metric at t-8 by more than 8 x 62 = 496,
and none is below it, because branch metrics are never negative. The 256
metrics then lie within 496 of each other. In frame mode the metrics start
at 0 for state 0 and 1,024 for the others (all 0 at the start of a
continuous stream), and for t < 8 the same argument from step 0 bounds the
spread by 1,024 + 62 t. A double step starts at an even step, so its
predecessors spread over at most 1,024 + 6 x 62 = 1,396, and adding a
double-step metric of 0 to 124 gives candidates within 1,520 of each other
in the first four double steps and within 620 afterwards, both below 2,048.
The ACS has an assertion that every candidate lies within 1,520 above the
chosen one. The same bound makes the modulo compare of all 256 metrics
valid for the best-state search.

The initial 1,024 exceeds the cost of any 8-step path from state 0 (at most
496), so from step 8 on every survivor starts in state 0, exactly as if the
other states had started at infinity.

Metric memory
-------------

The three metric macros SM0, SM1 and SM2 (``u_metric.u_sm0`` to ``u_sm2``)
are read and written side by side as one 96-bit word of eight 12-bit
metrics. SM0 holds bits 31:0, SM1 bits 63:32 and SM2 bits 95:64, and slot i
of the word is bits 12i+11 to 12i. Two regions of 32 words are used in turn:
double step k reads region (k-1) mod 2 through port B and writes region
k mod 2 through port A. Region r is macro words 32r to 32r+31.

Every double step reads words 0 to 31 in order, one per cycle, and uses the
same layout. State s (bits s7 to s0) is kept in

   word = 16 s7 + 8 s5 + 4 s4 + 2 s3 + s2

   slot = 4 s6 + ((2 s1 + s0) XOR dx(s div 4))

so a word holds two groups, states 4a to 4a+3 for the two values of a that
differ only in bit 4 (state bit s6). Slots 0 to 3 feed butterfly 0 and slots
4 to 7 butterfly 1, input j from slot j. For example, slots 0 to 7 hold states
0, 1, 2, 3, 65, 64, 67, 66 in word 0, states 5, 4, 7, 6, 68, 69, 70, 71 in
word 1 and states 191, 190, 189, 188, 254, 255, 252, 253 in word 31.

The word read in cycle c of a double step (c = 16 c4 + 8 c3 + 4 c2 + 2 c1 +
c0) holds the groups a = 32 c4 + 16 b + 8 c3 + 4 c2 + 2 c1 + c0 for
butterfly b = 0 and 1:

=====  =================  ==================  =================  ==================
cycle  butterfly 0 reads  butterfly 0 writes  butterfly 1 reads  butterfly 1 writes
=====  =================  ==================  =================  ==================
0      0 to 3             0, 64, 128, 192     64 to 67           16, 80, 144, 208
1      4 to 7             1, 65, 129, 193     68 to 71           17, 81, 145, 209
2      8 to 11            2, 66, 130, 194     72 to 75           18, 82, 146, 210
3      12 to 15           3, 67, 131, 195     76 to 79           19, 83, 147, 211
4      16 to 19           4, 68, 132, 196     80 to 83           20, 84, 148, 212
5      20 to 23           5, 69, 133, 197     84 to 87           21, 85, 149, 213
6      24 to 27           6, 70, 134, 198     88 to 91           22, 86, 150, 214
7      28 to 31           7, 71, 135, 199     92 to 95           23, 87, 151, 215
8      32 to 35           8, 72, 136, 200     96 to 99           24, 88, 152, 216
9      36 to 39           9, 73, 137, 201     100 to 103         25, 89, 153, 217
10     40 to 43           10, 74, 138, 202    104 to 107         26, 90, 154, 218
11     44 to 47           11, 75, 139, 203    108 to 111         27, 91, 155, 219
12     48 to 51           12, 76, 140, 204    112 to 115         28, 92, 156, 220
13     52 to 55           13, 77, 141, 205    116 to 119         29, 93, 157, 221
14     56 to 59           14, 78, 142, 206    120 to 123         30, 94, 158, 222
15     60 to 63           15, 79, 143, 207    124 to 127         31, 95, 159, 223
16     128 to 131         32, 96, 160, 224    192 to 195         48, 112, 176, 240
17     132 to 135         33, 97, 161, 225    196 to 199         49, 113, 177, 241
18     136 to 139         34, 98, 162, 226    200 to 203         50, 114, 178, 242
19     140 to 143         35, 99, 163, 227    204 to 207         51, 115, 179, 243
20     144 to 147         36, 100, 164, 228   208 to 211         52, 116, 180, 244
21     148 to 151         37, 101, 165, 229   212 to 215         53, 117, 181, 245
22     152 to 155         38, 102, 166, 230   216 to 219         54, 118, 182, 246
23     156 to 159         39, 103, 167, 231   220 to 223         55, 119, 183, 247
24     160 to 163         40, 104, 168, 232   224 to 227         56, 120, 184, 248
25     164 to 167         41, 105, 169, 233   228 to 231         57, 121, 185, 249
26     168 to 171         42, 106, 170, 234   232 to 235         58, 122, 186, 250
27     172 to 175         43, 107, 171, 235   236 to 239         59, 123, 187, 251
28     176 to 179         44, 108, 172, 236   240 to 243         60, 124, 188, 252
29     180 to 183         45, 109, 173, 237   244 to 247         61, 125, 189, 253
30     184 to 187         46, 110, 174, 238   248 to 251         62, 126, 190, 254
31     188 to 191         47, 111, 175, 239   252 to 255         63, 127, 191, 255
=====  =================  ==================  =================  ==================

Regroup buffer
~~~~~~~~~~~~~~

The eight new states of one cycle belong to four different words of the
next double step, and a word of the next step needs new states from four
cycles, so the results cannot be written as they come (a read word holds
two butterflies' inputs, but their outputs never form a word that the next
double step can read). The cycles are taken in quads of four, quad
q = 4 c4 + 2 c3 + c2 being cycles 4q to 4q+3. Output U of butterfly b in a
cycle of quad q belongs to line l = 2 U1 + b (U1 is the upper bit of U),
which is word 16 U1 + 8 c4 + 4 b + 2 c3 + c2 of the next double step, and
the four lines of a quad are complete together after its last cycle.

The regroup buffer (``u_regroup``) is a 4 x 4 array of cells, each holding
the two metrics with U0 = 0 and 1 for one line and one quad cycle, 384 flops
in all. In even quads the results of quad cycle y = c mod 4 go into row y
(cell y, l) and line l is written from column l. In odd quads they go into
column y (cell l, y) and line l is written from row l. Line l of quad q is
written in cycle 4q+7+l, and in that same cycle the next quad's results for
quad cycle l replace it, so the one buffer serves every quad with no stall.
The slot of each metric in the written word follows the layout above.

The loop latency, for the read of cycle c:

=========================================  =====================
step                                       cycle
=========================================  =====================
read address at the port B pins            c (sampled at its end)
macro access, capture register loads       c+1
ACS, new-metric and decision registers     c+2
du move, regroup buffer loads              c+3
quad's line l written through port A       4q+7+l
=========================================  =====================

so a quad's four words leave 4 to 7 cycles after its last read. Every word
read in double step k+1 was written in double step k at least 8 cycles
before, with 32 cycles per double step and no stall:

====  ====  ====  ================  =============  ======
word  quad  line  written in cycle  read in cycle  margin
====  ====  ====  ================  =============  ======
0     0     0     7                 32             25
1     1     0     11                33             22
2     2     0     15                34             19
3     3     0     19                35             16
4     0     1     8                 36             28
5     1     1     12                37             25
6     2     1     16                38             22
7     3     1     20                39             19
8     4     0     23                40             17
9     5     0     27                41             14
10    6     0     31                42             11
11    7     0     35                43             8
12    4     1     24                44             20
13    5     1     28                45             17
14    6     1     32                46             14
15    7     1     36                47             11
16    0     2     9                 48             39
17    1     2     13                49             36
18    2     2     17                50             33
19    3     2     21                51             30
20    0     3     10                52             42
21    1     3     14                53             39
22    2     3     18                54             36
23    3     3     22                55             33
24    4     2     25                56             31
25    5     2     29                57             28
26    6     2     33                58             25
27    7     2     37                59             22
28    4     3     26                60             34
29    5     3     30                61             31
30    6     3     34                62             28
31    7     3     38                63             25
====  ====  ====  ================  =============  ======

One layout therefore serves every double step: the regroup buffer turns
each quad's outputs into complete words, and the quads' writes stay ahead
of the next step's reads. Cycles are counted from the start of double step
k, so the read of word W in double step k+1 is in cycle 32+W. The writes of double step k go to the
region that step k+1 reads, and the writes of step k+1 start in its cycle 7,
after step k has read its last word of that region in cycle 31. No cycle
has a read and a write of the same word.

Path memory
-----------

The decisions of one quad (4 cycles, 8 states, 2 bits each) form one 64-bit
word of the path memory, PM0 (``u_path.u_pm0``) holding bits 31:0 and PM1
(``u_path.u_pm1``) bits 63:32, written through port A in cycle 4q+7 from a
64-bit decision buffer. Double step k uses words 8 (k mod 64) to
8 (k mod 64) + 7, so the memory holds the last 64 double steps (128 trellis
steps) and wraps around. The decision of new state s of double step k is in
word 8 (k mod 64) + 4 s5 + 2 s3 + s2 at bits i+1:i with
i = 16 (2 s1 + s0) + 8 s4 + 2 (2 s7 + s6).

Traceback
---------

A traceback (``u_traceback``) runs after every double step k that is a
multiple of 12. In frame mode k counts from 1 at the start of each decode,
and in continuous mode from the start of the stream. Since N is a multiple
of 12 at every rate, one runs after the last double step of every frame. It
starts from state 0 after the last double step of a frame-mode decode (the
tail's state) and from the best state of double step k otherwise. The best
state is the state with the smallest metric after the step (modulo compare),
the lower state number on a tie.

Let F be the last double step whose bits are final (F = 0 at the start of a
frame-mode decode or of a stream). The traceback walks from double step k
down to F+1. At state s of double step j it writes the decoded bits
u(2j-1) = s7 and u(2j-2) = s6 to the bit buffer, reads the decision x of s
and goes to the predecessor 4 (s mod 64) + x. The frame-mode traceback after
the last double step makes all of them final (F = k). Any other traceback
makes the double steps up to k-32 final when k-32 > F (F becomes k-32), and
the others it passed keep their bits as tentative until a later traceback
writes them again. Every bit that a window traceback makes final has thus
been traced back over at least 32 double steps (64 trellis steps), and a
traceback walks at most 44 double steps (32 + 12).

In continuous mode a traceback that reaches double step 1 also writes its
last predecessor, the traced state before step 0, to buffer positions 248 to
255 (its bit 7 at position 255, bit 0 at 248). These bits stand for the
steps -1 to -8 of the stream.

The first path-memory read of the traceback after double step k is issued
in cycle 39 of that step (counted from its start), after the decisions of
its last quad are written in cycle 35 and its best state is known in cycle
38, and one read follows every 3 cycles. Double step k-i is read in cycle
39+3i, and its words are next written by double step k-i+64, from cycle
32 (64-i) + 7 on. The read comes first for any i up to 57, and a traceback
reads at most 44 double steps (i up to 43):

=====  ==========  =====================
i      read cycle  first overwrite cycle
=====  ==========  =====================
0      39          2055
12     75          1671
32     135         1031
43     168         679
57     210         231
=====  ==========  =====================

A traceback takes at most 3 x 44 + 5 cycles, well within the 384 cycles
until the next one.

Bit buffer
~~~~~~~~~~

Decoded bits go to a 256-bit buffer indexed by trellis step modulo 256. The
bit of step n is bit 7 - (n mod 8) of byte (n div 8) mod 32. In frame mode
the frame's steps are positions 0 to 191 at most. In continuous mode the
buffer holds the current frame and the 64 steps before it, which include
the 8 steps of history that the re-encoding needs.

Frame and continuous mode
-------------------------

A frame-mode packet carries the information and CRC bits of the frame,
steps 0 to I+C-1 (I information and C CRC bits), and not the tail.

A continuous-mode decode continues the open stream when a stream is open at
the same rate. Otherwise it starts a new stream with all metrics 0 and the
stream's double-step count at 0. A frame-mode decode, a change of rate or a
write of 1 to ``DEC_STREAM.RESTART`` closes the stream. The packet of the
j-th frame of a stream (j = 1, 2, ...) carries the bits that became final
during its decode. With L = 192/R bits per frame these are the stream steps

   max(0, (j-1) L - 64) to j L - 65

so the first packets of a stream are short or empty (the first two at eighth
rate carry no bit), and from then on every packet carries L bits, 64 steps
behind the frame just received.

Symbol errors and CRC
---------------------

After the final traceback the post pass (``u_reencode``) reads the bank
again, one DI word per cycle for 192 cycles, forms the averaged and
saturated symbol y of every code symbol as for the branch metrics, and
re-encodes the decoded bits from the bit buffer. A code symbol counts as an
error when y > 0 and the re-encoded bit is 1, or when y < 0 and the bit is
0. A symbol with y = 0 never counts.

In frame mode the count covers all 2 x steps code symbols of the frame,
tail included, re-encoded from state 0. In continuous mode it covers the 2L
code symbols of the frame just received (stream steps (j-1) L to jL-1),
re-encoded from the bits that the buffer holds at the end of the decode:
final bits where they exist, and the bits of the last traceback for the most
recent 64 steps, which may still change. The 8 bits before the frame come
from buffer positions (j-1) L - 8 to (j-1) L - 1 (modulo 256), which for the
first frame of a stream hold the traced start state.

Full rate carries a 12-bit frame quality indicator with
g(x) = x^12 + x^11 + x^10 + x^9 + x^8 + x^4 + x + 1 and half rate an 8-bit
one with g(x) = x^8 + x^7 + x^4 + x^3 + x + 1, as in IS-95. The register r
(12 or 8 bits) is preset to all ones. For each information bit b, in
transmission order, f = b XOR r[msb], r is shifted left by one and, when f
is 1, XORed with the polynomial without its top term (0xF13 for 12 bits,
0x9B for 8 bits). After the last information bit the CRC bits are r[msb]
down to r[0], sent in that order right after the information bits. The
decoder computes r over the decoded information bits and passes the frame
when the decoded CRC bits equal r. Quarter and eighth rate and continuous
mode have no CRC.

Frame packet
------------

Each decoded rate gives one packet on the ``frm_*`` stream
(``frm_valid``, ``frm_ready``, ``frm_data``, ``frm_last``): the header
``demod_pkg::result_header(TYPE_FRAME, length, tag)``, the frame information
word and the bit words. Length is the number of payload words, 1 plus the
number of bit words, and the 13-bit tag is the decode's 8-bit tag with bits
12:8 zero. ``frm_last`` is 1 with the last word. The words of a packet are
offered back to back, and ``frm_valid`` stays 1 from the header to the last
word.

.. list-table:: Frame information word
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - rate: 0 full, 1 half, 2 quarter, 3 eighth
   * - 2
     - CRC present (full and half rate in frame mode)
   * - 3
     - CRC pass (0 when no CRC is present)
   * - 4
     - bank
   * - 5
     - continuous mode
   * - 7:6
     - zero
   * - 15:8
     - number of decoded bits in the packet
   * - 24:16
     - symbol-error count
   * - 31:25
     - zero

The decoded bits follow in order, the first in bit 31 of the first bit
word, 32 bits per word, and the last word is padded with zeros. A frame-mode
packet has 184, 88, 40 or 16 bits (6, 3, 2 or 1 bit words). A continuous
packet has up to 192/R bits, and a packet with no bit has only the
information word.

Decode requests
---------------

A request is taken from ``frame_start`` when ``DEC_CTRL.FRAME_START_EN`` is
1, with the tag in ``DEC_FRAME_TAG``, and from every write to ``DEC_CMD``.
A request with an empty rate mask is ignored. The decoder holds one running
decode and one pending request. In a cycle with both kinds, the
``frame_start`` request is handled first. A request starts at once when no
decode runs and none is pending, waits in the pending slot when that is
free, and is dropped otherwise, which increments ``DEC_OVERRUN``. A pending
request starts in the cycle after the running decode's last packet word has
been taken into the result port, where it can wait behind up to three other
words before it is transferred at the pins. ``busy`` is 1 while a decode runs
or a request is pending. A write of 1 to ``DEC_STREAM.RESTART`` in the same
cycle as a continuous decode starts acts after that start.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 8 16 12 8 56

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x70
     - ``DEC_CTRL``
     - RW
     - 0
     - 0 ``FRAME_START_EN``: take decode requests from ``frame_start``
   * - 0x71
     - ``DEC_CMD``
     - RW
     - 0
     - 3:0 rate mask (bit 0 full, 1 half, 2 quarter, 3 eighth), 4 bank,
       5 continuous mode, 15:8 tag. Each write is a decode request; a read
       returns the last value written
   * - 0x72
     - ``DEC_STATUS``
     - RO
     - 0
     - 0 a decode runs, 1 a request is pending, 3:2 rate being decoded,
       4 a continuous stream is open, 6:5 the stream's rate. Bits 3:2 and
       6:5 keep the rate of the last decode started while no decode runs or
       no stream is open (0 after reset)
   * - 0x73
     - ``DEC_OVERRUN``
     - RO, write clears
     - 0
     - 15:0 requests dropped, saturating
   * - 0x74
     - ``DEC_PACKETS``
     - RO, write clears
     - 0
     - 15:0 frame packets sent, 30:16 packets whose CRC failed, both
       saturating
   * - 0x75
     - ``DEC_FRAME_TAG``
     - RW
     - 0
     - 7:0 tag of the next request from ``frame_start``, incremented modulo
       256 by every ``frame_start`` pulse that arrives while
       ``FRAME_START_EN`` is 1 (a write in the same cycle wins)
   * - 0x76
     - ``DEC_STREAM``
     - RW
     - 0
     - 0 ``RESTART``: writing 1 closes the open continuous stream, so the
       next continuous decode starts a new one (reads 0)

Addresses 0x77 to 0x7F read as zero. Counters count in the cycle of the
event, and a clearing write in the same cycle wins.

Throughput
----------

The trellis phase takes exactly 32 cycles per double step with no stall.
The other phases of a one-rate frame-mode decode take the same time at full
and half rate: the initialisation, the final traceback (both rates end with
44 double steps not yet final), the post pass of 192 DI reads and the start
of the packet. From the cycle in which a ``DEC_CMD`` write is taken to the
first cycle in which ``frm_valid`` offers the header, a one-rate frame-mode
decode of N double steps takes 376 + 32 N cycles: 3,448 at full rate and
1,912 at half rate. Full rate minus half rate is therefore 32 x 48 = 1,536
cycles for 96 bits, 16.0 cycles per bit, which is the design's
cycles_per_bit. The fixed 376 cycles are the request and preset (34), the
pipeline behind the last double step and the final traceback (about 140),
the post pass (about 200) and the packet start. A four-rate decode takes
at most 4 x 376 + 32 x 180 = 7,264 cycles for its 328 decoded bits, 22 cycles
per bit, when the packets are taken at once (the quarter and eighth rates
have shorter final tracebacks).

Clocks, floorplan and timing
----------------------------

The decoder datapath (branch metrics, ACS, metric and path memories,
traceback, bit buffer, post pass and packet output) runs on a gated copy of
the core clock from ``u_clock_gate`` (``clock_gate``, with ``test_en`` from
``scan_en``). The gate opens in the cycle after a request is taken and
closes after the clock edge that takes the last word of the request's last
packet, unless another request is waiting.
The registers, the request queue, the stream state that the registers show
and the whole deinterleaver (``u_deint``) run on the free clock, so
registers and DI accesses work while the decoder is idle. Metrics, decisions
and the bit buffer keep their contents while the gate is closed, which is
what carries a continuous stream from one frame to the next.

The instances that the floorplan places by name:

=================================  ===========================================
instance                           contents
=================================  ===========================================
``u_deint``, ``u_deint.u_di_ram``  deinterleaver and its DI macro, south-west
``u_metric.u_sm0``, ``u_sm1``,     metric macros and their capture registers,
``u_sm2``                          around the ACS in the east half
``u_acs``                          the two butterflies and their registers
``u_regroup``                      regroup buffer, next to the ACS
``u_path.u_pm0``, ``u_pm1``        path memory, south, with the decision
                                   buffer in the channel between them
``u_traceback``                    traceback, in the path-memory channel
=================================  ===========================================

The ACS cycle is the tightest path of the unit: from the metric capture
registers through a 12-bit add, the six 12-bit modulo compares and the
four-way select into the new-metric registers, about 3.5 to 4.5 ns of logic
at the slow corner plus up to 1.0 ns of wire from the three macros. Every
other path has at most a 12-bit add, one compare or a 32-way select per
cycle. The best-state search takes one compare level per stage for that
reason, and the post pass fetches each byte of decoded bits a cycle ahead.

Assertions
----------

The RTL checks these hazards during simulation:

* every ACS candidate lies within 1,520 above the chosen one (modulo 4096),
  the spread bound derived above;
* every metric word read in a double step was written after the previous
  read of the same word, and no metric or path word is read and written in
  the same cycle;
* the traceback never reads a path word older than 57 double steps;
* no DI word is written on port A and read on port B in the same cycle.

Reference model
---------------

``model/decoder_model_pkg.sv`` is a bit-exact model of the deinterleaver
and the decoder as a SystemVerilog package that runs in Verilator and in the
project's simulator. Its names are stable.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - name
     - use
   * - ``RATE_FULL``, ``RATE_HALF``, ``RATE_QUARTER``, ``RATE_EIGHTH``
     - rate codes 0 to 3
   * - ``bit_queue_t``, ``int_queue_t``, ``word_queue_t``
     - queues of bits, integers and 32-bit words
   * - ``rate_repeat(rate)``, ``rate_info_bits(rate)``,
       ``rate_crc_bits(rate)``, ``rate_steps(rate)``
     - frame sizes from the table above (steps are the same in both modes)
   * - ``deint_position(index)``, ``interleave_index(position)``
     - the interleaver permutation and its inverse
   * - ``di_address(bank, position)``
     - DI word of a position (the byte is position mod 2)
   * - ``crc_bits(rate, info)``
     - CRC bits of the information bits, in transmission order
   * - ``frame_bits(rate, info)``
     - information, CRC and tail bits of a frame
   * - ``encode_bits(bits, state)``
     - code symbols c0, c1 of each bit from a start state; ``state`` is
       passed by reference and returns the end state
   * - ``repeat_symbols(rate, code, amplitude)``
     - 384 soft values in position order, +amplitude for code bit 0 and
       -amplitude for 1, each repeated R times
   * - ``frame_info_word(...)``, ``packet_bits(packet)``
     - build the information word, and take the decoded bits out of a packet
   * - class ``decoder_model``
     - DI image and decoder state
   * - ``decoder_model::di_write(address, data)``, ``di_read(address)``
     - command writes and reads of the DI image
   * - ``decoder_model::symbol_write(bank, index, value)``
     - a combiner symbol written through the permutation
   * - ``decoder_model::load_frame(bank, values)``
     - 384 soft values in position order written into a bank
   * - ``decoder_model::decode_rates(mask, cont)``
     - the rates that a request decodes, in order
   * - ``decoder_model::decode_rate(rate, bank, cont, tag)``
     - one decode: returns the packet, header included, and updates the
       continuous stream
   * - ``decoder_model::restart_stream()``
     - the effect of writing ``DEC_STREAM.RESTART``
   * - ``decoder_model::last_errors``, ``last_crc_pass``, ``last_bits``
     - results of the last ``decode_rate``
