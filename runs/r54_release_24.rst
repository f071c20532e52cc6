R54: release run of release 2.4
===============================

A clean clone of commit ``fe57b0a`` at /var/cache/abakan-fme/rel24, with ``build/`` an empty folder, ran ``make signoff`` from 06:34 to 09:49 on 27 December. The base's final DEF had the committed digest of run R53 (``make base-def-check``), so the layout is R53's. Commit ``b5fbe6d`` adds only the records and run R53 to ``fe57b0a``, and the same clone was checked out at it for the two release runs, which read the records. The local landing check (``.ci/run`` with an empty HOME) on a clean clone of ``cf0e249`` ran beside the first hour: 23 passed, 0 failed, in 765 s.

Both release runs were started by hand beside ``make signoff`` so that all three ended in the session, each under a watchdog that would have ended it below 4 GB of free memory. The base's release run started at 07:12, during the hot-spot rounds, and the change's at 08:07, once the change's verdict had reached its drc. Neither was ended.

Verdicts
--------

.. code-block:: text

   make signoff (scripts/signoff.sh)                 65 passed, 2 failed (3 h 15 min)
   signoff: verdict: pass (1009 s)
   SIGNOFF PASS abakan_fme: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff: change-verdict: pass (2439 s)
   SIGNOFF PASS abakan_fme_eco: 31 passed; not applicable: lock, rebuilt, levels
   signoff run signoff/abakan_fme.toml --release -j 4       SIGNOFF PASS, 29 passed, record 22 of 22 (24 min, 07:12 to 07:37)
   signoff run signoff/abakan_fme_eco.toml --release -j 4   SIGNOFF PASS, 31 passed, frozen 5 of 5, faults 1 of 1, record 22 of 22 (38 min, 08:07 to 08:45)

The lock check is not applicable in a clone outside the project's own folder, as in R52. The record check found every figure that R53 recorded.

The two failed steps of ``make signoff`` are the two pending rows, ``overflow`` (4 tracks on 4 edges) and ``virus-activity`` (128 of 148 cycles). The new steps passed, and their bad case failed as it must:

.. code-block:: text

   signoff: topmetal2-space: pass          topmetal2-space: 0 markers of TM2.bR on abakan_fme   (base GDS)
   signoff: change-topmetal2-space: pass   topmetal2-space: 0 markers of TM2.bR on abakan_fme   (filled GDS)
   signoff: topmetal2-space-case: pass     topmetal2-space: FAIL rule/TM2.bR at (150.00, 7.50), 300.00 by 3.00 um

The hot-spot lists of R53 were found again on the rebuilt rounds (74 and 77 tiles), and the abstract held ten alternating taps on its north edge, with the VSS taps from 1,441.84 um, in each timing model's read-back. ``make grid-em`` gave the taps 22.6, 21.5, 40.0, 30.2 and 27.1 mA on VDD and 27.0, 28.0, 42.1, 23.5 and 20.8 mA on VSS, west to east, at 1.25 times the timed virus power (141.4 mA a rail, equal to the instances' current), and no piece above 0.217 of its limit (VDD's bar beside the tap at 1,098.35 um). ``make instance-classes`` counted 72,180 final standard cells, 53,719 from synthesis and 18,461 added by the flow, with 82,874 decap and 26,430 filler cells.

Figures
-------

.. list-table:: Release 2.4 against release 2.3 (R52)
   :header-rows: 1

   * - figure
     - release 2.3
     - release 2.4
   * - TM2.bR markers, base GDS and filled GDS
     - 6 and 6 (R53)
     - 0 and 0
   * - setup, func, slow / typical / fast, delivered layout (ns)
     - +0.825 / +1.870 / +2.452
     - +0.893 / +2.125 / +2.608
   * - hold, worst, fast corner, func and shift (ns)
     - +0.107, +0.107
     - +0.122, +0.097
   * - fill bound: setup slow, hold fast (ns)
     - +0.520, +0.066
     - +0.801, +0.046
   * - sustained MB, standard cells with glitches (mW, target 96.68)
     - 89.23
     - 88.65
   * - one MB per 560 cycles, block (mW)
     - 94.52
     - 94.16
   * - virus over sustained, with and without glitches
     - 1.113, 1.131
     - 1.114, 1.132
   * - drop at 1.25 times sign-off's virus power, VDD / VSS
     - 1.047% / 0.894%
     - 0.979% / 0.919%
   * - drop at 1.25 times the timed virus power, VDD / VSS
     - 1.158% / 1.012%
     - 1.130% / 1.032%
   * - grid current density, worst piece
     - 0.218
     - 0.217
   * - insertion and skew, slow (ns)
     - 1.62, 0.19
     - 1.71, 0.34
   * - port registers from the mean arrival, slow (ns)
     - 0.122
     - 0.192
   * - hot tiles on the final map; timed map
     - 88; 64
     - 95; 71
   * - overflow
     - 11 tracks on 9 edges
     - 4 tracks on 4 edges
   * - standard cells, final layout
     - 72,879
     - 72,180
   * - mutants, base and changed RTL; control
     - 28 and 28 of 30; 17 of 20
     - 28 and 28 of 30; 17 of 20

The worst setup paths now lie inside the backward interpolator, from ``u_interp_bwd.fx_2[0]`` to its side and main stages (+0.893 to +0.917 ns, 26 to 31 cells), and the input path from ``refill_fwd_valid`` to its skid buffer's clock gate, release 2.3's worst, is no longer among the five worst. With the fill as grounded metal the worst setup slack is +0.801 ns, 0.092 ns under the delivered worst, within the 0.147 ns that the repair margin allows for the fill. The worst hold slack is the removal check of ``apb_presetn`` at ``u_apb_reset_sync.stage_1`` in scan shift at the fast corner (+0.097 ns, +0.046 ns with the fill as grounded metal), where release 2.3's was the forward window's write data into ``u_ref_fwd.u_bank_0`` (+0.107 ns), now +0.122 ns. Skew at the slow corner rose from 0.19 to 0.34 ns, within 0.6 ns, and why was not traced.

Not run: the glitch causes on the new traces, and any dynamic noise analysis.
