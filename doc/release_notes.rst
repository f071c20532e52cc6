Release notes
=============

Releases 1.0 to 1.5 are built from the frozen RTL of commit ``fcffd8e`` at a filter width of 8 and on the locked outline. Release 1.3 is the base for their metal-only changes, so releases 1.4 and 1.5 keep its base layers and add the patch of release 1.4 to the frozen RTL. Release 2.0 is a new base from the RTL of commit ``ec68c01``, on the same outline, with the change of release 1.4 made again on it, and release 2.1 carries its layout unchanged. Release 2.2 is a new base from the same RTL with the interpolators held north of the current-MB row, and the change made again on it. Release 2.3 is a new base from the same RTL whose supply taps alternate along the north edge, with the change made again on it. Release 2.4 is a new base from the same RTL with the two north supply bars 5 um apart, with the change made again on it. Each release can still be rebuilt from its own commit with ``make signoff``. The runs named below are listed in Runs, each with its record.

Two rows of ``signoff/pending`` stay open in every release. The global router leaves an overflow (``route_overflow``), while the detailed route is clean. The cost arrays take new data in 128 of the 148 cycles of the virus window (``virus_activity``), because each candidate slot opens with three filter rows that give them nothing (R13). In every release the instance count is also 1.8 times the planned 32,000, because each interpolator takes about 15,700 cells after synthesis (R01).

Release 2.4
-----------

Commit ``b5fbe6d``. The new base and closing runs are run R53 and the release run R54.

From the first layout to release 2.3 the two 6 um TopMetal2 north bars stood 3 um apart over the die's width, which breaks the kit's rule TM2.bR: 5 um of space beside a TopMetal2 line wider than 5 um where the two run side by side for more than 50 um. The base GDS and the filled GDS of release 2.3 each broke it at six places. Sign-off's drc does not run the kit's recommended rules, and the kit's KLayout deck run with them found none of the six (R53). Release 2.4 is a new base from the frozen RTL of commit ``ec68c01`` with the bars moved apart (specification, Power grid, and Full rule deck and metal density):

- The VSS bar lies 5 um north of the VDD bar (1,441.84 to 1,447.84 um), and the VSS taps start there and end at the die edge as before.
- The floorplan check fails on TopMetal2 grid shapes closer than the rule allows, and ``make topmetal2-space`` holds the base GDS and the filled GDS to it in ``make signoff``, each with a bad case that fails.

The outline, signal pins, tap centres, floorplan, spare-cell rules, constraints and limits are release 2.3's. Placement and clock tree came out as in release 2.3, but the global route did not, so the hot-spot lists were made again (R53). The chip's trunk connections of release 2.3 still meet the taps.

.. list-table:: Release 2.4 against release 2.3
   :header-rows: 1

   * - figure
     - release 2.3
     - release 2.4
     - run
   * - markers of the kit's rule TM2.bR, base GDS and filled GDS
     - 6 and 6
     - 0 and 0
     - R53, R54
   * - setup, slow corner, delivered layout; with the fill as grounded metal
     - +0.825 ns; +0.520 ns
     - +0.893 ns; +0.801 ns
     - R52, R54
   * - hold, worst (fast corner); with the fill as grounded metal
     - +0.107 ns; +0.066 ns
     - +0.097 ns; +0.046 ns
     - R52, R54
   * - global-route overflow
     - 11 tracks on 9 edges
     - 4 tracks on 4 edges
     - R51, R53
   * - drop at 1.25 times sign-off's virus power, VDD and VSS
     - 1.047%, 0.894%
     - 0.979%, 0.919%
     - R52, R54
   * - drop at 1.25 times the timed virus power, VDD and VSS
     - 1.158%, 1.012%
     - 1.130%, 1.032%
     - R52, R54
   * - sustained-MB standard-cell power with glitches (target 96.68 mW)
     - 89.23 mW
     - 88.65 mW
     - R52, R54
   * - grid current density, worst piece against its limit
     - 0.218
     - 0.217
     - R52, R54
   * - hot tiles left on the final drop map, worst drop at virus power
     - 88, 10.05 mV
     - 95, 9.40 mV
     - R52, R54
   * - standard cells, synthesized and final
     - 56,479 and 72,879
     - 56,479 and 72,180
     - R52, R54
   * - spare cells used by the change, nets rerouted
     - 28, 78
     - 27, 77
     - R52, R54

