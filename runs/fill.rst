=====================
Fill in the block
=====================

Release 1.2 handed over the block without fill. Every layer that it owns except GatPoly was below the kit's global density minimum (report D2 on run R5's GDS, ``runs/density.rst``), and its timing with the chip's fill was known only as a uniform margin (``runs/fill_margin.rst``). The block now fills Activ and Metal1 to TopMetal1 itself. TopMetal2 stays empty for the chip.

Where the fill goes
===================

- Metal1 to Metal5 and TopMetal1: OpenROAD's ``density_fill`` with the block's own rules (``flow/fill_rules.json``), 1.5 um inside the die edge, into the database. It runs after the filler cells (``flow/fill.tcl``), so that the final extraction and the ECO see it, and again at the end of the ECO (``flow/eco.tcl``), which takes the fill out before it routes. The DEF's fill is streamed on datatype 22 by the platform's map, and ``flow/gds.py`` moves it from the cell that KLayout's DEF reader makes into the top cell.
- Activ: ``flow/fill_front_end.py`` adds filler squares to the GDS alone. No device layer may lie over a cell, and the rows and SRAMs run from core edge to core edge, so the Activ filler fits only the 10 um ring between core and die. It keeps the kit's spacings to the cells' Activ, GatPoly, Cont, wells and ``Activ:nofill``.
- GatPoly is at 22.72% against its minimum of 15% and gets none.

The platform's own rules fill TopMetal2 too and keep 1.0 um to every wire, which left Metal1 to Metal3 under 35% (Metal1 29.47%, Metal2 25.02%, Metal3 29.87%). Smaller shapes and 0.5 um to the wires on Metal2 and Metal3 reach the minimum. Metal4 and Metal5, where the long buses run, reach it with far less fill, and there the spacing to the wires is what the fill costs in timing (below).

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes (um)
     - Space to fill, to wires (um)
   * - Metal1
     - 5 x 2, 3 x 2, 2 x 2, 2 x 1
     - 0.6, 0.9
   * - Metal2
     - the same
     - 0.5, 0.5
   * - Metal3
     - the same
     - 0.5, 0.6
   * - Metal4
     - the same
     - 0.6, 1.5
   * - Metal5
     - the same
     - 0.6, 2.0
   * - TopMetal1
     - 10 x 5
     - 3.0, 4.9

The kit allows metal filler 1 to 5 um wide, 0.42 um apart and 0.42 um from other metal, and TopMetal1 filler 5 to 10 um wide and 3 um apart.

Extraction with and without fill
================================

Sign-off's extraction (OpenRCX with the kit's rules) passes over fill shapes. On a copy of R5's final database with 112,804 fill shapes, ``signoff run --only parasitics`` wrote a slow-corner SPEF whose every net equals R5's. ``scripts/fill_capacitance.py`` compares the 20 nets of largest capacitance and the five longest nets that run mostly on each of Metal2 to Metal5:

::

   largest  net14886          2070     421.15     421.15    0.0%
   Metal2   d_x[8]             385      55.29      55.29    0.0%
   Metal5   scan_in[5]        1457     281.91     281.91    0.0%
   all nets: 463.1 pF without fill, 463.1 pF with, +0.00%

