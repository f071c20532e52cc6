R08: the frozen RTL laid out and signed off
===========================================

The frozen RTL was rebuilt from a clean checkout of commit ``882cbb7``: synthesis, the flow to GDS (about nine minutes) and the whole sign-off run in both modes at the three corners, with the kit's extra DRC rules left out. Compared with R06 the layout has the capture registers placed at their SRAM output pins, the SRAM clock pins delayed by two small buffers so that they sit inside the registers' arrival range, the supply taps on the 5 nm grid, and a repair on extracted wires after detailed routing.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   FAIL  electrical   16 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer3952/X 330.6 fF (at most 300), rebuffer3918/Y 324.8 fF (at most 300)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[7]
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL abakan_fme (not signed off): 28 passed; failed: electrical

.. list-table::
   :header-rows: 1

   * - figure
     - R06
     - R08
   * - setup slack, func, slow / typical / fast (ns)
     - +0.044 / +1.714 / +2.414
     - +0.557 / +1.784 / +2.395
   * - hold slack, worst (shift, fast)
     - +0.027 ns
     - +0.019 ns
   * - clock insertion delay and skew, slow corner
     - 2.18 / 0.48 ns
     - 2.08 / 0.24 ns
   * - port skew
     - 0.38 ns
     - 0.16 ns
   * - DRC markers, router violations
     - 32, 0
     - 0, 0
   * - static drop on VDD / VSS at virus power
     - 1.09% / 1.00% at 131.3 mW
     - 1.07% / 1.02% at 130.4 mW
   * - standard-cell area, utilization
     - 1.189 mm2, 60.4%
     - 1.201 mm2, 60.7%
   * - core, die
     - 2,396.64 by 1,406.16 um, 3.534 mm2
     - 2,400.48 by 1,406.16 um, 3.544 mm2
   * - checks passed
     - 25
     - 28

The rtl and gatesim failures of R06 are gone, because the layout now carries the row-load fix. The DRC markers on the taps are gone. Two repeaters still exceed the 300 fF load limit by 8 to 10% at the slow corner with maximum RC: the routed repair reads them under the limit with the flow's own extraction, so only a sizing ECO on the routed database will clear them. ``scan_in[7]`` reaches its first flop with no port buffer, because the chains are stitched after the port buffers are placed. Both stand in ``signoff/pending``.

The drop map of this layout is ``doc/images/abakan_fme_ir.png``; the worst drop stays at the south edge, a third under the limit, so no hot spot called for local straps. The run was recorded with ``--record`` into ``runs/signoff.csv``.

The project's own checks on this layout: the scan shift simulation passed on all eight chains (1,150 or 1,151 flops, 2,450 bits each, no miss); the clock check passed in both modes at every corner; the four-state simulation passed on the final netlist; equivalence with the RTL passed; the power ratio was 1.138 (virus 93.2 mW of standard-cell power against 81.9 mW sustained).

Global routing still reports about 3,700 overflowed edges at the west stack's lower channel mouth and along the die margin beside it, where the forward rotator's read data leaves the channels. Detailed routing finishes with no violation. Fencing the rotators into the spine moved the traffic onto the channel mouths and raised the overflow to 13,223, so it was not kept; wider channels would change the floorplan and need a review first.

The flow change of commit ``3870a1b`` (a quarter of the load limit kept in hand in the routed repair) came after this build and was not run through sign-off.
