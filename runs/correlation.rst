======================================
Parasitic estimates against extraction
======================================

The global route stage repairs setup on an estimate of the wire parasitics,
while sign-off times the extracted routes. We compared three estimates on the
global-route database of run L2 with the final stage's extraction of the same
run. Run L2 rebuilds run L from commit c08c885 with ``make eco``, and the
uncommitted changes in the checkout during the run touched no script of the
stages up to the final one. The run wrote ``5_1_global_route.odb`` on
2026-12-20 at 07:29 UTC, ``6_final.odb`` and ``6_final.def`` at 07:48 UTC and
the scaled SPEF files at 07:49 UTC. The final stage of run L2 read +0.05 ns of
setup at sign-off's slow corner, where run L read -0.08 ns. Sign-off itself
was not run for this record.

Method
======

The estimates are made on ``5_1_global_route.odb`` in one session, in this
order (GR stands for global routing):

- placement: ``estimate_parasitics -placement`` with the platform's wire
  values (0.173 fF/um for signal nets)
- GR platform: ``estimate_parasitics -global_routing`` with the platform's
  layer values, the same at both corners
- GR fitted: ``estimate_parasitics -global_routing`` after the ``wire_rc``
  list and its ``set_layer_rc`` loop, which the script evaluates from
  ``flow/global_route.tcl`` itself (fitted capacitance times 1.12 at the slow
  corner)

The reference is ``6_final.odb`` with ``6_final_slow.spef`` at the slow
corner and ``6_final_fast.spef`` at the fast one, as the final stage reads
them. The slow file is the nominal extraction times 1.12.

- The endpoints are the 20 worst setup endpoints of the extraction at the slow
  corner, timed by pin name on the estimates.
- Net capacitance is the wire capacitance at the slow corner as the timer sees
  it, coupling included. For the extraction it agrees with the SPEF's own net
  totals within 0.001%.
- The net sample is every signal net with more than 200 um of wire in the
  ``ROUTED`` statements of ``6_final.def`` (2,854 nets, clock nets left out),
  grouped by the layer that carries most of its length.

Detailed routing and its antenna repair lie between the two databases, but
every endpoint and every sampled net was found in both. Note that the
placement and GR platform estimates are not scaled for the slow corner, so
their ratios against the nominal extraction would be 12% higher.

Endpoints
=========

