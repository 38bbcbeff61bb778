================================
Wire parasitics at global route
================================

Run J repaired slew, capacitance, setup and hold on the global routes of run
F's database, with margins of 20%, 20%, 0.2 ns and 0.05 ns. The global-route
estimate then read +0.02 ns, and the final stage read -0.81 ns (-14.4 ns in
all) at sign-off's scaled corners, on the same path from the operation
register into the address unit as in run I:

::

   2    0.197    1.242    1.185    3.547 ^ u_sequencer.operation[33]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   u_datapath.u_address_unit.z_address[11]$_DFF_P_/D (sg13g2_sdfrbpq_1)    9.66   10.47   -0.81 (VIOLATED)

The estimate takes its wire capacitance from the platform's layer values.
We fitted the capacitance of every signal net of run I's nominal extraction
against its routed length on each layer and its via count (14,760 nets with
more than 20 um of wire, 387.8 pF extracted against 389.9 pF fitted):

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform (fF/um)
     - Fitted (fF/um)
     - Nets mostly on the layer, median (fF/um)
   * - Metal2
     - 0.169
     - 0.119
     - 0.110 (3 nets)
   * - Metal3
     - 0.183
     - 0.159
     - 0.180 (97 nets)
   * - Metal4
     - 0.166
     - 0.144
     - 0.175 (35 nets)
   * - Metal5
     - 0.086
     - 0.204
     - 0.225 (563 nets)

Metal5 carries the long buses along the channel, densely and under the
TopMetal1 straps, and there the platform's value is less than half of the
extracted one. The platform's values gave the same wires 308 pF.

The global route stage now replaces the layer capacitances with the fitted
ones, 12% higher at the slow corner and 12% lower at the fast one as
sign-off takes them, and keeps the platform's resistances. On run J's global
routes this moved the estimate from +0.02 ns to -0.55 ns. With the setup
margin raised to 0.3 ns, run L repaired 588 endpoints on the global routes
(194 buffers, 297 cells sized up) and routed clean.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - Run I
     - Run J
     - Run L
   * - setup at global route
     - -0.70 ns
     - +0.02 ns
     - +0.10 ns
   * - setup, final stage at sign-off's corners
     - -0.88 ns
     - -0.81 ns
     - -0.08 ns
   * - setup at sign-off
     - -0.883 ns, 288 endpoints
     - not run
     - -0.082 ns, 6 endpoints
   * - slew pins over, at sign-off
     - 1
     - 1 (final stage)
     - 1
   * - capacitance pins over, at sign-off
     - 5
     - 5 (final stage)
     - 0

The six endpoints that still miss are accumulator mantissa bits. The worst
path runs from a copy of the accumulate select through a ``sg13g2_nand4_1``
that drives 97 fF with a 1.74 ns slew, and through an ``sg13g2_xnor2_1`` on
73 fF. The remaining slew miss is ``u_data_ram1.u_macro/A_DIN[31]`` at
0.642 ns against 0.595 ns. Both are nets that the corrected estimate still
reads short. The correlation on run L2 (``correlation.rst``) shows that the
global routes give the lengths right, and that the gap lies in the
capacitance per micron, which spreads from net to net around the fitted
value of each layer.

Run L2 rebuilt run L from a clean build folder with the same scripts and a
setup margin of 0.3 ns. Its final stage read +0.05 ns of setup at sign-off's
slow corner, where run L had read -0.08 ns, so the two builds are not the same
database. The ECO stage (``eco.rst``, runs M1 to M3) takes the remaining
electrical misses.
