=======================
kauai-dsp integration
=======================

The tile is delivered as one hard macro, ``kauai_dsp``, which sits between the converter front end and the host subsystem. The die is 2,355.36 x 801.36 um, about 3:1, with the input stream on the south long edge and the output stream on the north one. These notes give what the chip needs to place, power, clock, time and test it. The ports and their behaviour are in the interface specification.

Release figures
===============

Release 1.5 is the block to integrate. Its release run R12 built the base with spare cells (``kauai_dsp``) and ECO 1 on it (``kauai_dsp_eco1``) with one ``make signoff`` from an empty build folder and gave SIGNOFF PASS at both levels, and every own check passed on both, the base's abstract comparison and spare-cell distances by hand after the run; ``signoff run --release`` passed at both levels on the build of trial T9, which R12 rebuilt to the same cell sum (``runs/signoff.rst``). The hand-off is ECO 1's view set, ``build/views/eco1/`` (GDS, LEF, slow and fast Liberty, netlist, SPEF, SDC). The base's views in ``build/views/`` describe the layers that the chip orders first; ECO 1 changes only Metal1 to Metal3 and their vias. Release 1.4 (commit 50693c1, run R10) is superseded.

Release 1.4 has the reset fault of review row DR19: after a core reset alone, ``in_ready`` and ``out_valid`` can stay low for good, depending on the phase of the release against both clocks. The reset testbench saw no such hang at the rated clocks with both reset-pin paths equal, 11 in 400 with ``rst_core_n`` 8 ns late into the fabric side, and 109 in 401 with ``clk_fab`` at 40 ns (``runs/reset.rst``). A fabric reset does not reopen the ports, and another core reset does so only at the same odds, so a chip that takes release 1.4 must watch ``in_ready`` after each core reset and reset the core again while it stays low, or keep the two reset-pin paths matched and ``clk_fab`` at 50 MHz. Release 1.5 removes the fault.

Release 1.5 keeps release 1.4's outline, pins and their order, macro places and every port budget, so a chip that has placed release 1.4's block needs no change to take it: ``make abstract-compare`` holds both LEFs to release 1.4's outline and to the layer and rectangle of each of its 106 signal pins, and passed on T9's build. Nothing changes at the ports (interface specification, section Sequencer). The table below gives release 1.5's figures beside release 1.4's. The sections on power, on port timing and on the margin for the chip's TopMetal2 further down give release 1.4's figures from R10 where they do not name release 1.5.

ECO 1's figures in R12 and in R10, as sign-off and our checks reported them; the base's differ only where the table says:

