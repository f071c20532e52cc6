# Abakan-FME

Abakan-FME is the B-picture fractional motion estimation block of a VC-1 Blu-ray encoder. For every macroblock it takes the integer forward and backward vectors and the co-located anchor vector from integer search, scores half-sample and quarter-sample candidates with VC-1 bicubic interpolation and a 4x4 Hadamard cost, scores the direct-mode and interpolated pairs, and returns the best mode with its vectors and costs. It sustains one macroblock per 560 cycles of 137.1 MHz (1080p at 30 frames). It is one flat level, `abakan_fme`, in IHP SG13G2, with eight 256x64 window banks and two 64x64 current-macroblock SRAMs, built at a filter width of 8.

![Routed layout](doc/images/abakan_fme_routed.png)

The picture shows the routed block: the forward and backward window banks in two stacks against the north edge, 70 um in from each side, with all four banks of a stack facing south so that each of the three 60 um channels holds one bank's pin edge; the datapath spine between the stacks; and the current-MB SRAMs in one row above the south pin band. The supply enters only at the ten TopMetal2 taps on the north edge.

## Release 1.5

This is release 1.5: release 1.4's layout, with the kit's whole rule deck run on it, metal fill added to its GDS, and its power measured with glitches. The database, the netlist and every view but the GDS are release 1.4's. The fill is a scripted stage after the GDS is written (`make metal-fill`), in the GDS's top cell on the kit's filler datatype, and it takes every metal layer over the kit's global and window density minimums (Metal1 35.08%, Metal2 to Metal5 36.93% to 40.77%, TopMetal1 and TopMetal2 46.23% and 42.02%). The base layers of the delivered GDS equal release 1.3's, cell by cell (`make base-layers-check`). The kit's extra DRC rules, which no earlier run had checked, found no marker on release 1.4 (R37) or on the filled GDS (R38). Activ stays at 32.56% against the kit's 35%, a base layer that a metal-only release must not change, so the chip's fill must make it up ([integration notes](doc/integration.rst), Metal density and fill). The closing run R38 ended in SIGNOFF PASS with 31 checks on the filled GDS, the extra rules included. With grounded fill on every wire the slack stays positive everywhere (setup +0.435 ns, hold +0.025 ns, R39). A timed simulation of the final netlist puts glitches at 18.6% of the virus window's standard-cell power and 20.2% of a sustained MB's, and the drop at 1.25 times the timed virus power is 1.440% on VDD and 1.369% on VSS (R40).

The release run R41, from a clean clone of commit `dfc94a1`, rebuilt release 1.3's routed database exactly and the same changed layout and fill as R38. `make signoff` ended 42 passed and 5 failed: the two pending rows of overflow and virus activity, and the changed layout's hand-off, the timed power and its bad cases, which stopped at once on a clash between the timed power's make rules and the hand-off's. Commit `bafaa28` mends the clash in `tools/timed_power.mk` alone. A clone at that commit, on the same build folder, ran those three steps again with the steps that `bafaa28` adds after them (the fill picture, the pulse case and the hot spots of the timed drop map), and all passed. `signoff run signoff/abakan_fme_eco.toml --release` and `signoff run signoff/abakan_fme.toml --release` ended in SIGNOFF PASS with 31 and 29 checks. Release 1.5 is commit `bafaa28`, whose layout inputs are those of `dfc94a1`.

![Metal fill](doc/images/abakan_fme_fill.png)

The metal fill of release 1.5 (orange) beside the drawn metal (blue): Metal2 over 160 by 100 um of the datapath at (1,000, 300) um, where the fill takes the room above the densely routed rows, and TopMetal1 over 480 by 300 um, where fill rectangles stand between the grid's straps and the hot-spot pairs.

## Release 1.4

