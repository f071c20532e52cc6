Abakan-FME specification
========================

Abakan-FME refines the integer forward and backward vectors of one B-picture macroblock (MB) every 560 cycles of a 137.1 MHz clock, which is the rate of 1080p at 30 frames (8,160 MBs a frame, 244,800 MBs a second). It scores half-sample and quarter-sample candidates around each integer vector with VC-1 bicubic interpolation and a 4x4 Hadamard cost, scores the direct-mode pair and the interpolated pair, and returns the best mode with its vectors and costs. It is one flat level, ``abakan_fme``, in IHP SG13G2, with ten SRAMs. The ports and registers are given in the interface page; this page gives the function, the structure and the physical plan.

The filter and cost width W (parameter ``FILTER_WIDTH``) is 8 or 16 samples. Every unit is written for both widths, and the built width is the one named in the integration notes.

Function
--------

The reference model (``tb/fme_model_pkg.sv``) computes exactly what this section states, for both widths.

Notation
~~~~~~~~

``p(x, y)`` is a sample of a reference window, with x and y counted from the MB's top-left sample (interface page, section Samples and windows). ``s(i, j)`` is source sample i of row j, for i and j from 0 to 15. ``>>`` is an arithmetic shift to the right, so it rounds toward minus infinity. ``clip`` limits a value to 0 to 255. A vector ``(vx, vy)`` in quarter samples has the integer part ``ix = vx >> 2`` and the fraction ``fx = vx & 3``, and likewise for y.

Integer vectors and clamping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each integer vector from the descriptor is clamped to x from -46 to +46 and y from -22 to +22. The clamp flag of a direction is set when either component changed. A candidate's footprint is 19 by 19 samples (columns ix - 1 to ix + 17, rows iy - 1 to iy + 17), so after the clamp every candidate within 0.75 samples of the integer vector reads only the readable window (x from -48 to +63, y from -24 to +39).

Direct-mode pair
~~~~~~~~~~~~~~~~

The anchor vector ``(ax, ay)`` is taken as (0, 0) when ``anchor_intra`` is set. With ``f`` the value of ``FRACTION`` sampled at the MB start, the pair follows the direct-mode scaling of SMPTE 421M (VC-1 Compressed Video Bitstream Format and Decoding Process, section 8.4, progressive B pictures) for quarter-sample vectors::

    dfx = (f * ax + 128) >> 8          dfy = (f * ay + 128) >> 8
    dbx = ((f - 256) * ax + 128) >> 8  dby = ((f - 256) * ay + 128) >> 8

The pair is available when dfx and dbx lie in -188 to +187 and dfy and dby in -92 to +91, which keeps both footprints inside the readable window. An unavailable pair gets the saturated cost 524,287, is never chosen and increments ``DIRECT_ERRORS``.

Interpolation
~~~~~~~~~~~~~

A candidate ``(vx, vy)`` predicts sample (i, j) of the MB from the window with the bicubic filter of SMPTE 421M (section 8.3, progressive P pictures, luma interpolation). The taps for fraction 1, 2 and 3 are::

    c1 = (-4, 53, 18, -3)    c2 = (-1, 9, 9, -1)    c3 = (-3, 18, 53, -4)

and each filter reads the samples at offsets -1, 0, +1 and +2. With ``X = ix + i``, ``Y = iy + j`` and ``rnd`` the value of ``ROUNDING`` sampled at the MB start, the prediction ``P(i, j)`` is:

