Runs
====

Each run below went through the flow from the RTL of its time; the ones
that decided something have a record of their own. Slacks are at the slow
corner in traffic with the 5% derates and 0.25 ns setup uncertainty, on
ideal clocks up to r04 and on the built tree and extracted wires from r05
on, where hold is the worst of every mode at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 10 10 8 10 8 16

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - :doc:`r01_floorplan_grid`
     - 3bfa077
     - placement
     - 0.84
     - 0
     - not run
     - not run
     - not run
     - 1,161,570 cells, 68.3% used
   * - :doc:`r02_first_full_design`
     - 3bfa077
     - placement
     - -0.07
     - -0.07
     - not run
     - not run
     - not run
     - 1,384,667 cells, 76.2% used
   * - :doc:`r03_equivalence_and_acs`
     - 3bfa077
     - placement
     - 0.97
     - 0
     - not run
     - not run
     - not run
     - 1,289,813 cells, 72.8% used

   * - :doc:`r04_outline`
     - 10f120c
     - placement
     - 0.97
     - 0
     - not run
     - not run
     - not run
     - 1,190,506 cells, 50.7% used
   * - :doc:`r05_clock_tree`
     - 10f120c
     - clock tree
     - 0.49
     - 0
     - 0.050
     - not run
     - not run
     - tree and hold buffers added
   * - :doc:`r06_first_signoff`
     - 10f120c
     - GDS, sign-off
     - 0.550
     - 0
     - 0.056
     - 1 track, adjusted capacity
     - 0 (router)
     - 1,235,603 cells, 51.9% used
   * - :doc:`r07_decoder_fix`
     - d4813f6
     - routing
     - 0.447
     - 0
     - 0.064
     - 1 track, adjusted capacity
     - 0 (router)
     - 1,231,999 cells, 51.8% used

   * - :doc:`r08_rtl_check_and_grid`
     - 823399f
     - GDS, sign-off
     - 0.592
     - 0
     - 0.065
     - 1 track, adjusted capacity
     - 0 (router)
     - 1,231,205 cells, 51.8% used
   * - :doc:`r09_mutants`
     - a24a905
     - bench
     - 
     - 
     - 
     - 
     - 
     - testbench only

   * - :doc:`r10_clock_tree_and_signoff`
     - f944c2c
     - GDS, sign-off (PASS)
     - 0.674
     - 0
     - 0.063
     - 2 tracks, adjusted capacity
     - 0 (router, DRC)
     - 1,236,760 cells, 51.9% used
   * - :doc:`r11_handoff_views`
     - 118d3e6
     - GDS, hand-off, sign-off (PASS)
     - 0.674
     - 0
     - 0.063
     - as r10 (same routed database)
     - 0 (router, DRC)
     - 1,238,450 cells, 52.0% used
   * - :doc:`r12_floorplan_reset_power`
     - 92fa8ea
     - GDS, hand-off, sign-off (PASS)
     - 0.757
     - 0
     - 0.053
     - 172 gcell edges, adjusted capacity
     - 0 (router, DRC)
     - 1,239,261 cells, 52.0% used
   * - :doc:`r13_late_eco`
     - ddce590
     - late ECO on r12's database, GDS, hand-off, sign-off (PASS)
     - 0.757
     - 0
     - 0.052
     - r12's, with 14 nets and the ECO's own routed again
     - 0 (router, DRC)
     - 1,251,929 cells, 52.3% used
   * - :doc:`r14_metal_eco`
     - 5b34430
     - metal-only ECO on r13's database, GDS, hand-off, sign-off of
       release 1.3's configuration
     - 0.756
     - 0
     - 0.052
     - r13's, with 37 nets routed again
     - 0 (router, DRC)
     - 1,251,929 cells, 52.3% used
   * - :doc:`r15_demod24_first_pass`
     - 7741f78
     - the derivative demod24 from synthesis to GDS on its own outline,
       sign-off in four modes (SIGNOFF PASS once recorded)
     - 0.572
     - 0
     - 0.060
     - 367 tracks over the adjusted capacity, none short
     - 0 (router, DRC)
     - 1,365,421 cells, 52.1% used
   * - :doc:`r16_demod24_spacing`
     - 2495245
     - r15 with every net of the coupling bounds spaced before routing,
       sign-off recorded (SIGNOFF PASS)
     - 0.466
     - 0
     - 0.060
     - 853 tracks over the adjusted capacity, none short
     - 0 (router, DRC)
     - 1,366,187 cells, 52.2% used
   * - :doc:`r17_abort_repair`
     - ec866c4
     - demod laid out anew with the searcher's abort repair, the late ECO's
       steps in the flow, sign-off recorded (SIGNOFF PASS)
     - 0.816
     - 0
     - 0.052
     - 203 tracks over the adjusted capacity, none short
     - 0 (router, DRC)
     - 1,250,316 cells, 52.3% used
   * - :doc:`r17_abort_repair` (r18)
     - ec866c4
     - demod24 with the same repair and flow, sign-off recorded (SIGNOFF
       PASS)
     - 0.624
     - 0
     - 0.059
     - 168 tracks over the adjusted capacity, none short
     - 0 (router, DRC)
     - 1,367,027 cells, 52.1% used

Cell area counts standard cells without fill; the macros add 758,302 um2
in every run, and "used" is cells and macros over the core.
