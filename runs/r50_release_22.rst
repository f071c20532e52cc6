R50: release run of release 2.2
===============================

A clean clone of commit ``68743a2`` at /var/cache/abakan-fme/rel22, with ``build/`` an empty folder, ran ``make signoff`` from 23:31 on 25 December. It was the only run on the machine until 02:25. The step times were 1.4 to 2 times those of R47 on the same steps (density table 1,251 s against 758 s, change verdict 3,130 s against 2,041 s), with nothing else running, so both release runs could not follow it in turn before the session's end. The base's release run was therefore started at 02:25 beside the last steps of ``make signoff`` (from the change's hand-off views on), at four threads, and the change's release run after ``make signoff`` ended. This departs from the order of R47, which R78 asks for.

Verdicts
--------

.. code-block:: text

   make signoff (scripts/signoff.sh)                 60 passed, 3 failed (3 h 59 min)
   signoff: verdict: pass (1160 s)
   SIGNOFF PASS abakan_fme: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff: change-verdict: pass (3130 s)
   SIGNOFF PASS abakan_fme_eco: 31 passed; not applicable: lock, rebuilt, levels
   signoff run signoff/abakan_fme.toml --release -j 4       SIGNOFF PASS, 29 passed (36 min, beside make signoff)
   signoff run signoff/abakan_fme_eco.toml --release        SIGNOFF PASS, 31 passed, record 22 of 22 (44 min, started at 02:51 beside make signoff)

Two of the three failed steps of ``make signoff`` are the two pending rows, ``overflow`` (11 tracks on 10 edges) and ``virus-activity`` (128 of 148 cycles). The base's final DEF had the committed digest (``make base-def-check``), so the layout is R49's, and the record check found every recorded figure again.

The third failed step was ``instance-classes``, which its own script failed:

.. code-block:: text

   instance_classes: final_base: no class for remap15848 (sg13g2_and2_2)
   instance_classes: FAIL build/flow/results/ihp-sg13g2/abakan_fme/eco/6_final.def: 498 instances that no rule classifies

Timing repair on the new base wrote 498 cells anew under the name ``remap*``, which no earlier base had. Commit ``0b3e896`` gives them a class, and ``make instance-classes`` on the same build then passed: 72,445 final standard cells = 53,611 from synthesis + 18,834 added by the flow (4,718 hold, 5,356 rebuffering, 2,778 slew and load repair, 498 rewritten logic among them), 82,370 decap and 26,614 filler cells. No layout input changed, so the release commit stays ``68743a2``.

Figures
-------

.. list-table:: Release 2.2 against release 2.1 (R47)
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
   * - setup, func, slow / typical / fast, delivered layout (ns)
     - +0.235 / +2.020 / +2.587
     - +0.761 / +2.034 / +2.567
   * - hold, worst, fast corner (ns)
     - +0.133
     - +0.098
   * - fill bound: setup slow, hold shift fast (ns)
     - +0.088, +0.103
     - +0.702, +0.074
   * - sustained MB, standard cells with glitches (mW, target 96.68)
     - 89.81
     - 89.35
   * - one MB per 560 cycles, block (mW)
     - 95.00
     - 94.77
   * - virus over sustained, with and without glitches
     - 1.112, 1.130
     - 1.111, 1.131
   * - drop at 1.25 times sign-off's virus power, VDD / VSS
     - 1.071% / 0.997%
     - 1.169% / 0.893%
   * - drop at 1.25 times the timed virus power, VDD / VSS
     - 1.225% / 1.133%
     - 1.389% / 1.029%
   * - grid current density, worst piece
     - 0.225
     - 0.234 (TopMetal2 bar beside the middle tap)
   * - insertion and skew, slow (ns)
     - 1.82, 0.28
     - 1.83, 0.31
   * - hot tiles on the final map; timed map
     - 81; 57
     - 62; 44
   * - overflow
     - 4 tracks on 3 edges
     - 11 tracks on 10 edges
   * - mutants, base and changed RTL; control
     - 28 and 29 of 30; 17 of 20
     - 28 and 28 of 30; 17 of 20

The worst setup paths run from ``u_interp_fwd.fx_1[0]`` to ``intermediate_2[82]``, ``[83]``, ``[81]``, ``[78]`` and ``[85]`` (+0.761 to +0.785 ns): 31 cells, 5.66 ns of cell delay and 0.03 ns of wire, all inside the forward interpolator in the west bay. Release 2.1's two long nets round ``u_cur_left`` are gone. The worst hold paths, +0.098 to +0.114 ns, are the forward window's write data into ``u_ref_fwd.u_bank_0`` (``bank_wdata[50]``, ``[48]``, ``[58]``) in both modes. The timed drop rose on VDD to 13.34 mV at virus power, worst at (2,087, 328) um in the south-east beside ``u_cur_right``; why it rose there was not traced.

Mutant 9, ``u_ref_bwd.valid_2`` stuck at 1, survived in both verdicts, as in R47. It changes no port, and sign-off builds the bench without the unit probes; ``make bench-probes-case`` failed it as it must.

Not run: the glitch causes on the new traces, and any dynamic noise analysis.