Slacks are in ns at the slow corner. A difference is the estimate minus the
extraction, so a positive difference is optimistic.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Extraction
     - Placement
     - Diff.
     - GR platform
     - Diff.
     - GR fitted
     - Diff.
   * - ``u_datapath.u_address_unit.z_address[11]$_DFF_P_/D``
     - 0.053
     - 0.868
     - +0.814
     - 0.750
     - +0.697
     - 0.401
     - +0.347
   * - ``u_datapath.u_accumulator.accumulator[2].mantissa[10]$_DFF_P_/D``
     - 0.143
     - 0.624
     - +0.481
     - -0.045
     - -0.188
     - 0.131
     - -0.012
   * - ``u_datapath.u_accumulator.accumulator[3].mantissa[5]$_DFF_P_/D``
     - 0.148
     - 0.745
     - +0.597
     - 0.229
     - +0.081
     - 0.220
     - +0.071
   * - ``u_datapath.u_accumulator.accumulator[3].mantissa[10]$_DFF_P_/D``
     - 0.153
     - 0.624
     - +0.471
     - -0.039
     - -0.192
     - 0.137
     - -0.015
   * - ``u_datapath.u_accumulator.accumulator[3].mantissa[4]$_DFF_P_/D``
     - 0.154
     - 0.654
     - +0.500
     - 0.104
     - -0.050
     - 0.188
     - +0.034
   * - ``u_datapath.u_address_unit.pointer[202]$_SDFF_PN0_/D``
     - 0.158
     - 0.651
     - +0.493
     - 0.273
     - +0.115
     - 0.116
     - -0.042
   * - ``u_datapath.u_address_unit.z_address[4]$_DFF_P_/D``
     - 0.162
     - 0.731
     - +0.568
     - 0.396
     - +0.233
     - 0.241
     - +0.079
   * - ``u_datapath.u_address_unit.y_address[4]$_DFF_P_/D``
     - 0.164
     - 0.705
     - +0.541
     - 0.281
     - +0.117
     - 0.254
     - +0.090
   * - ``u_datapath.u_accumulator.accumulator[0].mantissa[10]$_DFF_P_/D``
     - 0.164
     - 0.652
     - +0.489
     - -0.012
     - -0.176
     - 0.168
     - +0.004
   * - ``u_datapath.u_accumulator.accumulator[1].mantissa[10]$_DFF_P_/D``
     - 0.165
     - 0.653
     - +0.488
     - 0.008
     - -0.157
     - 0.183
     - +0.019
   * - ``u_datapath.u_accumulator.accumulator[2].mantissa[12]$_DFF_P_/D``
     - 0.170
     - 0.703
     - +0.533
     - 0.045
     - -0.125
     - 0.174
     - +0.004
   * - ``u_datapath.u_accumulator.accumulator[2].mantissa[5]$_DFF_P_/D``
     - 0.176
     - 0.747
     - +0.571
     - 0.228
     - +0.053
     - 0.219
     - +0.044
   * - ``u_datapath.u_accumulator.accumulator[0].mantissa[12]$_DFF_P_/D``
     - 0.177
     - 0.731
     - +0.554
     - 0.078
     - -0.099
     - 0.211
     - +0.034
   * - ``u_datapath.u_accumulator.accumulator[1].mantissa[12]$_DFF_P_/D``
     - 0.178
     - 0.732
     - +0.554
     - 0.098
     - -0.080
     - 0.226
     - +0.048
   * - ``u_datapath.u_accumulator.accumulator[2].mantissa[4]$_DFF_P_/D``
     - 0.179
     - 0.656
     - +0.477
     - 0.103
     - -0.075
     - 0.188
     - +0.009
   * - ``u_datapath.u_accumulator.accumulator[3].mantissa[12]$_DFF_P_/D``
     - 0.180
     - 0.703
     - +0.524
     - 0.051
     - -0.128
     - 0.181
     - +0.001
   * - ``u_datapath.u_accumulator.accumulator[3].mantissa[3]$_DFF_P_/D``
     - 0.187
     - 0.658
     - +0.471
     - 0.057
     - -0.129
     - 0.144
     - -0.043
   * - ``u_datapath.u_accumulator.accumulator[3].mantissa[7]$_DFF_P_/D``
     - 0.187
     - 0.663
     - +0.476
     - -0.014
     - -0.202
     - 0.191
     - +0.003
   * - ``u_datapath.u_accumulator.accumulator[2].mantissa[11]$_DFF_P_/D``
     - 0.188
     - 0.704
     - +0.516
     - 0.065
     - -0.122
     - 0.207
     - +0.019
   * - ``u_datapath.u_accumulator.accumulator[3].mantissa[8]$_DFF_P_/D``
     - 0.188
     - 0.661
     - +0.473
     - -0.021
     - -0.209
     - 0.183
     - -0.004
   * - mean difference
     - 
     - 
     - +0.530
     - 
     - -0.032
     - 
     - +0.034

The fitted estimate comes closest. On 19 of the 20 endpoints it lies between
-0.043 and +0.090 ns of the extraction. The placement estimate is optimistic
on every endpoint, by 0.47 to 0.81 ns. The platform's layer values give a
mean near zero only because two errors cancel. Most accumulator endpoints
read pessimistic, by up to 0.21 ns, and the address endpoints optimistic, by
up to 0.70 ns.

The fitted estimate still reads the worst endpoint, ``z_address[11]`` on the
address loop, 0.347 ns optimistic. Of that, 0.28 ns is data path delay, and
the rest comes from the clocks (capture 0.09 ns later, launch 0.05 ns later)
and from the setup time. The path runs through 25 cells after the operation
register. Its last stages are weak cells whose loads the estimate reads 10
to 30% low, as the path reports of the two sessions show (load in pF, slew,
delay and arrival in ns):

::

   extraction
   0.238    0.321    0.342    3.839 v place14091/X (sg13g2_buf_4)
   0.047    0.867    0.854    8.443 v _25053_/Y (sg13g2_nand4_1)
   0.024    0.405    0.378    9.172 ^ _25054_/Y (sg13g2_o21ai_1)
   0.011    0.266    0.407    9.579 v _25055_/Y (sg13g2_nand4_1)
                              0.053   slack (MET)
   GR fitted
   0.213    0.288    0.339    3.936 v place14091/X (sg13g2_buf_4)
   0.042    0.780    0.770    8.330 v _25053_/Y (sg13g2_nand4_1)
   0.020    0.345    0.330    8.995 ^ _25054_/Y (sg13g2_o21ai_1)
   0.008    0.215    0.350    9.345 v _25055_/Y (sg13g2_nand4_1)
                              0.401   slack (MET)

