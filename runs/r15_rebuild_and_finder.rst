R15: release 1.0 rebuilt, and the hot-spot finder's fit corrected
=================================================================

A clean work tree of commit ``d0af52c`` (release 1.0) with ``build/`` a fresh link ran ``make synth place gds``, sign-off's power and IR checks on the result, and ``make ir-before``, which builds the same floorplan without the hot-spot fixes (the R11 layout). Both layouts came out as before: the hot-spot list of the rebuilt R11 layout equals the committed ``flow/hotspots.tsv`` line for line, and the worst drops equal those of R11 and R12.

.. code-block:: text

   ir_hotspots: VDD: worst drop 12.877 mV (1.073 %)      R11 layout
   ir_hotspots: VSS: worst drop 12.478 mV (1.040 %)
   ir_hotspots: VDD: worst drop 11.961 mV (0.997 %)      release 1.0 layout
   ir_hotspots: VSS: worst drop 10.982 mV (0.915 %)

These two IR runs give the drop maps before the hot-spot fixes (``doc/images/abakan_fme_ir_before.png``) and on release 1.0 (``doc/images/abakan_fme_ir_after.png``), drawn on the scale of the final map, and the rail via stack currents that size the new stacks (run R16).

Hot-spot finder
---------------

On release 1.0 the finder marked 14 regional tiles, 12 of them within 100 um of the supply bar. It fitted the tile drop against the distance from the TopMetal2 bar cut short at the outer taps, so the tiles beyond the outer taps read as deep. The corrected finder reads the bar's extent from the segment currents (it runs from x = 58.7 to 2,369.6 um on VDD) and fits against depth below it. The near-bar marks of release 1.0 then remain because the hot-spot pairs ended 20 um short of the bar, without a TopVia2 to it; the pairs now run to the core boundary (run R16 has no near-bar mark).

.. list-table::
   :header-rows: 1

   * - layout
     - fit
     - residual spread VDD / VSS (mV)
     - hot tiles
   * - R11, before the fixes
     - distance from the outer taps' bar
     - 0.43 / 0.30
     - 30
   * - R11, before the fixes
     - depth below the bar
     - 0.36 / 0.22
     - 36
   * - release 1.0
     - depth below the bar
     - 0.32 / 0.22
     - 32 (11 clock buffers, 7 dense logic, 14 regional)

On the R11 layout the corrected finder keeps all 30 tiles of the committed list and adds six, all at 0.76 to 0.79 mV above the fit, in the south-west strip that the first round already marked:

.. list-table::
   :header-rows: 1

   * - tile (um)
     - rail
     - drop, above the fit (mV)
     - cause
   * - 600, 50
     - VDD
     - 12.77, 0.76
     - clock buffers
   * - 800, 0
     - VSS
     - 12.26, 0.77
     - regional
   * - 850, 0
     - VSS
     - 12.28, 0.79
     - regional
   * - 850, 50
     - VSS
     - 12.36, 0.78
     - dense logic
   * - 900, 0
     - VSS
     - 12.28, 0.79
     - regional
   * - 900, 50
     - VSS
     - 12.36, 0.77
     - dense logic

The tap pattern along the bar stays under the threshold: on R11, tiles within 100 um of the bar stand 0.31 mV (VDD) and 0.45 mV (VSS) below the fit within 81 um of a tap, and 0.08 mV above and 0.06 mV below it midway between taps. A fit in the distance to the nearest tap was tried and left a wider spread. The first-round list stays as it was made, by the first finder, since its fixes are built into every later layout.
