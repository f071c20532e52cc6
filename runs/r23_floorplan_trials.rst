R23: floorplan trials, one bank pin edge a channel
==================================================

Release 1.1 paired the banks' pin edges face to face around each channel, and its global route overflowed by 181 tracks at the channels' spine mouths (run R21). Each trial below changed the floorplan to give every bank's pin edge a channel of its own (the four banks of a stack in one orientation, pins south: R0 in the west stack, MY in the east, F0 and B0 facing the bays) and ran the flow from the netlist of the frozen RTL (``fcffd8e``) to global routing at eight threads, with no hot-spot list, so that every figure compares. The figure is the global router's final overflow after its repairs, in gcell edges of one track each unless the row says otherwise. The channels' nets, tracks and overflow per mouth come from ``scripts/channel_mouths.py`` (``make channel-mouths``) on the global route.

.. list-table::
   :header-rows: 1

   * - trial
     - change from release 1.1
     - overflow
     - where
   * - T60
     - one pin edge a channel, channels 60 um, channel rows open to the placer
     - 504 tracks (Metal3 259, Metal5 226)
     - east stack, spine mouths of channels 1-2 and 0-1 (266 and 258 nets against 248 tracks); the placer drew the logic of the spine into the channels
   * - T60o20 (chosen)
     - T60, and each channel's rows more than 20 um from the upper bank's pin edge blocked (hard blockage)
     - 3 (Metal2 2, Metal4 1)
     - none at a channel mouth: west end of the current-MB SRAM ``u_cur_left``, west corridor at the stack's foot
   * - T50o20
     - channels 50 um, rows beyond 20 um blocked
     - 2
     - none at a mouth; the busiest mouth passed 170 nets in 208 tracks (82%)
   * - T70o20
     - channels 70 um, rows beyond 20 um blocked
     - 2
     - none at a mouth
   * - T60o25
     - channels 60 um, rows beyond 25 um blocked
     - 1
     - none at a mouth
   * - T60o15
     - channels 60 um, rows beyond 15 um blocked
     - 2
     - none at a mouth
   * - T60o15s
     - T60o15, and soft blockages at the outer ends of both current-MB SRAMs
     - 0
     - none
   * - T60o20s
     - T60o20, and the same soft blockages at the current-MB SRAMs' outer ends
     - 3
     - the same edges as T60o20, so the end blockages were dropped
   * - G90
     - T60o20 with a centre gap of 90 um between the current-MB SRAMs in place of 150 um, which takes the west end of ``u_cur_left`` 30 um further from the strap beside it
     - 11 (Metal2 9, Metal4 2)
     - the centre gap (x 1,217 to 1,246 um), the west end of ``u_cur_left``, the east stack's spine side; the gap stays at 150 um
   * - C16
     - T60o20 with 16 cuts a level in every rail via stack (in place of 10)
     - 4 (Metal2 3, Metal4 1)
     - west end of ``u_cur_left`` (2), west corridor at the stack's foot, east stack's lower spine mouth
   * - C24
     - T60o20 with 24 cuts a level
     - 1
     - west end of ``u_cur_left``

Giving each pin edge its own channel alone (T60) did not lower the overflow: the placer filled the emptier channels with spine logic, and their mouths then passed more nets than the paired channels had. Blocking the channel rows beyond the capture registers' reach removed that, and every blocked trial ended at 0 to 4 overflowed edges, none of them at a channel mouth. The spread of 0 to 4 among the blocked trials is within what any change of the placement gives; it follows no trend in channel width, open depth or cuts, so it does not choose among them. The chosen trial keeps 60 um channels, whose busiest mouth passes 177 nets against 248 tracks (71%), where 50 um channels would have left 82% at the busiest mouth, and an open depth of 20 um, which holds the 64 capture registers of the bank above and its write, address and control repeaters at 43% to 57% of the cell area of the 25 um under each pin edge.

On T60o20 the mouths passed 82 to 177 nets each against 248 tracks on Metal3 and Metal5 (33% to 71%). The residual edges lie where vertical nets pass the west end of ``u_cur_left`` (x 338 to 367 um, y 266 to 331 um), between the TopMetal1 strap at 337.66 to 347.66 um, whose via stacks leave fewer vertical tracks, and the SRAM's halo at 355.9 um: the source loader's write data, the forward interpolator's logic that the placer put on both sides of the SRAM, and the forward refill bus from the south pin band. The detailed router finished T60o20 with no violation.

The congestion map of the chosen floorplan, as built with 16 cuts a stack and no hot-spot fix (run R27), is ``doc/images/abakan_fme_overflow_round0.png``.
