=====================
Layer density
=====================

Sign-off's DRC runs the kit's main and extra rules but not its density rules. The density report D1 ran the kit's own density deck (``run_drc.py --density_only``) through ``scripts/density_report.py``, as ``make density-report`` runs it, on the hand-off GDS of the release run R4 (``build/flow/7_final.gds``, 4 threads, 14 min):

::

   layer       density    min    max  state
   Activ        32.93%  35.00  55.00  below min
   GatPoly      22.72%  15.00      -  within
   Metal1       27.94%  35.00  60.00  below min
   Metal2       17.50%  35.00  60.00  below min
   Metal3       22.54%  35.00  60.00  below min
   Metal4       19.60%  35.00  60.00  below min
   Metal5       14.00%  35.00  60.00  below min
   TopMetal1     5.79%  25.00  70.00  below min
   TopMetal2     0.00%  25.00  70.00  below min
   LBE           0.00%      -  20.00  within
   rules missed by the layout alone: AFil.g, M1.j, M2.j, M2Fil.h, M3.j, M3Fil.h, M4.j, M4Fil.h, M5.j, M5Fil.h, TM1.c, TM2.c
   DENSITY REPORT written

The same deck on the GDS of run N1, run directly before the script was written, gave the same densities to the hundredth of a percent. Report D2 ran ``make density-report``'s script on the GDS of run R5, whose ECO kept a larger setup margin (``fill_margin.rst``); its figures differ from D1's by at most 0.01 points (Activ 32.94%, Metal1 27.95%, Metal3 22.55%, Metal5 13.99%), and it misses the same rules.

Diagnosis
=========

The flow draws no fill: the fill stage places filler cells in the rows only, and no metal or active fill is added. The densities above are those of the cells, the SRAMs, the routing and the grid. The global minima (``AFil.g``, ``M1.j`` to ``M5.j``, ``TM1.c``, ``TM2.c``) count the whole outline, and ``M2Fil.h`` to ``M5Fil.h`` count 800 x 800 um windows, of which 10, 4, 8 and 10 are below 25%. TopMetal2 is left free for the chip, so it is empty by design.

State
=====

Fixed in release 1.3: the block fills Activ and Metal1 to TopMetal1 itself (``fill.rst``), and ``make density-report`` now fails on any of those layers outside its bounds, or on a missed rule of one of them. TopMetal2 is left to the chip and is reported without a verdict. Report D3 ran the script on the GDS of run R6, the first whole run with the fill, and ``make signoff`` in the release run R7 gave the same figures to the hundredth (report D4):

::

   layer       density    min    max  state
   Activ        36.05%  35.00  55.00  within
   GatPoly      22.72%  15.00      -  within
   Metal1       36.41%  35.00  60.00  within
   Metal2       38.22%  35.00  60.00  within
   Metal3       37.66%  35.00  60.00  within
   Metal4       38.16%  35.00  60.00  within
   Metal5       39.13%  35.00  60.00  within
   TopMetal1    36.01%  25.00  70.00  within
   TopMetal2     0.00%  25.00  70.00  below min (not judged)
   LBE           0.00%      -  20.00  within (not judged)
   rules missed by the layout alone: TM2.c
   PASS density: every layer of the block within its bounds

Fault runs
==========

The script fails when the deck can't give its figures. Both runs below exited 1:

::

   $ python3 scripts/density_report.py /tmp/nonexist.gds kauai_dsp /tmp/dens_bad
   FAIL density: no GDS at /tmp/nonexist.gds

   $ python3 scripts/density_report.py <run N1's GDS> no_such_cell /tmp/dens_bad2 2
   FAIL density: the deck did not run to its end

With the verdict added, the script also failed on R5's unfilled GDS, naming every filled layer and its rules:

::

   FAIL density: Activ, Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, AFil.g, M1.j, M2.j, M2Fil.h, M3.j, M3Fil.h, M4.j, M4Fil.h, M5.j, M5Fil.h, TM1.c
