R03 and R04: first placements
=============================

The flow was run through global and detailed placement with the plan's floorplan: both SRAM stacks against the north edge, the current-MB row 250 um above the south edge, pins on the south and west edges in the plan's order, the grid fed only at the ten north taps, scan flops swapped after the floorplan and eight chains stitched by location after global placement.

R03 used the W = 16 netlist. Timing-driven placement strung about 60 repeaters on each reset net, and placement TNS read -58.6 ns. The reset nets are now rebuilt as fanout trees before resizing (1,909 buffers removed on R04), which brought TNS to -3.0 ns on the same netlist.

R04 used the W = 8 netlist, which is the build.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 2,396.6 by 1,406.2 um (1.704:1)
   * - die
     - 2,437.3 by 1,450.1 um
   * - utilization at the floorplan
     - 52.6% of the synthesized area (56.5% with scan flops)
   * - utilization after detailed placement
     - 58.9%
   * - setup, slow corner, ideal clocks
     - WNS -0.03 ns, TNS -0.03 ns, one endpoint
   * - hold
     - worst -0.56 ns, 173 endpoints, into SRAM data inputs
   * - reset recovery
     - +1.32 ns
   * - scan chains
     - 8 of 1,150 or 1,151 flops
   * - congestion (placer estimate)
     - top 1% of tiles at 1.07 of capacity, top 5% at 0.83 horizontal and 0.85 vertical

The worst setup path runs from ``u_sequencer.early_6[1]`` to ``u_interp_fwd.side_1[138]``, where a weak AOI drives 0.07 pF. The worst hold paths end at ``u_source.u_cur_left`` data inputs, which is the SRAM's hold time at the slow corner; they are repaired after the clock tree with a hold margin of 0.1 ns. The congestion map shows hot lines along the TopMetal1 straps and a band across the spine level with the bottom of the stacks; no tile overflows at placement. The density map and the picture (``doc/images/abakan_fme_placed.png``) show the spine and both bays filled, so the assignment of the review's floorplan finding holds: no part of the core is left without logic.

Not checked at this stage: clock tree, routing and parasitics. The SRAM Liberty gives A_DOUT a maximum capacitance of 6.4e-14 pF, which no driver can meet and which repair cannot fix; it stands open for the sign-off electrical check.
