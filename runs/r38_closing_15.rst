R38: closing run of release 1.5, with metal fill
=================================================

``make metal-fill`` added the fill of ``flow/metal_fill.py`` to the changed layout's GDS (release 1.4's ``6_final.gds``) in 4 min 13 s on one core:

.. code-block:: text

   metal_fill: Metal1: metal 28.60%, fill 38056 shapes 6.48%, total 35.08%
   metal_fill: Metal2: metal 14.35%, fill 141529 shapes 22.75%, total 37.10%
   metal_fill: Metal3: metal 17.88%, fill 145503 shapes 19.05%, total 36.93%
   metal_fill: Metal4: metal 16.53%, fill 112603 shapes 22.29%, total 38.82%
   metal_fill: Metal5: metal 12.91%, fill 153804 shapes 27.86%, total 40.77%
   metal_fill: TopMetal1: metal 17.73%, fill 20201 shapes 28.50%, total 46.23%
   metal_fill: TopMetal2: metal 13.31%, fill 20348 shapes 28.71%, total 42.02%

Two trials came before it. Squares of 2 by 5 um at 1.2 um spacing, 1.5 to 2 um off the metal, reached only 17.9% to 30.3% on Metal1 to Metal5. With five square sizes and 1.0 um off the metal, Metal1 reached 32.2% and Metal2 26.9%, and even 0.45 um left Metal1 at 34.71%, so Metal1 to Metal3 take the kit's minimum of 0.42 um and Metal4 and Metal5, which had room to spare, keep 1.0 um. ``make base-layers-check`` found the base layers of the filled GDS equal to release 1.3's GDS (1/0, 5/0, 6/0, 14/0, 16/0, 25/0, 31/0, 63/0, 99/31 and 189/4), and failed as it must on a copy with one Activ square added.

``signoff run signoff/abakan_fme_eco.toml --record -j 8`` on the filled GDS, with the kit's extra rules:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 341 s
   PASS  lvs          11 of 11 items passed, 882 s
   PASS  drc          3 of 3 items passed, 2231 s
   PASS  faults       1 of 1 items passed, 144 s
   SIGNOFF PASS abakan_fme_eco: 31 passed; not applicable: rebuilt, levels, record

The drc check took 37 minutes of wall time on a machine shared with two other runs. Every figure that the run wrote to ``runs/signoff.csv`` equals that of R35 (setup +0.532 ns, hold +0.069 ns, 133.41 mW), since the database is release 1.4's. ``signoff run signoff/abakan_fme_density.toml --only drc`` then judged the kit's density rules on the same GDS:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1196 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' [open: global Activ density 32.56% ...]
   SIGNOFF PARTIAL abakan_fme_density (not signed off): 0 passed; open: drc

Of the 12 density rules that failed in R37, only AFil.g is left, which stands in ``signoff/pending``. ``make density-table`` gives every layer against its rules:

.. list-table::
   :header-rows: 1

   * - layer
     - drawn
     - with fill
     - 18 windows, with fill
     - global rule
     - window rule
   * - Activ
     - 32.56%
     - 32.56%
     - 29.13% to 36.03%
     - 35% to 55% (missed)
     - 25% to 65%
   * - GatPoly
     - 20.66%
     - 20.66%
     - 17.03% to 23.91%
     - at least 15%
     - none
   * - Metal1
     - 28.60%
     - 35.08%
     - 29.88% to 37.73%
     - 35% to 60%
     - 25% to 75%
   * - Metal2
     - 14.35%
     - 37.10%
     - 29.26% to 43.78%
     - 35% to 60%
     - 25% to 75%
   * - Metal3
     - 17.88%
     - 36.93%
     - 29.53% to 41.94%
     - 35% to 60%
     - 25% to 75%
   * - Metal4
     - 16.53%
     - 38.82%
     - 26.67% to 48.38%
     - 35% to 60%
     - 25% to 75%
   * - Metal5
     - 12.91%
     - 40.77%
     - 28.30% to 46.79%
     - 35% to 60%
     - 25% to 75%
   * - TopMetal1
     - 17.73%
     - 46.23%
     - 45.72% to 47.29%
     - 25% to 70%
     - none
   * - TopMetal2
     - 13.31%
     - 42.02%
     - 41.80% to 42.85%
     - 25% to 70%
     - none

Metal1 clears its global minimum by 0.08 points, which leaves no room for a fill with more space to the metal. The fill's effect on timing, power and drop is bounded in R39.
