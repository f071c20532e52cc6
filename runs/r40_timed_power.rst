R40: virus and sustained power with glitches
=============================================

``make timed-power`` ran the final netlist of the changed layout in the simulator with delays from an SDF written at sign-off's power corner (typical library at 1.2 V and 25 C, typical extraction), over the virus window that sign-off's power reads (24,462 to 25,542 ns) and over one steady-state MB of the workload (44,064 to 47,381 ns, results 11 and 12). Both runs ended with ``BENCH PASS``. Every cell matched the SDF, every one of the 267,701 IOPATHs was applied, and 71,640 of the 71,650 instances with timing paths were fully annotated. The 10 others are the SRAMs, which lack only their BIST clock path, for which the SRAM Liberty has no arc. The timing checks report and leave the function alone: 20,416 violations in the virus run, 20,038 of them hold checks on the SRAMs' bus pins at the models' default limit, and the rest on the APB registers, the request synchronizer's first stage and registers in reset.

Standard-cell power in mW; the glitch share is the timed figure less the zero-delay one, over the timed figure:

.. list-table::
   :header-rows: 1

   * - unit
     - virus, sign-off
     - virus, zero-delay trace
     - virus, timed
     - share
     - sustained, zero delay
     - sustained, timed
     - share
   * - ``u_interp_fwd``
     - 14.61
     - 14.61
     - 19.39
     - 24.7%
     - 14.18
     - 19.31
     - 26.6%
   * - ``u_interp_bwd``
     - 14.37
     - 14.37
     - 19.04
     - 24.5%
     - 13.94
     - 18.93
     - 26.4%
   * - ``u_rot_fwd``
     - 3.70
     - 3.70
     - 3.72
     - 0.6%
     - 2.95
     - 3.07
     - 4.0%
   * - ``u_rot_bwd``
     - 3.61
     - 3.61
     - 3.63
     - 0.6%
     - 2.84
     - 2.86
     - 0.8%
   * - ``u_average``
     - 1.53
     - 1.53
     - 1.60
     - 4.2%
     - 1.38
     - 1.48
     - 6.6%
   * - ``u_cost_0``
     - 6.09
     - 6.09
     - 11.63
     - 47.7%
     - 4.98
     - 10.05
     - 50.4%
   * - ``u_cost_1``
     - 5.96
     - 5.96
     - 11.70
     - 49.1%
     - 5.04
     - 10.46
     - 51.8%
   * - ``u_ref_fwd``
     - 6.46
     - 6.46
     - 6.59
     - 1.9%
     - 4.85
     - 4.99
     - 2.8%
   * - ``u_ref_bwd``
     - 6.38
     - 6.38
     - 6.49
     - 1.8%
     - 4.76
     - 4.85
     - 1.7%
   * - clock tree
     - 23.02
     - 23.03
     - 23.08
     - 0.3%
     - 21.42
     - 21.42
     - 0.0%
   * - the rest
     - 10.53
     - 10.54
     - 11.39
     - 7.6%
     - 9.38
     - 10.02
     - 6.4%
   * - standard cells
     - 96.25
     - 96.27
     - 118.27
     - 18.6%
     - 85.71
     - 107.43
     - 20.2%
   * - SRAMs
     - 37.15
     - 37.18
     - 36.79
     - 
     - 24.57
     - 24.27
     - 
   * - total
     - 133.41
     - 133.46
     - 155.07
     - 14.0%
     - 110.29
     - 131.71
     - 16.3%

Glitches add 52% to the toggles of the block's nets in the virus window and 58% in the sustained MB. The cost arrays' adder trees take nearly half their timed power from glitches and the interpolators a quarter; the rotators, windows and clock tree change little, since they are mostly registers and multiplexers fed straight from registers. Sequential power rises from 50.15 to 59.46 mW in the virus window, because the flops' data pins see the glitches too. The SRAMs' power comes out 1% lower in the timed runs, which was not traced to its cause.

The ratio of virus to sustained standard-cell power is 1.12 without glitches and 1.10 with them, so the virus still draws more. The drop at 1.25 times the timed virus power:

.. list-table::
   :header-rows: 1

   * - rail
     - sign-off, zero-delay virus
     - timed virus
     - 1.25 times timed virus
     - limit
   * - VDD
     - 11.81 mV (0.984%)
     - 13.82 mV (1.152%)
     - 17.28 mV (1.440%)
     - 2%
   * - VSS
     - 11.06 mV (0.922%)
     - 13.14 mV (1.095%)
     - 16.43 mV (1.369%)
     - 2%

A repeat of the virus run with every model at 1 ps precision, instead of the kit's 10 ps, gave a trace identical bit for bit. The one-buffer case of ``make timed-pulse-case`` (a 50 ps path from a hand-written SDF) lets pulses of 60 and 100 ps through and stops those of 20 and 40 ps, as inertial delay must, and fails without its SDF, when every pulse passes.

The hot-spot rules of sign-off's map, run on the timed drop map (``make timed-hotspots``, with the grid's via nodes and bar from the sign-off run), mark 37 tiles (9 clock buffers, 10 dense logic, 17 regional, 1 strap gap), 15 of which are among the 36 of sign-off's final map. Of the 22 new tiles, 14 form one group around the cost array ``u_cost_0`` (x 1,750 to 2,350 um, y 600 to 800 um), where the adder trees' glitches add most. But the worst drop at the timed power, 13.82 mV, is 5.4 mV under the 19.2 mV that 2% at 1.25 times allows, so no further round was made. The virus run took 131 s and the sustained run 1,903 s on two threads each. ``make timed-power-cases`` stops on a missing SDF, on a run without one, on an SDF with 143 cells removed (143 instances without delays), on a run stopped inside the window at 25,000 ns and on that short trace read for activity. Not run: other corners and crosstalk. The power of the timed run with the fill's capacitance added was not run either; the fill adds 1.1% to the zero-delay virus power (R39).
