R41: release 1.5 from a clean clone
===================================

A clean clone of the release commit ``dfc94a1``, with ``build/`` a fresh link to an empty folder, ran ``make signoff`` (2 h 22 min), then ``signoff run signoff/abakan_fme.toml --release`` and ``signoff run signoff/abakan_fme_eco.toml --release`` beside its later steps, each with an ``--out`` of its own.

``make signoff`` rebuilt release 1.3's routed database exactly (``make base-def-check`` against the committed digest) and the change on it; the changed DEF, without comments or a date, has the digest of R35 and R38 (``38bbf30e...``). The fill stage put the same 632,044 shapes into the GDS as in R38, and both density tables equal R38's:

.. code-block:: text

   synth, layout: pass; verdict: pass (632 s, SIGNOFF PASS abakan_fme, 29 passed); overflow: FAIL
   power-ratio: pass (virus 96.273 mW over sustained 85.017 mW: ratio 1.132); unit-power ... equiv: pass; virus-activity: FAIL
   ir-round0, ir-round1, hotspot-lists-check, hotspot-lists-check-cases, ir-after, ir-compare-1, ir-compare-2: pass
   hotspot-reasons, channel-mouths, round-summary, handoff, base-def, eco-src, eco-synth, change: pass
   metal-fill: pass (255 s); base-layers: pass; base-layers-case: pass
   change-verdict: pass (2526 s, SIGNOFF PASS abakan_fme_eco, 31 passed, drc with the extra rules 2348 s)
   change-density: pass (674 s, SIGNOFF PARTIAL abakan_fme_density, open: drc, rule/AFil.g); density-table: pass
   change-virus-ir: pass (VDD 1.2307%, VSS 1.1523% at 1.25 times the trace's power); change-virus-ir-cases: pass
   change-handoff: FAIL (1 s); fill-bound: pass (the same slacks, capacitance and drop as R39); fill-bound-cases: pass
   change-mutants, change-clock-check, change-scan-shift, change-xcheck-netlist, change-equiv, base-def-case, change-picture: pass
   timed-power: FAIL (1 s); timed-power-cases: FAIL (0 s)
   signoff: failed: overflow virus-activity change-handoff timed-power timed-power-cases
   42 passed, 5 failed

Two failures are the pending rows of overflow and virus activity, as in R36. The other three had one cause. The timed power's make rules gave the hand-off netlist, SPEF and note of ``build/handoff_direct_off`` a rule that stops with "missing", and when ``make handoff`` builds its views into that folder, that rule replaced the hand-off's own netlist rule, so the hand-off stopped at its netlist and the timed power found no netlist. The development tree had those views from before, so the clash never showed there. Commit ``bafaa28`` defines the rule only where the hand-off rules don't build that folder. A second clone at that commit, on the same build folder, then ran the three failed steps again, with the steps that the commits after ``dfc94a1`` add to ``scripts/signoff.sh`` after them (the fill picture, the one-buffer pulse case and the hot spots of the timed drop map):

.. code-block:: text

   rerun: change-handoff: pass (391 s)
   rerun: timed-power: pass (2294 s)
   timed-report: virus standard cells 118.27 mW timed, 96.27 mW zero-delay; ratio 1.10 timed, 1.12 zero-delay
   rerun: timed-power-cases: pass (81 s)
   rerun: timed-pulse: pass (1 s)
   rerun: timed-hotspots: pass (23 s, 37 hot tiles, worst drop 13.821 mV on VDD)
   fill-picture: pass (the same picture as the committed one, byte for byte)

Every figure of the timed report equals R40's; only the run times differ.

The release runs, on the layouts of ``make signoff`` at ``dfc94a1``:

.. code-block:: text

   signoff run signoff/abakan_fme.toml --release
   PASS  record       22 of 22 items passed
   SIGNOFF PASS abakan_fme: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff run signoff/abakan_fme_eco.toml --release
   PASS  frozen       5 of 5 items passed
   PASS  drc          3 of 3 items passed (the kit's extra rules were not run: this is a release of over 10,000 cells)
   PASS  faults       1 of 1 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS abakan_fme_eco: 31 passed; not applicable: lock, rebuilt, levels

Each record check found every figure within its bound of ``runs/signoff.csv``. The extra rules were judged in the change's verdict of ``make signoff`` above, on the same filled GDS. The lock check was not applicable in the clones; it passed in the closing run R38.
