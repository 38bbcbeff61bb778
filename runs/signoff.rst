==============================
Whole sign-off of run M3
==============================

Run M3 is run L2's routed database after the ECO stage (``eco.rst``), built
by ``make eco gds views`` from commit a45ea92 with the ECO stage's result
taken from a scratch build of the same scripts. Sign-off ran on it once with
``--record`` and wrote ``runs/signoff.csv``.

::

   PASS  electrical   19 of 19 items passed, 100 s
   PASS  slack        30 of 30 items passed, 108 s
   PASS  clocks       16 of 16 items passed, 190 s
   PASS  routing      6 of 6 items passed, 596 s
   PASS  ir           2 of 2 items passed, 624 s
   PASS  lvs          11 of 11 items passed, 892 s
   PASS  drc          3 of 3 items passed, 3034 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kauai_dsp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, slow corner (func)
     - +0.018 ns
   * - hold, fast corner (func and shift)
     - +0.050 ns
   * - hold, slow corner
     - +0.125 ns
   * - clock skew, port skew, clock slew
     - 0.388 ns, 0.153 ns, 57 ps
   * - placed cells, cell area, utilization
     - 33,497, 534,069 um2, 63.9%
   * - wire length, vias
     - 2,322,094 um, 236,186
   * - power on the FIR workload
     - 35.96 mW (12.27 mW clock, 9.01 mW SRAMs)
   * - static IR drop
     - 0.092% (1.10 mV)
   * - DRC and router violations
     - 0 and 0
   * - mutants
     - 29 of 30 and 20 of 20

The one surviving mutant (the reset synchronizer bypassed through
``scan_mode``) was caught after this run by an exact check of ``in_ready``
around every reset edge in the bench, with 30 of 30 and 20 of 20 in a
``bench,coverage,mutants`` run.

Notes of the command that limit what was checked:

- DRC did not check density, and the SRAMs are black boxes to DRC and LVS.
- The RTL proof rests on 20,000 random cycles for 2 of 12,235 compare points
  (``u_datapath.u_store.p_normalized[0]``, ``u_loader.packet_type[3]``).
- Equivalence and the RTL proof compare with ``scan_en`` and ``scan_mode``
  low only, and leave the scan outputs out.
- Crossings did not search the shift mode.
- Power activity comes from a run without cell delays, so glitch power is
  left out.
