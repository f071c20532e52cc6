R18: the second hot-spot round
==============================

The corrected finder marked 131 tiles on the layout of run R16, which carries the new grid and the first round's fixes (``flow/hotspots_round2.tsv``, made by ``make hotspot-list-2``). Commit ``c6af1ed`` clears them where a local fix takes no bus tracks:

- a TopMetal1 pair for each spot south of a bank stack, stopped 10 um below the stack's halo, so that it drops no via stack into a channel: seven pairs from x = 367.66 to 817.66 um under the west stack, up to y = 808.7 um, for the south-west strip and the forward interpolator;
- a full-height pair at x = 1,342.66 um for the clock-buffer spot in the spine;
- the clock buffers spread (four sites of padding each side) in each of the 39 clock-buffer tiles, the channel ones included.

The spots in the channels and beside the stacks get no pair, because a pair there would cross the channels, and no more cuts, because wider pads in the channel rows would take the vertical tracks that reach the banks' pins.

The flow then ran to GDS (without decap cells, which came in with run R20), and sign-off's power, IR and slack checks read it. Every one of the 131 tiles dropped, by 0.01 to 1.43 mV (median 0.44 mV, ``make ir-compare-2``):

.. code-block:: text

   ir_compare: tile, cause, worst drop before and after (mV)
   VDD, whole rail                                          10.821  10.164  -0.657
   VSS, whole rail                                          10.705   9.661  -1.044
   VDD, 300 to 350 by 950 to 1000 um        dense logic      9.208   8.767  -0.441
   VDD, 1300 to 1350 by 450 to 500 um       clock buffers   10.010   9.174  -0.836
   VDD, 550 to 600 by 400 to 450 um         dense logic     10.056   9.236  -0.820

The finder still marks 110 tiles on this layout (37 clock buffers, 60 dense logic, 13 regional): 86 in the bank channels, 18 beside the stacks' channel-side edges, 4 under the stacks' spans and 2 in the spine. The criterion is relative, so where the pairs lowered the drop of the south and the spine, the dense channel rows stand further above the fit, although their own drop fell too. The short pairs also made the finder read a strap pitch of 75 um and call 55 tiles strap gaps; commit ``93de81e`` takes the grid's pitch as the most common spacing of full-length straps.

Setup is +0.470 / +1.820 / +2.452 ns in functional mode (slow, typical, fast), hold +0.425 / +0.257 / +0.127 ns, and shift hold +0.295 / +0.154 / +0.080 ns. Sign-off's electrical check failed on the port buffer of ``refill_bwd_valid`` again: the inverter there had been folded into two NAND gates by the repair after the clock tree, before the routed repair that the first fix held. Commit ``60e6cac`` holds port buffers and inverters from the tree stage on.