* fx = 0 and fy = 0: ``p(X, Y)``.
* fx = 0 and fy > 0: ``clip((sum_k cfy[k] * p(X, Y - 1 + k) + 2^(S - 1) - 1 + rnd) >> S)``, with S = 4 for fy = 2 and 6 otherwise.
* fx > 0 and fy = 0: ``clip((sum_k cfx[k] * p(X - 1 + k, Y) + 2^(S - 1) - rnd) >> S)``, with S = 4 for fx = 2 and 6 otherwise.
* fx > 0 and fy > 0: the vertical pass first gives the unclipped value ``T(x) = (sum_k cfy[k] * p(x, Y - 1 + k) + 2^(V - 1) - 1 + rnd) >> V`` for x from X - 1 to X + 2, where V is 1 when both fractions are 2, 5 when both are odd and 3 otherwise. Then ``P = clip((sum_k cfx[k] * T(X - 1 + k) + 64 - rnd) >> 7)``.

T lies in -255 to +2,295, so it needs 13 bits with its sign.

Averaging
~~~~~~~~~

The bidirectional prediction of a forward prediction F and a backward prediction B is ``(F + B + 1) >> 1`` for every sample.

Hadamard cost
~~~~~~~~~~~~~

The difference ``D = s - P`` is split into the 16 4x4 blocks of the MB. Each block is transformed as ``H = M D M^T`` with::

    M = | 1  1  1  1 |
        | 1  1 -1 -1 |
        | 1 -1 -1  1 |
        | 1 -1  1 -1 |

and ``SATD`` is the sum of the absolute values of all 256 coefficients, with no scaling. It lies in 0 to 261,120 (18 bits).

Vector cost
~~~~~~~~~~~

With ``lambda`` the value of ``LAMBDA`` sampled at the MB start and ``(px, py)`` the direction's predictor, the vector cost of a candidate is ``(lambda * (|vx - px| + |vy - py|)) >> 4``. It lies in 0 to 69,710 (17 bits).

Candidates and decision
~~~~~~~~~~~~~~~~~~~~~~~

Each direction is refined on its own, from its clamped integer vector ``(4 ix, 4 iy)`` in quarter samples. The cost of a candidate is its SATD against the source plus its vector cost. Full-width costs are kept to 19 bits, which no sum of an SATD and two vector costs can exceed.

1. Half-sample step. The candidates are the offsets, in this order, (0, 0), (0, -2), (-2, 0), (+2, 0), (0, +2), and at W = 16 also (-2, -2), (+2, -2), (-2, +2), (+2, +2). The best is the first candidate with the least cost.
2. Quarter-sample step. Around the best half-sample position h the candidates are h plus (0, -1), (-1, 0), (+1, 0), (0, +1), and at W = 16 also (-1, -1), (+1, -1), (-1, +1), (+1, +1). A candidate replaces the best so far only when its cost is strictly less, and the half-sample best counts as earlier than every quarter-sample candidate.
3. The forward cost and backward cost are the costs of the two best vectors.
4. The interpolated cost is the SATD of the average of the two best predictions plus both vector costs.
5. The direct cost is the SATD of the average of the direct pair's predictions, with no vector cost, or 524,287 when the pair is unavailable.
6. The mode is the one with the least of the four costs; on a tie the lower mode code wins (forward 0, backward 1, interpolated 2, direct 3).

At W = 8 the half-sample step has five candidates and the quarter-sample step four, so a static MB with zero predictors still scores its integer position first and keeps it when nothing is cheaper.

