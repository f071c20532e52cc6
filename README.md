# Abakan-FME

Abakan-FME is the B-picture fractional motion estimation block of a VC-1 Blu-ray encoder. It scores half-sample, quarter-sample, direct-mode and interpolated candidates around the vectors of integer search with VC-1 bicubic filters and 4x4 Hadamard costs, one macroblock (MB) per 560 cycles at 137.1 MHz for 1080p at 30 frames. It is one flat macro in IHP SG13G2 on a locked outline of 3.54 mm2 with ten SRAMs, with valid/ready streams (128-bit source, two 64-bit refills and a 64-bit candidate descriptor in, a 96-bit result out) and a 32-bit APB on its own clock.

![Routed layout of Abakan-FME](doc/images/abakan_fme_routed.png)

The routed base of releases 2.0 and 2.1, with the window-bank stacks on the north edge and the current-MB SRAMs above the south pins.

## Targets and results

The figures are those of release 2.1 from its release run R47, a clean clone of commit `cf8c7fd`, unless the run column names another. Release 2.1 carries release 2.0's layout unchanged.

| target | limit | release 2.1 | run |
|---|---|---|---|
| cycles per MB, steady state | 560 | 455 | R47, bench `test=workload` |
| cycles per 120-MB row with its window load | 67,200 | 55,515 | R47 |
| half-to-quarter turnaround | 24 cycles | 18 | R47 |
| `DIRECT_OFF` | as specified | `test=directoff` and the whole bench pass on the changed RTL and netlist, 6 of 6 mutants caught | R47 |
| instances | about 32,000 | 56,479 standard cells synthesized, 1.76 times (release 1.5: 57,693); 73,189 in the final layout (66,059 placed), by class in R46 | R47, `make instance-classes` |
| sustained-MB standard-cell power with glitches | 96.68 mW | 89.81 mW (release 1.5: 107.43 mW), 75.06 mW without glitches | R47, `make power-target` |
| power at one MB per 560 cycles | stated | block 95.00 mW (standard cells 75.37 mW, SRAMs 19.62 mW), idle cycles at 12.83 mW of standard cells | R47, `make power-target` |
| change on the base | metal only | 27 spare cells used, 76 nets rerouted, base layers unchanged (frozen check) | R47 |
| setup, 7.29 ns, OCV, 0.22 ns uncertainty | 0 | func +0.235 slow, +2.020 typical, +2.587 fast (ns); worst path `u_interp_fwd.fy_1[0]` to `intermediate_2[29]`, 26 cells | R47, `make worst-paths` |
| hold, every mode and corner | 0 | func +0.402 / +0.254 / +0.133, shift +0.402 / +0.254 / +0.133 (slow / typical / fast, ns) | R47 |
| scan shift setup at 25 MHz, slow corner | 0 | +22.20 ns | R47 |
| insertion delay and skew | 3.0 and 0.6 ns | 1.82 and 0.28 ns slow (1.15 and 0.18 typical, 0.79 and 0.12 fast) | R47, `make clock-check` |
| port registers from mean arrival | 0.3 ns | 0.158 ns | R47, `make clock-check` |
| load, slew, fanout, slow, maximum RC | Liberty, fanout 8 | none over | R47 |
| IR drop at 1.25 times virus power | 2% per rail | VDD 1.071%, VSS 0.997% (0.857% and 0.798% at 122.1 mW, held to 1.6%) | R47 |
| the same, gate-level virus trace | 2% per rail | VDD 1.072%, VSS 0.998% (122.1 mW) | R47, `make virus-trace-ir` |
| the same, virus power with glitches | 2% per rail | VDD 1.225%, VSS 1.133% (136.5 mW with glitches) | R47, `make timed-power` |
| supply grid current density | the kit's average limits | every piece at most 0.225 of its limit at 1.25 times the timed virus power (TopMetal2 bar beside the middle tap), at most 0.140 at one MB per 560 cycles | R47, `make grid-em` |
| glitch share of standard-cell power | stated | virus 15.0% (84.85 to 99.88 mW), sustained 16.4%, virus over sustained 1.112 (1.130 without glitches) | R47 |
| hot spots | cleared locally | two rounds, 16 pairs, 81 tiles left, 79 without a local fix under the rules, 2 for a further round; worst 10.29 mV | R44, R47 |
| global-route overflow | 0 | 4 tracks on 3 edges (release 1.5: 4 on 4) | R44 |
| routing, main DRC rules, LVS, antennas | clean | 0 router violations, 0 markers of the main rules, LVS and antennas pass | R47 |
| the kit's extra and density rules | clean | 0 markers of the extra rules and none of the density rules on the filled GDS | R47 |
| metal, Activ and GatPoly density | the kit's rules | met on every layer: Activ 35.86% (windows 30.58% to 40.68%), GatPoly 21.59%, Metal1 to Metal5 36.92% to 42.46% with fill (lowest window 28.75% on Metal2), TopMetal1 and TopMetal2 46.33% and 42.02% | R47, `make density-table` |
| timing with the fill as grounded metal | 0 | setup +0.088 ns slow, hold +0.103 ns shift fast, no slew or load violation; net capacitance +8.2%, virus power +1.1% | R47, `make fill-bound` |
| scan chains | 8 of equal length | 8 of 1,188 or 1,189 flops, shifted bit by bit | R47, `make scan-shift` |
| outline and pins | locked | core 2,400.48 by 1,406.16 um, die 3,544,328 um2, unchanged | R47 |
| spare cells | about 1% | 640 in 40 clusters, 27 used, 613 left | R47 |
| coverage, mutants | 90%, 26 of 30, 14 of 20 | 99.3% of lines, 97.7% of branches; 28 of 30 on the base RTL, 29 of 30 on the changed RTL, 17 of 20 control | R47 |

