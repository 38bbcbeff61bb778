==========================
kauai-dsp interface
==========================

kauai-dsp is a binary32 multiply-accumulate tile. A sequencer issues one decoded 64-bit operation a cycle from a 512-entry program memory. Each operation can read two operands, multiply them and add the product into one of four accumulators, store an accumulator as binary32 to memory or to the output stream, write one word from the input stream into memory, and control the sequencer. Samples and configuration packets arrive on a 32-bit input stream and results leave on a 32-bit output stream, both on the fabric clock.

This document gives what is seen at the ports and in the programmer-visible registers. It is the reference for the testbench and for the reference model in ``model/``.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, rated 120 MHz
   * - ``clk_fab``
     - in
     - 1
     -
     - fabric clock, rated 50 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_fab_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - shift clock
     - one bit for each scan chain
   * - ``scan_out``
     - out
     - 8
     - shift clock
     - one bit for each scan chain, low in the RTL
   * - ``in_valid``
     - in
     - 1
     - ``clk_fab``
     - input word valid
   * - ``in_tag``
     - in
     - 2
     - ``clk_fab``
     - 0 sample, 1 packet header, 2 packet payload, 3 reserved
   * - ``in_data``
     - in
     - 32
     - ``clk_fab``
     - input word
   * - ``in_ready``
     - out
     - 1
     - ``clk_fab``
     - the input FIFO can take a word
   * - ``out_valid``
     - out
     - 1
     - ``clk_fab``
     - output word valid
   * - ``out_data``
     - out
     - 32
     - ``clk_fab``
     - output word (binary32)
   * - ``out_ready``
     - in
     - 1
     - ``clk_fab``
     - the sink takes the word
   * - ``st_running``
     - out
     - 1
     - ``clk_core``
     - the sequencer is running and not paused (also while an operation waits for a sample)
   * - ``st_halted``
     - out
     - 1
     - ``clk_core``
     - the sequencer is halted
   * - ``st_error``
     - out
     - 1
     - ``clk_core``
     - sticky packet error flag
   * - ``st_overflow``
     - out
     - 1
     - ``clk_core``
     - sticky arithmetic saturation flag
   * - ``st_pc``
     - out
     - 9
     - ``clk_core``
     - address of the last issued operation (during a bank-conflict stall, the stalled one)
   * - ``irq``
     - out
     - 1
     - ``clk_core``
     - level interrupt, ``st_error`` or the signal flag

Either clock may run at any frequency up to its rated one, with no relation between them. Every output is driven by a register. Every input is taken into a register, except ``out_ready``, which drives the load enable of the ``out_valid`` and ``out_data`` registers directly, and they also load while ``out_valid`` is low. Status outputs change only at ``clk_core`` edges. The flags and ``irq`` may be sampled through a host's own synchronizers. ``st_pc`` is coherent only when captured on ``clk_core`` or while the sequencer is halted.

Streams
=======

Both streams use valid/ready handshakes. A word is transferred at a ``clk_fab`` rising edge at which valid and ready are both high. ``in_valid`` may be raised or dropped at any edge, and ``in_tag`` and ``in_data`` only matter when ``in_valid`` is high. ``out_valid`` stays high with ``out_data`` unchanged until the word is taken. With ``out_ready`` held high, one word can leave at every ``clk_fab`` edge.

Each stream has a 16-entry FIFO between the fabric and core clocks. ``in_ready`` is high when the input stream has room for a word and both sides of its FIFO are out of reset. Words are kept in order and none is lost or repeated.

Input words are taken from the head of the input FIFO in order, as follows.

.. list-table::
   :header-rows: 1

   * - ``in_tag``
     - Word
     - Taken by
   * - 0
     - sample
     - the stream-in access of an operation while the sequencer runs, otherwise discarded (see below)
   * - 1
     - packet header
     - the configuration loader
   * - 2
     - packet payload
     - the configuration loader
   * - 3
     - reserved
     - discarded, and ``st_error`` is set

Program model
=============

Registers
---------

