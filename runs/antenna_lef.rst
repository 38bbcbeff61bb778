==============================
Antenna figures in the abstract
==============================

``write_abstract_lef`` writes no ``ANTENNAGATEAREA``, ``ANTENNADIFFAREA`` or ``ANTENNAMODEL``, so the chip's router saw the block's inputs as carrying no gate and left its own wires to them unprotected. In release 1.2 the cell behind an input also changed with each repair: in R5, 19 inputs drove an ``sg13g2_dlygate4sd3_1`` that hold repair had put there and 31 drove buffers from ``buf_1`` to ``buf_16`` (``make port-cells``).

Fixed input cells
=================

The clock tree stage (``flow/cts.tcl``) now gives every signal input its own ``sg13g2_buf_4``, named after the port, legalized next to the pin, then marked ``FIRM`` and don't-touch together with the net from the pin. No later stage can move, resize or remove it or buffer its pin net, so hold repair puts its delay cells behind it. The clock pins keep the tree's root buffers. On R5's placed database, the clock tree and repair stages with this change gave:

::

   input cells: 48 fixed, farthest 18.99 um from its pin
   [INFO RSZ-0032] Inserted 99 hold buffers.
   worst slack max 0.08
   worst slack min 0.08

against 101 hold buffers and the same slack in R5, and ``make port-cells`` listed 48 inputs on ``sg13g2_buf_4`` and the two clocks on ``sg13g2_buf_16``.

Figures in the LEF
==================

``flow/views.tcl`` adds to each signal pin of the LEF the gate area and the diffusion area of every cell pin on its net, in the OXIDE1 model, on the layer of the pin's shape. An input gets the gate area of its cell and the diffusion area of any diode, an output the diffusion area of its driver. The areas come from the database's own cell abstracts: the Tcl getters of ``dbMTerm`` take a C++ output argument (``Wrong number of arguments :odb::dbMTerm_getDiffArea``), so each library is written back with ``odb::write_macro_lef`` and read from there. The views check (``flow/views_check.tcl``) reads the LEF back, writes the block's abstract out again the same way, and fails on an input without gate area or an output without diffusion area. ``make views-check-faults`` strips the figures from a copy of the LEF (fault ``no_antenna``).

On views written from R5's final database:

::

   antenna in_valid       input  gate   0.3146 diffusion   0.0000 Metal2: sg13g2_buf_4/A
   antenna in_data[0]     input  gate   0.1092 diffusion   0.0000 Metal2: sg13g2_dlygate4sd3_1/A
   antenna in_data[23]    input  gate   0.1807 diffusion   2.0154 Metal2: sg13g2_antennanp/A sg13g2_buf_1/A
   antenna out_data[0]    output gate   0.0000 diffusion   1.4136 Metal2: sg13g2_buf_4/X
   Antenna figures: 106 signal pins, 50 with gate area, 67 with diffusion area, 0 missing
   fault no_antenna: FAIL clk_core: input without antenna gate area in .../no_antenna_views/kauai_dsp.lef

Apart from the added lines the LEF was equal to R5's, and both Liberty files were equal byte for byte.

Not written
===========

- No ``ANTENNAPARTIALMETALAREA``: the block's own wire area to each pin is not given, so the chip's tool counts only its own metal. The cells sit next to the pins, but the wires were not measured.
- The figures are given on the pin's layer only. Whether a pin's route inside the block climbs above that layer before it reaches the gate or diode was not checked.

Release run
===========

In the release run R7 every input pin drives its own cell and no diode, and ``make port-cells`` listed 48 inputs on ``sg13g2_buf_4``, the two clocks on ``sg13g2_buf_16`` and every output on an ``sg13g2_buf_4``. The views stage wrote:

::

   antenna in_valid       input  gate   0.3146 diffusion   0.0000 Metal2: sg13g2_buf_4/A
   antenna clk_core       input  gate   1.4508 diffusion   0.0000 Metal3: sg13g2_buf_16/A
   antenna out_data[0]    output gate   0.0000 diffusion   1.4136 Metal2: sg13g2_buf_4/X
   antenna st_pc[0]       output gate   0.0000 diffusion   1.4136 Metal3: sg13g2_buf_4/X

.. list-table::
   :header-rows: 1

   * - Pins
     - R5 (release 1.2)
     - R7 (release 1.3)
   * - cells behind the 48 signal inputs
     - 19 ``dlygate4sd3_1``, 29 buffers from ``buf_1`` to ``buf_8``, moved by each repair
     - 48 ``buf_4``, fixed
   * - smallest input gate area
     - 0.1092 um2
     - 0.3146 um2
   * - inputs with a diode of the block
     - 11
     - 0
   * - antenna figures in the LEF
     - none
     - 106 of 106 signal pins

``make views-check-faults`` on R7's views failed each fault with its own message:

::

   fault missing_view: FAIL build/views_check/partial_views/kauai_dsp_fast.lib does not exist
   fault tight_budget: FAIL status outputs: clock to output, max of 3.640 ns at st_pc[6] breaks the budget (at most 1.783 ns)
   fault no_antenna: FAIL clk_core: input without antenna gate area in build/views_check/no_antenna_views/kauai_dsp.lef
