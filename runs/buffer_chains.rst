=================================
Delay-only buffer chains
=================================

Release 1.2's worst setup path (run R5, +0.144 ns, ``accumulator[2].exponent[7]`` to ``accumulator[2].mantissa[27]``) runs through ten ``sg13g2_buf_1`` in series, ``rebuffer16661`` to ``rebuffer16457``. Each drives exactly one cell, all ten lie within 33 um (half perimeter of their bounding box), and the path keeps 1.32 ns of hold slack through them, so they add 1.13 ns of delay and serve nothing.

Count
=====

``scripts/buffer_chains.tcl`` (``make buffer-chains``) finds every chain of three or more buffers on signal nets, each driving exactly one cell and no port, whose cells lie within 50 um (``flow/buffer_chains.tcl``). The span leaves out the repeaters that ``repair_design`` puts on long wires. Clock nets and don't-touch cells are left out. A chain is delay only when the hold slack through its last buffer exceeds its own delay at the fast corner. The script times the final database with its slow and fast extraction and fails on any delay-only chain. On R5's final database it failed, as it must:

::

   cells span_um   delay_ns  setup_ns   hold_ns   fast_ns  chain
   4     9.5          0.454     0.347     1.283     0.161  delay-only rebuffer16410 rebuffer16409 rebuffer16408 rebuffer16407
   4     11.4         0.431     0.301     1.436     0.159  delay-only rebuffer16667 rebuffer16666 rebuffer16663 rebuffer16478
   10    32.4         1.132     0.144     1.323     0.409  delay-only rebuffer16661 rebuffer16660 ... rebuffer16653 rebuffer16457
   BUFFER CHAINS: 3 delay-only chains, 18 buffers, worst setup slack through one 0.144 ns
   FAIL buffer chains: 3 delay-only chains

Cause
=====

A structural count on each of R5's stage databases placed the chains. Other chains of three or more are clock tree buffers and ``delaybuf`` cells on clock nets, and the output repeaters (``place``, ``wire``, ``output``) that span hundreds of microns.

.. list-table::
   :header-rows: 1

   * - R5 database
     - ``rebuffer`` chains
   * - ``3_7_place``, ``4_2_repair``
     - none
   * - ``5_1_global_route``, ``6_final``
     - one of four (``rebuffer16407`` to ``16410``)
   * - ``7_final``
     - three (four, four and ten buffers)

Both stages that add them run ``repair_timing -setup`` with the whole move sequence (``UnbufferMove SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove``). The buffers come from ``BufferMove``. It first isolated a non-critical load of ``_30536_`` behind ``rebuffer16457`` and then, on pass after pass, put one more ``buf_1`` ahead of the last (``rebuffer16653`` to ``16661`` in a row). Each step gained a few picoseconds in the repair's placement estimate of the new nets, and the branch that the chain fed became the worst path once the wires were extracted.

Attempts
========

Each ran one stage on R5's database. Global-route figures are the stage's own estimate after repair, ECO figures are the flow's extraction after the ECO.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - E3
     - global route: ``repair_timing -setup -skip_buffering``
     - -0.072 ns after the repair, against +0.205 ns with buffering. Rejected
   * - E1
     - ECO: ``-skip_buffering``
     - +0.04 ns extracted, against +0.144 ns. The worst path then runs through the global route's chain of four. Rejected
   * - E2
     - ECO: ``remove_buffers`` on each chain, then a second pass without buffering
     - stopped: ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position.`` ``remove_buffers`` cannot run inside the ECO's incremental global route
   * - E4
     - global route: ``remove_buffers`` on each chain but its first buffer, then ``-skip_buffering``
     - +0.205 ns after the second pass, +0.09 ns at the stage's end, as in R5
   * - E4c
     - global route: the same cut made by database edits (``shorten_buffer_chains``)
     - +0.09 ns at the stage's end, as in R5
   * - E2c
     - ECO: the same database edits, then ``-skip_buffering``
     - one chain from global route and three new ones (15 buffers) cut back; +0.08 ns extracted, worst path ``accumulator[2].mantissa[10]``; the chain check passed with 0 chains

Fix
===

Both stages now run the setup repair twice (``flow/global_route.tcl``, ``flow/eco.tcl``). After the first pass, with buffering, every chain is cut back to its first buffer, which takes the loads of the last. The first buffer keeps the driver's light load that the repair was after, and the rest of the chain goes. The second pass runs with ``-skip_buffering``, so it cannot build a new chain, and recovers what the cut cost by sizing, pin swaps and cloning. ``remove_buffers`` serves at global route but stops inside the ECO's incremental route, so both stages cut the chains by database edits (``shorten_buffer_chains``): the chain's wires are destroyed, the loads move to the first buffer's output, and the other buffers and their nets are deleted. The incremental router follows the edits and routes the changed nets again.

``make signoff`` runs ``make buffer-chains`` on the final database.

Results
=======

In run R6, the first whole run with the change, global route cut one chain (``BUFFER CHAINS: 1 chains shortened by 3 buffers``) and the ECO three (``BUFFER CHAINS: 3 chains shortened by 18 buffers``), and the check on the final database found none:

::

   BUFFER CHAINS: 0 delay-only chains, 0 buffers
   PASS buffer chains

.. list-table::
   :header-rows: 1

   * - Figure
     - R5
     - R6
   * - delay-only chains, their buffers
     - 3, 18
     - 0, 0
   * - setup at sign-off's slow corner
     - +0.144 ns
     - +0.1215 ns
   * - worst setup path
     - ``accumulator[2].exponent[7]`` to ``accumulator[2].mantissa[27]``, through ten ``buf_1`` in a row
     - ``accumulator[2].exponent[6]`` to ``accumulator[3].mantissa[5]``, with at most two buffers in a row (``rebuffer16661``, ``buf_8``, then ``rebuffer16413``, ``buf_1``)

R6 also carries the fill, whose grounded extraction the ECO repaired against, so the setup figures of the two runs differ by more than the chains (``fill.rst``). The release run R7 rebuilt R6's design with the input cells' supply pins connected; its flow cut the same chains, ``make buffer-chains`` passed with none, and sign-off read the same +0.1215 ns (``signoff.rst``).