.. list-table::
   :header-rows: 1

   * - Register
     - Count
     - Width
     - Reset
     - Description
   * - P0 to P(N-1)
     - ``NUM_POINTERS`` (N, default 16, 12 to 24)
     - 16
     - 0
     - pointer registers
   * - I0 to I7
     - 8
     - 16
     - 0
     - increment registers, two's complement
   * - L0 to L7
     - 8
     - 16
     - 0
     - length registers, unsigned, 0 for linear addressing
   * - A0 to A3
     - 4
     - 40
     - 0
     - accumulators, an 8-bit exponent and a 32-bit two's-complement mantissa
   * - PC
     - 1
     - 9
     - 0
     - program counter
   * - loop start, loop end
     - 1
     - 9 each
     - 0
     - zero-overhead loop bounds
   * - loop count
     - 1
     - 16
     - 0
     - loop passes still to run

P, I and L registers are written by register packets and by post-increment. Accumulators are written only by operations.

Address map
-----------

Every access uses the same 16-bit address. Bits 15 to 12 are ignored.

.. list-table::
   :header-rows: 1

   * - Address (bits 11 to 0)
     - Memory
     - Bank
     - Row
   * - 0x000 to 0x7FF
     - data, 2048 words
     - data bank ``a[1:0]``
     - ``a[10:2]``
   * - 0x800 to 0xBFF
     - coefficients, 1024 words
     - coefficient bank ``a[0]``
     - ``a[9:1]``
   * - 0xC00 to 0xFFF
     - reserved
     - none
     - none

A read of a reserved address returns 0x00000000 and a write to one is dropped. Neither uses a bank, so neither takes part in a bank conflict.

Addressing and modulo wrap
--------------------------

An access names a pointer register Pn and an increment register Im. Its address is the value of Pn before the operation. Pn is then written back post-incremented by Im, using length register L(n mod 8):

- With L = 0 the new pointer is (Pn + Im) mod 2^16.
- With L > 0, let k be the smallest integer with 2^k >= L. The buffer base is Pn with its low k bits cleared and the offset is the low k bits of Pn. The sum s = offset + Im is formed as a signed number (Im sign-extended). If s < 0, L is added to s once. Otherwise, if s >= L, L is subtracted from s once. The new pointer is the base plus (s mod 2^k).

An increment larger than L in magnitude therefore wraps once only, and a pointer whose offset already lies outside 0 to L-1 follows the same formula.

All accesses of one operation use the pointer values from before that operation. When several enabled accesses of one operation name the same pointer, every one of them uses its old value as address, and the pointer is written back once, post-incremented by the increment of the last of them in the order X, Y, Z, S.

A pointer select at or above ``NUM_POINTERS`` reads as 0 and is never written back. An access through it therefore uses address 0x0000 (data word 0).

Operation format
----------------

An operation is 64 bits. Each of the four accesses has a 9-bit field: bit 0 enables it, bits 5 to 1 select the pointer and bits 8 to 6 select the increment register.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 8 to 0
     - X
     - first operand read
   * - 17 to 9
     - Y
     - second operand read
   * - 26 to 18
     - S
     - stream-in write: the sample at the input FIFO head is written to this address
   * - 28 to 27
     - mac_op
     - 0 none, 1 load (A = product), 2 add (A = A + product), 3 subtract (A = A - product)
   * - 30 to 29
     - mac_acc
     - accumulator written by mac_op
   * - 33 to 31
     - control
     - 0 none, 1 jump, 2 loop, 3 halt, 4 signal, 5 to 7 no effect
   * - 42 to 34
     - target
     - jump target, or the loop end address
   * - 51 to 43
     - Z
     - store address. A memory store needs Z enabled. Without Z the word is still converted and can set ``st_overflow``, but nothing is written. An enabled Z is post-incremented even when store_op does not write memory.
   * - 53 to 52
     - store_op
     - 0 none, 1 memory, 2 output stream, 3 both
   * - 55 to 54
     - store_acc
     - accumulator read by store_op
   * - 63 to 56
     - reserved
     - ignored

In a loop operation (control = 2) bits 63 to 48 hold the loop count, and the Z access and store_op are taken as disabled. The product of an operation is X times Y. When mac_op is nonzero and X or Y is disabled, the disabled operand reads as 0x00000000. Operand words are binary32.

Issue and latency
-----------------

