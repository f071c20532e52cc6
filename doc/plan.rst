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
6. The mode is the one with the least of the four costs; on a tie the lower mode code wins (forward 0, backward 1, interpolated 2, direct 3). When ``DIRECT_OFF`` (``FRACTION`` bit 16) was set at the MB start, the direct cost takes no part in the decision and the mode is the one with the least of the other three, with the same rule for ties. The direct cost is still computed and reported.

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

Instance count
~~~~~~~~~~~~~~

The requirements' figure of about 32,000 instances counts the function's cells, so it is compared with the standard cells of the synthesized netlist: 56,479 in release 2.0, 1.76 times the figure, because each interpolator takes about 15,700 cells (run R01). The layout adds the cells that the implementation needs, and ``make instance-classes`` counts them by master and by the flow's instance names (run R46). The final layout holds 73,189 standard cells (66,059 when placed): 54,075 of the synthesized cells, 8,654 repair buffers (about 2,000 in the reset trees and 1,900 in the scan-enable tree), 4,941 hold buffers (half of them on scan paths), 1,893 clock-tree cells, 2,084 tie cells (2,056 of them on SRAM inputs), 800 spare cells with their ties, 579 port and scan-port buffers and 163 antenna diodes. The 82,087 decap and 27,258 filler cells and the ten SRAMs are counted apart. The cell ceiling of the limits (64,000) holds the synthesized netlist.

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

Repair margins
~~~~~~~~~~~~~~

