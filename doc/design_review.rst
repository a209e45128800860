Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. A second review of the plan added
DR-13 to DR-16. Each finding below has the case that fails, the change made,
and the test or run that covers it. Bench runs are named by their plusarg
(``test=...``) in the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - no.
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - A metric word holds the inputs of two radix-4 butterflies, but their
       eight outputs share their lower six state bits, so no pairing of
       butterflies writes a word that the next double step can read, and 8
       states per cycle at 16 cycles per bit fails.
     - A four-by-four regroup buffer (384 flops) between the new-metric
       registers and the write port, filled by rows in even quads and by
       columns in odd ones, so one fixed word layout serves every double
       step with reads in address order; :doc:`decoder` gives the schedule
       table, and traceback uses the same order.
     - ``test=rates`` bit-exact at every rate; the RTL assertion that no
       metric word is read before it is written in the current step;
       ``bench_cycles_per_bit`` goal
   * - DR-2
     - high
     - With 12-bit modulo metrics and 8-bit soft symbols the spread of an
       ACS's candidates reaches 3,048 at full rate and 12,192 at eighth rate
       with repeats summed, over the 2,047 that a modulo compare allows.
     - One-sided branch metric, repeats averaged, branch-metric inputs
       saturated to 6 bits; :doc:`decoder` derives the bound below 2,048.
     - Noiseless full-scale frames at every rate in ``test=rates``; the RTL
       assertion on candidate spread
   * - DR-3
     - medium
     - The final path metric is modulo 4,096, so costs of 1,000 and 5,096
       report alike and rates without a CRC can't be compared.
     - Each frame packet carries the re-encoded symbol-error count.
     - ``test=rates`` frames with known error patterns, count checked
       against the model
   * - DR-4
     - medium
     - The paging channel of slotted idle is encoded continuously, so
       decoding each frame from and to state 0 loses its last 8 bits.
     - Continuous decoding mode with metrics and path memory carried across
       frames and sliding-window traceback from the best state.
     - ``test=continuous`` across at least three frame boundaries,
       bit-exact against the model
   * - DR-5
     - medium
     - A port-level throughput figure from the busy workload moves by n/96
       cycles per bit when an n-word report waits ahead of the frame packet.
     - ``FIGURE cycles_per_bit`` is the marginal cost, full rate minus half
       rate over 96 bits, in a quiet window; the total is printed too.
     - ``test=workload``; goal ``bench_cycles_per_bit`` at most 16
   * - DR-6
     - high
     - At a clock switch in mid-packet the chip's side keeps clocking on the
       old source while the core is stopped, and counts about 20 command and
       result words that the block never moved; a power-control strobe can be
       lost or doubled.
     - Switch sequence: drain the sample pipeline, drop ``cmd_ready`` and
       ``res_valid``, switch, resume a guard time after ``pll_ack``; the
       chip's side holds ``cmd_valid`` and ``res_ready`` low until it runs on
       the new source; :doc:`clocking` counts the worst FIFO backlog.
     - ``test=clock_switch``: 50 switches each way in mid-traffic, counting
       every sample, command word, result word and power-control decision
   * - DR-7
     - medium
     - A core reset shortly after a ``clk_pll`` edge clears the mux enable at
       once, giving a 1 ns clock pulse, and moves the mux unrequested.
     - ``rst_n`` never moves the mux; an enable stage is cleared
       asynchronously only in reset, only when its source is not requested,
       and only after a count of the requested source (DR-16).
     - The project's clock-switch test probes the mux output through a core
       reset in mid-traffic; ``test=resets`` checks that ``pll_ack`` does not
       move
   * - DR-8
     - medium
     - A packet cut by a reset or with a wrong length leaves the parser
       reading data words as headers, so random writes follow; a length past
       word 511 wraps into the other bank.
     - Headers carry a sync field and parity, lengths are checked against
       opcode and window with no wrap, dropped words are counted and
       reported; result headers carry a sync field too.
     - ``test=packets``
   * - DR-9
     - medium
     - An 18-bit system time wraps at the PN roll, which isn't a multiple of
       the frame or power-control group, so strobes slip after the first wrap;
       a FIFO overflow silently shifts system time.
     - System time counts modulo 786,432 samples (80 ms); an overflow raises
       the timing-lost event.
     - ``test=backpressure`` across an 80 ms wrap preset by ``SYSTIME`` and
       with an overflow
   * - DR-10
     - medium
     - The unit estimates add up to about 37,000 instances with resets on
       every flop, so a 2.52 mm2 outline would sit at 55%.
     - First outline 2.80 mm2 (2,120 x 1,325 um); ``NUM_CORRELATORS`` set at
       the first synthesis; outline fixed at RTL freeze.
     - First synthesis cell count and placed utilisation in ``runs/``
   * - DR-11
     - medium
     - DI in the south-west corner is far from the combiner and the decoder,
       and a 100 um path-memory channel leaves 40 um for capture flops,
       traceback and ties at over 70% density.
     - DI transport register stages; a 150 um path-memory channel with its
       contents stated.
     - First placement: congestion map, channel density and DI path timing
       in ``runs/``
   * - DR-12
     - high
     - A separate quadrant stage and one gate over 2,100 searcher flops give
       2.77 ns of insertion, 2.9 ns derated, over the 2.7 ns limit.
     - The root drives at most eight gates and region buffers; gates per
       finger, decoder and correlator group with at most 512 sinks each;
       itemised estimate 2.33 ns derated.
     - The project's insertion and skew script, in traffic and idle, stage
       by stage
   * - DR-13
     - high
     - System time counts only popped samples, so with a LEO range rate of
       6 km/s (20 ppm) the received symbols drift one symbol from the time
       base in 2.6 s and out of the four-symbol deskew range in 10.4 s while
       the fingers stay locked.
     - The time base skips or repeats one 1/8-chip count on request to follow
       the earliest locked finger, and every finger's offset moves by the
       opposite amount in the same step (:doc:`rake`).
     - ``test=tracking`` with an accelerated drift; the rake unit bench
   * - DR-14
     - medium
     - After a rejected header the parser hunts for the next header among
       the packet's own data words, and one that happens to look valid
       executes; a short packet swallows the next header as data.
     - Bit 31 is 1 in every command header and 0 in every data word, and any
       header ends the packet before it.
     - ``test=packets`` with a data word that matches a header but for bit
       31, and with cut packets
   * - DR-15
     - high
     - With ``res_ready`` registered before use, the output registers loaded
       at an edge can't depend on the transfer at that edge, so a word is
       sent twice, lost, or the stream stalls for a sink that waits for
       ``res_valid``.
     - ``res_ready`` is exempt from the input-register rule and gates the
       loading of the east-edge output registers directly, within the
       4.4 ns input budget.
     - ``test=backpressure`` with random ``res_ready`` patterns; the ports
       unit bench
   * - DR-16
     - high
     - A core reset during a switch (clk_pll still running but no longer
       requested) clears its enable stage at once and cuts a ``clk_pll``
       pulse to about 2 ns; changing ``pll_sel`` while in reset does the same.
     - In reset the drain is bypassed and the running source disables itself
       on its own falling edge; the asynchronous clear acts only after a count
       of the requested source shows that the other has stopped.
     - The project's clock-switch test: reset during a switch and
       ``pll_sel`` changed in reset, on the RTL and the scan-inserted netlist
