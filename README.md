# Abakan-FME

Abakan-FME is the B-picture fractional motion estimation block of a VC-1 Blu-ray encoder. For every macroblock it takes the integer forward and backward vectors and the co-located anchor vector from integer search, scores half-sample and quarter-sample candidates with VC-1 bicubic interpolation and a 4x4 Hadamard cost, scores the direct-mode and interpolated pairs, and returns the best mode with its vectors and costs. It sustains one macroblock per 560 cycles of 137.1 MHz (1080p at 30 frames). It is one flat level, `abakan_fme`, in IHP SG13G2, with eight 256x64 window banks and two 64x64 current-macroblock SRAMs, built at a filter width of 8.

![Placed layout](doc/images/abakan_fme_placed.png)

The picture shows the design after detailed placement: the forward and backward window banks in two stacks against the north edge, the datapath spine between them, and the current-macroblock SRAMs in one row above the south pin band.

## Targets and results

Bench, coverage and mutant figures come from commit `7f54c4e`; synthesis and placement figures from commit `fe6458c`, whose RTL differs from it only in the row-load start condition. Each run is recorded in [runs/runs.rst](runs/runs.rst). The layout has reached detailed placement; the figures of later stages are open.

| target | limit | measured | run |
|---|---|---|---|
| cycles per MB, steady state | at most 560 | 455 | sign-off bench, `test=workload` |
| cycles per 120-MB row with its window load | at most 67,200 | 55,515 | sign-off bench, `test=workload` |
| half-to-quarter turnaround | at most 24 cycles | 18 | sign-off bench, `test=workload` |
| instances | about 32,000 planned, 64,000 ceiling | 57,577 after synthesis | R02 |
| setup at the slow corner, 7.29 ns with OCV and 0.22 ns uncertainty | WNS no worse than about -0.36 ns at placement, 0 at sign-off | -0.03 ns at detailed placement, ideal clocks | R04 |
| hold at the fast corner | 0 | -0.56 ns at placement, before hold repair | R04 |
| outline | 1.7:1 at 52% starting utilization | core 2,396.6 by 1,406.2 um (1.704:1), 52.6% | R04 |
| die | | 2,437.3 by 1,450.1 um (3.53 mm2) | R04 |
| scan chains | 8 of equal length | 8 of 1,150 or 1,151 flops | R04 |
| RTL coverage | 90% of lines and branches | 99.2% of lines, 97.6% of branches | sign-off coverage |
| mutants | 26 of 30, and 14 of 20 in control logic | passing | sign-off mutants |
| clock skew and insertion delay | 0.6 ns and 3.0 ns | open | |
| static IR drop at virus power | 1.6% per rail | open | |
| routing, DRC, LVS, antennas | clean | open | |

## What is closed and what is open

Closed: the specification, the interface and the design review table; the reference model and the RTL at full size; the self-checking testbench with the workload, virus, random, row-start, edge, APB and reset runs, which passes sign-off's lock, design, bench, coverage and mutant checks; the four-state reset simulation; synthesis at 7.29 ns; equivalence of the placed netlist with the RTL; the constraints in both modes, which pass sign-off's early checks on the placed design; the floorplan, pins, power grid, scan swap and stitching, and placement within 0.03 ns of the period.

Open: the instance count is 1.8 times the planned 32,000 (the interpolators take about 15,700 cells each; see R01); the clock tree, routing, GDS and the full sign-off in both modes; the measured IR drop and the virus-to-sustained power ratio; the hand-off views. Nothing is signed off yet.

## Build and test

The test command is `make ci`, which `.ci/run` calls. It runs sign-off's lock, design, bench, coverage and mutant checks on the RTL, synthesis, the flow through global placement with the floorplan and scan checks and their bad cases, the equivalence proof of the placed netlist, the four-state reset simulation, and sign-off's early checks on the placed design, and it ends with a line `N passed, N failed`.

| command | what it does |
|---|---|
| `make ci` | the landing checks above, about eight minutes |
| `make synth` | synthesis into `build/synth/` |
| `make place` | the flow through detailed placement into `build/flow/`, with the floorplan check and the layout picture |
| `make equiv` | proves the last layout netlist equal to the RTL |
| `make xcheck` | the four-state reset simulation on the RTL |

Make `build/` a link to a folder outside the checkout before a long run; every result is rebuilt from the committed files.

## Tools

The project needs the installed sign-off command `signoff`, which judges everything it builds. Synthesis, the router, the simulator and the equivalence checker, with their versions and the step each runs, are described in [tools/README.rst](tools/README.rst); nothing outside `tools/` depends on their names. The layout flow is OpenROAD-flow-scripts for the IHP SG13G2 platform, with the project's own floorplan, pin, power grid, scan and reset-tree hooks in `flow/`. The block is one flat level, so no flat timing script across a hierarchy is needed.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the function, structure, schedule, floorplan and power grid
- [doc/interface.rst](doc/interface.rst): ports, fields, registers, resets and what happens where requests meet
- [doc/design_review.rst](doc/design_review.rst): the review findings and the test or run that covers each
- [doc/integration.rst](doc/integration.rst): what chip integration provides and gets
- [runs/runs.rst](runs/runs.rst): the table of runs and a record of each
