R45: release run of release 2.0
===============================

``make signoff`` ran from a clean clone of commit ``eab7578`` with ``build/`` a fresh link (2 h 17 min). Both release runs were made in the same clone on its build: ``signoff run signoff/abakan_fme.toml --release`` once the base layout was built, and ``signoff run signoff/abakan_fme_eco.toml --release`` once the change and its fill were.

What happened
-------------

The change's release run was started beside the change's verdict of ``make signoff``, and the machine ran out of memory: the kernel killed the verdict's main process (10.5 GB) while its extra rules ran, so the step ``change-verdict`` failed after 708 s with no report, and the step that reads its report (``change-virus-ir``) failed with it. The fill bound and the timed power, which read its parasitics, power and drop files, ran after the verdict's rerun had written them and passed. The change's verdict was run again alone in the same clone with the same command (``signoff run signoff/abakan_fme_eco.toml --out build/signoff/abakan_fme_eco``), and then ``change-virus-ir`` with the same command as ``make signoff``. No input changed between the runs. So ``make signoff`` did not end clean in one pass: it ended with 50 steps passed and 4 failed, the two pending rows (``overflow``, ``virus-activity``) and ``change-verdict`` and ``change-virus-ir``, and the two were then run again and passed. Every step passed in the end but for the two pending rows.

Verdicts
--------

.. code-block:: text

   signoff run signoff/abakan_fme.toml --release                    (in make signoff's clone, 21 min)
   SIGNOFF PASS abakan_fme: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff run signoff/abakan_fme_eco.toml --release                (26 min)
   PASS  drc          3 of 3 items passed      (main and density rules; a release of over 10,000 cells leaves the extra rules out)
   PASS  record       22 of 22 items passed
   SIGNOFF PASS abakan_fme_eco: 31 passed; not applicable: lock, rebuilt, levels
   signoff run signoff/abakan_fme_eco.toml (the change's verdict, run again alone, with the extra rules)
      PASS  drc          3 of 3 items passed, 2701 s   (main, extra and density rules on the filled GDS)
   SIGNOFF PASS abakan_fme_eco: 31 passed; not applicable: lock, rebuilt, levels

Own checks
----------

.. code-block:: text

   clock-check: insertion delay 1.815 ns, skew 0.283 ns (slow); 1.150, 0.181 (typical); 0.790, 0.122 (fast);
                774 port registers within 0.3 ns of the mean arrival (worst 0.158 ns)
   scan: 8 chains hold 9505 of 9505 scan flops (1,188 or 1,189 each), SCAN PASS
   hotspot-lists-check: 2 committed lists, each the same as its round's
   ir-after: 81 hot tiles; VDD worst drop 10.288 mV (0.857 %), VSS 9.573 mV (0.798 %)
   hotspot_reasons: 49 pair already in its gap, 12 in a bank stack, 11 in the current-MB row,
                    6 within 20 um of a stack's side, 2 for a further round, 1 under an SRAM halo edge
   power: standard-cell power, virus 84.913 mW over sustained 74.776 mW: ratio 1.136   (sign-off, no glitches)
   virus-trace: 1.25 x trace power: VDD 12.87 mV (1.072%), VSS 11.97 mV (0.998%)
   density_table: Activ 35.86% (windows 30.58% to 40.68%), GatPoly 21.59%, Metal1 to Metal5 36.92% to 42.46%
   fill_report: bound setup +0.088 ns (func slow), hold +0.103 ns (shift fast); capacitance +8.19%; power +1.1%
   power_target: pass, sustained MB with glitches 89.81 mW of standard-cell power, 6.87 mW under 96.68 mW
   power_target: one MB per 560 cycles (455 busy, 105 idle): standard cells 75.37 mW, SRAMs 19.62 mW, block 95.00 mW
   trace_match: 9285 register nets over 3317 ns, 0 differ by more than one toggle
   timed-violations: every one of the 535 violations has a cause   (virus; first edge, synchronizers, scan data)
   ir (timed, 1.25 x): VDD worst drop 14.699 mV (1.2249%), VSS 13.591 mV (1.1326%)
   timed hot spots: 57 tiles, VDD worst 11.759 mV

Power per unit
--------------

.. list-table:: Standard-cell power (mW), release 1.5 (R40) and release 2.0 (R45)
   :header-rows: 1

   * - unit
     - sustained MB, timed, 1.5
     - sustained MB, zero delay, 2.0
     - sustained MB, timed, 2.0
     - virus, zero delay, 2.0
     - virus, timed, 2.0
   * - u_interp_fwd
     - 19.31
     - 14.36
     - 18.49
     - 14.74
     - 18.79
   * - u_interp_bwd
     - 18.93
     - 13.67
     - 18.09
     - 14.10
     - 18.17
   * - u_rot_fwd
     - 3.07
     - 2.37
     - 2.38
     - 3.00
     - 3.01
   * - u_rot_bwd
     - 2.86
     - 2.11
     - 2.13
     - 2.87
     - 2.88
   * - u_average
     - 1.48
     - 1.46
     - 1.53
     - 1.61
     - 1.66
   * - u_cost_0
     - 10.05
     - 4.04
     - 6.95
     - 4.87
     - 8.07
   * - u_cost_1
     - 10.46
     - 4.09
     - 6.82
     - 4.62
     - 7.53
   * - u_ref_fwd
     - 4.99
     - 4.38
     - 4.49
     - 5.95
     - 6.08
   * - u_ref_bwd
     - 4.85
     - 4.22
     - 4.28
     - 5.80
     - 5.89
   * - clock tree
     - 21.42
     - 17.83
     - 17.83
     - 19.42
     - 19.46
   * - the rest
     - 10.02
     - 6.51
     - 6.81
     - 7.88
     - 8.34
   * - standard cells
     - 107.43
     - 75.06
     - 89.81
     - 84.85
     - 99.88
   * - SRAMs
     - 24.27
     - 24.58
     - 24.15
     - 37.18
     - 36.64

The sustained MB's timed standard-cell power is 89.81 mW, 6.87 mW under the target of 96.68 mW, and the virus window draws 1.112 times as much with glitches (1.130 without). The idle cycles after the row's last result draw 12.83 mW of standard cells and no SRAM power, so one MB per 560 cycles costs 95.00 mW for the block. The trial T5 of R43 gave 89.65 mW for the same RTL; the delivered layout carries the hot-spot fixes and the change.

Not run or not clean: the glitch figures are at the typical corner without crosstalk, the SRAMs' models have no internal timing, and the SRAMs' timed power is about 1% under their zero-delay power, unexplained. Glitches and fill were not run together. ``make glitch-causes`` was not run on release 2.0's traces.