Structure
---------

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - instances
     - what it does
   * - window
     - ``fme_window``
     - ``u_ref_fwd``, ``u_ref_bwd``
     - bank addresses, refill writes, port arbitration, read capture at the banks
   * - row rotator
     - ``fme_rotator``
     - ``u_rot_fwd``, ``u_rot_bwd``
     - 256 bits from four banks to the 19 samples of one row, in two stages
   * - interpolator
     - ``fme_interp``
     - ``u_interp_fwd``, ``u_interp_bwd``
     - vertical pass then horizontal pass, W samples of one row a cycle
   * - averager and array input select
     - ``fme_average``
     - ``u_average``
     - rounded mean of the two rows, and the registered inputs of both cost arrays
   * - cost array
     - ``fme_hadamard``
     - ``u_cost_0``, ``u_cost_1``
     - difference with the source row, 4x4 Hadamard, SATD per candidate
   * - candidate unit
     - ``fme_candidate``
     - ``u_candidate``
     - clamping, direct-mode scaling, candidate lists, vector cost, best-candidate selection and the mode decision
   * - sequencer
     - ``fme_sequencer``
     - ``u_sequencer``
     - MB schedule: slots, turnarounds, refill and source write windows
   * - source loader
     - ``fme_source``
     - ``u_source``
     - writes the current-MB SRAMs, reads one source row a cycle
   * - result
     - ``fme_result``
     - ``u_result``
     - packs the result and queues it for the port
   * - APB slave
     - ``fme_apb``
     - ``u_apb``
     - APB protocol in the ``apb_pclk`` domain and its side of the handshake
   * - registers
     - ``fme_registers``
     - ``u_registers``
     - register file and counters in the ``clk`` domain, and its side of the handshake
   * - wrappers
     - ``fme_sram_256x64``, ``fme_sram_64x64``, ``fme_clock_gate``, ``fme_clock_mux``, ``fme_sync``, ``fme_reset_sync``, ``fme_skid``
     -
     - one macro, cell or small register structure each

Datapath pipeline
~~~~~~~~~~~~~~~~~

A slot scores one candidate per direction. It reads the 19 footprint rows of the candidate, one row a cycle, from each window. At W = 8 each row is read once and held for two cycles, one for each half of the MB, so a slot takes 38 cycles and leaves every second bank cycle free for refill. The stages from a read to the next address are:

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - cycles
   * - bank read (address registered at the SRAM pins)
     - window
     - 1
   * - read capture at the bank pins
     - window
     - 1
   * - transport to the spine
     - window
     - 1
   * - group rotation, then sample alignment
     - rotator
     - 2
   * - vertical pass
     - interpolator
     - 2
   * - horizontal pass
     - interpolator
     - 2
   * - array input select (forward, backward or average)
     - averager
     - 1
   * - difference and row transform
     - cost array
     - 1
   * - column transform and absolute value
     - cost array
     - 2
   * - SATD sum with the vector cost
     - cost array
     - 1
   * - compare
     - candidate unit
     - 1
   * - next address
     - candidate unit and sequencer
     - 2
   * - total
     -
     - 17

Each datapath unit takes its control inputs with its data and carries them along its own stages. The latency of each unit is a fixed number of cycles whatever the width, so both cost arrays see the same latency in every slot.

Schedule
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - phase
     - slots at W = 8
     - cycles at W = 8
     - slots at W = 16
     - cycles at W = 16
   * - MB start and pipeline fill
     -
     - 20
     -
     - 20
   * - direct-mode pair
     - 1
     - 38
     - 1
     - 19
   * - half-sample step
     - 5
     - 190
     - 9
     - 171
   * - turnaround
     -
     - 24
     -
     - 24
   * - quarter-sample step
     - 4
     - 152
     - 8
     - 152
   * - turnaround
     -
     - 24
     -
     - 24
   * - interpolated pair
     - 1
     - 38
     - 1
     - 19
   * - refill writes not hidden
     -
     - 0
     -
     - 82
   * - total
     - 11
     - 486
     - 19
     - 511

The turnaround ends when the candidate unit has the best half-sample (or quarter-sample) position of both directions and the sequencer has issued the next address. The planned path is the 17 stages above, so seven cycles of the 24 are spare, and any register added to this loop for timing is counted against them. ``TURNAROUND`` must therefore read from 17 to 24, and the same value after every MB of a run in which no input stalls and no result is held back.

Clocking and test
-----------------

``clk`` enters on the west edge and runs on a trunk toward the die centre, from which a balanced tree reaches every register and SRAM clock pin. The insertion delay must stay within 3.0 ns and the skew within 0.6 ns at every corner and mode, SRAM clock pins included. Port budgets count from the mean clock arrival at the registers, so every port register, including those in the south band far from the trunk, must lie within 300 ps of the mean arrival. No buffer of the tree drives more than eight loads.

