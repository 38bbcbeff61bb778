==========================================
Ports left closed after a core reset alone
==========================================

A core reset alone could end with ``in_ready`` and ``out_valid`` low for good, with ``st_halted`` 1 and ``st_pc`` 0. Only another core reset reopened them, and it raced again. The fabric side of ``kauai_reset_control`` armed only on done seen low after its own synchronizer of ``rst_core_n`` had taken the release, while the core raises done three ``clk_core`` edges after its own synchronizer takes the release. When the fabric synchronizer of done took done at the same fabric edge as the release, or earlier, ``armed`` was never set. The margin was about 5 ns at the rated clocks and none below about 38 MHz of fabric clock, and a difference between the two reset-pin paths, which the constraints leave open, used it up.

Commit 4ef9b17 arms the fabric side on done low at any edge with the ports closed, during the reset or after it. The locked top-level bench passes unchanged, with ``in_ready`` back at its eighth to tenth fabric edge.

Reset testbench
===============

``make check-reset`` (``tb/kauai_reset_tb.sv``) releases each reset alone over the phases of both clocks, with each reset held four to six cycles of the slower clock and one reset in four taken with a program running. Skew between the two ``rst_core_n`` synchronizer inputs is applied by ``force``. A reset fails when ``in_ready`` is still low after 16 fabric edges and eight core periods from the release, and counts as hung when it is still low after 64 edges. The fabric-reset groups also check that the held words and samples are lost, and every group ends with a short program whose result is checked. Both runs used the same bench, commit d7e7013, first on the RTL before the fix and then on 4ef9b17.

.. list-table::
   :header-rows: 1

   * - Group
     - Resets
     - Hung before
     - Hung after
     - Latest reopening after (fabric edges)
   * - core reset, ``clk_fab`` 20 ns
     - 400
     - 0
     - 0
     - 10
   * - core reset, 26 ns
     - 400
     - 1
     - 0
     - 9
   * - core reset, 33 ns
     - 400
     - 46
     - 0
     - 8
   * - core reset, 40 ns
     - 401
     - 109
     - 0
     - 8
   * - core reset, 50 ns
     - 400
     - 167
     - 0
     - 8
   * - core reset, 66 ns
     - 400
     - 224
     - 0
     - 8
   * - core reset, 80 ns
     - 400
     - 255
     - 0
     - 8
   * - core reset, 100 ns
     - 400
     - 284
     - 0
     - 8
   * - fabric synchronizer input 0, 2, 4, 6, 8 ns late, rated clocks
     - 5 x 400
     - 0, 0, 0, 1, 11
     - 0
     - 10
   * - core synchronizer input 2, 4, 6, 8 ns late, rated clocks
     - 4 x 400
     - 0
     - 0
     - 10, 10, 10, 11
   * - fabric reset, ``clk_core`` 8.333, 20, 40 ns
     - 3 x 100
     - 0
     - 0
     - 7, 8, 11

The hung resets at 26 ns and slower had their first fabric edge 25.7 to 27.1 ns after the release, about three core periods, which is where done rises. The fabric resets showed no fault before or after: every held word and sample was lost, and ``out_valid`` stayed low for 200 fabric edges. ``make check-reset`` took 42 s on the fixed RTL.

Sign-off's fault ``reset_armed_after_release`` puts the old arming back and runs ``make check-reset``, which must say ``RESET FAIL``. ``signoff run --only faults`` caught it, with ``fetch_hold_off``: 2 of 2.

Not checked: simulation takes every synchronizer at its first edge and never models one taking its later edge, and the bench does not slow ``clk_core`` below ``clk_fab`` for core resets. The two timings that still rest on the minimum reset width are reasoned in the review table's notes after DR19 and DR20, not simulated.
