R34: release 1.3 from a clean clone
===================================

A clean clone of the release commit ``13395be``, with ``build/`` a fresh link to an empty folder, ran ``make signoff`` and then ``signoff run signoff/abakan_fme.toml --release``.

``make signoff`` rebuilt the layout of the closing run R33: the final DEF, without comments or a date, has the digest committed for release 1.3 (``fc22dc93...``). Its sign-off step ended in SIGNOFF PASS with 29 checks (lock not applicable outside the working tree), and its steps ended 35 passed, 2 failed:

.. code-block:: text

   synth: pass; layout: pass (241 s); verdict: pass (816 s); overflow: FAIL; power-ratio: pass
   clock-check, scan-shift, xcheck, xcheck-netlist, equiv: pass; virus-activity: FAIL
   ir-round0: pass (601 s); ir-round1: pass (654 s); hotspot-lists-check: pass; hotspot-lists-check-cases: pass
   ir-after, ir-compare-1, ir-compare-2, hotspot-reasons, channel-mouths, round-summary, handoff: pass
   base-def, eco-src, eco-synth, change: pass; change-verdict: pass (SIGNOFF PASS abakan_fme_eco, 31 passed)
   change-mutants, change-clock-check, change-scan-shift, change-xcheck-netlist, change-equiv, base-def-case: pass
   change-virus-ir, change-virus-ir-cases, change-picture: pass
   signoff: failed: overflow virus-activity
   35 passed, 2 failed

   hotspot-lists-check: 2 committed lists, each the same as its round's
   power: standard-cell power, virus 96.273 mW over sustained 85.017 mW: ratio 1.132

The two failures are the rows of ``signoff/pending``: the global-route overflow (4 edges, ``make congestion-map`` fails on any) and the virus activity of the cost arrays (128 of 148 cycles, which the bench's activity check counts as errors). The commit also carries the change of release 1.4 as it stood then, and its steps passed there too, except that the change's hand-off views were not yet built by ``make signoff``.

The release run:

.. code-block:: text

   PASS  record       22 of 22 items passed
   SIGNOFF PASS abakan_fme: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every figure of the release run but the RTL simulation time equals that of R33 (101 figures compared), and the record check found each within its bound of ``runs/signoff.csv``.