Each pipeline stage and unit clocks its data registers through an ``fme_clock_gate`` (``sg13g2_slgcp_1``), enabled by the stage's valid and made transparent by ``scan_en``. The control state (valid bits, counters, state machines) runs on the free clock.

The APB slave runs on ``apb_pclk`` in functional mode. In test mode ``fme_clock_mux`` gives it ``clk``, and both reset synchronizers pass their reset pins straight through, so that every flip-flop can be shifted and captured on the one test clock. Every flip-flop is a scan flip-flop. Eight chains of equal length are stitched by placement after global placement, and no chain ends on the first stage of a synchronizer.

The two clock domains meet only in the APB handshake (request, acknowledge, reset states) and in the held address, write data and read data, which are stable whenever the other side samples them. Each single-bit crossing goes through an ``fme_sync`` two-flop synchronizer. The constraints bound every crossing with a maximum delay of one period of the faster clock, which keeps the held data stable for at least the two synchronizer cycles that follow.

Verification
------------

The testbench sees only the ports and checks every result field against the reference model. It runs in the simulator and in Verilator, as sign-off runs it, and each run ends with BENCH PASS. The runs are:

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``test=workload``
     - one whole row of 120 MBs with full-rate refill and source; gives the throughput figures and the sustained activity for power
   * - ``test=virus``
     - random texture in both windows, every candidate scored, half-sample winners steered away from the centre; gives the phase windows for power. In the half-sample window the interpolators and the averager take new data in every cycle and the cost arrays in 32 of every 38 (128 of 148), because each candidate slot opens with three filter rows that give them no row
   * - ``test=random``
     - random texture and vectors with random gaps on every input and random back-pressure on the result; APB writes between and in the middle of MBs
   * - ``test=rowstart``
     - several short rows, so that row ends and row loads repeat; STATUS polled throughout, with every phase from the direct pair to the decision seen
   * - ``test=edge``
     - vectors at and beyond the clamp limits; each direct-pair component alone just inside and just beyond its bound; a static MB; cost saturation; stripe rows whose sources equal a prediction at horizontal fraction 3, so that a single wrong sample shows in a zero cost
   * - ``test=apb``
     - every register, reset values, unmapped addresses, read-only writes, counter clears, back-to-back accesses with the handshake's least length
   * - ``test=reset``
     - each reset alone in mid-traffic, in the half-sample step and in every cycle of an APB transfer, both together, each at its minimum length, an access in the first cycle after each reset

The review table (design review page) names the run that covers each finding. Gate-level runs of every bench run, from random start states, are part of sign-off.

The slot schedule bounds how often the cost arrays can take new data, even under the power virus. The vertical pass of the bicubic filter has four taps, so it gives its first output row only with the fourth footprint row, and the first three of the 19 rows of a slot reach neither cost array. At W = 8 each row is held for two cycles, so every 38-cycle slot opens with 6 cycles in which the arrays take nothing, and they take new data in at most 32 of every 38 cycles (84.2%). The virus's half-sample window lasts 148 cycles, 3.9 slots, so it holds three or four slot openings and the arrays take new data in 124 to 130 of its cycles. The bench measures 128 of 148 (86.5%), three whole openings and two cycles of a fourth.

Floorplan
---------

The ten SRAMs take 0.846 mm2: eight banks of 784.48 by 118.78 um and two current-MB SRAMs of 784.48 by 64.36 um. The first synthesis at W = 8 gave 0.911 mm2 of standard cells, so 52% starting utilization asks for a core of (0.846 + 0.911) / 0.52 = 3.38 mm2, about 2,397 by 1,410 um at 1.7:1. The outline fixed at RTL freeze is the one the flow then built: a core of 2,400.48 by 1,406.16 um (3.375 mm2, 1.707:1) from (20.16, 22.68) to (2,420.64, 1,428.84) um, inside a die of 2,440.77 by 1,452.135 um. The flow settings give both boxes directly.

