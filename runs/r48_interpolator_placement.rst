R48: placement trials for the interpolators and the repair margin
=================================================================

The frozen RTL (``ec68c01``) was laid out again from synthesis with each trial's floorplan hooks and repair settings, at the flow's pinned eight threads. The starting point rebuilt release 2.0's base exactly (the final DEF had the committed digest). Each trial was judged by the routed repair's own slack reading (extracted wires at the slow corner), by the routed-layout ECO's reading at sign-off's slow-corner extraction, by global-route overflow and by the interpolator cells left south of the current-MB row's north halo at 342.04 um.

Cause
-----

On release 2.0's placement the forward rotator and interpolator fill the west bay under the forward stack and the backward ones the spine. 4,371 of the forward interpolator's 16,016 cells (63,300 um2) lay in the south band, 2,900 of them west of ``u_cur_left`` (x below 360 um, y 50 to 340 um) and the rest under its west half. Its worst paths (setup +0.235 ns at sign-off, R46) ran from stage-1 registers north of the row to stage-2 logic south of it. The backward interpolator had no cell south of the row.

Trials
------

.. list-table:: Trials (slack in ns at the slow corner; overflow as edges at the end of global routing)
   :header-rows: 1

   * - trial
     - routed repair
     - ECO reading
     - overflow
     - cells south
     - result
   * - release 2.0's base, rebuilt
     - +0.183
     - +0.182
     - 2 (4 after routed repair)
     - 4,371
     - reference
   * - inclusive region for each interpolator over all the core north of the row
     - -
     - -
     - -
     - -
     - the placer keeps other cells out of a region: top level at 98% utilization, detailed placement failed (DPL-0036, 50,111 sites short)
   * - fence of the west bay for the forward rotator and interpolator, from the row's halo up to the lowest bank
     - -
     - -0.660
     - -
     - 0
     - 75% in the fence; the capture registers of ``u_cur_left`` were pushed out of the rows at its pins (``u_source.capture``, -0.67 ns), and the ECO stopped on a held SRAM clock delay cell (ODB-0368)
   * - fence of the forward interpolator alone, 40 um clear of both SRAM pin edges, sized for 62%
     - +0.031
     - +0.034
     - -
     - 0
     - the forward rotator, now outside the fence, bound (``u_rot_fwd.row_2``, -0.437 ns before repair)
   * - release 2.0's placement, setup margin 0.25 ns
     - +0.308
     - +0.320
     - 4
     - 4,371
     - two cells sized, one pin swap
   * - release 2.0's placement, setup margin 0.5 ns
     - +0.538
     - +0.512
     - 4
     - 4,371
     - 118 cells sized, 106 buffers
   * - partial blockage at 20% west of the middle of ``u_cur_left``, from 100 um above the core edge to the row's halo
     - +0.810
     - +0.806
     - 8
     - 128
     - new overflow beside the TopMetal1 strap at the east stack's spine edge (x 1,541 um)
   * - the same blockage to the centre gap
     - +0.785
     - +0.780
     - 6 (7 in the map)
     - 685 after global, 2 after detailed placement
     - five one-track edges beside the straps at x 118 and 268 um just north of the row's open rows
   * - the same with the stragglers moved onto the line 40 um above the halo
     - +0.368
     - -
     - 10
     - 0
     - 2,161 cells piled on one line, the bay's lowest rows crowded
   * - blockage at 30% to the centre gap, stragglers moved as far north of that line as they lay south of it
     - +0.930
     - +0.926
     - 4 (8 after routed repair)
     - 0
     - with release 2.0's hot-spot lists
   * - the same, rounds made again, final layout with both new lists
     - -0.359
     - -0.360
     - 7 (13 in the map)
     - 0
     - recovery at ``u_source.wdata[86]``: the reset net's repair buffers, kept out of the band by the blockage, formed a chain of 52 ``sg13g2_buf_16`` zigzagging between the row's open rows (y 340 to 370 um), the centre gap and the port rows (y 68 to 117 um)
   * - blockage removed right after global placement, with the previous trial's lists
     - +0.886
     - +0.883
     - 4 (8 after routed repair)
     - 0
     - kept; the rounds were then made again with it

The routed repair kept its setup margin of 0.02 ns in the trials up to the one with 20% to the centre gap, and 0.2 ns in the later ones, except the two that name a margin. The last trial is the new base's floorplan. Its routed slack lies far above 0.2 ns, so there the margin changes nothing. In the round-1 layout of the first remade rounds the margin lifted the same reset path from +0.051 to +0.204 ns.

What each step gained
---------------------

- The partial blockage alone took the routed slack from +0.18 to +0.79 to +0.81 ns (ECO reading), because the forward interpolator's stages then lie together in the west bay. At 20% it still left cells south of the row.
- At 30%, the density of the band's own logic, with the stragglers moved north and spread, the slack came to +0.93 ns and no interpolator cell lies south of the row at either placement stage.
- Moving the stragglers onto one line lost 0.4 ns against leaving them, because the legalizer had to spread 2,161 cells through the bay's crowded lowest rows.
- A setup margin of 0.25 or 0.5 ns on release 2.0's placement gained 0.14 or 0.33 ns for a few cells, but left the long nets round ``u_cur_left``.

Overflow
--------

The trial with the blockage at 30% (release 2.0's hot-spot lists) leaves one track over on each of 8 edges, nearly every one beside a TopMetal1 strap, whose rail via stacks leave 2 or 3 vertical tracks in the gcell:

.. code-block:: text

   bbox (1015.2, 338.4) - (1022.4, 345.6)  capacity 2 usage 3   strap at 1,017.66 um, north of u_cur_left
   bbox (338.4, 676.8) - (345.6, 684.0)    capacity 2 usage 3   strap at 342.66 um, west bay
   bbox (1195.2, 820.8) - (1202.4, 828.0)  capacity 2 usage 3   strap at 1,192.66 um, spine
   bbox (1497.6, 1036.8) - (1504.8, 1044.0) capacity 9 usage 10  east stack's spine mouth
   bbox (1540.8, 1036.8) - (1548.0, 1044.0) capacity 3 usage 4   strap at 1,542.66 um, beside bank B1
   bbox (1540.8, 1166.4) - (1548.0, 1173.6) capacity 3 usage 4   strap at 1,542.66 um, beside bank B2
   bbox (1540.8, 1188.0) - (1548.0, 1195.2) capacity 3 usage 4   the same
   bbox (1281.6, 331.2) - (1288.8, 338.4)  capacity 20 usage 21 centre gap, beside u_cur_right's west end

The nets at the east stack are the backward window's transport bus to the rotator, which runs north and south along the stack's spine edge between its channel mouths, the centre-gap edge carries the backward refill, candidate and register nets that the gap is for, and the rest are local logic nets. The west end of ``u_cur_left``, where release 2.0's listed edges lay, has none. This is the fourth approach to the overflow, and it moved the edges off the current-MB row without removing them. The final layout's edges are given in R49.