So sign-off's setup and hold do not count the fill. Each fill shape copied into a special wire of VSS is seen, as grounded metal. Grounded fill couples more than the floating fill in silicon, so that extraction is a bound from above. With the rules above on R5's final database (the flow's nominal extraction, in fF):

.. list-table::
   :header-rows: 1

   * - Nets
     - Without fill
     - Fill as grounded metal
   * - 20 largest (1,100 to 2,070 um)
     - 262 to 376 fF
     - +1.6% to +5.4%
   * - five longest on Metal2 (250 to 385 um)
     - 24 to 50 fF
     - +14% to +51%
   * - five longest on Metal3 (1,170 to 1,620 um)
     - 160 to 247 fF
     - +14% to +27%
   * - five longest on Metal4 (550 to 980 um)
     - 90 to 176 fF
     - +2.5% to +7.4%
   * - five longest on Metal5 (1,240 to 1,740 um)
     - 288 to 313 fF
     - +2.0% to +5.4%
   * - all nets
     - 413.5 pF
     - 433.0 pF, +4.7%

Timing with fill
================

``scripts/fill_timing.tcl`` (``make fill-timing``, in ``make signoff``) copies the final database's fill into grounded shapes, extracts, scales the capacitance as sign-off does (1.12 slow, 0.88 fast) and times both modes with their constraints. It fails on negative slack, and on a database without fill. With every capacitance raised by 20% (``make fill-timing-faults``) it failed, as it must, on a copy of R5's database filled with the platform's rules:

::

   FILL TIMING func: setup -0.788 ns (slow) at u_datapath.u_address_unit.current[31]$_DFF_P_/D, hold 0.055 ns (fast) ... with capacitance times 1.2
   FAIL fill timing func: negative slack

On the release run R7's final database the same fault failed too (``make fill-timing-faults``):

::

   fault scaled: FILL TIMING func: setup -0.743 ns (slow) at u_datapath.u_multiplier.x1_partial[17]$_DFF_P_/D, hold 0.064 ns (fast) at u_input_fifo.g_entry[9].word[29]$_DFF_P_/D with capacitance times 1.2

The rules were judged on R5's final database, filled and timed without any new repair:

.. list-table::
   :header-rows: 1

   * - Fill on R5's final database
     - Setup, func mode, slow corner
   * - none (sign-off's figure)
     - +0.144 ns
   * - 0.5 to 0.6 um to the wires on every layer
     - -0.090 ns
   * - Metal1 1.2, Metal4 1.2, Metal5 1.5 um
     - +0.053 ns
   * - Metal1 0.6, Metal3 0.6, Metal4 1.5, Metal5 2.0 um
     - +0.026 ns
   * - the rules above (Metal1 0.9 um)
     - +0.047 ns

Fill below and above a wire adds plate capacitance as well as side coupling, so Metal1 fill slows the Metal2 nets over it. Metal1 at 0.9 um keeps it above its minimum with less fill than at 0.6 um.

Run E6 took R5's routed database through the new fill, final and ECO stages (with the buffer-chain change, ``runs/buffer_chains.rst``). The final extraction with the fill read -0.31 ns at ``6_final``, against -0.05 ns without fill in R5, and the ECO repaired it to +0.10 ns. ``make fill-timing`` on its final database:

::

   FILL TIMING func: setup 0.102 ns (slow) at u_datapath.u_accumulator.accumulator[2].mantissa[10]$_DFF_P_/D, hold 0.054 ns (fast) at u_input_fifo.g_entry[9].word[29]$_DFF_P_/D
   FILL TIMING shift: setup 5.513 ns (slow) at u_output_fifo.read_data[12]$_DFF_P_/D, hold 0.054 ns (fast) at u_input_fifo.g_entry[9].word[29]$_DFF_P_/D

In the release run R7, ``make signoff`` ran the same check on the final database (``runs/signoff.rst``):

::

   FILL TIMING func: setup 0.073 ns (slow) at u_datapath.u_accumulator.accumulator[3].mantissa[5]$_DFF_P_/D, hold 0.057 ns (fast) at u_prog_ram.u_macro/A_DIN[9]
   FILL TIMING shift: setup 5.594 ns (slow) at u_output_fifo.read_data[12]$_DFF_P_/D, hold 0.058 ns (fast) at u_prog_ram.u_macro/A_DIN[9]

Sign-off's own extraction of that database, which leaves the fill out, reads +0.121 ns, so the fill as grounded metal costs the worst path 48 ps there. Sign-off's ``drc`` (main and extra rules), ``lvs`` and ``routing`` passed on R7's filled database and GDS.

Decks
=====

A copy of R5's database filled with the first, denser rules (0.5 to 0.6 um on every layer) passed sign-off's ``drc`` (main and extra rules, no marker), ``lvs`` (no short, the Activ filler accepted) and ``routing`` (no short, open or router violation, fill included in the trace), in 43 minutes on seven cores. The final rules only keep the fill further from other metal.

Sign-off's density option (``[decks] density = true``) was tried once on that GDS, with ``--only drc``:

::

   FAIL  drc          3 of 4 items passed, 2256 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1177.68, 400.68) in kauai_dsp

It runs the kit's density deck unchanged and holds TopMetal2 to its 25% minimum, which the specification leaves to the chip, so the option stays off (``signoff/kauai_dsp.toml``) and ``make density-report`` judges the block's own layers. On R5's unfilled GDS that report now fails, as it must:

::

   FAIL density: Activ, Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, AFil.g, M1.j, M2.j, M2Fil.h, M3.j, M3Fil.h, M4.j, M4Fil.h, M5.j, M5Fil.h, TM1.c

Before and after
================

.. list-table::
   :header-rows: 1

   * - Layer
     - R5, no fill (D2)
     - denser rules on R5
     - Kit's bounds
   * - Activ
     - 32.94%
     - 36.04%
     - 35% to 55%
   * - GatPoly
     - 22.72%
     - 22.72%
     - at least 15%
   * - Metal1
     - 27.95%
     - 44.27%
     - 35% to 60%
   * - Metal2
     - 17.50%
     - 38.14%
     - 35% to 60%
   * - Metal3
     - 22.55%
     - 38.47%
     - 35% to 60%
   * - Metal4
     - 19.60%
     - 45.73%
     - 35% to 60%
   * - Metal5
     - 13.99%
     - 49.64%
     - 35% to 60%
   * - TopMetal1
     - 5.79%
     - 36.01%
     - 25% to 70%
   * - TopMetal2
     - 0.00%
     - 0.00%
     - left to the chip

The release run's densities are in ``runs/density.rst``.

Not checked
===========

- Floating fill was not extracted. The grounded bound is what the block is timed against.
- The Activ filler covers only the ring outside the rows, so Activ clears its minimum by about one point. The chip's fill cannot add Activ inside the outline either.
- TopMetal2 over the block and its fill belong to the chip, and ``make fill-margin`` now gives the margin for them on top of the block's own fill.
