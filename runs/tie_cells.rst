=====================
Tie cells and size
=====================

Release 1.0 (run R2) had 33,497 placed cells on its final database against the requirements' "about 30,000". We now read that target as 27,000 to 33,000 cells counted as sign-off counts ``placed_cells``, and the floorplan check judges it on any routed database. On the release 1.0 database it fails:

::

   FAIL size: 33497 cells, +11.7% against 30000

Cause
=====

A count of the final database by master showed 3,914 ``sg13g2_tiehi`` and 611 ``sg13g2_tielo`` cells, 4,525 in all, or 13.5% of the block. Every flip-flop of the kit has a reset pin, and each flip-flop without a reset has that pin tied high. The floorplan stage runs ``repair_tie_fanout``, which gives every tied pin a tie cell of its own. The tie-low cells hold the SRAMs' unused BIST inputs.

Fix
===

After global placement, ``flow/global_place.tcl`` now groups the tied pins of each polarity by location: at most eight pins (the library's fanout limit) within one 40 um square share a tie cell, which is moved to the middle of its pins. Detailed placement then legalizes it. The netlist's function is unchanged, and no other cell moves before detailed placement.

::

   tie cells sg13g2_tielo: 94 kept, 517 removed
   tie cells sg13g2_tiehi: 719 kept, 3195 removed

Run N1 rebuilt the flow from global placement with this change. Global placement itself is identical (same inputs and thread count), so every figure up to that point equals run M3's.

.. list-table::
   :header-rows: 1

   * - Figure
     - M3 (release 1.0)
     - N1
   * - cells after global placement
     - 30,831
     - 27,119
   * - setup WNS after global placement, placement parasitics
     - -0.58 ns
     - -0.58 ns
   * - setup and hold after global-route repair
     - 0.00 ns, +0.07 ns
     - 0.00 ns, +0.07 ns
   * - global route overflow, wire length
     - 0, 2,905,020 um
     - 0, 2,919,924 um
   * - setup WNS at the flow's final stage, before the ECO
     - 0.00 ns
     - -0.05 ns (``u_datapath.u_address_unit.x_address[9]``)
   * - ECO: buffers, cells sized, nets routed again
     - 79, 33, 625
     - 80, 43, 642
   * - placed cells on the final database
     - 33,497
     - 29,808
   * - size check
     - fails, +11.7%
     - passes, -0.6%

The ECO stage took the setup miss of the final stage to +0.06 ns in the flow's own report. The sign-off figures of run N1 are in ``signoff.rst``.

Checks
======

``make check-size-faults`` runs the floorplan check on the final database with a target of 25,000 cells, and it fails as it should:

::

   fault cells=25000: FAIL size: 29808 cells, +19.2% against 25000

The size check is skipped on unrouted databases (CI's global placement and the placed database), where it prints its count with ``SKIP``.
