# Abakan-FME

Abakan-FME is the B-picture fractional motion estimation block of a VC-1 Blu-ray encoder. For every macroblock it takes the integer forward and backward vectors and the co-located anchor vector from integer search, scores half-sample and quarter-sample candidates with VC-1 bicubic interpolation and a 4x4 Hadamard cost, scores the direct-mode and interpolated pairs, and returns the best mode with its vectors and costs. It sustains one macroblock per 560 cycles of 137.1 MHz (1080p at 30 frames). It is one flat level, `abakan_fme`, in IHP SG13G2, with eight 256x64 window banks and two 64x64 current-macroblock SRAMs, built at a filter width of 8.

![Routed layout](doc/images/abakan_fme_routed.png)

The picture shows the routed block: the forward and backward window banks in two stacks against the north edge, each 70 um in from its side so that both ends of every bank channel are open, the datapath spine between them, and the current-macroblock SRAMs in one row above the south pin band. The supply enters only at the ten TopMetal2 taps on the north edge.

## Release 1.1

This is release 1.1. From a clean clone of commit `7d2758f`, `make signoff` rebuilt the layout of the closing run R21, and `signoff run signoff/abakan_fme.toml --release` ended in SIGNOFF PASS with 29 checks passed (run R22). Two of the project's own checks fail in that `make signoff`, as listed below, so the release is made with those two items open. The hand-off views are built by `make handoff` and described in the [integration notes](doc/integration.rst). Release 1.0 (commit `d0af52c`) stays buildable from its own commit.

Release 1.1 changes the power grid, the fill and the hot-spot fixes, and gives each input port its buffer back after the repair behind the clock tree; the RTL stays frozen. Each rail via stack has 10 cuts a level in place of 24, sized to the current of the densest rail crossing at virus power; the core grid has no Metal5 straps; each stack corridor has straps of both rails, so no supply metal is cut off from its net; the rows are filled with decap cells; and three rounds of hot-spot fixes are built in.

## Targets and results

The RTL is frozen at commit `fcffd8e`. The layout figures come from run R21, the closing run, built from the release commit to GDS and read by the whole sign-off run, and the release run R22 (commit `7d2758f`) reproduced them. Each run is recorded in [runs/runs.rst](runs/runs.rst).

| target | limit | measured | run |
|---|---|---|---|
| cycles per MB, steady state | at most 560 | 455 | R22, bench `test=workload` |
| cycles per 120-MB row with its window load | at most 67,200 | 55,515 | R22, bench `test=workload` |
| half-to-quarter turnaround | at most 24 cycles | 18 | R22, bench `test=workload` |
| instances | about 32,000 planned | 57,976 after synthesis, 73,949 placed | R22 |
| setup, 7.29 ns, slow corner with OCV and 0.22 ns uncertainty | 0 | func: +0.424 slow, +1.826 typical, +2.423 fast (ns) | R22 |
| hold, every mode and corner | 0 | func: +0.319 / +0.213 / +0.120; shift: +0.217 / +0.119 / +0.065 (slow / typical / fast, ns) | R22 |
| scan shift at 25 MHz | 0 | setup +25.94 ns at the slow corner | R22 |
| clock insertion delay and skew | 3.0 ns and 0.6 ns | 2.09 ns and 0.23 ns (slow corner) | R22 |
| port registers from the mean clock arrival | 0.3 ns | 0.15 ns | R22 |
| load, slew and fanout, slow corner with maximum RC | Liberty limits (300 fF on the repeaters), 8 | no pin over; the tightest is a current-MB SRAM output at 14 of 64 fF; every port on a buffer | R22 |
| static IR drop at 1.25 times virus power | 2% per rail | 1.006% on VDD, 0.931% on VSS (0.805% and 0.745% at 130.3 mW, held to 1.6%) | R22 |
| rail via stacks | sized to the densest crossing (1.6 mV) | 10 cuts a level; densest crossing 0.177 mA, 1.49 mV | R21 |
| hot spots | cleared locally | three rounds; every listed tile lower after its round; 129 tiles still marked, each with its cause (see below) | R16 to R21 |
| decoupling | stated | 13,187 decap cells, about 0.29 nF | R21 |
| virus against sustained standard-cell power | above 1 | 1.138 (93.2 mW against 81.8 mW) | R22 |
| virus: filters, averager and cost arrays switch every cycle | every cycle of the window | interpolators and averager 148 of 148 cycles; cost arrays 128 of 148, against a bound of 32 in 38 that the slot schedule sets | R22 |
| outline | 1.7:1 at 52% starting utilization | core 2,400.48 by 1,406.16 um (1.707:1), 52.3% | R22 |
| die | 3,542,000 to 3,547,000 um2 | 2,440.77 by 1,452.135 um (3,544,328 um2) | R22 |
| global-route overflow | 0 | 181 (release 1.0: 8) | R21 |
| supply metal cut off from its net | none | 0 (release 1.0: 50) | R21 |
| routing on Metal1 to Metal5, DRC, LVS, antennas | clean | 0 router violations, 0 DRC markers, LVS, antennas and routing pass | R22 |
| scan chains | 8 of equal length | 8 of 1,150 or 1,151 flops, shifted bit by bit | R22 |
| RTL coverage | 90% of lines and branches | 99.2% of lines, 97.6% of branches | R22 |
| mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30 (R21; 29 in the release run, which set one survivor aside) and 17 of 20; the 5 survivors change no port (argued in the testbench) | R21, R22 |

