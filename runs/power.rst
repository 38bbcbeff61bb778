===============
Power breakdown
===============

kauai-dsp draws its power in three places: the two clock networks with their gates and register clock pins, the seven SRAMs, and the datapath logic behind them. Sign-off's power check gives one figure for the bench's FIR workload at the typical corner (1.20 V, 25 C), split only into clock, macro, sequential and combinational groups. ``make power-breakdown`` splits the same figure by part of the clock network, by SRAM instance and by unit, so that a change can be aimed at the rows that carry the power and the same rows can be taken again on the next base.

Release 1.4 breakdown (run R10)
===============================

Method
------

``scripts/power_breakdown.tcl`` reads a sign-off run folder: the Liberty list that the power check's script names (the typical standard cells and the two macro views written beside it), ``layout/final.odb``, ``parasitics/typ_1p20V_25C.spef``, the port loads and driving cells of ``power/ports.sdc`` and the workload's per-pin activity in ``activity/activity.tcl``. OpenSTA then gives the power of every instance. ``scripts/power_breakdown.py`` sorts the instances into rows and sets the total beside sign-off's figure.

- The clock networks are traced forward from the ``clk_core`` and ``clk_fab`` ports through buffers, inverters and ``sg13g2_slgcp_1`` gates. A buffer met before any gate is in the root tree, which holds the tree built by clock tree synthesis and the trunk. A buffer met after a gate is a leaf buffer of that gate's bank, and a gate named ``*_copy_N`` belongs to the bank of its original.
- The register clock pins are found by timing each register a second time with the activity of every pin but ``CLK`` set to zero. What the register then draws above its leakage is the power of its clock pin. The rest of the register's power is its data part and goes to the unit in its name.
- An unnamed cell (``_N_``) takes the unit of the registers that its output cone reaches at the fewest cell stages. The enable pins of a clock gate count as that gate's unit, SRAM pins and output ports count as units of their own, and where several units meet at the same depth the most frequent one is taken. In R10 that happened for 72 cells with 0.008 mW, and no cell was left unattributed.
- Port buffers, repair and hold buffers, spares, tie, antenna and filler cells are recognized by name or cell and kept in rows of their own. Repair buffers are also listed by the unit that their cone reaches, outside the total.

Results
-------

Run P1 read R10's sign-off folder (``build/signoff/kauai_dsp`` of R10's build) with ``make power-breakdown POWER_RUN=<folder>``. The cell counts of the logic rows include the registers, whose clock pins are also counted in the clock rows.

.. list-table::
   :header-rows: 1

   * - Row
     - Cells
     - Power (mW)
     - Share
   * - ``clk_core`` root tree
     - 223
     - 6.002
     - 16.8%
   * - ``clk_core`` original clock gates
     - 97
     - 0.325
     - 0.9%
   * - ``clk_core`` gate copies
     - 480
     - 1.636
     - 4.6%
   * - ``clk_core`` leaf buffers (``sg13g2_buf_8``)
     - 651
     - 3.074
     - 8.6%
   * - ``clk_core`` register clock pins
     - 3,024
     - 5.926
     - 16.6%
   * - ``clk_fab`` root tree
     - 82
     - 0.898
     - 2.5%
   * - ``clk_fab`` gates, copies and leaf buffers
     - 418
     - 0.181
     - 0.5%
   * - ``clk_fab`` register clock pins
     - 627
     - 0.083
     - 0.2%
   * - ``u_prog_ram.u_macro``
     - 1
     - 6.341
     - 17.7%
   * - ``u_coef_ram0.u_macro``
     - 1
     - 0.859
     - 2.4%
   * - ``u_coef_ram1.u_macro``
     - 1
     - 0.860
     - 2.4%
   * - ``u_data_ram0.u_macro`` to ``u_data_ram3.u_macro``
     - 4
     - 0.236 each, 0.945 together
     - 2.6%
   * - ``u_datapath.u_multiplier``
     - 3,977
     - 3.160
     - 8.8%
   * - ``u_datapath.u_bank_steer``
     - 1,078
     - 1.297
     - 3.6%
   * - ``u_datapath.u_accumulator``
     - 1,771
     - 0.925
     - 2.6%
   * - ``u_datapath.u_address_unit``
     - 9,318
     - 0.614
     - 1.7%
   * - ``u_datapath.u_store``
     - 1,033
     - 0.164
     - 0.5%
   * - ``u_datapath`` top level
     - 66
     - 0.022
     - 0.1%
   * - ``u_input_fifo``
     - 1,477
     - 0.088
     - 0.2%
   * - Logic feeding SRAM pins
     - 1,003
     - 0.082
     - 0.2%
   * - ``u_sequencer``
     - 542
     - 0.034
     - 0.1%
   * - ``u_loader``, ``u_reset_control``, ``u_output_fifo``, ``u_status``
     - 1,733
     - 0.014
     - 0.0%
   * - Repair buffers
     - 4,743
     - 2.244
     - 6.3%
   * - Hold buffers
     - 135
     - 0.014
     - 0.0%
   * - Port buffers
     - 104
     - 0.013
     - 0.0%
   * - Spare, tie, antenna and filler cells
     - 62,491
     - 0.000
     - 0.0%
   * - Total
     - 91,429
     - 35.801
     - 100%