The release run R54 ran ``make signoff`` from a clean clone: 65 steps passed and 2 failed, the two pending rows. Both release runs passed (29 and 31 checks, record 22 of 22). They were started by hand beside ``make signoff``, under a watchdog that would have ended them on low memory, and neither was ended.

The worst hold slack is now the removal check of ``apb_presetn`` at its synchronizer in scan shift at the fast corner (+0.097 ns), and +0.046 ns with the fill as grounded metal. The worst setup paths lie inside the backward interpolator (R54).

Still open in release 2.4: the two pending rows, the overflow now 4 tracks on 4 edges; 95 tiles on the final drop map without a local fix; the instance count; the fill bounded only as grounded metal; the glitch figures' limits; dynamic supply noise; the backward-window mutant, which no port shows; the abstract's TopMetal2 obstruction, which covers the taps; and why the bar move changed the global route.

Release 2.3
-----------

Commit ``e91dfbb``. The new base and closing runs are run R51 and the release run R52.

In releases 1.3 to 2.2 each VSS tap lay 3 um south of a VDD tap, on a VSS bar behind the VDD bar, both on TopMetal2, the kit's top layer. A chip wire from the trunk north of the block could reach no VSS tap without crossing VDD. Release 2.3 is a new base from the frozen RTL of commit ``ec68c01`` with the taps placed again (specification, Power grid):

- Ten taps alternate along the north edge, a tenth of the die width apart, VDD westmost, and each runs from its own bar to the die edge.
- The VDD bar is the inner one and stays whole. The outer VSS bar is cut 3 um clear of each VDD tap.
- The floorplan check follows each tap straight north to the die edge and fails on metal of another net, and the hand-off check holds the abstract's supply pins to the ten alternating taps.

The outline, signal pins, floorplan, spare-cell rules, constraints and limits are release 2.2's. The new grid left the rest of the layout changed as well, so the hot-spot lists were made again, and a tile east of the last TopMetal1 strap now gets no pair (R51). The chip's trunk connections must be redrawn to the new taps.

.. list-table:: Release 2.3 against release 2.2
   :header-rows: 1

   * - figure
     - release 2.2
     - release 2.3
     - run
   * - setup, slow corner, delivered layout; with the fill as grounded metal
     - +0.761 ns; +0.702 ns
     - +0.825 ns; +0.520 ns
     - R50, R52
   * - hold, worst (fast corner); with the fill as grounded metal
     - +0.098 ns; +0.074 ns
     - +0.107 ns; +0.066 ns
     - R50, R52
   * - VSS taps that the chip trunk can reach on TopMetal2
     - 0 of 5
     - 5 of 5
     - R51
   * - global-route overflow
     - 11 tracks on 10 edges
     - 11 tracks on 9 edges
     - R49, R51
   * - drop at 1.25 times sign-off's virus power, VDD and VSS
     - 1.169%, 0.893%
     - 1.047%, 0.894%
     - R50, R52
   * - drop at 1.25 times the timed virus power, VDD and VSS
     - 1.389%, 1.029%
     - 1.158%, 1.012%
     - R50, R52
   * - sustained-MB standard-cell power with glitches (target 96.68 mW)
     - 89.35 mW
     - 89.23 mW
     - R50, R52
   * - grid current density, worst piece against its limit
     - 0.234
     - 0.218
     - R50, R52
   * - hot tiles left on the final drop map, worst drop at virus power
     - 62, 11.22 mV
     - 88, 10.05 mV
     - R50, R52
   * - standard cells, synthesized and final
     - 56,479 and 72,445
     - 56,479 and 72,879
     - R50, R52

The release run R52 ran ``make signoff`` from a clean clone: 62 steps passed and 2 failed, the two pending rows. Both release runs passed (29 and 31 checks). They were started by hand beside ``make signoff`` so that all three ended in the session, and the change's release run was ended once when free memory fell to 3 GB beside the change's verdict and made again from its start.

The worst setup path is now an input path, ``refill_fwd_valid`` to its skid buffer's clock gate, and the fill bound takes 0.305 ns from it, more than the fill's share of the repair margin; the slack stays positive (R52).

Still open in release 2.3: the two pending rows, the overflow now 11 tracks on 9 edges with one in the current-MB row's centre gap; 88 tiles on the final drop map without a local fix; the instance count; the fill bounded only as grounded metal; the glitch figures' limits; dynamic supply noise; the backward-window mutant, which no port shows; and the abstract's TopMetal2 obstruction, which covers the taps.

Release 2.2
-----------