.. list-table::
   :header-rows: 1

   * - Figure
     - R10, ECO 1
     - R12, ECO 1
   * - setup at the slow corner, ``clk_core`` at 8.333 ns
     - +0.305 ns (sign-off, without fill), +0.231 ns (fill as grounded metal)
     - +0.292 ns (sign-off, without fill), +0.221 ns on the base with fill as grounded metal
   * - hold, fast and slow corner
     - +0.052 ns, +0.142 ns (sign-off); +0.059 ns at the fast corner with the fill
     - +0.055 ns, +0.111 ns (sign-off); +0.076 ns at the fast corner on the base with the fill
   * - port skew, clock slew, clock skew
     - 0.154 ns, 60 ps, 0.359 ns
     - 0.148 ns, 45 ps, 0.433 ns
   * - clock arrival at the slow corner (sign-off's figure ``clock_arrival``)
     - ``clk_core`` 2.011 ns, ``clk_fab`` 1.740 ns
     - ``clk_core`` 2.036 ns, ``clk_fab`` 1.780 ns
   * - placed cells, cell area, utilization
     - 30,824 (1,008 of them spares), 515,328 um2, 62.9%
     - 32,100 (1,044 of them spares), 526,675 um2, 63.5%
   * - wire length, vias
     - 2,319,710 um (the base 2,319,610 um), 239,660
     - 2,776,009 um (the base 2,775,972 um), 261,798
   * - power on the FIR workload (typical corner, an estimate)
     - 35.80 mW (12.12 mW clock, 9.01 mW SRAMs)
     - 30.26 mW (11.87 mW clock, 2.71 mW SRAMs)
   * - static IR drop (an estimate)
     - 0.094% (1.13 mV)
     - 0.123% (1.47 mV)
   * - DRC, LVS, router, antennas
     - clean, with the fill
     - clean, with the fill
   * - setup with 2% and 5% more wire capacitance above the block's fill (``scripts/fill_margin.tcl``, run F6; release 1.5, ``make eco1-fill-margin``)
     - +0.163 ns, +0.038 ns
     - +0.174 ns, +0.056 ns (``make eco1-fill-margin`` on T9's ECO 1, which R12 rebuilt)

Pins
====

Every signal pin is a 0.20 x 0.72 um rectangle at the die edge. Pins on the long edges are on Metal2 and pins on the short edges on Metal3. The flow places each group inside a region of its edge and then moves each pin to the nearest point of that region to the cells it serves, so positions can move from one build to the next. The LEF of the release gives the exact positions. The spans below are the pin centres in a LEF written from the placed database of the current flow.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Region
     - Span in this build
   * - south (long)
     - Metal2
     - ``in_valid``, ``in_tag``, ``in_data``, ``in_ready`` (36)
     - the gap between ``u_data_ram1`` and ``u_data_ram2``, 20 um clear of each
     - x 1,021.92 to 1,333.92 um
   * - north (long)
     - Metal2
     - ``out_valid``, ``out_data``, ``out_ready`` (34)
     - from 20 um east of ``u_coef_ram1`` to 20 um short of the core's east edge
     - x 1,669.92 to 1,931.52 um
   * - west (short)
     - Metal3
     - ``clk_core``, ``clk_fab``, ``rst_core_n``, ``rst_fab_n``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out`` (22)
     - the channel between the macro rows, 20 um clear of each
     - y 224.28 to 577.08 um
   * - east (short)
     - Metal3
     - ``st_running``, ``st_halted``, ``st_error``, ``st_overflow``, ``st_pc``, ``irq`` (14)
     - as the west edge
     - y 409.08 to 486.78 um

Layers and keep-outs
====================

The block routes its signals on Metal2 to Metal5 and its grid on Metal1, Metal5 and TopMetal1. The LEF obstructs Metal1 to TopMetal1 over the whole outline, so the chip places no cell and routes no wire on those layers inside it. TopMetal2 is free over the whole block. The chip reaches the supply straps through TopVia2 from TopMetal2 and the signal pins from outside the outline.

Fill and density
================

The block fills the layers that it owns. Metal1 to Metal5 and TopMetal1 carry metal fill (datatype 22) in the database and the GDS, placed by ``density_fill`` with the block's own rules (``flow/fill_rules.json``) 1.5 um inside the die edge. Activ filler lies in the ring between the core and the die edge only, since rows and SRAMs fill the core from edge to edge and no filler may lie over a cell. GatPoly needs none. The kit's density deck (``make density-report``) on the GDS of each release run reads:

.. list-table::
   :header-rows: 1

   * - Layer
     - Without fill (release 1.2)
     - With the block's fill (release 1.3)
     - With the block's fill (release 1.4, R10, both levels)
     - Kit's bounds
   * - Activ
     - 32.94%
     - 36.05%
     - 36.10%
     - 35% to 55%
   * - GatPoly
     - 22.72%
     - 22.72%
     - 22.64%
     - at least 15%
   * - Metal1
     - 27.95%
     - 36.41%
     - 36.47%
     - 35% to 60%
   * - Metal2
     - 17.50%
     - 38.22%
     - 38.27%
     - 35% to 60%
   * - Metal3
     - 22.55%
     - 37.66%
     - 37.94%
     - 35% to 60%
   * - Metal4
     - 19.60%
     - 38.16%
     - 38.45%
     - 35% to 60%
   * - Metal5
     - 13.99%
     - 39.13%
     - 39.24%
     - 35% to 60%
   * - TopMetal1
     - 5.79%
     - 36.01%
     - 36.01%
     - 25% to 70%
   * - TopMetal2
     - 0.00%
     - 0.00%
     - 0.00%
     - the chip's

The chip's fill step must leave Activ to TopMetal1 inside the outline as they are, and fills and routes TopMetal2 over the block. The fill keeps 0.5 to 2.0 um from other metal on Metal1 to Metal5, more on the layers of the long buses, and 4.9 um on TopMetal1.

Sign-off's extraction passes over fill. The flow and ``make fill-timing`` therefore extract the fill as grounded metal, a bound above the floating fill, and the ECO stage repairs with it. The block's setup, hold and views count the fill that way (``runs/fill.rst``): the SPEF and Liberty views of release 1.4 include it. ``make fill-margin`` gives what the chip may still add above the block, TopMetal2 routing and its fill, as a uniform rise of every wire capacitance on top of the filled extraction:

.. list-table::
   :header-rows: 1

   * - Wire capacitance above the filled extraction
     - Setup slack
     - Endpoints below 0 ns
   * - as extracted
     - +0.231 ns
     - 0
   * - +2%
     - +0.163 ns
     - 0
   * - +5%
     - +0.038 ns
     - 0
   * - +10%
     - -0.201 ns
     - 40
   * - +20%
     - -0.693 ns
     - 369

These are ECO 1's figures in R10 (run F6 in ``runs/fill_margin.rst``). Hold at the fast corner stays at +0.059 ns or better in all five. If the chip's TopMetal2 raises the block's wire capacitance by more than about 5%, the block must be timed again with it extracted. The grounded fill is a bound from above, so the floating fill in silicon leaves somewhat more room.

Supplies
========

The block has one supply, ``VDD`` at 1.2 V nominal, and one ground, ``VSS``. The SRAM array supply (``VDDARRAY!``) is joined to ``VDD`` inside the block. Both nets have their pins on the TopMetal1 straps of the block's grid, which run the full height of the die.

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Width
     - Strap centres
   * - ``VDD``
     - 31 TopMetal1 straps
     - 2.2 um
     - x = 61.48 + 75.6 k um, k = 0 to 30
   * - ``VSS``
     - 31 TopMetal1 straps
     - 2.2 um
     - x = 23.68 + 75.6 k um, k = 0 to 30

The straps are set by ``flow/pdn.tcl`` (2.2 um every 75.6 um from a 13.6 um offset), and the centres above were read from the same LEF as the pin spans. Inside the block the straps feed the Metal1 rails through stacked vias, and Metal5 straps over the SRAMs cross their Metal4 supply pins. The block drew 35.80 mW on the FIR workload at the typical corner in the release run R10, at both levels, about 30 mA at 1.2 V. The figure is an estimate: the SRAMs' 9.01 mW of it comes from their Liberty models, and glitches are not counted.

Static IR drop
--------------

The specification allows a static drop of 3% on each rail. Drops at the two levels of the hierarchy add, so the 3% is the block's own share, counted from its TopMetal1 pins to its cells. The sign-off run feeds each net over every one of its strap pins and measured 0.094% (1.13 mV) in the release run R10, at both levels. It is an estimate, since the currents come from the power figure above.

The chip adds the drop of its own grid from its supply pads to the straps. If the chip allows D% from pad to cell, its grid down to the block's pins may use D% less the 3%, whatever the block measured. The block's figure assumes every strap is fed, so the chip must connect all 31 straps of each net.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - 8.333 ns (120 MHz)
     - 40 ns
     - 0.25 ns
     - 0.05 ns
   * - ``clk_fab``
     - 20 ns (50 MHz)
     - 40 ns
     - 0.6 ns
     - 0.05 ns

The two clocks are asynchronous. Every path between them inside the block is bounded by 8 ns in the block's constraints, with no hold check, so the chip needs no relation between them. The clock tree stage gives each clock pin one ``sg13g2_buf_16`` as the root of the block's tree. The block's clock insertion delay is in its Liberty as the shortest and longest clock tree path of each clock, which a chip tree can balance against. The release figures come from the release views (section Timing at the ports).

Resets
======

Each reset is taken into each domain through a synchronizer of that domain, so the chip may assert and release ``rst_core_n`` and ``rst_fab_n`` at any time and in either order. Each reset must stay low for at least four cycles of the slower clock with both clocks running. The interface specification (section Resets) gives the behaviour in full. As seen at the ports:

.. list-table::
   :header-rows: 1

   * - Event
     - Ports
   * - ``rst_core_n`` low
     - ``in_ready`` and ``out_valid`` fall within three ``clk_fab`` edges, and only then does the core logic enter reset
   * - ``rst_fab_n`` low
     - ``in_ready`` and ``out_valid`` fall within three ``clk_fab`` edges, and the program keeps running
   * - either reset released
     - ``in_ready`` and ``out_valid`` stay low until both sides of their FIFO have left reset, and ``in_ready`` then rises within 16 ``clk_fab`` edges and eight ``clk_core`` periods of the release (at most 11 edges in the reset testbench, ``make check-reset``)

In ``scan_mode`` the synchronizers are bypassed. Both resets must be held high while the chains shift, because a reset would clear the flip-flops being shifted, and the shift constraints hold them at 1.

Timing at the ports
===================

The budgets are the delay outside the block. They count from the mean clock arrival at the block's registers, as the block's constraints of each mode set them (``constraints/kauai_dsp_func.sdc``, ``constraints/kauai_dsp_shift.sdc``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode
     - Latest
     - Earliest
   * - ``in_valid``, ``in_tag``, ``in_data``, ``out_ready``
     - ``clk_fab``
     - functional
     - inputs arrive 9.0 ns after the edge
     - inputs change no earlier than the edge
   * - ``in_ready``, ``out_valid``, ``out_data``
     - ``clk_fab``
     - functional
     - outputs are captured 8.0 ns before the next edge
     - outputs are held 0.0 ns after the edge
   * - ``st_*``, ``irq``
     - ``clk_core``
     - functional
     - outputs are captured 4.2 ns before the next edge
     - outputs are held 0.0 ns after the edge
   * - ``scan_in``, ``scan_out`` of chains 0 to 5
     - ``clk_core``
     - shift
     - 10 ns, a quarter of the 40 ns period, each side
     - 0.0 ns
   * - ``scan_in``, ``scan_out`` of chains 6 and 7
     - ``clk_fab``
     - shift
     - 10 ns each side
     - 0.0 ns

In functional mode ``scan_en`` and ``scan_mode`` must be held low. ``out_ready`` drives the load enable of the output registers directly, so it has the same budget as the other inputs.

Views check
-----------

``make views-check`` reads the LEF and the Liberty of each corner back from ``build/views`` (``VIEWS_DIR`` selects another folder) into an OpenROAD session of its own, slow and then fast, with the block instantiated in a generated wrapper whose ports go straight to the block's pins. It fails when a view is missing, a read or the link fails, the LEF and Liberty pins differ, a port belongs to no group, a figure is missing, or a signal pin of the LEF has no antenna figures (an input without gate area, an output without diffusion area). For each group it prints the worst figure that the Liberty gives, its limit and the margin, and it fails on a negative margin, naming the group, figure and port.

The clocks are set as above and reach the block's pins with no latency, so every Liberty figure counts from the clock edge at the pin. Outputs carry 20 fF. The budgets count from the mean register arrival instead, which the Liberty does not carry. The check takes the midpoint L of the shortest and longest clock tree path of the clock in its place, so for a period T, setup uncertainty u and hold uncertainty h:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
   * - input setup
     - at most T - u - latest - L
   * - input hold
     - at most earliest + L - h
   * - clock to output, latest
     - at most T - u - latest + L
   * - clock to output, earliest
     - at least L - earliest + h

The scan groups use the 40 ns shift period. The views are written in the functional mode, but the scan data ports keep their arcs there, through the scan data pins and the last flip-flop of each chain. The true mean register arrival lies within the Liberty's range, so a clock tree with a wide spread between its earliest sink (an SRAM clock pin) and its latest one makes the limits approximate. The block's own sign-off times the ports against the true mean.

Port figures of the release views
---------------------------------

Margins in ns that ``make views-check`` printed on ECO 1's views of the release run R10 (commit 50693c1), the hand-off, the smaller of the two groups where a row names both domains. The base's views passed the same check:

.. list-table::
   :header-rows: 1

   * - Group
     - Figure
     - Slow corner margin
     - Fast corner margin
   * - stream inputs
     - setup, hold
     - 5.657, 0.407
     - 8.727, 0.143
   * - stream outputs
     - clock to output, latest and earliest
     - 10.029, 0.525
     - 10.911, 0.170
   * - status outputs
     - clock to output, latest and earliest
     - 2.090, 1.110
     - 3.206, 0.400
   * - scan in, both domains
     - setup, hold
     - 28.274, 0.562
     - 28.912, 0.189
   * - scan out, both domains
     - clock to output, latest and earliest
     - 26.046, 1.469
     - 28.464, 0.543
   * - clock insertion
     - shortest and longest
     - ``clk_core`` 1.341 to 2.022, ``clk_fab`` 1.315 to 1.505
     - ``clk_core`` 0.619 to 0.904, ``clk_fab`` 0.645 to 0.739

The hold margin at the ports is the input hold row and the earliest clock to output row of each group. The smallest port hold margin is 0.143 ns, on ``in_data[13]`` at the fast corner. ``irq`` is one of the status outputs and is driven by the same register and output cell as in the base. The whole block met hold at the fast corner by +0.052 ns in run R10. Against release 1.3 (R7) the stream inputs' setup margin fell from 6.070 to 5.657 ns at the slow corner and their hold margin rose from 0.118 to 0.143 ns at the fast one.

Fault runs
----------

We tested the check on views of our own, which are not the hand-off views. A copy of the placed database (``build/flow/3_7_place.odb`` of the current flow) had views written by a copy of ``flow/views.tcl`` with placement parasitics in place of the SPEF. That database has no clock tree, and its clock tree paths ran from 0.84 to 12.99 ns on ``clk_core`` at the slow corner, so the check failed on four hold and earliest-output figures at each corner, as it should. A second copy taken through copies of the clock tree and repair stages (``flow/cts.tcl``, ``flow/repair_post_cts.tcl``) gave views on which every group passed at both corners. On those views ``make views-check-faults`` runs the check once with the fast Liberty missing and once with 8.0 ns of the status outputs' 8.333 ns period outside the block, and both failed:

::

   fault missing_view: FAIL .../partial_views/kauai_dsp_fast.lib does not exist
   fault tight_budget: FAIL status outputs: clock to output, max of 3.650 ns at st_pc[4] breaks the budget (at most 1.969 ns)

A third fault, ``no_antenna``, strips every antenna line from a copy of the LEF. On views written from run R5's database with the antenna figures added, all three failed, each with its own message, and they failed the same way on the release run R7's views (``runs/antenna_lef.rst``):

::

   fault missing_view: FAIL .../partial_views/kauai_dsp_fast.lib does not exist
   fault tight_budget: FAIL status outputs: clock to output, max of 3.680 ns at st_pc[6] breaks the budget (at most 1.759 ns)
   fault no_antenna: FAIL clk_core: input without antenna gate area in .../no_antenna_views/kauai_dsp.lef

Antenna data at the pins
========================

Each signal input drives one ``sg13g2_buf_4`` placed next to its pin, fixed and kept from every repair since the clock tree stage, and the clock pins drive the ``sg13g2_buf_16`` roots of the block's trees. Every output is driven by an ``sg13g2_buf_4``. The LEF gives each signal pin its antenna figures, taken from the final database by ``make views``, in the OXIDE1 model and on the pin's layer (Metal2, or Metal3 on the short edges):

.. list-table::
   :header-rows: 1

   * - Pins
     - Cell at the pin
     - ``ANTENNAGATEAREA``
     - ``ANTENNADIFFAREA``
   * - 48 signal inputs (36 on Metal2, 12 on Metal3)
     - ``sg13g2_buf_4``
     - 0.3146 um2
     - none
   * - ``clk_core``, ``clk_fab`` (Metal3)
     - ``sg13g2_buf_16``
     - 1.4508 um2
     - none
   * - 56 outputs (34 on Metal2, 22 on Metal3)
     - ``sg13g2_buf_4``
     - none
     - 1.4136 um2

No input carries an antenna diode of the block. The chip must keep the ratio of its own wire on each input pin to 0.3146 um2 of gate within the kit's antenna rules, or place a diode near the pin. ``make views-check`` reads the LEF back and fails on a signal pin without its figures.

No ``ANTENNAPARTIALMETALAREA`` is given, so the chip's router counts only its own metal to each pin. The block's own antenna check covers the wires inside the outline.

Scan
====

Full scan has eight chains. No chain crosses a clock domain, and the chains of each domain differ in length by at most one flip-flop. The longest chain sets the shift time, 505 cycles at 40 ns in release 1.5 (504 in release 1.4), since the fetch hold adds two core flip-flops.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
   * - 0, 1, 3, 4
     - ``clk_core``
     - 504
   * - 2, 5
     - ``clk_core``
     - 505 (504 in release 1.4)
   * - 6
     - ``clk_fab``
     - 313
   * - 7
     - ``clk_fab``
     - 314

Chain i runs from ``scan_in[i]`` to ``scan_out[i]`` with no inversion on the placed database (section Netlist checks). ``scan_en`` high selects the scan data of every flip-flop and opens every clock gate, and ``scan_mode`` high bypasses the reset synchronizers. The floorplan check holds the chain count, the domains and the lengths (``flow/check_floorplan.tcl``, section scan), and the scan shift simulation below shifts every chain.

Slice placement script
======================

``flow/slices.tcl`` is part of the hand-off. It places 1,153 datapath registers in bit order, in columns under the data output pins of the SRAMs that they exchange data with, and fixes them before global placement, so the placer fills the logic around them. Rows are counted into the channel from the first row clear of the macro's 7.56 um pin halo.

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
     - Under the pins of
     - Columns
     - First row
   * - read capture registers ``u_datapath.u_bank_steer.capture``
     - 192, 32 for each bank
     - each data and coefficient bank
     - ``A_DOUT[0]`` to ``[31]``
     - 0
   * - operation register ``u_sequencer.operation``
     - 64
     - ``u_prog_ram``
     - ``A_DOUT[0]`` to ``[63]``
     - 0
   * - product mantissa ``u_datapath.u_multiplier.c_mantissa``
     - 32
     - ``u_coef_ram0``
     - ``A_DOUT[0]`` to ``[31]``
     - 4
   * - product exponent ``u_datapath.u_multiplier.c_exponent``
     - 8
     - ``u_coef_ram1``
     - ``A_DOUT[0]`` to ``[7]``
     - 4
   * - accumulator n mantissa ``u_datapath.u_accumulator.accumulator[n].mantissa``
     - 4 x 32
     - ``u_coef_ram0``
     - ``A_DOUT[0]`` to ``[31]``
     - 6 + 2n
   * - accumulator n exponent ``u_datapath.u_accumulator.accumulator[n].exponent``
     - 4 x 8
     - ``u_coef_ram1``
     - ``A_DOUT[0]`` to ``[7]``
     - 6 + 2n
   * - pointer registers ``u_datapath.u_address_unit.pointer``
     - 256, 16 pointers of 16 bits
     - ``u_prog_ram``
     - ``A_DOUT[32]`` to ``[63]``
     - 4 to 19, two pointers a row pair
   * - X2 sum ``u_datapath.u_multiplier.x2_sum``
     - 43, weights 5 to 47
     - weight columns
     - product weight 5 to 47
     - 40
   * - X2 carry ``u_datapath.u_multiplier.x2_carry``
     - 42, weights 5 and 7 to 47
     - weight columns
     - product weight 5 to 47
     - 42
   * - X2 exponent and flags ``x2_exponent``, ``x2_zero``, ``x2_saturated``, ``x2_negative``
     - 11
     - ``u_coef_ram1``
     - ``A_DOUT[0]`` to ``[10]``
     - 40
   * - X1 exponent and flags ``x1_exponent``, ``x1_zero``, ``x1_saturated``, ``x1_negative``
     - 11
     - ``u_coef_ram1``
     - ``A_DOUT[0]`` to ``[10]``
     - 42
   * - X1 partial product of Booth digit d ``u_datapath.u_multiplier.x1_partial``
     - 13 x 25, less bits 23 and 24 of digit 12
     - weight columns
     - product weight 2d to 2d + 24
     - 45 + 3d
   * - X1 sign of Booth digit d ``u_datapath.u_multiplier.x1_negative_digit``
     - 11, digits 0 to 10
     - weight columns
     - product weight 2d
     - 48 + 3d, with digit d + 1

Each 40-bit accumulator and the product thus run west to east in bit order, mantissa under ``u_coef_ram0`` and exponent under the first columns of ``u_coef_ram1``. The multiplier's X1 and X2 registers follow the product's weights. Weight w takes the column of product mantissa bit w - 17, which is ``u_coef_ram0`` pin w - 17 from weight 17 and ``u_prog_ram`` pin w + 47 below it, so each partial product bit stands over the carry-save column that adds it and each sum and carry bit over the final adder bit that takes it. The block starts at row 40, so rows 14 to 39 under the coefficient banks and rows 20 to 39 under the pointers stay free for the logic of the accumulate loop and of the address unit. Each Booth digit takes a row pair and leaves the next row free for the tree, and the sign of digit d sits in the rows of digit d + 1, where weight 2d is free. Synthesis drops the constant bits 23 and 24 of the last digit, the signs of digits 11 and 12 and carry bit 6, and the script stops if any group finds a different number of registers. Their tag and accumulator select bits are control and are left to the placer.

Slots
-----

The script finds every register by its instance name (the synthesis suffix stripped) and every macro by name (``u_prog_ram``, ``u_coef_ram0`` and so on, each with its ``u_macro``). For bit b of a group with lowest bit b0, C columns from the first column c0 and first row R0:

- the column is c0 + (b - b0) mod C and the row R0 + 2 ((b - b0) div C), or for a group in weight columns the column of its weight
- the pin ``A_DOUT[column]`` is looked up on the macro, and the slot is centred on it, rounded to the site grid
- even columns take the row and odd columns the next one, because a scan flip-flop (16.8 um) is wider than the pin pitch (11.24 um)
- the register takes the orientation of the row segment that holds it and is fixed (``FIRM``)

The script stops with an error when a group matches a different number of registers than its bits, a macro lacks the pin, a row does not exist, a slot falls outside the rows, or two slots overlap. It writes each register's slot (name, x and y in um) to ``build/flow/3_1_slots.tsv``.

Derivative floorplans
---------------------

Macros, pins and rows are all found by query, so a moved macro takes its registers with it. To place the slices on a derivative floorplan, change ``flow/floorplan.tcl`` and run ``make slices``, which runs the floorplan, scan and power grid stages again on their new keys and then the script on ``build/flow/2_3_pdn.odb``. ``make place`` continues to the placed database. The script takes R0 as pins facing south and every other orientation as pins facing north. That is right for the R0 north row and the MX south row of this floorplan, and for a south macro turned to R180, which still faces north with its pin order reversed. Where the pin order is reversed, the slots follow the pins and the bits run east to west. A north macro mirrored to MY still faces south but is taken as facing north, and the script stops with no row 0, so that test in ``slice_row`` must be extended before such a floorplan. A macro of another size or pin name needs its entries in the slice table changed.

Slot check
----------

The slots section of ``flow/check_floorplan.tcl`` reads ``build/flow/3_1_slots.tsv`` and measures, for every register, the distance from its origin in the checked database (``CHECK_DB``) to its slot. It passes when no register is missing and the worst distance is at most 5 um, and prints the count, the worst distance and its register. The fault ``slot_shift=6`` moves every slot 6 um east and must fail. On the placed database of the current flow it printed ``PASS slots: 712 registers, worst 0.00 um``, and on run F's global placement the fault printed ``FAIL slots: 712 registers, worst 6.00 um`` (``runs/floorplan_check.rst``).

Reference model and testbench
=============================

The reference model (``model/kauai_model.py``) gives the outputs that the RTL must match bit for bit. Its own checks and the generation of the bench cases run from the repository root:

.. list-table::
   :header-rows: 1

   * - Command
     - Does
   * - ``python3 model/test_model.py``
     - the model's directed checks (27 pass)
   * - ``python3 model/gen_cases.py``
     - writes ``tests/cases/NAME.script.hex`` and ``NAME.expect.hex`` for each case, or only the cases named
   * - ``python3 model/gen_cases.py --check``
     - fails if a committed case differs from what the model gives
   * - ``signoff run signoff/kauai_dsp.toml --only bench``
     - the testbench on the RTL in Verilator, one run for each case
   * - ``signoff run signoff/kauai_dsp.toml --only gatesim``
     - every run on the synthesized netlist and on the final netlist that the configuration names, from three random starts and from all ones
   * - ``make ci``
     - the bench with coverage and mutants, the same three on ECO 1's patched copy, then the flow through global placement

Each case is simulated in the model under five host policies, which must all give the same checked outputs: one lets the program run after every word, one queues every word up to the testbench's next wait, and three stop the program at random points. The testbench plays the script on the ports, checks every output word and flag against the expected list and ends each run with ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``workload``
     - a 128-tap FIR on 42 samples with ``out_ready`` high, and the throughput. The case generator also holds each expected output within 1e-5 of a floating-point FIR of its window, relative to the sum of the terms' magnitudes
   * - ``arith``
     - directed and random products and accumulations: zero products, cancellation, the one-place overflow shift, saturation, alignment beyond the mantissa, rounding, overflow and underflow at the store, and the flags
   * - ``address``
     - post-increment and modulo wrap, large lengths, reserved addresses, two accesses on one pointer, forwarding, and every pointer swept through its four accesses
   * - ``conflict``
     - bank conflicts between the accesses of one operation, which stall the tile
   * - ``sequencer``
     - loops, jumps, pause and halt in a long loop, and packets behind a start
   * - ``packets``
     - configuration packets while halted and while running, errors, read-back, halt, continue and start
   * - ``reset_core``
     - core reset in mid-traffic, with a store held on a full output FIFO, a stream-in waiting and a loader write, and what survives it
   * - ``reset_fab``
     - fabric reset in mid-traffic, a result in flight, and packets cut by the reset
   * - ``backpressure``
     - back-to-back results, random ``out_ready``, a stalled sink and gaps on the input

We ran the model checks, ``gen_cases.py --check`` (no case differs) and the bench on the RTL (all nine runs passed in 14 s). The gate-level runs need the final database and were not run for these notes.

Throughput and power
--------------------

The FIR program of the ``workload`` case has four operations: the first product with the loop set up, the accumulate in a loop of 127, the store to the output stream with the jump back, and the jump's delay slot. An output therefore takes 130 issue cycles. The testbench measures it at the port. It opens a window at the ninth output word and closes it at the 38th, with ``in_valid`` and ``out_ready`` held high, and prints ``FIGURE fir128_cycles_per_output`` as the mean spacing of the words in core cycles, rounded. The bench run above gave ``bench_fir128_cycles_per_output=130`` against the specification's 130.

The power check of the sign-off run takes the activity of the same run (the ``[power]`` table of ``signoff/kauai_dsp.toml``, ``workload = "test=workload"``) over the whole run.

Hand-off views
==============

``make views`` writes the views below under ``build/views/``, all from the database after the ECO stage (``build/flow/7_final.odb``). The Liberty models are of the functional mode, written with the block's clock tree propagated, each in a session of its own corner and without the constraints' driving cell, and keep ``VDD`` and ``VSS`` as input pins with no arcs.

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``kauai_dsp.gds``
     - layout
   * - ``kauai_dsp.lef``
     - abstract, pins with their antenna figures, and obstructions
   * - ``kauai_dsp_slow.lib``, ``kauai_dsp_fast.lib``
     - timing models at the slow and fast corners
   * - ``kauai_dsp.v``, ``kauai_dsp_power.v``
     - final netlist without and with supply pins, fill left out
   * - ``kauai_dsp_slow.spef``, ``kauai_dsp_fast.spef``
     - extraction with the block's fill as grounded metal, the capacitance scaled by 1.12 and 0.88 as sign-off scales it
   * - ``kauai_dsp_func.sdc``, ``kauai_dsp_shift.sdc``
     - constraints of the two modes

``make views-check`` reads them back (section Timing at the ports).

ECO 1's views are written the same way into ``build/views/eco1/`` from ECO 1's final database (``build/eco1/7_final.odb``), under the same file names. Its pins and outline are the base's, since ECO 1 changes only Metal1 to Metal3 inside the outline, and its Liberty and SPEF come from ECO 1's own extraction.

Spare cells and ECO 1
=====================

Release 1.4's base carries 56 clusters of spare gates (1,008 cells with their tie cells) on a 150 um grid over the rows, so a later change can be made in metal only. Each cluster holds inverters, NAND, NOR, AND, OR, AOI, OAI, XOR and MUX gates, a buffer and an unconnected antenna diode, all fixed and tied low (see the plan, section Spare cells and ECO 1). There are no spare flip-flops.

Where they are: ``runs/kauai_dsp_spares.png`` shows the clusters over the registers and macros, and ``make spares`` prints each figure from the base's final database. The clusters stand in the channel between the two macro rows, in the rows east of the north macros, at both ends of the south macro row and in the gap between its two pairs of banks. No cluster stands under a macro, a halo or the slot registers' columns, so the registers farthest from a cluster are those packed against the macros, and the distance that a change may need is given in ``runs/eco1.rst`` (section Spares).

How a later metal ECO uses them: each cluster is named ``spare_NN_*`` with the cell's kind as suffix (``inv_0``, ``nand2_1``, ``or2``, ``mux2`` and so on), and each spare input sits on a tie net ``spare_NN_tie_K_low``. A change is made as ECO 1 was (``flow/eco1.tcl``): find the registers by query, take the free spare of the needed kind with the shortest wire, lift its don't-touch, move its inputs from the tie net onto the logic, then route only the touched nets on Metal1 to Metal3 in a scratch session from the DEF with every other net held as special wiring, splice the new wiring back and redo the fill on those layers. The change gets a configuration of its own with a ``[frozen]`` table against the base's final database, as ``signoff/kauai_dsp_eco1.toml`` has. A spare that has been used is no longer tied, so a later ECO finds it taken. ECO 1 used ``spare_30_or2``.

ECO 1 raises ``irq`` on ``st_overflow`` as well (see the interface specification, section ECO 1). It uses one spare ``sg13g2_or2_1`` and changes only Metal1 to Metal3, Via1 and Via2 and the fill on those layers. Cells, pins, the clock tree and every shape on Metal4, Metal5, TopMetal1 and their vias are those of the base, as sign-off's ``frozen`` check of ``kauai_dsp_eco1`` confirms. A chip that ordered release 1.4's base layers takes ECO 1 as new Metal1, Via1, Metal2, Via2 and Metal3 masks. The base's cells are summed in ``eco/base_cells.sha256``, and ECO 1 is only made on a base that matches it.

At the ports ECO 1 changes only what ``irq`` does: it now also rises in the cycle in which ``st_overflow`` is set, and the clear packet and a core reset clear it as before. No port, pin, pin shape, clock or constraint changes. ``irq`` is still driven by the same register through the same output cell, so its timing arc in the views is that of the base up to the extraction of the rerouted Metal1 to Metal3 wires inside the block.

Netlist checks
==============

Two short simulations of the gate-level netlist cover what the sign-off command does not: a shift through every scan chain, and a four-state run in which no control output may be unknown once reset has acted. Both write the netlist out of an OpenROAD database (the placed one by default, the routed one later) and simulate it in Icarus with the kit's cell models and the SRAM models compiled with ``FUNCTIONAL``. Neither target builds the database, and a missing database, a tool error or a log without the testbench's verdict fails the target.

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
   * - ``make check-scan-shift``
     - every scan chain shifts a known pattern on its own clock
   * - ``make check-x``
     - no control output is unknown after reset
   * - ``make check-netlist``
     - both of the above
   * - ``make check-scan-shift-faults``, ``make check-x-faults``, ``make check-netlist-faults``
     - each check once more on a broken netlist, where it must fail

``NETCHECK_DB`` selects the database (default ``build/flow/3_7_place.odb``). Netlists, logs and simulations go to ``build/netcheck/``.

Cell models
-----------

The kit's flip-flop models change Q in the same time step as their clock edge. A flip-flop that sits several buffers or a clock gate further down the clock tree than its neighbour then samples the neighbour's new value and a chain loses bits. We therefore simulate a run-time copy of ``sg13g2_stdcell.v`` in which Q and Q_N have 100 ps of delay. Any delay above zero would serve, and 100 ps is well inside the shortest clock phase. On the placed database, which has no clock tree yet, the unmodified models passed as well. On a database with the clock tree built, they lost bits on chains 2, 3 and 7, and the delayed copy passed.

Scan shift
----------

``scripts/scan_shift.tcl`` traces each chain in the database from ``scan_in[i]`` through the scan data pins (SCD) to ``scan_out[i]``, following buffers, delay cells and inverters on the way. The clock of each flip-flop is traced back to its port through buffers and clock gates. The script fails when:

- a chain is broken, branches, loops or ends at another output
- a chain mixes the two clocks
- a scan flip-flop is on no chain

The lengths, clocks and inversion parity found go to the testbench as plusargs, so no figure is typed in.

``scripts/scan_shift_tb.sv`` holds ``scan_mode`` and ``scan_en`` high and both resets high, and shifts the ``clk_core`` chains with only ``clk_core`` running, then the ``clk_fab`` chains with only ``clk_fab`` running, at the 40 ns shift period. Each chain gets a lone one and a lone zero in 12-bit fields, followed by a pseudo-random sequence seeded by the chain's index and longer than the longest chain. Once a chain has shifted its own length, ``scan_out`` must equal the bit that entered exactly that many cycles earlier. An unknown bit fails, and so does any move of a chain whose clock is stopped.

The faults are made in the netlist that is simulated, while the expected lengths still come from the intact database.

.. list-table::
   :header-rows: 1

   * - Fault
     - Change
     - First failure on the current placed database
   * - ``cut``
     - SCD of the 201st flip-flop of chain 3 left open
     - ``scan_out[3]`` unknown from cycle 504
   * - ``skip``
     - the 101st flip-flop of chain 5 bypassed
     - ``scan_out[5]`` wrong from cycle 509
   * - ``swap``
     - the loads of ``scan_in[0]`` and ``scan_in[1]`` exchanged
     - ``scan_out[0]`` wrong from cycle 528

X check
-------

``scripts/xcheck_tb.sv`` runs the netlist in functional mode (``scan_en`` and ``scan_mode`` low). Every flip-flop and SRAM word starts unknown, as Icarus leaves them. ``clk_core`` runs at 8.333 ns and ``clk_fab`` at 20 ns with a 3.1 ns offset, and both resets are held low for ten fabric cycles, more than the four cycles of the slower clock that the interface specification asks for (section Resets), then released between clock edges. The inputs stay idle (``in_valid`` low, ``out_ready`` high). From the release on, for 600 core cycles, the status outputs and ``irq`` are sampled at every falling edge of ``clk_core``, and ``in_ready`` and ``out_valid`` at every falling edge of ``clk_fab``. Any X or Z fails.

``scripts/xcheck.tcl`` only writes the netlist, or with ``reset_cut`` a copy in which ``rst_core_n`` drives nothing. The second fault holds both resets for two fabric cycles, half the minimum.

Results on the placed database
------------------------------

We ran both checks and both fault sets on a copy of ``build/flow/3_7_place.odb`` of the current flow, which holds 30,843 instances and 3,651 scan flip-flops.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - Bits compared
     - Result
   * - 0 to 5
     - ``clk_core``
     - 504 each
     - 536 each
     - pass
   * - 6
     - ``clk_fab``
     - 313
     - 347
     - pass
   * - 7
     - ``clk_fab``
     - 314
     - 346
     - pass

No chain has an inverter on it. The X check passed with no unknown sample in 599 core and 249 fabric samples, and after 600 core cycles the outputs read ``st_halted`` 1, ``st_pc`` 0, ``in_ready`` 1 and every other control output 0. Every fault failed as expected, ``reset_cut`` with ``st_running`` unknown at the first sample and the short reset with ``st_running`` unknown from the start. ``check-netlist`` took 33 s.

Limits
------

- The shift is checked and capture is not. Whether every flip-flop takes its functional input with ``scan_en`` low is left to the gate-level runs of the testbench.
- Apart from the Q delay both simulations have no delays, so they say nothing about timing.
- The X check sees idle inputs only. The stream and program paths are exercised by the testbench on RTL and by sign-off's gate-level runs.
- The reset handshake registers in ``kauai_reset_control`` have no reset of their own and settle from the reset pins. With both resets held for three fabric cycles the status outputs stay unknown for the first two core cycles after release, and with two or fewer cycles they never become known in this simulation. Four cycles, the specified minimum, passes.