The clock networks take 18.1 mW (50.6%), of which the register clock pins are 6.0 mW. The program SRAM alone draws 6.3 mW, seven times a coefficient bank, since it is read at every fetch. Among the banks, the multiplier's ``u_x1_gate`` is the largest (370 registers, 38 copies, 68 leaf buffers, 2.665 mW), followed by ``u_x2_gate`` (1.016 mW), ``u_c_gate`` (0.694 mW), the sequencer's ``u_operation_gate`` (0.590 mW) and the four ``g_read`` gates of the address unit (0.48 to 0.52 mW each). 69 registers have no clock gate.

The total equals sign-off's figure. Our instance table matches sign-off's ``power/instances.tsv`` instance by instance, and the same instances summed by sign-off's groups give its four group figures:

::

   sign-off power/instances.tsv sum: 35.801 mW, difference +0.0000 mW
   sign-off report.json power_mw: 35.801 mW, difference +0.0000 mW
     in sign-off's clock group: 12.116 mW here, report.json 12.116 mW
     in sign-off's sequential group: 9.271 mW here, report.json 9.271 mW
     in sign-off's macro group: 9.005 mW here, report.json 9.005 mW
     in sign-off's combinational group: 5.409 mW here, report.json 5.409 mW
   instances whose power differs from sign-off's table by more than 1 pW: 0, only here: 0

An excerpt of the printed bank table:

::

   gate                                                clock     regs copies leaf buffers    gate  copies    leaf    pins   total
   u_datapath.u_multiplier.u_x1_gate.u_cell            clk_core   370     38 buf_8x68       0.007   0.245   0.792   1.621   2.665
   u_datapath.u_multiplier.u_x2_gate.u_cell            clk_core   121     29 buf_8x30       0.005   0.143   0.338   0.530   1.016
   u_datapath.u_multiplier.u_c_gate.u_cell             clk_core    82     17 buf_8x21       0.008   0.091   0.236   0.359   0.694
   u_sequencer.u_operation_gate.u_cell                 clk_core    73     10 buf_8x18       0.007   0.066   0.194   0.323   0.590
   u_datapath.u_address_unit.g_read[1].u_gate.u_cell   clk_core    64     13 buf_8x14       0.005   0.065   0.169   0.283   0.521

The whole run took 56 s at four threads, of which the Python sort took 5 s. The breakdown writes ``breakdown.txt`` (the printed output), ``breakdown.tsv``, ``banks.tsv`` (all 117 banks), ``rows.tsv`` (every instance with its row) and ``unattributed.txt``.

What the breakdown leaves out
-----------------------------

