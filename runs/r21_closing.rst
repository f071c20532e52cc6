R21: the third hot-spot round, the closing run of release 1.1
=============================================================

The 101 tiles of run R20 became the third list (``flow/hotspots_round3.tsv``). A pair now also goes under a stack where the tile reaches below the stack's halo, not only where it lies wholly south of it, so the rows just below both stacks got short pairs: nine pairs in all, among them x = 1,042.66 and 1,117.66 um full height in the spine's south, 142.66 um under the west stack and six under the east stack from x = 1,642.66 to 2,017.66 um, each ending at y = 808.7 um. The clock buffers of the 77 clock-buffer entries of the three lists are spread (216 buffers). The flow ran to GDS and the whole sign-off run read the result and renewed ``runs/signoff.csv`` (``--record``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF PASS abakan_fme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Global routing left 181 overflowed tracks (Metal3 96, Metal5 75, Metal2 10), 159 of them at the spine mouths of the east stack's channels; detailed routing ended with no violation. The floorplan stage reported no supply part cut off from its net (release 1.0: 50) and placed 13,187 decap cells (10,396 ``sg13g2_decap_4`` and 2,791 ``sg13g2_decap_8``, about 0.29 nF).

.. image:: ../doc/images/abakan_fme_overflow_release11.png
   :width: 640

Per round
---------

.. list-table:: Hot tiles, drop and timing per round (slow-corner setup, worst hold over every mode and corner, sign-off's clock figures at the slow corner)
   :header-rows: 1

   * - layout
     - hot tiles
     - worst drop VDD / VSS (mV)
     - setup / hold (ns)
     - insertion / skew (ns)
     - overflow
   * - R11, before the fixes
     - 30 (first finder), 36 (corrected)
     - 12.88 / 12.48
     - +0.570 / +0.027
     - 2.05 / 0.28
     - 0
   * - release 1.0 (R12), first round
     - 32
     - 11.96 / 10.98
     - +0.632 / +0.036
     - 2.00 / 0.23
     - 8
   * - R16, new grid, first round
     - 131
     - 10.82 / 10.71
     - +0.596 / +0.063
     - not run
     - 266
   * - R18, second round
     - 110
     - 10.16 / 9.66
     - +0.470 / +0.080
     - not run
     - 224
   * - R20, second round, decap cells
     - 101
     - 10.05 / 9.63
     - +0.391 / +0.043
     - 2.17 / 0.34
     - 259
   * - R21, third round (release 1.1)
     - 129
     - 9.66 / 8.94
     - +0.424 / +0.065
     - 2.09 / 0.23
     - 181

Each round lowered every tile of its own list: the first round's tiles by 0.20 to 4.07 mV from R11 to R21 (median 3.38), the second round's by 0.01 to 1.43 mV, and the third round's by 0.01 to 1.66 mV (median 0.39) from R20 to R21. The finder's criterion is relative, so as the drop in the south and the spine falls the channel rows stand further above the fit, and the list does not shrink with the drop. The final drop maps of R11, release 1.0 and this layout are drawn on one scale with the taps marked (``doc/images/abakan_fme_ir_before.png``, ``abakan_fme_ir_after.png`` and ``abakan_fme_ir_release11.png``).

Hot tiles left
--------------

.. list-table::
   :header-rows: 1

   * - where
     - tiles
     - cause
     - why no local fix applies
   * - bank channels
     - 98 (35 clock buffers, 63 dense logic)
     - the channels' capture and transport registers and their clock leaves, at 1.5 to 4.6 times the mean density
     - a pair would cross the channels of its stack and drop via stacks in every channel row; more cuts would widen the pads across the vertical tracks to the banks' pins; the clock buffers are already spread
   * - rows just below the stacks, y = 800 to 850 um
     - 19
     - the window registers under the lowest banks, fed by the straps that cross the stacks
     - the short pairs end 10 um below the halo, and the rows above that end lie between the pairs' ends and the banks; a pair that went further would enter the lower channel
   * - beside the east stack at y = 1,150 um, and under the west stack at y = 750 um
     - 4 (clock buffers)
     - clock leaves
     - the tiles beside the east stack already have a pair (x = 1,492.66 um) and spread clock buffers; the two under the west stack (x = 300 to 400 um) are new in this list and would take a short pair in a fourth round, which was not made
   * - spine, by density only
     - 8
     - logic and clock leaves of the interpolators, the averager, a cost array and the source at 3.5 to 3.6 times the mean density
     - their drop lies at or below the fit (0.13 mV above at most), so there is no drop to clear

Setup is +0.424 / +1.826 / +2.423 ns in functional mode (slow, typical, fast), hold +0.319 / +0.213 / +0.120 ns, shift setup +25.94 ns and shift hold +0.217 / +0.119 / +0.065 ns. The clock arrives 2.09 ns after the pin with 0.23 ns of skew, and the port registers lie within 0.15 ns of each other. Power on the virus is 130.3 mW; the worst drop is 9.66 mV (0.805%) on VDD and 8.94 mV (0.745%) on VSS. The densest rail crossing carries 0.177 mA on VDD and 0.162 mA on VSS, 1.49 and 1.36 mV across a ten-cut stack.
