R43: routed trials of the power revision
========================================

Each change of release 2.0 was built as a routed trial from synthesis through the flow's ECO stage (with release 1.5's hot-spot lists, in a build folder of its own) and judged by the timed power of one steady-state MB of the workload test, 44,064 to 47,381 ns, the window of run R40. Each trial ran the steps of ``make timed-power`` by hand on its own layout: the SDF at the typical corner, the timed run of the workload test stopped at the window's end, the activity, the power per instance and the units of the power table. Trial T0 is release 1.5's base layout in the same steps, and it gives 107.44 mW against R40's 107.43 mW, so the trials compare with R40.

The trials were judged by their timed figures. Their zero-delay figures came, up to T4, from the other simulator, whose stimulus differs (run R42), and are not given.

Trials
------

- T0: release 1.5's base layout (RTL ``fcffd8e``).
- T1: the cost arrays' column stage on parity registers (``row_even_1``, ``row_odd_1``, ``column_half_1``).
- T2: T1 with clock gates on the skid buffers' entries.
- T3: T2 with decap cells in every row gap of four sites or more (the same netlist).
- T4: T3 with the interpolators' weighted sums written in carry-save form. Dropped.
- T5: T3 with one half-select copy per interpolator column and per cost-array column, the SATD register loaded only when it changes, and the window's transport and the rotators' stages loaded once per held row. This is the RTL of commit ``ec68c01``.

Standard-cell power with glitches, sustained MB (mW)
----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - T0
     - T1
     - T2
     - T3
     - T4
     - T5
   * - u_interp_fwd
     - 19.30
     - 19.30
     - 18.59
     - 18.59
     - 19.07
     - 18.37
   * - u_interp_bwd
     - 18.93
     - 18.95
     - 18.68
     - 18.67
     - 19.25
     - 17.93
   * - u_rot_fwd
     - 3.07
     - 3.11
     - 3.09
     - 3.09
     - 3.09
     - 2.36
   * - u_rot_bwd
     - 2.86
     - 2.90
     - 2.84
     - 2.84
     - 2.84
     - 2.13
   * - u_average
     - 1.48
     - 1.47
     - 1.52
     - 1.52
     - 1.42
     - 1.56
   * - u_cost_0
     - 10.05
     - 7.40
     - 7.21
     - 7.21
     - 7.60
     - 6.84
   * - u_cost_1
     - 10.46
     - 7.65
     - 7.25
     - 7.25
     - 7.10
     - 6.76
   * - u_ref_fwd
     - 4.99
     - 4.97
     - 4.98
     - 4.98
     - 4.86
     - 4.53
   * - u_ref_bwd
     - 4.85
     - 5.07
     - 4.81
     - 4.81
     - 4.88
     - 4.31
   * - clock tree
     - 21.42
     - 21.22
     - 20.11
     - 20.11
     - 20.12
     - 18.07
   * - the rest
     - 10.04
     - 10.26
     - 6.54
     - 6.54
     - 6.57
     - 6.81
   * - standard cells
     - 107.44
     - 102.31
     - 95.63
     - 95.61
     - 96.79
     - 89.65
   * - SRAMs
     - 24.27
     - 24.23
     - 24.19
     - 24.18
     - 24.20
     - 24.11

Synthesis gave 57,703 cells for T0, 57,883 for T1, 56,453 for T2 and T3 (the skid buffers' 640 hold multiplexers gone), 57,003 for T4 and 56,489 for T5, with 9,383 registers up to T4 and 9,425 in T5. The flow's own estimate of the slow-corner setup slack after its ECO stage was 0.493 ns for T0, 0.188 to 0.334 ns for T1 to T3, 0.702 ns for T4 and 0.320 ns for T5, with hold at 0.34 to 0.38 ns. Global routing of T2, T3 and T5 left 4 edges one track over, as release 1.5.

What each change gave
---------------------

The parity split (T1) took 5.1 mW off the two cost arrays, whose column stage now works only in odd-row cycles. The skid buffers' gates (T2) took 3.7 mW off the rest and 1.1 mW off the clock tree. The decap cells (T3) leave the power as it is, since they are not in the netlist that the power reads and leak about 0.05 mW. The carry-save sums (T4) raised both interpolators by 0.5 mW: the glitches start at the half-select multiplexers, not in the adders (run R42), and the shallower adders passed them on. T4 was dropped and its RTL reverted. The select copies, the SATD gate and the once-per-row loads (T5) took 0.7 and 0.8 mW off the interpolators, 0.4 mW off the cost arrays, 1.5 mW off the rotators, 0.9 mW off the windows and 2.0 mW off the clock tree.

T5 draws 89.65 mW with glitches, 16.6% under T0 and 7.0 mW under the target of 96.68 mW. Its zero-delay run, in the same simulator, gives 75.23 mW, so the glitches are 16.1% of its timed power against 20.2% in R40.

Not checked in the trials: sign-off, the hot-spot rounds, the change stage and fill, the virus window and the idle cycles. The delivered layout is judged by the closing and release runs.
