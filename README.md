# Abakan-FME

Abakan-FME is the B-picture fractional motion estimation block of a VC-1 Blu-ray encoder. It scores half-sample, quarter-sample, direct-mode and interpolated candidates around the vectors of integer search with VC-1 bicubic filters and 4x4 Hadamard costs, one macroblock (MB) per 560 cycles at 137.1 MHz for 1080p at 30 frames. It is one flat macro in IHP SG13G2 on a locked outline of 3.54 mm2 with ten SRAMs, with valid/ready streams (128-bit source, two 64-bit refills and a 64-bit candidate descriptor in, a 96-bit result out) and a 32-bit APB on its own clock.

![Routed layout of Abakan-FME](doc/images/abakan_fme_routed.png)

The routed base of release 2.3, with the window-bank stacks on the north edge and the current-MB SRAMs above the south pins.

## Targets and results

The figures are those of release 2.3 from its release run R52, a clean clone of commit `e91dfbb`, unless the run column names another. Release 2.3 is a new base from the same frozen RTL as releases 2.0 to 2.2, with the supply taps placed again.

| target | limit | release 2.3 | run |
|---|---|---|---|
| cycles per MB, steady state | 560 | 455 | R52, bench `test=workload` |
| cycles per 120-MB row with its window load | 67,200 | 55,515 | R52 |
| half-to-quarter turnaround | 24 cycles | 18 | R52 |
| `DIRECT_OFF` | as specified | `test=directoff` and the whole bench pass on the changed RTL and netlist, 6 of 6 mutants caught | R52 |
| instances | about 32,000 | 56,479 standard cells synthesized, 1.76 times (release 1.5: 57,693); 72,879 in the final layout (65,988 placed), by class | R52, `make instance-classes` |
| sustained-MB standard-cell power with glitches | 96.68 mW | 89.23 mW (release 2.2: 89.35 mW), 74.56 mW without glitches | R52, `make power-target` |
| power at one MB per 560 cycles | stated | block 94.52 mW (standard cells 74.86 mW, SRAMs 19.67 mW), idle cycles at 12.60 mW of standard cells | R52, `make power-target` |
| change on the base | metal only | 28 spare cells used, 78 nets rerouted, base layers unchanged (frozen check) | R52 |
| supply taps | five a rail on TopMetal2 along the north edge, where the chip trunk runs | ten, alternating, VDD westmost, each with a TopMetal2 path to the die edge past no other net's metal; the abstract's pins the same | R52, `make ci-place`, `make handoff` |
| setup, 7.29 ns, OCV, 0.22 ns uncertainty | 0 | func +0.825 slow, +1.870 typical, +2.452 fast (ns), release 2.2 +0.761 slow; worst path the input `refill_fwd_valid` to its skid buffer's clock gate (5 cells, the gate's clock 0.89 ns early), then `u_sequencer.half_fwd_6` into the forward interpolator (+0.848 ns, 23 cells) | R52, `make worst-paths` |
| hold, every mode and corner | 0 | func +0.388 / +0.231 / +0.107, shift +0.388 / +0.231 / +0.107 (slow / typical / fast, ns) | R52 |
| scan shift setup at 25 MHz, slow corner | 0 | +25.19 ns | R52 |
| insertion delay and skew | 3.0 and 0.6 ns | 1.62 and 0.19 ns slow (1.03 and 0.12 typical, 0.70 and 0.08 fast) | R52, `make clock-check` |
| port registers from mean arrival | 0.3 ns | 0.122 ns | R52, `make clock-check` |
| load, slew, fanout, slow, maximum RC | Liberty, fanout 8 | none over | R52 |
| IR drop at 1.25 times virus power | 2% per rail | VDD 1.047%, VSS 0.894% (0.838% and 0.715% at 121.6 mW, held to 1.6%) | R52 |
| the same, gate-level virus trace | 2% per rail | VDD 1.048%, VSS 0.895% (121.6 mW) | R52, `make virus-trace-ir` |
| the same, virus power with glitches | 2% per rail | VDD 1.158%, VSS 1.012% (136.1 mW with glitches) | R52, `make timed-power` |
| supply grid current density | the kit's average limits | every piece at most 0.218 of its limit at 1.25 times the timed virus power (VDD's TopMetal2 bar beside the tap at 1,098.35 um); taps 20.8 to 42.2 mA | R52, `make grid-em` |
| glitch share of standard-cell power | stated | virus 15.1% (84.35 to 99.34 mW), sustained 16.4%, virus over sustained 1.113 (1.131 without glitches) | R52 |
| hot spots | cleared locally | two rounds made again on the new taps, 22 pairs, 88 tiles left, none with a local fix under the rules; worst 10.05 mV | R51, R52 |
| global-route overflow | 0 | 11 tracks on 9 edges, one in the current-MB row's centre gap (release 2.2: 11 on 10) | R51, R52 |
| routing, main DRC rules, LVS, antennas | clean | 0 router violations, 0 markers of the main rules, LVS and antennas pass | R52 |
| the kit's extra and density rules | clean | 0 markers of the extra rules and none of the density rules on the filled GDS | R52 |
| metal, Activ and GatPoly density | the kit's rules | met on every layer: Activ 35.87% (windows 30.57% to 40.70%), GatPoly 21.63%, Metal1 to Metal5 37.07% to 42.36% with fill (lowest window 26.87% on Metal2), TopMetal1 and TopMetal2 46.43% and 42.06% | R52, `make density-table` |
| timing with the fill as grounded metal | 0 | setup +0.520 ns slow (the input path `refill_fwd_valid` to its skid buffer's clock gate), hold +0.066 ns fast in both modes, no slew or load violation; net capacitance +8.15%, virus power +1.1% | R52, `make fill-bound` |
| scan chains | 8 of equal length | 8 of 1,188 or 1,189 flops (9,507), shifted bit by bit | R52, `make scan-shift` |
| outline and pins | locked | core 2,400.48 by 1,406.16 um, die 3,544,328 um2, unchanged | R52 |
| spare cells | about 1% | 656 in 41 clusters, 28 used, 628 left | R52 |
| coverage, mutants | 90%, 26 of 30, 14 of 20 | 99.3% of lines, 97.7% of branches; 28 of 30 on the base RTL and on the changed RTL, 17 of 20 control; the survivor `u_ref_bwd.valid_2` stuck at 1 changes no port and fails the bench's probe build | R52, `make bench-probes-case` |

## Status

Release 2.3 is commit `e91dfbb`, a new base from the frozen RTL of releases 2.0 to 2.2 whose ten supply taps alternate along the north edge, VDD westmost, each running from its own bar to the die edge, so that the chip trunk reaches every tap on TopMetal2 without crossing the other rail (specification, Power grid). The floorplan check fails on a tap whose way to the die edge is blocked by another net's metal, and the hand-off check holds the abstract's supply pins to the ten alternating taps. The hot-spot lists were made again on the new taps. The change `DIRECT_OFF` is made again on the new base by the same scripts, so no script of an earlier metal-only change is left out of the build. The closing runs are run R51 and the release run R52, a clean clone of that commit. Later commits hold records and documents only. The history of releases 1.0 to 2.3 is in the release notes.

Signed off are timing, loads, IR drop, equivalence, the frozen check, the kit's main, extra and density rules, LVS and antennas: the base's and the change's verdicts in `make signoff` end in SIGNOFF PASS (29 and 31 checks) in both modes at every corner, the change's with the extra and density rules, and so do both release runs (29 and 31 checks, R52). `make signoff` ended in one pass with 62 steps passed and 2 failed, the two pending rows below (R52). The release runs were started beside `make signoff` to end within the session, and the change's first release run was ended when free memory ran short and made again (R52).

The block as a whole is not signed off, since two items fail. Each stands in `signoff/pending`:

- `route_overflow`: 11 tracks of overflow on 9 gcell edges, one or two tracks each: six in the west bay's lowest rows, three on the backward window's transport bus at the east stack's spine edge, two of them beside the TopMetal1 strap at 1,542.66 um, and one in the current-MB row's centre gap beside the strap at 1,242.66 um. The specification records four approaches. The detailed route is clean.
- `virus_activity`: the cost arrays take new data in 128 of the 148 cycles of the virus window, a bound of the slot schedule (R13).

Also open:

- 88 tiles stay marked on the final drop map, none with a local fix under the committed rules, the worst at 10.05 mV, 9.1 mV under the limit at virus power.
- The instance count is 1.76 times the plan, because each interpolator takes about 15,700 cells (R01).
- The fill is bounded as grounded metal, not computed as floating fill, and the SPEF leaves it out.
- The glitch figures are estimates at the typical corner without crosstalk, on SRAM models without internal timing, and glitches and fill were not run together.
- The timed drop map marks 64 tiles by the same rules, the worst at 11.12 mV, with no round made for them, since the drop at 1.25 times that power stays 10.1 mV under the limit.
- Dynamic supply noise is not analysed, and the signal and clock nets' current density is not checked, because the kit gives no RMS or peak limit.
- The mutant `u_ref_bwd.valid_2 stuck at 1` changes no port, so sign-off's mutant check, which builds the bench without probes, counts it as a survivor (28 of 30). The bench's probe build (`make bench-probes-case`) and the window's unit testbench catch it.
- Hold at the fast corner has +0.107 ns (+0.098 ns in release 2.2), and +0.066 ns with the fill as grounded metal.
- The abstract's TopMetal2 obstruction covers the supply taps as well as the bars, so a chip tool that refuses a pin inside an obstruction needs the taps cut out of it.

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