Commit ``68743a2``, with the instance-class script fixed in ``0b3e896``. The placement trials are run R48, the new base and closing runs R49 and the release run R50.

Release 2.2 is a new base from the frozen RTL of commit ``ec68c01``, on the outline, pins, floorplan, grid, spare-cell rules, constraints and limits of release 2.1, with more setup margin. Run R46 traced release 2.1's worst paths to the forward interpolator, whose column logic lay on both sides of the current-MB SRAM ``u_cur_left``. The layout now keeps both interpolators north of that row (specification, South-west band):

- A partial blockage at 30% over the south band west of the centre gap steers global placement, and is removed after it.
- The interpolator cells that global placement still leaves south of the row are moved north before the chains are stitched.
- The floorplan check fails on any interpolator cell south of the row's north halo.

Placement regions were tried first and lost 0.6 to 0.75 ns, because the placer keeps other cells out of a region (R48). Routed repair now keeps a setup margin of 0.2 ns, the fill bound's and the change's losses after the base (specification, Repair margins). On the new base the worst path lies above it. The change stage splits a full net with a spare buffer where its driver is no inverter, and finds a register's terms behind hold buffers, both of which the new base needed. The top-level bench's unit-probe build checks the windows' row flags, which catches the backward-window mutant that no port shows (``make bench-probes``).

.. list-table:: Release 2.2 against release 2.1
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
     - run
   * - setup, slow corner, delivered layout; with the fill as grounded metal
     - +0.235 ns; +0.088 ns
     - +0.761 ns; +0.702 ns
     - R47, R50
   * - hold, worst (shift, fast corner); with the fill as grounded metal
     - +0.133 ns; +0.103 ns
     - +0.098 ns; +0.074 ns
     - R47, R50
   * - interpolator cells south of the current-MB row
     - 4,371
     - 0
     - R48, R49
   * - global-route overflow
     - 4 tracks on 3 edges
     - 11 tracks on 10 edges
     - R44, R49
   * - drop at 1.25 times sign-off's virus power, VDD and VSS
     - 1.071%, 0.997%
     - 1.169%, 0.893%
     - R47, R50
   * - drop at 1.25 times the timed virus power, VDD and VSS
     - 1.225%, 1.133%
     - 1.389%, 1.029%
     - R47, R50
   * - sustained-MB standard-cell power with glitches (target 96.68 mW)
     - 89.81 mW
     - 89.35 mW
     - R47, R50
   * - grid current density, worst piece against its limit
     - 0.225
     - 0.234
     - R47, R50
   * - hot tiles left on the final drop map, worst drop at virus power
     - 81, 10.29 mV
     - 62, 11.22 mV
     - R47, R50
   * - standard cells, synthesized and final
     - 56,479 and 73,189
     - 56,479 and 72,445
     - R47, R50


The release run R50 ran ``make signoff`` from a clean clone, alone on the machine until its last steps: 60 steps passed and 3 failed, the two pending rows and the instance classes, whose script had no class for the 498 cells that timing repair wrote anew (``remap*``). Commit ``0b3e896`` adds the class, and the step then passed on the same build. Both release runs passed (29 and 31 checks); they were started beside the last steps of ``make signoff``, because the machine ran 1.4 to 2 times slower than in R47 and both would not otherwise have ended in the session.

Still open in release 2.2: the two pending rows, the overflow now 11 tracks on 10 edges away from the current-MB row; hold at the fast corner of +0.098 ns, less than release 2.1's +0.133 ns; the timed drop of 1.389% on VDD, above release 2.1's 1.225% and still under 2%; 62 tiles on the final drop map without a local fix; the instance count; the fill bounded only as grounded metal; the glitch figures' limits; dynamic supply noise; and the backward-window mutant, which no port shows and which sign-off's mutant check therefore counts as a survivor.

Release 2.1
-----------

Commit ``cf8c7fd``. The analysis of release 2.0's layout is run R46 and the release run R47.

Release 2.1 is release 2.0's layout, RTL, constraints and limits, with three checks added to ``make signoff`` for the hand-off:

