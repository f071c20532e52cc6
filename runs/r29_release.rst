R29: release 1.2
================

A clean clone of commit ``e1f2e00``, with ``build/`` a fresh link to an empty folder, ran ``make signoff`` and then ``signoff run signoff/abakan_fme.toml --release``. Synthesis and the flow gave the same layout as the closing run R28 (the same final DEF, compared without its date lines), and every recorded figure came out as in R28.

``make signoff``:

.. code-block:: text

   signoff: synth: pass (8 s)
   signoff: layout: pass (223 s)
   signoff: verdict: pass (957 s)         SIGNOFF PASS abakan_fme: 29 passed
   signoff: overflow: FAIL (1 s)          congestion_map: FAIL overflow 6 over 0
   signoff: power-ratio: pass (383 s)     virus 95.042 mW over sustained 84.012 mW: ratio 1.131
   signoff: unit-power, clock-check, scan-shift, xcheck, xcheck-netlist, equiv: pass
   signoff: virus-activity: FAIL (23 s)   u_cost_0 128/148 cycles, u_cost_1 128/148 cycles
   signoff: ir-round0: pass (518 s)
   signoff: ir-round1: pass (486 s)
   signoff: hotspot-lists-check: pass     flow/hotspots_round1.tsv: the same as round 0's list (27 tiles)
                                          flow/hotspots_round2.tsv: the same as round 1's list (25 tiles)
   signoff: hotspot-lists-check-cases: pass (every bad case failed)
   signoff: ir-after, ir-compare-1, ir-compare-2, hotspot-reasons, channel-mouths, round-summary: pass
   signoff: handoff: pass (373 s)
   signoff: failed: overflow virus-activity
   21 passed, 2 failed

``make round-summary``:

.. code-block:: text

   layout           lists applied  overflow  setup slow ns  hold fast ns  insertion ns  skew ns  worst drop mV  hot tiles
   round 0          0              3         0.655          0.163         1.654         0.270    13.03          27
   round 1          1              2         0.670          0.154         1.769         0.179    12.14          25
   final (2 lists)  2              6         0.597          0.151         1.738         0.228    11.97          4

Setup and hold in this table are the ECO stage's figures on maximum-RC wires; the sign-off figures are below. ``make ir-compare-1`` and ``make ir-compare-2``: the 27 tiles of the first list are 0.57 to 2.23 mV lower on the final layout (median 1.30 mV); of the 25 tiles of the second list, 24 are lower (by up to 0.94 mV) and one, a dense-logic tile on VSS below the east stack at (1,900, 700) um, is 0.05 mV higher.

The release run:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 31 s
   PASS  electrical   19 of 19 items passed, 120 s
   PASS  slack        42 of 42 items passed, 126 s
   PASS  equiv        6 of 6 items passed, 160 s
   PASS  mutants      2 of 2 items passed, 231 s
   PASS  clocks       13 of 13 items passed, 328 s
   PASS  ir           2 of 2 items passed, 551 s
   PASS  lvs          11 of 11 items passed, 801 s
   PASS  drc          3 of 3 items passed, 850 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS abakan_fme: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check has nothing to compare in a clone without the locked limits beside it. The two own checks that fail are the rows of ``signoff/pending``. The scan shift found the eight chains at 1,150 and 1,151 flops with no miss, and the project's clock check passed in both modes at every corner (insertion delay 1.738 ns and skew 0.228 ns at the slow corner, port registers within 0.064 ns of the mean arrival). Metal density was not checked and no metal fill was added.
