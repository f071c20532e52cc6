# Abakan-FME

Abakan-FME is the B-picture fractional motion estimation block of a VC-1 Blu-ray encoder. For every macroblock it takes the integer forward and backward vectors and the co-located anchor vector from integer search, scores half-sample and quarter-sample candidates with VC-1 bicubic interpolation and a 4x4 Hadamard cost, scores the direct-mode and interpolated pairs, and returns the best mode with its vectors and costs. It sustains one macroblock per 560 cycles of 137.1 MHz (1080p at 30 frames). It is one flat level, `abakan_fme`, in IHP SG13G2, with eight 256x64 window banks and two 64x64 current-macroblock SRAMs, built at a filter width of 8.

![Routed layout](doc/images/abakan_fme_routed.png)

The picture shows the routed block: the forward and backward window banks in two stacks against the north edge, the datapath spine between them, and the current-macroblock SRAMs in one row above the south pin band. The supply enters only at the ten TopMetal2 taps on the north edge.

## Targets and results

The RTL is frozen at commit `fcffd8e`. The layout figures come from run R08, a rebuild of commit `882cbb7` from a clean checkout to GDS followed by the whole sign-off run; later commits change checks, documents and sign-off settings, and one flow margin (`3870a1b`) that has not been through sign-off yet. Each run is recorded in [runs/runs.rst](runs/runs.rst).

| target | limit | measured | run |
|---|---|---|---|
| cycles per MB, steady state | at most 560 | 455 | R08, bench `test=workload` |
| cycles per 120-MB row with its window load | at most 67,200 | 55,515 | R08, bench `test=workload` |
| half-to-quarter turnaround | at most 24 cycles | 18 | R08, bench `test=workload` |
| instances | about 32,000 planned, 64,000 ceiling | 57,986 after synthesis | R08 |
| setup, 7.29 ns, slow corner with OCV and 0.22 ns uncertainty | 0 | func: +0.557 slow, +1.784 typical, +2.395 fast (ns) | R08 |
| hold, every mode and corner | 0 | func: +0.439 / +0.258 / +0.141; shift: +0.191 / +0.073 / +0.019 (slow / typical / fast, ns) | R08 |
| scan shift at 25 MHz | 0 | setup +26.18 ns at the slow corner | R08 |
| clock insertion delay and skew | 3.0 ns and 0.6 ns | 2.08 ns and 0.24 ns (sign-off, slow corner) | R08 |
| port registers from the mean clock arrival | 0.3 ns | 0.16 ns | R08 |
| static IR drop at virus power | 1.6% per rail | 1.07% (12.8 mV) on VDD, 1.02% on VSS, at 130.4 mW | R08 |
| virus against sustained standard-cell power | above 1 | 1.138 (93.2 mW against 81.9 mW) | R08 |
| outline | 1.7:1 at 52% starting utilization | core 2,400.48 by 1,406.16 um (1.707:1), 52.3% | R08 |
| die | | 2,440.77 by 1,452.14 um (3.54 mm2) | R08 |
| routing on Metal1 to Metal5, DRC, LVS, antennas | clean | 0 router violations, DRC 0 markers, LVS, antennas and routing pass | R08 |
| scan chains | 8 of equal length | 8 of 1,150 or 1,151 flops, shifted bit by bit | R08 |
| RTL coverage | 90% of lines and branches | 99.2% of lines, 97.6% of branches | R08 |
| mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30 (90%) and 17 of 20 (85%) | R08 |

## What is closed and what is open

The block is not signed off. The last sign-off run ends in 28 checks passed and electrical failed (SIGNOFF OPEN with `signoff/pending`).

Closed: the specification, interface, design review and integration notes; the reference model, the RTL at full size and the self-checking testbench, which passes sign-off's bench, coverage, mutant and gate-level checks; equivalence of the final netlist with the synthesized one and with the RTL; constraints in both modes; the floorplan, pins, power grid, scan, clock tree, routing and GDS; timing in both modes at every corner; static IR drop on the virus; DRC without the kit's extra rules, LVS and antennas; the project's own checks (scan shift, four-state simulation on the RTL and the final netlist, clock skew and insertion delay, floorplan and scan targets, power ratio).

Open, each in `signoff/pending`: two repeaters over their 300 fF load limit and one scan input without a port buffer (sign-off's electrical check), and global-route overflow at the west stack's lower channel mouth, which detailed routing absorbs. The instance count is 1.8 times the planned 32,000, because the two interpolators take about 15,700 cells each (R01); nothing was cut or padded. The kit's extra DRC rules are left out, as sign-off allows above 10,000 cells. Not done: pinning the outline in the flow settings (the flow still sizes the core from the utilization, so it moved by 4 um with the last synthesis), metal density fill on TopMetal1 and TopMetal2, the hand-off views (LEF, Liberty), and the hot-spot work after the first grid, which the drop figure did not call for.

## Build and test

The test command is `make ci`, which `.ci/run` calls. It runs sign-off's lock, design, bench, coverage and mutant checks on the RTL, synthesis, the flow through global placement with the floorplan and scan checks and their bad cases, the equivalence proof of the placed netlist, the four-state reset simulation and its bad case, the scan shift simulation and its bad case, and sign-off's early checks on the placed design. It ends with a line `N passed, N failed`.

| command | what it does |
|---|---|
| `make ci` | the landing checks above, about ten minutes |
| `make signoff` | synthesis, the flow to GDS, the whole sign-off run, the power ratio and the project's own checks, about an hour |
| `make synth` | synthesis into `build/synth/` |
| `make place`, `make gds` | the flow through detailed placement, or to GDS, into `build/flow/`, with the layout pictures |
| `make equiv` | proves the last layout netlist equal to the RTL |
| `make xcheck`, `make xcheck-netlist` | the four-state reset simulation on the RTL or a netlist |
| `make scan-shift` | shifts every scan chain of the last layout |
| `make clock-check` | clock skew, insertion delay and port-register arrival over every sink of `clk` |
| `make power-ratio` | the virus and sustained power runs and their ratio |

Make `build/` a link to a folder outside the checkout before a long run; every result is rebuilt from the committed files.

## Tools

The project needs the installed sign-off command `signoff`, which judges everything it builds. Where sign-off passes no verdict, the project's own scripts in `scripts/` stand in. Synthesis, the router, the simulator and the equivalence checker, with their versions and the step each runs, are described in [tools/README.rst](tools/README.rst); nothing outside `tools/` depends on their names. The layout flow is OpenROAD-flow-scripts for the IHP SG13G2 platform, with the project's own floorplan, pin, power grid, scan, reset-tree, clock-tree, capture-register and repair hooks in `flow/`. The block is one flat level, so no flat timing script across a hierarchy is needed.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the function, structure, schedule, floorplan, power grid and the RTL freeze
- [doc/interface.rst](doc/interface.rst): ports, fields, registers, resets and what happens where requests meet
- [doc/design_review.rst](doc/design_review.rst): the review findings and the test or run that covers each
- [doc/integration.rst](doc/integration.rst): what chip integration provides and gets
- [runs/runs.rst](runs/runs.rst): the table of runs and a record of each
