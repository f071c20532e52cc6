R24: the new floorplan with ten-cut stacks, no hot-spot fix
===========================================================

The chosen floorplan of run R23 (one pin edge a channel, channel rows beyond 20 um blocked) was built to GDS with the rail via stacks of release 1.1 (10 cuts a level) and no hot-spot list, at eight threads, from the flow of commit ``85c9122`` with ``set rail_cuts 10`` in the grid script. Its sign-off power and IR run (``signoff run ... --only power,ir``, virus window) and ``make rail-current`` and ``make ir-maps`` on it give the figures from which the specification's section on rail via stacks derives the cut count.

.. code-block:: text

   global route: overflow 3 (Metal2 2, Metal4 1), none at a channel mouth
   rail_stack_current: VDD: 2315 stacks; largest 0.168 mA, 99th percentile 0.105 mA, median 0.032 mA
   rail_stack_current: VDD: 10 cuts a level: 8.40 ohm, 1.41 mV at the largest
   rail_stack_current: VSS: 2389 stacks; largest 0.175 mA, 99th percentile 0.106 mA, median 0.031 mA
   rail_stack_current: VSS: 10 cuts a level: 8.40 ohm, 1.47 mV at the largest
   ir_hotspots: 111 hot tiles (37 clock buffers, 37 dense logic, 34 regional, 3 strap gap)
   ir_hotspots: VDD: worst drop 13.010 mV (1.084 %)
   ir_hotspots: VSS: worst drop 13.031 mV (1.086 %)

The densest crossings lie in the channels' open rows, where the capture registers sit. 35 of the 111 hot tiles lie in a bank stack (the rule of ``make hotspot-reasons``), the highest of them 1.21 mV above the fit. The derivation in the specification takes these figures to 16 cuts a level on Via1 to Via4 and the 11 TopVia1 cuts that fit. It was built twice from the same commit, and both builds gave the same figures.
