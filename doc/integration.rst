Integration notes
=================

Abakan-FME is hardened as one flat macro, ``abakan_fme``, with its ten SRAMs inside. This page describes release 2.4 (commit ``b5fbe6d``, release run R54): a new base from the RTL of releases 2.0 to 2.3 whose two north supply bars stand 5 um apart, on the same outline, signal pins, taps and floorplan as release 2.3, with the metal-only change ``DIRECT_OFF`` (``FRACTION`` bit 16) of release 1.4 made again on it and metal fill in its GDS. The VSS taps now start 2 um further north, at the moved VSS bar, and end at the die edge as before, so the chip's trunk connections drawn for release 2.3 still meet them. The views of release 2.4 replace release 2.3's. You place it beside the integer-search and fetch neighbour, with its long south edge toward that neighbour, and feed its supply from the chip trunk along its north edge. This page lists what the chip has to provide and what it gets.

Build configuration
-------------------

The filter and cost width is set by ``FME_FILTER_WIDTH`` in ``rtl/fme_config.vh``. The specification allows 8 or 16, and the candidate count per MB follows the width (11 slots per MB at 8, 19 at 16). This build uses a width of 8, because it comes nearest the planned size (the first synthesis gave 57,577 instances at 8 and 87,783 at 16). At width 8 an MB takes 455 cycles in steady state.

Pins
----

Every data interface is on the south edge, in the bus order of the neighbour, west to east: source, descriptor, forward refill, backward refill, result. Within each interface the bus bits run LSB first from the west, and the valid and ready pins sit beside their bus. The APB, clock, reset and test pins are on the west edge, south of the west SRAM stack, running north to south. The south pins are on Metal2 at a 5.28 um pitch and the west pins on Metal3 at a 6.72 um pitch. The file ``flow/pin_order.csv`` gives each pin's edge, place in order and layer (a bus as ``NAME[LSB:MSB]``), and the floorplan check holds the layout to it, so match your neighbour's pins to that file.

.. list-table::
   :header-rows: 1

   * - edge
     - order, west to east or north to south
   * - south
     - ``src_*``, ``cand_*``, ``refill_fwd_*``, ``refill_bwd_*``, ``res_*``
   * - west
     - ``apb_*``, ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   * - north
     - five ``VDD`` and five ``VSS`` taps on TopMetal2, alternating, evenly spaced, ``VDD`` westmost, each reaching the die edge

Layers
------

Signals use Metal1 to Metal5; Metal1 carries only the cells' own wiring and the rails. The grid uses Metal5, TopMetal1 and TopMetal2, and TopMetal2 also carries the supply taps and the two bars that join them along the north margin. The abstract obstructs every layer over the whole block, so nothing of the chip may be routed over it. Every input meets one buffer or inverter at its pin and every output is driven by one, and the antenna rules are met inside the block.

Metal density and fill
----------------------

The GDS carries floating metal fill on every metal layer, on the kit's filler datatype (22) and in the block's top cell. The database, the DEF, the abstract and the SPEF hold no fill. The fill squares keep 0.42 um from the layer's own metal on Metal1 to Metal3, 0.8 um on Metal4, 1.0 um on Metal5 and 3.05 um on TopMetal1 and TopMetal2, and the same distance from the die edge, so a chip wire of the same layer may run along the edge. Run R54 measured every layer of release 2.4 against the kit's density rules (global density over the die, and any of the 18 windows of 800 um), with ``make density-table``, and the kit's density rules in the change's verdict agree:

.. list-table::
   :header-rows: 1

   * - layer
     - drawn
     - with fill
     - windows, with fill
     - rule, global and window
     - result
   * - Activ
     - 35.86%
     - 35.86%
     - 30.56% to 40.71%
     - 35% to 55%, 25% to 65%
     - met
   * - GatPoly
     - 21.66%
     - 21.66%
     - 17.10% to 25.27%
     - at least 15%
     - met
   * - Metal1
     - 37.07%
     - 42.42%
     - 39.47% to 44.44%
     - 35% to 60%, 25% to 75%
     - met
   * - Metal2
     - 14.45%
     - 37.05%
     - 26.70% to 43.24%
     - 35% to 60%, 25% to 75%
     - met
   * - Metal3
     - 17.60%
     - 37.11%
     - 30.12% to 42.15%
     - 35% to 60%, 25% to 75%
     - met
   * - Metal4
     - 16.73%
     - 42.26%
     - 30.44% to 49.45%
     - 35% to 60%, 25% to 75%
     - met
   * - Metal5
     - 13.38%
     - 39.34%
     - 26.39% to 47.10%
     - 35% to 60%, 25% to 75%
     - met
   * - TopMetal1
     - 21.75%
     - 46.45%
     - 45.80% to 47.85%
     - 25% to 70%
     - met
   * - TopMetal2
     - 13.35%
     - 42.06%
     - 41.80% to 42.85%
     - 25% to 70%
     - met

