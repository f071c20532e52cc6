R30: spare cells in the base layers
===================================

The frozen netlist (synthesized from commit ``fcffd8e``) was laid out with the spare step after global placement, on the floorplan of release 1.2 and without hot-spot lists (the layout of round 0), at 8 threads.

The first build stopped in global placement's hook:

.. code-block:: text

   [ERROR ODB-0369] Attempt to connect iterm of dont_touch instance spare_0_inv_1

A cell kept out of the repairs takes no new connection, so the gates were marked only after their ties were joined. The next build reached GDS, but sign-off's power run could not read its netlist:

.. code-block:: text

   ERROR: Cannot add cell `\spare_0_tie_0' because a signal with the same name was already created

Each tie cell had been given a net of its own name. The tie nets are now named ``spare_<cluster>_low_<n>``. The review of the change (findings R38 to R49) then asked for the supplies to be joined before the keep-out mark, for a second APB cluster, for the whole 77 um row of a cluster to clear every keep-out, and for no cluster in the current-MB rows. The build with all of these:

.. code-block:: text

   spare: u_registers.running$_DFF_PP0_ gives clock clk, reset net8362, scan enable net6873
   spare: u_apb.ready_reg$_DFFE_PP0P_ gives clock _000662_, reset net4862, scan enable net6657
   spare: 40 clusters (30 on the grid), 640 spare cells, 160 tie cells
   scan: 9285 scan flops into 8 chains
   check: ok   every scan flop on a chain (9285 of 9285)

One unit site of the sequencer, at (1,189, 288) um in the centre gap of the current-MB row, was dropped. Every one of the 1,680 supply pins of the spares is on its net.

.. list-table::
   :header-rows: 1

   * - layout of round 0
     - release 1.2 (run R27)
     - with spares
   * - global-route overflow
     - 3 edges
     - 9 edges, each of one track, at the current-MB SRAMs' corners and in the centre gap
   * - setup, slow corner (flow's estimate after the routed repair)
     - -
     - +0.668 ns
   * - hold, fast corner (flow's estimate)
     - -
     - +0.159 ns
   * - virus power (sign-off, typical corner)
     - 131.7 mW
     - 133.3 mW
   * - worst drop, VDD and VSS
     - 13.03 / 12.84 mV
     - 13.42 / 12.65 mV
   * - hot tiles
     - 27
     - 18

Equivalence of that round-0 final netlist, spares included, with the RTL passed in 29 s (``make equiv``), so the spare flops, which feed only the next flop's scan input, need no entry. The first hot-spot list was made from this layout. The overflow stays one track on a few edges, as on release 1.2, and the route_overflow row keeps its place in the pending list.
