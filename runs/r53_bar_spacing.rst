R53: north bars 5 um apart, new base and closing runs of release 2.4
====================================================================

From the first layout to release 2.3 the two TopMetal2 north bars were 6 um wide and 3 um apart, and ran side by side over the die's width. The kit's rule TM2.bR asks for 5 um of space beside a TopMetal2 line wider than 5 um where the two run side by side for more than 50 um, so the base GDS and the filled GDS of release 2.3 each broke it at six places, one beside each piece of the VSS bar. Sign-off's drc runs the kit's main rules, with the extra and density rules on the change, and leaves out the recommended ones, so no check of the project saw it.

The kit's own deck was run first. Release 2.3's commit ``1aae911``, rebuilt on this machine, gave release 2.3's final DEF exactly (digest ``bf12c325``). The kit's KLayout runner with its recommended rules on, over the four tables that hold them (``topmetal2``, ``mim``, ``pad``, ``npnsubstratetie``), reported no marker on that GDS in 70 s. On a plain case of two 6 um bars, 300 um long and 3 um apart, its TM2.bR reported none either, where a plain space check with the same projection limit finds the pair. The deck's rule is a separation check between the metal and its own wide part, and that check returned nothing for two separate wide bars. The kit's deck therefore cannot stand in for the rule here.

Fix
---

``flow/pdn.tcl`` draws the bars 5 um apart. The VDD bar stays at 1,430.84 to 1,436.84 um and the VSS bar moves 2 um north to 1,441.84 to 1,447.84 um, 4.3 um from the die edge. The VSS taps now start at 1,441.84 um. The cuts in the VSS bar keep 3 um beside each VDD tap, since a bar end faces the tap only over the bar's 6 um width.

Two checks hold the layout to the rule:

- The floorplan check measures every pair of TopMetal2 grid shapes (36 on this die), and fails on a space under 5 um over a run of more than 50 um beside a shape wider than 5 um. Its bad case ``floorplan_bars_too_close`` adds a 6 um piece of VSS bar 3 um north of the VDD bar, as release 2.3 had it.
- ``make topmetal2-space`` (``scripts/topmetal2_wide_space.py``) merges the TopMetal2 drawing of a GDS, keeps the parts wider than 5 um, and reports every space under 5 um over a run of more than 50 um that faces one. ``make signoff`` runs it on the base GDS and on the filled GDS, and CI runs its bad case of two bars 3 um apart.

.. code-block:: text

   release 2.3, base GDS:
   topmetal2-space: FAIL rule/TM2.bR at (82.85, 1438.34), 58.38 by 3.00 um
   topmetal2-space: FAIL rule/TM2.bR at (366.12, 1438.34), 468.15 by 3.00 um
   topmetal2-space: FAIL rule/TM2.bR at (854.27, 1438.34), 468.16 by 3.00 um
   topmetal2-space: FAIL rule/TM2.bR at (1342.42, 1438.34), 468.15 by 3.00 um
   topmetal2-space: FAIL rule/TM2.bR at (1830.58, 1438.34), 468.15 by 3.00 um
   topmetal2-space: FAIL rule/TM2.bR at (2230.66, 1438.34), 292.01 by 3.00 um
   topmetal2-space: 6 markers of TM2.bR on abakan_fme

   floorplan_bars_too_close:
   check: FAIL TopMetal2 grid shapes 5 um apart beside a line wider than 5 um over more than 50 um (37 shapes, 1 pairs closer, first VDD and VSS 3.00 um apart at (350.00, 1438.34))

   new bars, base GDS and filled GDS:
   check: ok   TopMetal2 grid shapes 5 um apart beside a line wider than 5 um over more than 50 um (36 shapes, 0 pairs closer)
   topmetal2-space: 0 markers of TM2.bR on abakan_fme

The markers lie where the six pieces of the VSS bar face the VDD bar. The kit's TopMetal2 table on the new base GDS also reports no marker.

Layout
------

The bars are drawn at the floorplan, so the fix is a new base from the frozen RTL (``ec68c01``), and the change ``DIRECT_OFF`` is made again on it. With release 2.3's hot-spot lists the new layout kept release 2.3's placement and clock tree exactly (the same cells at the same places through ``4_cts``). Global routing then came out otherwise, with the TopVia2 arrays of the VSS straps 2 um further north, and 34 cells moved in the repair after it. Why a change north of the core, on layers that carry no signal, moved the global route was not traced.