## Status

Release 2.1 is commit `cf8c7fd`. It carries release 2.0's layout unchanged and adds to `make signoff` the current-density check of the supply grid, the instance count by class and the worst paths of the delivered layout. Its figures come from the release run R47, a clean clone of that commit, in which `make signoff` ran alone on the machine and then each release run in turn. The grid, class and path analysis of release 2.0's layout is run R46. The commits after `cf8c7fd` add the window's unit testbench and documents, and change no layout input. The history of releases 1.0 to 2.1 is in the release notes.

Signed off are timing, loads, IR drop, equivalence, the frozen check, the kit's main, extra and density rules, LVS and antennas: the base's release run (29 checks) and the change's release run (31 checks) end in SIGNOFF PASS in both modes at every corner, and so does the change's own verdict with the extra rules (31 checks), which a release run of this size leaves out. `make signoff` ended in one pass with 58 steps passed and 2 failed, the two pending rows below.

The block as a whole is not signed off, since two items fail. Each stands in `signoff/pending`:

- `route_overflow`: 4 tracks of overflow on 3 gcell edges at the west end of the current-MB SRAM row, each with a free track beside it. The specification records three approaches. The detailed route is clean.
- `virus_activity`: the cost arrays take new data in 128 of the 148 cycles of the virus window, a bound of the slot schedule (R13).

Also open:

- 81 tiles stay marked on the final drop map, 79 of them without a local fix under the committed rules and 2 that a further round would take, the worst at 10.29 mV, 8.9 mV under the limit.
- The instance count is 1.76 times the plan, because each interpolator takes about 15,700 cells (R01).
- The fill is bounded as grounded metal, not computed as floating fill, and the SPEF leaves it out.
- The glitch figures are estimates at the typical corner without crosstalk, on SRAM models without internal timing, and glitches and fill were not run together. The SRAMs' timed power is about 1% under their zero-delay power, which is not explained.
- The timed drop map marks 57 tiles by the same rules, the worst at 11.76 mV, with no round made for them, since the drop at 1.25 times that power stays 5.3 mV under the limit.
- Dynamic supply noise is not analysed, and the signal and clock nets' current density is not checked, because the kit gives no RMS or peak limit.
- The mutant `u_ref_bwd.valid_2 stuck at 1` survives the locked bench (R47). A unit testbench of the window catches it (`make unit-bench-window-case`), but sign-off's mutant count uses the locked bench alone.
- Setup at the slow corner has +0.235 ns. Two long nets of the forward interpolator round a current-MB SRAM (R46); buffering them or keeping the interpolators north of that row needs a new base.

Closed are the documents, the reference model, RTL and testbench, the constraints, the layout with its change and fill, and the hand-off views.

## Build and test

The test command is `make ci`, which `.ci/run` calls on every landing. It runs sign-off's function checks on the RTL and the changed RTL, the unit testbenches, the bad inputs of the power, grid-current, worst-path and instance-class checks, synthesis, the flow through global placement with its floorplan, pin and scan checks, equivalence, the reset and scan shift simulations and sign-off's early checks, and ends with `N passed, N failed`.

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
