R11: the closed floorplan without the hot-spot fixes
====================================================

The floorplan of R10 with all of Metal4 and half of Metal2 for global routing (commit ``f22eb60``) was built to GDS without any hot-spot strap (``make ir-before`` builds it so, with ``PDN_HOTSPOTS`` empty). Global routing ended with no overflow and detailed routing with no violation. Sign-off's power and IR checks then ran on it, and its slack and clock checks in a run of their own. This is the layout before the hot-spot work.

.. code-block:: text

   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   figures: power_mw=129.65 ir_drop_pct=1.073 setup_slack_ns=0.570 hold_slack_ns=0.027

The hot-spot finder (``make ir-maps``, criterion in the specification's power grid section) read the voltage and current files and the per-instance power. Its fit of tile drop against distance from the supply bar left a residual spread of 0.43 mV on VDD and 0.30 mV on VSS, and it marked 30 tiles in 14 groups:

.. list-table::
   :header-rows: 1

   * - group (um)
     - rail
     - tiles
     - worst drop, above the fit (mV)
     - cause
   * - 850 to 1,000 by 1,100 to 1,150
     - VDD
     - 3
     - 8.85, 1.62
     - strap gap: pins up to 131 um from a via stack, where the spine meets the west stack
   * - 850 to 950 by 900 to 950, and by 1,000 to 1,050
     - VDD
     - 4
     - 10.21, 1.09
     - strap gap beside the west stack's banks
   * - 650 to 1,000 by 0 to 100
     - VDD and VSS
     - 12
     - 12.88, 0.93
     - the forward refill's skid buffer at 1.0 to 2.6 times the mean density, far from the taps
   * - 1,450 to 1,600 by 1,100 to 1,150
     - VDD
     - 3
     - 8.15, 0.92
     - clock buffers (67% of the power near the worst pin) beside the east stack
   * - 450 to 750 by 950 to 1,000, and 2,050 to 2,100 by 950 to 1,000
     - VDD and VSS
     - 8
     - 9.12, 0.42
     - dense capture and transport registers in the lower channels, and clock buffers in the east one

The list went into ``flow/hotspots.tsv`` (``make hotspot-list``). The fixes of R12 add a TopMetal1 pair in the strap gap over each spot that lies outside a bank stack's span and pad the clock buffers in the clock-buffer spots. The spots in the channels and under the west stack's span get no strap, because a TopMetal1 pair there drops its via stacks into every channel row under it: with seven such pairs, global routing overflowed by 42 tracks at the channel mouths. They stay within the limit by a wide margin.

.. image:: ../doc/images/abakan_fme_ir_before.png
   :width: 640

Figures of this layout: setup +0.570 / +1.869 / +2.499 ns in functional mode (slow, typical, fast) and hold +0.307 / +0.194 / +0.100 ns, shift hold +0.162 / +0.074 / +0.027 ns; clock insertion 2.05 ns, skew 0.28 ns, port skew 0.19 ns; worst drop 12.88 mV (1.073%) on VDD and 12.48 mV (1.040%) on VSS at 129.7 mW.
