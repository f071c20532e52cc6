R37: the kit's whole rule deck on release 1.4
=============================================

Release 1.4's final GDS (the change's flow variant, before any fill) was checked by ``signoff run signoff/abakan_fme_eco.toml --only drc -j 8`` with ``extra_rules = true`` and ``density = true`` under ``[decks]``. This is the first run of the kit's extra rules on any layout of the block; every release run before it left them out, as a release of over 10,000 cells may.

The main rules (front end, back end, wells) and the six parts of the extra rules found no marker. Each part of the extra rules runs on one core, and the longest took 27 minutes. The whole run took 30 min 18 s of wall time at eight threads, 6,176 s of processor time and at most 4.5 GB.

.. code-block:: text

   FAIL  drc          3 of 15 items passed, 1816 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
           fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
           fail rule/M2Fil.h: 18 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
           fail rule/M3.j, M4.j, M5.j: 1 each
           fail rule/M3Fil.h: 15, M4Fil.h: 15, M5Fil.h: 18
           fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.'
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

Every item that failed is a density rule, and no other rule fired, so no layer needed a fix in the change stage or the base flow. The densities, from ``scripts/density_table.py`` on the same GDS, agree with the deck's own figures (Activ 32.559%, Metal1 28.600%, Metal2 14.352%):

.. list-table::
   :header-rows: 1

   * - layer
     - global density
     - global rule
     - 800 um windows (18)
     - window rule
   * - Activ
     - 32.56%
     - 35% to 55%
     - 29.13% to 36.03%
     - 25% to 65%
   * - GatPoly
     - 20.66%
     - at least 15%
     - 17.03% to 23.91%
     - none
   * - Metal1
     - 28.60%
     - 35% to 60%
     - 27.24% to 31.29%
     - 25% to 75%
   * - Metal2
     - 14.35%
     - 35% to 60%
     - 9.03% to 23.03%
     - 25% to 75%
   * - Metal3
     - 17.88%
     - 35% to 60%
     - 12.21% to 26.93%
     - 25% to 75%
   * - Metal4
     - 16.53%
     - 35% to 60%
     - 8.30% to 28.05%
     - 25% to 75%
   * - Metal5
     - 12.91%
     - 35% to 60%
     - 8.06% to 19.25%
     - 25% to 75%
   * - TopMetal1
     - 17.73%
     - 25% to 70%
     - 15.00% to 22.50%
     - none
   * - TopMetal2
     - 13.31%
     - 25% to 70%
     - 12.32% to 14.21%
     - none

The flow places no metal fill, so every metal layer misses its global minimum, and Metal2 to Metal5 miss the window minimum in 15 to 18 of the 18 windows. The metal fill stage of release 1.5 follows from this run. Activ is short of its global minimum by 2.44 points in a base layer, so it is left to the chip. The slit rule (Slt.i) gave no item.
