R47: release run of release 2.1
===============================

Release 2.1 is commit ``cf8c7fd``: release 2.0's RTL, constraints, limits and layout scripts, with the grid current check, the instance classes and the worst paths in ``make signoff``. The run had one start. At 16:39 a clean clone of ``cf8c7fd`` was made with ``build/`` a link to an empty folder, and ``make signoff`` ran in it with nothing else started on the machine. It ended at 19:15 (2 h 36 min). ``signoff run signoff/abakan_fme.toml --release`` and then ``signoff run signoff/abakan_fme_eco.toml --release`` followed in the same clone, one after the other. The commands are in a script outside the repository that runs the three in turn.

``make signoff``
----------------

.. code-block:: text

   signoff: verdict: pass (1018 s)
   SIGNOFF PASS abakan_fme: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff: base-def: pass (0 s)                      the base is release 2.0's final DEF (digest 3c590c72...)
   signoff: change-verdict: pass (2041 s)
   SIGNOFF PASS abakan_fme_eco: 31 passed; not applicable: lock, rebuilt, levels
   signoff: timed-power: pass (1820 s)
   signoff: grid-em: pass (17 s)
   signoff: instance-classes: pass (6 s)
   signoff: worst-paths: pass (61 s)
   signoff: failed: overflow virus-activity
   58 passed, 2 failed

The two failed steps are the two rows of ``signoff/pending``. Every step ran once, and none was run again. Release 2.0's run (R45) had lost the change's verdict to the kernel's memory killer because a release run had been started beside it. Here the verdict with the extra and density rules ran alone and passed in 34 min, and the steps that ``make signoff`` runs side by side (the timed power in the background, beside the fill bound, mutants, clock, scan and equivalence checks) passed as in R45. Nothing in the Makefile's order had to change.

Release runs
------------

.. code-block:: text

   signoff run signoff/abakan_fme.toml --release                    (19:15 to 19:29, 14 min)
   SIGNOFF PASS abakan_fme: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff run signoff/abakan_fme_eco.toml --release                (19:29 to 19:47, 18 min)
   PASS  drc          3 of 3 items passed, 875 s   (main and density rules; a release of over 10,000 cells leaves the extra rules out)
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS abakan_fme_eco: 31 passed; not applicable: lock, rebuilt, levels

Figures
-------

The base DEF has release 2.0's digest, and every figure of the two sign-off reports equals R45's but two: the run time of the RTL simulation, and the base configuration's mutant score, 28 of 30 against 29 of 30 (control mutants 17 of 20 in both). In R45 the mutant ``u_ref_bwd.valid_2 stuck at 1`` (``rtl/fme_window.v``, line 170) was set aside. Here it was drawn and survived the locked bench, while ``u_apb.state[1] stuck at 0``, caught in R45, was not drawn. The change's configuration set the same mutant aside and scored 29 of 30. The locked bench stays as it is, so the window's control pipeline gets a unit testbench of its own (see below). The project's own figures (power target, timed drop, hot spots, clock tree, scan, fill bound, density) equal R45's. The new steps gave the tables of R46 unchanged:

.. code-block:: text

   grid_em: pass, every piece within its limit at 1.25 times the timed virus power, worst 0.225 of the limit (VSS TopMetal2)
   grid_em: pass, every piece within its limit at one MB per 560 cycles, worst 0.140 of the limit (VDD Metal1)
   grid_em: VDD: 142.282 mA through the taps against 142.275 mA of the instances' power
   worst_paths: 1 +0.235 ns u_interp_fwd.fy_1[0]$_DFF_PP0_ -> u_interp_fwd.intermediate_2[29]$_DFF_PP0_/D (u_interp_fwd -> u_interp_fwd, depth 26, cell 6.387, wire 0.051, skew -0.036)
   worst_paths: 1 +0.133 ns u_source.wdata[94]$_DFF_PP0_ -> u_source.u_cur_right.u_macro/A_DIN[30] (u_source -> u_source, depth 4, cell 0.573, wire 0.033, skew +0.069)
   instance_classes: placed: 66059 standard cells = 56479 synthesized - 2239 removed + 11819 added, as 3_5_place_dp.json detailedplace__design__instance__count__stdcell gives
   instance_classes: final_changed: 73189 standard cells = 56479 synthesized - 2404 removed + 19114 added, as 6_report.json finish__design__instance__count__stdcell gives

Surviving mutant
----------------

``u_ref_bwd.valid_2 stuck at 1`` holds the backward window's row valid high from two cycles after reset, so the backward rotator and interpolator load in every cycle. The locked bench passes with it. Why its results do not change was not traced. The design is unchanged. The window got a unit testbench, ``tb/unit/fme_window_tb.sv`` (commit ``1ced670``, after the release commit), which loads a window and nine MBs of refills with random stalls under random reads and row valids, and checks ``out_valid`` and ``out_new`` against the inputs four cycles earlier and each bank word of a read against a model. ``make unit-bench-window-case`` applies ``tests/cases/unit_window_valid_stuck.patch`` (the mutant) to a copy of the RTL, and the bench fails at cycle 6 (``out_valid 1 out_new 0, expected 0 0``). Sign-off's own mutant count still runs the locked bench alone, so it stays at 28 of 30 for the base RTL. Both ``make unit-benches`` and the case run in CI and in ``make signoff`` from commit ``6cf36e8`` on. They were not part of this release run.