With the 0.3 ns setup margin of the global route stage, this endpoint met
timing only because the repair had left it at +0.401 ns on the estimate. The
margin covers the other 19 endpoints.

Net capacitance
===============

The ratios are the estimate over the extraction at the slow corner, for the
sampled nets grouped by their main layer.

.. list-table::
   :header-rows: 1

   * - Main layer
     - Nets
     - Placement median
     - low
     - high
     - GR platform median
     - low
     - high
     - GR fitted median
     - low
     - high
   * - Metal2
     - 43
     - 0.96
     - 0.76
     - 1.69
     - 1.03
     - 0.66
     - 1.74
     - 0.96
     - 0.77
     - 1.52
   * - Metal3
     - 720
     - 0.90
     - 0.45
     - 1.80
     - 0.98
     - 0.46
     - 1.96
     - 0.96
     - 0.74
     - 1.83
   * - Metal4
     - 380
     - 0.97
     - 0.29
     - 1.66
     - 0.93
     - 0.56
     - 1.71
     - 1.01
     - 0.72
     - 1.77
   * - Metal5
     - 1711
     - 0.76
     - 0.45
     - 1.88
     - 0.51
     - 0.31
     - 1.32
     - 0.96
     - 0.76
     - 2.45
   * - all
     - 2854
     - 0.82
     - 0.29
     - 1.88
     - 0.64
     - 0.31
     - 1.96
     - 0.96
     - 0.72
     - 2.45

On long nets the fitted values are right on average on every layer (median
0.96 to 1.01). The platform's Metal5 value reads the 1,711 Metal5 nets at
about half their capacitance, and the placement estimate reads them at three
quarters. The spread stays large under every estimate: the fitted one reads
single nets between 0.72 and 2.45 times their extraction.

To separate route length from capacitance per micron, the fitted estimate
and the extraction are both divided by the fitted layer values times each
net's length on each layer in the detailed routes:

.. list-table::
   :header-rows: 1

   * - Main layer
     - Nets
     - GR fitted, 10%
     - median
     - 90%
     - Extraction, 10%
     - median
     - 90%
   * - Metal2
     - 43
     - 1.01
     - 1.05
     - 1.15
     - 0.82
     - 1.13
     - 1.26
   * - Metal3
     - 720
     - 1.01
     - 1.05
     - 1.10
     - 0.93
     - 1.10
     - 1.24
   * - Metal4
     - 380
     - 1.01
     - 1.03
     - 1.08
     - 0.82
     - 1.03
     - 1.24
   * - Metal5
     - 1711
     - 1.00
     - 1.01
     - 1.04
     - 0.83
     - 1.06
     - 1.19

The global routes give the length of the detailed routes within a few percent,
so the detours of the detailed routes are not what the estimate misses. The
extracted capacitance per micron lies between 0.82 and 0.93 times the fitted
values at the 10% point and between 1.19 and 1.26 times at the 90% point, with
its median 3 to 13% above them. One value per layer cannot follow that spread.
On the three nets at the end of the ``z_address[11]`` path, the estimate is
within 4% of the fitted values times the routed length, and the extraction is
13% (``_01403_``, 170 um, mostly Metal5), 24% (``_01404_``, 75 um, mostly
Metal5) and 50% (``u_datapath.u_address_unit.g_read[2].pointer_value[11]``, 34
um, Metal2 and Metal3) above the estimate. We looked these three nets up by
hand in the tables of the run.

The nets that the fitted estimate reads lowest are Metal3 and Metal4 nets of
200 to 500 um, several of them address-unit pointers (the first five of the
ten that the script lists):

