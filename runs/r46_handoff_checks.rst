R46: grid current density, instance classes and worst paths of release 2.0
===========================================================================

Three checks were added for the hand-off of release 2.0 and run on its delivered layout, the build of the release run R45 (clean clone of ``eab7578``): the supply grid's current density against the kit's limits (``make grid-em``), the instance count by class (``make instance-classes``) and the worst timing paths (``make worst-paths``). Each runs in ``make signoff`` from release 2.1 on, and each has a bad input that must fail. No layout, RTL, constraint or limit changed.

Grid current density
--------------------

The router's grid analysis solved each rail of the changed layout at 1.25 times the timed virus power with glitches (170.73 mW, R45's timed virus power of 136.58 mW) and at one MB per 560 cycles (95.06 mW, the sustained MB's timed power for 455 cycles and the idle cycles' for 105, physical cells included), and wrote the current of every wire piece and via. ``scripts/grid_em.py`` found the shape under every piece (143,580 on VDD, 152,564 on VSS) and held it to the technology LEF's average current density. Its drop is 14.86 and 13.96 mV at the margin power, against 14.70 and 13.59 mV from the other solver of ``make timed-power``, which meshes the rails more finely.

.. list-table:: Worst piece of each layer at 1.25 times the timed virus power, and its ratio at one MB per 560 cycles
   :header-rows: 1

   * - layer
     - limit
     - worst piece, VDD
     - ratio
     - worst piece, VSS
     - ratio
     - ratio at the MB rate, VDD / VSS
   * - Metal1
     - 1 mA/um
     - 0.090 mA on a 0.44 um rail at (565, 934)
     - 0.204
     - 0.078 mA at (1,090, 507)
     - 0.177
     - 0.140 / 0.117
   * - Via1
     - 0.4 mA a cut
     - 16-cut stack at (418, 934)
     - 0.049
     - 16 cuts at (493, 937)
     - 0.040
     - 0.030 / 0.023
   * - Metal2, Metal3
     - 2 mA/um
     - 0.008 mA on a 0.29 um pad
     - 0.015
     - 0.008 mA
     - 0.015
     - 0.010 / 0.010
   * - Via2 to Via4
     - 0.4 mA a cut
     - 16 cuts at (568, 934)
     - 0.046
     - 16 cuts at (493, 937)
     - 0.040
     - 0.028 / 0.023
   * - Metal4
     - 2 mA/um
     - 0.178 mA on a 2.81 um SRAM pin at (264, 1,386)
     - 0.032
     - 0.269 mA at (1,690, 1,378)
     - 0.048
     - 0.018 / 0.026
   * - Metal5
     - 2 mA/um
     - 0.486 mA on a 2 um stripe over an SRAM at (722, 1,418)
     - 0.122
     - 0.549 mA at (1,697, 1,426)
     - 0.137
     - 0.068 / 0.074
   * - TopVia1
     - 1.4 mA a cut
     - 0.95 mA through 11 cuts at (718, 1,418)
     - 0.084
     - 1.18 mA at (1,693, 1,426)
     - 0.103
     - 0.046 / 0.055
   * - TopMetal1
     - 15 mA/um
     - 11.26 mA on a 10 um strap at (718, 1,418)
     - 0.075
     - 12.82 mA at (1,693, 1,426)
     - 0.085
     - 0.043 / 0.047
   * - TopVia2
     - 10 mA a cut
     - 11.26 mA through 15 cuts at (718, 1,443)
     - 0.093
     - 12.82 mA at (1,693, 1,434)
     - 0.106
     - 0.052 / 0.058
   * - TopMetal2
     - 16 mA/um
     - 21.45 mA on the 6 um north bar beside the middle tap
     - 0.223
     - 21.58 mA
     - 0.225
     - 0.128 / 0.128

Every piece stays under a quarter of its limit, so the grid is unchanged. The north bar beside the middle tap comes nearest, since that tap feeds the most current. Each tap, with the TopVia2 arrays that it feeds first (under it, or the nearest on each side along its bar, 15 cuts each):

.. list-table:: Taps at 1.25 times the timed virus power (one MB per 560 cycles in brackets)
   :header-rows: 1

   * - tap, x (um)
     - VDD current (mA)
     - its arrays, mA (worst cut ratio)
     - VSS current (mA)
     - its arrays, mA (worst cut ratio)
   * - 244
     - 25.87 (14.34)
     - 5.41 at 118, 10.62 at 268 (0.082)
     - 24.30 (13.46)
     - 9.91 at 193, 7.66 at 343 (0.081)
   * - 732
     - 26.24 (14.70)
     - 5.93 at 568, 11.26 at 718, 5.39 at 868 (0.093)
     - 24.55 (13.75)
     - 8.03 at 643, 9.15 at 793 (0.071)
   * - 1,220
     - 41.40 (23.55)
     - 7.22 at 1,168, 11.23 at 1,213, 5.62 at 1,318 (0.090)
     - 41.86 (23.82)
     - 10.85 at 1,198, 11.08 at 1,243 (0.090)
   * - 1,709
     - 25.10 (13.83)
     - 6.58 at 1,618, 8.74 at 1,768 (0.068)
     - 28.01 (15.43)
     - 12.82 at 1,693, 6.24 at 1,843 (0.106)
   * - 2,197
     - 23.68 (12.80)
     - 6.31 at 2,068, 10.35 at 2,218 (0.080)
     - 23.56 (12.76)
     - 9.38 at 2,143, 6.77 at 2,293 (0.077)
   * - sum
     - 142.28 (79.22)
     -
     - 142.28 (79.22)
     -