One operation issues in each cycle unless the tile stalls, the sequencer waits for a sample, or the sequencer is paused or halted. The timing below counts from the issue cycle t of an operation.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - addresses computed, pointers written back, samples written (S)
     - t
   * - X and Y read from memory
     - t
   * - accumulator updated by mac_op
     - end of t+5
   * - accumulator read by store_op
     - t+5, before the update of any later operation
   * - result written to memory (Z) or pushed into the output FIFO
     - t+8

A cycle in which the tile stalls is not counted, because every stage holds. The results of a program depend only on the order of its operations, with two exceptions. A read issued within seven operations after a store to the same address may return the old or the new word, because a pause, a stall or a wait for a sample can fall between any two operations. Programs must never depend on that value. A read issued eight or more operations after the store returns the new word. Likewise, when an S access writes an address within seven operations after a store to it, either word may stay.

Stores and mac_op on the same accumulator are ordered by issue: a store sees the update of every operation issued before it and of no operation issued after it. When one operation has both a store and a mac_op on the same accumulator, the store reads the value from before that operation's own update. A load, add or subtract issued directly after another into the same accumulator uses its result.

Bank conflicts
--------------

The six banks (four data, two coefficient) each serve one access a cycle. The accesses that meet in one cycle are X, Y and S of the operation at issue and Z of the store issued eight cycles earlier. When two or more of them fall on one bank, the whole tile stalls for one cycle for each extra access on the busiest bank. Each bank serves its accesses in the order Z, S, X, Y, and each access is served once.

- X and Y of one operation on the same address are one read and cause no stall (a square).
- A read of an address that Z or S writes in the same cycle returns the new word.
- If Z and S write the same address, S is written last and stays.
- Accesses to reserved addresses, disabled accesses and a Z whose store_op writes no memory use no bank.

Stalls never change results. Every operand reaches the multiplier as read, whichever operations share a bank.

Arithmetic
==========

Operands
--------

An operand with exponent field 0 (zero or subnormal) is taken as zero. An operand with exponent field 255 (infinity or NaN) is taken as a saturating value: the product is saturated unless the other operand is zero. The sign of a zero operand is ignored.

Product
-------

