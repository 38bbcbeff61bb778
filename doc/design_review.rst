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