The taps' sum equals the instances' current (142.28 mA at 1.2 V) within 0.01%, as the script requires within 2%. The middle tap takes 29% of its rail's current, because an array lies under it and the bar carries current from both sides. The SRAMs draw 1.03 mA (current-MB memories) to 5.39 mA (window banks) on each rail at the margin power. Their Metal4 pins are reached by 292 to 589 arrays of 24 Via4 cuts each, which also pass strap current from one Metal5 stripe to the next, so the arrays on one SRAM carry 2.2 to 34.5 mA in all. The worst cut on any SRAM's arrays is at 0.103 of the limit (``u_ref_bwd.u_bank_3``, VSS) and the worst pin piece at 0.048.

``make grid-em-cases`` runs the check on a small grid of one tap, one array and two straps: the good case passes, and a case with currents over the limit, a piece beyond its shape, a damaged line and a missing shapes file each fail. The kit gives no RMS or peak limit for signal wires, so the signal and clock nets' current density is not checked.

Instance classes
----------------

``make instance-classes`` reads the synthesized netlist and the DEF of each stage and puts every instance into one class by its master and the flow's instance name. The counts match the flow's own reports and the synthesis counts file.

.. list-table:: Instances by class
   :header-rows: 1

   * - class
     - synthesized
     - placed
     - final (base and change)
   * - logic, registers and clock gates from synthesis
     - 55,092
     - 54,240
     - 54,075
   * - buffers and tie cells from synthesis (removed before placement)
     - 1,387
     - 0
     - 0
   * - tie cells of the flow, one per tied pin
     - 0
     - 2,084
     - 2,084
   * - port and scan-port buffers
     - 0
     - 495
     - 579
   * - clock trunk, clock tree and SRAM clock delay cells
     - 0
     - 0
     - 1,893
   * - hold buffers
     - 0
     - 0
     - 4,941
   * - repair buffers (rebuffering, slew, load and fanout)
     - 0
     - 8,440
     - 8,654
   * - spare cells and their tie cells
     - 0
     - 800
     - 800
   * - antenna diodes
     - 0
     - 0
     - 163
   * - standard cells
     - 56,479
     - 66,059
     - 73,189
   * - SRAMs
     - 10
     - 10
     - 10
   * - decap and filler cells
     - 0
     - 0
     - 82,087 and 27,258

The README's 73,189 is sign-off's placement figure, read on the final base layout, which equals the flow's final standard-cell count: it includes the clock tree, hold buffers and antenna diodes, which come after placement. The placed layout holds 66,059. The flow removed 2,404 synthesized cells (1,385 buffers, 2 tie cells and 1,017 inverters) and added 19,114. Of the repair buffers, about 2,000 build the reset trees to the 9,505 flip-flops at the fanout limit of 8 and about 1,900 the scan-enable tree. Half of the hold buffers (2,439) lie on scan paths between neighbouring flip-flops and 799 at SRAM inputs, and 2,056 of the tie cells hold SRAM inputs (the BIST inputs low, the bit masks and delay pins high). The specification (Instance count) compares the requirements' 32,000 with the synthesized standard cells, 56,479 or 1.76 times. In the README, release 1.5's synthesized count was given as 57,703, which includes the ten SRAMs; on the same basis as 56,479 it is 57,693.

Worst paths
-----------

``make worst-paths`` timed the delivered layout with the kit's Liberty, sign-off's parasitics of each corner and each mode's constraints, with 5% OCV, propagated clocks and pessimism removal, and split each path. The worst slacks and paths equal sign-off's (+0.234767, +0.133475 and +0.133470 ns, in the same order in its reports). Depth counts the cells from the launch register to the end point, clock tree excluded; skew is the capture clock's arrival less the launch clock's plus the pessimism removed.

.. list-table:: Five worst setup paths, func, slow corner (ns)
   :header-rows: 1

   * - slack
     - start point
     - end point
     - depth
     - cell
     - wire
     - skew
     - uncertainty
     - setup
   * - +0.235
     - ``u_interp_fwd.fy_1[0]``
     - ``u_interp_fwd.intermediate_2[29]``
     - 26
     - 6.387
     - 0.051
     - -0.036
     - 0.220
     - 0.361
   * - +0.255
     - the same
     - ``intermediate_2[26]``
     - 26
     - 6.340
     - 0.052
     - -0.060
     - 0.220
     - 0.362
   * - +0.263
     - the same
     - ``intermediate_2[31]``
     - 26
     - 6.349
     - 0.052
     - -0.036
     - 0.220
     - 0.370
   * - +0.271
     - the same
     - ``intermediate_2[30]``
     - 26
     - 6.341
     - 0.052
     - -0.036
     - 0.220
     - 0.370
   * - +0.276
     - the same
     - ``intermediate_2[33]``
     - 26
     - 6.340
     - 0.052
     - -0.037
     - 0.220
     - 0.365

