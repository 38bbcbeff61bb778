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