.. list-table::
   :header-rows: 1

   * - region
     - size
     - content
   * - west stack
     - 784.48 by 605.12 um, against the north edge, 70 um from the west edge (x 90.16 to 874.64 um)
     - forward banks F3 (top) to F0, in two facing pairs around 60 um pin channels, 10 um between the middle banks
   * - east stack
     - the mirror of the west stack (x 1,566.16 to 2,350.64 um)
     - backward banks B3 to B0
   * - corridors
     - 70 um of rows between each stack and its side of the core
     - the outer mouths of the channels, and wires between the channels and the bays
   * - spine, north part
     - 691.5 um wide, between the stacks
     - rotators and interpolators, nearest the supply taps
   * - spine, south part
     - down to the current-MB row
     - array input select, averager, cost arrays, sequencer, candidate unit
   * - current-MB row
     - two SRAMs 250 um above the core's south edge, 150 um apart at the centre
     - ``u_source.u_cur_left`` and ``u_cur_right``, pins facing north
   * - west bay
     - under the west stack
     - APB slave, registers, reset synchronizers, test clock mux, source loader, forward refill pipeline
   * - east bay
     - under the east stack
     - result unit, backward refill pipeline
   * - south band
     - about 250 um deep
     - boundary registers and skid buffers, each under its pins

The stack height is 4 x 118.78 + 2 x 60 + 10 = 605.1 um, so the stacks end at y = 823.7 um. Each bank's pins lie on one long edge, so the orientations put the pin edges of each pair face to face across their channel: F3 and F1 in R0 with their pins south, F2 and F0 in MX with their pins north, and the east stack mirrored (MY and R180). Each channel holds the 128 capture registers of its two banks, one at each A_DOUT pin (512 in the four channels, and 128 more at the current-MB SRAMs). Each SRAM has a 5 um halo, and soft blockages at both mouths of every channel (40 um deep on the spine side, the corridor's width on the outer side) keep the placer from filling them. Over the SRAMs only Metal5 is free for signals, so buses that cross a macro take Metal5 tracks between the grid's stripes.

The corridors open the outer end of every channel. With the stacks flush against the side edges, the read data, write data and register trees of two banks could leave a channel only at its spine end or through the 20 um die margin beside the stack, and global routing overflowed there (4,478 tracks, run R09). A 60 um mouth has 142 tracks on each of Metal3 and Metal5, and each channel must pass at least 128 read-data bits, 64 write-data bits and the bank controls. A corridor gives 70 um of rows plus the die margin, about 190 usable vertical tracks on Metal2 and Metal4 where 50 were beside a flush stack. The width of 70 um also keeps every halo edge about 7 um off the TopMetal1 straps (straps of 10 um centred 22.5 um into the core, the first from 37.66 to 47.66 um, at a 75 um pitch). At 50 um the east halo edge cut a strap and left TopVia1 cut-spacing faults. Global routing leaves half of Metal2 to the detailed router for pin access, because every cell pin on Metal1 is reached through a Metal2 via and a short Metal2 jog. It holds back 15% of Metal3 for the access stubs from Metal2 to the upper layers, and 10% of Metal4 and Metal5, so that a global route without overflow still leaves the detailed router room; the grid's straps, via stacks and the SRAM obstructions are taken out of each layer by the router itself. Each channel mouth then offers about 250 tracks on Metal3 and Metal5 together, and in the layouts built so far the east channels pass 220 to 265 nets at their spine mouths (run R16), so these mouths are where global routing overflows.

Pins
~~~~

The data pins lie on the south edge at a 5.28 um pitch, west to east: source, descriptor, forward refill, backward refill, result, each bus LSB first with its valid and ready beside it. The APB, clock, reset and test pins lie on the west edge south of the west stack, at a 7.14 um pitch.

Power grid
----------

