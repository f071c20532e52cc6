# Abakan-FME

Abakan-FME is the B-picture fractional motion estimation block of a VC-1 Blu-ray encoder. It scores half-sample, quarter-sample, direct-mode and interpolated candidates around the vectors of integer search with VC-1 bicubic filters and 4x4 Hadamard costs, one macroblock (MB) per 560 cycles at 137.1 MHz for 1080p at 30 frames. It is one flat macro in IHP SG13G2 on a locked outline of 3.54 mm2 with ten SRAMs, with valid/ready streams (128-bit source, two 64-bit refills and a 64-bit candidate descriptor in, a 96-bit result out) and a 32-bit APB on its own clock.

![Routed layout of Abakan-FME](doc/images/abakan_fme_routed.png)

The routed base of release 2.2, with the window-bank stacks on the north edge and the current-MB SRAMs above the south pins.

## Targets and results

The figures are those of release 2.2 from its release run R50, a clean clone of commit `68743a2`, unless the run column names another. Release 2.2 is a new base from the same frozen RTL as releases 2.0 and 2.1.

| target | limit | release 2.2 | run |
|---|---|---|---|
| cycles per MB, steady state | 560 | 455 | R50, bench `test=workload` |
| cycles per 120-MB row with its window load | 67,200 | 55,515 | R50 |
| half-to-quarter turnaround | 24 cycles | 18 | R50 |
| `DIRECT_OFF` | as specified | `test=directoff` and the whole bench pass on the changed RTL and netlist, 6 of 6 mutants caught | R50 |
| instances | about 32,000 | 56,479 standard cells synthesized, 1.76 times (release 1.5: 57,693); 72,445 in the final layout (65,988 placed), by class | R50, `make instance-classes` (run again after a fix, see R50) |
| sustained-MB standard-cell power with glitches | 96.68 mW | 89.35 mW (release 2.1: 89.81 mW), 74.81 mW without glitches | R50, `make power-target` |
| power at one MB per 560 cycles | stated | block 94.77 mW (standard cells 75.04 mW, SRAMs 19.73 mW), idle cycles at 13.03 mW of standard cells | R50, `make power-target` |
| change on the base | metal only | 28 spare cells used, 79 nets rerouted, base layers unchanged (frozen check) | R50 |
| setup, 7.29 ns, OCV, 0.22 ns uncertainty | 0 | func +0.761 slow, +2.034 typical, +2.567 fast (ns), release 2.1 +0.235 slow; worst path `u_interp_fwd.fx_1[0]` to `intermediate_2[82]`, 31 cells, all in the west bay | R50, `make worst-paths` |
| hold, every mode and corner | 0 | func +0.343 / +0.215 / +0.098, shift +0.343 / +0.215 / +0.098 (slow / typical / fast, ns) | R50 |
| scan shift setup at 25 MHz, slow corner | 0 | +22.48 ns | R50 |
| insertion delay and skew | 3.0 and 0.6 ns | 1.83 and 0.31 ns slow (1.16 and 0.20 typical, 0.80 and 0.13 fast) | R50, `make clock-check` |
| port registers from mean arrival | 0.3 ns | 0.187 ns | R50, `make clock-check` |
| load, slew, fanout, slow, maximum RC | Liberty, fanout 8 | none over | R50 |
| IR drop at 1.25 times virus power | 2% per rail | VDD 1.169%, VSS 0.893% (0.935% and 0.714% at 121.7 mW, held to 1.6%) | R50 |
| the same, gate-level virus trace | 2% per rail | VDD 1.170%, VSS 0.893% (121.7 mW) | R50, `make virus-trace-ir` |
| the same, virus power with glitches | 2% per rail | VDD 1.389%, VSS 1.029% (136.2 mW with glitches) | R50, `make timed-power` |
| supply grid current density | the kit's average limits | every piece at most 0.234 of its limit at 1.25 times the timed virus power (TopMetal2 bar beside the middle tap) | R50, `make grid-em` |
| glitch share of standard-cell power | stated | virus 14.9% (84.51 to 99.29 mW), sustained 16.3%, virus over sustained 1.111 (1.131 without glitches) | R50 |
| hot spots | cleared locally | two rounds made again on the new base, 24 pairs, 62 tiles left, none with a local fix under the rules; worst 11.22 mV | R49, R50 |
| global-route overflow | 0 | 11 tracks on 10 edges, none at the current-MB row (release 2.1: 4 on 3, at its west end) | R49, R50 |
| routing, main DRC rules, LVS, antennas | clean | 0 router violations, 0 markers of the main rules, LVS and antennas pass | R50 |
| the kit's extra and density rules | clean | 0 markers of the extra rules and none of the density rules on the filled GDS | R50 |
| metal, Activ and GatPoly density | the kit's rules | met on every layer: Activ 35.87% (windows 30.58% to 40.72%), GatPoly 21.65%, Metal1 to Metal5 37.09% to 42.40% with fill (lowest window 26.70% on Metal2), TopMetal1 and TopMetal2 46.45% and 42.02% | R50, `make density-table` |
| timing with the fill as grounded metal | 0 | setup +0.702 ns slow, hold +0.074 ns shift fast, no slew or load violation; net capacitance +8.1%, virus power +1.1% | R50, `make fill-bound` |
| scan chains | 8 of equal length | 8 of 1,188 or 1,189 flops, shifted bit by bit | R50, `make scan-shift` |
| outline and pins | locked | core 2,400.48 by 1,406.16 um, die 3,544,328 um2, unchanged | R50 |
| spare cells | about 1% | 640 in 40 clusters, 28 used, 612 left | R50 |
| coverage, mutants | 90%, 26 of 30, 14 of 20 | 99.3% of lines, 97.7% of branches; 28 of 30 on the base RTL and on the changed RTL, 17 of 20 control; the survivor `u_ref_bwd.valid_2` stuck at 1 changes no port and fails the bench's probe build | R50, `make bench-probes-case` |

