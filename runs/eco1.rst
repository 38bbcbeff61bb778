=====================================
Spare cells and ECO 1
=====================================

Release 1.4 adds spare cells to the base and makes ECO 1 on them in metal only (see the plan, section Spare cells and ECO 1). The runs below decided its shape. S1 built the first base with spares and took ECO 1 through sign-off as a trial. A what-if on release 1.3's database showed that ECO 1 would not fit there, which led to the base margin at the ``st_overflow`` D pin. S2 built a base with a larger margin, which the release run R8 rebuilt and which missed setup. A second ECO round and a smaller margin gave the final base, S5, whose cell sum was committed, and the release run R10 rebuilt it and signed off both levels (``signoff.rst``).

Spares
======

S1 (commit 9d4908e) placed 56 clusters on the 150 um grid, 1,008 cells with their 224 tie cells. 24 grid points fall under macros, their halos or the slot registers and got no cluster. The plan had estimated about 40 clusters and 680 cells, because it counted the channel only, but the rows east of the coefficient banks and west of the data banks take clusters too.

::

   spare cluster 00 at (74.40, 83.16) um, 26 inputs tied
   ...
   spare cluster 55 at (2324.16, 684.18) um, 26 inputs tied
   spare cells: 56 clusters, 1008 cells, 24 grid points without a cluster

The release run R10 (``signoff.rst``) placed the same 56 clusters. ``make spares`` (``flow/spares.tcl`` and ``flow/spares.py``) read R10's final database and drew ``kauai_dsp_spares.png``: the clusters in red, drawn 12 um larger on each side than their cells so that they show at this scale, the 3,651 registers in blue and the seven macros in grey.

::

   spares: 56 clusters, 1008 cells, 18 cells a cluster
   spares: 3651 registers, the farthest 257.25 um (Manhattan) from cluster 25: u_sequencer.operation\[48\]$_DFF_P_
   spares: registers by distance to the nearest cluster: up to 50 um 1260, up to 100 um 1839, up to 150 um 433, up to 200 um 81, over 200 um 38

.. image:: kauai_dsp_spares.png
   :width: 640
   :alt: spare clusters of R10's base over its registers and macros

