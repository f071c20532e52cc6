R49: new base and closing runs of release 2.2
=============================================

The frozen RTL (``ec68c01``) was laid out as a new base with the floorplan of run R48: a partial blockage at 30% over the south-west band that steers global placement and is then removed, the interpolator cells still south of the current-MB row moved north, and routed repair at a setup margin of 0.2 ns. The hot-spot rounds were made again by the committed rules, the change ``DIRECT_OFF`` was made again on the new base, and the closing runs recorded the figures in ``runs/signoff.csv``. Everything ran in the development build at the flow's pinned eight threads.

Hot-spot rounds
---------------

``make hotspot-list-1`` and ``make hotspot-list-2`` built the layouts of rounds 0 and 1 and their sign-off power and drop (about 10 min each):

.. code-block:: text

   round 0: wrote build/ir/round0/hotspots.tsv: 68 hot tiles (15 clock buffers, 27 dense logic, 17 regional, 9 strap gap)
            VDD: worst drop 14.129 mV (1.177 %)   VSS: worst drop 11.387 mV (0.949 %)
   round 1: wrote build/ir/round1/hotspots.tsv: 56 hot tiles (16 clock buffers, 18 dense logic, 17 regional, 5 strap gap)
            VDD: worst drop 10.010 mV (0.834 %)   VSS: worst drop 8.573 mV (0.714 %)

Routed repair read +0.598 ns on the layout of round 0 and +0.595 ns on that of round 1. The final layout carries both new lists. Its drop map marks 62 tiles (81 in release 2.1), none of them for a further round under the rules: 41 already hold their pair, 12 lie in a bank stack, 6 in the current-MB row, 2 within 20 um of a stack's side and 1 where an SRAM halo edge would cross the pair.

A first set of rounds was made with the band's blockage kept through repair. Its final layout missed recovery by 0.36 ns at ``u_source.wdata[86]`` (R48), so the blockage now ends with global placement and the rounds were made again.

Final base
----------

The final layout took 3 min 22 s from synthesis to GDS. No interpolator cell lies south of the current-MB row's north halo at global or detailed placement (15,949 and 15,950 cells checked). Routed repair read +0.677 ns of setup and the routed-layout ECO +0.676 ns at sign-off's slow-corner extraction, with no driver over a limit. Global routing leaves 11 tracks of overflow on 10 gcell edges, one or two a gcell, none at the current-MB row:

.. code-block:: text

   congestion_map: 10 edges, overflow 0 horizontal and 11 vertical
   (1540.8, 1008.0)  capacity 3  usage 5   u_ref_bwd.transport_data, beside bank B1
   (1540.8, 784.8)   capacity 3  usage 4   u_ref_bwd.capture_data and transport_data, beside bank B0
   (1540.8, 1159.2)  capacity 3  usage 4   u_ref_bwd.transport_data, beside bank B2
   (1497.6, 1036.8)  capacity 9  usage 10  the same bus at the spine mouth of B1's channel
   (1576.8, 763.2)   capacity 6  usage 7   clock and logic nets under B0's pins
   (194.4, 410.4)    capacity 14 usage 15  u_interp_fwd.line_0 and local logic, west bay
   (230.4, 410.4)    capacity 11 usage 12  u_interp_fwd.line_0 and line_2, west bay
   (223.2, 662.4)    capacity 11 usage 12  local logic and a clock leaf, west bay
   (338.4, 676.8)    capacity 2  usage 3   local logic beside the strap at 342.66 um
   (835.2, 460.8)    capacity 2  usage 3   local logic beside the strap at 837.66 um

Four edges lie on the backward window's transport bus, which runs north and south along the east stack's spine edge beside the TopMetal1 strap at 1,542.66 um. Five lie in the west bay's lowest rows, where the forward interpolator now stands densest. The detailed route ends with no violation. ``make base-def-digest`` wrote the digest of the final DEF to ``runs/release22_base_def.sha256``.

The change stage on the new base
--------------------------------

The change first stopped twice, on structures the new base's repairs made:

.. code-block:: text

   [ERROR FLW-0947] eco: no copy of net5022 with a free load for spare_apb_1_nand2_0/A
   [ERROR FLW-0950] eco: u_apb.read_reg\[15\]$_DFFE_PP0P_ is not loaded through an inverter

The write-data net of ``u_apb.data_hold[0]`` had eight loads and a buffer for its driver, and a hold buffer stood between ``read_reg[15]``'s and-or and its data input. The change stage now splits such a net with a spare buffer that takes the load nearest the new pin, and finds the and-or terms behind hold buffers. The change then used 28 spare cells and rerouted 79 nets. The held bit went to ``spare_apb_1_flop_0`` and the read-back bit to ``spare_registers_0_flop_1``, which the change's crossing rules now name.

Closing runs
------------

.. code-block:: text

   signoff run signoff/abakan_fme.toml --record       (15 min 51 s)
   SIGNOFF PASS abakan_fme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff run signoff/abakan_fme_eco.toml --record --only (every check but drc)   (21 min 2 s)
   SIGNOFF PARTIAL abakan_fme_eco (not signed off): 30 passed; not applicable: rebuilt, levels, record; not run: drc
   signoff run signoff/abakan_fme_eco.toml --only drc -j 8   (33 min 23 s, beside the record run)
   PASS  drc          3 of 3 items passed, 2001 s

The change's drc ran the kit's main, extra and density rules on the filled GDS apart, so that the record could be committed before the release run, and found no marker.

.. list-table:: Closing figures (sign-off, against release 2.1)
   :header-rows: 1

   * - figure
     - release 2.1 base
     - base
     - change
   * - setup, func, slow corner (ns)
     - +0.268
     - +0.767
     - +0.761
   * - hold, worst (ns)
     - +0.133
     - +0.098
     - +0.098
   * - virus power (mW)
     - 122.06
     - 121.71
     - 121.71
   * - worst drop at virus power
     - 10.29 mV
     - 11.22 mV (0.935%)
     -
   * - cell area (mm2)
     - 1.219
     - 1.214
     - 1.214
   * - wire length (m)
     - 4.180
     - 4.101
     - 4.115
   * - overflow
     - 4 tracks on 3 edges
     - 11 tracks on 10 edges
     -

Hold at the fast corner fell from +0.133 to +0.098 ns, still over the 0.05 ns uncertainty that the constraints add. Not run here: the project's own checks of ``make signoff`` (power with glitches, fill bound, grid current density, worst paths, hand-off views), which the release run R50 makes.