For operands with exponent fields ea and eb and significands ma and mb (24 bits with the hidden one), the product has exponent Ep = ea + eb - 127 and mantissa Mp = floor(ma x mb / 2^17), made negative (two's complement) when exactly one sign is set. The value of an accumulator or product (E, M) is M x 2^(E-156).

.. list-table::
   :header-rows: 1

   * - Case
     - E
     - M
   * - an operand is zero, or Ep <= 0
     - 0
     - 0
   * - Ep >= 256, or an operand has exponent 255
     - 255
     - 0x7FFFFFFF, or 0x80000001 when negative
   * - otherwise
     - Ep
     - Mp

A saturated product sets ``st_overflow`` when the operation's mac_op is nonzero. A subtract uses the product with M negated.

Accumulate
----------

A load sets the accumulator to the product. An add combines accumulator (Ea, Ma) and product (Ep, Mp):

1. If Ea >= Ep, E = Ea and the product mantissa is shifted right arithmetically by Ea - Ep. Otherwise E = Ep and the accumulator mantissa is shifted right by Ep - Ea. A shift of 32 or more leaves 0 or -1 (all ones) by the sign.
2. The two mantissas are added as 33-bit signed numbers.
3. If the sum fits in 32 bits it is the new mantissa. Otherwise the sum is shifted right arithmetically by one place and E is increased by one.
4. If E would become 256 the accumulator saturates to E = 255 with M = 0x7FFFFFFF or 0x80000001 by the sign of the sum, and ``st_overflow`` is set.

Mantissas are never normalized in the accumulator, and every right shift truncates towards minus infinity.

Store
-----

A store converts accumulator (E, M) to binary32 with round to nearest, ties to even.

1. If M = 0 the result is +0 (0x00000000).
2. Otherwise the sign is that of M, and the magnitude ``|M|`` (up to 2^31) has its leading one at bit position k. The biased exponent is Er = E + k - 29.
3. The significand is the 24 bits of ``|M|`` from bit k down. Bits below them round it to nearest even. If rounding carries out, the significand becomes 1.0 and Er is increased by one.
4. If Er >= 255 the result is the largest finite magnitude with the sign (0x7F7FFFFF or 0xFF7FFFFF), and ``st_overflow`` is set. If Er <= 0 the result is +0.

A store to memory writes the word at the Z address. A store to the output stream pushes it into the output FIFO, and a store with both does both. When the output FIFO is full, the whole tile holds until space appears.

Sequencer
=========

The sequencer fetches operations in address order from PC. Control operations act as follows.

.. list-table::
   :header-rows: 1

   * - Control
     - Effect
   * - jump
     - the operation after the jump (one delay slot) issues, then the one at target
   * - loop
     - loop start = this address + 1, loop end = target, loop count = count - 1 (a count of 0 is taken as 1). The operations from loop start to loop end then run count times, with no cycle lost at the loop end.
   * - halt
     - the sequencer halts after this operation. The next operation in the program does not issue, and a continue packet resumes at the address after the halt.
   * - signal
     - sets the signal flag, which raises ``irq``

The other fields of a control operation act as in any operation. When a fetch reaches loop end with a loop count above zero, the next fetch is loop start and the count is decreased by one. Loop end must lie after the loop operation. A jump has priority over the loop: if the delay slot of a jump is the loop end, no loop-back takes place there and the count is not decreased. A jump at the loop end takes the loop-back for its delay slot, and the count is decreased. A jump in the delay slot of a jump has its own delay slot, which is the first jump's target. A loop operation replaces the state of any loop that is still running. A loop operation sets the loop state as it issues, so the operation issued after it is the first compared with the new loop end, also in a delay slot or at the end of a running loop. A halt in the delay slot of a jump cancels the jump. PC wraps from 511 to 0, and so do the addresses of a program packet.

An operation with an S access waits until a sample is at the head of the input FIFO and the stream-in access before it has been served, so an operation with an S access directly after another issues one cycle later. While it waits nothing issues, and the operations already issued go on, so a store already issued still reaches the output stream.

From release 1.5 the program memory is left idle at the loop-backs of a loop whose body is one operation, since the operation register already holds that word. This saves power only. No port, pin, latency or result changes, and every operation issues in the same cycle as in release 1.4.

Configuration packets
=====================

A packet is one header word (``in_tag`` = 1) followed by its payload words (``in_tag`` = 2).

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 31 to 28
     - type
   * - 27 to 16
     - count of payload words (for a program packet, of operations)
   * - 15 to 0
     - address

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Payload
     - Action
   * - 1
     - program
     - 2 words an operation, bits 31 to 0 first
     - writes operations from address mod 512 upwards, each when its second word arrives
   * - 2
     - data
     - count words
     - writes data words from address mod 2048 upwards (wrapping)
   * - 3
     - coefficient
     - count words
     - writes coefficient words from address mod 1024 upwards (wrapping)
   * - 4
     - register
     - count words
     - writes bits 15 to 0 of each word to registers from index address upwards: 0 to 31 P0 to P31, 32 to 39 I0 to I7, 40 to 47 L0 to L7, others ignored, and the index does not wrap
   * - 5
     - start
     - none
     - PC = address mod 512, clears the loop state and the operations fetched but not issued, and runs
   * - 6
     - continue
     - none
     - runs from where the sequencer halted. After a reset it starts at address 0.
   * - 7
     - halt
     - none
     - halts in place: the operations fetched but not issued (the next two, as far as they have been fetched) are kept and a continue issues them next
   * - 8
     - clear
     - none
     - clears ``st_error``, ``st_overflow`` and the signal flag
   * - 0, 9 to 15
     - reserved
     - none
     - sets ``st_error``

Control packets (types 5 to 8 and reserved types) have no payload, and their count field is ignored. A packet with count 0 ends at its header.

The loader owns the head of the input FIFO whenever the sequencer is halted or paused and every issued operation has completed, so a loader write never meets a program access. While the sequencer runs, a header, payload or reserved word at the FIFO head pauses it. In a pause, fetch and issue stop with the program counter, loop state and fetched operations kept, the issued operations complete, and the loader then takes words from the FIFO head. The pause ends, and the program resumes in place, when the loader has finished with the packet or word that caused it. A halt packet instead leaves the sequencer halted, and a start packet restarts it at its address.

Words at the FIFO head are handled by the loader as follows.

.. list-table::
   :header-rows: 1

   * - Word
     - No packet open
     - Packet open
   * - header
     - starts a packet
     - ends the open packet (cut), sets ``st_error``, then starts a new packet
   * - payload
     - discarded, sets ``st_error``
     - written, and the packet ends when count words have arrived
   * - sample
     - discarded while halted, otherwise left for the program
     - ends the open packet (cut) and sets ``st_error``. The sample stays at the head.
   * - reserved
     - discarded, sets ``st_error``
     - discarded, sets ``st_error``; the packet stays open

A program packet is accepted only while the sequencer is halted. Operations that a halt packet kept fetched are issued as fetched on continue, even if a program packet has since rewritten their addresses. In a pause it sets ``st_error``, the header is discarded and its payload words are then discarded as payload with no packet open. Words written before a cut or an error stay written, and a cut program packet never writes half an operation. ``st_error`` and the signal flag are sticky until a clear packet or a core reset.

Resets
======

Each reset must be held low for at least four cycles of the slower clock, with both clocks running. Each reset reaches each clock domain through a synchronizer of that domain, so logic is reset and released only at its own clock edges. In ``scan_mode`` the synchronizers are bypassed. After power-up every output is undefined until the first reset has reached the register that drives it, and a word shown on the output stream before then is no transfer.

.. list-table::
   :header-rows: 1

   * - Event
     - Core side
     - Fabric side and ports
   * - ``rst_core_n`` low
     - after the fabric side has closed the ports, the sequencer halts with PC 0 and nothing fetched, P, I, L, loop state, accumulators, flags and pipeline are cleared, and the core sides of both FIFOs are emptied
     - ``in_ready`` and ``out_valid`` fall at most three ``clk_fab`` edges after ``rst_core_n`` falls, before the core logic enters reset, and both FIFOs are emptied
   * - ``rst_fab_n`` low
     - the program keeps running; the core side sees the input FIFO empty and the output FIFO full until the fabric side leaves reset; an open packet is cut and sets ``st_error``
     - ``in_ready`` and ``out_valid`` fall at the edge at which the synchronized fabric reset reaches the fabric logic, at most three ``clk_fab`` edges after ``rst_fab_n`` falls, and both FIFOs are emptied
   * - either reset released
     - the core logic leaves reset at a ``clk_core`` edge
     - ``in_ready`` and ``out_valid`` stay low until both sides of their FIFO have left reset

A core reset keeps every memory word, except at most the one word being written in the cycle at which reset takes effect. An operation whose S access is already issued when a fabric reset reaches the core side still takes the sample at the head. A word taken at the edge at which the fabric side enters reset is lost with the other FIFO contents. Each FIFO holds 16 words, and each stream holds one more, the output stream in its output register and the input stream in the register at the FIFO head. Words in the FIFOs are lost by either reset, and a store that is pushed into the output FIFO shortly before the core side sees a fabric reset can be lost with them. No port accepts a transfer while the logic behind it is in reset.

ECO 1
=====

Releases 1.4 and 1.5 are each built in two forms on one base: the base, and ECO 1, a change in metal only. Release 1.5 has base layers of its own and ECO 1 is made again on them, with the same ports and pins as release 1.4. Everything in this document holds for both forms, except ``irq``.

.. list-table::
   :header-rows: 1

   * - Form
     - ``irq`` is high when
   * - base
     - ``st_error`` or the signal flag is set
   * - ECO 1
     - ``st_error``, ``st_overflow`` or the signal flag is set

In ECO 1 a saturation alone therefore raises ``irq``, whether it comes from a product, an accumulate or a store (section Arithmetic). ``irq`` is loaded in the same ``clk_core`` cycle as the three flags, so in every cycle it equals their OR. It rises in the cycle in which the first flag is set and falls in the cycle in which a clear packet or a core reset clears the last one. A clear packet still clears all three flags, and ``irq`` with them.

The patched copy of this document, with the ECO 1 row in the ports table, is part of ECO 1's patches in ``eco/``, and the bench of ECO 1 checks ``irq`` against the flags at every ``clk_core`` edge.
