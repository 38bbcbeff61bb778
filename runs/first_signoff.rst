===============================
First route and sign-off run
===============================

Run I took the placed database of run F (the RTL that reads the register
file in D) through the back end with ``make gds`` and then through the whole
sign-off run (``signoff run signoff/kauai_dsp.toml``, both modes at every
corner). The back end took 42 minutes on eight threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - clock tree (``flow/cts.tcl``)
     - 1 min 52 s
     - a buffer on every switching port, 694 gate copies, 886 leaf buffers, SRAM clocks 0.21 to 0.47 ns ahead of their capture registers
   * - repair after the tree
     - 1 min 43 s
     - setup +0.08 ns, hold +0.07 ns, 101 hold buffers
   * - global route
     - 7 min 20 s
     - no overflow, Metal2 49.7%, Metal3 54.7%, Metal4 16.3%, Metal5 33.2%, setup -0.70 ns, 31 diodes
   * - detailed route
     - 29 min 40 s
     - 9,067, 1,739, 1,414, 38 and 0 violations in five passes, 3 antenna nets mended by diodes and routed again to 0
   * - fill, final views, GDS
     - 1 min 37 s
     - 61,738 fill cells, 33,194 cells of 529,084 um2

Sign-off passed 27 checks, among them drc, lvs, routing, antenna, equiv,
rtl, gatesim, crossings, clocks, power (35.8 mW on the FIR workload) and
IR drop (0.09% on each rail, fed over the 93 TopMetal1 pin shapes of each
net). It failed three:

::

   FAIL  slack        26 of 30 items passed, 195 s
         fail setup/func/slow_1p08V_125C: -0.88334 ns (at least 0), u_sequencer.operation[33]$_DFF_P_/Q to u_datapath.u_address_unit.current[44]$_DFF_P_/D; 288 of 8457 endpoints miss, by 71.25 ns in all
         fail setup/shift/slow_1p08V_125C: -11.19 ns (at least 0), rst_core_n to u_datapath.u_address_unit.pointer[139]$_SDFF_PN0_/D; 1062 of 8452 endpoints miss, by 1.016e+04 ns in all
   FAIL  electrical   13 of 19 items passed, 190 s
         fail slew/func/slow_1p08V_125C: 1 pins over; worst u_data_ram1.u_macro/A_DIN[11] 0.7885 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 5 pins over; worst place14803/X 339.3 fF (at most 300), u_datapath.u_bank_steer.bank_read_1[0]$_SDFF_PN0_/Q 325.7 fF (at most 300)
   ERROR record       0 of 1 items passed, 0 s

The functional setup miss is wire. The operation register sits at the
program SRAM's pins at the west end, and its fields run several hundred
microns east to the address unit. Its Q pin drives 0.2 pF with a 1.25 ns
slew, and two placement buffers on the same path drive 0.21 and 0.16 pF.
The placement estimate that the repair after the tree works from put these
nets well short of their routed length. The flow's own extraction at nominal
capacitance read -0.35 ns on the same path, and sign-off, which takes the
capacitance 12% higher at the slow corner, read -0.88 ns. The slew and
capacitance misses are long nets of the same kind.

The shift misses come from the constraints of that mode. They gave each
reset pin a 10 ns input delay on ``clk_fab`` as well as on ``clk_core``, and
the 8 ns bound between the clocks then covered the pin's path into every
core register with the 10 ns inside it. The constraints of that mode are
being changed to hold both resets inactive while the chains shift.

The ``record`` check has no row in ``runs/signoff.csv`` yet, because no run
has met its targets to be recorded.

To close the wire misses we added an ECO stage on the routed database
(``eco.rst``), which repairs against sign-off's corner parasitics. The
shift constraints now hold both resets inactive while the chains shift. The
repair on the global routes (runs J and L, ``wire_parasitics.rst``) is now
part of the flow, and with the global-route capacitances fitted to this
run's extraction it took sign-off's setup miss to -0.082 ns.

A timing-only run on run I's database with the new shift constraints
(``signoff run signoff/kauai_dsp.toml --only timing``) passed every shift
item, and left functional setup at the slow corner (-0.883 ns) as the only
slack miss.
