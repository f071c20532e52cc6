R51: supply taps on the north edge, new base and closing runs of release 2.3
============================================================================

In releases 1.3 to 2.2 the north margin held a VSS bar 2 um north of the core and a VDD bar 3 um north of it, both on TopMetal2, and the five taps of each rail stood at the same x centres on their own bar. Each VSS tap therefore lay 3 um south of a VDD tap. TopMetal2 is the kit's top layer, so a chip wire from the trunk north of the block could reach no VSS tap without crossing the VDD bar, and the signed-off VSS drop assumed a connection that could not be made. The floorplan check counted five TopMetal2 tap shapes a rail north of the core but never asked whether each could be reached.

Fix
---

The taps now alternate along the north edge, ten at a tenth of the die width apart from a twentieth of it, VDD westmost. The VDD bar is the inner one and stays whole, because VDD has the larger drop, and the outer VSS bar is cut 3 um clear of each VDD tap. Each tap is drawn from its own bar to the die edge, as metal and as the pin, so the chip trunk meets it at the edge. The pieces of the VSS bar are joined through the TopMetal1 straps and the TopMetal2 mesh, and the VSS vias that stood in the cuts went with the bar metal over them (one TopVia2 array, over the VSS strap at 1,092.66 um).

The floorplan check now follows each tap straight north to the die edge on TopMetal2 and fails on metal of another net. On release 2.2's floorplan, rebuilt from commit ``bbe512c``, it fails; on the new floorplan it passes:

.. code-block:: text

   release 2.2:  check: FAIL every VSS tap has a TopMetal2 path to the north die edge past no other net's metal (5 taps, 5 blocked, first VSS tap at 244.08 um behind VDD)
   new taps:     check: ok   every VSS tap has a TopMetal2 path to the north die edge past no other net's metal (5 taps, 0 blocked)
                 check: ok   every VDD tap has a TopMetal2 path to the north die edge past no other net's metal (5 taps, 0 blocked)

The bad case ``floorplan_tap_behind_rail`` puts a piece of VDD over one VSS tap's way to the edge and fails the same line. The hand-off check holds the abstract's supply pins to ten alternating TopMetal2 taps on its north edge; its bad case ``abstract_tap_short_of_edge`` ends the VSS taps on their bar and fails it. Two scripts that found a tap's bar by the tap's centre now take the bar that the tap overlaps (grid current density) or that lies within the taps' height (hot-spot finder), since a tap runs past its bar to the edge.

Layout
------

The change was laid out as a new base from the frozen RTL (``ec68c01``) rather than as a change in metal only. It lies in the scripts that draw the bars and place the taps, and a new base lets the change ``DIRECT_OFF`` be made once on the final grid. Release 2.2's commit, rebuilt on the same machine, gave release 2.2's final DEF exactly (``make base-def-check``), but the new grid does not leave the rest of the layout as it was. With release 2.2's hot-spot lists the first layout read +0.785 ns of setup at the routed-layout ECO (release 2.2: +0.676 ns) and signed off at +0.878 ns, with hold +0.118 ns, LVS and DRC clean and a drop at virus power of 10.8 mV (0.90%) on VDD and 8.5 mV (0.71%) on VSS. The tap change touches only the north margin's TopMetal2 and TopVia2 shapes; why placement and routing came out otherwise was not traced.

The drop pattern moved with the taps, so ``make hotspot-list-1`` no longer found release 2.2's round-1 list, and both lists were made again:

.. code-block:: text

   round 0: wrote build/ir/round0/hotspots.tsv: 77 hot tiles (17 clock buffers, 26 dense logic, 23 regional, 11 strap gap)
            VDD: worst drop 13.890 mV (1.157 %)   VSS: worst drop 11.556 mV (0.963 %)
   round 1: wrote build/ir/round1/hotspots.tsv: 77 hot tiles (22 clock buffers, 22 dense logic, 28 regional, 5 strap gap)
            VDD: worst drop 11.793 mV (0.983 %)   VSS: worst drop 8.498 mV (0.708 %)

The new tiles of round 0 lie at the north-west corner on VSS and the north-east corner on VDD, at the ends of the bars past the other rail's outer tap (4.7 and 3.8 mV, against a fit of 3.4 and 3.0 mV). The north-east tiles asked for a TopMetal1 pair east of the last strap, where no grid strap closes the gap inside the core, and pdngen stopped:

