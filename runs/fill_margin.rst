==========================
Margin for the chip's fill
==========================

The block carries no fill (``runs/density.rst``), so the chip's fill step will place fill inside the outline, and that fill adds wire capacitance that the block's sign-off extraction did not contain. ``make fill-margin`` (``scripts/fill_margin.tcl``) times the final database in the functional mode with every wire capacitance raised by a factor, on top of the flow's extraction scaled as sign-off scales it (1.12 at the slow corner, 0.88 at the fast one). Each factor runs in a session of its own. A uniform factor on every net is a simple stand-in for fill, whose real effect depends on the chip's fill rules and differs from net to net.

Run F1: ECO setup margin 0.05 ns
================================

On run N1's final database, whose design equals the release run R4's (every flow input is the same):

::

   FILL MARGIN factor 1.00: setup 0.064 ns (slow), hold 0.051 ns (fast)
   FILL MARGIN factor 1.02: setup -0.006 ns (slow), hold 0.051 ns (fast)
   FILL MARGIN factor 1.05: setup -0.113 ns (slow), hold 0.051 ns (fast)
   FILL MARGIN factor 1.10: setup -0.292 ns (slow), hold 0.052 ns (fast)
   FILL MARGIN factor 1.20: setup -0.646 ns (slow), hold 0.053 ns (fast)

At factor 1.00 the setup figure equals sign-off's (+0.064 ns); the hold figure reads 6 ps better than sign-off's +0.045 ns, whose fast corner has its own extraction. Setup is lost at about 2% more wire capacitance: the worst path, from the multiplier's select register into the accumulate loop, is mostly wire, and loses about 35 ps per percent. Hold gains slightly, as every data path slows.

The same script counts the setup endpoints by slack at the slow corner. At factor 1.00:

::

   FILL MARGIN factor 1.00 endpoints: 0 under 0.0 ns, 4 under 0.1 ns, 26 under 0.2 ns, 57 under 0.25 ns, 167 under 0.4 ns

A listing of those 57 endpoints, written once with a session of the same set-up that is not committed, put 44 of them on the accumulators and 36 of their paths starting at the multiplier's select copies.

Diagnosis
=========

The ECO stage repaired setup to a margin of 0.05 ns, and the stages before it repaired against estimates that detailed routing then undercut. Nothing in the flow kept a margin for capacitance that comes after sign-off.

Fix
===

The ECO stage now repairs setup to a margin of 0.25 ns (``flow/eco.tcl``), against sign-off's corner parasitics as before. Run N2 ran the ECO stage again on run N1's routed database with only that change:

::

   [INFO RSZ-0094] Found 96 endpoints with setup violations.
       final |       1 |      35 |       42 |      0 |    52 |    +0.0% |    0.247 |  ...
   [INFO RSZ-0040] Inserted 42 buffers.
   [INFO RSZ-0051] Resized 35 instances: 35 up, 0 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   ECO: 988 nets rerouted
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The repair's own estimate ended at +0.247 ns with four endpoints short of the margin; the extraction after it reads +0.14 ns (``7_final.log``). The ECO took 20 minutes, as before.

Run F2: ECO setup margin 0.25 ns
================================

On run N2's final database:

::

   FILL MARGIN factor 1.00: setup 0.144 ns (slow), hold 0.051 ns (fast)
   FILL MARGIN factor 1.00 endpoints: 0 under 0.0 ns, 0 under 0.1 ns, 18 under 0.2 ns, 36 under 0.25 ns, 146 under 0.4 ns
   FILL MARGIN factor 1.02: setup 0.089 ns (slow), hold 0.051 ns (fast)
   FILL MARGIN factor 1.05: setup 0.006 ns (slow), hold 0.051 ns (fast)
   FILL MARGIN factor 1.10: setup -0.161 ns (slow), hold 0.052 ns (fast)
   FILL MARGIN factor 1.20: setup -0.622 ns (slow), hold 0.053 ns (fast)

.. list-table::
   :header-rows: 1

   * - Wire capacitance
     - F1 (N1, margin 0.05 ns)
     - F2 (N2, margin 0.25 ns)
   * - as extracted
     - +0.064 ns
     - +0.144 ns
   * - +2%
     - -0.006 ns
     - +0.089 ns
   * - +5%
     - -0.113 ns
     - +0.006 ns
   * - +10%
     - -0.292 ns
     - -0.161 ns
   * - +20%
     - -0.646 ns
     - -0.622 ns

Setup now holds up to about 5% more wire capacitance on every net, against about 2% before.

