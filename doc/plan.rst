=================
kauai-dsp plan
=================

kauai-dsp is a floating-point multiply-accumulate tile for IHP SG13G2. It runs a program of decoded 64-bit operations from a 512x64 program SRAM, reads two binary32 operands a cycle from six 512x32 banks, multiplies them and adds the product into one of four 40-bit accumulators. Samples and configuration arrive on a 32-bit input stream and results leave on a 32-bit output stream, both on an asynchronous fabric clock. The tile is hardened as one flat block, ``kauai_dsp``, and signed off at 120 MHz.

The arithmetic follows the data arithmetic unit of the DSP32C (40-bit accumulators with an 8-bit exponent, products added into an accumulator, rounding only when a result leaves it), described in "The DSP32C: AT&T's Second-Generation Floating-Point Digital Signal Processor", section Data arithmetic unit. The addressing follows the control arithmetic unit of the same paper (section Control arithmetic unit) and the address arithmetic unit of the Bell Laboratories DSP ("Digital Signal Processor: Architecture and Performance", section II, Architecture): pointer registers post-modified by increment registers. What is seen at the ports and registers is given in the interface specification. This document gives the implementation: units, pipeline, clocks, resets, floorplan, power and the timing budgets.

Units
=====

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Work
   * - ``u_sequencer``
     - ``kauai_sequencer``
     - fetch, program SRAM read, decode, loop and jump, the issue register
   * - ``u_loader``
     - ``kauai_loader``
     - configuration packets from the input FIFO head
   * - ``u_datapath``
     - ``kauai_datapath``
     - address unit, bank steering, multiplier, accumulators, store
   * - ``u_input_fifo``, ``u_output_fifo``
     - ``kauai_cdc_fifo``
     - 16-entry dual-clock stream FIFOs
   * - ``u_reset_control``
     - ``kauai_reset_control``
     - reset synchronizers and the handshake between the domains
   * - ``u_status``
     - ``kauai_status``
     - flags, ``irq`` and the status output registers
   * - ``u_prog_ram``
     - ``kauai_sram_512x64``
     - program memory
   * - ``u_data_ram0`` to ``u_data_ram3``
     - ``kauai_sram_512x32``
     - data banks, interleaved on address bits 1 and 0
   * - ``u_coef_ram0``, ``u_coef_ram1``
     - ``kauai_sram_512x32``
     - coefficient banks, interleaved on address bit 0

Every SRAM, clock gate and synchronizer sits behind a wrapper. The SRAM wrappers tie the bit mask high (whole-word writes), tie off the test port and tie ``A_DLY`` high.

Pipeline
========

One operation issues per cycle. A bank-conflict stall or a stream store that meets a full output FIFO holds every stage, so latencies in cycles are fixed and programs are scheduled with no interlocks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - F
     - t-3
     - next program counter (increment, loop back, jump) to the program SRAM address
   * - I
     - t-2
     - program SRAM read, operation captured in a register at the SRAM outputs
   * - D
     - t-1
     - decode into the issue register, input-stream check, pause, register-file read with forwarding from A
   * - A
     - t
     - four addresses to the bank pins, conflict check, post-increment and modulo wrap, pointer write-back
   * - M
     - t+1
     - bank SRAM read
   * - R
     - t+2
     - capture registers to the X and Y operands, unpack, exponent add, radix-4 partial products
   * - X1
     - t+3
     - partial-product reduction
   * - X2
     - t+4
     - final add, truncation to a 32-bit two's-complement product, zero and saturation cases, sign
   * - C
     - t+5
     - accumulate (exponent compare, alignment, add, one-place shift on overflow), store reads its accumulator
   * - N
     - t+6
     - store: leading-one count and left shift
   * - P
     - t+7
     - store: round to nearest even, pack binary32
   * - W
     - t+8
     - store writes memory (Z) or pushes the output FIFO

Issue to accumulator update is six cycles, inside the requirement of seven. A jump is decoded in D and steers the fetch in the same cycle, so it has one delay slot. A wait for a sample or a pause holds F, I and D and sends bubbles into A, so the operations already issued complete.

Fetch hold
----------

In a loop whose body is one operation, F reads the same program address at every loop-back and I captures the same word. Release 1.5 saves those reads. A register flag, ``fetch_hold``, is set at a fetch that meets every condition below, and keeps the program SRAM disabled and the operation register's clock gate closed at the next fetch:

- the fetch loops back, the loop start and the loop end both equal the fetch address, and the operation in D is not a loop operation;
- D holds a valid operation whose address is the fetch address, so the operation register already holds the word that the SRAM would return;
- the program SRAM has been read since the last program load (flag ``program_current``);
- the loop count is not one, so another loop-back follows.