Routed repair aims at a setup slack of 0.2 ns at the slow corner, because the base's slack must cover what the delivered layout loses after it. The metal fill, taken as grounded metal by the fill bound, takes 0.147 ns from release 2.0's worst path (run R45), and the nets that a metal-only change reroutes take 0.033 ns (release 2.0's change), 0.18 ns in all, which is rounded up. Hold is repaired with a margin of 0.15 ns at placement and after routing, because hold into the SRAM inputs is tight and the extracted loads of long nets come out up to half again over the global-route estimate.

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
   * - ``test=directoff``
     - release 1.4 bench only: ``DIRECT_OFF`` read back with the scale factor, set before MBs in which the direct mode has the least cost, set and cleared while an MB runs and as an MB starts, with unavailable direct pairs and ``DIRECT_ERRORS`` counting, and across each reset; each fallback mode must replace the direct mode in at least two MBs

The review table (design review page) names the run that covers each finding. Gate-level runs of every bench run, from random start states, are part of sign-off.

Built with ``FME_UNIT_PROBES`` defined, the testbench also reads the input valid of each datapath unit and the row flags of both windows through the hierarchy, which only the RTL has. It then checks in every cycle that the two windows' flags agree, that they are low in a core reset, that ``out_valid`` covers whole slots and that ``out_new`` marks the first cycle of every row and is never high without ``out_valid``. ``make bench-probes`` runs every bench run in this build. The runs that sign-off makes, on the RTL, the netlists and its mutants, are built without the probes. A backward window whose second valid register is held at 1 changes no port, because the backward valid meets the forward path only in the averager's pair valid, which the equal forward valid decides. Only this build (``make bench-probes-case``) and the window's unit testbench catch it, and sign-off's mutant check counts it as a survivor where it draws it.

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
     - 784.48 by 655.12 um, against the north edge, 70 um from the west edge (x 90.16 to 874.64 um)
     - forward banks F3 (top) to F0, all with their pins south, three 60 um channels between them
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

The stack height is 4 x 118.78 + 3 x 60 = 655.1 um, so the stacks end at y = 773.7 um. Each bank's pins lie on one long edge, and the four banks of a stack face the same way: F3 to F0 in R0 with their pins south, the east stack mirrored (MY). Each of the three channels of a stack holds the pin edge of the bank above it, and F0 and B0 face the rows of the bays below the stacks. Each SRAM has a 5 um halo. In a channel only the 20 um of rows next to the pin edge are open to the placer: they hold the bank's 64 capture registers, one at each A_DOUT pin, and the repeaters of its write data, address and controls (run R23: 43% to 57% of the cell area of the 25 um below each pin edge). The rest of the channel is a placement blockage, and soft blockages at both mouths (40 um deep on the spine side, the corridor's width on the outer side) keep the placer's cells from crowding them. Over the SRAMs only Metal5 is free for signals, so buses that cross a macro take Metal5 tracks between the grid's stripes.

The corridors open the outer end of every channel. With the stacks flush against the side edges, the buses of a channel could leave only at its spine end or through the 20 um die margin beside the stack, and global routing overflowed there (4,478 tracks, run R09). A corridor gives 70 um of rows plus the die margin, about 190 usable vertical tracks on Metal2 and Metal4 where 50 were beside a flush stack. The width of 70 um also keeps every halo edge about 7 um off the TopMetal1 straps (straps of 10 um centred 22.5 um into the core, the first from 37.66 to 47.66 um, at a 75 um pitch). At 50 um the east halo edge cut a strap and left TopVia1 cut-spacing faults. The stacks' x positions, and so every halo edge's distance from a strap, are the same as with the earlier paired channels.

Global routing leaves half of Metal2 to the detailed router for pin access, because every cell pin on Metal1 is reached through a Metal2 via and a short Metal2 jog. It holds back 15% of Metal3 for the access stubs from Metal2 to the upper layers, and 10% of Metal4 and Metal5, so that a global route without overflow still leaves the detailed router room; the grid's straps, via stacks and the SRAM obstructions are taken out of each layer by the router itself.

The channel width follows from the nets that leave a channel by its mouths, on the horizontal layers Metal3 and Metal5 (0.42 um pitch):

.. list-table::
   :header-rows: 1

   * - nets at a channel's mouths
     - count
   * - read data, from the 64 capture registers at the pin edge
     - 64
   * - write data (the window's 64-bit bus, which reaches each of its four banks)
     - 64
   * - address (8), memory, write and read enables (3)
     - 11
   * - clock (the bank's clock pin and the capture registers' leaf nets, fed from outside)
     - 2
   * - scan in, scan out and scan enable of the capture registers; their reset
     - 4
   * - in all
     - 145

The table counts a channel's own nets. A mouth of width w has w / 0.42 tracks on each layer, of which the router uses 85% on Metal3 and 90% on Metal5, so 60 um give about 248 tracks (less the rail via stacks' Metal3 and Metal5 pads in the channel rows, which the router takes out itself). The own nets would take 58% of one mouth if they all left by it. The router also takes nets through a channel between the corridor and the spine, and on the chosen floorplan it passes 82 to 177 nets through a mouth (33% to 71% of its tracks) with no overflow at any mouth (run R23); on the final layout the mouths pass 62 to 166 nets (25% to 67%), and one overflowed edge lies at the east stack's halo beside a mouth (run R27). At 50 um the busiest mouth of the same trial width would have held 177 nets in 208 tracks (85%), and the 50 um trial's own busiest mouth passed 170 (82%), so 60 um is kept. The earlier arrangement put two pin edges face to face in each channel, and its mouths passed two banks' read data, the write bus and two address and control sets, with the logic that the placer drew into the channel: 220 to 265 nets against about 250 tracks, where global routing overflowed (181 tracks on the closing layout of release 1.1, run R21; ten width and blockage trials, run R17).

Global routing of the final layout of release 1.2 leaves 6 gcell edges one track over the adjusted capacity (Metal2 4, Metal4 2; run R27), and the router finds a free track at each of them. The final layout of release 1.3, with the spare cells, leaves 4: three where vertical nets pass the current-MB SRAMs' ends and centre gap, and one at the east stack's halo beside a channel mouth (run R32). Four lie at the ends of the current-MB SRAMs (x 338 to 367 um and 1,145 to 1,152 um, y 266 to 338 um), where vertical nets between the south band and the bays and spine pass the SRAM's corner; at the west end they squeeze between the TopMetal1 strap at 337.66 to 347.66 um, whose via stacks take most of its width on Metal2 and Metal4, and the SRAM's halo at 355.9 um. One lies beside the strap at 937.66 um at the west stack's foot on the spine side, and one at the east stack's spine-side halo beside the mouth of channel 1-2. Every layout of the floorplan, with or without fixes, overflowed at the ends of the current-MB row (runs R23, R25 to R27). Three approaches were taken against the overflow, and none reaches zero:

- Width and blockages of the paired channels (run R17): wider channels drew more logic in, and blocking their middles moved the crowding to the next mouth; the demand per mouth stayed at two banks' buses, 220 to 265 nets against about 250 tracks. Limit: the pairing of the banks.
- One pin edge a channel with the rows beyond the capture registers blocked (run R23): the mouths pass 82 to 177 nets against 248 tracks and never overflow, and the trials end at 0 to 4 edges elsewhere, with no trend in channel width, open depth or cuts. Limit: the vertical flow round the outer ends of the current-MB row, which the channels do not carry.
- The current-MB row, the grid and the hot-spot pairs near the row (runs R23, R26, R27): soft blockages at the SRAMs' outer ends left the overflow as it was; a centre gap of 90 um in place of 150 um, which takes the west end 30 um off the strap, raised it from 4 to 11 edges at the centre gap; 24 cuts a crossing in place of 16 gave 1 edge in place of 4 on one placement; and keeping the pairs out of the row's rows and off the stacks' sides took the final layout from 43 to 6 edges. Limit: the centre gap carries the refill and result buses, the outline and the strap pitch fix where the row's ends can lie, and the cut count is set by the rail current, so the vertical flow round the row's corners keeps a few edges one track over.

The global-routing adjustments stay as derived above; they are not lowered to reach zero, since their purpose is the detailed router's margin, and the detailed router finishes the final layout with no violation.

The lowest banks, F0 and B0, face the top rows of the bays, which hold their capture registers and repeaters like a channel's open rows but without a blockage, since the bay's own logic lies there. The blocked channel rows keep their rails and via stacks, so the fill's decap cells there are joined to the grid. The clock tree, the scan chains and the read and write paths of every bank, the farthest included, are timed by the sign-off run like every other path.

South-west band
~~~~~~~~~~~~~~~

The spine's north part cannot hold both interpolators, which take 0.43 mm2 of cells, so the placer puts the forward rotator and interpolator in the west bay under the forward stack and the backward ones in the spine. Nothing held the forward interpolator north of the current-MB row, and on release 2.0's placement 4,371 of its 16,016 cells (63,300 um2) lay in the south band west of and under ``u_cur_left``. Its slowest paths then ran stage-to-stage nets round the SRAM's west end (run R46), where the listed overflow also lay.

The band from 100 um above the core's south edge, which keeps the rows of the boundary registers and skid buffers free, up to the row's north halo, and west of the centre gap, is held to 30% density by a partial blockage. That is the density of the band's own logic there on release 2.0's placement (60,000 um2 in 0.21 mm2 of rows). Global placement still leaves some 2,500 interpolator cells in the band. Right after it, each of them is moved north, as far above the row's open rows (40 um above the halo, for the capture registers of the current-MB SRAMs) as it lay below them, so that the moved cells keep their spread. The blockage is then removed, since it only steers global placement. Kept through repair and legalization, it pushed the repair's buffers on the reset net of the current-MB write-data registers out of the band, and one chain of 52 buffers zigzagged between the row's open rows and the port rows (-0.36 ns of recovery slack, run R48). The scan chains are stitched and the cells legalized after that.

An interpolator's cells are its registers and clock gates, which keep the unit's name, and the logic in their fan-in whose every load lies in the unit, back to the rotator's registers. The floorplan check finds them so and fails on any of them south of the row's north halo, at global and at detailed placement.

Placement regions served worse (run R48). The placer keeps other cells out of a region, so one over everything north of the row pushed them all south, and a fence of the west bay for the forward interpolator cost 0.6 to 0.75 ns at the routed stage, because it took the open rows of the current-MB SRAMs and, with those kept, pushed the forward rotator out of the bay.

Pins
~~~~

The data pins lie on the south edge at a 5.28 um pitch, west to east: source, descriptor, forward refill, backward refill, result, each bus LSB first with its valid and ready beside it. The APB, clock, reset and test pins lie on the west edge south of the west stack, at a 6.72 um pitch.

Power grid
----------

The only supply pins are ten TopMetal2 taps of 20 um on the north edge, five for each of VDD and VSS, evenly spaced and alternating. Their centres lie a tenth of the die width apart, from a twentieth of it at the west end, and the westmost is VDD. Two 6 um TopMetal2 bars, 5 um apart as the kit's rule TM2.bR asks (Full rule deck and metal density), join each rail's taps along the north margin: VDD's 2 um north of the core and VSS's north of it. Each tap runs from its own bar north to the die edge, where the chip trunk joins it on TopMetal2, the top layer. The VDD taps therefore cross the VSS bar, which is cut for each of them with 3 um of space on each side, and its pieces are joined through the TopMetal1 straps and the TopMetal2 mesh. The VDD bar is the one kept whole because VDD has the larger drop. The floorplan check follows each tap straight north to the die edge and fails where TopMetal2 of another net lies in its way, and the hand-off check holds the abstract's supply pins to the ten alternating taps on the north edge. TopMetal1 straps of 10 um at a 150 um pitch per rail, centred 22.5 um and then every 75 um into the core, VDD and VSS in turn, run north to south over the whole die, and a TopMetal2 mesh of the same size crosses them. The first TopMetal1 strap, at 22.5 um, is VSS. Each stack corridor gets, 20 um beside the grid's strap in it, a strap of the other rail, whose grid strap would fall over the banks; without it the corridor rows held one rail only, and the floorplan stage left 50 pieces of rail and via cut off from their nets. The core grid has no Metal5 straps: straps along the rows cross no Metal1 rail, so they fed nothing and only paralleled TopMetal2 at about 3% of its conductance, while taking Metal5 tracks. Over each SRAM a Metal5 grid of 2 um stripes at a 16 um pitch crosses the macro's Metal4 VDD!, VDDARRAY! and VSS! pins.

The limit is 2% per rail at 1.25 times virus power. Static drop is linear in current, so the drop at virus power is held to 1.6% (19.2 mV at 1.2 V), which is 2% at 1.25 times that power. The grid was sized for 1.2% (14.4 mV). At an assumed 60 mW (50 mA per rail) the current flows from the taps along the north bars and then south on the TopMetal1 straps. A sheet fed along one edge and loaded evenly drops I R L / (2 W) at its far edge, with R the sheet resistance of the straps (0.021 ohm per square over a 10 um in 150 um fill, so 0.315 ohm per square) and L / W about 1,406 / 2,397. That gives about 4.7 mV, plus about 1.5 mV along the bars and 0.3 mV in the rails and vias, about 6.5 mV or 0.55% in all. This is a hand estimate; the sign-off drop on the virus window is the figure that counts.

Rail via stacks
~~~~~~~~~~~~~~~

Each Metal1 rail reaches a TopMetal1 strap of its net through a via stack on Via1 to Via4 and TopVia1 where it crosses under the strap, every 150 um along the rail. A crossing carries the current of the two rows it serves for about 75 um each way. The crossing currents come from the sign-off IR run's segment currents (``make rail-current``). The kit gives 20 ohm a cut on Via1 to Via4 and 4 ohm a cut on TopVia1, so a stack with n cuts on every level has 4 x 20 / n + 4 / n = 84 / n ohm.

The stacks were first sized to 10 cuts a level, from an allowance of 1.6 mV at the densest crossing (84 x 0.182 / 1.6 = 9.6, run R16), which left about 6 um of each 10 um strap to vertical Metal2 and Metal4 routing for the capture registers and write-data repeaters that then crowded the paired channels. On the floorplan with one pin edge a channel and 10 cuts, the densest crossings lie in the channels' open rows, where the capture registers sit: 0.168 mA on VDD and 0.175 mA on VSS, against at most 0.150 and 0.144 mA elsewhere (run R24, layout without hot-spot fixes). They drop 1.41 and 1.47 mV in their stacks, and the channel tiles stand up to 1.21 mV above the hot-spot fit (35 of the 111 hot tiles of that layout lie in the stacks). To clear a channel tile whose excess comes from its crossing, the stack at the densest crossing must lose 1.21 - 0.75 = 0.46 mV. With n cuts on Via1 to Via4 and the 11 TopVia1 cuts that fit, the stack has 80 / n + 4 / 11 ohm, and 0.175 x (80 / n + 0.36) <= 1.47 - 0.46 gives n >= 15, so each crossing gets 16 cuts a level on Via1 to Via4: 5.4 ohm, 0.94 mV at the densest crossing. pdngen can limit a connection's cuts only per grid and layer pair (``-max_columns 16`` on the Metal1 to TopMetal1 connection), not per region, so the count holds in and out of the channels. Sixteen cuts take 6.6 um of the 10 um strap, which leaves about 3 um (6 tracks) of each strap's width to vertical Metal2 and Metal4 routing. With one pin edge a channel and the channel rows blocked, global routing reaches the same result with 10, 16 or 24 cuts (3, 4 and 1 overflowed edges, run R23), so the vertical tracks no longer bind. A cut carries at most 0.014 mA at 1.25 times virus power, far under the kit's 0.4 mA a cut on Via1 to Via4 and 1.4 mA on TopVia1. TopVia2, between the TopMetal1 straps and the TopMetal2 mesh, carries a strap's whole current into the mesh crossing and keeps its full array of 25 cuts. The floorplan check holds every rail crossing to 16 cuts on each of Via1 to Via4 and 11 on TopVia1.

Current density
~~~~~~~~~~~~~~~

Every piece of the supply grid must carry no more than the kit's average current density, as the technology LEF gives it: 1 mA per um of width on Metal1, 2 mA/um on Metal2 to Metal5, 15 mA/um on TopMetal1 and 16 mA/um on TopMetal2, 0.4 mA a cut on Via1 to Via4, 1.4 mA a cut on TopVia1 and 10 mA a cut on TopVia2. Electromigration follows the long-term average current, so the grid is judged at the largest power that the block draws, 1.25 times the timed virus power with glitches, which bounds the sustained workload. The power of one MB per 560 cycles is judged beside it.

``make grid-em`` solves each rail with the router's grid analysis, which writes the current of every wire piece and via between its nodes, and ``scripts/grid_em.py`` reads the pieces with the rail's shapes. A wire piece is held to the narrowest width of the shapes that carry it (a Metal1 rail, a via's landing pad, a strap or an SRAM pin). The analysis joins a few nodes across each via array, so an array's current is the sum of its pieces, and each cut is taken to carry the current of the array's largest piece shared by its part of the cuts. The script also gives the current that enters each tap, the TopVia2 arrays under the tap and on each side of it along the north bar, and the arrays on each SRAM's supply pins, and holds the taps' sum to the instances' current within 2%. It fails above a limit, on a piece without a shape, on a line that it cannot read and on a missing file (``make grid-em-cases``). The largest ratio on release 2.4's layout is 0.217 of the limit, on VDD's north bar beside the tap at 1,098.35 um (run R54).

The kit gives no RMS or peak limits, so the signal and clock nets' current density is not checked.

Decoupling
~~~~~~~~~~

The rows are filled with the kit's decap cells first and with plain filler cells only where no decap cell fits. Release 2.0 holds 10,631 ``sg13g2_decap_4`` and 71,456 ``sg13g2_decap_8`` (run R46), about 2.7 nF between the rails at 17.9 fF and 35.5 fF a cell (ngspice at 1.2 V with typical models, ``make decap-capacitance``); the closing layout of release 1.2 held 0.27 nF (run R28). The logic's and the SRAMs' own capacitance between the rails comes on top and is not counted. The requirements limit static drop only, so the block's dynamic supply noise is not analysed.

Hot spots
~~~~~~~~~

Static drop is judged in tiles of 50 by 50 um. For each rail, the worst pin drop of every tile that holds standard cells is fitted with a quadratic in the tile's depth below the TopMetal2 bar that joins the taps, leaving out tiles more than three standard deviations above the fit. The bar's TopMetal2 runs nearly across the core (it is read from the IR run's segment currents), so the current reaches every TopMetal1 strap from the north edge, and depth below the bar, not distance from the outer taps, sets the drop that the grid alone gives. A tile is a hot spot where its worst drop lies more than 0.75 mV above the fit, or where its standard cells draw more than 3.5 times the mean power of the tiles. On the layout without the hot-spot fixes (run R11) the tile residuals under the virus spread by 0.36 mV on VDD and 0.22 mV on VSS, so 0.75 mV is over twice that spread, and it is an eighth of the margin between the worst drop and the limit. On the layout of RTL freeze tile power reaches 2.4 times the mean at the 90th percentile, the normal spread of datapath logic, and 3.5 times marks the densest 1% of tiles. The taps leave a pattern along the bar. On release 2.3's layout without hot-spot fixes (run R51), tiles within 100 um of the bar stand 0.14 to 0.16 mV above the fit within 81 um of a tap and 0.49 mV above it midway between taps. The ends of each bar past the other rail's outer tap stand higher, up to 1.3 mV on VSS at the north-west corner and 0.8 mV on VDD at the north-east corner, and those corner tiles are marked with drops of 3.8 to 5 mV, far under the limit.

The cause of a hot spot is a strap gap where its worst pin lies more than 94 um (5/8 of the TopMetal1 pitch) along its row from a via stack, a missing via where the pin lies that far from a Metal5 to TopMetal1 via, clock buffers where clock cells draw 40% or more of the power within 15 um of that pin, dense logic where the tile draws more than 1.5 times the mean, and regional where none of these holds and the neighbouring tiles stand above the fit as well. Each hot spot is cleared locally: a TopMetal1 pair (VDD and VSS, 10 um each, 5 um apart) is added in the middle of the 65 um gap between the grid's straps over the spot, which halves the rail run to a via stack, and the clock buffers in a clock-buffer hot spot are padded by four sites each side before the post-tree legalization, which spreads their current. A gap takes one pair. Where a pair's via stacks would stand in the tracks that buses need, it is left out or shortened:

- not west of the grid's first strap or east of its last, where no strap closes the gap inside the core;
- not where an SRAM halo edge would cross it;
- not across a bank stack, where its via stacks would stand in every channel row; a spot whose tile reaches below a stack gets a pair that stops 10 um below the stack's halo;
- not within 20 um of a stack's side, along which the channels' buses turn as they leave the mouths;
- not in the current-MB row's rows, which the buses between the south band and the spine and bays cross in the centre gap and round the row's ends: a pair for a spot above the row starts 10 um above the row's halo, one for a spot below it stops 10 um below, and a spot in the row gets none.

With pairs in the last two places the rounds' global-route overflow rose from 3 to 11 and 43 edges, all of the rise beside those pairs (run R26). Spots in the channels get no pair; their crossings have the 16 cuts of every crossing, and their clock buffers are padded.

The fixes are made in rounds. The layout of round N carries the first N committed lists, all rounds are built from the same netlist at the flow's pinned thread count, and the list of round N + 1 is generated by ``make hotspot-list-N+1`` from the sign-off IR run of round N. ``make signoff`` rebuilds every round and ``make hotspot-lists-check`` finds each committed list again. On the floorplan of release 1.2 the rounds gave (run R27):

.. list-table::
   :header-rows: 1

   * - layout
     - lists built in
     - TopMetal1 pairs
     - worst drop, VDD / VSS (mV)
     - hot tiles
     - global-route overflow (edges)
   * - round 0, no fix
     - none
     - 0
     - 13.03 / 12.84
     - 27
     - 3
   * - round 1
     - 1
     - 5
     - 12.14 / 11.77
     - 25
     - 2
   * - final
     - 1 and 2
     - 11
     - 11.97 / 11.55
     - 4
     - 6

``make hotspot-reasons`` replays the committed lists and gives each tile of the final layout's list the fix that the rules leave it. Of the four tiles, two have the pair of an earlier round in their gap, one lies where a pair would stand within 20 um of the west stack's side, and one where an SRAM halo edge would cross a pair, so no tile would take a new pair. The fourth of them, a clock-buffer tile below the west stack at (400, 700) um, would have its clock buffers padded in a third round; a third round built as a trial padded them and left the tile 0.82 mV above the fit, with the worst drop 0.04 mV lower and one more overflowed edge, so padding does not clear it and the rounds stop at two lists (run R27). The rounds with pairs allowed everywhere outside the stacks reached a lower worst drop (9.80 / 9.68 mV after two rounds, run R26) at 43 overflowed edges; the drop of every layout lies far under the limit of 19.2 mV.

With the spare cells of release 1.3 the two rounds were made again from the same rules (run R32):

.. list-table::
   :header-rows: 1

   * - layout
     - lists built in
     - TopMetal1 pairs
     - worst drop, VDD / VSS (mV)
     - hot tiles
     - global-route overflow (edges)
   * - round 0, no fix
     - none
     - 0
     - 13.42 / 12.65
     - 18
     - 3
   * - round 1
     - 1
     - 3
     - 13.87 / 12.45
     - 32
     - 23
   * - final
     - 1 and 2
     - 11
     - 11.81 / 11.06
     - 36
     - 4

Of the 36 tiles of the final layout, 17 lie in a bank stack, 7 where a pair would stand within 20 um of a stack's side, 4 in the current-MB rows, 4 in a gap that already holds a pair and 1 where an SRAM halo edge would cross a pair, so 33 have no local fix under the rules. The other 3 would take a pair in a third round. A third round built as a trial halved the marked tiles to 19 but lowered the worst drop on VDD by only 0.23 mV, raised it on VSS by 0.10 mV and raised the overflow from 4 to 10 edges, so the rounds stop at two lists (run R32a). The final layout has the lowest worst drop of any release, 7.4 mV under the limit.

Spare cells
-----------

From release 1.3 the base layers carry spare gates and flip-flops, so that a functional fix found after the base masks are made needs new metal masks only. The flow adds them after global placement (``flow/spare_cells.tcl``), before the scan chains are stitched, in clusters of 16 cells:

.. list-table::
   :header-rows: 1

   * - cell
     - in a cluster
     - for
   * - ``sg13g2_inv_1``, ``sg13g2_inv_4``
     - one each
     - a polarity, and drive on a long net
   * - ``sg13g2_buf_1``, ``sg13g2_buf_4``
     - one each
     - hold delay, and drive or a port buffer
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - two each
     - any two-input function with the inverters, and an and-or of two terms from three NAND gates
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - one each
     - a qualified enable or an override without an extra inverter
   * - ``sg13g2_nand3_1``, ``sg13g2_nor3_1``
     - one each
     - address and state decodes
   * - ``sg13g2_mux2_1``
     - one
     - a register's load enable, a select
   * - ``sg13g2_xor2_1``
     - one
     - a counter or adder bit, a one-bit comparison
   * - ``sg13g2_sdfrbpq_1``
     - two
     - a state or register bit, a scan flip-flop with reset like every flop of the block

The mix follows the fixes this block is likely to need: a missed term in a decode, an enable or a decision (the control units are decodes, enables and comparisons), a register bit added to the register file or to the per-MB context, a wrong polarity, a counter bit, and a hold or drive repair on the wires that such a change adds. A new comparison of a multi-bit value needs an XOR a bit and a reduction, so the spares add a term to an existing comparison's result rather than build a new one. The block's datapath is wide and regular, and a fix there would need more gates than spares can give, so the spares serve the control path.

Each cluster is placed as a row of cells, 77 um long, east of its site, and detailed placement legalizes the row beside the logic already there. Sites lie on a grid of 300 by 200 um over the core, offset by half a pitch from its edges. A site is dropped where any part of its row would lie on a macro, within 20 um of a macro's edge, on a placement blockage or in the rows of the current-MB SRAMs (20 um above and below them, across the core), so no spare lies in the blocked channel rows, the channel mouths, beside a stack's side or where the buses cross the current-MB row. These are the places that the hot-spot rules keep free of straps for the same reason. More clusters stand at the medians of equal slices, taken in x, of the registers of the control units, where a fix is most likely to land: two at the register file, two at the sequencer, three at the candidate unit, two at the result path and two at the APB slave. On the floorplan of release 1.2 that gives 30 grid sites and 10 unit sites (one of the sequencer's falls in the current-MB row and is dropped), 40 clusters of 640 spare cells (560 gates and 80 flip-flops), 1.1% of the 57,860 cells of the synthesized netlist. On the floorplan of release 2.3 both of the sequencer's sites lie clear of the row, which gives 41 clusters of 656 spare cells (574 gates and 82 flip-flops).

Every gate input and every flip-flop data input is tied to an ``sg13g2_tielo``, at most eight pins a tie cell, which is the Liberty fanout limit, and every gate output is left unconnected. A tied-low input holds each gate's output at a constant level, so the spares do not switch. The gates and the tie cells are kept out of the repairs (dont_touch), which would otherwise resize or remove cells that drive nothing. The gates and tie cells are joined to the supplies before they are kept out of the repairs, because a cell kept out takes no new connection. The spare flip-flops take the clock, reset and scan enable of an ungated core-clock register (the APB clusters' take those of an APB register), so the clock tree builder and the reset tree treat them as sinks like every other flop, and the stitcher puts them into the scan chains. They are not kept out of the repairs, because the tree builder must connect their clock pins. In the base each spare flop loads its tied data input in every cycle, so it holds 0, and it shifts like every other flop of its chain. With the 82 spare flops the 9,507 flops form eight chains of 1,188 or 1,189.

A change joins a spare gate by connecting its inputs and output to the nets of the change and leaving its tie cell with fewer loads. A spare flop in the domain of its cluster needs only its data input and output joined. For a register on a gated clock its clock pin moves to a leaf net of that gate's tree, and for a register without reset its reset pin moves to a tie-high net of a neighbouring register. A spare flop stays in its place in its chain, so the chains keep their lengths. A spare that moves to another clock tree shifts between two trees, and sign-off's shift mode times that hop like any other. A register on the APB clock takes a flop of an APB cluster, because a core flop moved onto the APB tree would shift between two trees at both of its chain neighbours.

A new load never takes a net past the Liberty fanout limit of eight. It joins the copy of the net (the net itself, a net behind one of its buffers, a leaf of the same clock gate's tree or another tie of the same level) that has a free load and lies nearest, and where every copy is full and the net comes from an inverter, a spare inverter rebuilds it from the inverter's input. Where every copy is full and the driver is no inverter, the load nearest the new pin moves behind a spare buffer on the net, so the net keeps its count and the buffer's net takes both pins. On release 2.2's base the write-data net of ``u_apb.data_hold[0]`` was full, and one spare buffer split it. The change finds a register's hold and load terms behind the hold buffers that repair may put in front of its data input, as it did at ``u_apb.read_reg[15]`` on that base. A hold miss on a new path is repaired with spare buffers on the path's data pin.

Sign-off needs no entry for the spares. A spare gate's inputs are driven by tie cells and its output drives no net, so it makes no unread input, constant output or badly driven net, and a spare flip-flop is a clocked, reset and scanned register whose data input is tied low. Equivalence compares registers by their next state from matching start states, and a spare flop, which feeds nothing but the next flop's scan input, does not reach any output in functional mode.

The spares add 40 x 292.1 = 11,684 um2 with their tie cells, 1.1% of the 1.061 mm2 of the scan netlist, and 800 instances. The cell ceiling of the limits counts the synthesized netlist, which the spares do not change (57,860 cells against 64,000); the placed instance count, which no limit bounds, rises by the same 800. Their leakage is 40 x 3.6 = 0.15 uW at the typical corner. The spare gates never switch. The spare flip-flops' clock pins switch in every cycle, about 3.4 uW each from the Liberty tables at 137.1 MHz, or 0.27 mW for the 80 (0.2% of the virus power), and each flop's scan input follows the functional data of the flop before it in its chain, which it does not pass on while scan enable is low.

Metal-only changes
------------------

A change after the base is made is written as a patch to the RTL and the testbench in ``eco/`` and carried out on the routed database of the base release by a scripted stage, so that the base layers stay exactly as they are. ``make eco-src`` applies the patches to a copy of the frozen RTL and bench, and synthesis of that copy gives the netlist against which the changed layout is proved. The change stage starts from the base release's final database and runs as a flow variant of its own:

1. It maps the change's new registers and gates onto the nearest unused spare cells of their kinds and joins their pins to the nets of the change. The nets are found from the synthesized names of registers and ports, which the layout keeps. Each spare it takes is released from the repairs' keep-out mark first, since a cell under that mark takes no new connection.
2. It keeps every base cell where it is, with its master. A timing repair in the change may only use spare cells and wires.
3. It starts an incremental global route, removes the wires of every net whose pins changed, ends the incremental route and routes those nets in detail.
4. The flow's finish then writes the GDS, the DEF and the reports as for any layout.

Sign-off judges the changed layout with its own configuration, which includes the locked limits, proves it equal to the synthesized changed RTL, and compares its base layers with the base release's final layout: cells, places, masters, fill, pins, pin order and outline must be unchanged.

Release 1.4 adds ``DIRECT_OFF`` in this way. The change needs six registers and some gates:

.. list-table::
   :header-rows: 1

   * - register
     - unit
     - clock and reset
     - next state
   * - ``direct_off_hold``
     - APB slave
     - ``apb_pclk``, no reset
     - ``apb_pwdata[16]`` when an access starts, like the held write data
   * - ``read_reg[16]``
     - APB slave
     - ``apb_pclk``, APB reset
     - ``response_data[16]`` in the access phase, like bits 15:0
   * - ``direct_off_reg``
     - register file
     - ``clk``, core reset
     - the held bit in a write of ``FRACTION``
   * - ``response_data_reg[16]``
     - register file
     - the response clock gate, no reset
     - ``direct_off_reg`` in a read of ``FRACTION``, 0 otherwise
   * - ``mb_direct_off``
     - candidate unit
     - the MB context clock gate, core reset
     - ``direct_off_reg`` at the MB start
   * - ``finish_direct_off``
     - candidate unit
     - the finish clock gate, core reset
     - ``mb_direct_off`` at the interpolated issue

The three comparisons of a cost with the direct cost each take ``finish_direct_off`` as an OR term, so that with the bit set the direct cost never wins. The decision sits after the finish registers, because the next MB may start before the current MB's interpolated cost returns, so the bit travels with the MB from its start to its decision, as the vectors and costs do.

Full rule deck and metal density
--------------------------------

Sign-off's drc runs the kit's main rules on every layout. The kit's extra rules run on one core a part and take half an hour on this die at eight threads, and a release run over 10,000 cells leaves them out, so the change's configuration runs them in each ``make signoff`` (``extra_rules`` under ``[decks]``). Its verdict therefore covers the main and extra rules on the delivered GDS, fill included. On the GDS of release 1.4 neither found a marker (run R37). A marker in the metal layers would be fixed by the change stage or by a metal-only stage of its own, with the frozen check against the base still passing, and a marker in the base layers in the base flow, which makes a new base on which the change is made again. A marker judged false keeps a pending row that starts with ``tool:`` and says what was seen.

The kit's recommended rules are not among those that sign-off's drc runs. One of them, TM2.bR, asks for 5 um of space beside a TopMetal2 line wider than 5 um where the two run side by side for more than 50 um, and it sets the spacing of the two north bars, which face each other over the die's width. The kit's KLayout deck, run with its recommended rules, reports no marker on a plain case of two such bars 3 um apart (run R53), so the project holds the layout to the rule with checks of its own. The floorplan check measures the space between the TopMetal2 grid shapes before placement, and ``make topmetal2-space`` merges the TopMetal2 of a GDS and reports every space under 5 um, over a run of more than 50 um, beside a part wider than 5 um. ``make signoff`` runs it on the base GDS and on the filled GDS.

The kit's density rules are global, over the die, and local, over windows of 800 by 800 um:

.. list-table::
   :header-rows: 1

   * - layer
     - global density
     - any 800 um window
   * - Activ
     - 35% to 55%
     - 25% to 65%
   * - GatPoly
     - at least 15%
     - none
   * - Metal1 to Metal5
     - 35% to 60%
     - 25% to 75%, fill included
   * - TopMetal1, TopMetal2
     - 25% to 70%
     - none

The deck takes the die from the layout's extent, 2,440.77 by 1,452.14 um. Its windows start at x = 0, 400, 800, 1,200 and 1,600 um and y = 0 and 400 um, and more windows stand against the east and north edges (x = 1,640.77, y = 652.14 um) and in the north-east corner, 18 in all. Release 1.4 has 28.6% on Metal1, 12.9% to 17.9% on Metal2 to Metal5 and 13.3% and 17.7% on the top metals, so every metal layer misses its global minimum and Metal2 to Metal5 miss the window minimum in 15 to 18 windows (run R37).

Fill is added after the GDS is written, by a stage of its own (``make metal-fill``, ``flow/metal_fill.py``), in the GDS's top cell and on the kit's filler datatype (22) of each metal layer, so the database and every view made from it stay as they are. Squares of 5 um, the kit's widest fill, are placed first, and squares of 3.5, 2, 1.5 and 1 um take the room left between them:

.. list-table::
   :header-rows: 1

   * - layer
     - space between fill
     - space to the layer's own metal and the die edge
   * - Metal1 to Metal3
     - 0.42 um
     - 0.42 um
   * - Metal4
     - 0.42 um
     - 0.8 um
   * - Metal5
     - 0.42 um
     - 1.0 um
   * - TopMetal1, TopMetal2
     - 3.05 um
     - 3.05 um

Metal1 to Metal3 need the kit's minimum spaces (MFil.b and MFil.c) to reach 35%. Metal4 and Metal5 keep further from their long wires: Metal5 1.0 um, the platform's fill rule, and Metal4 0.8 um, because with 1.0 um one window of release 2.0 over the east stack's foot and the spine held 23.6% of Metal4, under the 25% of M4Fil.h (run R44). TopMetal1 and TopMetal2 take rectangles of 5 by 10 um, the kit's fill shape, and their fill keeps 3.05 um from the die edge, so a chip wire of the same layer along the edge keeps the 3 um of TM1Fil.c and TM2Fil.c. No fill is placed over an SRAM on Metal1 to Metal4, where the macro's own layout lies, on a layer's no-fill or slit shapes, on the kit's NoMetFiller marker, or within 1.0 um (4.9 um on the top metals) of its TRANS marker.

Activ and GatPoly are base layers, which the metal-only change must not touch. In release 1.5 Activ stood at 32.6% against 35%, with the rows full of eight-site filler cells. Release 2.0 is a new base whose rows take decap cells in those gaps (Power revision), so Activ meets its rule inside the block and the density rules run in the change's own configuration beside the main and extra rules. The change alters the metal and via masks only (Metal1 to TopMetal2, Via1 to TopVia2), and ``make base-layers-check`` compares every other layer of the delivered GDS with the GDS of the base it was made on, cell by cell and instance by instance, and must find them equal.

The fill is floating and no via touches it, so it can make no connection. Sign-off's drc (main and extra rules) and lvs read the filled GDS and must stay clean. The fill carries no current of its own, but every wire beside it charges it, so it adds capacitance, which slows late paths and raises switching power. Extraction reads the database, which holds no fill, so its effect is bounded by extracting a copy of the DEF in which every fill shape is a wire of a grounded net. A grounded square loads a wire at least as much as a floating one, so the late parasitics with grounded fill and the early parasitics without fill bound every net from both sides. Both modes are timed at the slow and fast corners with late paths on the grounded-fill parasitics and early paths on those without fill, with slew, capacitance, skew and insertion delay, and the virus power and the drop at 1.25 times that power are solved with the grounded-fill parasitics (``make fill-bound``).

Power with glitches
-------------------

Sign-off's power, the gate-level trace's and the power ratio all come from simulation without cell delays, in which every net changes at most once a cycle. A net that settles through unequal paths toggles several times within a cycle in silicon, and the bicubic filters, the averager and the Hadamard adder trees are the likely places. The glitch power is measured by a timed simulation of the same windows (``make timed-power``):

1. A static timing session at sign-off's power corner (typical library at 1.2 V and 25 C, typical extraction, no OCV derate) reads the changed layout's final netlist and its typical SPEF and writes an SDF of cell and interconnect delays, with the typical field of every triple filled. A simulator that selects an empty field applies no delay and says nothing, so the run's check also requires the simulator's count of empty fields to equal the SDF's own (the reset pins' rise arcs, which have none).
2. The simulator runs the bench's virus test on the final netlist with the kit's cell models, which hold specify paths and timing checks, and the SRAMs' behavioural models, annotated from that SDF. Every cell of the netlist must match a cell of the SDF, every IOPATH must be applied, and every instance with timing paths must be fully annotated. The tie cells have no timing paths, and each SRAM lacks only its BIST clock path, for which the SRAM's Liberty has no arc. Both are named in the check, and nothing else may be missing. The run must end with the bench's own ``BENCH PASS``.
3. The simulator reports timing-check violations and does not turn them into unknowns. The virus run reports 20,416, nearly all hold checks on the SRAMs' bus pins at the models' own default limit, because the SDF gives those checks bit by bit and they are not applied. The rest lie on the APB registers, the first stage of the request synchronizer and flops held in reset.
4. The block is traced over the half-sample window of the virus test (24,462 to 25,542 ns), which sign-off's power reads, and the trace must reach the window's end. The bench drives every input on the falling clock edge and samples outputs on the rising one, so the timed run sees the same transfers as the zero-delay run.
5. Every transition in the window is counted, so glitches count as toggles, and power is computed from those counts at the same corner, per instance, and shared out with the unit rules of the power table. The glitch share is the timed power less the zero-delay power, over the timed power, per unit and in total. Sign-off's figure and the zero-delay trace's agree within 0.05 mW, so the zero-delay trace of the same netlist serves as the reference where sign-off gives none.
6. One steady-state MB of the sustained workload, from the clock edge that takes result 11 (44,064 ns, where sign-off's sustained window starts) to the edge that takes result 12, 455 cycles later, is simulated with and without delays and read in the same way. The ratio of virus to sustained power counts standard cells only.
7. The static drop per rail is solved at the timed virus power and again at 1.25 times it, with the same grid and taps as sign-off's, and the second figure is held to 2%.

The cell models' path delays are inertial, so a pulse narrower than a cell's delay dies in that cell, as it would in silicon. The kit's cell models carry a time precision of 10 ps, and a run with every model at 1 ps gave the same trace, bit for bit, so the precision does not decide which pulses pass. A one-buffer case with a 50 ps path from a hand-written SDF (``make timed-pulse-case``) shows pulses of 20 and 40 ps dying and pulses of 60 and 100 ps passing. The timed figure is still an estimate: the delays are at one corner without crosstalk, the 123 antenna diodes of the SPEF are not in the netlist, and the SRAMs' models have no internal timing, so their power is taken from their Liberty tables as in sign-off.

With glitches the virus window draws 118.27 mW of standard-cell power against 96.27 mW without (18.6% of the timed figure), and the sustained MB 107.43 mW against 85.71 mW (20.2%). The cost arrays' adder trees nearly double (48% to 52% of their timed power) and the interpolators rise by a third (25% to 27%), while the rotators, the windows and the clock tree change by under 5% (run R40). The virus still draws more than the sustained workload, by 1.10 times with glitches and 1.12 times without. At 1.25 times the timed virus power (155.07 mW with the SRAMs) the drop is 1.440% on VDD and 1.369% on VSS, under the limit of 2%. The hot-spot rules on the timed drop map (``make timed-hotspots``) mark 37 tiles, 15 of them on sign-off's list and 14 of the rest in one group around the cost array ``u_cost_0`` (x 1,750 to 2,350 um, y 600 to 800 um); the hot-spot rounds stay on sign-off's map, which the limit is judged on.

Power revision
--------------

Release 2.0 is a full-layer revision of release 1.5 with lower power and the same outline, pins, floorplan, grid, spare-cell clusters, constraints, limits, function and latencies. Its target is a timed standard-cell power of at most 96.68 mW over the steady-state MB of the sustained workload, 10% under the 107.43 mW of release 1.5 (run R40) and rounded down, and ``make power-target`` fails above it. The cause analysis of run R42 (``make glitch-causes``) ranks every unit's nets and cells by the toggles and power that the delays add, finds where the extra toggles start and how they grow through each stage, and counts the clock gates that open without new data and the registers clocked on every cycle. Each change below answers one of its findings, and each was first built as a routed trial and judged by the timed power of one sustained MB per unit (run R43). A trial that wrote the interpolators' weighted sums in carry-save form raised their power and was dropped.

Cost array
~~~~~~~~~~

The column stage pairs each kept even row with the odd row after it, and its results are stored only in the cycles of odd rows. In release 1.5 it read the row register, which takes every row, so it worked through every even row too, and its carry chains toggled into the magnitude and maximum registers in every cycle. The transformed row now goes to one of two registers by the row's parity (``row_even_1``, ``row_odd_1``), the kept rows load from the even one, and the column stage reads the odd one. The kept rows of each half still load under ``half_1``, the half of the row in stage 1, which changes every cycle. Only the column stage's multiplexers take the half of the last odd row (``column_half_1``), with one copy of that register per column, so that each select drives the 33 multiplexer inputs of its own column. The column stage's operands then change together, once in each odd-row cycle, and stay still in the even-row cycles. The SATD register loads only when its value changes, at a block's end and at a slot's first and last row. The stored values, and so the latency of four cycles, are as before.

Interpolator
~~~~~~~~~~~~

At W = 8 each vertical tap passes a multiplexer that picks the half of the row. Its select came from one sequencer register through a buffer tree 11 cells deep to 1,411 loads, up to 1 ns after the tap data, so every tap of a column changed twice and the adders behind it carried both changes. The sequencer now holds a copy of the half for each of the 11 columns of each interpolator (``half_fwd_6``, ``half_bwd_6``), loaded from the stage before, so every copy equals the old select in every cycle and drives the 32 select inputs of one column. The interpolator's ``in_half`` port is a vector of one select per column. Its stages and latency are unchanged. Synthesis keeps every register of the RTL (its register policy is set to keep), so the copies stay apart. A copy drives 32 or 33 select inputs, over the fanout limit of 8, so the repair puts one level of buffers under each copy, about 0.1 to 0.15 ns, against up to 1 ns through the old tree.

Window and rotator
~~~~~~~~~~~~~~~~~~

At W = 8 a row is read once and held for two cycles. The window's transport register and both rotator stages loaded again in the second cycle with the data they held. The transport register now loads only in the cycle after a capture, and the window tells the rotator which valid cycles bring a new row (``out_new``, ``in_new``), so that both rotator stages load once per row and hold it for the second cycle. Their outputs are as before in every valid cycle.

Both windows take the sequencer's read and valid in the same cycle, so their row flags are equal in every cycle. A flag leaves the window four clock edges after the sequencer's address cycle: the bank address register, the SRAM read, the capture at the bank pins and the transport register.

.. list-table::
   :header-rows: 1

   * - flag
     - high
     - low
   * - ``out_valid``
     - four edges after each cycle in which the sequencer's valid is high, 19 x (16 / W) cycles for each slot, back to back where slots follow each other
     - in a core reset, and from its release until the first row of a slot reaches the transport register
   * - ``out_new``
     - in the first valid cycle of each row
     - in the second cycle of a row at W = 8, and whenever ``out_valid`` is low

The rotator passes ``out_valid`` on two edges later. The interpolator shifts its line buffer on the sequencer's shift tag, which is the same valid six edges later, and loads its stages on its own valid.

Skid buffers
~~~~~~~~~~~~

The two data entries of each skid buffer (``head_data``, ``spare_data``) were clocked in every cycle and held their value through a feedback multiplexer. A source beat comes 16 times in an MB, a descriptor beat twice and a refill beat 256 times over both streams, so these 640 registers took new data in few of the MB's 455 cycles. Each entry now has its own clock gate, enabled when the entry loads, and its multiplexer is gone. The valid, ready and spare-state registers stay on the free clock. The entries are the port registers of their inputs, so the tree must still hold them within 300 ps of the mean clock arrival.

New base
~~~~~~~~

The RTL change makes a new base: synthesis, layout, the hot-spot rounds by the committed rules, sign-off, then the ``DIRECT_OFF`` change of release 1.4 made again by the same change stage on the new base's spares, the metal fill and the kit's whole deck. The rows are filled with decap cells in every gap of four sites or more, and with one- and two-site filler cells in the rest. The filler placement takes the widest cell first, so in release 1.5 the eight-site filler beat the seven-site decap cell in 61,368 gaps, and Activ reached only 32.56%. The seven-site decap cell holds 6.36 um2 of Activ against the eight-site filler's 5.33 um2, and a routed trial of the new RTL with decap cells in those gaps has 35.86% of Activ (windows 30.59% to 40.71%), 21.63% of GatPoly and 37.05% of Metal1 before any fill, so Activ meets its rule inside the block and no maximum is near. The decap cells leak about 0.05 mW at the typical corner. The spare-cell clusters are laid by the same rules: 30 on the fixed grid and 10 at the medians of their units' registers, which move with the new placement (the eleventh, a sequencer slice, falls in a keep-out and is dropped, as in release 1.3), 40 clusters and 640 cells in all.

Power runs
~~~~~~~~~~

``make timed-power`` is run on the delivered layout at the corner and windows of run R40, per unit, with and without delays. The zero-delay runs of the sustained MB and of the idle cycles use the same simulator, bench and seed as the timed run with every specify block off. In run R40 the zero-delay sustained trace came from the other simulator, whose random stimulus differs, so its flops toggled differently in 16% of their toggles (run R42). ``make timed-power`` now checks that both sustained traces carry the same register data. The parasitics hold no metal fill, as in run R40, so the 10% comparison is like for like. With the fill as grounded metal the zero-delay virus power rose by 1.1% in run R39, and ``make fill-bound`` gives that bound again for the delivered layout. The Liberty values of the SRAMs' setup and hold checks are applied in the timed runs, and every timing-check violation that remains must fall in a class with a stated cause. Besides the target, the report gives the virus-to-sustained ratio with glitches, which must stay above 1, the drop per rail at 1.25 times the timed virus power against 2%, and the power at the encoder's rate of one MB per 560 cycles. That figure takes the sustained MB's energy over its 455 cycles and adds 105 idle cycles. The idle cycles are measured in the workload test, whose bench waits 200 cycles after the row's last result before it reads the counters: the window runs from 20 to 180 cycles after that result, with no beat, slot or APB access in it, and the clocks and the gates' enables as they are between MBs. The figure is given for the standard cells and for the block with its SRAMs, and the integration notes give the latter as the block's power.

Results
~~~~~~~

On the delivered layout of release 2.0 the sustained MB draws 89.81 mW of standard-cell power with glitches, 6.87 mW under the target and 16.4% under release 1.5, and 75.06 mW without (run R45). The virus window draws 99.88 mW with glitches and 84.85 mW without, 1.112 and 1.130 times the sustained MB. At one MB per 560 cycles the block draws 95.00 mW, 75.37 mW of it in standard cells. The drop at 1.25 times the timed virus power is 1.225% on VDD and 1.133% on VSS. The hot-spot rounds made by the committed rules leave 81 tiles marked on the final drop map, 79 of them without a local fix under the rules and 2 that a further round would take, with the worst drop at 10.29 mV (0.857%), and the global route leaves 4 tracks of overflow on 3 edges.

RTL freeze
----------

The RTL was first frozen at commit ``fcffd8e``, built at a filter width of 8. The synthesized netlist held 0.916 mm2 of standard cells, which with the SRAMs' 0.846 mm2 fills 52.3% of the core, and the outline was fixed there: a core of 2,400.48 by 1,406.16 um (1.707:1) inside a die of 2,440.77 by 1,452.14 um (3.54 mm2). Release 2.0 freezes its RTL at commit ``ec68c01``, with the changes of the power revision, the same outline and the same width. A later change to the RTL needs a reason from a report, a review or a failing test, given in its commit.