The only supply pins are five TopMetal2 taps of 20 um for each of VDD and VSS on the north edge, evenly spaced and alternating. A 6 um TopMetal2 bar for each rail in the north margin joins its taps. TopMetal1 straps of 10 um at a 150 um pitch per rail, centred 22.5 um and then every 75 um into the core, VDD and VSS in turn, run north to south over the whole die, and a TopMetal2 mesh of the same size crosses them. The first TopMetal1 strap, at 22.5 um, is VSS. Each stack corridor gets, 20 um beside the grid's strap in it, a strap of the other rail, whose grid strap would fall over the banks; without it the corridor rows held one rail only, and the floorplan stage left 50 pieces of rail and via cut off from their nets. The core grid has no Metal5 straps: straps along the rows cross no Metal1 rail, so they fed nothing and only paralleled TopMetal2 at about 3% of its conductance, while taking Metal5 tracks. Over each SRAM a Metal5 grid of 2 um stripes at a 16 um pitch crosses the macro's Metal4 VDD!, VDDARRAY! and VSS! pins.

The limit is 2% per rail at 1.25 times virus power. Static drop is linear in current, so the drop at virus power is held to 1.6% (19.2 mV at 1.2 V), which is 2% at 1.25 times that power. The grid was sized for 1.2% (14.4 mV). At an assumed 60 mW (50 mA per rail) the current flows from the taps along the north bars and then south on the TopMetal1 straps. A sheet fed along one edge and loaded evenly drops I R L / (2 W) at its far edge, with R the sheet resistance of the straps (0.021 ohm per square over a 10 um in 150 um fill, so 0.315 ohm per square) and L / W about 1,406 / 2,397. That gives about 4.7 mV, plus about 1.5 mV along the bars and 0.3 mV in the rails and vias, about 6.5 mV or 0.55% in all. This is a hand estimate; the sign-off drop on the virus window is the figure that counts.

Rail via stacks
~~~~~~~~~~~~~~~

