Design review
=============

The plan was reviewed against the requirements before the RTL was written, and a second set of cases was worked through the plan afterwards. Each finding below is a fault that a concrete case showed. The table gives the case, its severity, what the specification now says, and the bench run or flow run that covers it. Findings R23 to R28 come from a review of the grid change of release 1.1, findings R29 to R37 from a review of the floorplan change of release 1.2, findings R38 to R49 from a review of the spare cells of release 1.3 and the metal-only change of release 1.4, findings R50 to R61 from a review of the method of release 1.5 (the full rule deck, metal density and fill, and timed power), findings R62 to R67 from a reading of release 1.5 as it was delivered, findings R68 to R76 from a review of the power revision of release 2.0, each made from the specification and the change alone, findings R77 to R81 from a reading of release 2.0 as it was delivered, findings R82 to R85 from a reading of release 2.1, finding R86 from a reading of the supply taps of release 2.2, and finding R87 from a check of release 2.3's GDS against the kit's recommended rules. Bench runs are named by their plusargs (``test=edge`` is the run started with ``+test=edge``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An MB reads x from -48 to +63 while two groups are refilled. A forward integer vector of -48 gives a half-sample candidate at -48.5 whose taps reach x = -50, inside a group being overwritten, so its cost depends on refill timing. A direct pair scaled from a large anchor is bounded by nothing.
     - serious
     - Integer vectors are clamped to +-46 by +-22 and flagged, which keeps every 19 by 19 footprint readable. A direct pair outside the readable window is reported unavailable, saturated and counted.
     - ``test=edge``: vectors at and beyond each limit, anchors whose pair leaves the window, flags and counters against the model
   * - R2
     - An APB read during a long core reset never gets an acknowledge and hangs the bus. With only a reset flag, a request raised just before the reset is carried out after it although it was answered with an error, and its stale acknowledge ends the next access with old data. An APB reset just before the core samples the held address writes register 0.
     - serious
     - Each reset state crosses to the other domain through a synchronizer. Accesses end with ``apb_pslverr`` while the core is, or was last seen, in reset. The four-phase handshake requests only after the acknowledge is seen low and accepts only after the request is seen low since reset. The held address and data take no reset. Both resets last at least 100 ns.
     - ``test=reset``: each reset alone in mid-traffic, at 100 ns, in every cycle of a transfer, both together, an access in the first cycle after each reset; gate-level runs from random starts
   * - R3
     - At W = 8 the first plan scored no integer position, so a static MB always ended at least a quarter sample off. Adding it back overran 560 cycles.
     - serious
     - At W = 8 each footprint row is read once and held for both halves, the free bank cycles carry the refill, and the centre is scored (11 slots, 486 cycles).
     - ``test=edge``: a static MB whose zero vector must win with zero cost; the model covers both widths
   * - R4
     - The spine between the stacks was only as tall as the stacks (690 by 605 um) yet was given about 0.5 mm2 of logic, while 45% of the core had nothing assigned.
     - serious
     - The spine runs from the north edge down to the current-MB row. The bays under the stacks take the APB, register, reset, source and refill logic and the result unit.
     - first placement: density and congestion maps and the layout picture in the run records
   * - R5
     - The cycles-per-MB figure skips the row-start load, so 555 cycles per MB passes it although a row then takes 563.5 cycles per MB.
     - moderate
     - A second goal bounds a whole 120-MB row with its load to 67,200 cycles.
     - ``test=workload``: ``row_cycles``
   * - R6
     - Averaged over an MB the datapath idles in turnarounds and refill, so the virus draws about 30% less than every-cycle activity, which cancels the 1.25 factor.
     - moderate
     - The averager computes in every slot cycle, and the virus power is taken over a window inside one scoring phase.
     - ``test=virus``: phase windows; sign-off power and drop on that window, with a sustained power run beside it
   * - R7
     - A core reset at refill beat 700 of a row load and source beat 9 of an MB takes beat 701 as window beat 0 and beat 10 as row 0, and nothing realigns them.
     - moderate
     - After a core reset every stream restarts at an MB-row start; the neighbours are reset with the block.
     - ``test=reset``: the stream models restart at a row start after each mid-traffic core reset and the next row is checked
   * - R8
     - In functional mode the scan ports had no budget, so ``scan_out`` would leave unconstrained endpoints after stitching.
     - moderate
     - Scan ports get 20% of the period in functional mode; the reset input keeps a written exception.
     - early sign-off on the placed, stitched design
   * - R9
     - A lambda write between the half-sample and quarter-sample steps mixes two lambdas in one decision.
     - minor
     - Fraction, lambda, rounding control and MBs per row are sampled at each MB start.
     - ``test=random``: writes in mid-MB, applied by the model from the next MB
   * - R10
     - Absolute vectors and 17-bit costs need about 104 bits, more than the result has.
     - minor
     - Vectors are relative to the MB, and costs are saturated (see R16 for the widths).
     - ``test=virus`` and ``test=random``: saturated costs checked against the model
   * - R11
     - The plan's turnaround stages summed to 17, not 18; a turnaround hides 23 refill writes, not 24; the outline quoted the core as the die.
     - minor
     - Corrected in the specification.
     - ``test=workload``: ``hq_turnaround_cycles`` and ``cycles_per_mb``
   * - R12
     - Said: with 3.0 ns of insertion, a refill ready register misses its 3.6 ns output budget.
     - rejected
     - Port budgets count from the mean clock arrival at the registers, so insertion cancels. Every port register must lie within 300 ps of the mean arrival.
     - sign-off clocks and slack checks on the port paths
   * - R13
     - Loading all 16 groups at a row start and refilling 128 beats in every MB overwrites groups 0 and 1 while MB 0 still reads them. A fetcher that sends 128 beats for every MB sends 256 beats too many a row, which become the start of the next row's load, so every later row is wrong.
     - serious
     - The row load brings the 14 readable groups (896 beats), every MB but the row's last brings 128 beats, and a row takes 16,128 beats a stream. Beats are accepted only once the samples they overwrite are no longer read.
     - ``test=rowstart``: several short rows with row loads, against a bench that follows the interface page and not the block
   * - R14
     - At W = 16 the half-sample step needs only 12 of its 18 filter passes, while a diagonal half-sample winner makes the quarter-sample step use all 16 with the heavier coefficients, so normal operation can draw more filter power than the virus window.
     - moderate
     - The virus steers the source so that the half-sample winners are not the centre, which makes the quarter-sample candidates fractional in both axes where the width allows. Its windows are printed for both steps, and the power of each was measured: the standard cells draw the same within 0.5% in both, and the half-sample window draws 19% more in total, so it is the one used for the drop.
     - ``test=virus``: both phase windows; power runs on both (run R07)
   * - R15
     - A core reset between the acknowledge and the APB side's capture clears the core's read data, so the read completes with zeros and no error.
     - moderate
     - The core's read-data holding register takes no reset and stays stable until the next request is accepted. A read acknowledged before the reset completes with the value it read.
     - ``test=reset``: core reset swept across every cycle of a read
   * - R16
     - Two vectors of 9 and 8 bits, four 15-bit costs and a 2-bit mode already fill 96 bits, leaving no room for the clamp and unavailable flags. An unavailable direct pair's saturated cost looks like a real one.
     - minor
     - Reported costs are 14 bits, saturating, which frees four bits for the two clamp flags, the unavailable flag and the row-start flag. Decisions use the full-width costs.
     - ``test=edge`` and ``test=virus``: every field checked against the model
   * - R17
     - Floorplan change (stacks off the side edges): with the stacks 80 um in, the east stack's spine-side halo edge at x = 1,551.16 um lies inside a TopMetal1 strap (1,550.16 to 1,560.16 um), the same cut that left four TopVia1 cut-spacing faults in a 50 um trial.
     - serious
     - The corridors are 70 um, and the TopMetal1 straps are centred 22.5 um into the core, which keeps every halo edge about 7 um or more from a strap edge.
     - Detailed route and the sign-off DRC of the closing run; a 70 um trial routed with no violation
   * - R18
     - Floorplan change: the narrower spine holds fewer TopMetal1 straps (from 11 to 9 between the halos) under the densest logic, and the change named no IR target.
     - serious
     - Static IR at virus power stays a target of the change, and the hot-spot work adds TopMetal1 pairs where tiles stand out.
     - Sign-off IR of the layouts before and after the hot-spot work
   * - R19
     - Floorplan change: no trial reached zero global-route overflow, and most of the fall from 1,563 to under 200 came from lowering the layer reserves for the whole block, which also applies in the spine.
     - minor
     - Region adjustments were tried and only lower capacity further (a trial with Metal2 and Metal3 regions over the channels gave 5,700). The block-wide reserves stay, because the detailed router routes the whole block clean in under a minute, and the residual overflow stays listed as open.
     - Global and detailed route of the closing run; the overflow is reported by the overflow map target
   * - R20
     - Floorplan change: the trials did not tell 80 um from 50 um apart, as the two overflows differ by less than two builds of the old floorplan.
     - minor
     - The corridor width was chosen from the strap clearance (R17) and judged by detailed route.
     - Detailed route of the 70 um trial and of the closing run
   * - R21
     - Floorplan change: the specification's outline figures (a core of 2,396.6 by 1,406.2 um) did not match the frozen outline or multiply out.
     - minor
     - The floorplan section derives its figures from the frozen outline and lists the corridors.
     - Floorplan check: the layout's die and core against the frozen outline
   * - R22
     - Floorplan change: the channels hold 512 capture registers, not 640; the other 128 sit at the current-MB SRAMs.
     - minor
     - Corrected in the specification.
     - Floorplan check of the placed layout (capture registers placed at their pins)
   * - R23
     - Grid change: ten-cut stacks raise the drop at the densest crossings by up to 0.84 mV, more than the 0.75 mV hot-spot threshold, and the committed hot-spot list was made on the old grid.
     - moderate
     - A second hot-spot list is made from the layout with the new grid and the first round's fixes, and cleared where a local fix applies. The channel tiles that stay are listed with their cause.
     - Runs R16 and R18: sign-off IR on the virus window, the hot-spot lists and the comparison of each listed tile (``make hotspot-list-2``, ``make ir-compare-2``)
   * - R24
     - Grid change: 84 x 0.179 / 1.5 gives 10.02 cuts, so ten cuts exceed a 1.5 mV allowance, and the crossing currents were taken from the old grid, whose straps had the other net.
     - minor
     - The allowance is 1.6 mV and the count is derived from the densest crossing of either grid (0.182 mA on the new one), which gives 1.53 mV.
     - ``make rail-current`` on the sign-off IR run of run R16 and of the closing run
   * - R25
     - Grid change: the routing adjustments hold back 15% of Metal3 and 10% of Metal4 and Metal5, which takes a channel mouth from about 270 to 249 tracks, against a specification that gave those layers to the buses.
     - moderate
     - The adjustments stay, because without them a global route without overflow leaves the detailed router no margin; the specification now gives their reasons and the mouths' demand. On one placement they raise the overflow from 74 to 246 tracks; neither setting reaches zero, and the overflow stays open.
     - Run R16: global routing of one placement with both settings; run R17: the floorplan trials
   * - R26
     - Grid change: the specification said that more cuts in the channels would take horizontal tracks, but the Metal3 and Metal5 pads only grow along the tracks they already block.
     - minor
     - Corrected: more cuts widen the Metal2 and Metal4 pads across the vertical tracks that reach the banks' pins.
     - Run R16: the global router's resources per layer on both grids, where Metal3 changes by 0.5%
   * - R27
     - Grid change: the floorplan section put the first strap at 50.16 um, where a strap would cross the west stack's halo edge; nothing checked the clearance.
     - minor
     - The section gives 37.66 um and a clearance of about 7 um, and the floorplan check holds every halo edge 5 um or more off a strap.
     - Floorplan check at every stage (6.98 um on the built floorplan), and its bad case with a bank moved 5 um
   * - R28
     - Grid change: the new check took a lone Via1 at a crossing for a whole stack, so one-cut stacks (15 mV at the densest crossing) would pass.
     - minor
     - The check requires a via of ten cuts or more on each of Via1 to Via4 and TopVia1 at every crossing.
     - Floorplan check at every stage, and its bad case with two-cut Via2 arrays, which fails on every stack
   * - R29
     - Floorplan change of release 1.2: the table of nets at a channel's mouths counts a channel's own nets, not a bound on what passes a mouth; the router also takes nets through a channel between the corridor and the spine, and the track count (248) did not say whether it was taken before or after the adjustments.
     - moderate
     - The specification states that the table counts a channel's own nets, gives the tracks after the router's adjustments (85% of Metal3 and 90% of Metal5 of 60 / 0.42), and gives the measured nets per mouth, through nets included, beside it.
     - Run R23 and every round: ``make channel-mouths`` on the global route, nets, tracks and overflow per mouth
   * - R30
     - Floorplan change: the flow took every file matching the hot-spot list pattern in name order, so a tenth list would sort before the second, and a stray file would be built in without being a committed list.
     - minor
     - The lists are taken in numeric order of their round, and ``make hotspot-lists-check`` finds every list that the flow reads again from its round's rebuilt layout.
     - ``make hotspot-lists-check`` and its bad case, in ``make signoff`` (run R29)
   * - R31
     - Floorplan change: the committed hot-spot lists were made on the paired-channel floorplan and would put pairs where the new floorplan has none of those spots.
     - moderate
     - The old lists are removed; the rounds start again from the new floorplan's layout without fixes, each list generated by make from a layout that make rebuilds.
     - Runs R25 to R27: the rounds on the new floorplan; ``make hotspot-lists-check`` in ``make signoff`` (run R29)
   * - R32
     - Floorplan change: F0 and B0 face the bays, whose rows are not blocked, so the bays' own logic may crowd the lowest banks' pin edges, and the hot-spot pairs that stop below a stack could stand in front of those pin edges.
     - minor
     - The specification states that the lowest banks' capture registers and repeaters share the bays' top rows with the bays' logic, and a pair still stops 10 um below the stack's halo.
     - Global route of every round of run R27 with no overflow in the bays' top rows; the floorplan check of every stage (pairs clear of every halo)
   * - R33
     - Floorplan change: the blocked channel rows keep their rails and via stacks, and the cut count was derived from a layout on the old floorplan.
     - moderate
     - The cut count is derived again from the rail currents of the new floorplan's layout without fixes (10 cuts), and the specification states that the blocked rows keep their rails and stacks so that the decap fill there is joined to the grid.
     - Run R24: ``make rail-current`` on its sign-off IR run; the floorplan check of every stage (16 cuts at every crossing)
   * - R34
     - Floorplan change: one 64-bit write bus a window now fans to four banks along the stack, and nothing shows that its load and the corridor's routing stay within limits.
     - moderate
     - The write data's timing and loads are judged by the sign-off run like every other path, and the corridor's routing by the global route.
     - Release run R29: slack and electrical checks at every corner; global route of every round of run R27 (no overflow in a corridor; a round of run R25 had one edge in the west corridor at the stack's foot)
   * - R35
     - Floorplan change: the read data of the four banks of a stack leave through three channels and the bay, so the transport to the rotators is longer for the outer banks.
     - minor
     - Read paths are timed by the sign-off run at every corner; no timing exception is taken.
     - Release run R29: slack checks at every corner in both modes
   * - R36
     - Floorplan change: the floorplan check counted the channel blockages but not their place, so a blockage over the open rows or one left out of a channel would pass.
     - moderate
     - The check compares every channel's hard blockage with its derived box (from the lower halo to 20 um below the upper bank's pin edge, across the halos) and counts the soft mouth blockages.
     - Floorplan check at every stage, and its bad cases with one channel's blockage removed and with a blockage over the open rows
   * - R37
     - Floorplan change: the west-edge pins lay south of the old stack, whose foot is now 50 um lower, so pins could end under the taller stack.
     - minor
     - The pins are spread from the corner up to 15 um below the stack's foot, taken from the placed banks.
     - The pin step of every layout, which stops with an error if a port is left unplaced, and the pin-order check of each stage (edge, order and layer against the committed pin order file); the pins' distance below the stack is set by the pin step and not checked on its own
   * - R38
     - Change stage: every spare gate and tie cell is kept out of the repairs, and a cell under that mark refuses a new connection, so the first join of a spare stops the stage.
     - serious
     - The change stage releases each spare it takes before joining it (specification, Metal-only changes).
     - The change stage of runs R31 and R35, which joins 28 spares
   * - R39
     - Spare cells: a cell kept out of the repairs takes no supply connection either, so spares made that way before the supplies are joined would leave their supply pins open.
     - serious
     - The spare step joins the supplies first and only then marks the gates and ties (specification, Spare cells).
     - Run R30: every supply pin of the 800 spare cells on a net; sign-off's grid check of runs R33 and R35; the floorplan check's supply count at every stage
   * - R40
     - DIRECT_OFF: the change had no bench or model, and the frozen bench writes random data to FRACTION, so bit 16 would set the new mode and every check of such an MB would fail.
     - serious
     - A bench and model patch in eco/ gives the model the bit, widens the FRACTION mask and adds the run ``test=directoff``.
     - ``test=directoff`` and the whole bench on the changed RTL (runs R31 and R35), and six mutants of the new logic, each failing the bench (``make eco-mutants``)
   * - R41
     - Spare cells: one APB cluster gives two APB-clock flops, which DIRECT_OFF takes both, so a later fix on the APB side would need a core flop moved onto the APB tree and shifting between two trees.
     - moderate
     - Two clusters stand at the APB slave, and the specification states that an APB register takes an APB cluster's flop.
     - Run R35: the change stage leaves 2 APB-clock spare flops unused
   * - R42
     - Change stage: new loads join enable, address and clock-leaf nets that already carry up to eight loads, which would break the Liberty fanout limit.
     - moderate
     - Each new input joins the copy of its net (behind a buffer, another leaf of the same gate's tree, another tie of the same level) with a free load, and a full net from an inverter is rebuilt from the inverter's input with a spare inverter.
     - Sign-off's electrical check of runs R31 and R35 (no pin over its fanout, load or slew limit); the change stage's report of each join
   * - R43
     - Change stage: a path between two spare flops on different clock trees, or a moved flop's scan neighbours, can miss hold, and the stage has no repair of its own.
     - moderate
     - Hold is judged by the sign-off run in both modes at every corner; a miss is repaired with spare buffers on the data pin.
     - Sign-off's slack check of runs R31 and R35 in both modes at every corner, with no repair needed
   * - R44
     - Spare cells: the hot-spot lists committed for release 1.2 were made on layouts without spares, so they would not be found again.
     - moderate
     - The rounds are made again on the layouts with spares and the lists committed anew.
     - Run R32 (two rounds with spares); ``make hotspot-lists-check`` in the release run R34
   * - R45
     - Spare cells: the placed count was given as the synthesized count plus the spares, though the placed design holds some 72,500 cells.
     - minor
     - The specification gives the 800 added instances and keeps the cell ceiling tied to the synthesized netlist.
     - Run R33 (placed cells in sign-off's placement figures)
   * - R46
     - Spare cells: no chain lengths were given, and the spare flops change them.
     - minor
     - The specification gives eight chains of 1,188 or 1,189 flops.
     - ``make scan-shift`` on the layouts of runs R34 and R36, and of the release run R50
   * - R47
     - Spare cells: one XOR a cluster cannot build a new multi-bit comparison.
     - minor
     - The mix names a one-bit comparison, or a term on an existing comparison's result.
     - The specification's table (no run needed)
   * - R48
     - Spare cells: the spare flops' clock pins switch in every cycle, so the claim that spares do not switch was incomplete.
     - minor
     - The specification gives about 0.27 mW for the 80 spare flops and the measured power of the release run.
     - Run R33: power against run R28
   * - R49
     - Spare cells: the site test looked at one point, so a cluster's 77 um row could reach a channel mouth, and grid sites fell in the current-MB row's rows where every layout overflowed.
     - minor
     - The whole row must clear every keep-out, within 20 um of a macro, and the current-MB rows are kept free across the core.
     - Run R30: cluster sites of the spare step; the global route of every round of run R32
   * - R50
     - Density: Activ (32.6% against a global minimum of 35%) can't pass on the block, and a metal-only release must not add Activ fill, yet the plan ran the density rules in the change's verdict.
     - serious
     - The density rules run in a configuration of their own. Activ's fill is left to the chip, the integration notes give what it must add, and the rule stands in the pending list with its figure. GatPoly meets its rule (20.7%).
     - Runs R37 (the deck on release 1.4) and R38 (``signoff/abakan_fme_density.toml`` on the filled GDS); ``make density-table``
   * - R51
     - Fill: squares of 1 um at a 2.5 um pitch cover at most 16% of free room, so no layer could reach 35%, and the plan took the kit tool's gaps between fill (1.5 and 2.0 um) for its space to metal (0.42 um).
     - serious
     - Squares of 5, 3.5, 2, 1.5 and 1 um, largest first. Metal1 to Metal3 use the kit's minimum spaces (0.42 um), Metal4 and Metal5 keep 1.0 um off their metal. No-fill, slit, NoMetFiller and TRANS shapes are kept clear.
     - Run R38: every metal layer over its global minimum and every window over 25%; the main and extra rules clean on the filled GDS, the fill rules included
   * - R52
     - Density: the deck places 18 windows (five columns and two rows from the origin, a column and a row against the far edges, and the corner), not the 15 the plan gave.
     - minor
     - The specification gives the 18 windows, and the density table measures the same 18.
     - ``make density-table``; the deck's window items of run R37
   * - R53
     - Fill: TopMetal fill 1.5 um from the die edge would break TM2Fil.c (3 um) against a chip TopMetal2 wire along the north edge, where the trunk meets the taps.
     - moderate
     - Fill keeps the layer's space to metal from the die edge as well: 3.05 um on the top metals, 0.42 or 1.0 um below. The stage fails if any fill lies closer.
     - ``make metal-fill``: each layer's clearance to the die edge (4.58 um on TopMetal1 and TopMetal2)
   * - R54
     - Fill: the plan said the drop is unchanged, but every switching wire beside fill charges it, which raises power and drop, and sign-off's power reads parasitics without fill.
     - moderate
     - The virus power and the drop at 1.25 times that power are solved again with grounded-fill parasitics.
     - ``make fill-bound``
   * - R55
     - Fill: grounded fill on every net does not bound a path's slack, because the capture clock slows too, and the plan timed setup and hold only, leaving out shift mode, slew, load, skew and insertion delay.
     - serious
     - Late paths take the grounded-fill parasitics and early paths those without fill, in both modes at the slow and fast corners, with slew, load, skew and insertion delay. The extractor is shown to see the fill in named nets.
     - ``make fill-bound``

   * - R56
     - Timed power: the timing session writes empty typical fields unless told otherwise, and a simulator that selects them applies no delay, so every instance would match the SDF while the run stays at zero delay. The kit's tie, fill and decap cells have no timing arcs, so a per-instance check could never pass.
     - serious
     - The SDF is written with its typical field filled and without OCV derates. The check counts per arc: every cell matched, every IOPATH applied, every instance with timing paths fully annotated, and the simulator's count of empty fields equal to the SDF's own. Tie cells and the SRAMs' BIST clock path, which has no Liberty arc, are named exemptions.
     - ``make timed-power`` (run R40: 71,651 of 71,651 cells, 267,701 of 267,701 IOPATHs, 71,640 of 71,650 instances fully annotated, the 10 SRAMs lacking their BIST clock path); ``make timed-power-cases``: a missing SDF, a run with none and an SDF with 143 cells removed each fail
   * - R57
     - Timed power: the kit's cell models carry a precision of 10 ps, so delays could round and decide which narrow pulses pass; the SRAM models carry no time scale of their own.
     - moderate
     - The run sets 1 ns / 1 ps where a file sets none, the virus run was repeated with every model at 1 ps, and a one-buffer case pins the pulse handling.
     - Run R40: the repeated run gave the same trace, bit for bit; ``make timed-pulse-case``: on one buffer with a 50 ps path, pulses of 20 and 40 ps die and pulses of 60 and 100 ps pass, and the case fails without its SDF
   * - R58
     - Timed power: asynchronous inputs and reset release break setup and hold checks in the synchronizers, and a model that turns a violation into an unknown would fill the window with unknowns or fail the bench.
     - serious
     - The simulator reports each violation and leaves the notifiers at rest, so no unknown arises. Every violation is written to a report, and the bench must still pass. The bench drives inputs on the falling edge, so input registers capture in the same cycle as without delays.
     - Run R40: ``BENCH PASS`` in both timed runs; 20,416 violations in the virus run, nearly all on the SRAMs' bus hold checks at the models' default limit, the rest on APB registers, the request synchronizer's first stage and flops in reset
   * - R59
     - Timed power: the timed and zero-delay figures could differ by method rather than glitches (another window, trace scope or start state), and the share was defined only for the total.
     - moderate
     - Both traces cover the same absolute window of the same netlist and scope; the zero-delay trace is shown to equal sign-off's window power, and the share is given per unit. A trace that stops early fails.
     - Run R40: zero-delay trace 133.46 mW against sign-off's 133.41 mW; per-unit shares in the record; a trace stopped at 25,000 ns fails the window check and the activity count
   * - R60
     - Timed power: the sustained MB, its window and the power in the ratio were not defined.
     - minor
     - One MB from the edge that takes result 11 (44,064 ns, sign-off's sustained start) to the edge that takes result 12, checked within a clock period; the ratio counts standard cells only; the hot-spot rules run on the timed drop map too.
     - Run R40: 44,064 to 47,381 ns; ratio 1.10 with glitches and 1.12 without; ``make timed-hotspots``: 37 tiles marked on the timed map, 15 of them on sign-off's list, worst drop 13.82 mV
   * - R61
     - Metal-only release: the frozen check compares the database, and the fill exists in the GDS alone, so nothing showed that the fill stage or the GDS merge left the base layers alone, and the plan named no mask set.
     - moderate
     - The release changes the metal and via masks only (Metal1 to TopMetal2, Via1 to TopVia2). ``make base-layers-check`` compares every other layer of the delivered GDS with release 1.3's GDS, cell by cell and instance by instance.
     - ``make base-layers-check`` and its bad case (one Activ square added), in ``make signoff``
   * - R62
     - Release 1.5: glitches are 18.6% of the virus window's and 20.2% of a sustained MB's standard-cell power, and the cost arrays' timed power is twice their zero-delay power (run R40). Neither the layout nor the grid can recover it.
     - serious
     - Release 2.0 changes the RTL where the cause analysis places the glitches and the idle clock pulses (Power revision), with a target of 96.68 mW for the sustained MB with glitches.
     - ``make glitch-causes`` (run R42); routed trials per change (run R43); ``make power-target`` on the delivered layout and its bad case (release 1.5's figures fail)
   * - R63
     - Release 1.5: the timed virus run reported 20,038 hold violations on the SRAMs' bus pins at the models' default limit, because the SDF gives the checks bit by bit and the models check whole buses, so a real violation could not be told from a default one. The other 378 were explained in one sentence.
     - moderate
     - The SRAM checks are rewritten as the models name them, each with the worst of its bits' values and the model's condition, and every check left at a default fails the run. Every remaining violation must fall in a class with a cause; the scan-crossing class is derived from the netlist.
     - ``make timed-power`` (release 1.5's netlist: 159,064 of 159,064 checks applied, 378 violations in three classes); ``make timed-power-cases``: the bit-wise SDF, an SRAM check left out, an unexplained row, an unclocked flop and an undriven scan input each fail
   * - R64
     - Release 1.5: Activ stood at 32.56% against 35% because a metal-only release may not change the base layers, while the rows held 61,368 eight-site filler cells where decap cells could stand (the filler placement takes the widest cell first, and the decap cell is seven sites wide).
     - moderate
     - The new base fills every gap of four sites or more with decap cells, and the density rules join the change's configuration.
     - Routed trial (run R43): 35.86%; the density rules in the change's verdict and ``make density-table`` on the delivered GDS
   * - R65
     - Release 1.5: the README held five release sections ahead of the targets table and three pictures, 21,900 characters.
     - minor
     - The README keeps what the block is, one picture, the targets table and the status; the release history moved to the release notes.
     - README and ``doc/release_notes.rst``
   * - R66
     - Release 1.5: ``make signoff`` was not run whole from a clean clone of the release commit.
     - moderate
     - Release 2.0 is released only after ``make signoff`` runs whole from a clean clone of its commit.
     - Run R45: ``make signoff`` from a clean clone of ``eab7578``; the change's verdict was killed when the machine ran out of memory beside a release run, and it and the step after it were run again alone in the same clone and passed
   * - R67
     - Release 1.5: the README said the extra rules found no marker on release 1.4, while the density rules fired on every metal layer of it (run R37).
     - minor
     - The main and extra rules are kept apart from the density rules in the README, the release notes and the runs table.
     - README, release notes, runs table rows R37, R38 and R41
   * - R68
     - Power revision: ``make base-layers-check`` and the density setup still describe a metal-only release of release 1.3, so on a new base the check fails on every base layer, and the Activ pending row and RTL freeze figures are stale.
     - moderate
     - The check compares the change with the GDS of the base it was made on, the density rules run in the change's configuration, the pending row is dropped and the freeze names the new commit.
     - ``make base-layers-check`` and its bad case on the delivered GDS; the change's verdict with the density rules
   * - R69
     - Power revision: the timed power uses parasitics without the metal fill, so the absolute figures given to the chip are low by the fill's load.
     - moderate
     - The 10% comparison stays like for like (neither release's parasitics hold fill), and the grounded-fill bound is given beside it.
     - ``make fill-bound`` on the delivered layout
   * - R70
     - Power revision: the Activ figure with decap cells was not worked out, and a count from the cell areas alone puts it near 35.07%.
     - moderate
     - The figure is measured on a routed trial of the new RTL (35.86%, windows 30.59% to 40.71%) and on the delivered GDS.
     - Run R43; ``make density-table`` and the density rules on the delivered GDS
   * - R71
     - Power revision: the sustained workload gives results back to back, so no named run has idle cycles for the power at one MB per 560 cycles, and a standard-cell figure leaves out the SRAMs.
     - moderate
     - The idle cycles are measured 20 to 180 cycles after the row's last result of the workload test, where the bench waits 200 cycles, and the figure is given with and without the SRAMs.
     - ``make timed-power`` (idle run) and ``make power-target``
   * - R72
     - Power revision: the per-column select copies are equal from reset on, and a synthesis that joins equal registers would keep one per group and rebuild the old tree.
     - moderate
     - Synthesis keeps every register of the RTL (register policy keep), and the copies are counted in the netlist.
     - Synthesis of the release: 9,425 registers against 9,383, the 42 added registers being the copies, the new-row flags and the window's read stages
   * - R73
     - Power revision: each select copy still drives 32 or 33 inputs, over the fanout limit of 8, so the repair adds a buffer level and the select lags the data by 0.1 to 0.15 ns.
     - minor
     - The specification states the buffer level; the lag is a tenth of the old tree's.
     - Routed trial (run R43): interpolator power with glitches 19.30 to 18.37 mW and 18.95 to 17.93 mW
   * - R74
     - Power revision: the plan did not say what steers the kept-row loads; with ``column_half_1`` both halves of row 2 would land in one half's register.
     - minor
     - The kept rows load under ``half_1``, which changes every cycle; only the column stage's multiplexers take ``column_half_1``.
     - ``make unit-benches`` (cost array at W = 8 and 16) and the top-level bench, ``test=edge`` stripe rows included
   * - R75
     - Power revision: 96.7 mW is 9.99% under 107.43 mW, not 10%.
     - minor
     - The limit is 96.68 mW.
     - ``make power-target``
   * - R76
     - Power revision: the spare-cell clusters are placed partly at the medians of their units' registers, which move on a new placement.
     - minor
     - The clusters are laid by the same rules, 30 on the fixed grid and 10 at their units' medians, 40 clusters and 640 cells as before, and the change stage takes its spares by query.
     - The change stage's report on the new base
   * - R77
     - Release 2.0: the grid's currents were never held to the kit's average current density piece by piece; only one via stack's cut current was compared with the cut limit, and the rails, straps, the taps where each rail's whole current gathers, the TopVia2 arrays under them and the SRAMs' supply pins were not checked.
     - serious
     - Every wire piece, via array, tap and SRAM pin array is held to the technology LEF's limit at 1.25 times the timed virus power and at one MB per 560 cycles, by a check that fails on a bad input; signal and clock nets are not checked, since the kit gives no RMS or peak limit. The worst piece is 0.22 of its limit, so the grid is unchanged.
     - ``make grid-em`` and ``make grid-em-cases`` in ``make signoff`` (runs R46, R47)
   * - R78
     - Release 2.0: ``make signoff`` did not pass in one pass, because the change's verdict was killed for memory when a release run was started beside it, and two steps were run again by hand.
     - moderate
     - The release run is ``make signoff`` alone on the machine from a clean clone of the release commit, followed by each ``--release`` run in turn; the record names every start.
     - Release run R47
   * - R79
     - Release 2.0: the README gave 56,479 synthesized and 73,189 placed instances without saying what the 16,710 added instances are, and 73,189 is the final layout's count, not the placed one.
     - minor
     - The instances are counted by class at each stage, and the specification (Instance count) says that the plan's figure is compared with the synthesized standard cells.
     - ``make instance-classes`` (runs R46, R47)
   * - R80
     - Release 2.0: the records gave the worst slack at each corner but no path, so the fall of setup at the slow corner from +0.532 to +0.235 ns was not explained.
     - minor
     - The release record lists the five worst setup paths at the slow corner and the three worst hold paths at the fast corner in each mode, with their split, and compares the worst setup path with release 1.5's.
     - ``make worst-paths`` (runs R46, R47)
   * - R81
     - Release 2.0: the release notes named commit ``d321357`` for release 2.0, while the README and R45 name ``eab7578``, whose Metal4 fill differs.
     - minor
     - The release notes name ``eab7578``; ``d321357`` is the commit of the closing records of R44.
     - Release notes
   * - R82
     - Release 2.1: setup at the slow corner fell from +0.532 ns (release 1.5) to +0.235 ns, because the forward interpolator's stage-1 and stage-2 logic lay on both sides of ``u_cur_left`` and two nets rounded its west end. Nothing in the placement held the interpolators north of the current-MB row.
     - moderate
     - A partial blockage over the south-west band steers global placement, the interpolator cells it still leaves south of the row are moved north, and the floorplan check fails on any interpolator cell south of the row's north halo. Placement regions were tried first and lost 0.6 to 0.75 ns.
     - Runs R48 (trials) and R49 (closing), ``make ci-place`` and ``make flow-check-cases`` (case ``floorplan_interp_south``)
   * - R83
     - Release 2.1: routed repair kept a setup margin of 0.02 ns, which no document derived, while the fill bound takes 0.147 ns and the change's reroute 0.033 ns after the base.
     - moderate
     - The margin is 0.2 ns, derived in the specification (Repair margins) from those two losses.
     - Run R48 (margins of 0.25 and 0.5 ns on release 2.0's placement; on the new base the worst path lies above the margin)
   * - R84
     - Release 2.1: the listed overflow lay at the west end of the current-MB row, where the interpolator's nets crossed the row.
     - minor
     - With the interpolators north of the row no overflow edge is left at the row's west end; the edges that remain lie beside TopMetal1 straps elsewhere, one track each, and the pending row gives them.
     - Runs R48 and R49, ``make congestion-map``
   * - R85
     - Release 2.1: the mutant ``u_ref_bwd.valid_2`` stuck at 1 survived the top-level bench.
     - minor
     - It changes no port: the backward valid meets the forward path only in the averager's pair valid, which the equal forward valid decides. The bench's unit-probe build checks both windows' row flags and fails on it; sign-off's mutant check builds the bench without probes and counts it as a survivor where it draws it.
     - ``make bench-probes``, ``make bench-probes-case``, ``make unit-bench-window-case``
   * - R86
     - Releases 1.3 to 2.2: each VSS tap lay 3 um south of a VDD tap, on a VSS bar behind the VDD bar on the same top layer, so a chip wire on TopMetal2 from the trunk could reach no VSS tap without crossing VDD. The floorplan check counted the taps but never asked whether each could be reached.
     - serious
     - Ten taps alternate along the north edge, VDD westmost, each running from its own bar to the die edge; the VSS bar, now the outer one, is cut 3 um clear of each VDD tap (specification, Power grid). The floorplan check follows each tap straight north to the die edge on TopMetal2 and fails on metal of another net, and the hand-off check holds the abstract's supply pins to the ten alternating taps on the north edge.
     - ``make ci-place``, ``make flow-check-cases`` (case ``floorplan_tap_behind_rail``), ``make handoff-check-cases`` (case ``abstract_tap_short_of_edge``), run R51
   * - R87
     - Releases 1.0 to 2.3: the two 6 um TopMetal2 north bars ran side by side 3 um apart over the die's width. The kit's rule TM2.bR asks for 5 um beside a TopMetal2 line wider than 5 um where the two run side by side for more than 50 um, so the base GDS and the filled GDS of release 2.3 each broke it at six places, one beside each piece of the VSS bar. Sign-off's drc does not run the kit's recommended rules, and the kit's deck run with them reported no marker.
     - serious
     - The bars are 5 um apart (specification, Power grid). The floorplan check holds the TopMetal2 grid shapes to the rule before placement, and ``make signoff`` holds the base GDS and the filled GDS to it with a check of its own (specification, Full rule deck and metal density).
     - ``make ci-place``, ``make flow-check-cases`` (case ``floorplan_bars_too_close``), ``make topmetal2-space``, ``make topmetal2-space-case``, runs R53 and R54