## Status

Release 2.2 is commit `68743a2` (its instance-class script is fixed in `0b3e896`, which changes no layout input), a new base from the frozen RTL of releases 2.0 and 2.1. A partial blockage over the south-west band steers global placement, the interpolator cells still south of the current-MB row are moved north, and routed repair keeps a setup margin of 0.2 ns (specification, South-west band and Repair margins). Setup at the slow corner rose from +0.235 to +0.761 ns on the delivered layout. The trials are run R48, the closing runs R49 and the release run R50, a clean clone of that commit. The history of releases 1.0 to 2.2 is in the release notes.

Signed off are timing, loads, IR drop, equivalence, the frozen check, the kit's main, extra and density rules, LVS and antennas: the base's and the change's verdicts in `make signoff` end in SIGNOFF PASS (29 and 31 checks) in both modes at every corner, the change's with the extra and density rules, and so do both release runs (29 and 31 checks, R50). `make signoff` ended in one pass with 60 steps passed and 3 failed: the two pending rows and the instance classes, whose script had no class for 498 cells that timing repair wrote anew; commit `0b3e896` adds it, and the step then passed on the same build, the two pending rows below. It ran alone on the machine until its last steps, beside which the release runs were started (R50).

The block as a whole is not signed off, since two items fail. Each stands in `signoff/pending`:

- `route_overflow`: 11 tracks of overflow on 10 gcell edges, one track each but one, beside TopMetal1 straps on the backward window's transport bus at the east stack's spine edge and in the west bay's lowest rows, and none at the current-MB row. The specification records four approaches. The detailed route is clean.
- `virus_activity`: the cost arrays take new data in 128 of the 148 cycles of the virus window, a bound of the slot schedule (R13).

Also open:

- 62 tiles stay marked on the final drop map, none with a local fix under the committed rules, the worst at 11.22 mV, 8.0 mV under the limit at virus power.
- The instance count is 1.76 times the plan, because each interpolator takes about 15,700 cells (R01).
- The fill is bounded as grounded metal, not computed as floating fill, and the SPEF leaves it out.
- The glitch figures are estimates at the typical corner without crosstalk, on SRAM models without internal timing, and glitches and fill were not run together.
- The timed drop map marks 44 tiles by the same rules, the worst at 13.34 mV, with no round made for them, since the drop at 1.25 times that power stays 7.3 mV under the limit.
- Dynamic supply noise is not analysed, and the signal and clock nets' current density is not checked, because the kit gives no RMS or peak limit.
- The mutant `u_ref_bwd.valid_2 stuck at 1` changes no port, so sign-off's mutant check, which builds the bench without probes, counts it as a survivor (28 of 30). The bench's probe build (`make bench-probes-case`) and the window's unit testbench catch it.
- Hold at the fast corner has +0.098 ns (+0.133 ns in release 2.1), and +0.074 ns with the fill as grounded metal.

Closed are the documents, the reference model, RTL and testbench, the constraints, the layout with its change and fill, and the hand-off views.

## Build and test

The test command is `make ci`, which `.ci/run` calls on every landing. It runs sign-off's function checks on the RTL and the changed RTL, the unit testbenches, the top-level bench's probe build with its bad case, the bad inputs of the power, grid-current, worst-path and instance-class checks, synthesis, the flow through global placement with its floorplan, pin and scan checks, equivalence, the reset and scan shift simulations and sign-off's early checks, and ends with `N passed, N failed`.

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