Each Metal1 rail reaches a TopMetal1 strap of its net through a via stack on Via1 to Via4 and TopVia1 where it crosses under the strap, every 150 um along the rail. A crossing carries the current of the two rows it serves for about 75 um each way. At virus power the largest crossing current on the release 1.0 layout is 0.164 mA on VDD and 0.179 mA on VSS; the 99th percentile is 0.105 mA and the median 0.021 mA (run R15, from the sign-off IR run's segment currents by the rail stack current report, ``make rail-current``). The kit gives 20 ohm a cut on Via1 to Via4 and 4 ohm a cut on TopVia1, so a stack with n cuts on every level has 4 x 20 / n + 4 / n = 84 / n ohm.

The stacks are allowed 1.6 mV at the densest crossing, under a quarter of the 7.2 mV between release 1.0's worst drop at virus power (12.0 mV) and the 19.2 mV allowed, which leaves the rest to the grid's sheet and bars. With the densest crossing of either grid (0.182 mA, on VDD of the new one, run R16) that needs 84 x 0.182 / 1.6 = 9.6, so 10 cuts, which drop 1.53 mV there and 0.2 mV at the median crossing. A cut then carries at most 0.023 mA at 1.25 times virus power, far under the kit's 0.4 mA a cut on Via1 to Via4 and 1.4 mA on TopVia1. pdngen sets the count (``-max_columns 10`` on the Metal1 to TopMetal1 connection), which holds for each level of the stack, TopVia1 included (11 fit before). Ten cuts in one row take about 4 um of the 10 um strap width, so each Metal2 and Metal4 pad leaves about 6 um (12 tracks at 0.48 um) of the strap's width to vertical routing, where the 24 cuts that fill the width walled it off. TopVia2, between the TopMetal1 straps and the TopMetal2 mesh, carries a strap's whole current into the mesh crossing and keeps its full array of 25 cuts.

The dense rows in the bank channels draw the largest crossing currents, and there the ten-cut stacks raise the tile drop by up to 1.0 mV over release 1.0 (run R15), while the drop over the whole block falls (0.90% on VDD and 0.89% on VSS, against 1.00% and 0.92%). More cuts there would widen each stack's Metal2 and Metal4 pads across the vertical tracks by which the capture registers and the write-data repeaters in the channel rows reach the banks' pins on Metal2.

Decoupling
~~~~~~~~~~

The rows are filled with the kit's decap cells first and with plain filler cells only where no decap cell fits. The closing layout holds 10,396 ``sg13g2_decap_4`` and 2,791 ``sg13g2_decap_8`` (run R21), about 0.29 nF between the rails at 17.9 fF and 35.5 fF a cell (ngspice at 1.2 V with typical models, ``make decap-capacitance``). The logic's and the SRAMs' own capacitance between the rails comes on top and is not counted. The requirements limit static drop only, so the block's dynamic supply noise is not analysed.

Hot spots
~~~~~~~~~

Static drop is judged in tiles of 50 by 50 um. For each rail, the worst pin drop of every tile that holds standard cells is fitted with a quadratic in the tile's depth below the TopMetal2 bar that joins the taps, leaving out tiles more than three standard deviations above the fit. The bar's TopMetal2 runs nearly across the core (it is read from the IR run's segment currents), so the current reaches every TopMetal1 strap from the north edge, and depth below the bar, not distance from the outer taps, sets the drop that the grid alone gives. A tile is a hot spot where its worst drop lies more than 0.75 mV above the fit, or where its standard cells draw more than 3.5 times the mean power of the tiles. On the layout without the hot-spot fixes (run R11) the tile residuals under the virus spread by 0.36 mV on VDD and 0.22 mV on VSS, so 0.75 mV is over twice that spread, and it is an eighth of the margin between the worst drop and the limit. On the layout of RTL freeze tile power reaches 2.4 times the mean at the 90th percentile, the normal spread of datapath logic, and 3.5 times marks the densest 1% of tiles. The taps leave a pattern along the bar: tiles within 100 um of the bar stand 0.3 to 0.45 mV below the fit near a tap and within 0.3 mV of it midway between taps, so the pattern alone never makes a hot spot.

The cause of a hot spot is a strap gap where its worst pin lies more than 94 um (5/8 of the TopMetal1 pitch) along its row from a via stack, a missing via where the pin lies that far from a Metal5 to TopMetal1 via, clock buffers where clock cells draw 40% or more of the power within 15 um of that pin, and dense logic where the tile draws more than 1.5 times the mean. Each hot spot is cleared locally: a TopMetal1 pair (VDD and VSS, 10 um each, 5 um apart) is added in the middle of the 65 um gap between the grid's straps over the spot, which halves the rail run to a via stack, and the clock buffers in a clock-buffer hot spot are padded by four sites each side before the post-tree legalization, which spreads their current. A pair is not added where an SRAM halo edge would cross it, nor across a bank stack, where its via stacks would stand in every channel row. A spot whose tile reaches below a stack gets a pair that stops 10 um below the stack's halo. The fixes are made in rounds. The first list is generated from the sign-off IR files of the layout without fixes, each later list from the layout with the fixes of the rounds before, and every list is committed with the layout settings. Spots in the channels get no pair and no added cuts, because wider pads there would take the vertical tracks that reach the banks' pins; their clock buffers are spread.

RTL freeze
----------

The RTL is frozen at commit ``fcffd8e``, built at a filter width of 8. The synthesized netlist holds 0.916 mm2 of standard cells, which with the SRAMs' 0.846 mm2 fills 52.3% of the core, and the scan netlist at the floorplan holds 1.061 mm2 (56.6% with the SRAMs). The outline is fixed from here on: a core of 2,400.48 by 1,406.16 um (1.707:1) inside a die of 2,440.77 by 1,452.14 um (3.54 mm2). A later change to the RTL needs a reason from a report, a review or a failing test, given in its commit.
