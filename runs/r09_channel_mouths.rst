R09: global-route overflow at the bank channel mouths
=====================================================

The frozen layout (R08) routed clean in detailed routing but left global-route overflow, which a block must not carry into detailed routing. A clean checkout of ``8d11382`` gave 4,478 overflowed tracks (2,300 on horizontal edges, 2,178 on vertical ones). The map below shows where: the spine mouths of all four channels (horizontal) and the 20 um die margin beside each stack (vertical). The left panel holds the horizontal edges, the right the vertical ones, and the SRAMs are grey.

.. image:: ../doc/images/abakan_fme_overflow_before.png
   :width: 640

The congestion report names the nets in those edges: the windows' ``capture_data`` and ``transport_data`` (the read data of two banks, which must leave a channel at one of its ends, because the SRAMs block Metal1 to Metal4 and Metal5 runs east to west), the write data, and the repeaters and tree buffers of the 640 channel and current-MB registers. With the stacks flush against the side edges, a channel had only its spine end, and a route that went round the stack had only the die margin.

Each trial below started from the same netlist and ran to global routing; the figure is the router's final overflow. Runs of the same settings differ by several hundred tracks, since the placement moves with any change.

.. list-table::
   :header-rows: 1

   * - trial
     - stack offset (um)
     - channel (um)
     - Metal3 / Metal5 reserve
     - other change
     - overflow
   * - R08 floorplan
     - 0
     - 60
     - 0.5 / 0.15
     -
     - 4,478
   * - v60
     - 50
     - 60
     - 0.5 / 0.15
     -
     - 1,725
   * - v75
     - 50
     - 75
     - 0.5 / 0.15
     -
     - 2,606
   * - B
     - 50
     - 60
     - 0.35 / 0.15
     -
     - 912
   * - F
     - 80
     - 60
     - 0.35 / 0.15
     -
     - 879
   * - G
     - 80
     - 70
     - 0.35 / 0.15
     -
     - 2,028
   * - L
     - 80
     - 60
     - 0.2 / 0.05
     -
     - 172
   * - T
     - 80
     - 60
     - 0.1 / 0
     -
     - 149
   * - V
     - 70
     - 60
     - 0.1 / 0
     -
     - 124
   * - r200, K
     - 50, 80
     - 60
     -
     - rotator registers held under their stacks
     - 6,534, 936
   * - w60
     - 50
     - 60
     - 0.5 / 0.15
     - write-data registers in the corridor
     - 4,025
   * - F2, O
     - 80
     - 60
     -
     - transport registers at the nearer channel end, inside or outside
     - 976, 1,462
   * - F3, M
     - 80
     - 60
     -
     - hard blockages at the mouths, or in the channel middles
     - 3,968, 1,282
   * - wa60
     - 50
     - 60
     - region reserves over the channels
     -
     - 5,700

Opening the outer end of every channel took the overflow from 4,478 to about 1,700, and the vertical overflow beside the stacks went. Wider channels did not help, and neither did moving the transport or write-data registers, holding the rotators, or blocking the mouths harder: each moved the crowding somewhere else. Region reserves in the global router only lower capacity, so they cannot give the channels more. What remained sat at the spine mouths of the east stack, where the placer puts the backward rotator beside the stack, and giving global routing most of Metal3 and all of Metal5 took it to between 120 and 250. The detailed router finishes these layouts in under a minute with no violation.

Trial B (50 um) routed with four TopVia1 cut-spacing faults on VDD at x = 2,376 to 2,380 um, y = 1,418 um, where the east stack's outer halo edge cut a TopMetal1 strap. The floorplan change was reviewed (R17 to R22 in the review table); the corridor was set to 70 um and the TopMetal1 straps were centred 22.5 um into the core, so that no halo edge comes within about 7 um of a strap.

The overflow did not reach zero in any of 21 trials. It stays open with its best figure, and the closing run (R10) gives the figure of the committed floorplan.
