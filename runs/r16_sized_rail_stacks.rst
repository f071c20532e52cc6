R16: the grid with rail via stacks sized to their current
========================================================

Commit ``12ad178`` changes the core grid: 10 cuts a level in each rail via stack instead of 24, no core Metal5 straps, a strap of the missing rail in each stack corridor, the first strap VSS, and hot-spot pairs that run to the core boundary. The global-routing adjustments became 0.5, 0.15, 0.1 and 0.1 on Metal2 to Metal5 (commit ``4be695d``). With the first round's hot-spot list, the flow ran to GDS, and sign-off's power, IR, slack and electrical checks read the result.

Rail via stacks
---------------

The release 1.0 IR run (R15) gives the current of each rail crossing, by the rail stack current report (``make rail-current``):

.. code-block:: text

   rail_stack_current: VDD: 29140 Metal1-Metal2 cuts in 3276 stacks; largest 0.164 mA, 99th percentile 0.105 mA, median 0.021 mA
   rail_stack_current: VSS: 28923 Metal1-Metal2 cuts in 3316 stacks; largest 0.179 mA, 99th percentile 0.102 mA, median 0.021 mA
   rail_stack_current: VSS: 10 cuts a level: 8.40 ohm, 1.50 mV at the largest, 0.17 mV at the median
   rail_stack_current: VSS: 24 cuts a level: 3.50 ohm, 0.63 mV at the largest, 0.07 mV at the median

The specification's power grid section derives 10 cuts from these figures. On the new layout the largest crossing carries 0.182 mA on VDD and 0.157 mA on VSS (1.53 and 1.32 mV at 10 cuts).

.. list-table:: Grid
   :header-rows: 1

   * - 
     - release 1.0
     - R16
   * - rail via stacks (floorplan DEF)
     - 5,317, 24 cuts on Via1 to Via4, 11 on TopVia1
     - 5,764, 10 cuts on each level
   * - core Metal5 straps
     - 1.4 um at 75.6 um
     - none
   * - pieces cut off from their net at the floorplan stage
     - 50 (24 VDD, 26 VSS)
     - 0
   * - worst drop at virus power, VDD / VSS
     - 11.96 mV (0.997%) / 10.98 mV (0.915%)
     - 10.82 mV (0.902%) / 10.71 mV (0.892%)

The global router's resources per layer, with every adjustment at 0 so that only the grid and the SRAMs take tracks, on each layout's tree stage:

.. list-table:: Global-routing resources (tracks over all gcell edges), adjustments 0
   :header-rows: 1

   * - layer
     - release 1.0
     - R16
     - change
   * - Metal2
     - 656,375
     - 718,812
     - +9.5%
   * - Metal3
     - 863,629
     - 867,658
     - +0.5%
   * - Metal4
     - 652,923
     - 827,840
     - +26.8%
   * - Metal5
     - 1,000,671
     - 1,032,320
     - +3.2%

Metal2 and Metal4 gain most, since a ten-cut pad leaves 6 um of each strap's width free, and Metal4 also loses the Metal5 straps' via pads. The horizontal layers change little: a stack takes one Metal3 track and two Metal5 tracks in its gcell row whatever its cut count.

Overflow
--------

With the flow's adjustments, global routing left 266 overflowed tracks (Metal3 141, Metal5 117), almost all in the east stack's upper channel at its spine mouth:

.. code-block:: text

   Metal3          713889        155242           21.75%             3 /  0 / 141
   Metal5          899757        175943           19.55%             2 /  0 / 117
   [INFO GRT-9011] Tightest area (1569.6, 1252.8) (1598.4, 1281.6) um: 130% of what detailed routing can fill

The same global routing on this placement and on release 1.0's gives:

.. list-table:: Global-route overflow (tracks)
   :header-rows: 1

   * - adjustments Metal2 to Metal5
     - release 1.0 placement
     - R16 placement
   * - 0, 0, 0, 0
     - 0
     - 13
   * - 0.5, 0.1, 0, 0 (release 1.0)
     - 6
     - 74
   * - 0.5, 0.15, 0.1, 0.1
     - 92
     - 246

The cause is the demand at the channel mouths, not the grid. 263 nets cross the line x = 1,600 um inside that channel on Metal3 and Metal5, against about 34 horizontal tracks per 7.2 um gcell row on the two layers, so about 283 over the 60 um channel before any adjustment, and 3 fewer a gcell row where a strap's stacks stand. The east channels carry 220 to 265 nets at their mouths in every layout built, the west ones 125 to 250. Of the 263, 163 join cells in the spine to cells in the channel (the capture and transport registers, the backward rotator's cells and their repeaters) and 90 join cells that both lie in the channel. The detailed router still finished with no violation.

Timing and checks
-----------------

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: refill_bwd_valid
   PASS  slack        42 of 42 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   figures: power_mw=130.64 period_ns=7.29 setup_slack_ns=0.59594 hold_slack_ns=0.063163

Setup is +0.596 / +1.853 / +2.433 ns in functional mode (slow, typical, fast), hold +0.423 / +0.220 / +0.116 ns, and shift hold +0.256 / +0.134 / +0.063 ns. The routed-layout repair had removed the buffer behind ``refill_bwd_valid`` while it rebuilt the logic behind it; commit ``4d614b2`` holds each port's buffer through that repair.

Hot spots, second round
-----------------------

The corrected finder marks 131 tiles on this layout (``flow/hotspots_round2.tsv``). 92 lie in the bank channels (29 clock buffers, 58 dense logic, 5 regional), and 39 outside: the south-west strip under the west stack's span (x 500 to 900 um, y 0 to 150 um, the forward refill and source skid buffers) and the forward interpolator at x 350 to 600 um, y 400 to 600 um. Against release 1.0, the drop of the channel tiles rose by up to 1.0 mV, where the densest crossings now have ten cuts, while the mean tile drop fell by 0.9 mV on VDD and 0.25 mV on VSS.
