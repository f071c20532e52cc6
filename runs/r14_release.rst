R14: release 1.0
================

A clean clone of commit ``d0af52c``, with ``build/`` a fresh link to an empty folder, ran ``make signoff`` and then ``signoff run signoff/abakan_fme.toml --release``. Synthesis and the flow gave the same layout as R12 (the same final DEF, and every recorded figure within the record's bounds), so the release figures are R12's.

``make signoff``:

.. code-block:: text

   signoff: verdict: pass (1190 s)
   signoff: overflow: FAIL (2 s)          congestion_map: FAIL overflow 8 over 0
   signoff: power-ratio: pass (517 s)     ratio 1.136
   signoff: unit-power, clock-check, scan-shift, xcheck, xcheck-netlist, equiv: pass
   signoff: virus-activity: FAIL (41 s)   u_cost_0 128/148 cycles, u_cost_1 128/148 cycles
   signoff: ir-before: pass (877 s)       the layout without the hot-spot fixes, VDD 12.877 mV, VSS 12.478 mV
   signoff: ir-after, ir-compare: pass    VDD 11.961 mV, VSS 10.982 mV
   signoff: handoff: pass (545 s)
   signoff: failed: overflow virus-activity
   14 passed, 2 failed

The release run:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  lvs          11 of 11 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS abakan_fme: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check has nothing to compare in a clone without the locked limits beside it; in the working checkout it passes. The two own checks that fail are the rows of ``signoff/pending``: 8 overflowed tracks of global routing at the east stack's lower channel mouth, and the cost arrays' 128 of 148 cycles in the virus window. Metal density was not checked and no fill was added. The hand-off of this run left out the drop maps, which ``make ir-maps`` had drawn into folders that ``make handoff`` did not look in; ``2e8e4c3`` hands them off.
