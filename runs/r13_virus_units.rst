R13: power of each unit, and the virus's activity
=================================================

The two power runs of ``make power-ratio`` read the R12 layout: the virus over its half-sample window (1,080 ns) and the sustained workload over a whole row of 120 MBs (331,695 ns). ``make unit-power`` shares their per-instance power among the units. Only registers and macros keep their unit's name in the flat netlist, so each gate is given to the unit of the named registers it drives, by majority through the combinational cells; clock buffers and clock gates form the clock tree, and the SRAMs are left out of the standard-cell sums.

.. code-block:: text

   power: virus: total 129.606 mW, SRAMs 37.151 mW, standard cells 92.455 mW
   power: sustained: total 106.011 mW, SRAMs 24.612 mW, standard cells 81.398 mW
   power: standard-cell power, virus 92.455 mW over sustained 81.398 mW: ratio 1.136

.. list-table:: Standard-cell power per unit
   :header-rows: 1

   * - Unit
     - Cells
     - Virus (mW)
     - Sustained (mW)
     - Ratio
   * - u_interp_fwd (interpolator)
     - 16371
     - 14.25
     - 13.80
     - 1.03
   * - u_interp_bwd (interpolator)
     - 16513
     - 14.15
     - 13.73
     - 1.03
   * - u_rot_fwd (row rotator)
     - 2524
     - 3.95
     - 3.04
     - 1.30
   * - u_rot_bwd (row rotator)
     - 2438
     - 3.55
     - 2.81
     - 1.26
   * - u_average (averager)
     - 610
     - 1.57
     - 1.44
     - 1.09
   * - u_cost_0 (cost array)
     - 6042
     - 6.07
     - 4.92
     - 1.23
   * - u_cost_1 (cost array)
     - 5973
     - 5.61
     - 4.84
     - 1.16
   * - u_ref_fwd (window)
     - 2860
     - 6.31
     - 4.65
     - 1.36
   * - u_ref_bwd (window)
     - 3264
     - 6.35
     - 4.71
     - 1.35
   * - clock tree
     - 1733
     - 20.64
     - 19.19
     - 1.08
   * - the rest
     - 13912
     - 10.02
     - 8.29
     - 1.21
   * - standard cells
     - 72240
     - 92.46
     - 81.40
     - 1.14
   * - SRAMs (macro power, apart)
     - 10
     - 37.15
     - 24.61
     - 1.51

The virus draws 14% more standard-cell power than the sustained workload (R08 gave 1.138 on the frozen layout). The interpolators differ little between the two, because the sustained workload already keeps them busy; the rotators, windows and cost arrays gain most from the virus's random texture.

``make virus-activity`` builds the bench with probes into the design and counts, in each cycle of the power window, whether each unit takes new data:

.. code-block:: text

   virus activity: u_interp_fwd 148/148 cycles
   virus activity: u_interp_bwd 148/148 cycles
   virus activity: u_average 148/148 cycles
   virus activity: u_cost_0 128/148 cycles
   virus activity: u_cost_1 128/148 cycles
   BENCH FAIL

The interpolators and the averager take new data in every cycle of the window; the cost arrays do not. Each 38-cycle candidate slot opens with the three filter rows that fill the interpolators' vertical taps, and in those 6 cycles no candidate row reaches the cost arrays, so they take new data in 32 of every 38 cycles (128 of 148 in the window). The check fails and stays in as a listed miss; the RTL is frozen and no stimulus can fill those cycles. The count was seen to fail on a bad case too (``tests/cases/bench_virus_interp_gap.patch`` holds the forward interpolator's input low one cycle a slot and gives 144/148).
