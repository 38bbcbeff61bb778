=====================================
Clock gates and the tree below them
=====================================

The first tree was the tree builder's own, on the placed database with
113 clock gates from the RTL (``clock_tree_synthesis`` with clusters of eight
and 100 um between buffers). The builder puts every gate's clock pin on the
root tree and builds a second tree below each gate. A gate whose registers
are spread out then sees its clock well ahead of them, and its enable loses
that time. The worst was the operation register, 73 flip-flops over 1.4 mm
of the channel:

::

   -1.20 target latency u_sequencer.u_operation_gate.u_cell/CLK ^
   u_sequencer.u_operation_gate.u_cell/GATE (sg13g2_slgcp_1)    8.76   12.91   -4.15 (VIOLATED)

Below its 93 core gates the trees added 0.62 ns at the median and 1.25 ns at
worst, so every stall and load enable lost that much on top of its own
logic. The builder also balanced the shallow gates against the deep ones
with 129 delay buffers, and the core registers' clocks spread from 2.31 to
2.90 ns.

We now build the level below each gate by script (``flow/cts.tcl``). A gate's
registers are split into groups of at most 16 within 150 um of half
perimeter, each group gets its own copy of the gate, and each copy drives one
``sg13g2_buf_8`` for every eight registers. The builder then makes trees on
the two root nets only, with the gates and the SRAMs as leaves of one tree.
An SRAM is therefore clocked a gate and a buffer ahead of the registers that
capture its read data, which the plan asks for.

A first try without the leaf buffers, each copy of the gate driving up to
eight registers, needed 1,527 copies to keep the groups within 60 um and
still gave clock slews up to 228 ps at the slow corner, against the 150 ps
limit at the typical one. The single-drive gate cell cannot drive more.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, placement parasitics)
     - Builder's trees
     - One scripted level below each gate
   * - clock gates (core and fabric)
     - 113
     - 781
   * - gate clock pin ahead of its registers, median and worst
     - 0.62 ns, 1.25 ns
     - 0.32 ns, 0.49 ns
   * - core register clock arrivals
     - 2.31 to 2.90 ns
     - 2.16 to 2.57 ns
   * - largest clock slew at a register
     - not measured
     - 67 ps
   * - SRAM clock against its capture registers
     - level to 0.28 ns late
     - 0.17 to 0.43 ns ahead

The 668 gate copies and 846 leaf buffers take 40,600 um2, part of which the
builder's trees below the gates took before. The enables now drive several
copies of each gate, so ``repair_design`` buffers them before the tree is
built, and ``repair_timing`` rebuffers those on critical paths afterwards.
The runs above are on the placed database that still has the address-loop
miss of about 1.7 ns, which this change does not touch.

Release 1.5: groups from enable slack, leaves sized to their load
=================================================================

Release 1.5 keeps one scripted level below each gate and changes two rules in ``flow/cts.tcl`` for power (``runs/power.rst``).

- Groups are sized from each bank's enable slack on the placed database, with ideal clocks. A bank whose enable has 3 ns or more and none of whose registers lies on a port path takes groups of up to 32 registers, whose copy drives up to four leaf buffers. The other banks keep groups of 16 within 150 um, among them every bank that the stall holds, whose enables have 1.4 to 2.7 ns. 46 banks took the larger groups, mostly the FIFO storage and the operand and capture slots.
- The status flag bank (``u_status.u_flag_gate``, with ``irq`` and ``st_overflow``) stays one group under the original gate instance, and the stage stops if it cannot.
- Each leaf buffer is ``sg13g2_buf_2``, ``_4`` or ``_8`` by its estimated load (register clock pins and 0.2 fF/um of half perimeter), at most 10 fF and 24 fF for the two smaller sizes.