- ``make grid-em`` holds every piece of the supply grid to the kit's average current density: each rail's rails, straps, via arrays, taps and SRAM supply pins at 1.25 times the timed virus power and at one MB per 560 cycles. The worst piece carries 0.225 of its limit, on the north TopMetal2 bar beside the middle tap, so the grid is unchanged.
- ``make instance-classes`` counts the instances of the netlist, the placed layout and the final layouts by class. Of the 73,189 standard cells of the final layout, 54,075 come from synthesis, and the flow adds 8,654 repair buffers, 4,941 hold buffers, 1,893 clock-tree cells, 2,084 tie cells, 800 spare cells, 579 port buffers and 163 antenna diodes.
- ``make worst-paths`` lists the five worst setup paths and the three worst hold paths in each mode. Setup at the slow corner fell from +0.532 ns in release 1.5 to +0.235 ns, on a path of the forward interpolator whose logic the new placement put on both sides of a current-MB SRAM, with two long nets driven by the kit's smallest ``o21ai`` (R46).

The release run was ``make signoff`` from a clean clone, alone on the machine, and it ended in one pass with 58 steps passed and 2 failed, the two pending rows. Both release runs then passed in turn, so release 2.0's memory fault (R45) did not recur. Every figure of release 2.0 was made again by R47 and is unchanged.

Release 2.0
-----------

Commit ``eab7578`` (the records of its closing runs, R44, are commit ``d321357``, whose Metal4 fill keep-out was still 1.0 um). The cause analysis is run R42, the routed trials R43, the new base and closing runs R44 and the release run R45.

Release 2.0 is a full-layer revision of release 1.5 with lower power, a drop-in on the same outline, pins, floorplan, grid, spare-cell rules, constraints and limits, with the same function and latencies. Run R42 found where release 1.5's glitch and clock power came from: half-select multiplexers whose selects arrived through deep buffer trees 0.5 to 1 ns after the data, a cost-array column stage that worked in every cycle though it stored only in odd-row cycles, window and rotator stages that loaded a held row twice, and 640 skid-buffer registers clocked in every cycle. The RTL changes answer those findings (specification, Power revision):

- The cost arrays split the transformed rows by parity, so that the column stage works only in odd-row cycles, with a copy of its half select per column, and the SATD register loads only when it changes.
- The sequencer holds one copy of the interpolators' half select per column.
- The window's transport register and the rotators' stages load once per held row.
- The skid buffers' entries have clock gates and lose their hold multiplexers.

Each change was judged on a routed trial by the timed power of one sustained MB (R43): 107.44 mW with glitches on release 1.5's base, 89.65 mW with every change. A trial that wrote the interpolators' sums in carry-save form raised their power and was dropped. The bench's figures are unchanged (455 cycles per MB, a 55,515-cycle row, an 18-cycle turnaround), and synthesis gives 56,479 cells against 57,703.

The rows take decap cells in every gap of four sites or more, so Activ meets its rule inside the block and the density rules join the change's own configuration. The hot-spot rounds were made again (R44), and the change of release 1.4 was made again on the new base, whose spares it takes by query. On the new base one rerouted net of the change broke an antenna rule, and the router's cure put in a diode, which the frozen check caught as a base-layer change. The change stage now cures antennas with metal alone and stops if the route adds a cell.

The timed runs now apply the Liberty's values to the SRAMs' checks, which were left at the models' defaults, and every remaining violation must fall in a class with a cause. The zero-delay sustained trace comes from the same simulator as the timed one, since the other simulator's stimulus differed in R40.

.. list-table:: Release 2.0 against release 1.5
   :header-rows: 1

   * - figure
     - release 1.5
     - release 2.0
     - run
   * - sustained-MB standard-cell power with glitches (target 96.68 mW)
     - 107.43 mW
     - 89.81 mW
     - R40, R45
   * - virus-window standard-cell power with glitches
     - 118.27 mW
     - 99.88 mW
     - R40, R45
   * - virus over sustained, with glitches
     - 1.10
     - 1.112
     - R40, R45
   * - power at one MB per 560 cycles, block
     - not measured
     - 95.00 mW
     - R45
   * - drop at 1.25 times the timed virus power, VDD and VSS
     - 1.440%, 1.369%
     - 1.225%, 1.133%
     - R40, R45
   * - synthesized cells
     - 57,703
     - 56,479
     - R35, R45
   * - setup, slow corner; hold, worst
     - +0.532 ns; +0.069 ns
     - +0.235 ns; +0.133 ns
     - R35, R45
   * - Activ density
     - 32.56%
     - 35.86%
     - R38, R45
   * - global-route overflow
     - 4 tracks on 4 edges
     - 4 tracks on 3 edges
     - R32, R44
   * - hot tiles left on the final drop map, worst drop
     - 36, 11.81 mV
     - 81, 10.29 mV
     - R32, R45

