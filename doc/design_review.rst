=====================
Plan review findings
=====================

The plan was reviewed before design work in separate review passes that had no part in writing it and were given only the requirements and the plan. Each pass worked concrete cases through it and reported only faults that it could show with a failing case. A second pass over the plan and the requirements, again by reading alone, gave the cases R1 to R5. The table keeps every finding that held for the plan, with the fix and the bench run or sign-off run that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 32 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Both operand buffers of a sum of products on one data bank every cycle. X is served in the first stall cycle and Y in the second, the single capture register takes Y over X, and R multiplies Y by itself. The operation held in M loses its word the same way.
     - high
     - Each bank's capture register loads in the cycle after it served a read, whatever the stall does. Three pairs of X and Y operand registers serve the operations at A, in M and in R, and each read is written to the pair of its own operation when it arrives.
     - ``conflict``
   * - DR2
     - A coefficient packet arrives during the FIR. Issue stops with only D kept, F and I are flushed, and on resume the pending jump is lost or the loop runs 125 or 126 taps. The loader also waited for a halt queued behind its own packet.
     - high
     - A pause holds F, I and D with the program counter, loop state and fetched operations. Register, data and coefficient loads are taken in a pause, and the program resumes in place when the packet ends.
     - ``packets``
   * - DR3
     - A fabric reset falls just before a core edge and clears the core side of the output FIFO asynchronously while a store holds the tile, so part of the pipeline advances and part holds.
     - high
     - Every reset reaches a domain through a synchronizer of that domain, and every register resets synchronously. While the fabric side is in reset the core side sees the input FIFO empty and the output FIFO full.
     - ``reset_core``, ``reset_fab``
   * - DR4
     - A core reset cuts a program packet and the host sends the rest. Header and payload were not told apart, so a payload word was parsed as a header.
     - medium
     - ``in_tag`` marks headers and payload. A stray payload word, a reserved type or a header inside an open packet sets ``st_error``, words already written stay written, and the loader waits for the next header.
     - ``packets``
   * - DR5
     - A core reset falls 0.3 ns before an edge while a stream-in write is in A. The pointer clears asynchronously and the address pins move inside the macro's hold window with the write enabled.
     - medium
     - Resets act at clock edges only, so an access in flight completes or is cancelled whole. A core reset keeps every memory word except at most the one being written.
     - ``reset_core``
   * - DR6
     - Back-to-back accumulation into one accumulator. 7.29 ns remain for logic and wire after uncertainty, clock-to-output and setup, against 7.5 ns of logic in the plan.
     - high
     - The loop is designed to about 6.5 ns of logic, with both alignment shifts in parallel with the exponent compare, the overflow shift selected from the carry, and product-side work moved into X2.
     - first synthesis and placement runs in ``runs/``
   * - DR7
     - The plan's own size table gives about 22,000 to 23,000 placed cells against the 30,000 of the requirements.
     - medium
     - The count is taken at the first synthesis, ``NUM_POINTERS`` is set from it, and the planned size is corrected in the specification if the design is still off. No logic is added to reach a size.
     - first synthesis run in ``runs/``
   * - DR8
     - A registered ``out_ready`` reaches the output registers one edge late, so a word taken at one edge is shown and taken again at the next.
     - medium
     - ``out_ready`` drives the load enable of the ``out_valid`` and ``out_data`` registers directly, constrained on ``clk_fab``.
     - ``backpressure``
   * - R1
     - After a core reset in mid-traffic the sequencer is halted and a sample reaches the input FIFO head before the start packet. Only a stream-in access removes samples, the FIFO fills and the start packet never reaches the loader. A coefficient packet, a sample and a continue packet hang the same way.
     - high
     - Samples at the head are discarded while the sequencer is halted. A pause ends by itself when its packet ends, and a sample inside an open packet cuts it and stays at the head.
     - ``packets``, ``reset_core``
   * - R2
     - With asynchronous clears implied by the scan bypass, reset reaches the pointer and control registers late in the cycle through a deep buffer tree, and their untimed clear-to-output paths can move SRAM address and enable pins at the next edge with a write enabled.
     - medium
     - Every register resets synchronously from its domain's synchronizer, so reset paths to the SRAM pins are timed as data at every corner.
     - sign-off timing, ``reset_core``
   * - R3
     - 2^-100 squared wraps the 8-bit product exponent to a large value, 2^100 squared to a small one, and a zero product with exponent 127 shifts a small accumulator to zero.
     - medium
     - Zero and underflowed products get mantissa 0 and exponent 0, overflowed products saturate, and the accumulator and the store saturate at exponent 255.
     - ``arith``
   * - R4
     - A filter stores to an address and reads it three operations later. A packet pause between the two changes which value the read returns.
     - medium
     - The specification leaves a read within seven operations after a store to the same address unspecified, because a pause, stall or wait can fall between any two operations. The reference model rejects a case that depends on such a read.
     - reference model check in every run
   * - R5
     - ``rst_core_n`` falls during continuous input. The core side is reset after two core edges, but the fabric side sees the reset only two fabric edges later, so ``in_ready`` stays high and two words are accepted while the logic behind the port is in reset.
     - high
     - The fabric side closes ``in_ready`` and ``out_valid`` first, and the core logic enters reset only after a synchronized acknowledge of that. The request is held so that a reset of minimum length still completes.
     - ``reset_core``