A register's distance is the Manhattan distance from its centre to the nearest point of its nearest cluster's box, the least wire that a change at that register would add. The 38 registers over 200 um all lie between x = 548 and 639 um and y = 531 and 588 um, in the columns of slot registers under the north macros (the farthest is one of the sequencer's operation registers), where no cluster may stand.

Against release 1.3 (R7), both from an empty build folder and both by sign-off's extraction unless stated:

.. list-table::
   :header-rows: 1

   * - Figure
     - R7, release 1.3, no spares
     - R10, release 1.4 base, spares
   * - setup, slow corner
     - +0.121 ns
     - +0.305 ns
   * - setup with the fill as grounded metal (``make fill-timing``, func)
     - +0.073 ns
     - +0.231 ns
   * - hold, fast corner
     - +0.048 ns
     - +0.052 ns
   * - placed cells (size check)
     - 29,828
     - 30,824, of which 1,008 spares (29,816 without them)
   * - cell area
     - 507,988 um2
     - 515,328 um2
   * - utilization, cells and macros over the core
     - 62.5%
     - 62.9%
   * - wire length
     - 2,329,699 um
     - 2,319,610 um
   * - power, FIR workload, typical corner
     - 36.02 mW
     - 35.80 mW
   * - slot registers, worst distance from the slot
     - 0.00 um
     - 0.00 um

Setup gained from the second ECO round, not from the spares (``Second ECO round`` below). The spares cost 1,008 cells and about 7,300 um2 of area. They take no routing resource, since every input sits on a short tie net and every output is open.

Go or no-go on release 1.3
==========================

The ECO script's checks were run on R7's final database, with an ``sg13g2_or2_1`` placed by hand where the nearest cluster would stand, 75 um west of the status registers. ``irq`` and ``st_overflow`` share the gate ``u_status.u_flag_gate.u_cell``. The slack at ``st_overflow``'s D pin was 0.261 ns with the fill extracted as grounded metal, and the change would have cost it far more at the ``irq`` D pin:

::

   ECO1 slack with fill: 1.382 ns at u_status.irq$_SDFF_PN0_/D
   ECO1 slack with fill: 0.261 ns at u_status.st_overflow$_SDFF_PN0_/D
   ECO1 what-if at u_status.irq$_SDFF_PN0_/D: 1.477 ns estimated cost, -0.095 ns projected with fill (bar 0.05 ns)
   ECO1 what-if at u_status.st_overflow$_SDFF_PN0_/D: 0.124 ns estimated cost, 0.137 ns projected with fill (bar 0.05 ns)
   ECO1 NO GO: the projected slack is under the bar

The path into ``st_overflow`` comes from the accumulate stage through the saturation logic and reaches the D pin at 9.50 ns against 9.76 ns required. The or2 and about 150 um of new wire on its input and output add about 0.35 ns, as the review had estimated (DR12). The base flow therefore times the paths into that pin to 7.9 ns, 0.43 ns under the period (``flow/load.tcl``). Sign-off times them to the period as before.

Trial on S1
===========

ECO 1 ran on S1's final database with the go/no-go bar set aside in a scratch copy of the script, to try the edit, the scratch route, the splice and sign-off before the base was final. It took ``spare_30_or2``, 196 um of Manhattan wire from the three pins, and routed four nets on Metal1 to Metal3 (the old ``irq`` D net 69 um, the ``st_overflow`` D net 78 um, the new ``irq`` D net 72 um, and the tie net 13 um). The scratch route held 30,089 nets as special wiring and ended with no violation. 171,858 fill shapes on Metal1 to Metal3 were taken out and 171,844 put back.

Its first sign-off failed equivalence, crossings, power, IR drop, the gate-level runs and the parasitics check, all on one fault of the base: each spare tie net had its tie cell's name, and sign-off's netlist reader stops on that::

   ERROR rtl          0 of 1 items passed, 30 s
           error run: yosys exited with 1: .../layout/final.v:103211: ERROR: Cannot add cell `\spare_00_tie_0' because a signal with the same name was already created at .../layout/final.v:28454.7-28454.21!

The tie nets now end in ``_low`` (commit 6eb6569). A release run then under way at 24c4b72 was stopped at its global route. With the nets renamed in S1's two databases, the second sign-off of ECO 1 passed 29 checks, DRC, LVS and ``frozen`` among them, with every held layer unchanged. It failed two. ``record`` had no row for ``kauai_dsp_eco1``, and the goal ``nets_rerouted`` read 5 against the bound of 4 set then. The DEFs differ in the four touched nets and in 14 fill shapes on Metal1 to Metal3, so the bound is now 5. After the route the ``irq`` D pin kept +0.06 ns with fill against +0.154 ns projected, and ``st_overflow`` kept +0.30 ns against +0.306 ns.

Final base S2
=============

S2 (commit 6eb6569) is the base with the margin. Its cell sum (91,650 instances) was committed as c79fd02 before the release run reached ECO 1. On it the script first stopped:

::

   ECO1 slack with fill: 1.018 ns at u_status.irq$_SDFF_PN0_/D
   ECO1 slack with fill: 0.687 ns at u_status.st_overflow$_SDFF_PN0_/D
   ECO1 spare: spare_31_or2, 253.1 um of Manhattan wire
   ECO1 what-if at u_status.irq$_SDFF_PN0_/D: 0.982 ns estimated cost, 0.036 ns projected with fill (bar 0.05 ns)
   ECO1 NO GO: the projected slack is under the bar

That figure was wrong. It took the change of the worst slack at the ``irq`` D pin from before to after the edit and set it against ``irq``'s slack with fill, but after the edit the worst path into ``irq`` is the ``st_overflow`` path through the spare's B pin, whose own slack with fill is 0.687 ns. The placement estimate of the old path also read 0.6 ns better than the extraction. The what-if now estimates each path separately against the slack with fill of the register where it starts to matter (commit e5e9768):

::

   ECO1 what-if, old irq path through spare_31_or2/A: 0.334 ns estimated cost, 0.684 ns projected with fill (bar 0.05 ns)
   ECO1 what-if, st_overflow path through spare_31_or2/B into irq: 0.369 ns estimated cost, 0.318 ns projected with fill (bar 0.05 ns)
   ECO1 what-if, st_overflow path: 0.109 ns estimated cost, 0.578 ns projected with fill (bar 0.05 ns)
   ECO1 GO: every projected slack is above the bar

The new path costs 0.369 ns, as the review had estimated. After the route, with fill, ``irq`` keeps +0.26 ns and ``st_overflow`` +0.55 ns. The projection was 0.06 ns optimistic on the new path, as on S1, which the 0.05 ns bar does not fully cover.

.. list-table::
   :header-rows: 1

   * - Figure
     - S1 (no margin)
     - S2 (margin)
   * - spare taken, wire
     - ``spare_30_or2``, 196 um
     - ``spare_31_or2``, 253 um
   * - ``st_overflow`` D slack with fill, before
     - +0.418 ns
     - +0.687 ns
   * - new path into ``irq``, projected / after route, with fill
     - +0.154 ns (old figure) / +0.06 ns
     - +0.318 ns / +0.26 ns
   * - nets routed again
     - 4
     - 4
   * - fill shapes on Metal1 to Metal3, out / back
     - 171,858 / 171,844
     - 169,888 / 169,872

Release run R8
==============

R8 (``signoff.rst``) rebuilt S2's base from an empty build folder, and the base check, the cone proof and the go/no-go gave the same figures as on S2. ECO 1 took ``spare_31_or2`` and routed the same four nets. Sign-off of ``kauai_dsp_eco1`` passed ``frozen`` (13 items, every held layer unchanged), ``goals`` (no cell added, removed, moved or resized, 5 nets rerouted against the bound of 5), equivalence with the resynthesized copy, the twelve bench runs on RTL and both netlists, DRC and LVS. Both levels failed ``slack`` on the base's accumulate loop (-0.088 ns) and ``record``.

The own checks were run on R8's build afterwards, by the targets that ``make signoff`` calls, with the same arguments:

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ECO 1
   * - floorplan, scan, slot and size targets
     - pass, 31,112 cells (+3.7%)
     - pass, 31,112 cells (+3.7%)
   * - scan shift, four-state reset
     - pass
     - pass
   * - views read back at both corners, antenna figures
     - pass, 106 of 106 pins
     - pass, 106 of 106 pins
   * - fill timing, func
     - **fail**, setup -0.157 ns, hold +0.063 ns
     - **fail**, setup -0.157 ns, hold +0.063 ns
   * - fill timing, shift
     - setup +5.619 ns, hold +0.063 ns
     - setup +5.619 ns, hold +0.063 ns
   * - buffer chains
     - pass, 0 delay-only chains
     - pass, 0 delay-only chains
   * - density
     - pass, Activ 36.17%, Metal1 to Metal5 36.48% to 38.58%, TopMetal1 36.01%
     - pass, the same figures to two decimals

Second ECO round
================

The flow's ECO repairs against the final extraction with fill, then routes the nets that it changed. Its own estimate of those nets fell short of the next extraction: on S2 the round ended at -0.04 ns by its estimate and -0.16 ns extracted. A second round on the first round's extraction was tried on copies of the final databases (``flow/eco2.tcl``, ``flow/eco_extract.tcl``):

.. list-table::
   :header-rows: 1

   * - Run
     - Base
     - With fill, after
     - Sign-off's extraction
     - ECO 1 go/no-go, new path
   * - S2, one round
     - margin 0.43 ns
     - -0.16 ns
     - -0.088 ns (R8)
     - GO, +0.318 ns
   * - S3, two rounds
     - margin 0.43 ns
     - -0.05 ns
     - -0.003 ns, one endpoint
     - GO, +0.330 ns
   * - S3b, three rounds
     - margin 0.43 ns
     - -0.07 ns
     - not run
     - not run
   * - S1, one round
     - no margin
     - -0.03 ns
     - +0.027 ns (with ECO 1)
     - GO, +0.06 ns after route (old figure)
   * - S4, two rounds
     - no margin
     - +0.13 ns
     - +0.183 ns
     - **NO GO**, +0.020 ns
   * - S5, two rounds
     - margin 0.25 ns
     - +0.231 ns
     - +0.305 ns
     - GO, +0.387 ns

A third round lost ground, so the flow keeps two (commit a53e590). The second round took 0.085 ns from the ``st_overflow`` D pin on S1's base, which is why S4 has no room for ECO 1. With the 0.43 ns margin it closed the base to within 3 ps, but not to zero.

S5 then built the base from the floorplan on with a 0.25 ns margin (the flow times the paths into ``st_overflow`` D to 8.08 ns) and two rounds. It meets both bars:

::

   figures: period_ns=8.333 setup_slack_ns=0.30544 hold_slack_ns=0.051823
   FILL TIMING func: setup 0.231 ns (slow) at u_datapath.u_multiplier.c_mantissa[26]$_SDFF_PP0_/D, hold 0.059 ns (fast) at u_prog_ram.u_macro/A_DIN[10]
   ECO1 spare: spare_30_or2, 107.8 um of Manhattan wire
   ECO1 what-if, st_overflow path through spare_30_or2/B into irq: 0.238 ns estimated cost, 0.387 ns projected with fill (bar 0.05 ns)
   ECO1 GO: every projected slack is above the bar

This is the current flow, and ``eco/base_cells.sha256`` holds S5's base (91,429 instances). On S5 sign-off's ``slack`` (with the stale pending row as its only failure), fill timing in func mode and the go/no-go were run first. ECO 1 was then made on S5's base by the flow's own targets (its edit took ``spare_30_or2``), with its GDS and views, and sign-off was run with ``--record`` on both levels, restricted by ``--only`` to the groups that make the figures (bench, size, placement, routing, power, slack, sdc, constrained, exceptions, record). Those rows are the committed ``runs/signoff.csv`` (commit 788d3d4) until a release run renews them.

A whole sign-off of both levels on S5's build was then started, but a restart of the machine stopped it and took the build folder with it. By then ``size``, ``bench``, ``structure``, ``placement``, ``constrained``, ``clocks``, ``exceptions``, ``sdc``, ``power``, ``ir``, ``rtl``, ``lvs`` and ``routing`` had passed on both levels, and ``frozen`` (13 of 13) on ECO 1. DRC, ``slack``, the gate-level runs, equivalence, ``goals``, ``faults`` and ``record`` had not ended, and the own checks had not started. These figures were read off the run's console before the restart; its logs are lost.

Release run R10
===============

R10 (``signoff.rst``) rebuilt S5's base from an empty build folder. The base matched S5's cell sum, the cone proof passed, and the go/no-go, on the base's final database before any edit, read:

::

   ECO1 registers: u_status.irq$_SDFF_PN0_ (D on _00488_), u_status.st_overflow$_SDFF_PN0_ (D on _00489_)
   ECO1 GO clock gate: both registers are clocked by u_status.u_flag_gate.u_cell
   ECO1 slack with fill: 1.191 ns at u_status.irq$_SDFF_PN0_/D
   ECO1 slack with fill: 0.625 ns at u_status.st_overflow$_SDFF_PN0_/D
   ECO1 spare: spare_30_or2, 107.8 um of Manhattan wire
   ECO1 what-if, old irq path through spare_30_or2/A: 0.190 ns estimated cost, 1.001 ns projected with fill (bar 0.05 ns)
   ECO1 what-if, st_overflow path through spare_30_or2/B into irq: 0.238 ns estimated cost, 0.387 ns projected with fill (bar 0.05 ns)
   ECO1 what-if, st_overflow path: 0.078 ns estimated cost, 0.547 ns projected with fill (bar 0.05 ns)
   ECO1 GO: every projected slack is above the bar

The edit took ``spare_30_or2`` (``sg13g2_or2_1``): both its inputs left the tie net ``spare_30_tie_1_low``, its A pin for the old ``irq`` D net ``_00488_`` and its B pin for the ``st_overflow`` D net ``_00489_``, and its output drives the new net ``eco1_irq_next`` into the ``irq`` D pin. The scratch route held 30,274 nets as special wiring and ended with no violation:

::

   ECO1 routed _00488_: 26.6 um of wire on Metal1, Metal2, Metal3, Via1, Via2
   ECO1 routed _00489_: 62.1 um of wire on Metal1, Metal2, Metal3, Via1, Via2
   ECO1 routed eco1_irq_next: 42.6 um of wire on Metal1, Metal2, Metal3, Via1, Via2
   ECO1 routed spare_30_tie_1_low: 17.1 um of wire on Metal1, Metal2, Metal3, Via1, Via2
   ECO1 fill: 173379 shapes removed on Metal1 to Metal3
   ECO1 fill: 173377 shapes put back on Metal1 to Metal3

Sign-off's ``frozen`` and ``goals`` of ``kauai_dsp_eco1`` read, against the base's final database:

.. list-table::
   :header-rows: 1

   * - Item
     - R10
   * - ports, pins, pin order, outline, clock tree, placement, base layers
     - 0 changes each
   * - Metal4, Via4, Metal5, TopVia1, TopMetal1, Via3
     - 0 changes each
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0 (goals at most 0)
   * - nets rerouted
     - 5 (goal at most 5)
   * - wire length
     - 2,319,710 um against the base's 2,319,610 um

The ``irq`` and ``st_overflow`` D pins before the edit (the base's final database) and after it (ECO 1's final database). Sign-off's figures come from the ``sta.tsv`` files of its ``func`` runs. The figures with fill came from a scratch session with the setup of ``scripts/fill_timing.tcl`` (fill grounded, func mode) on each database, and ``make eco1-pins`` now gives the same four figures on R10's databases (``Net count, projection and D pins`` below):

.. list-table::
   :header-rows: 1

   * - Pin, figure
     - base
     - ECO 1
   * - ``irq`` D, setup at the slow corner, sign-off
     - +1.280 ns, from ``u_bank_steer.served_slot[0]``
     - +0.432 ns, from ``accumulator[3].exponent[1]`` through the spare's B pin
   * - ``irq`` D, setup at the slow corner, with fill
     - +1.191 ns
     - +0.366 ns (projected +0.387 ns)
   * - ``irq`` D, hold at the fast corner, sign-off
     - +0.293 ns
     - +0.355 ns
   * - ``st_overflow`` D, setup at the slow corner, sign-off
     - +0.685 ns
     - +0.591 ns
   * - ``st_overflow`` D, setup at the slow corner, with fill
     - +0.625 ns
     - +0.528 ns (projected +0.547 ns)
   * - ``st_overflow`` D, hold at the fast corner, sign-off
     - +0.293 ns
     - +0.327 ns

The projection was 0.021 ns optimistic on the new path, inside the 0.05 ns bar this time; on S1 and S2 it was 0.06 ns optimistic. The block's worst setup and hold paths lie elsewhere and did not move.

The own checks after sign-off, by the targets that ``make signoff`` calls:

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ECO 1
   * - floorplan, scan, slot and size targets
     - pass, 30,824 cells (+2.7%), slots 0.00 um
     - pass, 30,824 cells (+2.7%), slots 0.00 um
   * - scan shift, four-state reset
     - pass
     - pass
   * - views read back at both corners, antenna figures
     - pass, 106 of 106 pins
     - pass, 106 of 106 pins
   * - fill timing, func
     - pass, setup +0.231 ns, hold +0.059 ns
     - pass, setup +0.231 ns, hold +0.059 ns
   * - fill timing, shift
     - pass, setup +5.462 ns, hold +0.059 ns
     - pass, setup +5.462 ns, hold +0.059 ns
   * - buffer chains
     - pass, 0 delay-only chains
     - pass, 0 delay-only chains
   * - density
     - pass, Activ 36.10%, Metal1 to Metal5 36.47% to 39.24%, TopMetal1 36.01%
     - pass, the same figures to two decimals

Net count, projection and D pins
================================

Three questions that R10 left open were settled on a copy of R10's build. Only ECO 1 was made again (``make eco1``), by the changed ``flow/eco1.tcl``, and its final DEF is byte for byte the same as R10's.

The fifth net
-------------

Sign-off's ``frozen`` counts as rerouted every net whose wiring differs on any layer, and it reads the fill of every layer as one more net, named ``fill``. Between R10's base and ECO 1 the DEFs differ in the four touched nets and in the fill on Metal2 and Metal3, where 14 base shapes went and 12 new ones came. The fill is the fifth net. The ECO has to touch it: 11 of the 14 shapes lay under the new wiring of ``_00489_``, ``_00488_`` and ``eco1_irq_next``, and the others within a few hundred nanometres of it, so no route of these nets could keep the base's fill.

``flow/eco1.tcl`` now writes the nets that it routes, each with its part, and the fill when it changed, to ``build/eco1/eco1_nets.txt``:

::

   ECO1 fill change: 14 base shapes gone, 12 new, 11 of the gone under the new wiring
   ECO1 nets for sign-off's count: 5 (build/eco1/eco1_nets.txt)
   _00488_              old irq D net
   _00489_              st_overflow D net
   eco1_irq_next        new irq D net
   spare_30_tie_1_low   tie net left by spare_30_or2
   fill                 fill on Metal1 to Metal3, 14 base shapes gone (11 under the new wiring), 12 new

The bound of ``nets_rerouted`` stays at 5, now as the length of this list, with its reason in ``signoff/kauai_dsp_eco1.toml``. ``make eco1-nets`` compares the two and runs in ``signoff-eco1``. A spare whose two inputs sat on two tie nets would make the list six long, and the check would then fail until the bound follows. Sign-off's ``--only frozen,goals`` on this build read:

::

   PASS  frozen       13 of 13 items passed, 87 s
           pass nets_rerouted: 5 (at most 5)
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=5

Its ``goals`` group failed only on the three locked goals whose figures come from groups that ``--only`` left out (``die_area_um2``, ``macro_area_um2``, ``bench_fir128_cycles_per_output``).

The projection
--------------

The go/no-go estimated the cost of the change with the platform's wire values, which are nominal, and took it off the slack with fill, which is timed on the extraction scaled by 1.12 at the slow corner. The new and changed nets were also estimated as Manhattan trees, while routed wires run longer. The estimate's slow-corner wire values now carry both: the 1.12 scaling of the capacitance, and a detour factor applied to resistance and capacitance, taken on the base as the ratio of routed to Manhattan length over its two-pin signal nets of 20 to 200 um. On R10's base:

::

   ECO1 detour: 1.041, routed over Manhattan length of 3079 two-pin nets
   ECO1 what-if, old irq path through spare_30_or2/A: 0.203 ns estimated cost, 0.988 ns projected with fill (bar 0.05 ns)
   ECO1 what-if, st_overflow path through spare_30_or2/B into irq: 0.260 ns estimated cost, 0.366 ns projected with fill (bar 0.05 ns)
   ECO1 what-if, st_overflow path: 0.091 ns estimated cost, 0.534 ns projected with fill (bar 0.05 ns)
   ECO1 GO: every projected slack is above the bar

.. list-table::
   :header-rows: 1

   * - Pin, with fill, R10
     - Projected before
     - Projected now
     - After the route (``make eco1-pins``)
   * - ``irq`` D, new path through the B pin
     - +0.387 ns
     - +0.366 ns
     - +0.366 ns
   * - ``st_overflow`` D
     - +0.547 ns
     - +0.534 ns
     - +0.528 ns

The 1.12 scaling alone gave +0.372 ns and +0.538 ns. The bar stays at 0.05 ns. The change was checked on R10 only: S1's and S2's databases, where the old projection was 0.06 ns optimistic, are gone, so the new projection was not run on them. Release 1.5 will show whether 0.05 ns covers what is left.

ECO 1's figures with fill
-------------------------

``make eco1-pins`` (``scripts/eco1_pins.tcl``) extracts each database with its fill as grounded metal, as ``make fill-timing`` does, scales the slow corner by 1.12 and writes the setup slack at both D pins to ``build/eco1/pins/report.txt``. It fails when ECO 1's pins keep less than the 0.05 ns bar. On R10's databases:

::

   base irq D setup with fill 1.191 ns (slow) from u_datapath.u_bank_steer.served_slot[0]$_DFF_P_/Q
   base st_overflow D setup with fill 0.625 ns (slow) from u_datapath.u_accumulator.accumulator[3].exponent[1]$_DFF_P_/Q
   eco1 irq D setup with fill 0.366 ns (slow) from u_datapath.u_accumulator.accumulator[3].exponent[1]$_DFF_P_/Q
   eco1 st_overflow D setup with fill 0.528 ns (slow) from u_datapath.u_accumulator.accumulator[3].exponent[1]$_DFF_P_/Q

These are the figures of the scratch session above. ``make eco1-fill-margin`` runs ``scripts/fill_margin.tcl`` with the factors of ``make fill-margin`` on ECO 1's final database and extraction, into ``build/eco1/fill_margin``:

::

   FILL MARGIN factor 1.00: setup 0.231 ns (slow), hold 0.059 ns (fast)
   FILL MARGIN factor 1.02: setup 0.163 ns (slow), hold 0.059 ns (fast)
   FILL MARGIN factor 1.05: setup 0.038 ns (slow), hold 0.061 ns (fast)
   FILL MARGIN factor 1.10: setup -0.201 ns (slow), hold 0.063 ns (fast)
   FILL MARGIN factor 1.20: setup -0.693 ns (slow), hold 0.067 ns (fast)

These equal run F6 (``fill_margin.rst``), which ran the same script on the same database by hand.

Both targets, and ``make eco1-nets``, run in ``signoff-eco1``, so one ``make signoff`` still runs every check of ECO 1. A whole ``make signoff`` was not run with them.

Release 1.5 bases
=================

ECO 1 is made again on release 1.5's base by the same script. Its go/no-go ran on each trial base.

On T2 (commit 8d0c9ff) the cone proof first stopped without a result: the hierarchy step of ``scripts/eco1_cone.py`` dropped the Liberty model of every cell that the base netlist does not use, and the resynthesized netlist held one ``sg13g2_inv_16``. The script now reads the Liberty again after that step, and the proof passed. The go/no-go then gave GO:

::

   ECO1 GO clock gate: both registers are clocked by u_status.u_flag_gate.u_cell
   ECO1 slack with fill: 1.030 ns at u_status.irq$_SDFF_PN0_/D
   ECO1 slack with fill: 0.550 ns at u_status.st_overflow$_SDFF_PN0_/D
   ECO1 spare: spare_30_or2, 94.6 um of Manhattan wire
   ECO1 what-if, st_overflow path through spare_30_or2/B into irq: 0.327 ns estimated cost, 0.223 ns projected with fill (bar 0.05 ns)
   ECO1 GO: every projected slack is above the bar
   ECO1 nets for sign-off's count: 5 (build/eco1/eco1_nets.txt)

T3 (commit bf7ff7b) has release 1.4's pins, and its placement moved the flag registers to x = 1,358 to 1,369 um, midway between the grid's clusters at 1,289 and 1,440 um. The go/no-go stopped:

::

   ECO1 slack with fill: 0.545 ns at u_status.irq$_SDFF_PN0_/D
   ECO1 slack with fill: 0.688 ns at u_status.st_overflow$_SDFF_PN0_/D
   ECO1 spare: spare_29_or2, 305.5 um of Manhattan wire
   ECO1 what-if, old irq path through spare_29_or2/A: 0.502 ns estimated cost, 0.043 ns projected with fill (bar 0.05 ns)
   ECO1 what-if, st_overflow path through spare_29_or2/B into irq: 0.495 ns estimated cost, 0.193 ns projected with fill (bar 0.05 ns)
   ECO1 NO GO: the projected slack is under the bar

This is the failure that DR14 and DR18 guard against, here from the spares' places rather than from sizing or grouping: the D cones were kept out of the power recovery, and the flag bank stayed under one gate. The spare grid gives every register a cluster within 164 um, but ECO 1 needs its or2 close to three pins at once. The flow now places a cluster at the flags' centre when no cluster lies within 40 um of it (``flow/global_place.tcl``, section Status flag cluster). On the placed database of the current flow that put ``spare_57`` 0.57 um from the flags' centre, which had been 82 um from the nearest cluster:

::

   spare cells: the status flags were 82.16 um from the nearest cluster, a cluster goes 0.57 um from them
   spare cluster 57 at (1361.76, 415.80) um, 26 inputs tied

Trial T4 built the base with that cluster (commit 1a8b075), and its go/no-go took the new cluster's or2:

::

   ECO1 slack with fill: 0.467 ns at u_status.irq$_SDFF_PN0_/D
   ECO1 slack with fill: 0.686 ns at u_status.st_overflow$_SDFF_PN0_/D
   ECO1 spare: spare_57_or2, 75.1 um of Manhattan wire
   ECO1 what-if, old irq path through spare_57_or2/A: 0.166 ns estimated cost, 0.301 ns projected with fill (bar 0.05 ns)
   ECO1 what-if, st_overflow path through spare_57_or2/B into irq: 0.222 ns estimated cost, 0.464 ns projected with fill (bar 0.05 ns)
   ECO1 GO: every projected slack is above the bar

ECO 1 was then routed and extracted, and ``make eco1-pins`` on T4 read:

::

   ECO1 PINS eco1 irq D setup with fill 0.274 ns (slow) from u_sequencer.a_x[0]$_DFF_P_/Q
   ECO1 PINS eco1 st_overflow D setup with fill 0.638 ns (slow) from u_datapath.u_accumulator.accumulator[0].exponent[2]$_DFF_P_/Q
   PASS eco1 pins: build/eco1/pins/report.txt

The worst path into ``irq`` now comes through the old ``irq`` cone and the or2's A pin, projected at +0.301 ns and routed at +0.274 ns, 0.027 ns under the projection and inside the 0.05 ns bar. ECO 1's own list again holds the four nets and the fill (10 base shapes gone, 3 new). No sign-off has run on T4.

Release 1.5 base
================

The base of release 1.5 (trial T9, commit 850f95b, with the multiplier block from row 40 and the reset fix) gave, on ``make eco1``:

::

   ECO1 GO clock gate: both registers are clocked by u_status.u_flag_gate.u_cell
   ECO1 slack with fill: 0.964 ns at u_status.irq$_SDFF_PN0_/D
   ECO1 slack with fill: 0.514 ns at u_status.st_overflow$_SDFF_PN0_/D
   ECO1 spare: spare_57_or2, 63.2 um of Manhattan wire
   ECO1 detour: 1.049, routed over Manhattan length of 2931 two-pin nets
   ECO1 what-if, old irq path through spare_57_or2/A: 0.141 ns estimated cost, 0.823 ns projected with fill (bar 0.05 ns)
   ECO1 what-if, st_overflow path through spare_57_or2/B into irq: 0.154 ns estimated cost, 0.360 ns projected with fill (bar 0.05 ns)
   ECO1 what-if, st_overflow path: 0.025 ns estimated cost, 0.489 ns projected with fill (bar 0.05 ns)
   ECO1 GO: every projected slack is above the bar
   ECO1 routed _00490_: 28.5 um of wire on Metal1, Metal2, Metal3, Via1, Via2
   ECO1 routed _00491_: 29.9 um of wire on Metal1, Metal2, Metal3, Via1, Via2
   ECO1 routed eco1_irq_next: 14.4 um of wire on Metal1, Metal2, Via1
   ECO1 routed spare_57_tie_1_low: 12.3 um of wire on Metal1, Metal2, Metal3, Via1, Via2
   ECO1 fill change: 9 base shapes gone, 10 new, 1 of the gone under the new wiring
   ECO1 nets for sign-off's count: 5 (build/eco1/eco1_nets.txt)

T8, the build before it, had given the same spare and a projection of +0.363 ns. ``make eco1-pins`` on T9's build then read:

::

   ECO1 PINS eco1 irq D setup with fill 0.362 ns (slow) from u_datapath.u_accumulator.accumulator[3].exponent[2]$_DFF_P_/Q
   ECO1 PINS eco1 st_overflow D setup with fill 0.487 ns (slow) from u_datapath.u_accumulator.accumulator[3].exponent[2]$_DFF_P_/Q
   PASS eco1 pins: build/eco1/pins/report.txt

The new ``irq`` path, projected at +0.360 ns, was routed at +0.362 ns with the fill. The release run R12 rebuilt this base, found it equal to the committed cell sum and made ECO 1 on it again (``signoff.rst``).

Checks seen to fail
===================

- The base check on a copy of S2's final database with one cell moved by one site (``make eco1-base-faults``): ``FAIL base cells: 91650 instances, sha256 581a2b02..., against 91650 instances, sha256 928fdac7... in eco/base_cells.sha256``.
- The cone proof with the base netlist in place of the resynthesized one (``make eco1-cone-faults``): ``FAIL eco1 cone: the cones differ``.
- The go/no-go on release 1.3's database (above) and on S4: ``ECO1 NO GO: the projected slack is under the bar``.
- The patched bench on the unpatched RTL: the three new runs and ``arith`` fail with ``irq low with st_error 0 st_overflow 1``.
- ``flow/spares.tcl`` (``make spares``) on a database without spares, R10's scan-stitched database, made before the spares are placed: ``FAIL spares: no spare cell in .../3_3_scan_stitch.odb``, exit 1.
- ``make eco1-nets-faults``: ECO 1's list with one more net, ``fault extra net: FAIL eco1 nets: build/eco1/faults/nets_extra.txt lists 6 nets, the nets_rerouted bound is 5``.
- ``make eco1-pins-faults``: ECO 1's database with every capacitance 1.5 times larger, ``FAIL eco1 pins: irq D keeps -1.200 ns, under 0.05 ns``.
- ``make eco1-fill-margin-faults``: the fill margin with a missing extraction, ``Error: fill_margin.tcl, 28 build/eco1/faults/missing.spef is missing``, exit 1.
- The two faults of ``signoff/kauai_dsp_eco1.toml``, run by ``signoff run signoff/kauai_dsp_eco1.toml --only faults`` on run S1's ECO 1 build: ``eco1_spare_on_st_error`` (``tests/faults/eco1_wrong_net.tcl`` moves ``spare_30_or2/B`` from the ``st_overflow`` D net to the ``st_error`` D net) was ``caught by equiv:registers: 1 of 3651 registers' next states differ from the synthesised netlist: u_status.irq``, and ``eco1_irq_without_overflow`` (``tests/faults/eco1_drop_overflow.sh`` drops ``overflow_next`` from the ``irq`` line of the patched copy) was caught by the bench, ``BENCH FAIL arith: irq low with st_error 0 st_overflow 1``.
