R52: release run of release 2.3
===============================

A clean clone of commit ``e91dfbb`` at /var/cache/abakan-fme/rel23, with ``build/`` an empty folder, ran ``make signoff`` from 13:47 on 26 December. The local landing check (``.ci/run`` with an empty HOME) ran beside its first half hour on a clean clone of the same commit: 22 passed, 0 failed. The base's final DEF had the committed digest of run R51 (``make base-def-check``), so the layout is R51's.

The two release runs were started by hand beside ``make signoff``, as in R50, so that all three could end in the session. The base's release run started at 14:27, once the base's verdict had passed, beside the project's own checks and the hot-spot rounds. The change's release run first started at 15:27 beside the change's verdict, and was ended at 15:49 when free memory fell to 3 GB with both full runs of the change's configuration loaded. It started again at 16:03, once the change's verdict had reached its drc, under a watchdog that would end it below 3 GB.

Verdicts
--------

.. code-block:: text

   make signoff (scripts/signoff.sh)                 62 passed, 2 failed (4 h 43 min)
   signoff: verdict: pass (1855 s)
   SIGNOFF PASS abakan_fme: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff: change-verdict: pass (2984 s)
   SIGNOFF PASS abakan_fme_eco: 31 passed; not applicable: lock, rebuilt, levels
   signoff run signoff/abakan_fme.toml --release -j 4       SIGNOFF PASS, 29 passed, record 22 of 22 (38 min, 14:27 to 15:05)
   signoff run signoff/abakan_fme_eco.toml --release -j 4   SIGNOFF PASS, 31 passed, frozen 5 of 5, faults 1 of 1, record 22 of 22 (52 min, 16:03 to 16:55)

The lock check is not applicable in a clone outside the project's own folder, as in R50. The record check found every figure that R51 recorded.

The two failed steps of ``make signoff`` are the two pending rows, ``overflow`` (11 tracks on 9 edges) and ``virus-activity`` (128 of 148 cycles). The hot-spot lists of R51 were found again on the rebuilt rounds (``make hotspot-lists-check``), the abstract held ten alternating taps on its north edge in each timing model's read-back, and both bad cases of the hand-off checks failed as they must, the new one as:

.. code-block:: text

   check: FAIL the abstract's supply pins are ten TopMetal2 taps on the north edge, VDD and VSS alternating (5 taps in the order VDD VDD VDD VDD VDD, others: {VSS on TopMetal2 at 356120 1439840} ...)

``make grid-em`` gave the taps 22.7, 21.6, 40.1, 30.3 and 27.1 mA on VDD and 27.2, 28.1, 42.2, 23.5 and 20.8 mA on VSS, west to east, at 1.25 times the timed virus power (141.8 mA a rail, equal to the instances' current), and no piece above 0.218 of its limit (VDD's bar beside the tap at 1,098.35 um). ``make instance-classes`` counted 72,879 final standard cells: 53,639 from synthesis and 19,240 added by the flow (4,676 hold, 5,225 rebuffering, 3,385 slew and load repair, 502 rewritten logic among them), with 82,355 decap and 26,744 filler cells.

Figures
-------

.. list-table:: Release 2.3 against release 2.2 (R50)
   :header-rows: 1

   * - figure
     - release 2.2
     - release 2.3
   * - setup, func, slow / typical / fast, delivered layout (ns)
     - +0.761 / +2.034 / +2.567
     - +0.825 / +1.870 / +2.452
   * - hold, worst, fast corner (ns)
     - +0.098
     - +0.107
   * - fill bound: setup slow, hold fast (ns)
     - +0.702, +0.074
     - +0.520, +0.066
   * - sustained MB, standard cells with glitches (mW, target 96.68)
     - 89.35
     - 89.23
   * - one MB per 560 cycles, block (mW)
     - 94.77
     - 94.52
   * - virus over sustained, with and without glitches
     - 1.111, 1.131
     - 1.113, 1.131
   * - drop at 1.25 times sign-off's virus power, VDD / VSS
     - 1.169% / 0.893%
     - 1.047% / 0.894%
   * - drop at 1.25 times the timed virus power, VDD / VSS
     - 1.389% / 1.029%
     - 1.158% / 1.012%
   * - grid current density, worst piece
     - 0.234 (TopMetal2 bar beside the middle tap)
     - 0.218 (VDD's TopMetal2 bar beside the tap at 1,098.35 um)
   * - insertion and skew, slow (ns)
     - 1.83, 0.31
     - 1.62, 0.19
   * - hot tiles on the final map; timed map
     - 62; 44
     - 88; 64
   * - overflow
     - 11 tracks on 10 edges
     - 11 tracks on 9 edges
   * - standard cells, final layout
     - 72,445
     - 72,879
   * - mutants, base and changed RTL; control
     - 28 and 28 of 30; 17 of 20
     - 28 and 28 of 30; 17 of 20

The worst setup path is now the input ``refill_fwd_valid`` to the clock gate of the forward refill's skid buffer (+0.825 ns): five cells with 1.41 ns of delay after the 3.6 ns input delay, against a gate clock that arrives 0.89 ns before the registers' mean, since the gate sits near the root of its branch. The next four are release 2.2's kind, from ``u_sequencer.half_fwd_6`` and ``u_interp_fwd.fx_1`` into the forward interpolator (+0.848 to +0.908 ns, 23 to 26 cells). The fill bound takes 0.305 ns from the port path (+0.520 ns), more than the 0.147 ns that the repair margin allows for the fill (specification, Repair margins) and slack stays positive. Why this path loses so much more to the fill than the interpolator's paths was not traced. The worst hold paths, +0.107 to +0.112 ns, are the forward window's write data into ``u_ref_fwd.u_bank_0`` in both modes, as in release 2.2.

Not run: the glitch causes on the new traces, and any dynamic noise analysis.