Release 1.4 is a metal-only revision of release 1.3. It adds `DIRECT_OFF`, bit 16 of the `FRACTION` register: an MB that starts with it set never chooses the direct mode, while the direct cost, the unavailable flag and `DIRECT_ERRORS` report as before ([doc/interface.rst](doc/interface.rst), Registers). The change is a patch to the frozen RTL and bench in `eco/`, and a scripted stage that maps it onto 28 of the spare cells of release 1.3 and reroutes 78 nets on release 1.3's routed database, with every base-layer cell in its place ([doc/plan.rst](doc/plan.rst), Metal-only changes). The closing run R35 ended in SIGNOFF PASS with 31 checks, the frozen check among them (cells added 0, resized 0, moved 0, removed 1: the tie cell of `apb_prdata[16]`, which keeps its place with its output open; nets rerouted 78), and equivalence proved the changed layout against the synthesis of the changed RTL. The release run R36, from a clean clone of the release commit `9485abe`, rebuilt release 1.3's routed database exactly (the same final DEF, by its committed digest) and then the change (the same changed DEF as R35); `make signoff` ended 36 passed and 2 failed (the two rows of `signoff/pending`, below), and `signoff run signoff/abakan_fme_eco.toml --release` and `signoff run signoff/abakan_fme.toml --release` ended in SIGNOFF PASS. The hand-off views of the changed layout are built into `build/handoff_direct_off/` and described in the [integration notes](doc/integration.rst).

![Spare cells](doc/images/abakan_fme_spares.png)

The spare cells on the layout of release 1.4: the free ones blue, the 28 that the change took red (the two APB flops and the port buffer at the west edge, the register file's bits, the read decode and the candidate unit's bits and OR gates along the south band).

## Release 1.3

Release 1.3 is the base for metal-only changes. It adds spare cells to the base layers and changes nothing else: the RTL stays frozen at commit `fcffd8e`, the outline, pins and floorplan are those of release 1.2, and the two hot-spot rounds are made again on the layouts with spares. Its figures come from the closing run R33. The release run R34, from a clean clone of the release commit `13395be`, rebuilt the same final DEF; `make signoff` ended 35 passed and 2 failed (the same two pending rows), and `signoff run signoff/abakan_fme.toml --release` ended in SIGNOFF PASS with 29 checks, every figure equal to R33's. Releases 1.0 (commit `d0af52c`), 1.1 (commit `7d2758f`) and 1.2 (commit `e1f2e00`) stay buildable from their own commits.

Forty clusters of 16 spare cells (640 cells: inverters and buffers of two strengths, NAND, NOR, AND and OR gates of two and three inputs, a multiplexer, an XOR and two scan flip-flops with reset in each, 160 tie cells besides) lie on a 300 by 200 um grid over the standard-cell area and at the registers of the register file, sequencer, candidate unit, result path and APB slave. Their inputs are tied low, their outputs are open, and the spare flip-flops sit on the clock tree, the reset tree and the scan chains like every other flop. They take 11,684 um2 (1.1% of the standard-cell area) and 0.27 mW of clock power. Release 1.4 used 28 and left 612 (74 flip-flops, 2 of them on the APB clock).

## Targets and results

Layout figures of releases 1.4 and 1.5 come from run R35, the whole sign-off run with `--record` on the changed layout, and run R38, the same on release 1.5's filled GDS, which gave the same figures; those of release 1.3 come from run R33 on its final layout (flow inputs of commit `71a568f`). The release runs R41 (commit `dfc94a1`, with `bafaa28` for the hand-off and the timed power), R36 (commit `9485abe`) and R34 (commit `13395be`) rebuilt the layouts exactly and reproduced the figures. Each run is recorded in [runs/runs.rst](runs/runs.rst).

