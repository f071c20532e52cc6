# Abakan-FME

Abakan-FME is the B-picture fractional motion estimation block of a VC-1 Blu-ray encoder. It scores half-sample, quarter-sample, direct-mode and interpolated candidates around the vectors of integer search with VC-1 bicubic filters and 4x4 Hadamard costs, one macroblock (MB) per 560 cycles at 137.1 MHz for 1080p at 30 frames. It is one flat macro in IHP SG13G2 on a locked outline of 3.54 mm2 with ten SRAMs, with valid/ready streams (128-bit source, two 64-bit refills and a 64-bit candidate descriptor in, a 96-bit result out) and a 32-bit APB on its own clock.

![Routed layout of Abakan-FME](doc/images/abakan_fme_routed.png)

The routed block of release 1.3, whose base layers later releases keep, with the window-bank stacks on the north edge and the current-MB SRAMs above the south pins.

## Targets and results

Release 1.5 keeps release 1.4's database, so most figures are run R35's, which R38 and R41 reproduced.

| target | limit | release 1.5 | run |
|---|---|---|---|
| cycles per MB, steady state | 560 | 455 | R35, bench `test=workload` |
| cycles per 120-MB row with its window load | 67,200 | 55,515 | R35 |
| half-to-quarter turnaround | 24 cycles | 18 | R35 |
| `DIRECT_OFF` | as specified | `test=directoff` and the whole bench pass on the RTL and the changed netlist, 6 of 6 mutants caught | R35 |
| instances | about 32,000 | 57,703 synthesized, 74,006 placed | R35 |
| base layers | as release 1.3 | 0 cells added, moved or resized, 1 tie output left open, 78 nets rerouted | R35 |
| setup, 7.29 ns, OCV, 0.22 ns uncertainty | 0 | func +0.532 slow, +2.018 typical, +2.513 fast (ns) | R35 |
| hold, every mode and corner | 0 | func +0.348 / +0.220 / +0.119, shift +0.324 / +0.168 / +0.069 (slow / typical / fast, ns) | R35 |
| scan shift setup at 25 MHz, slow corner | 0 | +25.91 ns | R35 |
| insertion delay and skew | 3.0 and 0.6 ns | 1.58 and 0.28 ns slow (1.00 and 0.18 typical, 0.69 and 0.12 fast) | R35, `make clock-check` |
| port registers from mean arrival | 0.3 ns | 0.134 ns | R35, `make clock-check` |
| load, slew, fanout, slow, maximum RC | Liberty, fanout 8 | none over, worst load 12.5 of 64 fF, fanout 8, ports buffered | R35 |
| IR drop at 1.25 times virus power | 2% per rail | VDD 1.230%, VSS 1.152% (0.984% and 0.922% at 133.4 mW, held to 1.6%) | R35 |
| the same, gate-level virus trace | 2% per rail | VDD 1.231%, VSS 1.152% (133.5 mW) | R35, `make virus-trace-ir` |
| the same, virus power with glitches | 2% per rail | VDD 1.440%, VSS 1.369% (155.1 mW) | R40 |
| glitch share of standard-cell power | stated | virus 18.6% (96.3 to 118.3 mW), sustained 20.2%, virus over sustained 1.10 (1.12 without glitches) | R40 |
| hot spots | cleared locally | two rounds, 11 pairs, 36 tiles left, 33 without a local fix, 3 for a third round whose trial raised the overflow from 4 to 10 edges | R32, R32a |
| global-route overflow | 0 | 4 edges of one track | R32 |
| routing, main DRC rules, LVS, antennas | clean | 0 router violations, 0 markers, pass | R35 |
| the kit's extra DRC rules | clean | 0 markers on release 1.4 and on the filled GDS | R37, R38 |
| metal density, global and 800 um windows | the kit's rules | met with fill (Metal1 35.08%, lowest window 26.67% on Metal4), missed on every metal layer without it | R38, R37 |
| Activ and GatPoly density | the kit's rules | Activ 32.56% against 35% (left to the chip), GatPoly 20.66% | R38, `make base-layers-check` |
| timing with the fill as grounded metal | 0 | setup +0.435 ns slow, hold +0.025 ns shift fast, no slew or load violation | R39 |
| scan chains | 8 of equal length | 8 of 1,160 or 1,161 flops, shifted bit by bit | R35, `make scan-shift` |
| outline and pins | locked | core 2,400.48 by 1,406.16 um, die 3,544,328 um2, unchanged (frozen check) | R35 |
| spare cells | about 1% | 640 in 40 clusters (11,684 um2), 28 used, 612 left | R30, R35 |
| coverage, mutants | 90%, 26 of 30, 14 of 20 | 99.2% of lines, 97.6% of branches, 28 of 30, 17 of 20 | R35 |

## Status

The figures are those of release 1.5, commit `bafaa28`, whose layout inputs are those of `dfc94a1`, measured by runs R37 to R41. The overflow and hot spots are release 1.3's (R32).

Signed off are timing, loads, IR drop, equivalence, the frozen check, the main and extra DRC rules, LVS and antennas, since the closing run R38 (31 checks) and both release runs of R41 (31 and 29 checks) end in SIGNOFF PASS in both modes at every corner. Those DRC rules found no marker on release 1.4 (R37) or the filled GDS (R38), and R41 judged the extra rules in `make signoff`, as a release run of this size leaves them out. The density rules are judged apart. On release 1.4 they fired on every metal layer and on Activ (R37), and with the fill of release 1.5 only Activ's global density is left (R38).

The block as a whole is not signed off, since three items fail. Each stands in `signoff/pending`:

- `route_overflow`: 4 gcell edges one track over capacity, each with a free track, three beside the current-MB SRAMs and one at the east stack's halo. The specification records three approaches. The detailed route is clean.
- `virus_activity`: the cost arrays take new data in 128 of the 148 cycles of the virus window, a bound of the slot schedule (R13).
- `abakan_fme_density:drc:rule/AFil.g`: Activ density 32.56% against 35%. Activ is a base layer, so the chip's fill must add it.

Also open:

- The hot tiles of the table stay, the worst at 11.81 mV, 7.4 mV under the limit.
- The instance count is 1.8 times the plan, because each interpolator takes about 15,700 cells (R01).
- The fill is bounded as grounded metal (R39), not computed as floating fill, and the SPEF leaves it out.
- The glitch figures are estimates at the typical corner without crosstalk, on SRAM models without internal timing. Glitches and fill together were not run (the fill adds 1.1% to the zero-delay power, R39).
- The timed drop map has 37 hot tiles, 22 of them new, with no round made, since its drop stays 5.4 mV under the limit (R40).
- Dynamic supply noise is not analysed.
- `make signoff` has not run whole from a clean clone of `bafaa28`. R41 ran it at `dfc94a1`, and the three steps that stopped there passed at `bafaa28` with the steps added after them.

Closed are the documents, the reference model, RTL and testbench, the constraints, the layout with its change and fill, and the hand-off views.

## Build and test

The test command is `make ci`, which `.ci/run` calls on every landing. It runs sign-off's function checks on the RTL and the changed RTL, synthesis, the flow through global placement with its floorplan, pin and scan checks, equivalence, the reset and scan shift simulations and sign-off's early checks, and ends with `N passed, N failed`.

`make signoff` runs outside CI. From a clean checkout it builds and signs off release 1.3's layout, the change of release 1.4 and the fill of release 1.5, and runs the project's own checks. Link `build/` to a folder outside the checkout first.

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