The flag and ``program_current`` are registers, so the SRAM enable and the gate enable each gain one gate. A stall or a wait for a sample leaves the flag as it is, because F, I and D stand still. A pause, a halt, a start, a program load and a core reset clear it, and the next fetch reads the SRAM as before. The flag is clear at the last loop-back, so the exit fetch reads the SRAM.

A body issued N times has N-1 loop-back fetches. The first two read the SRAM (the one with the loop operation in D and the one with the body's first issue in D), and the rest are held, so the hold saves N-3 reads for N of four or more and none below. After a pause the first loop-back fetch reads again and the hold resumes at the next. A body of two or more operations is never held. Operations issue exactly as before, cycle for cycle, so no port, latency or result changes.

Stalls and read data
--------------------

A bank serves one access a cycle and its outputs change only at its next read. Each bank therefore has a capture register at its outputs, loaded in the cycle after the bank served a read, whatever the stall does. A word read in cycle c is in the capture register during c+2. With stalls, words of the operations at A, in M and in R can all be arriving, so there are three pairs of X and Y operand registers. An operation takes a free pair (a slot) when it reaches A and keeps it until it leaves R. Each read carries its slot number, and the word is written to that slot's registers when it arrives. R takes an operand from its slot or, in the cycle that it arrives, straight from the capture register. A slot number, not the stall, steers the data, so the stall still reaches no data input.

The stall reaches the pipeline registers only through their clock-gate enables, one gate for each register bank, and never a data input.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, ``func``
     - Period, ``shift``
     - Setup uncertainty
     - Hold uncertainty
     - Reaches
   * - ``clk_core``
     - 8.333 ns
     - 40 ns
     - 0.25 ns
     - 0.05 ns
     - sequencer, loader, datapath, SRAMs, core sides of the FIFOs, status
   * - ``clk_fab``
     - 20 ns
     - 40 ns
     - 0.6 ns
     - 0.05 ns
     - fabric sides of the FIFOs and the stream port registers

The two clocks are asynchronous. Every crossing is either a Gray-coded FIFO pointer or a level signal (reset request and acknowledge) through a two-flop synchronizer. FIFO words are written in the writer's domain and read through a multiplexer qualified by the synchronized pointer. Crossings are bounded by ``set_max_delay`` of 8 ns, one core period less margin, with the hold check removed.

The core clock enters at the west edge and runs along the channel on a trunk with double width and double spacing. SRAM clock pins are tapped no later than their capture registers. Leaf clusters hold eight sinks at most, because the kit's Liberty allows a fanout of eight. Clock gates are the kit's ``sg13g2_slgcp_1``, with ``scan_en`` as test enable.

Below each gate one level is built by script. A gate's registers are split into groups, each with its own copy of the gate, and each copy drives one leaf buffer per eight registers or fewer. Groups hold 16 registers within 150 um, or 32 within 150 um for a bank whose enable has 3 ns of slack on the placed design and no port register. The status flag bank stays one group under one gate instance for ECO 1. Each leaf buffer is ``sg13g2_buf_2``, ``_4`` or ``_8`` by its load (``runs/clock_tree_gates.rst``).

Resets
======

Both resets are taken into each domain through a synchronizer of that domain, which asserts and releases at a clock edge, and every register uses a synchronous reset. Reset paths are therefore timed as ordinary data, and an SRAM access in flight completes or is cancelled whole. The reset must be held for at least four cycles of the slower clock, with both clocks running.

A core reset is first seen by the fabric side, which closes ``in_ready`` and ``out_valid`` and empties its FIFO sides. The core logic enters reset only when the synchronized acknowledge of that arrives, so no word is accepted while the logic behind the port is in reset. The core raises done as its logic leaves reset, and the fabric side reopens its FIFO sides on a high done seen after it has seen done low with the ports closed. The low may be seen during the reset or after its release, because the core can leave reset before the fabric synchronizer of ``rst_core_n`` has taken the release. The reopening therefore does not depend on the order in which the fabric side's two synchronizers take the release and the acknowledge. Each FIFO's core side still follows its fabric side and its own reset, so a port opens only when both sides of its FIFO are out of reset. A fabric reset closes the ports at its first synchronized edge, and the core side then reports the input FIFO empty and the output FIFO full until the fabric side has left reset. In ``scan_mode`` the synchronizers are bypassed, which makes reset controllable from its pin.

Floorplan
=========

The outline is long and narrow, about 3:1, and sized for 53% utilization (synthesized cells and macros over the core). The seven macros cover 628,421 um2 (six of 416.64 x 191.34 um and one of 784.48 x 191.34 um).

- The coefficient banks and the program SRAM stand along the north edge with their pins facing south, the program SRAM at the west end near the sequencer and the clock pins.
- The data banks stand along the south edge with their pins facing north, two on each side of a gap at the middle that holds the input FIFO and the ``in_*`` pins.
- The datapath fills the channel between the rows. The multiplier and accumulators sit at the middle under the coefficient banks, the address unit and bank steering beside them toward the west, the store unit toward the east, and the output FIFO and the ``out_*`` pins in the free stretch of the north edge east of the coefficient banks.
- Clocks, resets and scan pins are on the west edge, status and ``irq`` on the east edge.
- From release 1.5 every signal pin keeps the layer and rectangle of release 1.4's abstract, because the chip has placed that block. ``flow/pins.tcl`` places them from ``runs/abstract_release_1_4.txt``, and ``make abstract-compare`` holds both LEFs of each release to it.
- Macros have halos for the capture registers and the hold buffers on their inputs, and soft blockages keep the channel mouths open.
- The accumulators, the multiplier pipeline registers and the pointer registers are placed by script in bit order, in columns lined up with the data pins of the SRAM that they exchange data with, and fixed before global placement. The X1 and X2 registers follow the product's weights, in the columns of the product mantissa bits that their sums reach, with weights below the mantissa continuing west under the program SRAM. Alternate bits take alternate rows because a scan flip-flop is wider than the pin pitch. Each must lie within 5 um of its slot after detailed placement.

The core size is derived from the first synthesis and fixed at RTL freeze. The derivation and the figures are in ``runs/``.

Power and IR drop
=================

The grid has Metal1 followpins, Metal5 horizontal straps and TopMetal1 vertical straps, which carry the block's supply pins. Metal5 straps cross the SRAM supply pins on Metal4, and ``VDDARRAY!`` joins ``VDD``. Signals route on Metal1 to Metal5, and TopMetal2 is left to the chip.

The specification allows a static drop of 3% on each rail. The drop inside this block adds to the drop in the chip grid above it, so the 3% is the block's own share and the chip integration budgets its grid on top of it.

Test
====

Full scan uses eight chains, and no chain crosses a clock domain, because a chain that did would shift across an asynchronous boundary. The frozen RTL has 3,651 flip-flops, 3,024 on ``clk_core`` and 627 on ``clk_fab``, so the chains are split by domain: six core chains of 504 flip-flops (chains 0 to 5) and two fabric chains of 313 and 314 (chains 6 and 7). Within a domain the chains differ in length by at most one flip-flop. Release 1.5's fetch hold adds two core flip-flops, so chains 2 and 5 hold 505.

The longest chain sets the shift time. Six and two chains give a longest chain of 504, where seven and one would give 627 and five and three 605. At the 40 ns shift period a pattern therefore takes 504 shift cycles, about 20 us, to load.

Chains are stitched by location after a first placement, and no chain ends on the first stage of a synchronizer. The constraints of both modes put ``scan_in`` and ``scan_out`` of chains 0 to 5 on ``clk_core`` and of chains 6 and 7 on ``clk_fab``. The scan ports are in the RTL with ``scan_out`` tied low, and scan is inserted after synthesis.

Timing budgets
==============

All figures are at the slow corner (1.08 V, 125 C) with 5% OCV.

SRAM read
   The slow-corner access time is 6.38 to 6.69 ns over the Liberty table. 8.333 ns less 0.25 ns of uncertainty less 1.05 x 6.55 ns leaves about 1.2 ns for the wire, the capture register's setup and clock skew, so no logic is allowed between the macro outputs and the capture registers.

Accumulate loop
   8.333 ns less 0.25 ns of uncertainty, about 0.44 ns of derated clock-to-output and 0.35 ns of setup of a scan flip-flop leaves 7.29 ns, and wire comes out of that. The loop is designed to about 6.5 ns of logic: both alignment shifts run in parallel with the exponent compare, the one-place shift is selected from the adder's carry out, and sign handling and the product's exponent are done in X2.

Address loop
   The first placed run showed the pointer read (a 16-way multiplexer with its select fanned out), the add, the wrap and the write-back at 10.6 ns against 7.7 ns, and the conflict check behind the same read delayed the stall to every clock-gate enable. The register file is therefore read in D: for each access the pointer, increment, length and wrap mask are registered when the operation issues, and a pointer that the operation leaving A writes back in the same cycle is forwarded from its write-back value, with the same last-of-X, Y, Z, S priority. The loop left in A is the add and wrap from registers, the write-back multiplexer and the forwarding multiplexer. The SRAM address pins and the conflict check start from registers. The SRAM address setup is negative at the slow corner, but its hold time is up to 0.85 ns at the fast corner, so every SRAM input gets hold buffers, for which the halos leave room.

Accumulate select
   The accumulator read select is decoded one-hot at R and registered at C in one copy for each byte of the accumulator, so that no buffer tree sits at the head of the accumulate loop. A load reads zero through the same select.

Conflict stall
   The conflict check in A and the fan-out of the stall to about a hundred clock-gate enables, replicated by region, fit in the same cycle. The gating cell holds its enable in a latch that is open while the clock is low, so the enable is checked against the next rising edge like a flip-flop input.

Stream ports
   Inputs arrive 9 ns after the ``clk_fab`` edge and outputs leave 8 ns before the next one, which leaves 11 ns and 12 ns of the 20 ns period inside the block. ``out_ready`` goes straight to the load enable of the output registers. Status outputs leave 4.2 ns before the next ``clk_core`` edge, which leaves 4.1 ns.

Crossings
   ``set_max_delay`` of 8 ns on every path between the domains, with no hold check.

Size
====

The plan's estimate is about 19,200 cells at synthesis and about 3,200 flip-flops, which with the clock tree, hold buffers, scan and repair predicts about 23,000 placed cells against the 30,000 of the requirements. ``NUM_POINTERS`` moves about 100 cells a pointer and may be set from 12 to 24. The count at the first synthesis decides it, and the outcome is recorded in ``runs/``. No logic is added to reach a size.

We read "about 30,000 cells as placed" as 27,000 to 33,000 cells on the final routed database, counted as sign-off counts ``placed_cells`` (no macros, fill or decap). The floorplan check judges it on any routed database.

Every flip-flop of the kit has a reset pin, so each flip-flop without a reset has its pin tied high. One tie cell for each tied pin, as ``repair_tie_fanout`` leaves them, would be about one cell in eight. After global placement the tied pins of each polarity are grouped within 40 um squares, at most eight (the library's fanout limit) to one tie cell.

Spare cells and ECO 1
=====================

Release 1.4 carries spare cells in its base layers, so that a later change can be made in metal only, and its first such change, ECO 1, which raises ``irq`` on saturation (see the interface specification, section ECO 1). The chip's base layers are taken from release 1.4's base. The base (level ``kauai_dsp``) and ECO 1 on it (level ``kauai_dsp_eco1``) are built by one ``make signoff`` and signed off each with its own configuration.

Spare cells
-----------

- Clusters of spares are placed after global placement and before any repair, on a 150 um grid over the core. The cluster goes to the nearest place within 30 um of a grid point where both of its rows are free of macros, halos, slot registers and blockages, and a grid point with no such place gets no cluster. With a 150 um pitch no point of the rows is more than 150 um of Manhattan wire from a grid point, and about 225 um where the nearest grid point falls under a macro.
- The grid leaves the slot columns under the north macros far from any cluster. After the grid pass, the register farthest from every cluster gets a cluster of its own at the nearest free place within 190 um, at a column end or in a gap between slot registers, and this is repeated until every register is within 190 um or has no free place in reach. The 10 um under the 200 um target is left for the moves of resizing and legalization. ``make spares`` fails when any register of the final database is over 200 um from every cluster, and ``make spares-placed`` gives the same report on the placed database.
- A cluster holds two each of ``sg13g2_inv_1``, ``sg13g2_nand2_1`` and ``sg13g2_nor2_1``, one each of ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_1`` and ``sg13g2_buf_2``, and one unconnected ``sg13g2_antennanp``, so that a new net that breaks an antenna rule can take a diode in metal. Its 26 inputs are tied low through four ``sg13g2_tielo`` cells of its own, at most seven pins each, and every output is open. A cluster is two rows high and 21.1 um wide.
- Spares are named ``spare_<cluster>_<cell>``. They are fixed and don't-touch, so no repair, resizing or tree building uses them. Their supply pins are joined before they become don't-touch, because ``global_connect`` passes over don't-touch cells.
- There are no spare flip-flops. A flip-flop added in metal would need a clock from the frozen tree and a place on a scan chain, and neither can be given in metal alone.
- The size target counts spares as placed cells. The README gives the count with and without them.
- The base's cells (every instance's name, master, place and orientation, fill cells and spares included) are reduced to one SHA-256 sum, ``eco/base_cells.sha256``, written by ``make base-cells`` and committed before the release run. ECO 1 stops when the rebuilt base does not match it, so an ECO is never made on a base other than the one ordered.

ECO 1
-----

ECO 1 loads ``irq`` with ``error_next | signal_next | overflow_next``. No port, register, clock gate or budget changes. ``irq`` and the three flags share one clock gate, which already opens on ``overflow``, and ``irq`` stays a register output with its 4.2 ns budget.

The new path into ``irq`` is the ``st_overflow`` path with an or2 and up to a few hundred microns of wire added, about 0.37 ns at the slow corner. Release 1.3's database had 0.26 ns there, so the base flow times the paths into the ``st_overflow`` D pin to 8.08 ns, 0.25 ns under the period, while sign-off times them to the period. The repair that meets this works on the accumulate stage, through which that path runs. With 0.43 ns, release 1.4's first run missed setup there, and with none the second ECO round left ECO 1 no room (``runs/eco1.rst``).

- ``eco/eco1_irq_overflow/`` holds the patches of the RTL (one line of ``kauai_status.sv``), the specification, the reference model and the bench. ``make eco1-source`` applies them to a copy of the checkout in ``build/eco1/source``, regenerates every bench case from the patched model there, and writes the copy's design file. The copy is synthesized with the unchanged script for equivalence.
- Before any edit, ``flow/eco1.tcl`` checks on the base's final database that both registers take their clock from one gate instance and reads the setup slack at both D pins at the slow corner with the fill extracted as grounded metal. ``make eco1-cone`` proves that the resynthesized ``irq`` D cone equals the base's ``irq`` D cone ORed with the base's ``st_overflow`` D net, with every register, clock gate and SRAM cut out (``scripts/eco1_cone.py``).
- The script takes the free spare ``sg13g2_or2_1`` with the shortest Manhattan wire to the old ``irq`` D net, the ``st_overflow`` D net and the ``irq`` D pin. The cost of the change is estimated with placement parasitics before and after the edit in the same session and taken off the slack with fill, and the change goes ahead only if both D pins keep at least 0.05 ns. The estimate's slow-corner wire values carry sign-off's 1.12 scaling of the capacitance and a detour factor, the ratio of routed to Manhattan length over the base's two-pin nets of 20 to 200 um (1.041 on R10).
- The spare's inputs leave their tie net for the old ``irq`` D net and the ``st_overflow`` D net, and its output drives the ``irq`` D pin on a new net. The touched nets, with the tie net that the spare leaves, are routed again on Metal1 to Metal3 in a scratch session from the DEF, in which every other net is held as special wiring, and their wiring is copied back. The router on a routed database otherwise moves neighbours and clock trunks, and fixed wires and don't-touch do not stop it. A touched net whose old wiring reached a higher layer is named in the run record.
- Fill on Metal1 to Metal3 is taken out before the route and put back after with the same rules. Metal4, Metal5, TopMetal1, their vias and their fill stay as they are.
- ``signoff/kauai_dsp_eco1.toml`` includes the same locked limits and settings. Its bench is the patched bench, its netlist for equivalence the resynthesized copy, and its ``[frozen]`` table starts from the base's final database and keeps ports, pins, pin order, outline, clock tree, placement and base layers, with Metal4, Metal5, TopMetal1 and Via3, Via4 and TopVia1 held. Its own targets: no cell added, removed, moved or resized, and at most five nets routed again by sign-off's count. Sign-off counts the four touched nets and the fill, as one net named ``fill``, which must change because the new wiring runs over base fill shapes on Metal2 and Metal3. The ECO script writes these five to ``build/eco1/eco1_nets.txt``, and ``make eco1-nets`` fails when the bound differs from the length of that list.
- The own checks (floorplan and size, scan shift, four-state reset, views at both corners, fill timing, buffer chains and density) run on ECO 1's database as well, and ``make eco1-views`` writes its hand-off views in ``build/views/eco1``. ECO 1 adds three of its own: the net count above, ``make eco1-pins``, which writes the setup slack with fill at both D pins of the base and of ECO 1 and fails when ECO 1's are under 0.05 ns, and ``make eco1-fill-margin``, the fill margin of ECO 1's final database.

Hierarchy
=========

The tile is one flat level. Flat timing across a hierarchy therefore does not apply. Each release has one sign-off configuration for the base, ``signoff/kauai_dsp.toml``, and release 1.4 adds ``signoff/kauai_dsp_eco1.toml`` for ECO 1 on the same level. The settings that both share are in ``signoff/kauai_dsp_common.toml``.