- Glitch power is outside sign-off's figure and so outside every row here. The activity comes from a cycle-based simulation, so a net toggles at most once a cycle.
- The figures hold at the typical corner and for the FIR workload only. The SRAM rows rest on the kit's typical macro power tables, so they are estimates.
- The split between a register's clock pin and its data part is a model split. The clock pin's power is taken with the other pins still, so the internal power that the clock edge spends on a changing output stays in the data part.
- The cone rule gives a cell to one unit. Logic shared between units, and repair buffers in front of several units, are booked by the nearest registers only.

Fault check
-----------

``make power-breakdown-faults`` runs the Tcl script on two run folders that link R10's inputs and replace its activity. One has no activity file, the other renames one pin in it (``u_coef_ram0.u_macro.A_ADDR[0]``, the first name under a unit). The activity file's own loop skips a name that matches nothing and leaves that pin at the default activity, which would give a different figure without a word. Both runs stopped when the target was run on R10's folder:

::

   power-breakdown-faults: activity_missing
   Error: power_breakdown.tcl, 16 input .../activity_missing/run/activity/activity.tcl is missing
   power-breakdown-faults: activity_unmatched
   Error: power_breakdown.tcl, 69 1 activity names match no pin or port
   power-breakdown-faults: 2 faults caught

The script also stops when a connected pin has no activity from the file, when a register is reached by no clock port, and when one of the clock, SRAM or logic sections comes out empty. Those cases were not run.

Expected savings
================

We set each measure of release 1.5 against P1's rows before building it. The plan's estimates from the kit's Liberty (hold at most 4.3 mW, gate copies about 1 mW, sizing 0.3 to 0.5 mW) are replaced by these.

- **Fetch hold.** The program SRAM is 6.341 mW of P1's figure. In the workload run the locked bench's FIR reads it 5,462 times in 6,235 core cycles, and with the hold 254 times (``make check-fetch-hold`` scratch harness on the workload case, 124 reads held for each of the 42 outputs). Sign-off times the read energy (68.9 pJ) by the duties of ``A_MEN`` and ``A_REN`` taken as independent, which gave 6.34 mW at duties of 0.874 and 0.873, and gives about 0.01 mW at 0.041. By the Liberty's energy per read alone the cost falls from 7.22 to 0.34 mW, so sign-off's figure understates both. We expect about 6.3 mW by sign-off's figure. The operation register's bank (0.590 mW, of which 0.517 mW in its leaf buffers and clock pins) is clocked only where the SRAM is read, so we expect about 0.5 mW more. Together about 6.8 mW.
- **Leaf buffers sized to their load.** P1 has 651 core leaf buffers, all ``sg13g2_buf_8``, at 3.074 mW, of which about two thirds is the buffers' internal power and the rest the switching of their nets, which stays. A trial of the sizing rule on R10's placed database gave 68 ``sg13g2_buf_2`` and 192 ``sg13g2_buf_4`` of 861 leaf buffers. Internal power scales about with drive, so we expect 0.3 to 0.4 mW, with a little more from the lighter load on the gate copies.
- **Fewer gate copies.** A copy costs about 3.4 uW (1.636 mW for 480) plus its clock pin on the root tree. Banks with enable slack to spare are mostly the FIFO storage and the operand and capture slots, whose registers spread over more than the 150 um span, so a larger count within the same span merges few groups. We expect under 0.1 mW. Spans of 225 and 300 um would have removed 111 and 270 copies, and were not taken (``runs/clock_tree_gates.rst``).
- **Sizing down at global route.** Repair buffers and upsized cells off the critical paths are 2.244 mW of buffers alone. We expect 0.2 to 0.4 mW.

Together these give about 7.4 mW against the 5.4 mW asked, almost all of it from the hold. The breakdown also shows two rows that none of the measures touches. The core root tree is 6.002 mW in 223 cells, nearly all ``sg13g2_buf_16``, because the tree builder was given ``sg13g2_buf_16`` as its root buffer and sizes its cluster buffers from the same list. Smaller cluster buffers would change insertion delay, skew and the SRAM clocks' lead, which release 1.5 keeps, so it is left for a later release. The register clock pins (5.926 mW) follow from the number of registers and the activity of their gates.

Release 1.5 breakdown (run P2)
==============================