Run F3 ran ``make fill-margin`` on the final database of the release run R5, which built the same ECO from an empty build folder. Every line equals F2's. Beyond that the block needs the chip's own timing with its fill, and the integration notes say so.

Run F4: above the block's own fill
==================================

From release 1.3 the block carries its own fill on Activ to TopMetal1 (``fill.rst``), and the flow's final extraction counts that fill as grounded metal. ``make fill-margin`` therefore scales a filled extraction, and its factors stand for what the chip still adds above the block: TopMetal2 routing and its fill. On run R6's final database:

::

   FILL MARGIN factor 1.00: setup 0.073 ns (slow), hold 0.057 ns (fast)
   FILL MARGIN factor 1.00 endpoints: 0 under 0.0 ns, 2 under 0.1 ns, 4 under 0.2 ns, 7 under 0.25 ns, 156 under 0.4 ns
   FILL MARGIN factor 1.02: setup 0.023 ns (slow), hold 0.058 ns (fast)
   FILL MARGIN factor 1.05: setup -0.050 ns (slow), hold 0.059 ns (fast)
   FILL MARGIN factor 1.10: setup -0.231 ns (slow), hold 0.061 ns (fast)
   FILL MARGIN factor 1.20: setup -0.743 ns (slow), hold 0.064 ns (fast)

.. list-table::
   :header-rows: 1

   * - Wire capacitance
     - F2 (N2, no fill)
     - F4 (R6, the block's fill as grounded metal)
   * - as extracted
     - +0.144 ns
     - +0.073 ns
   * - +2%
     - +0.089 ns
     - +0.023 ns
   * - +5%
     - +0.006 ns
     - -0.050 ns
   * - +10%
     - -0.161 ns
     - -0.231 ns

The grounded fill took 71 ps of the margin that the ECO kept, and setup now holds to about 3% more wire capacitance above the filled block. TopMetal2 lies above TopMetal1 and couples to the block's signal wires through it only at some distance, so its share should be small, but it was not extracted. The grounded fill is itself a bound from above, so the floating fill in silicon leaves more.

Run F5 ran ``make fill-margin`` on the final database of the release run R7, which rebuilt R6's design with the input cells' supply pins connected. Every line equals F4's.

Run F6: release 1.4
===================

Run F6 ran ``scripts/fill_margin.tcl`` with the arguments of ``make fill-margin``, one session a factor, on ECO 1's final database of the release run R10, the hand-off (``FILL_DB`` and ``FILL_SPEF`` set to ``build/eco1/7_final.odb`` and ``build/eco1/7_final.spef``, since the make target reads the base's):

::

   FILL MARGIN factor 1.00: setup 0.231 ns (slow), hold 0.059 ns (fast)
   FILL MARGIN factor 1.02: setup 0.163 ns (slow), hold 0.059 ns (fast)
   FILL MARGIN factor 1.05: setup 0.038 ns (slow), hold 0.061 ns (fast)
   FILL MARGIN factor 1.10: setup -0.201 ns (slow), hold 0.063 ns (fast)
   FILL MARGIN factor 1.20: setup -0.693 ns (slow), hold 0.067 ns (fast)
   FILL MARGIN factor 1.10 endpoints: 40 under 0.0 ns, 130 under 0.1 ns, 212 under 0.2 ns, 253 under 0.25 ns, 490 under 0.4 ns

Setup now holds to about 5% more wire capacitance above the filled block, against about 3% on R7, since the second ECO round left 0.158 ns more slack with the fill counted. The base's database was not run; its fill timing equals ECO 1's at factor 1.00.

Release 1.5
===========

``make eco1-fill-margin`` ran on ECO 1's final database of trial T9 (commit b5d7698), the build that the release run R12 rebuilt to the same base cell sum; R12's ``make signoff`` runs the same target on its own build:

::

   FILL MARGIN factor 1.00: setup 0.221 ns (slow), hold 0.076 ns (fast)
   FILL MARGIN factor 1.02: setup 0.174 ns (slow), hold 0.077 ns (fast)
   FILL MARGIN factor 1.05: setup 0.056 ns (slow), hold 0.078 ns (fast)
   FILL MARGIN factor 1.10: setup -0.170 ns (slow), hold 0.080 ns (fast)
   FILL MARGIN factor 1.20: setup -0.621 ns (slow), hold 0.079 ns (fast)
   FILL MARGIN factor 1.10 endpoints: 29 under 0.0 ns, 260 under 0.1 ns, 547 under 0.2 ns, 647 under 0.25 ns, 875 under 0.4 ns

Setup still holds to about 5% more wire capacitance above the filled block (+0.056 ns, against +0.038 ns in release 1.4's F6) and fails at 10%.
