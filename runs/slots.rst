===========================
Slot placement, release run
===========================

``flow/slices.tcl`` fixed 712 registers in the release build of run R5 (as in R3), each in a slot
derived from the SRAM data pin that it serves. Its log
(``build/flow/logs/3_1_slices.log``):

::

   data0_capture: 32 registers under u_data_ram0.u_macro
   data1_capture: 32 registers under u_data_ram1.u_macro
   data2_capture: 32 registers under u_data_ram2.u_macro
   data3_capture: 32 registers under u_data_ram3.u_macro
   coef0_capture: 32 registers under u_coef_ram0.u_macro
   coef1_capture: 32 registers under u_coef_ram1.u_macro
   operation: 64 registers under u_prog_ram.u_macro
   product_mantissa: 32 registers under u_coef_ram0.u_macro
   product_exponent: 8 registers under u_coef_ram1.u_macro
   pointers: 256 registers under u_prog_ram.u_macro
   accumulator0_mantissa: 32 registers under u_coef_ram0.u_macro
   accumulator0_exponent: 8 registers under u_coef_ram1.u_macro
   ...
   accumulator3_exponent: 8 registers under u_coef_ram1.u_macro
   slices: 712 registers fixed

The slots go to ``build/flow/3_1_slots.tsv``, one register a line with its
slot's origin in microns:

::

   {u_datapath.u_bank_steer.capture\[0\]$_DFF_P_} 160.8 211.68
   {u_datapath.u_bank_steer.capture\[10\]$_DFF_P_} 273.12 211.68
   {u_datapath.u_bank_steer.capture\[11\]$_DFF_P_} 284.16 215.46

The floorplan check measured every register against its slot on the final
database of the release run R5 (``build/flow/7_final.odb``), as it had on
those of R3 and of release 1.0 (run R2):

::

   PASS scan: 8 chains (clk_core 504, 504, 504, 504, 504, 504; clk_fab 313, 314), 3651 of 3651 flip-flops
   PASS slots: 712 registers, worst 0.00 um
   PASS size: 29848 cells, -0.5% against 30000

R3 gave the same lines but for its size, 29,808 cells.

Multiplier pipeline registers
=============================

The table above placed the product register of stage C and left the X1 and X2 registers to the placer, though the requirements place the multiplier pipeline registers by script. Commit 8881c3c adds them in the columns of the product's weights (integration notes, section Slice placement script): 441 more registers, 1,153 in all. Trial T5 (``table.rst``) is the first build with them. Its placed database gave:

::

   PASS scan: 8 chains (clk_core 504, 504, 505, 504, 504, 505; clk_fab 313, 314), 3653 of 3653 flip-flops
   PASS slots: 1153 registers, worst 0.00 um

Against the old table on the same RTL (a separate build of commit 4ef9b17):

.. list-table::
   :header-rows: 1

   * - Stage
     - Old table, 712 slots
     - New table, 1,153 slots
   * - global placement, wns and tns
     - -1.15 ns, -20.57 ns
     - -0.84 ns, -39.39 ns
   * - setup repair at placement
     - 64 endpoints repaired, none left
     - 161 endpoints repaired, none left
   * - global route, 10 extra iterations, overflow allowed
     - no overflow, Metal5 demand 106,641, Metal4 43,496
     - 31 gcells one track over, Metal5 demand 129,102, Metal4 62,888

The diagonal X1 array adds horizontal wire, and its overflow sat in the gcell columns of the TopMetal1 straps, where the via stacks take Metal5 tracks. The flow's global route did not converge on it and was stopped. Its Metal5 margin went from 15% to 5% (commit of ``flow/global_route.tcl``), with Metal5 at 37% use.

T5's final database held every slot (``CHECK_DB=build/flow/7_final.odb``):

::

   PASS slots: 1153 registers, worst 0.00 um
   PASS size: 32047 cells, +6.8% against 30000