| target | limit | releases 1.4 and 1.5 | release 1.3 | run |
|---|---|---|---|---|
| cycles per MB, steady state | at most 560 | 455 | 455 | R35, R33, bench `test=workload` |
| cycles per 120-MB row with its window load | at most 67,200 | 55,515 | 55,515 | R35, R33 |
| half-to-quarter turnaround | at most 24 cycles | 18 | 18 | R35, R33 |
| `DIRECT_OFF` | as specified | bench `test=directoff` and the whole bench pass on the RTL and the changed layout's netlist; 6 of 6 mutants of the new logic caught | not present | R35 |
| instances | about 32,000 planned | 57,703 after synthesis of the changed RTL, 74,006 placed | 57,860 and 74,006 (800 spare and tie cells) | R35, R33 |
| base layers | unchanged from release 1.3 | 0 cells added, moved or resized; 1 tie cell left with its output open; 78 nets rerouted | - | R35 |
| setup, 7.29 ns, slow corner with OCV and 0.22 ns uncertainty | 0 | func: +0.532 slow, +2.018 typical, +2.513 fast (ns) | +0.532 / +2.019 / +2.513 | R35, R33 |
| hold, every mode and corner | 0 | func: +0.348 / +0.220 / +0.119; shift: +0.324 / +0.168 / +0.069 (slow / typical / fast, ns) | func +0.348 / +0.220 / +0.117; shift +0.325 / +0.169 / +0.069 | R35, R33 |
| scan shift at 25 MHz | 0 | setup +25.91 ns at the slow corner | +26.23 | R35, R33 |
| clock insertion delay and skew | 3.0 ns and 0.6 ns | 1.58 ns and 0.28 ns (slow corner; 1.00 and 0.18 typical, 0.69 and 0.12 fast) | the same | R35, R33, `make clock-check` |
| port registers from the mean clock arrival | 0.3 ns | 0.134 ns | 0.134 ns | R35, R33, `make clock-check` |
| load, slew and fanout, slow corner with maximum RC | Liberty limits, fanout 8 | no pin over; worst load 12.5 of 64 fF; worst fanout 8; every port on a buffer | the same | R35, R33 |
| static IR drop at 1.25 times virus power | 2% per rail | 1.230% on VDD, 1.152% on VSS (0.984% and 0.922% at 133.4 mW, held to 1.6%) | 1.230% / 1.152% | R35, R33 |
| static IR drop at 1.25 times the gate-level virus trace's power | 2% per rail | 1.231% on VDD, 1.152% on VSS (trace 133.5 mW) | not run | R35, `make virus-trace-ir` |
| hot spots | cleared locally | two rounds, 11 pairs; 36 tiles marked, 33 with no local fix and 3 that a third round would take (its trial raised the overflow from 4 to 10 edges, R32a) | the same | R32 |
| global-route overflow | 0 | 4 edges of one track (release 1.3's global route; the change reroutes incrementally) | 4 edges | R32 |
| routing on Metal1 to Metal5, DRC, LVS, antennas | clean | 0 router violations, 0 DRC markers, LVS, antennas and routing pass | the same | R35, R33 |
| the kit's extra DRC rules | clean | 0 markers on release 1.4 and on the filled GDS of release 1.5 | not run | R37, R38 |
| metal density, global and in 800 um windows | the kit's rules | release 1.5 with fill: every metal layer met (Metal1 35.08%, the lowest window 26.67% on Metal4); release 1.4 missed every layer | not measured (no fill) | R38, R37 |
| Activ and GatPoly density | the kit's rules | Activ 32.56% against 35% (left to the chip), GatPoly 20.66% met | the same base layers | R38, `make base-layers-check` |
| timing with the fill as grounded metal | 0 | setup +0.435 ns slow, hold +0.025 ns (shift, fast), no slew or load violation | - | R39 |
| static IR drop at 1.25 times the virus power with glitches | 2% per rail | 1.440% on VDD, 1.369% on VSS (timed virus window 155.1 mW) | not run | R40 |
| glitch share of standard-cell power | stated | virus 18.6% (96.3 to 118.3 mW), sustained MB 20.2%; virus over sustained 1.10 with glitches, 1.12 without | not run | R40 |
| scan chains | 8 of equal length | 8 of 1,160 or 1,161 flops, shifted bit by bit | the same | R35, R33, `make scan-shift` |
| outline and pins | locked | core 2,400.48 by 1,406.16 um, die 3,544,328 um2; pins, pin order and outline unchanged (frozen check) | the same | R35, R33 |
| spare cells | about 1% of the instances | 28 used, 612 left | 640 in 40 clusters, 11,684 um2 | R35, R30 |
| RTL coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.2% of lines, 97.6% of branches; 28 of 30 and 17 of 20 | the same | R35, R33 |

## What is closed and what is open

Sign-off passes on every release: the closing runs R33 (release 1.3, 29 checks), R35 (release 1.4, 31 checks, frozen and the planted fault among them) and R38 (release 1.5, 31 checks, the kit's extra DRC rules included) and the release runs R34, R36 and R41 end in SIGNOFF PASS in both modes at every corner. A release run over 10,000 cells leaves the extra rules out, so they are judged in the change's verdict of `make signoff`. Three items still fail, so the block is not signed off as a whole; each stands in `signoff/pending`:

- Global-route overflow: 4 gcell edges one track over the adjusted capacity, each with a free track, three where vertical nets pass the current-MB SRAMs' ends and centre gap and one at the east stack's halo beside a channel mouth. Three approaches are recorded in the specification with what limits each. The detailed route is clean.
- Virus activity: the cost arrays take new data in 128 of the 148 cycles of the virus window, a bound that the slot schedule sets (R13). The interpolators and the averager switch in every cycle.
- Activ density: 32.56% over the die against the kit's minimum of 35% (`signoff/abakan_fme_density.toml`, R38). Activ is a base layer, which a metal-only release must not change, and the chip's fill must add it; every 800 um window meets the local rule.

Hot spots: of the 36 tiles that the finder marks on the final layout, 33 have no local fix under the rules (in a bank stack, beside a stack's side, in the current-MB rows, in a gap with a pair, or under an SRAM halo edge). The other 3 would take a pair in a third round, which was built as a trial and rejected because it raised the overflow from 4 to 10 edges (R32a). The worst drop, 11.81 mV, is the lowest of any release and 7.4 mV under the limit.

Closed: the specification, interface, design review (R1 to R61) and integration notes; the reference model, the RTL at full size and the self-checking testbench, with the change's bench and mutants; equivalence of both final netlists with their RTL; constraints in both modes; floorplan, pins, power grid, spare cells, scan, clock tree, routing, the ECO stages, metal fill and GDS; timing, loads and port buffers in both modes at every corner, and with the fill as grounded metal; static IR drop on the virus with two rounds of hot-spot work, on the gate-level trace of the virus window and at the timed virus power with glitches; decap cells; DRC with the kit's extra rules, metal density, LVS and antennas; the hand-off views of every release; the project's own checks.

Open besides the three rows above: the instance count is 1.8 times the planned 32,000, because the two interpolators take about 15,700 cells each after synthesis (R01). The fill's effect on timing and power is bounded with grounded fill (R39), not computed for floating fill, and the delivered SPEF leaves the fill out. The glitch figures are at the typical corner without crosstalk, the SRAMs' models have no internal timing, and the power with both glitches and fill was not run (the fill adds 1.1% to the zero-delay figure). On the timed drop map the hot-spot rules mark 37 tiles, 22 of them not on sign-off's list, and no round was made for them, since the drop stays 5.4 mV under the limit. The block's dynamic supply noise is not analysed. `make signoff` has not yet run whole from a clean clone of `bafaa28`: the release run made it at `dfc94a1` and reran the three steps that the make rule clash had stopped, with the steps added after them, at `bafaa28` (R41).

## Build and test

The test command is `make ci`, which `.ci/run` calls. It runs sign-off's lock, design, bench, coverage and mutant checks on the RTL, the same checks on the changed RTL and bench of release 1.4 with the mutants of the new logic, synthesis, the flow through global placement with the floorplan, pin-order and scan checks and their bad cases, the equivalence proof of the placed netlist, the four-state reset simulation and its bad case, the scan shift simulation and its bad case, and sign-off's early checks on the placed design. It ends with a line `N passed, N failed`.

| command | what it does |
|---|---|
| `make ci` | the landing checks above, about ten minutes |
| `make signoff` | synthesis, the flow to GDS with its ECO stage, the whole sign-off run, then the project's own checks, the layout, maps and list of every hot-spot round with the lists check, and the hand-off views (release 1.3); then the check that the base is release 1.3's final DEF, the metal-only change (release 1.4), its metal fill and the check of its base layers, its whole sign-off run with the kit's extra rules, the density rules, its own checks, the virus trace's drop, its hand-off views with the filled GDS, the fill's bound and the timed power (release 1.5) |
| `make handoff` | the hand-off views of the built layout into `build/handoff/`: database, GDS, LEF, Liberty at three corners, netlists, SPEF at three RC corners, the SDC of each mode, the virus activity and the drop maps (see the integration notes) |
| `make synth` | synthesis into `build/synth/` |
| `make place`, `make gds` | the flow through detailed placement, or to GDS through the ECO stage, into `build/flow/`, with the layout pictures |
| `make equiv` | proves the last layout netlist equal to the RTL |
| `make xcheck`, `make xcheck-netlist` | the four-state reset simulation on the RTL or a netlist |
| `make scan-shift` | shifts every scan chain of the last layout |
| `make clock-check` | clock skew, insertion delay and port-register arrival over every sink of `clk` |
| `make power-ratio`, `make unit-power` | the virus and sustained power runs, their ratio and the power of each unit |
| `make congestion-map` | the global-route overflow map, failing on any overflow |
| `make ir-maps` | drop maps of both rails on one scale, with the taps marked, and the hot spots of a sign-off run |
| `make ir-roundN`, `make hotspot-list-N` | the layout of hot-spot round N (the first N committed lists built in) with its sign-off power and IR run, maps and list; the committed list N, generated from round N - 1 |
| `make hotspot-lists-check`, `make hotspot-lists-check-cases` | every committed list against the list that its round's rebuilt layout gives, and the bad case that must fail |
| `make hotspot-reasons`, `make ir-compare-N`, `make round-summary` | the local fix that the rules give each tile left on the final layout; each tile of list N before its round and on the final layout; overflow, slack, clock tree, drop and hot tiles per round |
| `make eco-src`, `make eco-synth` | the frozen RTL and bench with the patches of `eco/` applied, in `build/eco/src/`, and the synthesis of that RTL |
| `make change-gds` | the metal-only change of release 1.4 on release 1.3's final database, as the flow variant `direct_off`, to GDS |
| `make eco-function`, `make eco-mutants` | sign-off's function checks on the changed RTL and bench, and each mutant of the new logic, which must fail the bench |
| `make eco-equiv` | proves the changed layout equal to the changed RTL |
| `make base-def-check`, `make base-def-check-case` | the base's final DEF against the digest committed for release 1.3, and the bad case that must fail |
| `make virus-trace-ir`, `make virus-trace-ir-cases` | power of the gate-level virus trace with the layout's parasitics, and the static drop at that power and at 1.25 times it, beside sign-off's; the bad cases |
| `make metal-fill`, `make density-table` | the metal fill of the changed layout's GDS into `build/fill/`, and the density of every layer with and without it |
| `make base-layers-check`, `make base-layers-check-case` | every layer but the metal and via masks of the filled GDS against release 1.3's GDS, and the bad case that must fail |
| `make fill-bound`, `make fill-bound-cases` | timing in both modes at both corners, virus power and drop with the fill taken as grounded metal; the bad cases |
| `make timed-power`, `make timed-power-cases` | the virus window and one sustained MB simulated with the layout's delays, their power per unit with and without glitches, the ratio and the drop at 1.25 times; the bad cases |
| `make spare-picture` | the picture of the spare cells on the changed layout, those the change took marked |
| `make channel-mouths` | nets, tracks and overflow at each bank channel's mouths, from the global route |
| `make rail-current` | the current of each rail via stack at virus power and the drop across a stack of 10 or 16 cuts |
| `make decap-capacitance` | the capacitance of the kit's decap cells, measured in ngspice |
| `make virus-activity` | counts the cycles in which each interpolator, the averager and each cost array take new data in the virus window |

Make `build/` a link to a folder outside the checkout before a long run; every result is rebuilt from the committed files.

## Tools

The project needs the installed sign-off command `signoff`, which judges everything it builds. Where sign-off passes no verdict, the project's own scripts in `scripts/` stand in. Synthesis, the router, the simulator and the equivalence checker, with their versions and the step each runs, are described in [tools/README.rst](tools/README.rst); nothing outside `tools/` depends on their names. The layout flow is OpenROAD-flow-scripts for the IHP SG13G2 platform, with the project's own floorplan, pin, power grid, hot-spot, scan, reset-tree, clock-tree, capture-register, repair and ECO hooks in `flow/`. The block is one flat level, so no flat timing script across a hierarchy is needed.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the function, structure, schedule, floorplan, power grid, hot-spot criterion and the RTL freeze
- [doc/interface.rst](doc/interface.rst): ports, fields, registers, resets and what happens where requests meet
- [doc/design_review.rst](doc/design_review.rst): the review findings and the test or run that covers each
- [doc/integration.rst](doc/integration.rst): what chip integration provides and gets, and the hand-off views
- [runs/runs.rst](runs/runs.rst): the table of runs and a record of each