Neither hot-spot list was found again on its round (``make hotspot-lists-check`` would fail), so both were made again, round 1 from the new round 0 and round 2 from the round 1 layout that carries the new first list:

.. code-block:: text

   round 0: wrote build/ir/round0/hotspots.tsv: 74 hot tiles (18 clock buffers, 24 dense logic, 21 regional, 11 strap gap)
            VDD: worst drop 13.875 mV (1.156 %)   VSS: worst drop 11.587 mV (0.966 %)
   round 1: wrote build/ir/round1/hotspots.tsv: 77 hot tiles (22 clock buffers, 22 dense logic, 29 regional, 4 strap gap)
            VDD: worst drop 10.592 mV (0.883 %)   VSS: worst drop 8.651 mV (0.721 %)

Final base
----------

The final layout carries both new lists (24 TopMetal1 pairs) and took about 5 min from synthesis to GDS at the flow's pinned eight threads. The routed-layout ECO read +0.792 ns of setup and +0.358 ns of hold at the slow corner and +0.156 ns of hold at the fast corner, with no driver over a limit. Global routing leaves 4 tracks of overflow on 4 gcell edges (release 2.3: 11 on 9):

.. code-block:: text

   congestion_map: 4 edges, overflow 0 horizontal and 4 vertical
   (1288.8, 324.0)   capacity 19  usage 20  clock nets and candidate-unit signals, current-MB row's centre gap
   (1540.8, 1036.8)  capacity 3   usage 4   u_ref_bwd.transport_data, beside the strap at 1,542.66 um
   (1548.0, 1036.8)  capacity 20  usage 21  the same place, clock and signal nets
   (1540.8, 1159.2)  capacity 3   usage 4   u_ref_bwd.transport_data, beside bank B2

The west bay's six edges of release 2.3 are gone. The detailed route ends with no violation. ``make base-def-digest`` wrote the digest of the final DEF to ``runs/release24_base_def.sha256``. The change ``DIRECT_OFF`` was made on it by the committed scripts without a new fix: 27 spare cells used and 77 nets rerouted (release 2.3: 28 and 78), and the fill took TopMetal2 to 42.06%.

The final drop map at virus power marks 95 tiles (release 2.3: 88), the worst 9.40 mV on VDD (10.05 mV) and 8.83 mV on VSS (8.59 mV). None has a further local fix under the rules: 52 already hold their pair, 21 lie in a bank stack, 8 in the current-MB row, 6 under an SRAM halo edge, 6 within 20 um of a stack's side and 2 west of the first strap.

Closing runs
------------

Both records ran in the development build, one after the other, beside the first hour of the release run R54:

.. code-block:: text

   signoff run signoff/abakan_fme.toml --record       (18 min)
   SIGNOFF PASS abakan_fme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff run signoff/abakan_fme_eco.toml --record --only (every check but drc)
   SIGNOFF PARTIAL abakan_fme_eco (not signed off): 30 passed; not applicable: rebuilt, levels, record; not run: drc   (19 min)

.. list-table:: Closing figures (sign-off, against release 2.3's R51)
   :header-rows: 1

   * - figure
     - release 2.3 base
     - base
     - change
   * - setup, func, slow corner (ns)
     - +0.825
     - +0.893
     - +0.893
   * - hold, worst (ns)
     - +0.105
     - +0.098
     - +0.097
   * - virus power (mW)
     - 121.56
     - 120.98
     - 120.98
   * - worst drop at virus power, VDD and VSS
     - 10.05 and 8.59 mV
     - 9.40 and 8.83 mV (0.783% and 0.735%)
     -
   * - cell area (mm2)
     - 1.214
     - 1.210
     - 1.210
   * - wire length (m)
     - 4.123
     - 4.107
     - 4.122
   * - overflow
     - 11 tracks on 9 edges
     - 4 tracks on 4 edges
     -

Not run here: the change's drc, and the project's own checks of ``make signoff`` (the hot-spot rounds' rebuild, power with glitches and the timed drop, fill bound, grid current density and tap currents, worst paths, hand-off views and their bad cases), which the release run R54 makes.
