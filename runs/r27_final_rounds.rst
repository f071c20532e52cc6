R27: hot-spot rounds of release 1.2
===================================

The rounds of the release, from commit ``834cb69``: the netlist with the reset bound (run R26), 16-cut stacks, and pairs kept 20 um off the stacks' sides and out of the current-MB row's rows. Round 0 is the layout of run R26's round 0 (the pair rules act only on a list), and list 1 was generated from it; list 2 was generated from round 1; the final layout carries both lists. Each layout was built by ``make ir-roundN`` at eight threads.

.. list-table::
   :header-rows: 1

   * - layout
     - lists
     - pairs
     - overflow (edges)
     - setup, slow corner (ns)
     - hold, fast corner (ns)
     - insertion, skew (ns)
     - worst drop VDD / VSS (mV)
     - hot tiles
   * - round 0
     - none
     - 0
     - 3 (Metal2 1, Metal4 2)
     - +0.655
     - +0.163
     - 1.654, 0.270
     - 13.03 / 12.84
     - 27
   * - round 1
     - 1
     - 5
     - 2 (Metal2 2)
     - +0.670
     - +0.154
     - 1.769, 0.179
     - 12.14 / 11.77
     - 25
   * - final
     - 1, 2
     - 11
     - 6 (Metal2 4, Metal4 2)
     - +0.597
     - +0.151
     - 1.738, 0.228
     - 11.97 / 11.55
     - 4

Setup and hold are the ECO stage's report on maximum-RC wires, insertion delay and skew the project's clock check in the functional mode at the slow corner; the sign-off figures of the final layout are those of the closing and release runs (run R28).

The final layout's list (``make hotspot-reasons``):

.. code-block:: text

   950.00  0.00   VDD 0.87 mV regional      its gap holds the pair of round 1
   900.00  0.00   VDD 0.87 mV regional      no local pair: its pair would lie within 20 um of a bank stack's side
   1250.00 300.00 VDD 0.83 mV strap gap     no local pair: an SRAM halo edge would cross its pair
   400.00  700.00 VSS 0.82 mV clock buffers its gap holds the pair of round 2; clock buffers would be padded

No tile left would take a new pair. The clock-buffer tile at (400, 700) um, below the west stack, would have its clock buffers padded in a third round. That round was built as a trial (the final layout's list as list 3, ``make ir-round3`` in a separate build folder): it padded them and left the tile at 0.82 mV above the fit, lowered the worst drop by 0.04 mV (11.93 / 11.54 mV), marked 6 tiles, one of which would take a new pair, and ended global routing at 7 edges (Metal2 3, Metal4 4) with the ECO stage's setup at +0.514 ns. Padding does not clear that tile, so the third list is not built in.

Global routing of the final layout (``make channel-mouths``): the mouths pass 62 to 166 nets against 248 tracks (25% to 67%). The six overflowed edges, one track each, lie at the ends of the current-MB SRAMs (x 338 to 367 um and 1,145 to 1,152 um, y 266 to 338 um; 4), beside the grid's strap at 937.66 um at the west stack's foot on the spine side (1), and at the east stack's spine-side halo beside the mouth of channel 1-2 (x 1,555 um, y 1,123 um; 1). Round 0, with no pair, overflowed at the same ends of the current-MB row. The congestion map of the final layout is ``doc/images/abakan_fme_overflow_release12.png``, that of round 0 ``doc/images/abakan_fme_overflow_round0.png``.
