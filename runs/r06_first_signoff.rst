R06: first full sign-off
========================

The first layout taken through the clock tree, routing, fill and GDS was judged by the whole sign-off run in both modes at all three corners. Its netlist came from the RTL of commit ``fe6458c``, before the row-load fix of R05, because the layout was started from that synthesis.

.. code-block:: text

   PASS  bench        15 of 15 items passed
   FAIL  electrical   15 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_ref_fwd.transport_data[81]$_DFF_PP0_/Q 344.1 fF (at most 300)
   PASS  slack        42 of 42 items passed
   FAIL  gatesim      4 of 22 items passed
           fail synth/test=rowstart: ... STATUS 00000033 while the row load before MB 3 is held, expected 00000002
   PASS  ir           2 of 2 items passed
   FAIL  rtl          5 of 6 items passed
           fail registers: 132 of 9203 registers' next states differ from the RTL: u_candidate.anchor_x[0] ...
   PASS  lvs          11 of 11 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/topmetal2_pin_Offgrid: 32 of '3.1 topmetal2_pin_Offgrid' at (233.73, 1430.84) ...
   SIGNOFF FAIL abakan_fme (not signed off): 25 passed; failed: gatesim, rtl, drc, electrical, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow / typical / fast
     - +0.044 / +1.714 / +2.414 ns
   * - hold slack, worst (shift, fast)
     - +0.027 ns
   * - clock insertion delay, slow corner
     - 2.18 ns
   * - clock skew
     - 0.48 ns
   * - port skew
     - 0.38 ns
   * - router violations
     - 0
   * - DRC markers
     - 32 (TopMetal2 pins off the 5 nm grid)
   * - static drop at virus power (131.3 mW)
     - 1.09% (13.1 mV) on VDD, 1.00% on VSS
   * - standard-cell area
     - 1.189 mm2 (60.4% utilization with the SRAMs)

Gate-level simulation and the RTL check failed because the netlist predates the row-load fix: the synthesized netlist reproduces the fault of R05, and the registers loaded at the MB start have a different next-state function in the current RTL. Both are cured by laying out the current RTL. The 32 DRC markers are the supply tap pins, whose edges fell between grid points. The two capacitance misses are window capture and transport registers that drive the long bus to the rotators. A first attempt on this layout had a setup miss of -0.50 ns from the SRAM read data to its capture registers, which was cured by placing each capture register at its SRAM output pin and repairing against the SRAM's own read-data load limit.

The first drop map is ``doc/images/abakan_fme_ir_first_grid.png``. The drop rises from the taps on the north edge to the south edge, where it peaks under the current-MB row, as the plan's hand estimate expected, and stays below the 1.6% limit with a third of it to spare.
