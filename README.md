# Abakan-FME

Abakan-FME is the B-picture fractional motion estimation block of a VC-1 Blu-ray encoder. It scores half-sample, quarter-sample, direct-mode and interpolated candidates around the vectors of integer search with VC-1 bicubic filters and 4x4 Hadamard costs, one macroblock (MB) per 560 cycles at 137.1 MHz for 1080p at 30 frames. It is one flat macro in IHP SG13G2 on a locked outline of 3.54 mm2 with ten SRAMs, with valid/ready streams (128-bit source, two 64-bit refills and a 64-bit candidate descriptor in, a 96-bit result out) and a 32-bit APB on its own clock.

![Routed layout of Abakan-FME](doc/images/abakan_fme_routed.png)

The routed base of release 2.4, with the window-bank stacks on the north edge and the current-MB SRAMs above the south pins.

## Targets and results

The figures are those of release 2.4 from its release run R54, a clean clone of commit `fe57b0a` (`make signoff`) checked out at `b5fbe6d` for the release runs, unless the run column names another. Release 2.4 is a new base from the same frozen RTL as releases 2.0 to 2.3, with the two north supply bars 5 um apart.

| target | limit | release 2.4 | run |
|---|---|---|---|
| cycles per MB, steady state | 560 | 455 | R54, bench `test=workload` |
| cycles per 120-MB row with its window load | 67,200 | 55,515 | R54 |
| half-to-quarter turnaround | 24 cycles | 18 | R54 |
| `DIRECT_OFF` | as specified | `test=directoff` and the whole bench pass on the changed RTL and netlist, 6 of 6 mutants caught | R54 |
| instances | about 32,000 | 56,479 standard cells synthesized, 1.76 times (release 1.5: 57,693); 72,180 in the final layout (65,988 placed), by class | R54, `make instance-classes` |
| sustained-MB standard-cell power with glitches | 96.68 mW | 88.65 mW (release 2.3: 89.23 mW), 74.01 mW without glitches | R54, `make power-target` |
| power at one MB per 560 cycles | stated | block 94.16 mW (standard cells 74.38 mW, SRAMs 19.78 mW), idle cycles at 12.53 mW of standard cells | R54, `make power-target` |
| change on the base | metal only | 27 spare cells used, 77 nets rerouted, base layers unchanged (frozen check) | R54 |
| supply taps | five a rail on TopMetal2 along the north edge, where the chip trunk runs | ten, alternating, VDD westmost, each with a TopMetal2 path to the die edge past no other net's metal; the abstract's pins the same | R54, `make ci-place`, `make handoff` |
| setup, 7.29 ns, OCV, 0.22 ns uncertainty | 0 | func +0.893 slow, +2.125 typical, +2.608 fast (ns), release 2.3 +0.825 slow; worst paths from `u_interp_bwd.fx_2[0]` inside the backward interpolator (+0.893 to +0.917 ns, 26 to 31 cells) | R54, `make worst-paths` |
| hold, every mode and corner | 0 | func +0.355 / +0.235 / +0.122, shift +0.338 / +0.187 / +0.097 (slow / typical / fast, ns); the shift figures are the removal check of `apb_presetn` at its synchronizer | R54 |
| scan shift setup at 25 MHz, slow corner | 0 | +23.16 ns, the recovery check of `rst_n` (data paths +24.53 ns) | R54 |
| insertion delay and skew | 3.0 and 0.6 ns | 1.71 and 0.34 ns slow (1.08 and 0.22 typical, 0.74 and 0.15 fast) | R54, `make clock-check` |
| port registers from mean arrival | 0.3 ns | 0.192 ns | R54, `make clock-check` |
| load, slew, fanout, slow, maximum RC | Liberty, fanout 8 | none over | R54 |
| IR drop at 1.25 times virus power | 2% per rail | VDD 0.979%, VSS 0.919% (0.783% and 0.735% at 121.0 mW, held to 1.6%) | R54 |
| the same, gate-level virus trace | 2% per rail | VDD 0.979%, VSS 0.920% (121.0 mW) | R54, `make virus-trace-ir` |
| the same, virus power with glitches | 2% per rail | VDD 1.130%, VSS 1.032% (135.8 mW with glitches) | R54, `make timed-power` |
| supply grid current density | the kit's average limits | every piece at most 0.217 of its limit at 1.25 times the timed virus power (VDD's TopMetal2 bar beside the tap at 1,098.35 um); taps 20.8 to 42.1 mA | R54, `make grid-em` |
| glitch share of standard-cell power | stated | virus 15.2% (83.78 to 98.76 mW), sustained 16.5%, virus over sustained 1.114 (1.132 without glitches) | R54 |
| hot spots | cleared locally | two rounds made again on the new bars, 24 pairs, 95 tiles left, none with a local fix under the rules; worst 9.40 mV | R53, R54 |
| global-route overflow | 0 | 4 tracks on 4 edges, one in the current-MB row's centre gap (release 2.3: 11 on 9) | R53, R54 |
| routing, main DRC rules, LVS, antennas | clean | 0 router violations, 0 markers of the main rules, LVS and antennas pass | R54 |
| the kit's extra and density rules | clean | 0 markers of the extra rules and none of the density rules on the filled GDS | R54 |
| TopMetal2 space beside a line wider than 5 um over a run of more than 50 um (the kit's rule TM2.bR) | 5 um | 0 markers on the base GDS and on the filled GDS | R53, R54, `make topmetal2-space` |
| metal, Activ and GatPoly density | the kit's rules | met on every layer: Activ 35.86% (windows 30.56% to 40.71%), GatPoly 21.66%, Metal1 to Metal5 37.05% to 42.42% with fill (lowest window 26.39% on Metal5), TopMetal1 and TopMetal2 46.45% and 42.06% | R54, `make density-table` |
| timing with the fill as grounded metal | 0 | setup +0.801 ns slow (inside the backward interpolator), hold +0.104 ns fast in func and +0.046 ns in shift (the removal check of `apb_presetn`), no slew or load violation; net capacitance +8.14%, virus power +1.1% | R54, `make fill-bound` |
| scan chains | 8 of equal length | 8 of 1,188 or 1,189 flops (9,507), shifted bit by bit | R54, `make scan-shift` |
| outline and pins | locked | core 2,400.48 by 1,406.16 um, die 3,544,328 um2, unchanged | R54 |
| spare cells | about 1% | 656 in 41 clusters, 27 used, 629 left | R54 |
| coverage, mutants | 90%, 26 of 30, 14 of 20 | 99.3% of lines, 97.7% of branches; 28 of 30 on the base RTL and on the changed RTL, 17 of 20 control; the survivor `u_ref_bwd.valid_2` stuck at 1 changes no port and fails the bench's probe build | R54, `make bench-probes-case` |

## Status

Release 2.4 is commit `b5fbe6d`, a new base from the frozen RTL of releases 2.0 to 2.3 whose two north supply bars stand 5 um apart. The kit's rule TM2.bR is held by the project's own checks, because sign-off's drc does not run the kit's recommended rules and the kit's KLayout deck does not find two separate bars: the floorplan check on the TopMetal2 grid shapes before placement, and `make topmetal2-space` on the base GDS and the filled GDS in `make signoff`, each with a bad case that fails. The layout changed from global routing on, so the hot-spot lists were made again, and the change `DIRECT_OFF` is made again on the new base by the same scripts, so no script of an earlier metal-only change is left out of the build. The closing runs are run R53 and the release run R54, in which `make signoff` ran on a clean clone of commit `fe57b0a` (the layout) and both release runs on the same clone at `b5fbe6d`, which adds only the records. Later commits hold documents only. The history of releases 1.0 to 2.4 is in the release notes.

Signed off are timing, loads, IR drop, equivalence, the frozen check, the kit's main, extra and density rules, LVS and antennas: the base's and the change's verdicts in `make signoff` end in SIGNOFF PASS (29 and 31 checks) in both modes at every corner, the change's with the extra and density rules, and so do both release runs (29 and 31 checks, record 22 of 22, R54). `make signoff` ended in one pass with 65 steps passed and 2 failed, the two pending rows below (R54). The release runs were started beside `make signoff` to end within the session, under a watchdog that would have ended them on low memory; neither was ended.

The block as a whole is not signed off, since two items fail. Each stands in `signoff/pending`:

- `route_overflow`: 4 tracks of overflow on 4 gcell edges, one track each: three on the backward window's transport bus at the east stack's spine edge beside the TopMetal1 strap at 1,542.66 um, and one in the current-MB row's centre gap. The specification records four approaches. The detailed route is clean.
- `virus_activity`: the cost arrays take new data in 128 of the 148 cycles of the virus window, a bound of the slot schedule (R13).

Also open:

- 95 tiles stay marked on the final drop map, none with a local fix under the committed rules, the worst at 9.40 mV, 9.8 mV under the limit at virus power.
- The instance count is 1.76 times the plan, because each interpolator takes about 15,700 cells (R01).
- The fill is bounded as grounded metal, not computed as floating fill, and the SPEF leaves it out.
- The glitch figures are estimates at the typical corner without crosstalk, on SRAM models without internal timing, and glitches and fill were not run together.
- The timed drop map marks 71 tiles by the same rules, the worst at 10.85 mV, with no round made for them, since the drop at 1.25 times that power stays 10.4 mV under the limit.
- Dynamic supply noise is not analysed, and the signal and clock nets' current density is not checked, because the kit gives no RMS or peak limit.
- The mutant `u_ref_bwd.valid_2 stuck at 1` changes no port, so sign-off's mutant check, which builds the bench without probes, counts it as a survivor (28 of 30). The bench's probe build (`make bench-probes-case`) and the window's unit testbench catch it.
- Hold at the fast corner has +0.122 ns in func and +0.097 ns in shift, where the worst is the removal check of `apb_presetn` at its synchronizer (release 2.3: +0.107 ns), and +0.046 ns there with the fill as grounded metal.
- The abstract's TopMetal2 obstruction covers the supply taps as well as the bars, so a chip tool that refuses a pin inside an obstruction needs the taps cut out of it.
- Why moving the VSS bar 2 um north, on layers that carry no signal, changed the global route was not traced (R53).

Closed are the documents, the reference model, RTL and testbench, the constraints, the layout with its change and fill, and the hand-off views.

## Build and test

The test command is `make ci`, which `.ci/run` calls on every landing. It runs sign-off's function checks on the RTL and the changed RTL, the unit testbenches, the top-level bench's probe build with its bad case, the bad inputs of the power, grid-current, worst-path, instance-class and TopMetal2-spacing checks, synthesis, the flow through global placement with its floorplan, pin and scan checks, equivalence, the reset and scan shift simulations and sign-off's early checks, and ends with `N passed, N failed`.

`make signoff` runs outside CI. From a clean checkout it builds and signs off the base layout, the change `DIRECT_OFF` on it and the fill, and runs the project's own checks. Link `build/` to a folder outside the checkout first.

| command | what it does |
|---|---|
| `make handoff` | the hand-off views (database, GDS, LEF, Liberty, netlists, SPEF, SDC, virus activity, drop maps) into `build/handoff/`, which `make signoff` also writes for the filled layout into `build/handoff_direct_off/` |
| `make change-gds`, `make metal-fill` | the metal-only change and the fill of its GDS |
| `make synth`, `make place`, `make gds` | synthesis, the flow to detailed placement, or to GDS |

## What you need installed

- The sign-off command `signoff`. The project's `scripts/` cover what it does not measure.
- The IHP SG13G2 kit in `$PDK_ROOT` and the layout flow in `$FLOW_HOME`.
- The synthesis, layout, simulation and equivalence tools, which the [tools guide](tools/README.rst) lists with their versions and steps.

## Documents

- [Specification](doc/plan.rst)
- [Interface](doc/interface.rst)
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Release notes](doc/release_notes.rst)
- [Runs](runs/runs.rst)