Run P2 is ``make power-breakdown`` on the sign-off folder of trial T2 (``signoff run --only power,clocks,slack,goals,electrical`` on T2's final database, commit 8d0c9ff), whose base the release run rebuilds from the same flow content. Its total is sign-off's figure to the last digit:

::

   sign-off power/instances.tsv sum: 28.997 mW, difference +0.0000 mW
   sign-off report.json power_mw: 28.997 mW, difference +0.0000 mW
     in sign-off's clock group: 11.773 mW here, report.json 11.773 mW
     in sign-off's macro group: 2.709 mW here, report.json 2.709 mW

.. list-table::
   :header-rows: 1

   * - Row
     - Release 1.4 (P1, mW)
     - Release 1.5 (P2, mW)
     - Change (mW)
   * - ``u_prog_ram.u_macro``
     - 6.341
     - 0.045
     - -6.296
   * - ``clk_core`` register clock pins
     - 5.926
     - 5.625
     - -0.301
   * - ``clk_core`` leaf buffers
     - 3.074 (651 ``sg13g2_buf_8``)
     - 2.604 (477 ``_8``, 130 ``_4``, 43 ``_2``)
     - -0.470
   * - ``clk_core`` gate copies and gates
     - 1.961 (480 and 97)
     - 1.861 (481 and 97)
     - -0.100
   * - ``clk_core`` root tree
     - 6.002 (223 cells)
     - 6.133 (229 cells)
     - +0.131
   * - ``clk_fab`` network and clock pins
     - 1.162
     - 1.258
     - +0.096
   * - other SRAMs
     - 2.664
     - 2.664
     - 0.000
   * - logic by unit
     - 6.401
     - 6.466
     - +0.065
   * - repair, hold and port buffers
     - 2.271
     - 2.341
     - +0.070
   * - Total
     - 35.801
     - 28.997
     - -6.804 (-19.0%)

The operation register's bank (``u_sequencer.u_operation_gate``) fell from 0.590 to 0.045 mW, which is most of the fall in the register clock pins and a part of the fall in the leaf buffers.

Measured against expected
-------------------------

.. list-table::
   :header-rows: 1

   * - Measure
     - Expected (mW)
     - Measured (mW)
   * - fetch hold: program SRAM
     - 6.3
     - 6.30
   * - fetch hold: operation register's bank
     - 0.5
     - 0.55
   * - leaf buffers sized to their load (core, less the operation bank's share)
     - 0.3 to 0.4
     - 0.30
   * - fewer gate copies
     - under 0.1
     - 0.08 (481 core copies against 480, the fall is in the copies' load)
   * - sizing down at global route
     - 0.2 to 0.4
     - none seen: logic and buffers rose by 0.14
   * - root trees, new placement
     - not estimated
     - +0.23

The hold gives the whole saving that was expected of it. The workload's program SRAM reads fell from 5,462 to 254 (``make check-fetch-hold`` harness, above), and sign-off's figure for the macro from 6.341 to 0.045 mW. The leaf buffers met their estimate. The power recovery at global route sized 776 cells down and left 165 slew and 47 capacitance violations, which ``repair_design`` then mended with 165 buffers, and the ECO rounds sized some cells up again, so no saving in the logic rows can be shown against release 1.4. The logic rows also moved with the new placement, which makes a saving of that size hard to separate. The root trees grew by six core and nine fabric buffers on the new placement.

Trial T3 (run P3)
-----------------

T3 rebuilt the base with release 1.4's pins (commit bf7ff7b), which moved the placement. ``make power-breakdown`` on its whole sign-off run (``--record`` of the base) gave 28.528 mW, equal to the sum of sign-off's instance table. The program SRAM (0.045 mW), the clock rows (16.307 mW core, 1.122 mW fabric) and the logic by unit (6.394 mW) stayed within 0.1 mW of T2's, and the repair buffers fell from 2.323 mW on T2 to 1.971 mW (2.244 mW in P1). The 0.47 mW between the trials comes mostly from those buffers and the fabric root tree (0.863 against 0.985 mW), both of which follow the placement, so P3 does not settle what the power recovery itself saves.
