R42: causes of the glitch and clock power of release 1.5
========================================================

``make glitch-causes`` read the timed and zero-delay traces of run R40 (release 1.5's changed layout, typical corner) with its netlist, SPEF and SDC, and wrote ``build/glitch_causes/glitch_causes.txt``. It ranks the nets and cells of every unit by the toggles and power that the delays add, follows each stage from its source registers to its capture registers, times the first cells of each glitch cascade with OpenSTA, and counts the clock-gate pulses that bring no new data. It took 106 s.

Data of the two sustained traces
--------------------------------

The zero-delay sustained trace comes from the other simulator, whose random stimulus differs from the timed run's, so 5,138 of the 9,285 flops toggle a different number of times in the two sustained traces (16% of the flop toggles, 14% to 27% in the interpolators and cost arrays). In the virus window the flops agree within one toggle. Net and cell rankings below are therefore read in the virus window, and the sustained figures only as unit and stage totals. The glitch shares of R40's sustained column hold that error too, which the release 2.0 runs remove with a zero-delay run in the same simulator.

Interpolators
-------------

.. code-block:: text

   u_interp_fwd: +4.78 mW (25% of its timed 19.39 mW), +329635 toggles (63% of the zero-delay ones).
     by function: flops 1.52, AND-OR 1.20, XOR/XNOR 1.01, NAND/NOR/AND/OR 0.81 mW
     stage main_1 <- line_0 + line_1 + line_2 + u_rot_fwd.row_2 + u_sequencer.early_6: 1.74 mW, depth 32 cells
     stage sample_4 <- fx_3 + fy_3 + main_3 + rnd_3 + side_3: 0.85 mW, depth 34 cells
     stage side_1 <- line_0 + line_1 + line_2 + u_rot_fwd.row_2 + u_sequencer.early_6: 0.77 mW, depth 33 cells
     origins: 516, the first 20 timed: median input skew 0.686 ns, latest input from u_sequencer.early_6 in 20,
       1411 loads through 253 buffers and inverters, 11 deep

The cascades start at the half-column multiplexers in front of the vertical pass. Their select, ``interp_half`` from ``u_sequencer.early_6``, changes in 418 of the 455 cycles and reaches its 1,411 loads through a tree 11 cells deep, 0.4 to 1 ns after the tap data (about 1.6 ns after the edge). Every tap of a column then changes twice, and the five-term and four-term adders behind it carry both changes through about 30 levels into ``main_1`` and ``side_1``. A third of the added power is in the flops, whose data pins take the glitches.

Cost arrays
-----------

.. code-block:: text

   u_cost_0: +5.54 mW (48% of its timed 11.63 mW), +260750 toggles (115% of the zero-delay ones).
     by function: flops 2.78, AND-OR 0.97, XOR/XNOR 0.93, NAND/NOR/AND/OR 0.52 mW
     stage maximum_2 <- half_1 + keep_halves[*].difference + keep_halves[*].row + keep_halves[*].sum + row_1:
       1.75 mW, depth 39 cells, 81% of the added toggles in cycles without capture
     stage keep_halves[*].sum + maximum_2 <- half_1 + keep_halves[*].row + row_1: 1.39 mW, 48% without capture
     stage keep_halves[*].difference + maximum_2 <- half_1 + keep_halves[*].row + row_1: 1.31 mW, 51% without capture
     origins: 208, the first 20 timed: median input skew 0.786 ns, latest input from u_cost_0.half_1 in 20,
       537 loads through 143 buffers and inverters, 15 deep

The column stage reads ``row_1`` and the kept rows through multiplexers selected by ``half_1``, which changes in 352 of 455 cycles and arrives through a tree 15 deep, up to 2 ns after the kept values. Behind it three carry chains run in series (pair sum, magnitude increment, compare), 31 to 39 cells deep. Its results are stored only in the cycles of odd rows, yet it works in every cycle, so half or more of its added toggles, and 81% of those in front of ``maximum_2``, fall in cycles in which nothing stores them. Half of the added power is in the flops of ``maximum_2`` and the kept magnitudes.

Clock gates and the clock tree
------------------------------

.. code-block:: text

   gate with pulses without new data         registers  pulses  without new data  branch mW
   u_cost_0.u_stage_4_gate.u_cell                   19     352               253      0.053
   u_ref_fwd.u_transport_gate.u_cell               261     418               209      1.397
   u_rot_fwd.u_stage_1_gate.u_cell                 211     418               209      0.538
   u_rot_bwd.u_stage_2_gate.u_cell                 152     418               209      0.410

   part                             cells  timed run
   behind gates                      1495     14.176
   feeding gates and ungated sinks     41      1.602
   feeding gates only                  27      0.427
   feeding ungated sinks only         282      4.871
   gates                               72      0.337

At W = 8 a reference row is read once and held for two cycles. The window's transport register and both rotator stages load again in the second cycle with the data they hold, so half their pulses bring nothing, which costs about 2.3 mW of clock-branch power in the two windows and rotators. The SATD register of each cost array loads in every valid cycle, though it changes only at a block's end or a slot's first and last row. Of the tree's 21.42 mW, 6.3 mW drive registers clocked in every cycle, 5.2 mW of them outside the datapath units: the sequencer's 319 tag registers, the skid buffers' 652 registers, the register file's 95 and the spare flops. The skid buffers' data registers load only with a beat (16 source beats, 2 descriptor beats and 256 refill beats an MB) and change in 6% of their cycles.

What follows
------------

Each finding leads to one change of release 2.0 (specification, Power revision): the column stage's operands split by row parity with a select copy per column, one select copy per interpolator column, clock gates on the skid buffers' entries, the transport and rotator stages loaded once per row, and the SATD register loaded only when it changes. Run R43 measures each on a routed trial.

Not analysed: only the first 20 origins of the interpolators and cost arrays per window were timed; arrival windows are static bounds at the typical corner, not per-event skews; the flops' clock-pin power can't be told apart from their data-pin power in the power tables; the SRAMs' 1% lower timed power is still unexplained. ``make glitch-causes-case`` cuts the zero-delay trace in half and the run fails on the cut line.