Keep the chip's metal fill off the block. Its metal layers already meet their rules, and more fill would add capacitance that the timing below does not allow for. From release 2.0 the rows carry decap cells in every gap of four sites or more, so Activ meets its global rule inside the block and the chip's Activ fill may leave the block alone as well. The fill holds no Activ or GatPoly.

The fill adds capacitance that the delivered SPEF leaves out. With every fill shape taken as grounded metal, which loads a wire more than floating fill does, the total net capacitance rises by 8.14%, setup slack at the slow corner falls from +0.893 ns to +0.801 ns on a path inside the backward interpolator, the worst hold slack at the fast corner from +0.122 ns to +0.104 ns in func and from +0.097 ns to +0.046 ns in shift (the removal check of ``apb_presetn`` at its synchronizer), and the virus power rises by 1.1% (run R54, ``make fill-bound``). Every limit is still met, so the SPEF without fill can be used for the chip's timing, with those figures as the fill's margin.

Supply
------

The only supply pins are the ten TopMetal2 taps on the north edge, each 20 um wide. Each runs from its own bar to the die edge, so the chip trunk joins it on TopMetal2 at the edge without crossing the other rail. Connect every tap: the static drop inside the block is signed off with the chip trunk feeding all ten.

.. list-table::
   :header-rows: 1

   * - net
     - tap centres, x (um)
     - y (um)
     - current at 1.25 times the timed virus power, each tap (mA)
   * - ``VDD``
     - 122.04, 610.19, 1,098.35, 1,586.50, 2,074.65
     - 1,430.84 to 1,452.135
     - 22.6, 21.5, 40.0, 30.2, 27.1 (141.4 in all)
   * - ``VSS``
     - 366.12, 854.27, 1,342.42, 1,830.58, 2,318.73
     - 1,441.84 to 1,452.135
     - 27.0, 28.0, 42.1, 23.5, 20.8 (141.4 in all)

The tap currents come from the grid analysis of ``make grid-em`` at 1.25 times the timed virus power with glitches (run R54, release 2.4). The taps nearest the middle of the edge carry the most, because they lie closest to the spine's interpolators.

