=========================
Floorplan and scan check
=========================

``flow/check_floorplan.tcl`` holds a placed database and the flow's settings
to the floorplan and scan targets. CI runs it on the global placement
(``make ci-flow``), and ``make check-floorplan`` runs it on the placed
database. A check that stops with an error, or reads a file that is missing
or has a line it cannot parse, fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
   * - utilization
     - synthesized cells without buffers plus macros over the core, 53% within 2 points
   * - keep-outs
     - no row within 5 um of a macro's sides or 7.56 um of its pin edge, a
       strip of at most 40% density along every pin edge, a soft blockage in
       every gap between neighbouring macros
   * - pin sides
     - ``in_*`` on the south edge inside the FIFO gap, ``out_*`` on the north
       edge east of the coefficient banks, clocks, resets and scan on the
       west edge, status and ``irq`` on the east edge
   * - macro orientation
     - program and coefficient SRAMs R0 on the north edge, program SRAM at
       the west end, data banks MX on the south edge, two each side of the
       middle
   * - routing layers
     - signal layers of the flow and every signal pin at or below Metal5,
       supply pins on TopMetal1, nothing on TopMetal2
   * - scan
     - every flip-flop a scan flip-flop, and once stitched, eight chains that
       each end on their own ``scan_out``, none on a synchronizer's first
       stage, and together hold every scan flip-flop; each chain holds one
       clock domain, and the chains of a domain differ by at most one
       flip-flop (``chain_spread``)
   * - slots
     - every register placed by ``flow/slices.tcl`` within 5 um of its slot
   * - size
     - on a routed database only, 27,000 to 33,000 placed cells (no macros,
       fill or decap), the requirements' "about 30,000" read as within 10%

``make check-floorplan-faults`` runs the check once for each of these with
one wrong target or input and fails unless every run fails. On the global
placement of run F it printed:

::

   fault utilization=70: FAIL utilization: 53.5% at synthesis (343834 um2 of cells without buffers, 628422 um2 of macros, core 1818374 um2), 60.3% in this database
   fault pin_halo=30: FAIL keep-outs: a row reaches into the halo of u_prog_ram.u_macro; no density-limited strip along the pins of u_prog_ram.u_macro; ...
   fault in_edge=top: FAIL pin-sides: in_data[0] is not on the top edge; in_data[10] is not on the top edge; ...
   fault north_orient=MX: FAIL macro-orientation: u_prog_ram.u_macro is R0; u_coef_ram0.u_macro is R0; u_coef_ram1.u_macro is R0
   fault max_signal_layer=Metal4: FAIL routing-layers: the flow routes signals on Metal2-Metal5
   fault database=build/flow/2_1_floorplan.odb: FAIL scan: 3651 flip-flops without scan, such as u_datapath.m_tag\[0\]$_DFF_P_
   fault slot_shift=6: FAIL slots: 712 registers, worst 6.00 um (u_datapath.u_bank_steer.capture\[0\]$_DFF_P_)
   fault chain_spread=0: FAIL scan: 8 chains (clk_core 504, 504, 504, 504, 504, 504; clk_fab 313, 314), 3651 of 3651 flip-flops; the clk_fab chains differ by 1 (at most 0)
   fault database=build/flow/missing.odb: FAIL database: build/flow/missing.odb does not exist

The ``chain_spread`` fault was added later and run on run L2's global
placement. The same check on the unchanged database passes every item.

The ``size`` check was added after release 1.0. On an unrouted database it
prints its count with ``SKIP`` and is not judged. ``make check-size-faults``
runs the whole check on the final database with a target of 25,000 cells and
fails unless the size check fails. On run N1's final database:

::

   PASS size: 29808 cells, -0.6% against 30000
   fault cells=25000: FAIL size: 29808 cells, +19.2% against 25000

On the final database of release 1.0 (run R2), with a run-time copy of the
check pointed at R2's build folder, it failed:

::

   FAIL size: 33497 cells, +11.7% against 30000

On run N1's global placement, ``make check-floorplan-faults`` again failed
every one of its nine faults, and the size check printed
``SKIP size: 27112 cells, -9.6% against 30000, judged on a routed database only``.