Per unit, the sustained MB with glitches went from 19.31 and 18.93 mW to 18.49 and 18.09 mW in the interpolators, from 10.05 and 10.46 mW to 6.95 and 6.82 mW in the cost arrays, from 3.07 and 2.86 mW to 2.38 and 2.13 mW in the rotators, from 4.99 and 4.85 mW to 4.49 and 4.28 mW in the windows, from 21.42 to 17.83 mW in the clock tree and from 10.02 to 6.81 mW in the rest (R40, R45). The glitch share of the sustained MB is 16.4% and of the virus window 15.0%, both against zero-delay runs in the same simulator.

Still open in release 2.0: the two pending rows (overflow and virus activity); 81 tiles on the final drop map without a local fix under the committed rules, the worst 8.9 mV under the limit; the instance count; the fill bounded only as grounded metal; the glitch figures' limits (one corner, no crosstalk, SRAM models without internal timing); dynamic supply noise. The release run R45 did not end clean in one pass: the change's verdict was killed when the machine ran out of memory beside a release run, and was run again alone in the same clone (R45).

Release 1.5
-----------

Commit ``bafaa28``, whose layout inputs are those of ``dfc94a1``. The closing run is R38 and the release run R41.

Release 1.5 is release 1.4's layout with the kit's whole rule deck run on it, metal fill added to its GDS and its power measured with glitches. The database, the netlist and every view but the GDS are release 1.4's.

Run R37 checked release 1.4 with the kit's whole rule deck. No run before it had checked the extra rules, which a release run of over 10,000 cells leaves out. The main rules and the six parts of the extra rules found no marker. The density rules fired on every metal layer, since the flow places no metal fill, and on Activ:

.. list-table::
   :header-rows: 1

   * - rule
     - failed items on release 1.4 (R37)
   * - ``AFil.g``, global Activ density
     - 1
   * - ``M1.j`` to ``M5.j``, global Metal1 to Metal5 density
     - 1 each
   * - ``M2Fil.h``, ``M3Fil.h``, ``M4Fil.h``, ``M5Fil.h``, 800 um windows
     - 18, 15, 15 and 18 of the 18 windows
   * - ``TM1.c``, ``TM2.c``, global TopMetal1 and TopMetal2 density
     - 1 each

The fill is a scripted stage after the GDS is written (``make metal-fill``). It lies in the GDS's top cell on the kit's filler datatype and takes every metal layer over the kit's global and window minimums. ``make base-layers-check`` finds the base layers of the delivered GDS equal to release 1.3's, cell by cell. Activ stays at 32.56% against the kit's 35%. It is a base layer, which a metal-only release must not change, so the chip's fill must make it up (see the integration notes, Metal density and fill). The density rules therefore run in a sign-off configuration of their own, and of the 12 rules that failed in R37 only ``AFil.g`` is left.

.. image:: images/abakan_fme_fill.png
   :width: 640

The picture shows the fill (orange) beside the drawn metal (blue). On the left, Metal2 over 160 by 100 um of the datapath at (1,000, 300) um, where the fill takes the room above the densely routed rows. On the right, TopMetal1 over 480 by 300 um, where fill rectangles stand between the grid's straps and the hot-spot pairs.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - run
   * - main and extra DRC rules on the filled GDS
     - no marker, SIGNOFF PASS with 31 checks
     - R38
   * - density rules on the filled GDS
     - SIGNOFF PARTIAL, ``AFil.g`` open
     - R38
   * - metal density with fill
     - Metal1 35.08%, Metal2 to Metal5 36.93% to 40.77%, TopMetal1 46.23%, TopMetal2 42.02%, lowest window 26.67% on Metal4
     - R38
   * - Activ and GatPoly density
     - 32.56% against 35%, 20.66% against 15%
     - R38
   * - timing with grounded fill on every wire
     - setup +0.435 ns at the slow corner, hold +0.025 ns (shift, fast), no slew or load violation
     - R39
   * - net capacitance and virus power with grounded fill
     - +8.1% and +1.1%
     - R39
   * - glitch share of standard-cell power
     - 18.6% of the virus window's (96.3 mW without, 118.3 mW with glitches), 20.2% of a sustained MB's
     - R40
   * - virus over sustained standard-cell power
     - 1.10 with glitches, 1.12 without
     - R40
   * - static IR drop at 1.25 times the timed virus power (155.1 mW)
     - 1.440% on VDD, 1.369% on VSS
     - R40
   * - hot spots of the timed drop map (``make timed-hotspots``)
     - 37 tiles, 15 of them on sign-off's list and 14 of the 22 new ones in one group around ``u_cost_0``, worst drop 13.82 mV, 5.4 mV under the limit
     - R40, R41

