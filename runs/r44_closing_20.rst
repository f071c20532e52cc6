R44: new base and closing runs of release 2.0
=============================================

The RTL of commit ``ec68c01`` was laid out as a new base in a clean clone, with the outline, pins, floorplan, grid, spare-cell rules, constraints and limits of release 1.5 and decap cells in the row gaps. The hot-spot rounds were made again by the committed rules, the change ``DIRECT_OFF`` was made again on the new base by the same change stage, and the closing runs recorded the figures in ``runs/signoff.csv``.

Hot-spot rounds
---------------

``make hotspot-list-1`` built the layout of round 0 (no list) and its sign-off power and drop, and ``make hotspot-list-2`` the layout of round 1 with the first list (26 min for both):

.. code-block:: text

   round 0: wrote build/ir/round0/hotspots.tsv: 57 hot tiles (14 clock buffers, 28 dense logic, 8 regional, 7 strap gap)
            VDD: worst drop 12.722 mV (1.060 %)   VSS: worst drop 11.485 mV (0.957 %)
   round 1: wrote build/ir/round1/hotspots.tsv: 82 hot tiles (19 clock buffers, 36 dense logic, 25 regional, 2 strap gap)
            VDD: worst drop 13.077 mV (1.090 %)   VSS: worst drop 9.897 mV (0.825 %)

The two lists are committed as ``flow/hotspots_round1.tsv`` and ``flow/hotspots_round2.tsv``, and the final layout carries both. Its worst drop at virus power is 10.29 mV (0.857%), from sign-off's ir check. The lower power of release 2.0 flattens the drop against depth, so the rules' fit marks more tiles above it while the worst drop falls.

Final base
----------

The final layout took 3 min 45 s from synthesis to GDS. Global routing leaves 4 tracks of overflow on 3 gcell edges, all at the west end of the current-MB SRAM row, against 4 one-track edges in release 1.5:

.. code-block:: text

   congestion_map: 3 edges, overflow 0 horizontal and 4 vertical
   bbox = (338.4000, 266.4000) - (345.6000, 273.6000)   capacity:2 usage:4
   bbox = (360.0000, 266.4000) - (367.2000, 273.6000)   capacity:2 usage:3
   bbox = (360.0000, 331.2000) - (367.2000, 338.4000)   capacity:4 usage:5

The detailed route ends with no violation. ``make base-def-digest`` wrote the digest of the final DEF to ``runs/release20_base_def.sha256``.

The change stage on the new base
--------------------------------

The change took its spares by query as in release 1.4. On the new base the response bit went to ``spare_grid_1_flop_1`` (``spare_grid_0_flop_1`` in release 1.4), and the change's crossing rules name it. The first closing run of the change failed its frozen check:

.. code-block:: text

   FAIL  frozen       4 of 5 items passed, 484 s
           fail base_layers: 3 changes: FILLER_26_426 (sg13g2_fill_2 gone from 224.64 120.96 R0),
             FILLER_26_428 (sg13g2_fill_1 gone from 225.6 120.96 R0), ANTENNA_164 (sg13g2_antennanp new at 224.64 120.96 R0)

One rerouted net of the change broke an antenna rule, and the detailed router's own cure put a diode in place of two filler cells, which is a base-layer change. The change stage now asks the router for its metal-only cure (bridges), and it stops if the route adds any cell. The rerun found the same violation and cured it with metal (``GRT-0012 Found 1 antenna violations``, no diode, 0 antenna violations after), and the frozen check passed (5 of 5).

Closing runs
------------

.. code-block:: text

   signoff run signoff/abakan_fme.toml --record       (20 min 59 s)
   SIGNOFF PASS abakan_fme: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   signoff run signoff/abakan_fme_eco.toml --record --only (every check but drc)   (19 min 11 s)
   SIGNOFF PARTIAL abakan_fme_eco (not signed off): 29 passed; not applicable: record; not run: lock, drc, rebuilt, levels

The change's drc, with the kit's main, extra and density rules on the filled GDS, ran apart at eight threads (32 min), so that the record could be committed before the release run. The main and extra rules found no marker, and one density rule fired:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1911 s
           fail rule/M4Fil.h: 1 of '5.18. M4Fil.h: Min. Metal4 and Metal4:filler coverage ratio for any 800.0 x 800.0 um2
             chip area [%]: 25.00' at (1200.00, 800.00) in abakan_fme

The window over the east stack's foot and the spine held 23.6% of Metal4 with the fill's 1.0 um keep-out. With 0.8 um the windows hold 31.6% to 50.9% (42.5% over the die), so the fill stage now keeps Metal4 fill 0.8 um from its metal (commit ``eab7578``), and the release run R45 passed the density rules.

.. list-table:: Closing figures (sign-off, release 2.0 base and change, against release 1.5)
   :header-rows: 1

   * - figure
     - release 1.5
     - base
     - change
   * - synthesized cells
     - 57,703
     - 56,479
     - 56,605
   * - registers
     - 9,383
     - 9,425
     - 9,431
   * - setup, func, slow / typical / fast (ns)
     - +0.532 / +2.018 / +2.513
     - +0.268 / +2.020 / +2.587
     - +0.235 / +2.020 / +2.587
   * - hold, func, slow / typical / fast (ns)
     - +0.348 / +0.220 / +0.119
     - +0.402 / +0.254 / +0.133
     - +0.402 / +0.254 / +0.133
   * - hold, shift, fast (ns)
     - +0.069
     - +0.133
     - +0.133
   * - virus power without glitches (mW)
     - 133.4
     - 122.06
     - 122.05
   * - worst static drop at virus power
     - 0.984%
     - 0.857%
     - 0.857%
   * - coverage, lines and branches
     - 99.2%, 97.6%
     - 99.3%, 97.7%
     - 99.3%, 97.7%
   * - mutants, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - wire length (m)
     - 4.14
     - 4.18
     - 4.19

Not checked here: the project's own checks, the timed power and the fill bound, which the release run makes from a clean clone.