.. list-table::
   :header-rows: 1

   * - Net
     - Length (um)
     - Routed length per layer (um)
     - Extraction (fF)
     - GR fitted (fF)
     - Ratio
   * - ``net13081``
     - 264
     - Metal2 1, Metal3 4, Metal4 259
     - 61.3
     - 44.4
     - 0.72
   * - ``net12068``
     - 216
     - Metal2 50, Metal3 121, Metal4 45
     - 49.0
     - 36.2
     - 0.74
   * - ``u_datapath.u_address_unit.pointer[12]``
     - 266
     - Metal2 82, Metal3 185
     - 61.1
     - 45.3
     - 0.74
   * - ``u_datapath.u_address_unit.pointer[167]``
     - 226
     - Metal2 23, Metal3 92, Metal4 111
     - 51.4
     - 38.2
     - 0.74
   * - ``u_datapath.u_address_unit.g_pointer[9].enable``
     - 484
     - Metal2 3, Metal3 278, Metal4 113, Metal5 90
     - 121.2
     - 90.3
     - 0.75

Short nets go the other way, as the grouping of every signal net by routed
length shows:

.. list-table::
   :header-rows: 1

   * - Routed length
     - Nets
     - Placement median
     - GR platform median
     - GR fitted median
     - GR fitted, sum over sum
   * - 0 to 20 um
     - 18093
     - 0.98
     - 2.01
     - 1.66
     - 1.61
   * - 20 to 50 um
     - 5105
     - 0.93
     - 1.29
     - 1.12
     - 1.11
   * - 50 to 100 um
     - 2992
     - 0.89
     - 1.14
     - 1.02
     - 1.03
   * - 100 to 200 um
     - 2626
     - 0.88
     - 1.02
     - 0.97
     - 0.98
   * - 200 to 500 um
     - 1908
     - 0.84
     - 0.79
     - 0.96
     - 0.98
   * - 500 um and over
     - 946
     - 0.78
     - 0.52
     - 0.97
     - 0.98

Both global-routing estimates read nets under 20 um at 1.7 to 2 times their
extraction, while the placement estimate reads them right. These nets carry
little capacitance, but most nets of the accumulate loop are short. We looked
at the path to ``accumulator[2].mantissa[10]`` with ``report_checks -fields
{cap net}`` in a separate session, and 28 of its 41 nets are under 50 um.
Under the platform's values the wire capacitance of the path adds up to about
1% above the extraction (354 against 350 fF), yet the path reads 0.19 ns
pessimistic. Its short nets read high on many weak stages, and a few long
Metal5 nets read low.

Outcome
=======

- The fitted layer values of the global route stage are the closest
  estimate, both in slack (mean +0.034 ns) and in long-net capacitance
  (median 0.96).
- The remaining gap is the spread of capacitance per micron from net to net
  (about 20% either way around the fitted values), not route length. It costs
  most on long Metal3 and Metal4 nets of the address unit and on weak cells at
  the end of the address path, where it reaches 0.35 ns on one endpoint.
- The placement estimate is 0.5 ns optimistic and the platform's layer values
  err in both directions, so neither should drive repair on this block.

A bad input stops the run: an endpoint list with one name absent from the
global-route database ended the estimate session with ``endpoint
u_datapath.u_address_unit.z_address[11]$_DFF_P_/E is not in
.../5_1_global_route.odb``, a missing fast SPEF ended the extraction session,
and ``scripts/correlate.py`` stops on any endpoint or sampled net that one
side lacks.

Not checked:

- hold and the fast corner
- the signed-off figures of run L2 (the reference is the final stage's
  extraction, scaled as sign-off scales it)
- the cause of the per-micron spread (neighbours, coupling, the TopMetal1
  straps over Metal5), and the Metal5 nets that the fitted estimate reads 2
  to 2.45 times high

Commands
========

From the checkout, on the databases of run L2 (we ran the same commands on
copies of the five files taken as the stages wrote them). Each OpenROAD
session takes under a minute and the Python step a few seconds.

::

   mkdir -p build/correlation
   CORRELATE_DB=build/flow/6_final.odb \
   CORRELATE_SPEF_SLOW=build/flow/6_final_slow.spef \
   CORRELATE_SPEF_FAST=build/flow/6_final_fast.spef \
   CORRELATE_OUT=build/correlation \
       openroad -no_init -exit -threads 4 scripts/correlate.tcl > build/correlation/extraction.log
   CORRELATE_DB=build/flow/5_1_global_route.odb \
   CORRELATE_ENDPOINTS=build/correlation/endpoints_extraction.tsv \
   CORRELATE_OUT=build/correlation \
       openroad -no_init -exit -threads 4 scripts/correlate.tcl > build/correlation/estimates.log
   python3 scripts/correlate.py --def build/flow/6_final.def \
       --spef build/flow/6_final_slow.spef --tables build/correlation
