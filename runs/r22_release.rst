R22: release 1.1
================

A clean clone of commit ``7d2758f``, with ``build/`` a fresh link to an empty folder, ran ``make signoff`` and then ``signoff run signoff/abakan_fme.toml --release``. Synthesis and the flow gave the same layout as the closing run R21 (the same final DEF), and every recorded figure came out as in R21.

``make signoff``:

.. code-block:: text

   signoff: verdict: pass (838 s)         SIGNOFF PASS abakan_fme: 29 passed
   signoff: overflow: FAIL (1 s)          congestion_map: FAIL overflow 181 over 0
   signoff: power-ratio: pass (338 s)     virus 93.152 mW over sustained 81.825 mW: ratio 1.138
   signoff: unit-power, clock-check, scan-shift, xcheck, xcheck-netlist, equiv: pass
   signoff: virus-activity: FAIL (25 s)   u_cost_0 128/148 cycles, u_cost_1 128/148 cycles
   signoff: ir-before: pass (577 s)
   signoff: ir-after, ir-compare: pass
   signoff: ir-round1: pass (542 s)
   signoff: ir-compare-2: pass
   signoff: ir-round2: pass (562 s)
   signoff: ir-compare-3: pass
   signoff: handoff: pass (313 s)
   signoff: failed: overflow virus-activity
   18 passed, 2 failed

The release run:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS abakan_fme: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check has nothing to compare in a clone without the locked limits beside it. The mutant check drew the same 30 mutants as R21 and set one more survivor aside, so it reads 29 of 30 caught where R21 read 28; the control draw is 17 of 20 in both. The two own checks that fail are the rows of ``signoff/pending``. The scan shift found the eight chains at 1,150 and 1,151 flops with no miss, and the project's clock check passed in both modes at every corner.

``make ir-before``, ``make ir-round1`` and ``make ir-round2`` rebuild the layouts without fixes, with the first round's and with the first two rounds' fixes, from today's flow: the new grid and the decap fill. They are not the layouts of R11, R16 and R20 from which the committed lists were made, so their own lists differ from those lists (153, 104 and 100 tiles). The committed lists stay as they were made, since the layout is built on them. Metal density was not checked and no metal fill was added.
