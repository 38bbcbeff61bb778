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

Worst paths
===========

The worst setup path is the accumulate loop, from an accumulator exponent
through the exponent compare, the alignment shift, the adder and the result
select into a mantissa bit, 42 cells in one cycle. An excerpt of sign-off's
``timing/func/slow_1p08V_125C/setup.rpt`` (every fourth cell shown, cap in fF,
slew, delay and time in ns):

::

   Fanout       Cap      Slew     Delay      Time   Description
                       0.0500    0.0014    2.2881 ^ u_datapath.u_accumulator.accumulator[3].exponent[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        3   29.7786    0.1699    0.4539    2.7420 v u_datapath.u_accumulator.accumulator[3].exponent[3]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        2   15.8235    0.2837    0.2721    4.6867 ^ _29717_/Y (sg13g2_o21ai_1)
        2   18.8810    0.3261    0.2778    8.6694 v _30979_/Y (sg13g2_nand3_1)
        7   47.9320    0.0525    0.1643    9.1171 v place11829/X (sg13g2_buf_8)
        4   26.2973    0.0493    0.2025    9.7724 ^ place11788/X (sg13g2_buf_8)
                       0.0493    0.0022    9.7746 ^ u_datapath.u_accumulator.accumulator[2].mantissa[10]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                           0.0182   slack (MET)

The loop met the period without a change of RTL or placement. Its worst
figure went from -0.082 ns in run L, where a ``sg13g2_nand4_1`` drove 97 fF
at a 1.74 ns slew, to +0.018 ns here. The largest load on the path is now
48 fF, on a ``sg13g2_buf_8``.

The path of run I's worst miss, from the operation register at the program
SRAM into the address unit, was timed again on the final database with the
scaled extraction (``report_checks -to z_address[11]``, flow constraints):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run I
     - Run M3
   * - slack to ``z_address[11]``
     - -0.883 ns
     - +0.13 ns (from ``operation[32]``), +0.21 ns (from ``operation[33]``)
   * - operation register's Q pin
     - ``sg13g2_sdfrbpq_1``, 0.197 pF at 1.242 ns
     - ``sg13g2_sdfrbpq_2``, 0.17 pF at 0.46 ns, then a ``sg13g2_buf_4`` on 0.23 pF

The repair at global route sized the register up and buffered the field net
once its estimate carried the fitted Metal5 capacitance
(``wire_parasitics.rst``). The field register was not copied, and the D-stage
logic was not moved.

Release runs
============

Run R1 cloned the repository into an empty build folder and ran
``make gds views`` at a45ea92, then ``make signoff`` at 59bb513, which found
every flow stage current. It gave SIGNOFF PASS with the same figures as M3,
except that ``lock`` was not compared, because the clone had no copy of the
locked files beside it. The clone was then moved beside them, and run R2 ran
``make signoff`` at 27fd0d2, which wrote the views again with the netlist
with supply pins:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 104 s
   PASS  drc          3 of 3 items passed, 2812 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_fir128_cycles_per_output=130 synth_cells=24556 die_area_um2=1.8875e+06 core_area_um2=1.8184e+06 cell_area_um2=5.3407e+05 wire_length_um=2.3221e+06 power_mw=35.963 period_ns=8.333 setup_slack_ns=0.018183 hold_slack_ns=0.050089 timed_endpoints=17016 exceptions=16 excepted_endpoints=382 max_delays_ns=8
   SIGNOFF PASS kauai_dsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   floorplan check: all passed
   SCAN SHIFT PASS
   XCHECK PASS
   views check (slow): all passed
   views check (fast): all passed

The mutant run of R2 caught 30 of 30 and 20 of 20.

``signoff run signoff/kauai_dsp.toml --release --out build/signoff/release``
then ran on R2's build:

::

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  drc          3 of 3 items passed, 993 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kauai_dsp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The extra rules had passed in the ``make signoff`` run of R2.