Every piece of the block's grid carries at most 0.217 of the kit's average current density at that power (VDD's bar beside the tap at 1,098.35 um), and the rails, straps, via arrays and SRAM supply pins are each checked (specification, Current density). The chip trunk's wire into each tap must carry the tap's current by the same rules. The block's signal and clock nets are not checked for current density, because the kit gives no RMS or peak limit.

The requirement allows 2% of static drop per rail at 1.25 times the power-virus power, and that budget covers the chip trunk and the block together, because their drops add. In sign-off's run without glitches the block's worst drop at virus power is 0.783% on VDD (9.4 mV) and 0.735% on VSS (8.8 mV), so 0.979% and 0.919% at 1.25 times that power (run R54, release 2.4). The timed figures of the Power section are larger and set the chip's share.

The block holds about 2.7 nF of decap cells, spread over its rows (82,874 decap cells in release 2.4, run R54), and no other decoupling capacitor. Its dynamic supply noise is not analysed, so plan the chip's decoupling at the north taps for the block's switching current.

Power
-----

.. list-table::
   :header-rows: 1

   * - workload
     - total
     - standard cells
     - SRAMs
   * - one MB per 560 cycles, the encoder's rate, with glitches
     - 94.2 mW
     - 74.4 mW
     - 19.8 mW
   * - sustained workload, one MB every 455 cycles, with glitches
     - 113.1 mW
     - 88.7 mW
     - 24.3 mW
   * - power virus, half-sample window, with glitches
     - 135.8 mW
     - 98.8 mW
     - 36.9 mW
   * - power virus, half-sample window, without glitches (sign-off)
     - 121.0 mW
     - 83.8 mW
     - 37.2 mW

Use the first row as the block's power. It comes from a timed simulation of the final netlist of release 2.4 with the layout's delays at the typical corner (1.2 V, 25 C), so glitches count (``make timed-power``, run R54): one steady-state MB of the sustained workload, 455 cycles, and 105 idle cycles at the power measured after the row's last result (12.5 mW of standard cells, the clock tree and the registers clocked every cycle). The parasitics hold no metal fill, which adds about 1.1% (``make fill-bound``). The SRAMs' figures come from their Liberty tables, without internal timing. Release 1.5 drew 107.4 mW of standard-cell power on the sustained MB with glitches (run R40), release 2.0 and 2.1 drew 89.8 mW, release 2.2 89.4 mW, release 2.3 89.2 mW, and release 2.4 draws 88.7 mW.

The static drop at 1.25 times the timed virus power is 1.130% on VDD (13.6 mV) and 1.032% on VSS (12.4 mV), and at 1.25 times sign-off's virus power without glitches 0.979% and 0.919% (run R54). Size the chip's share of the supply budget from the timed figures: the block takes 57% of the 2% on VDD and 52% on VSS, which leaves 0.870% (10.4 mV) and 0.968% (11.6 mV) at 1.25 times virus power for the chip's grid between the trunk and the taps.

Clocks and timing budgets
-------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - note
   * - ``clk``
     - 7.29 ns (137.1 MHz), 40 ns in scan shift
     - enters on the west edge; insertion delay within 3.0 ns, skew within 0.6 ns
   * - ``apb_pclk``
     - 20 ns (50 MHz)
     - asynchronous to ``clk``; replaced by ``clk`` inside the block in test mode

Port budgets count from the mean arrival of ``clk`` at the block's registers, so the block's own insertion delay is not part of your budget. The neighbour may use the part of the period left after these delays, each way, for every port of the interface:

.. list-table::
   :header-rows: 1

   * - interface
     - delay outside the block
   * - source
     - 2.6 ns
   * - descriptor
     - 2.9 ns
   * - forward and backward refill
     - 3.6 ns
   * - result
     - 3.3 ns
   * - APB (on ``apb_pclk``)
     - 8.0 ns
   * - scan ports in functional mode
     - 20% of the period
   * - every port in scan shift
     - 10 ns

Each port is driven from, or drives, a register inside the block, with one buffer or inverter between the pin and the register. In scan shift (``scan_en`` and ``test_mode`` high) only ``clk`` runs, at 40 ns, and every port has the 10 ns budget above; the sign-off timing of both modes is in run R12. The budgets assume a driver no stronger than ``sg13g2_buf_4`` and a load of 10 fF on each output.

Resets and stream start
-----------------------

``rst_n`` and ``apb_presetn`` are asserted asynchronously and released inside the block through synchronizers, so you may release them at any time. Each must be held for at least 100 ns at the rated clocks, or four cycles of each clock if either runs slower. While ``rst_n`` is asserted every ready output is low and no transfer is taken, and APB accesses started in that time end with ``apb_pslverr`` (the interface, Resets, gives the outcome of an access in progress).

The streams carry no framing. After a core reset the block expects the first descriptor to be MB 0 of an MB row, the refill streams to start with a row load and the source stream to start with the first row of that MB. Reset the integer-search and fetch neighbour together with this block, so that both start at a row.

Each MB row of N MBs takes 896 + 128 (N - 1) beats on each refill stream (16,128 at 120 MBs), 16 source beats and two descriptor beats per MB. The register ``MB_PER_ROW`` must equal N, or the block takes refill beats that the fetcher does not send. The block sends one result per MB, in order.

Settings
--------

``FRACTION`` (with ``DIRECT_OFF``, bit 16, from release 1.4), ``LAMBDA``, ``ROUNDING`` and ``MB_PER_ROW`` are sampled when each MB starts. Set ``DIRECT_OFF`` where your encoder must not code the direct mode: the block then returns the best of the other three modes, and still reports the direct cost and counts unavailable direct pairs. In release 1.3 and earlier, ``apb_pwdata[16]`` is not read and ``apb_prdata[16]`` is 0. Complete the APB write before you send the descriptor of the first MB that must use the new value. The error counters ``DIRECT_ERRORS`` and ``ROW_ERRORS`` tell you that a direct pair left the window or that the descriptor stream and the block disagree about the row start.

Test
----

``test_mode`` high clocks the APB-domain registers from ``clk`` and bypasses the reset synchronizers, and ``scan_en`` high shifts eight scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]`` at up to 25 MHz. The chains hold 1,188 or 1,189 flops each (9,507 in all, 82 spare flops among them), stitched by place, and each starts and ends on a ``clk`` flop. ``scan_out`` is gated by ``test_mode`` and reads 0 in functional mode. Every clock gate is transparent while ``scan_en`` is high. Hold both low in functional mode. The SRAMs' BIST ports are tied off inside the block.

Spare cells
-----------

The block carries 656 spare cells in 41 clusters (see the specification, Spare cells), so that a later functional fix needs new metal masks only. The change ``DIRECT_OFF`` uses 27 of them. A metal-only revision keeps the block's outline, pins, taps and every base-layer shape, so the chip's own base layers need no change either.

Hand-off views
--------------

``make handoff`` builds the views from the signed-off base layout into ``build/handoff/``, and ``make signoff`` builds the same views of the changed layout into ``build/handoff_direct_off/``, with the filled GDS, which is the delivered layout. Each folder lists them with their sizes and checksums in ``MANIFEST.txt``:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``abakan_fme.odb``, ``abakan_fme.gds``
     - the routed database and the GDS
   * - ``abakan_fme.lef``
     - the abstract, with its pins, supply taps and obstructions
   * - ``abakan_fme_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models, one corner at a time, each read back once to show that every timed port has its arcs
   * - ``abakan_fme.v``, ``abakan_fme_physical.v``
     - the netlist without and with the physical-only cells
   * - ``abakan_fme_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics at maximum, nominal and minimum RC
   * - ``abakan_fme_func.sdc``, ``abakan_fme_shift.sdc``
     - the constraints of each mode, written out so that they stand alone
   * - ``abakan_fme_virus.vcd``
     - the activity of the power virus in the sign-off window, from the final netlist
   * - drop maps
     - the static drop of both rails before and after the hot-spot fixes, on one scale in mV

The abstract's TopMetal2 obstruction covers the supply taps as well as the bars. A tool that refuses a pin inside an obstruction needs the taps cut out of it.