## What is closed and what is open

Sign-off passes: the closing run R21 and the release run R22 end in SIGNOFF PASS with 29 checks passed and none failed, in both modes at every corner (the kit's extra DRC rules are left out, as sign-off allows above 10,000 cells). Two of the project's own checks still fail, so the block is not signed off as a whole; each stands in `signoff/pending`:

- Global-route overflow: 181 tracks, 159 of them at the spine mouths of the east stack's channels. Those mouths carry 220 to 265 nets on Metal3 and Metal5 against about 250 tracks; the same settings built twice differ by a hundred tracks, and ten floorplan trials (wider channels, blocked channel middles) did not bring it near zero (R16, R17). The detailed route is clean.
- Virus activity: the cost arrays take new data in 128 of the 148 cycles of the virus window, because each candidate slot opens with three filter rows that give them nothing (R13). The slot schedule bounds them to 32 of every 38 cycles, derived in the specification. The interpolators and the averager switch in every cycle.

Hot spots: the finder marks 129 tiles of the final layout (R21). 98 lie in the bank channels, where a pair would cross the channels and more cuts would take the tracks to the banks' pins; 19 in the rows between the short pairs' ends and the stacks' halos; 8 are marked for density alone, with their drop at or below the fit; and 4 are clock-buffer tiles, two of which (under the west stack, x 300 to 400 um) would take a short pair in a fourth round that was not made. Each group's cause is in the run record.

Closed: the specification, interface, design review (R1 to R28) and integration notes; the reference model, the RTL at full size and the self-checking testbench, which passes sign-off's bench, coverage, mutant and gate-level checks; equivalence of the final netlist with the RTL; constraints in both modes; the floorplan with both ends of every bank channel open and the outline pinned, pins held to the committed pin order file, power grid with rail stacks sized to their current and no supply metal cut off, scan, clock tree, routing, the ECO stage and GDS; timing, loads and port buffers in both modes at every corner; static IR drop on the virus with three rounds of hot-spot work; decap cells in the fill, with DRC and LVS; DRC, LVS and antennas; the hand-off views; the project's own checks (scan shift, four-state simulation on the RTL and the final netlist, clock skew and insertion delay, floorplan, pin-order and scan targets, power ratio).

Open besides the two rows above: the instance count is 1.8 times the planned 32,000, because the two interpolators take about 15,700 cells each after synthesis (R01); nothing was cut or padded. A gate-level trace of the virus window reads 171 mW, above sign-off's 130 mW from activity without cell delays (see the integration notes). The block's dynamic supply noise is not analysed. Not done: metal density fill on TopMetal1 and TopMetal2, and the kit's extra DRC rules.

## Build and test

The test command is `make ci`, which `.ci/run` calls. It runs sign-off's lock, design, bench, coverage and mutant checks on the RTL, synthesis, the flow through global placement with the floorplan, pin-order and scan checks and their bad cases, the equivalence proof of the placed netlist, the four-state reset simulation and its bad case, the scan shift simulation and its bad case, and sign-off's early checks on the placed design. It ends with a line `N passed, N failed`.

| command | what it does |
|---|---|
| `make ci` | the landing checks above, about ten minutes |
| `make signoff` | synthesis, the flow to GDS with its ECO stage, the whole sign-off run, then the project's own checks, the layouts and drop maps before the hot-spot fixes and after each round, and the hand-off views, about two hours |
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
