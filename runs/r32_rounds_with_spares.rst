R32: hot-spot rounds with spares
================================

The two hot-spot rounds were made again on layouts with the spare cells, from the frozen netlist at the flow's 8 threads, with the rules of release 1.2. Each list was generated from the sign-off IR run of the round before it (``make hotspot-list-1``, ``make hotspot-list-2``) and committed. The final layout carries both. Figures from ``make round-summary``:

.. code-block:: text

   layout           lists applied  overflow  setup slow ns  hold fast ns  insertion ns  skew ns  worst drop mV  hot tiles
   round 0          0              3         0.782          0.158         1.649         0.300    13.42          18
   round 1          1              23        0.363          0.159         1.609         0.272    13.87          32
   final (2 lists)  2              4         0.493          0.153         1.579         0.279    11.81          36

The first list put 3 TopMetal1 pairs in for its 18 tiles, and the two lists together 11 pairs for 50 tiles, with 67 clock buffers padded in 19 clock-buffer tiles. Round 1 rose to 23 overflowed edges and 32 tiles, and its worst drop rose by 0.45 mV, because its three pairs moved the placement of the logic south of the west stack. The final layout ends with 4 overflowed edges of one track (release 1.2: 6) and the lowest drop of any layout of the block: 11.81 mV on VDD and 11.06 mV on VSS at 133.4 mW (release 1.2: 11.97 and 11.55 mV).

The finder marks 36 tiles of the final layout, 0.75 to about 1 mV above the fit. ``make hotspot-reasons`` gives each the fix the rules leave it:

.. code-block:: text

   hotspot_reasons: 17 tiles: in a bank stack, where a pair would cross the channels
   hotspot_reasons: 7 tiles: its pair would lie within 20 um of a bank stack's side
   hotspot_reasons: 4 tiles: in the current-MB row, which the buses cross
   hotspot_reasons: 4 tiles: pair already in its gap
   hotspot_reasons: 3 tiles: would take a pair in a further round
   hotspot_reasons: 1 tiles: an SRAM halo edge would cross its pair
   hotspot_reasons: 36 tiles, 11 pairs in the committed lists

Three tiles (two gaps) would take a pair in a third round; that round was built as a trial, run R32a below. The worst drop lies 7.4 mV under the limit of 19.2 mV at virus power.

R32a: third-round trial
-----------------------

The third list was generated from the final layout (``make hotspot-list-3`` in a scratch tree; its round-2 layout rebuilt the final layout exactly, with the same 36 tiles and 11.811 mV) and a layout with all three lists was built (``make ir-round3``). It added 2 pairs (13 in all) and padded the clock buffers of 18 more tiles (123 buffers in 37 tiles):

.. list-table::
   :header-rows: 1

   * - layout
     - hot tiles
     - worst drop, VDD / VSS (mV)
     - global-route overflow
     - setup, slow corner (flow's estimate)
   * - final, two lists
     - 36
     - 11.81 / 11.06
     - 4 edges
     - +0.493 ns
   * - trial, three lists
     - 19
     - 11.58 / 11.16
     - 10 edges
     - +0.404 ns

The third round halves the marked tiles, but lowers the worst drop on VDD by only 0.23 mV and raises it on VSS by 0.10 mV, while the overflow, an open item, rises from 4 to 10 edges. The rounds therefore stop at two lists, and the third list is not committed.
