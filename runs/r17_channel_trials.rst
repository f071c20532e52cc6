R17: floorplan trials against the channel-mouth overflow
========================================================

The overflow of run R16 sits at the spine mouths of the bank channels, where 220 to 265 nets leave a 60 um channel on Metal3 and Metal5 (run R16). Each trial below changed one thing on the grid of R16 and ran to GDS; the figure is the overflow of the global router's congestion report. The same settings built twice can differ by a hundred tracks, since any change moves the placement: the flow's own settings gave 266 with six threads and 141 with four threads and decap cells in the fill, whose global routes should not differ.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - overflow
     - where
   * - R16
     - none (six threads)
     - 266
     - east stack, upper channel, spine mouth
   * - D
     - decap cells in the fill (four threads)
     - 141
     - east stack, upper channel, spine mouth
   * - E1
     - channels 70 um
     - 360
     - east stack, upper channel, spine mouth
   * - E2
     - channels 75 um
     - 282
     - east stack, upper channel, spine mouth
   * - E3
     - channel rows more than 17 um from a bank blocked
     - 203
     - lower channels of both stacks, spine mouths
   * - E4
     - channel rows more than 17 um from a bank held to 40% density
     - 679
     - every channel mouth
   * - G1
     - channels 70 um and their middle rows blocked (eight threads)
     - 83
     - east stack, lower channel, spine mouth; west die margin
   * - G2
     - none, with the second hot-spot round (eight threads)
     - 224
     - east stack, upper channel, spine mouth
   * - G4
     - channels 80 um and their middle rows blocked
     - not routed
     - the floorplan check failed: ten VSS rails at y = 778.46 um, at the lower halo edge of the east stack, had no via stack
   * - G5
     - channels 75 um and their middle rows blocked
     - 255
     - west die margin beside the west stack (vertical), west stack's lower channel

An earlier trial on the same grid extended the spine-side soft blockage 50 or 100 um into the channels and gave 351 and 293 tracks.

Wider channels let the placer put more of the rotators' logic into them, so the demand at the mouths grew with the capacity. Blocking the channel middles cleared the channel that it emptied and moved the crowding to the next mouth or, with the taller stacks, to the die margin beside the west stack. No trial came near zero with margin, and each changes the floorplan that the specification fixes, so the floorplan stays as it is and the overflow stays open. The detailed router finishes every one of these layouts with no violation.