.. list-table:: Three worst hold paths at the fast corner in each mode (ns)
   :header-rows: 1

   * - mode
     - slack
     - start point
     - end point
     - depth
     - cell
     - wire
     - skew
     - uncertainty
     - hold
   * - func
     - +0.133
     - ``u_source.wdata[94]``
     - ``u_source.u_cur_right.u_macro/A_DIN[30]``
     - 4
     - 0.573
     - 0.033
     - +0.069
     - 0.050
     - 0.353
   * - func
     - +0.135
     - ``u_source.wdata[101]``
     - ``u_cur_right.u_macro/A_DIN[37]``
     - 2
     - 0.521
     - 0.038
     - +0.072
     - 0.050
     - 0.302
   * - func
     - +0.141
     - ``u_source.wdata[38]``
     - ``u_cur_left.u_macro/A_DIN[38]``
     - 4
     - 0.624
     - 0.042
     - +0.084
     - 0.050
     - 0.391
   * - shift
     - +0.133
     - ``u_source.wdata[94]``
     - ``u_cur_right.u_macro/A_DIN[30]``
     - 4
     - 0.573
     - 0.033
     - +0.069
     - 0.050
     - 0.353
   * - shift
     - +0.135
     - port ``apb_paddr[10]``
     - ``u_apb.address_hold[8]``
     - 3
     - 0.182
     - 0.005
     - +0.098
     - 0.050
     - -0.095
   * - shift
     - +0.135
     - ``u_source.wdata[101]``
     - ``u_cur_right.u_macro/A_DIN[37]``
     - 2
     - 0.521
     - 0.038
     - +0.072
     - 0.050
     - 0.302

All five setup paths run inside the forward interpolator from the stage-1 register ``fy_1[0]`` to column 2 of stage 2, through the vertical shift, rounding and sum. The hold paths end at write-data pins of the current-MB SRAMs, whose hold time at the fast corner is 0.30 to 0.39 ns, and in scan shift one ends at an APB address register, from its port.

Release 1.5's delivered layout was timed by the same script from its development build, whose change DEF has R41's digest: +0.532 ns, as recorded. Its worst path also lies in ``u_interp_fwd``, but at another end point:

.. list-table:: Worst setup path, release 1.5 against release 2.0 (ns)
   :header-rows: 1

   * -
     - release 1.5
     - release 2.0
   * - slack
     - +0.532
     - +0.235
   * - path
     - ``intermediate_2[68]`` to ``main_3[95]`` (stage 2 to 3)
     - ``fy_1[0]`` to ``intermediate_2[29]`` (stage 1 to 2)
   * - depth
     - 22
     - 26
   * - cell and wire delay
     - 6.074 and 0.085
     - 6.387 and 0.051
   * - skew and setup time
     - -0.038 and 0.342
     - -0.036 and 0.361
   * - long nets on the path
     - 871 um (182 fF) from an X1 register
     - 522 um (90 fF) and 407 um (77 fF) from two ``sg13g2_o21ai_1``
   * - the other release's end point
     - +1.168 at ``intermediate_2[29]``
     - +1.071 at ``main_3[95]``

The RTL between ``fy_1`` and ``intermediate_2`` and the stage clock gates are the same in both releases (the power revision changed only the half select ahead of stage 1), and the skew is the same, so the slack moved with the new placement. In release 2.0 column 2's stage-1 to stage-2 logic lies on both sides of the current-MB SRAM ``u_source.u_cur_left``: the start register and the path's first 6 and last 8 cells north of it, the 12 cells between south of it. Two nets driven by ``sg13g2_o21ai_1``, the kit's only size of that cell, run round the SRAM's west end and take 2.25 ns of the 6.44 ns data path. Their slews (1.36 and 0.90 ns) are under the Liberty limit, and the routed repair, with a setup margin of 0.02 ns, has no cause to touch a path with positive slack. Release 1.5's worst path had the same fault once, a register south of the same SRAM driving a load north of it. The change ``DIRECT_OFF`` took 33 ps of the loss (+0.268 ns on the base): a net that its route moved couples 3.6 fF onto the second long net.

For more margin, the first thing to try is a buffer at each of the two long nets' drivers, which the routed repair inserts by itself once its setup margin exceeds these paths' slack (0.5 ns in place of 0.02 ns), and next a placement region or soft blockage that keeps the interpolators' cells off the south side of the current-MB row, as the floorplan intends. Both change base layers, so they belong to a new base, not to a metal-only change. Neither was timed.

``make worst-paths-case`` shows that a report with one path line damaged stops the split. Not looked at: which part of the power revision moved column 2's cells across the SRAM, the worst path with the metal fill (whose bound gives +0.088 ns), scan-shift setup and the typical corner. The wire lengths and the coupling above come from the DEF and the two SPEFs by a scratch script, not a project command.
