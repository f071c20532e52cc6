R07: virus windows and sustained power
======================================

The power virus steers its half-sample winners away from the centre, so that the quarter-sample step needs fractional filtering in both axes. Power was taken on the routed layout of R06 over three windows: the half-sample step and the quarter-sample step of one steady-state MB of the virus, and 100 whole MBs of the sustained workload.

.. list-table::
   :header-rows: 1

   * - window
     - total
     - SRAMs
     - standard cells
   * - virus, half-sample step (24,462 to 25,542 ns)
     - 131.3 mW
     - 37.2 mW
     - 94.2 mW
   * - virus, quarter-sample step (26,022 to 26,802 ns)
     - 110.3 mW
     - 15.7 mW
     - 94.7 mW
   * - workload, 100 MBs (44,064 to 375,759 ns)
     - 107.5 mW
     - 24.6 mW
     - 82.8 mW

The two virus windows draw the same standard-cell power within 0.5%, and the half-sample window draws 19% more in total. The difference lies in the SRAMs (37.2 against 15.7 mW); which accesses cause it was not traced. The static drop follows the total current, so sign-off keeps the half-sample window for power and drop. The virus draws 1.14 times the standard-cell power of the sustained workload (94.2 against 82.8 mW), which the power-ratio script prints from the two sign-off reports.
