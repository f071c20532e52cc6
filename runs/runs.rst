Runs
====

One row for each run that decided something. WNS, TNS and hold are the slow-corner setup and the worst hold slack, in ns; overflow is the global router's; area is the standard-cell area in mm2. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - R01 first synthesis, W = 16
     - 92bfba2
     - synthesis
     - -1.56 (ideal, before repair)
     - -
     - -
     - -
     - -
     - 1.282
     - `r01_first_synthesis`_
   * - R02 first synthesis, W = 8
     - fe6458c
     - synthesis
     - -0.94 (ideal, before repair)
     - -
     - -
     - -
     - -
     - 0.911
     - `r01_first_synthesis`_
   * - R03 trial placement, W = 16
     - 92bfba2
     - detailed placement
     - -
     - -58.6, then -3.0 with the reset trees rebuilt
     - -
     - -
     - -
     - -
     - `r03_placement`_
   * - R04 placement, W = 8
     - fe6458c
     - detailed placement
     - -0.03
     - -0.03
     - -0.56
     - 0.10 (placer estimate)
     - -
     - 1.14 (from the 58.9% utilization)
     - `r03_placement`_
   * - R05 bench on the first complete RTL
     - fe6458c
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - `r05_row_load`_

   * - R06 first full sign-off
     - fe6458c
     - GDS, full sign-off
     - +0.044
     - 0
     - +0.027
     - 0
     - 32
     - 1.189
     - `r06_first_signoff`_
   * - R07 virus windows and sustained power
     - fe6458c
     - power on the R06 layout
     - -
     - -
     - -
     - -
     - -
     - -
     - `r07_power_windows`_
   * - R08 frozen RTL, full sign-off
     - fcffd8e (flow at 882cbb7)
     - GDS, full sign-off
     - +0.557
     - 0
     - +0.019
     - about 3,700 at global route
     - 0
     - 1.201
     - `r08_frozen_signoff`_
   * - R09 channel-mouth trials (21 global routes)
     - fcffd8e (flow at 8d11382 to d8cf44c)
     - global route; two routed
     - +0.3 to +0.7 (global route)
     - -
     - -
     - 4,478 down to 124
     - 0 (4 power-via faults at a 50 um corridor)
     - -
     - `r09_channel_mouths`_
   * - R10 corridor floorplan, full sign-off
     - fcffd8e (flow at bbc1564)
     - GDS, full sign-off
     - +0.595
     - 0
     - +0.023
     - 103
     - 0
     - 1.204
     - `r10_corridor_signoff`_
   * - R11 before the hot-spot fixes
     - fcffd8e (flow at f22eb60)
     - GDS, power, IR, slack, clocks
     - +0.570
     - 0
     - +0.027
     - 0
     - 0 (router)
     - -
     - `r11_before_hotspots`_
   * - R12 closing run, with the hot-spot fixes
     - fcffd8e (flow at a860532)
     - GDS, full sign-off, SIGNOFF PASS
     - +0.632
     - 0
     - +0.036
     - 8
     - 0
     - 1.190
     - `r12_closing`_
   * - R13 unit power and virus activity
     - fcffd8e
     - power on the R12 layout, bench
     - -
     - -
     - -
     - -
     - -
     - -
     - `r13_virus_units`_
   * - R14 release 1.0, clean clone
     - fcffd8e (flow at d0af52c)
     - make signoff, release run, SIGNOFF PASS
     - +0.632
     - 0
     - +0.036
     - 8
     - 0
     - 1.190
     - `r14_release`_
   * - R15 release 1.0 and the layout without hot-spot fixes, rebuilt; hot-spot fit corrected
     - fcffd8e (flow at d0af52c)
     - GDS, sign-off power and IR
     - -
     - -
     - -
     - 8
     - -
     - 1.190
     - `r15_rebuild_and_finder`_
   * - R16 rail via stacks of 10 cuts, no core Metal5 straps, corridor straps
     - fcffd8e (flow at 12ad178)
     - GDS, sign-off power, IR, slack, electrical (port buffer failed)
     - +0.596
     - 0
     - +0.063
     - 266
     - -
     - -
     - `r16_sized_rail_stacks`_
   * - R17 channel trials: wider channels, blocked channel middles
     - fcffd8e
     - GDS for each trial
     - -
     - -
     - -
     - 83 to 679
     - -
     - -
     - `r17_channel_trials`_
   * - R18 second hot-spot round
     - fcffd8e (flow at c6af1ed)
     - GDS, sign-off power, IR, slack, electrical (port buffer failed)
     - +0.470
     - 0
     - +0.080
     - 224
     - -
     - -
     - `r18_second_hotspot_round`_
   * - R19 decap cells in the fill
     - fcffd8e
     - GDS, sign-off DRC and LVS
     - -
     - -
     - -
     - 141
     - 0
     - -
     - `r19_decap_trial`_
   * - R20 second round with decap cells; port buffers restored
     - fcffd8e (flow at 3ecba59)
     - GDS, whole sign-off run, SIGNOFF PASS
     - +0.391
     - 0
     - +0.043
     - 259
     - 0
     - 1.200
     - `r20_decap_and_port_buffers`_
   * - R21 third hot-spot round, closing run of release 1.1
     - fcffd8e
     - GDS, whole sign-off run with --record, SIGNOFF PASS
     - +0.424
     - 0
     - +0.065
     - 181
     - 0
     - 1.213
     - `r21_closing`_
   * - R22 release 1.1, clean clone
     - fcffd8e (flow at 7d2758f)
     - make signoff, release run, SIGNOFF PASS
     - +0.424
     - 0
     - +0.065
     - 181
     - 0
     - 1.213
     - `r22_release`_
   * - R23 floorplan trials, one bank pin edge a channel
     - fcffd8e (flow at d1099ae)
     - global route, eight threads
     - -
     - -
     - -
     - 0 to 504; chosen trial 3
     - -
     - -
     - `r23_floorplan_trials`_
   * - R24 chosen floorplan with ten-cut stacks, no fix
     - fcffd8e (flow at 85c9122, 10 cuts)
     - GDS, sign-off power and IR
     - +0.046 (ECO stage)
     - -
     - +0.155 (ECO stage)
     - 3
     - -
     - -
     - `r24_ten_cut_layout`_
   * - R25 hot-spot rounds 0 to 3, rst_n bounded at the core clock
     - fcffd8e (flow at 4243338 to 73f81fc)
     - GDS of each round; sign-off slack on round 2, FAIL
     - -0.022 (round 2)
     - -0.022
     - +0.034 (round 2)
     - 4, 8, 6, 17
     - -
     - -
     - `r25_rounds_core_clock_reset`_
   * - R26 hot-spot rounds 0 to 2 with the reset bound
     - fcffd8e (flow at 308db8d)
     - GDS of each round; sign-off slack on round 2
     - +0.191 (round 2)
     - 0
     - +0.103 (round 2)
     - 3, 11, 43
     - -
     - -
     - `r26_rounds_reset_bound`_
   * - R27 hot-spot rounds of release 1.2
     - fcffd8e (flow at 834cb69)
     - GDS of each round, sign-off power and IR
     - +0.597 (final, ECO stage)
     - -
     - +0.151 (final, ECO stage)
     - 3, 2, 6
     - -
     - -
     - `r27_final_rounds`_
   * - R28 closing run of release 1.2
     - fcffd8e (flow at 834cb69)
     - GDS, whole sign-off run with --record, SIGNOFF PASS
     - +0.658
     - 0
     - +0.104
     - 6
     - 0
     - 1.195
     - `r28_closing`_
   * - R29 release 1.2, clean clone
     - fcffd8e (flow at e1f2e00)
     - make signoff, release run, SIGNOFF PASS
     - +0.658
     - 0
     - +0.104
     - 6
     - 0
     - 1.195
     - `r29_release`_
   * - R30 spare cells in the base, round 0
     - fcffd8e (flow at 003c2a7)
     - GDS, sign-off power and IR
     - +0.668 (flow)
     - -
     - +0.159 (flow)
     - 3
     - 0
     - -
     - `r30_spare_cells`_
   * - R31 metal-only change on the round-0 trial base
     - fcffd8e + eco patch (flow at 7051d34)
     - GDS of the change, sign-off without project checks, SIGNOFF PARTIAL (28 passed)
     - +0.813
     - 0
     - +0.125
     - -
     - 0
     - -
     - `r31_change_trial`_
   * - R32 hot-spot rounds with spares
     - fcffd8e (flow at 71a568f)
     - GDS of rounds 0, 1 and final, sign-off power and IR
     - +0.493 (flow)
     - -
     - +0.153 (flow)
     - 4
     - 0
     - -
     - `r32_rounds_with_spares`_
   * - R32a third-round trial
     - fcffd8e (flow at 71a568f + list 3)
     - GDS, sign-off power and IR
     - +0.404 (flow)
     - -
     - +0.162 (flow)
     - 10
     - 0
     - -
     - `r32_rounds_with_spares`_
   * - R33 closing run of release 1.3
     - fcffd8e (flow at 71a568f)
     - GDS, whole sign-off run with --record, SIGNOFF PASS
     - +0.532
     - 0
     - +0.069
     - 4
     - 0
     - 1.216
     - `r33_closing_13`_
   * - R35 change of release 1.4 and its closing run
     - fcffd8e + eco patch (flow at 13395be)
     - GDS of the change, whole sign-off run with --record, SIGNOFF PASS
     - +0.532
     - 0
     - +0.069
     - 4 (base)
     - 0
     - 1.216
     - `r35_closing_14`_
   * - R34 release 1.3, clean clone
     - fcffd8e (flow at 13395be)
     - make signoff, release run, SIGNOFF PASS
     - +0.532
     - 0
     - +0.069
     - 4
     - 0
     - 1.216
     - `r34_release_13`_
   * - R36 release 1.4, clean clone
     - fcffd8e + eco patch (flow at 9485abe)
     - make signoff with the change, both release runs, SIGNOFF PASS
     - +0.532
     - 0
     - +0.069
     - 4 (base)
     - 0
     - 1.216
     - `r36_release_14`_
   * - R37 the kit's whole rule deck on release 1.4
     - fcffd8e + eco patch (flow at 9485abe)
     - DRC with the extra rules and the density rules: main and extra rules clean, 12 density rules failed
     - -
     - -
     - -
     - 4 (base)
     - main and extra 0; density 74 items in 12 rules
     - 1.216
     - `r37_full_rule_deck`_
   * - R38 closing run of release 1.5, with metal fill
     - fcffd8e + eco patch (flow at 474f6a0)
     - filled GDS, whole sign-off run with the extra rules and --record, SIGNOFF PASS; density configuration
     - +0.532
     - 0
     - +0.069
     - 4 (base)
     - main and extra 0; density 1 (AFil.g)
     - 1.216
     - `r38_closing_15`_
   * - R39 bound of the metal fill
     - fcffd8e + eco patch (flow at 474f6a0)
     - grounded-fill extraction, timing, power and drop
     - +0.435
     - 0
     - +0.025
     - -
     - -
     - 1.216
     - `r39_fill_bound`_
   * - R40 power with glitches
     - fcffd8e + eco patch (flow at 9485abe)
     - timed gate-level runs, power and drop
     - -
     - -
     - -
     - -
     - -
     - 1.216
     - `r40_timed_power`_
   * - R41 release 1.5, clean clone
     - fcffd8e + eco patch (flow at dfc94a1, hand-off and timed power at bafaa28)
     - make signoff with the fill, both release runs, SIGNOFF PASS
     - +0.532
     - 0
     - +0.069
     - 4 (base)
     - main and extra 0; density 1 (AFil.g)
     - 1.216
     - `r41_release_15`_
   * - R42 causes of the glitch and clock power
     - fcffd8e + eco patch (R40's runs)
     - trace comparison, arrival windows, clock-gate pulses and tree split
     - -
     - -
     - -
     - -
     - -
     - 1.216
     - `r42_glitch_causes`_
   * - R43 routed trials of the power revision
     - fcffd8e to ec68c01, trial by trial
     - six routed trials, timed power of one sustained MB
     - +0.19 to +0.70 (flow estimate)
     - -
     - +0.34 to +0.38 (flow estimate)
     - 4 (T2, T3, T5)
     - -
     - 1.199 to 1.219
     - `r43_power_trials`_
   * - R44 new base and closing runs of release 2.0
     - ec68c01 (flow at 90ae65a)
     - hot-spot rounds, final base, change and fill, closing runs with --record, SIGNOFF PASS on the base
     - +0.235
     - 0
     - +0.133
     - 4 tracks on 3 edges
     - 0
     - 1.219
     - `r44_closing_20`_
   * - R45 release 2.0, clean clone
     - ec68c01 (flow at eab7578)
     - make signoff (50 passed, 4 failed: two pending rows, and the change's verdict killed for memory with the step after it, both run again and passed); both release runs SIGNOFF PASS
     - +0.235
     - 0
     - +0.133
     - 4 tracks on 3 edges
     - 0 (main, extra and density rules)
     - 1.219
     - `r45_release_20`_
   * - R46 grid current density, instance classes and worst paths of release 2.0
     - ec68c01 (layout of R45)
     - analysis of R45's delivered layout: every grid piece at most 0.225 of its current limit, instances by class, worst paths against release 1.5
     - +0.235
     - 0
     - +0.133
     - 4 tracks on 3 edges
     - -
     - 1.219
     - `r46_handoff_checks`_
   * - R47 release 2.1, clean clone
     - ec68c01 (flow at cf8c7fd)
     - make signoff in one pass alone on the machine (58 passed, 2 failed: the two pending rows); both release runs SIGNOFF PASS
     - +0.235
     - 0
     - +0.133
     - 4 tracks on 3 edges
     - 0 (main, extra and density rules)
     - 1.219
     - `r47_release_21`_
   * - R48 placement trials for the interpolators, repair margins
     - ec68c01
     - eleven routed trials; a partial blockage over the south-west band, removed after global placement, with the interpolator stragglers moved north, kept
     - +0.926 (routed-layout ECO's reading of the kept trial; release 2.0's base +0.182)
     - 0
     - +0.158
     - 4 to 13 edges, one track each
     - -
     - -
     - `r48_interpolator_placement`_
   * - R49 release 2.2 closing runs
     - ec68c01
     - new base with rounds, change and fill; base SIGNOFF PASS 29 (record), change 30 of 30 with drc apart 3 of 3
     - +0.767 (change +0.761)
     - 0
     - +0.098
     - 11 tracks on 10 edges
     - 0 (main, extra and density rules)
     - 1.214
     - `r49_closing_22`_
   * - R50 release 2.2, clean clone
     - ec68c01 (flow at 68743a2)
     - make signoff in one pass (60 passed, 3 failed: the two pending rows and the instance classes, fixed in 0b3e896); both release runs SIGNOFF PASS
     - +0.761
     - 0
     - +0.098
     - 11 tracks on 10 edges
     - 0 (main, extra and density rules)
     - 1.214
     - `r50_release_22`_
   * - R51 release 2.3, supply taps, new base and closing runs
     - ec68c01
     - taps alternating and reaching the die edge; hot-spot lists made again; new base with change and fill; base SIGNOFF PASS 29 (record), change 30 of 30 with drc apart 3 of 3
     - +0.825 (change +0.825)
     - 0
     - +0.105
     - 11 tracks on 9 edges
     - 0 (main, extra and density rules)
     - 1.214
     - `r51_supply_taps`_
   * - R52 release 2.3, clean clone
     - ec68c01 (flow at e91dfbb)
     - make signoff in one pass (62 passed, 2 failed: the two pending rows); both release runs SIGNOFF PASS
     - +0.825
     - 0
     - +0.107
     - 11 tracks on 9 edges
     - 0 (main, extra and density rules)
     - 1.214
     - `r52_release_23`_
   * - R53 release 2.4, north bars 5 um apart, new base and closing runs
     - ec68c01
     - bars 5 um apart (kit rule TM2.bR, 0 markers, release 2.3 had 6); hot-spot lists made again; new base with change and fill; base SIGNOFF PASS 29 (record), change 30 of 30 (record, drc in R54)
     - +0.893 (change +0.893)
     - 0
     - +0.097
     - 4 tracks on 4 edges
     - 0 (TM2.bR, own check)
     - 1.210
     - `r53_bar_spacing`_
   * - R54 release 2.4, clean clone
     - ec68c01 (flow at fe57b0a, records at b5fbe6d)
     - make signoff in one pass (65 passed, 2 failed: the two pending rows); both release runs SIGNOFF PASS
     - +0.893
     - 0
     - +0.097
     - 4 tracks on 4 edges
     - 0 (main, extra and density rules; TM2.bR, own check)
     - 1.210
     - `r54_release_24`_

.. _r01_first_synthesis: r01_first_synthesis.rst
.. _r03_placement: r03_placement.rst
.. _r05_row_load: r05_row_load.rst
.. _r06_first_signoff: r06_first_signoff.rst
.. _r07_power_windows: r07_power_windows.rst
.. _r08_frozen_signoff: r08_frozen_signoff.rst
.. _r09_channel_mouths: r09_channel_mouths.rst
.. _r10_corridor_signoff: r10_corridor_signoff.rst
.. _r11_before_hotspots: r11_before_hotspots.rst
.. _r12_closing: r12_closing.rst
.. _r13_virus_units: r13_virus_units.rst
.. _r14_release: r14_release.rst
.. _r15_rebuild_and_finder: r15_rebuild_and_finder.rst
.. _r16_sized_rail_stacks: r16_sized_rail_stacks.rst
.. _r17_channel_trials: r17_channel_trials.rst
.. _r18_second_hotspot_round: r18_second_hotspot_round.rst
.. _r19_decap_trial: r19_decap_trial.rst
.. _r20_decap_and_port_buffers: r20_decap_and_port_buffers.rst
.. _r21_closing: r21_closing.rst
.. _r22_release: r22_release.rst
.. _r23_floorplan_trials: r23_floorplan_trials.rst
.. _r24_ten_cut_layout: r24_ten_cut_layout.rst
.. _r25_rounds_core_clock_reset: r25_rounds_core_clock_reset.rst
.. _r26_rounds_reset_bound: r26_rounds_reset_bound.rst
.. _r27_final_rounds: r27_final_rounds.rst
.. _r28_closing: r28_closing.rst
.. _r29_release: r29_release.rst
.. _r30_spare_cells: r30_spare_cells.rst
.. _r31_change_trial: r31_change_trial.rst
.. _r32_rounds_with_spares: r32_rounds_with_spares.rst
.. _r33_closing_13: r33_closing_13.rst
.. _r35_closing_14: r35_closing_14.rst
.. _r34_release_13: r34_release_13.rst
.. _r36_release_14: r36_release_14.rst
.. _r37_full_rule_deck: r37_full_rule_deck.rst
.. _r38_closing_15: r38_closing_15.rst
.. _r39_fill_bound: r39_fill_bound.rst
.. _r40_timed_power: r40_timed_power.rst
.. _r41_release_15: r41_release_15.rst
.. _r42_glitch_causes: r42_glitch_causes.rst
.. _r43_power_trials: r43_power_trials.rst
.. _r44_closing_20: r44_closing_20.rst
.. _r45_release_20: r45_release_20.rst
.. _r46_handoff_checks: r46_handoff_checks.rst
.. _r47_release_21: r47_release_21.rst
.. _r48_interpolator_placement: r48_interpolator_placement.rst
.. _r49_closing_22: r49_closing_22.rst
.. _r50_release_22: r50_release_22.rst
.. _r51_supply_taps: r51_supply_taps.rst
.. _r52_release_23: r52_release_23.rst
.. _r53_bar_spacing: r53_bar_spacing.rst
.. _r54_release_24: r54_release_24.rst
