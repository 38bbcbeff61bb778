====
Runs
====

Every run is ``make place`` at the slow corner with 5% derates and ideal
clocks. Hold is not repaired before the clock tree and no run is routed yet,
so those columns stay empty but for run F's unrepaired hold figure. Area is the standard-cell area of the placed
database, utilization counts it with the macros over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells, area, utilization
   * - A
     - first placement, scan not stitched
     - setup repair stopped after 25 min without progress
     - -1.54 ns (global placement)
     - -263.4 ns
     -
     - 0.10
     -
     -
   * - B
     - chains stitched, pointers and accumulators in slices
     - placed
     - -0.80 ns
     - -142.9 ns
     -
     - 0.10
     -
     -
   * - C
     - committed RTL, capture and operation registers in slices
     - placed
     - -1.44 ns
     - -368.6 ns
     -
     - 0.099
     -
     - 33,210, 478,938 um2, 60.9%
   * - D
     - pointers mid-channel, scan enable out of repair
     - placed
     - -1.93 ns
     - -438.3 ns
     -
     - 0.100
     -
     - 34,024, 491,623 um2, 61.6%
   * - E
     - pointers back as in C, scan enable out of repair
     - placed
     - -1.44 ns
     - -367.1 ns
     -
     - 0.099
     -
     - 33,210, 478,938 um2, 60.9%
   * - F
     - RTL reads the register file in D (commit b523b8b)
     - placed
     - +0.07 ns
     - 0
     - -0.68 ns, SRAM data inputs, before the tree
     - 0.100
     -
     - 30,836, 467,983 um2, 60.3%

Runs A and B read the units before they were committed, so their figures
are not comparable with C to E, which read commit ebd616c (E from a clean
export of 48c8324 with the same RTL). Run E repeated run C's global
placement to the last iteration (overflow 0.0992 and 1,850,364 um of wire
at iteration 1,969 in both), so with eight threads the placement repeats. Records: ``synthesis_script.rst``,
``first_synthesis.rst``, ``power_grid_channels.rst``,
``unconstrained_endpoints.rst``, ``placement.rst``, ``floorplan_check.rst``.