But T5 missed setup at sign-off by 0.474 ns on 112 endpoints, where T4, with the old table and the RTL before the reset fix, ended at +0.26 ns with the fill (``signoff.rst``, section Release 1.5 trials). One Z address register was placed 300 um from its logic, and on the accumulate loop the capture clock arrives 0.47 ns before the launch clock. Build T6 takes commit 4ef9b17, the same RTL with the old table and the old 15% Metal5 margin, through the same stages. At global route, where both runs repair setup against the global routes, the slots cost about 0.4 ns:

.. list-table::
   :header-rows: 1

   * - Global route stage
     - T6, old table
     - T5, new table
   * - endpoints failing the 0.3 ns margin before repair
     - 666
     - 610
   * - worst slack after the setup repairs
     - +0.302 ns, none under the margin
     - -0.114 ns at ``z_address[9]``, 119 under the margin
   * - worst slack after power recovery
     - +0.153 ns at ``u_store.p_exponent[8]``
     - -0.218 ns at ``s_address[4]``
   * - extra iterations to clear overflow
     - 11
     - 9, with the 5% Metal5 margin

T5 went on into detailed routing from that global route. It should have stopped there, since its slack was already below zero at the stage that the flow judges ideas at.

Multiplier block from row 40
============================

In T5 the X1 and X2 block began at row 20, right below the pointers and four rows below the last accumulator, so the logic of the accumulate loop and of the address unit had to sit around or beyond it. T7, a build of a scratch clone, moved the whole block 20 rows deeper: X2 sum, exponents and flags from row 40, X2 carry and X1 exponents and flags from row 42, Booth digit d from row 45 + 3d and its sign three rows further. Rows 14 to 39 under the coefficient banks and 20 to 39 under the pointers are then free for that logic. T7 read 0.00 ns at global placement, found nothing to repair at placement, and at global route reached +0.222 ns after the setup repairs and +0.112 ns after power recovery, against T6's +0.302 and +0.153 ns with the old table and T5's -0.114 and -0.218 ns. The session ended in T7's detailed routing.

Commit 4429ffa puts T7's rows into the slice table, and T8 built it from an empty build folder, with the ECO stage of commit 88afb02:

.. list-table::
   :header-rows: 1

   * - Stage
     - T8
   * - global placement, and the setup repair at placement
     - 0.00 ns; no setup violations found
   * - after the clock tree and its repair
     - +0.10 ns setup, +0.04 ns hold
   * - global route: after the setup repairs, after power recovery
     - +0.222 ns (47 endpoints under the 0.3 ns margin, worst ``accumulator[3].mantissa[10]``), +0.112 ns at ``u_store.w_data[24]``
   * - global route: the stage's report after slew, hold and antenna repair, with global-route parasitics
     - -0.27 ns at ``pointer[111]``, the top bit of a pointer increment; 12 extra iterations, no overflow, Metal5 at 40.26%
   * - final database before the ECO, fill as grounded metal
     - -1.10 ns, with 234 slew violations up to 2.70 ns; -0.549 ns once the ECO had repaired them
   * - ECO round 1
     - both setup passes stopped on GRT-0703, the first after 760 iterations at +0.123 ns by its estimate and the second, without buffering, at +0.158 ns; each kept its moves (commit 88afb02), and 2,026 nets were rerouted; +0.10 ns extracted, fill as grounded metal
   * - ECO round 2, final database, fill as grounded metal
     - +0.21 ns setup, +0.08 ns hold; 356 nets rerouted

The floorplan check on T8's final database (``CHECK_DB=build/flow/7_final.odb``):

::

   PASS scan: 8 chains (clk_core 504, 504, 505, 504, 504, 505; clk_fab 313, 314), 3653 of 3653 flip-flops
   PASS slots: 1153 registers, worst 0.00 um
   PASS size: 32102 cells, +7.0% against 30000

T9 ran the ECO stage again on the same placement, and the release run R12 rebuilt that base from an empty build folder. R12's own checks read, at both levels:

::

   PASS slots: 1153 registers, worst 0.00 um
   PASS size: 32100 cells, +7.0% against 30000
