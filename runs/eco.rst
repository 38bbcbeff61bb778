================================
ECO on the routed database
================================

Run I routed clean but missed setup by 0.88 ns at sign-off's slow corner, on long routed nets of the address loop and the accumulate loop. The ECO stage (``flow/eco.tcl``) repairs the routed database of run I in place, against the same parasitics that sign-off reads, and routes again only what it touched. ``flow/eco_final.tcl`` then writes its database, netlist and SPEF under the ``7_final`` names.

Parasitics
==========

The flow's last report read -0.35 ns where sign-off read -0.88 ns. The extraction rules of the platform are nominal, and sign-off takes the capacitance 12% higher at the slow corner and 12% lower at the fast one. With the final SPEF scaled the same way (``flow/scale_spef.py``), the ECO session read exactly sign-off's figures:

::

   tns max -71.25
   wns max -0.88

Attempts
========

Each attempt started from run I's database. The first four are kept here because each failed for a reason that shaped the script.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Outcome
   * - K1
     - extraction inside the ECO session
     - the router stopped: ``[ERROR DRT-1010] Unsupported non-orthogonal wire``. Extraction drops the router's patches from the wires, so the ECO reads the final stage's SPEF instead
   * - K2
     - ``repair_design`` before ``repair_timing``
     - setup -0.12 ns, but ``repair_design`` warned ``EST-0027 no estimated parasitics. Using wire load models`` and broke slew and fanout limits on nets that had met them (a buffer with a fanout of 20). ``repair_design`` was taken out
   * - K3
     - ``repair_timing`` alone
     - stopped with ``[ERROR RSZ-0074] Failed to build tree from global routes``: nets that received antenna diodes after global routing have no usable route tree for buffering. Repair is limited to cell sizes
   * - K4
     - sizes only, every cell free to move in legalization
     - setup -0.13 ns on 15 endpoints, 161 cells sized up, 573 nets routed again, no router or antenna violation. Sign-off failed ``parasitics`` on 24 clock trunk nets, because legalization had moved trunk buffers and their double-width nets were routed again
   * - K5
     - cells whose master did not change locked in legalization
     - a resized slot flip-flop, which is fixed, overlapped a locked tie cell (``DPL-0033``)
   * - K6
     - only the cells on the clock trunks locked, trunk nets never rerouted
     - setup -0.131 ns on 15 endpoints, the same electrical misses, and sign-off's routing check found 24 clock trunk nets open (``wire16224/A on Metal1 ... does not reach port clk_core``) with 48 Min_Area and 2 spacing markers on them, and ``RCX-0114 Net clk_core does not start from an iterm or a bterm`` in extraction. The detailed router rewrote the double-width trunks in its ECO passes although none of their cells moved and none of their wires was destroyed

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Run I
     - K4
     - K6
   * - setup WNS, slow corner
     - -0.883 ns
     - -0.131 ns
     - -0.131 ns
   * - failing setup endpoints
     - 288
     - 15
     - 15
   * - setup TNS
     - -71.25 ns
     - -0.93 ns
     - -0.93 ns
   * - hold WNS, fast corner
     - +0.052 ns
     - +0.05 ns
     - +0.05 ns
   * - slew pins over
     - 1
     - 1
     - 1
   * - capacitance pins over
     - 5
     - 4
     - 4
   * - open nets in sign-off's routing check
     - 0
     - not reached
     - 24 (clock trunks)

The worst path after the ECO is the accumulate loop, from an accumulator exponent through the alignment shift and the adder into a mantissa bit. Its registers are fixed in bit columns about 400 um wide, so its wires cannot be shortened by the ECO, and sizing has reached its limit there.

Outcome
=======

An open clock is worse than a setup miss, so the ECO stage stays in the flow as ``make eco`` but does not feed the GDS, the views or the sign-off configuration, which still take run I's final database. Sign-off runs K4 and K6 were stopped after the checks above, so their DRC and LVS were not run.

- Setup misses by 0.883 ns in the hand-off database. Closing it needs the repair before detailed routing to see sign-off's parasitics (the long nets), and a shorter accumulate loop, which is an RTL change after freeze and needs its own review.
- An ECO that keeps the clock trunks needs their wires held apart from the router, for example as special nets in a scratch session from the DEF.
- The slew of ``u_data_ram1.u_macro/A_DIN[11]`` and five outputs over 300 fF come from long nets that the repair at global route saw as short. The ECO cannot buffer nets that carry antenna diodes (RSZ-0074).

ECO in the hand-off chain (runs M1 to M3)
=========================================

Run L2 rebuilt the flow from a clean build folder with the repair at global
route on fitted wire capacitances (``wire_parasitics.rst``). Its final stage
met setup (+0.05 ns) and hold (+0.05 ns) at sign-off's corners and left one
slew miss, ``u_data_ram2.u_macro/A_DIN[6]`` at 0.607 ns against 0.595 ns.
The ECO stage now runs on every build, and GDS, the views and sign-off read
its database (``7_final``). Three changes made that possible.

- Trunk. The trunk nets lose their wires in the ECO along with the changed
  nets, and the detailed router routes them again whole within their own
  guides, as in the first detailed route. In K6 the router had rewritten the
  double-width wires that it found in place and left them open. In M1 the
  trunk's 85 nets were routed again this way, and sign-off's ``routing``
  (6 of 6), ``parasitics`` (3 of 3) and ``clocks`` (16 of 16) checks passed
  on the result.
- Parasitics of changed nets. The session starts the incremental global
  route, then estimates every net from placement and reads the scaled
  extraction over it. Nets that the repair changes are estimated from
  placement with the wire capacitance fitted at global route, so buffering is
  allowed again and RSZ-0074 no longer occurs. The first attempt removed the
  fill after the estimate, which left the estimator with invalid nets and
  stopped ``repair_design`` (``[ERROR EST-0104] inconsistent parasitics
  state``). The fill is now removed first.
- Slew margin. ``repair_design`` judges slew at the net's driver and
  sign-off at its loads. The driver of ``A_DIN[6]`` (an ``sg13g2_o21ai_1``,
  230 um from the pin) had 0.45 ns at its output and 0.61 ns at the SRAM pin,
  so at a 10% margin M1 left the net as it was. With 40% (M3) the repair
  buffered 101 nets, mostly long nets into SRAM pins, and sized 33 cells.

M2 also took antenna diodes off nets with more than eight loads before the
repair, because the flow's timer counts diodes in the fanout. The antenna
repair after the ECO route then crashed (signal 11 in
``grt::RepairAntennas::setDiodeLoc``), and the step was dropped. Sign-off
counts diodes as capacitance and not as fanout (its note in run M1), so the
flow's own fanout report may show a diode-laden net over eight that sign-off
passes.

.. list-table::
   :header-rows: 1

   * - Figure (final stage, sign-off's corners)
     - L2
     - M1
     - M3
   * - setup WNS, slow corner
     - +0.05 ns
     - +0.05 ns
     - +0.02 ns
   * - hold WNS, fast corner
     - +0.05 ns
     - +0.05 ns
     - +0.05 ns
   * - slew pins over
     - 1
     - 1
     - 0
   * - nets routed again by the ECO
     -
     - 99
     - 625
   * - detailed route violations at the end
     - 0
     - 0
     - 0

The worst setup path of M3 ends on ``accumulator[2].mantissa[10]`` at
+0.02 ns, and the worst hold endpoints are the program SRAM's data inputs at
+0.05 ns.

Since run N2 the ECO stage repairs setup to a margin of 0.25 ns in place of 0.05 ns, to leave room for the chip's fill; the runs above used 0.05 ns (``fill_margin.rst``).