.. code-block:: text

   [ERROR PDN-0185] Insufficient width (2400.48 um) to add straps on layer TopMetal1 in grid "core" with total strap width 25.0 um and offset 2377.5 um.

Such a tile now gets no pair, like one west of the first strap, in the grid script and in the script that gives each hot tile its reason.

Final base
----------

The final layout carries both new lists (22 TopMetal1 pairs) and took about 4 min from synthesis to GDS at the flow's pinned eight threads. No interpolator cell lies south of the current-MB row's north halo at global or detailed placement (15,949 and 15,950 cells checked). The routed-layout ECO read +0.757 ns of setup and +0.385 ns of hold at the slow corner, hold +0.158 ns at the fast corner, with no driver over a limit. Global routing leaves 11 tracks of overflow on 9 gcell edges (release 2.2: 11 on 10):

.. code-block:: text

   congestion_map: 9 edges, overflow 0 horizontal and 11 vertical
   (216.0, 410.4)   capacity 9   usage 11  u_interp_fwd.line_0 to line_2, u_rot_fwd.row_2, west bay
   (223.2, 410.4)   capacity 11  usage 13  the same buses and two clock nets, west bay
   (230.4, 410.4)   capacity 11  usage 12  the same buses, west bay
   (237.6, 403.2)   capacity 9   usage 10  the same buses, west bay
   (266.4, 410.4)   capacity 6   usage 7   u_interp_fwd.line_0 and line_1, west bay
   (1238.4, 331.2)  capacity 2   usage 3   two clock nets and one signal, current-MB row's centre gap
   (1497.6, 813.6)  capacity 9   usage 10  u_ref_bwd.transport_data and u_interp_bwd lines
   (1540.8, 1159.2) capacity 3   usage 4   u_ref_bwd.transport_data, beside bank B2
   (1540.8, 1173.6) capacity 3   usage 4   the same bus, beside bank B2

The detailed route ends with no violation. ``make base-def-digest`` wrote the digest of the final DEF to ``runs/release23_base_def.sha256``. The change ``DIRECT_OFF`` was made on it by the committed scripts without a new fix: 28 spare cells used, 78 nets rerouted (release 2.2: 28 and 79), base layers of the filled GDS equal to the base's.

The final drop map at virus power marks 88 tiles (release 2.2: 62), the worst 10.05 mV on VDD (11.22 mV), none with a further local fix under the rules: 41 already hold their pair, 23 lie in a bank stack, 8 under an SRAM halo edge, 8 in the current-MB row, 6 within 20 um of a stack's side and 2 west of the first strap (the north-west corner on VSS).

Closing runs
------------

Both records ran in the development build, one after the other, the change's drc apart beside the change's record:

.. code-block:: text

   signoff run signoff/abakan_fme.toml --record       (21 min)
   SIGNOFF PASS abakan_fme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff run signoff/abakan_fme_eco.toml --record --only (every check but drc)   (31 min)
   SIGNOFF PARTIAL abakan_fme_eco (not signed off): 30 passed; not applicable: rebuilt, levels, record; not run: drc
   signoff run signoff/abakan_fme_eco.toml --only drc -j 8   (58 min, beside the record run)
   PASS  drc          3 of 3 items passed, 3451 s

.. list-table:: Closing figures (sign-off, against release 2.2)
   :header-rows: 1

   * - figure
     - release 2.2 base
     - base
     - change
   * - setup, func, slow corner (ns)
     - +0.767
     - +0.825
     - +0.825
   * - hold, worst (ns)
     - +0.098
     - +0.105
     - +0.107
   * - virus power (mW)
     - 121.71
     - 121.56
     - 121.55
   * - worst drop at virus power, VDD and VSS
     - 11.22 and 8.57 mV
     - 10.05 and 8.59 mV (0.838% and 0.715%)
     -
   * - cell area (mm2)
     - 1.214
     - 1.214
     - 1.214
   * - wire length (m)
     - 4.101
     - 4.123
     - 4.137
   * - overflow
     - 11 tracks on 10 edges
     - 11 tracks on 9 edges
     -

The change's drc ran the kit's main, extra and density rules on the filled GDS, with the new taps and cut bar, and found no marker.

Not run here: the project's own checks of ``make signoff`` (the hot-spot rounds' rebuild, power with glitches and the timed drop, fill bound, grid current density and tap currents, worst paths, hand-off views and their bad cases), which the release run R52 makes.
