R36: release 1.4 from a clean clone
===================================

A clean clone of the release commit ``9485abe``, with ``build/`` a fresh link to an empty folder, ran ``make signoff``, then ``signoff run signoff/abakan_fme_eco.toml --release`` and ``signoff run signoff/abakan_fme.toml --release``.

``make signoff`` rebuilt release 1.3's routed database exactly (``make base-def-check``: the final DEF, without comments or a date, has the committed digest ``fc22dc93...``), then made the change on it. The changed layout's DEF equals that of the closing run R35 as well (the same digest without comments or a date). The steps:

.. code-block:: text

   synth: pass; layout: pass (223 s); verdict: pass (798 s, SIGNOFF PASS abakan_fme, 29 passed); overflow: FAIL
   power-ratio: pass (virus 96.273 mW over sustained 85.017 mW: ratio 1.132); unit-power, clock-check, scan-shift: pass
   xcheck, xcheck-netlist, equiv: pass; virus-activity: FAIL
   ir-round0, ir-round1, hotspot-lists-check (2 committed lists, each the same as its round's), hotspot-lists-check-cases: pass
   ir-after, ir-compare-1, ir-compare-2, hotspot-reasons, channel-mouths, round-summary, handoff: pass
   base-def: pass; eco-src, eco-synth, change: pass
   change-verdict: pass (1190 s, SIGNOFF PASS abakan_fme_eco, 31 passed; not applicable: lock, rebuilt, levels)
   change-mutants, change-clock-check, change-scan-shift, change-xcheck-netlist, change-equiv, base-def-case: pass
   change-virus-ir: pass; change-virus-ir-cases: pass; change-picture: pass; change-handoff: pass (18 files)
   signoff: failed: overflow virus-activity
   36 passed, 2 failed

   virus-trace: VDD at the trace's power 11.815 mV (0.9846%), at 1.25 times 14.769 mV (1.2307%), limit 2%
   virus-trace: VSS at the trace's power 11.062 mV (0.9218%), at 1.25 times 13.827 mV (1.1523%), limit 2%

The two failures are the rows of ``signoff/pending`` (the overflow of 4 edges and the cost arrays' activity of 128 of 148 cycles), as in R34.

The release runs:

.. code-block:: text

   signoff run signoff/abakan_fme_eco.toml --release
   PASS  faults       1 of 1 items passed (eco_moved_cell caught by frozen:base_layers)
   PASS  frozen       5 of 5 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS abakan_fme_eco: 31 passed; not applicable: lock, rebuilt, levels
   signoff run signoff/abakan_fme.toml --release
   PASS  record       22 of 22 items passed
   SIGNOFF PASS abakan_fme: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every figure of both release runs but the RTL simulation time equals that of its closing run (R35 for the change, 106 figures; R33 for the base, 101 figures), and each record check found every figure within its bound of ``runs/signoff.csv``. The kit's extra DRC rules were left out, as a release of over 10,000 cells allows, and metal density was not checked.