Every other figure equals release 1.4's (R35), which R38 reproduced on the filled GDS.

The release run R41, from a clean clone of ``dfc94a1``, rebuilt release 1.3's routed database exactly and the same changed layout and fill as R38. ``make signoff`` ended 42 passed and 5 failed. Two failures are the pending rows of overflow and virus activity. The other three, the changed layout's hand-off, the timed power and its bad cases, stopped at once on a clash between the timed power's make rules and the hand-off's. Commit ``bafaa28`` mends the clash in the timed power's make rules alone. A clone at that commit, on the same build folder, ran those three steps again with the steps that the commits after ``dfc94a1`` add after them (the fill picture, the pulse case and the hot spots of the timed drop map), and all passed. Both release runs ended in SIGNOFF PASS, the change's with 31 checks and the base's with 29.

Open: the overflow, the virus activity and Activ's global density in ``signoff/pending``. The fill's effect is bounded with grounded fill, not computed for floating fill, and the delivered SPEF leaves the fill out. The glitch figures are estimates at the typical corner without crosstalk, with SRAM models that have no internal timing, and power with both glitches and fill was not run. No hot-spot round was made for the 22 new tiles of the timed drop map. The block's dynamic supply noise is not analysed. ``make signoff`` has not run whole from a clean clone of ``bafaa28``.

Release 1.4
-----------

Commit ``9485abe``. The closing run is R35 and the release run R36.

Release 1.4 is a metal-only revision of release 1.3. It adds ``DIRECT_OFF``, bit 16 of the ``FRACTION`` register. An MB that starts with it set never chooses the direct mode, while the direct cost, the unavailable flag and ``DIRECT_ERRORS`` report as before (see the interface, Registers). The change is a patch to the frozen RTL and bench in ``eco/``, and a scripted stage maps it onto 28 of the spare cells of release 1.3 and reroutes 78 nets on release 1.3's routed database, with every base-layer cell in its place (see the specification, Metal-only changes). The hand-off views of the changed layout are built into ``build/handoff_direct_off/``.

.. image:: images/abakan_fme_spares.png
   :width: 640

The picture shows the spare cells, the free ones blue and the 28 that the change took red: the two APB flops and the port buffer at the west edge, the register file's bits, the read decode, and the candidate unit's bits and OR gates along the south band.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - run
   * - sign-off of the changed layout
     - SIGNOFF PASS with 31 checks, the frozen check and the planted fault among them
     - R35
   * - frozen check
     - cells added 0, resized 0, moved 0, removed 1 (the tie cell of ``apb_prdata[16]``, which keeps its place with its output open), nets rerouted 78
     - R35
   * - equivalence
     - the changed layout proved against the synthesis of the changed RTL (57,703 cells)
     - R35
   * - ``DIRECT_OFF``
     - bench ``test=directoff`` and the whole bench pass on the RTL and the changed netlist, 6 of 6 mutants of the new logic caught
     - R35
   * - spare cells
     - 28 used, 612 left (74 flip-flops, 2 of them on the APB clock)
     - R35
   * - setup, func, slow / typical / fast
     - +0.532 / +2.018 / +2.513 ns
     - R35
   * - hold, func and shift, slow / typical / fast
     - +0.348 / +0.220 / +0.119 ns and +0.324 / +0.168 / +0.069 ns
     - R35
   * - scan shift setup, slow corner
     - +25.91 ns
     - R35
   * - static IR drop at 1.25 times virus power
     - 1.230% on VDD, 1.152% on VSS
     - R35
   * - the same at the gate-level virus trace's power (133.5 mW)
     - 1.231% on VDD, 1.152% on VSS
     - R35, ``make virus-trace-ir``

The gate-level trace now holds the nets with synthesized names. The trace of release 1.1 (171 mW) had left out every net whose name starts with an underscore, so the timer guessed the activity of 64% of the pins. With those nets traced, the trace's power agrees with sign-off's within 0.04% (R35).

The release run R36, from a clean clone of ``9485abe``, rebuilt release 1.3's routed database exactly (the same final DEF, by its committed digest) and then the change (the same changed DEF as R35). ``make signoff`` ended 36 passed and 2 failed, the two pending rows. Both release runs ended in SIGNOFF PASS, the change's with 31 checks and the base's with 29.

