===============
Back-end runs
===============

The runs below continue the lettering of the placement runs. Each starts
from a placed database of that table. Setup and hold are at the slow and
fast corners with 5% derates and propagated clocks, from the last stage
reached: placement parasitics after the tree, global-route parasitics after
global routing, and sign-off's extraction after a whole run, which takes the
capacitance 12% above nominal at the slow corner. Area is the standard-cell
area without fill, and utilization counts it with the macros over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells, area, utilization
   * - G
     - run E's database, the tree builder's own trees below the 113 gates
     - clock tree, no repair
     - -4.15 ns
     - -418.6 ns
     - -0.80 ns
     -
     -
     -
   * - H
     - run E's database, one scripted level below every gate copy
     - detailed route stopped in its third pass (1,414 violations)
     - -2.07 ns (global route)
     - -799.1 ns
     - +0.04 ns
     - 0
     -
     -
   * - I
     - run F's database, as H, whole sign-off run
     - GDS, sign-off
     - -0.88 ns
     - -71.3 ns
     - +0.052 ns
     - 0
     - 0
     - 33,194, 529,084 um2, 63.7%
   * - J
     - run F's database, as I, with slew, capacitance, setup and hold repaired on the global routes
     - GDS, no sign-off run
     - -0.81 ns (final stage, sign-off's corners)
     - -14.4 ns
     - +0.05 ns
     - 0
     - 0 (router)
     - 33,316, 530,830 um2, 63.8%
   * - K4
     - ECO on run I's database: cell sizes against sign-off's scaled parasitics, every cell free in legalization
     - GDS, sign-off stopped after ``ir``
     - -0.131 ns
     - -0.93 ns
     - +0.05 ns
     - 0
     - 0 (router), 38 Min_Area markers on clock trunks in sign-off's routing check
     - 33,194 cells, 161 sized up
   * - K6
     - as K4, with the clock trunk cells locked and trunk nets kept
     - GDS, sign-off stopped after ``routing``
     - -0.131 ns
     - -0.93 ns
     - +0.05 ns
     - 0
     - 0 (router), 24 open clock trunk nets and 50 markers on them in sign-off's routing check
     - 33,194 cells, 161 sized up
   * - L
     - as J, with the global-route capacitances fitted to run I's extraction and 0.3 ns of setup margin
     - GDS, sign-off
     - -0.082 ns
     - -0.23 ns
     - +0.050 ns
     - 0
     - 0
     - 33,413, 532,673 um2, 63.9%
   * - L2
     - run L rebuilt from a clean build folder (the same scripts, setup margin 0.3 ns at global route)
     - final stage
     - +0.05 ns (final stage, sign-off's corners)
     - 0
     - +0.05 ns
     - 0
     - 0
     - 33,404 instances without fill (7 SRAMs, 32 diodes), 64%
   * - M1
     - ECO on L2: repair against the extraction, placement estimates for changed nets, clock trunk routed again whole
     - routed; sign-off ``routing``, ``parasitics``, ``clocks``, ``slack``, ``electrical`` only
     - +0.053 ns
     - 0
     - +0.050 ns
     - 0
     - 0; sign-off's routing and parasitics checks pass on the trunk
     - one SRAM input at 0.6065 ns against 0.5952 ns
   * - M2
     - as M1, slew margin 40%, antenna diodes taken off nets over eight loads
     - stopped: ``repair_antennas`` crashed (signal 11 in ``RepairAntennas::setDiodeLoc``)
     -
     -
     -
     -
     -
     -
   * - M3
     - as M1, slew margin 40%
     - routed, whole sign-off (``signoff.rst``)
     - +0.02 ns (final stage)
     - 0
     - +0.05 ns
     - 0
     - 0
     - 33,504 instances without fill, 79 buffers added, 33 cells sized, 625 nets routed again
   * - R1
     - a clean clone, ``make gds views`` from an empty build folder at a45ea92, then ``make signoff`` at 59bb513 (no stage input changed between the two)
     - whole sign-off and own checks, SIGNOFF PASS; ``lock`` not compared, as the clone had no copy of the locked files beside it
     - +0.018 ns
     - 0
     - +0.050 ns
     - 0
     - 0
     - 33,497 placed cells, 534,069 um2, 63.9%
   * - R2
     - the release run: R1's clone moved beside the locked files, ``make signoff`` at 27fd0d2 (the views gain the netlist with supply pins, the flow stages are current)
     - whole sign-off and own checks, SIGNOFF PASS, every figure equal to M3's; ``signoff run --release`` after it
     - +0.018 ns
     - 0
     - +0.050 ns
     - 0
     - 0
     - 33,497 placed cells, 534,069 um2, 63.9%
   * - N1
     - as M3, tie cells shared after global placement (``tie_cells.rst``), from global placement on, then a whole sign-off run with ``--record``
     - whole sign-off, SIGNOFF FAIL on ``gatesim`` alone (a bench fault, fixed in 0991145)
     - +0.064 ns
     - 0
     - +0.045 ns
     - 0
     - 0
     - 29,808 placed cells, 507,328 um2
   * - N1b
     - N1's database, the fixed bench, a second whole sign-off run with ``--record``
     - whole sign-off, SIGNOFF PASS, the recorded figures unchanged
     - +0.064 ns
     - 0
     - +0.045 ns
     - 0
     - 0
     - 29,808 placed cells, 507,328 um2, 62.5%
   * - R3
     - the release run of release 1.1: a clean clone beside the locked files, ``.ci/run`` and ``make gds views`` from an empty build folder at 3eab709, then ``make signoff`` at 3d9978d (the flow stages and views current)
     - whole sign-off and own checks, SIGNOFF PASS, every figure equal to N1b's; ``signoff run --release`` after it
     - +0.064 ns
     - 0
     - +0.045 ns
     - 0
     - 0
     - 29,808 placed cells, 507,328 um2, 62.5%
   * - R4
     - a clean clone of 664ad6c beside the locked files, an empty build folder, one ``make signoff`` (2 h 8 min: flow, GDS, views, sign-off and own checks); ``signoff run --release`` after it
     - whole sign-off and own checks, SIGNOFF PASS, every figure equal to N1b's
     - +0.064 ns
     - 0
     - +0.045 ns
     - 0
     - 0
     - 29,808 placed cells, 507,328 um2, 62.5%
   * - N2
     - N1's routed database, the ECO stage again with a setup margin of 0.25 ns for the chip's fill (``fill_margin.rst``)
     - ECO and final extraction (the flow's own reports), 0 router violations, 0 antenna violations
     - +0.14 ns
     - 0
     - +0.05 ns
     - 0
     - 0
     - 29,848 placed cells, 507,845 um2, 62%
   * - R5
     - release 1.2: a clean clone of cc54266 (N2's ECO margin) beside the locked files, an empty build folder, one ``make signoff`` (1 h 50 min); ``--release`` and ``--record`` (R5b) after it on the same build
     - whole sign-off and own checks, SIGNOFF PASS
     - +0.144 ns
     - 0
     - +0.045 ns
     - 0
     - 0
     - 29,848 placed cells, 507,845 um2, 62.5%
   * - E6
     - R5's routed database through the new fill, final and ECO stages: metal fill before the final extraction, which counts it as grounded metal, and buffer chains cut back in the ECO (``fill.rst``, ``buffer_chains.rst``)
     - ECO and final extraction with the fill (the flow's own reports)
     - +0.10 ns
     - 0
     - +0.05 ns
     - 0
     - 0
     -
   * - R6
     - release 1.3 candidate: a clean clone of e7688b4 (fixed input cells, antenna figures in the LEF, buffer chains cut back at global route and in the ECO, fill in the block) beside the locked files, an empty build folder, one ``make signoff``
     - whole sign-off: SIGNOFF FAIL on ``grid`` and ``ir``, the 48 input cells' supply pins on no net, and on ``record`` (``excepted_endpoints``)
     - +0.121 ns
     - 0
     - +0.048 ns
     - 0
     - 0
     - 29,828 placed cells, 507,988 um2, 62.5%
   * - R7
     - release 1.3: a clean clone of 518fedf (R6 with the input cells' supply pins connected) beside the locked files, moved forward to 24ef667 (documents and one recorded figure) while its flow ran, an empty build folder, one ``make signoff`` (2 h 4 min); ``--release`` and ``--record`` (R7b) beside it on the same build
     - whole sign-off and own checks, SIGNOFF PASS
     - +0.121 ns
     - 0
     - +0.048 ns
     - 0
     - 0
     - 29,828 placed cells, 507,988 um2, 62.5%

   * - S1
     - release 1.4 trial (9d4908e): 56 spare clusters after global placement, no margin; ECO 1 on it with the go/no-go bar set aside
     - whole flow, ECO 1, sign-off of ECO 1 (second run after renaming the tie nets)
     - +0.027 ns (sign-off), -0.03 ns with fill
     - 0
     - +0.044 ns
     - 0
     - 0
     - 30,881 placed cells with 1,008 spares, 517,385 um2
   * - S2
     - 6eb6569: tie nets renamed, the flow times the paths into ``st_overflow`` D to 7.9 ns
     - whole flow, ECO 1, ``--record --only`` of the base
     - -0.088 ns (sign-off), -0.16 ns with fill
     - -0.47 ns
     - +0.058 ns
     - 0
     - not run
     - 31,112 placed cells, 521,070 um2
   * - R8
     - release 1.4 run: a clean clone of 6eb6569 (with c79fd02, acb0fb6 and e5e9768 pulled in before ECO 1), an empty build folder, one ``make signoff``
     - whole sign-off of both levels, SIGNOFF FAIL (slack, record); own checks afterwards
     - -0.088 ns
     - -0.47 ns
     - +0.058 ns
     - 0
     - 0
     - 31,112 placed cells, 521,070 um2, 63.2%
   * - S3
     - second ECO round on S2's base (a53e590)
     - ECO round, extraction, sign-off ``--only slack``
     - -0.003 ns (sign-off), -0.05 ns with fill
     - -0.003 ns
     - +0.058 ns
     - 0
     - not run
     - 
   * - S3b
     - a third round on S3
     - ECO round, extraction
     - -0.07 ns with fill
     - -0.28 ns with fill
     - 
     - 0
     - not run
     - 
   * - S4
     - second round on S1's base (no margin)
     - ECO round, extraction, sign-off ``--only slack``, ECO 1's go/no-go
     - +0.183 ns (sign-off), +0.13 ns with fill; ECO 1 NO GO (0.020 ns projected)
     - 0
     - +0.044 ns
     - 0
     - not run
     - 
   * - S5
     - a53e590 with a 0.25 ns margin at ``st_overflow`` D (8.08 ns), from the floorplan on
     - whole base flow with two ECO rounds, sign-off ``--only slack``, fill timing (func), ECO 1's go/no-go, ECO 1 with its GDS and views, ``--record --only`` of the figure groups at both levels; a whole sign-off of both levels, stopped by a restart of the machine before DRC, ``slack`` and the gate-level runs ended (every check that had ended passed)
     - +0.305 ns (sign-off), +0.231 ns with fill; ECO 1 GO (0.387 ns projected)
     - 0
     - +0.052 ns
     - 0
     - not reached
     - 30,824 placed cells, 515,328 um2, 62.9%
   * - R9
     - release 1.4 run: a clean clone of 788d3d4, an empty build folder, one ``make signoff``
     - stopped in detailed routing by the restart of the machine, no result
     - 
     - 
     - 
     - 
     - 
     - 
   * - R10
     - release 1.4 run: a clean clone of 50693c1, an empty build folder, one ``make signoff``, not moved during the run
     - whole sign-off of both levels, SIGNOFF PASS at both, every own check passed; ``--release`` PASS at both; ``--record`` PASS at both from two more clones (R10b, R10c), the record unchanged
     - +0.305 ns (sign-off), +0.231 ns with fill
     - 0
     - +0.052 ns
     - 0
     - 0
     - 30,824 placed cells (29,816 without spares), 515,328 um2, 62.9%
   * - T1
     - release 1.5 trial at 03cb01f: fetch hold, clock groups from enable slack, leaves sized to their load, power recovery at global route
     - stopped in detailed routing once T2 was started; its global route showed the power recovery's slew misses (up to 1.8 ns at SRAM pins)
     - +0.152 ns after recovery (global route)
     - 
     - 
     - 0
     - 
     - 686 core and fabric gate copies, leaf buffers 79 ``_2``, 202 ``_4``, 596 ``_8``
   * - T2
     - T1 with slew and capacitance repaired after the recovery (e8c9a7e, then ECO 1's findings and the second ECO round's GRT-0703 handling, 8d0c9ff)
     - whole base flow, ECO 1 with GDS and views, sign-off ``--only power,clocks,slack,goals,electrical`` and ``--record --only`` of the figure groups at both levels; ``make abstract-compare`` failed (87 of 106 pins moved)
     - +0.273 ns (sign-off)
     - 0
     - +0.056 ns
     - 0
     - not run
     - 28.997 mW; 92,421 instances; ECO 1 GO (+0.223 ns projected)
   * - T3
     - T2 with the signal pins placed from release 1.4's abstract (bf7ff7b)
     - whole base flow; ECO 1's go/no-go NO GO (old ``irq`` path +0.043 ns projected against 0.05 ns); whole sign-off of the base with ``--record`` from a second clone, and the base's own checks
     - +0.355 ns (sign-off), +0.228 ns with fill
     - 0
     - +0.054 ns
     - 0
     - 0
     - 28.528 mW, SIGNOFF PASS on the base; 30,633 placed cells; 91,470 instances; 106 pins equal to release 1.4's
   * - T4
     - T3 with a spare cluster at the status flags (1a8b075)
     - whole base flow (+0.26 ns with fill at the last stage), base cell sum, ECO 1's go/no-go GO (``spare_57_or2``, +0.464 ns projected); ECO 1 made, ``irq`` D +0.274 ns with fill after the route; no sign-off
     - 
     - 
     - 
     - 
     - 
     - 58 clusters, 1,044 spare cells on the placed database
   * - T5
     - the reset fix and the multiplier's X1 and X2 registers in weight columns (1,153 slots), global route with a 5% Metal5 margin (87a25f1; documents to 8403a08)
     - whole base flow to the final database; sign-off ``--only size,placement,routing,power,slack,clocks,corners,parasitics,electrical``: SIGNOFF FAIL on ``slack`` alone; a release run of 8403a08 was started beside it and stopped in its detailed routing once T5's setup was known
     - -0.474 ns (sign-off), 112 endpoints
     - 11.07 ns
     - +0.060 ns
     - 0
     - 
     - 29.998 mW; 22,373 cells without buffers and ties; port skew 0.147 ns (core) and 0.181 ns (fabric), clock slew 74.5 ps; slots 1,153 at 0.00 um on the placed database
   * - T6
     - T5's RTL with the old slice table (712 slots) and the 15% Metal5 margin (4ef9b17), to tell the slots' share of T5's loss
     - global route (+0.302 ns after the setup repairs, +0.153 ns after power recovery, 11 extra iterations); detailed routing was cut off by the end of the session, and the build did not survive
     - +0.153 ns (global route)
     -
     -
     - 0
     -
     -
   * - T7
     - T5's table with the X1 and X2 block 20 rows deeper (X2 from row 40, Booth digits from row 45), 5% Metal5 margin; a commit of a scratch clone, not on main
     - global placement 0.00 ns, nothing to repair at placement; global route +0.222 ns after the setup repairs (47 endpoints under the 0.3 ns margin, worst ``accumulator[3].mantissa[10]``), +0.112 ns at ``u_store.w_data[24]`` after power recovery; detailed routing cut off by the end of the session, and the build did not survive
     - +0.112 ns (global route)
     -
     -
     - 0
     -
     -
   * - T8
     - T7's slice table on main (4429ffa), with the ECO stage's first round keeping its moves on GRT-0703 (88afb02); an empty build folder
     - whole base flow, base cell sum, ECO 1's go/no-go GO (``spare_57_or2``), ECO 1, GDS and views; ``signoff run --record`` of both levels, stopped after its ``routing`` group once ``structure`` had failed at both levels on two buffers that the stopped repair had left with no signal pin connected (``wire17657``, ``wire17671``)
     - +0.21 ns with fill (flow)
     - 0
     - +0.08 ns
     - 0
     -
     - slots 1,153 at 0.00 um; 32,102 cells; every sign-off group that ran before it was stopped passed but ``structure``, ``slack`` 30 of 30 among them
   * - T9
     - T8 with the ECO stage's cleanup after a stopped repair (850f95b); T8's build folder from the ECO stage on
     - ECO stage, base cell sum (af55c23), ECO 1's go/no-go GO (``spare_57_or2``, +0.360 ns projected), ECO 1, GDS and views; ``signoff run --record --only`` of the groups that give the record's figures at both levels (b5d7698); ``signoff run --release`` of both levels
     - +0.292 ns (sign-off), +0.22 ns with fill (flow)
     - 0
     - +0.055 ns
     - 0
     - 0 (main rules)
     - 30.262 mW; 32,100 placed cells; cell area 526,675 um2; wire 2,775,972 um; port skew 0.148 ns, clock slew 45 ps
   * - R12
     - release 1.5: a clean clone of 850f95b beside the locked files, an empty build folder, one ``make signoff``; moved forward to af55c23 (cell sum) and b5d7698 (record) during its flow
     - whole flow of both levels and sign-off: SIGNOFF PASS at both levels with the kit's extra DRC rules; own checks passed, ``abstract-compare`` and ``spares-check`` by hand after the run, whose base checks had been stopped (``signoff.rst``)
     - +0.292 ns (sign-off), +0.221 ns with fill
     - 0
     - +0.055 ns
     - 0
     - 0
     - 30.262 mW; 32,100 cells; slots 1,153 at 0.00 um; IR drop 0.123%; figures equal to T9

Records: ``clock_tree_gates.rst`` (G, H), ``first_signoff.rst`` (I),
``eco.rst`` (K1 to K6, M1 to M3), ``tie_cells.rst`` (N1), ``wire_parasitics.rst`` (J, L, L2),
``correlation.rst`` (L2), ``signoff.rst`` (M3, R1, R2, N1, N1b, R3, R4, R5, R5b), ``slots.rst`` (R2, R3, R5), ``fill_margin.rst`` (N2, R5), ``density.rst`` (R4, R5), ``buffer_chains.rst`` and ``fill.rst`` (E6, R6), ``antenna_lef.rst`` (R7), ``signoff.rst`` and ``fill_margin.rst`` also R6 and R7, ``eco1.rst`` (S1 to S5, R8, R10), ``signoff.rst`` also R8 to R10, T2 and T3, ``power.rst`` (T2), ``eco1.rst`` (T2 to T4), ``slots.rst`` and ``signoff.rst`` also T5 to T9, ``eco1.rst`` also T9 and R12, ``signoff.rst`` also R12, ``reset.rst`` (the reset bench).