The first placed run moved the register-file read into stage D and replicated the accumulator select (see the plan, section Timing budgets). That change was reviewed in the same way, in a separate pass that had not written it and had only the requirements and the changed plan. No design fault was shown. Two cases that the bench did not yet distinguish were added.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 32 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With the guard that keeps a select at or above ``NUM_POINTERS`` from being forwarded removed, consecutive operations on select 20 with a nonzero increment read the wrong word, and every run still passed.
     - low (test gap)
     - none needed in the design. Cases use absent selects through X, Y, S and Z in consecutive operations.
     - ``address``
   * - C2
     - With the forwarding priority of Z and S swapped, every run still passed, because the only operation with all four accesses on one pointer had increments that land on the same word.
     - low (test gap)
     - none needed in the design. Twelve pairings of accesses on one pointer use increments 1, 2, 4 and 8, so each possible winner gives its own address.
     - ``address``

Release 1.4 added spare cells to the base and made ECO 1 on them (see the plan, section Spare cells and ECO 1). That change was reviewed in the same way, by a pass that had not written it and had only the requirements and the changed plan. Four findings held and are below. A fifth, that a configuration named ``kauai_dsp_eco1`` would fail the lock check because no locked limits file carries its name, did not hold: such a configuration that includes the locked ``kauai_dsp.limits.toml`` passes ``signoff run --only lock`` (2 of 2 items).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 32 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR9
     - A later change to a base script or tool moves cells. ``make signoff`` rebuilds the base, makes the ECO on it and compares the ECO with that same rebuild, so ``placement`` and ``base_layers`` pass while the ECO no longer fits the base that was ordered.
     - high
     - The base's cells (name, master, place and orientation, fill cells and spares included) are summed into ``eco/base_cells.sha256`` and committed before the release run. The ECO target stops when the rebuilt base differs.
     - ``make eco1-base`` in every ``make signoff``, and ``make eco1-base-faults``, in which one cell moved by one site fails
   * - DR10
     - Incremental global route, wire removal on the touched nets and detailed route on the routed base. The router also moves neighbours and the clock trunk, and fixed wires and don't-touch do not stop it, so a shape moves on Metal4 or Metal5 and the held layers fail ``frozen``.
     - high
     - Only the touched nets are routed, in a scratch session from the DEF with every other net held as special wiring, and their wiring is copied back. A touched net whose old wiring reached above Metal3 is named in the run record.
     - ``frozen`` of ``kauai_dsp_eco1`` with Metal4, Metal5, TopMetal1, Via3, Via4 and TopVia1 held, and its ``nets_rerouted`` target (at most 5: the four routed nets and the fill, which sign-off counts as one more net once a fill shape under the new wiring changes; ECO 1's script writes that list and ``make eco1-nets`` holds the bound to its length)
   * - DR11
     - ``irq`` has a clock gate of its own that opens on error, signal and clear only. An overflow alone sets ``st_overflow`` and the ``irq`` D pin reads 1, but ``irq`` does not load until the next error or signal.
     - medium
     - Before any edit, the ECO script confirms that ``irq`` and ``st_overflow`` are clocked by one gate instance, and ``make eco1-cone`` proves that the resynthesized ``irq`` D cone is the base cone ORed with the ``st_overflow`` D net.
     - ``irq_overflow``, ``irq_clear`` and ``irq_reset`` on RTL and on both netlists of ``kauai_dsp_eco1``, its equivalence, ``make eco1-cone-faults``, in which the base netlist in place of the resynthesized one fails, and the sign-off faults of ``kauai_dsp_eco1``: the spare on the ``st_error`` D net fails equivalence, and ``irq`` without ``overflow_next`` fails the bench
   * - DR12
     - Overflow is set late in the cycle by the accumulate or store stage. At a 150 um cluster pitch the farthest point is 150 um of Manhattan wire from a cluster, not about 100, and three such wires with an or2 add about 0.4 ns (estimated), more than the block's +0.073 ns of setup slack with fill.
     - medium
     - The distance is corrected in the plan. Before any edit, the ECO script estimates the cost of the chosen spare with placement parasitics and goes ahead only if the slack with fill at both D pins, less that cost, stays at or above 0.05 ns.
     - the go/no-go figures in ``runs/eco1.rst``, setup of ``kauai_dsp_eco1`` at the slow corner, and ``make fill-timing`` on ECO 1's database

Release 1.5 recovers power on a new base (see the plan, section Fetch hold, and ``runs/power.rst``). The change was reviewed in the same way, and five findings held.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 32 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR14
     - The sizing step sizes the overflow logic down until only the flow's 0.25 ns margin at the ``st_overflow`` D pin remains. ECO 1 costs an or2 and up to a few hundred microns of wire, so its go/no-go stops, or the ``irq`` D pin ends below zero.
     - high
     - The cells of the ``st_overflow`` and ``irq`` D cones are kept don't-touch while the global-route stage sizes cells down, and ECO 1's go/no-go must pass on the new base.
     - ECO 1's go/no-go figures on release 1.5's base in ``runs/eco1.rst``, and setup of ``kauai_dsp_eco1`` by sign-off and with the fill
   * - DR15
     - The plan's savings (fetch hold at most 4.3 mW, gate copies about 1 mW, sizing 0.3 to 0.5 mW) fall short of the 5.4 mW asked, and rest on the kit's Liberty rather than on the block's own figure.
     - high
     - A breakdown of release 1.4's figure from sign-off's own activity and parasitics, by a committed script, is taken before any change and gives each measure its expected saving. The same breakdown is taken on the new base.
     - ``make power-breakdown`` on R10 (P1) and on the release run in ``runs/power.rst``, and sign-off's ``power_mw`` goal of 30.4 mW at both levels
   * - DR16
     - A cell next to the core clock trunk is sized down after detailed routing. Its nets are routed again and the router moves the trunk, so skew, the SRAM clocks' lead and the port figures change after the step that judged them.
     - medium
     - Cells are sized down only in the global-route stage, before detailed routing, so every later figure is judged after it.
     - the clock and port figures of the release run against release 1.4's in ``runs/clock_tree_gates.rst`` and ``runs/signoff.rst``
   * - DR17
     - A mutant that forces the fetch hold off, or drops one of its terms, changes no port and no result, so the locked bench passes and the power goal is lost unnoticed.
     - medium
     - A separate bench counts program SRAM reads in one-operation loops against the rule of the plan, in 26 scenarios, and fails when the hold does not engage or engages where it must not.
     - ``make check-fetch-hold`` in CI, and the sign-off fault ``fetch_hold_off`` of ``kauai_dsp``, which the bench catches
   * - DR18
     - Larger, re-cut groups put ``irq`` and ``st_overflow`` under two copies of the flag gate, and ECO 1's go/no-go, which asks for one gate instance, stops.
     - medium
     - The gate whose registers include ``irq`` and ``st_overflow`` keeps all its registers in one group under the original gate instance, and the clock-tree stage stops if it cannot.
     - ECO 1's go/no-go on release 1.5's base

Two faults were found in the built design after release 1.5's trials, by cases run against the interface specification and by reading the slice table against the requirements. They are kept here in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 32 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR19
     - A core reset alone, with ``clk_fab`` at 40 ns, is released so that the fabric synchronizers of ``rst_core_n`` and of done take their inputs at the same fabric edge. The fabric side armed only on done seen low after that release, so ``armed`` is never set and ``in_ready`` and ``out_valid`` stay low for good. The reset testbench hung 109 of 401 such resets at 40 ns, and 11 of 400 at the rated clocks with ``rst_core_n`` 8 ns late into the fabric synchronizer, which the constraints allow.
     - high
     - The fabric side arms on done low at any edge with the ports closed, during the reset or after it (see the plan, section Resets).
     - ``make check-reset`` in CI, and the sign-off fault ``reset_armed_after_release`` of ``kauai_dsp``, which that testbench catches
   * - DR20
     - The slice table placed the product register of stage C and none of the X1 or X2 registers, though the requirements place the multiplier pipeline registers by script in bit order.
     - medium
     - The X1 partial products and Booth signs, the X2 sum and carry words, and both stages' exponents and flags take slots in the columns of the product's weights (see the integration notes, section Slice placement script).
     - the slot check of ``flow/check_floorplan.tcl`` on the final databases

We looked for the same pattern as DR19, a reopening that waits on the order in which two synchronizers of one clock take inputs from different places, in the rest of the reset handshake and in the FIFOs' side resets, and found none. The core side enters reset on its own request and the fabric side's closed flag, and each is held until the other side has answered. Each FIFO's following side opens on the leading side's open flag, and the leading side on its own reset. Two timings still rest on the specification's four cycles of the slower clock:

- A second core reset that falls while the ports are still closed for the first, just as the core leaves the first, can let the fabric side take the first reset's done as the end of the second and open its FIFO sides early. The ports still stay low, because each FIFO's core side is held in reset by the core logic, which enters the second reset before a core side could open. This holds whenever the reset lasts four cycles of the slower clock and the two reset-pin paths differ by at most 8 ns.
- After a fabric reset, each FIFO's leading side trusts the following side's open flag as soon as it leaves reset. The following side must have closed within the reset, which four cycles of the slower clock allow with about one cycle to spare at equal clocks when every synchronizer takes its later edge. The reset testbench's 300 fabric resets at ``clk_core`` 8.333, 20 and 40 ns showed no word kept through the reset, but simulation does not model a synchronizer taking its later edge.
