R12: the closing run, with the hot-spot fixes
=============================================

The layout of R11 with the hot-spot fixes (commit ``a860532``, sign-off settings at ``1910e27``) was built from synthesis to GDS and read by the whole sign-off run in both modes at the three corners. The hot-spot list of R11 gave three TopMetal1 pairs, at x = 892.66, 967.66 and 1,492.66 um (centres of the VDD strap), and four sites of padding on each side of 15 clock buffers in the four clock-buffer tiles. The ECO stage found no driver over a slew or load limit.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS abakan_fme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run was made with ``--record``, which wrote the figures that later runs are compared with.

.. list-table::
   :header-rows: 1

   * - figure
     - R11, before the fixes
     - R12, after
   * - setup slack, func, slow / typical / fast (ns)
     - +0.570 / +1.869 / +2.499
     - +0.632 / +1.896 / +2.465
   * - hold slack, func, slow / typical / fast (ns)
     - +0.307 / +0.194 / +0.100
     - +0.344 / +0.237 / +0.114
   * - setup slack, shift, slow (ns)
     - +25.69
     - +25.99
   * - hold slack, shift, slow / typical / fast (ns)
     - +0.162 / +0.074 / +0.027
     - +0.191 / +0.089 / +0.036
   * - clock insertion delay, skew, port skew (slow, ns)
     - 2.05, 0.28, 0.19
     - 2.00, 0.23, 0.16
   * - worst drop, VDD (virus power)
     - 12.88 mV, 1.073%
     - 11.96 mV, 0.997%
   * - worst drop, VSS (virus power)
     - 12.48 mV, 1.040%
     - 10.98 mV, 0.915%
   * - worst drop at 1.25 times virus power, VDD / VSS (limit 2%)
     - 1.34% / 1.30%
     - 1.25% / 1.14%
   * - power at virus, total
     - 129.7 mW
     - 129.6 mW
   * - global-route overflow
     - 0
     - 8
   * - worst load, slow corner, maximum RC (limit 300 fF)
     - not measured
     - 270.3 fF
   * - DRC markers, router violations
     - not run, 0
     - 0, 0

Each hot tile of R11, with its worst drop before and after (``make ir-compare``):

.. list-table::
   :header-rows: 1

   * - tiles (um)
     - cause
     - before (mV)
     - after (mV)
   * - VDD, 850 to 1,000 by 1,100 to 1,150
     - strap gap, regional
     - 8.85, 8.78, 8.64
     - 6.89, 6.95, 6.95
   * - VDD, 850 to 950 by 900 to 1,050
     - strap gap
     - 10.21, 10.12, 9.29, 9.24
     - 8.36, 8.35, 7.88, 7.74
   * - VDD and VSS, 650 to 1,000 by 0 to 100 (12 tiles)
     - dense logic, regional
     - 12.42 to 12.88
     - 10.53 to 11.96
   * - VDD, 1,450 to 1,600 by 1,100 to 1,150
     - clock buffers
     - 8.15, 8.15, 8.10
     - 7.09, 7.09, 6.99
   * - lower channels, 450 to 750 and 2,050 to 2,100 by 950 to 1,000 (8 tiles)
     - dense logic, clock buffers
     - 8.76 to 9.12
     - 7.79 to 8.61

Every hot tile of R11 came down, by 0.4 to 2.0 mV. The maps of both layouts share one scale (0 to 19.2 mV, the drop allowed at virus power), with the taps marked as squares and the worst pin as a cross:

.. image:: ../doc/images/abakan_fme_ir_before.png
   :width: 640

.. image:: ../doc/images/abakan_fme_ir_after.png
   :width: 640

What is open. The finder, whose criterion is relative to the drop the grid gives at each distance, marks 32 tiles of the new layout too (worst 11.96 mV, 14 regional ones near the taps at 4.7 to 5.3 mV); no second round was made, as every tile is far under the limit. The hot spots inside the channels and under the west stack's span got no strap (R11). Adding the three pairs moved the placement, and global routing now leaves 8 overflowed tracks at the east stack's lower channel mouth, where R11 had none; detailed routing is clean, and the overflow stays listed. The virus-activity count fails: the cost arrays take new data in 128 of the 148 cycles of the power window.