Open: the overflow of 4 edges and the virus activity. The release runs left the kit's extra rules out and metal density was not checked. R37 later found no marker of the main or extra rules on this GDS, while the density rules fired on every metal layer and on Activ. The fill of release 1.5 clears the metal layers.

Release 1.3
-----------

Commit ``13395be``, flow inputs of commit ``71a568f``. The closing run is R33 and the release run R34.

Release 1.3 is the base for metal-only changes. It adds spare cells to the base layers and changes nothing else. The RTL stays frozen, the outline, pins and floorplan are those of release 1.2, and the two hot-spot rounds are made again on the layouts with spares.

Forty clusters of 16 spare cells (640 cells) lie on a 300 by 200 um grid over the standard-cell area and at the registers of the register file, sequencer, candidate unit, result path and APB slave, with 160 tie cells besides. Each cluster holds inverters and buffers of two strengths, NAND, NOR, AND and OR gates of two and three inputs, a multiplexer, an XOR and two scan flip-flops with reset. Their inputs are tied low and their outputs are open, and the spare flip-flops sit on the clock tree, the reset tree and the scan chains like every other flop.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - run
   * - sign-off
     - SIGNOFF PASS with 29 checks
     - R33
   * - setup, func, slow / typical / fast
     - +0.532 / +2.019 / +2.513 ns
     - R33
   * - hold, func and shift, slow / typical / fast
     - +0.348 / +0.220 / +0.117 ns and +0.325 / +0.169 / +0.069 ns
     - R33
   * - scan shift setup, slow corner
     - +26.23 ns
     - R33
   * - insertion delay and skew, slow corner; port registers
     - 1.58 and 0.28 ns; 0.134 ns
     - R33, ``make clock-check``
   * - static IR drop at 1.25 times virus power
     - 1.230% on VDD, 1.152% on VSS (0.984% and 0.922% at 133.4 mW)
     - R33
   * - instances after synthesis and placed
     - 57,860 and 74,006, of them 800 spare and tie cells
     - R33
   * - spare cells
     - 640 in 40 clusters, 11,684 um2 (1.1% of the standard-cell area), 0.27 mW of clock power
     - R30, R33
   * - hot spots
     - two rounds, 11 pairs, 36 tiles marked, 33 with no local fix and 3 that a third round would take
     - R32, R32a
   * - global-route overflow
     - 4 edges of one track (a third round's trial raised it to 10)
     - R32, R32a
   * - scan chains
     - 8 of 1,160 or 1,161 flops
     - R33, ``make scan-shift``

The release run R34, from a clean clone of ``13395be``, rebuilt the same final DEF. ``make signoff`` ended 35 passed and 2 failed, the two pending rows, and the release run ended in SIGNOFF PASS with 29 checks, every figure equal to R33's.

Open: the overflow of 4 edges and the virus activity. The kit's extra rules were left out, metal density was not measured and no fill was added. The drop at the gate-level trace's power was not run.

Release 1.2
-----------

Commit ``e1f2e00``. The closing run is R28 and the release run R29.

Release 1.2 changes the floorplan, the rail via stacks, the flow's bound on the reset and the hot-spot rules. Each bank's pin edge has a channel of its own. The four banks of a stack face south (R0 in the west stack, MY in the east), and three 60 um channels lie between them with only the 20 um of rows next to each pin edge open to the placer. Each rail crossing has 16 cuts on Via1 to Via4 and 11 on TopVia1, derived from the channel crossings' current. The flow bounds ``rst_n`` past its synchronizer as the shift mode does, because that path exists only through the test-mode bypass. Hot-spot pairs keep off the stacks' sides and out of the current-MB row, where the buses run, and ``make signoff`` regenerates the two rounds of fixes from committed files.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - run
   * - sign-off
     - SIGNOFF PASS with 29 checks
     - R28, R29
   * - setup, func, slow / typical / fast; shift, slow
     - +0.658 / +2.083 / +2.556 ns; +26.496 ns
     - R28
   * - hold, func and shift, slow / typical / fast
     - +0.379 / +0.216 / +0.104 ns
     - R28
   * - insertion delay and skew, slow corner; port registers
     - 1.738 and 0.228 ns; within 0.064 ns of the mean arrival
     - R29, ``make clock-check``
   * - virus power; drop at virus power
     - 132.2 mW; 0.997% on VDD (12 mV), 0.963% on VSS (11.6 mV)
     - R28
   * - virus over sustained standard-cell power
     - 1.131 (95.042 over 84.012 mW)
     - R29
   * - hot tiles, round 0, round 1 and final
     - 27, 25 and 4
     - R29, ``make round-summary``
   * - global-route overflow; standard-cell area
     - 6 edges; 1.195 mm2
     - R28
   * - coverage; mutants
     - 99.242% of lines, 97.633% of branches; 28 of 30, 17 of 20
     - R28

The release run R29, from a clean clone of ``e1f2e00``, rebuilt the layout of R28. ``make signoff`` ended 21 passed and 2 failed, the two pending rows, and the release run ended in SIGNOFF PASS with 29 checks.

Open: the overflow of 6 edges and the virus activity. The kit's extra rules were left out, metal density was not checked and no fill was added.

Release 1.1
-----------

Commit ``7d2758f``. The closing run is R21 and the release run R22.

Release 1.1 changes the power grid, the fill and the hot-spot fixes, and gives each input port its buffer back after the repair behind the clock tree. Each rail via stack has 10 cuts a level in place of 24, sized to the current of the densest rail crossing at virus power. The core grid has no Metal5 straps, and each stack corridor has straps of both rails, so no supply metal is cut off from its net. The rows are filled with decap cells, and three rounds of hot-spot fixes are built in.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - run
   * - sign-off
     - SIGNOFF PASS with 29 checks
     - R21, R22
   * - setup, func, slow / typical / fast; shift, slow
     - +0.424 / +1.826 / +2.423 ns; +25.94 ns
     - R21
   * - hold, func and shift, slow / typical / fast
     - +0.319 / +0.213 / +0.120 ns and +0.217 / +0.119 / +0.065 ns
     - R21
   * - insertion delay and skew, slow corner; port registers
     - 2.09 and 0.23 ns; within 0.15 ns of each other
     - R21
   * - virus power; worst drop at virus power
     - 130.3 mW; 9.66 mV (0.805%) on VDD, 8.94 mV (0.745%) on VSS
     - R21
   * - virus over sustained standard-cell power
     - 1.138 (93.152 over 81.825 mW)
     - R22
   * - decap cells
     - 13,187 (about 0.29 nF)
     - R21
   * - global-route overflow; standard-cell area
     - 181 tracks; 1.213 mm2
     - R21
   * - mutants
     - 29 of 30 in the release run (28 in R21), 17 of 20 in control logic
     - R22

The release run R22, from a clean clone of ``7d2758f``, rebuilt the layout of R21. ``make signoff`` ended 18 passed and 2 failed, the two pending rows, and the release run ended in SIGNOFF PASS with 29 checks.

Open: the overflow of 181 tracks, 159 of them at the spine mouths of the east stack's channels, and the virus activity. Two clock-buffer tiles under the west stack would take a short pair in a fourth round, which was not made. Metal density was not checked and no fill was added.

Release 1.0
-----------

Commit ``d0af52c``. The closing run is R12 and the release run R14.

Release 1.0 is the first release. It holds the floorplan with both window-bank stacks 70 um in from the side edges, so that both ends of every bank channel are open, and one round of hot-spot fixes (three TopMetal1 pairs and padding around 15 clock buffers).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - run
   * - sign-off
     - SIGNOFF PASS with 29 checks
     - R12, R14
   * - setup, func, slow / typical / fast; shift, slow
     - +0.632 / +1.896 / +2.465 ns; +25.99 ns
     - R12
   * - hold, func and shift, slow / typical / fast
     - +0.344 / +0.237 / +0.114 ns and +0.191 / +0.089 / +0.036 ns
     - R12
   * - insertion delay, skew and port skew, slow corner
     - 2.00, 0.23 and 0.16 ns
     - R12
   * - virus power; worst drop at virus power
     - 129.6 mW; 11.96 mV (0.997%) on VDD, 10.98 mV (0.915%) on VSS
     - R12
   * - static IR drop at 1.25 times virus power
     - 1.25% on VDD, 1.14% on VSS
     - R12
   * - virus over sustained standard-cell power
     - 1.136
     - R14
   * - global-route overflow; standard-cell area
     - 8 tracks; 1.190 mm2
     - R12

The release run R14, from a clean clone of ``d0af52c``, rebuilt the layout of R12 exactly. ``make signoff`` ended 14 passed and 2 failed, the two pending rows, and the release run ended in SIGNOFF PASS with 29 checks. Its hand-off left out the drop maps, which commit ``2e8e4c3`` hands off.

Open: the overflow of 8 tracks at the east stack's lower channel mouth and the virus activity. Metal density was not checked and no fill was added.