The span stayed at 150 um. On R10's placed database we tried the larger groups within 300 um (copies driving up to eight leaves) and within 225 um. They removed 270 and 111 copies, but put up to 0.3 ns more latency under the output FIFO entries and the input FIFO's read data, and the core arrivals at the tree stage then ended at 2.61 ns against 2.51 ns, which would have widened the arrival spread that sign-off reports as ``clock_skew_ns``. Within 150 um the FIFO storage, whose 32 registers an entry spread further than that, merged almost no groups, so the copies did not fall.

The table compares R10's final database with trial T2's, which the release run rebuilds. Rows marked sign-off come from sign-off's report (T2: ``signoff run --only power,clocks,slack,goals,electrical``), the rest from ``make clock-table`` on the final database with the flow's slow extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (R10)
     - Release 1.5 (T2)
   * - clock gates and copies, ``clk_core``
     - 97 and 480
     - 97 and 481
   * - clock gates and copies, ``clk_fab``
     - 20 and 188
     - 20 and 205
   * - leaf buffers
     - 861 ``sg13g2_buf_8``
     - 596 ``_8``, 202 ``_4``, 79 ``_2`` (877)
   * - clock wire
     - 139,402 um
     - 141,272 um
   * - clock power (sign-off)
     - 12.116 mW
     - 11.773 mW
   * - insertion at the slow corner, mean (sign-off)
     - 2.011 ns
     - 2.011 ns
   * - insertion at the slow corner, largest core register
     - 2.372 ns
     - 2.379 ns
   * - skew, spread of core register arrivals (sign-off)
     - 0.359 ns
     - 0.393 ns
   * - port skew (sign-off, largest of both clocks)
     - 0.154 ns
     - 0.182 ns
   * - largest clock slew at a register, typical corner (sign-off)
     - 60.1 ps
     - 64.9 ps
   * - SRAM clock lead over its capture registers, smallest
     - 0.224 ns
     - 0.212 ns
   * - worst gate enable slack, slow corner
     - +0.289 ns
     - +0.289 ns

Three figures came out above release 1.4's, although every sign-off bar passes (skew of port registers at most 0.5 and 0.6 ns, slew at most 150 ps):

- The spread of core arrivals grew by 34 ps. The latest core registers are the accumulator ``accumulator[0]`` under full ``sg13g2_buf_8`` leaves (2.379 ns on the flow's extraction), and the earliest a one-register ``sg13g2_buf_2`` leaf of the address unit (1.983 ns), 9 ps ahead of the next. Most of the growth is therefore in the tree above the gates on the new placement, not in the leaf sizes.
- The fabric port skew grew from 0.140 to 0.182 ns. Its earliest port register is now an input FIFO entry bit, ``u_input_fifo.g_entry[7].word[18]``, alone on an ``sg13g2_buf_2`` leaf (1.576 ns against a mean of 1.758 ns). Single-register leaves of the smaller size run ahead of the full leaves, so this one follows from the leaf sizing.
- The largest clock slew moved from ``u_sequencer.a_valid`` (60.1 ps) to ``u_sequencer.program_current`` (64.9 ps), the new flag of the fetch hold, which has no gate and sits on a cluster of the root tree (``sg13g2_buf_16`` with five registers).

Trial T3, with release 1.4's pins, read by the same table: 97 and 499 core gates and copies, 20 and 189 fabric, leaf buffers 606 ``_8``, 216 ``_4`` and 60 ``_2``, 141,816 um of clock wire, 11.721 mW of clock power, a mean insertion of 2.003 ns and an arrival spread of 0.387 ns by sign-off, port skew 0.169 ns, the smallest SRAM lead 0.200 ns (``u_coef_ram1``) and the worst gate enable slack +0.420 ns. Its largest clock slew, 77.9 ps, is again at ``u_sequencer.program_current``, on a cluster of the root tree.

These stay as open items of release 1.5. A later base can keep single-register leaves at the larger size, bound the leaf delay rather than only its load, and give the fetch hold's two flags a gate or a cluster of their own.
