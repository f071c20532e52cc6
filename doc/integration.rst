Integration notes
=================

Abakan-FME is hardened as one flat macro, ``abakan_fme``, with its ten SRAMs inside. This page describes release 1.5, which is release 1.4's layout with metal fill added to its GDS. Release 1.4 is the metal-only revision of release 1.3 that adds ``DIRECT_OFF`` (``FRACTION`` bit 16). All three releases have the same outline, pins, base layers and supply taps, so you can swap one for the other without a change to the chip's floorplan or grid. You place it beside the integer-search and fetch neighbour, with its long south edge toward that neighbour, and feed its supply from the chip trunk along its north edge. This page lists what the chip has to provide and what it gets.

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
     - five ``VDD`` and five ``VSS`` taps on TopMetal2, alternating, evenly spaced

Layers
------

Signals use Metal1 to Metal5; Metal1 carries only the cells' own wiring and the rails. The grid uses Metal5, TopMetal1 and TopMetal2, and TopMetal2 also carries the supply taps and the two bars that join them along the north margin. The abstract obstructs every layer over the whole block, so nothing of the chip may be routed over it. Every input meets one buffer or inverter at its pin and every output is driven by one, and the antenna rules are met inside the block.

Metal density and fill
----------------------

The GDS of release 1.5 carries floating metal fill on every metal layer, on the kit's filler datatype (22) and in the block's top cell. The database, the DEF, the abstract and the SPEF hold no fill. The fill squares keep 0.42 um from the layer's own metal on Metal1 to Metal3, 1.0 um on Metal4 and Metal5 and 3.05 um on TopMetal1 and TopMetal2, and the same distance from the die edge, so a chip wire of the same layer may run along the edge. Run R38 measured every layer against the kit's density rules (global density over the die, and any of the 18 windows of 800 um):

.. list-table::
   :header-rows: 1

   * - layer
     - drawn
     - with fill
     - windows, with fill
     - rule, global and window
     - result
   * - Activ
     - 32.56%
     - 32.56%
     - 29.13% to 36.03%
     - 35% to 55%, 25% to 65%
     - global minimum missed
   * - GatPoly
     - 20.66%
     - 20.66%
     - 17.03% to 23.91%
     - at least 15%
     - met
   * - Metal1
     - 28.60%
     - 35.08%
     - 29.88% to 37.73%
     - 35% to 60%, 25% to 75%
     - met
   * - Metal2
     - 14.35%
     - 37.10%
     - 29.26% to 43.78%
     - 35% to 60%, 25% to 75%
     - met
   * - Metal3
     - 17.88%
     - 36.93%
     - 29.53% to 41.94%
     - 35% to 60%, 25% to 75%
     - met
   * - Metal4
     - 16.53%
     - 38.82%
     - 26.67% to 48.38%
     - 35% to 60%, 25% to 75%
     - met
   * - Metal5
     - 12.91%
     - 40.77%
     - 28.30% to 46.79%
     - 35% to 60%, 25% to 75%
     - met
   * - TopMetal1
     - 17.73%
     - 46.23%
     - 45.72% to 47.29%
     - 25% to 70%
     - met
   * - TopMetal2
     - 13.31%
     - 42.02%
     - 41.80% to 42.85%
     - 25% to 70%
     - met

Keep the chip's metal fill off the block. Its metal layers already meet their rules, and more fill would add capacitance that the timing below does not allow for. Activ and GatPoly are base layers, which a metal-only release doesn't change. Activ misses its global minimum by 2.44 points, so the chip's Activ fill must add 86,500 um2 of Activ for the block's 3.544 mm2, or make up that area elsewhere on the die. The block's rows are full of cells, so no Activ fill can go inside the block. Every window of the block meets the local Activ rule.

The fill adds capacitance that the delivered SPEF leaves out. With every fill shape taken as grounded metal, which loads a wire more than floating fill does, the total net capacitance rises by 8.1%, setup slack at the slow corner falls from +0.532 ns to +0.435 ns, the worst hold slack (scan shift, fast corner) from +0.069 ns to +0.025 ns, and the virus power by 1.1% (run R39). Every limit is still met, so the SPEF without fill can be used for the chip's timing, with those figures as the fill's margin.

Supply
------

The only supply pins are the ten TopMetal2 taps on the north edge, each 20 um wide and 6 um deep. Connect every tap: the static drop inside the block is signed off with the chip trunk feeding all ten.

.. list-table::
   :header-rows: 1

   * - net
     - tap centres, x (um)
     - y (um)
     - current at virus power, each tap (mA)
   * - ``VDD``
     - 244.08, 732.23, 1,220.39, 1,708.54, 2,196.69
     - 1,439.84 to 1,445.84
     - 23.5, 22.2, 21.7, 20.7, 22.1 (110.2 in all)
   * - ``VSS``
     - 244.08, 732.23, 1,220.39, 1,708.54, 2,196.69
     - 1,430.84 to 1,436.84
     - 21.1, 21.1, 23.3, 24.0, 20.6 (110.2 in all)

The tap currents come from the sign-off IR run of run R28 (``scripts/tap_currents.py``).

The requirement allows 2% of static drop per rail at 1.25 times the power-virus power, and that budget covers the chip trunk and the block together, because their drops add. The block takes 62% of it on VDD and 58% on VSS (run R35, release 1.4): its worst drop at virus power is 0.984% on VDD (11.8 mV) and 0.922% on VSS (11.1 mV), so 1.230% and 1.152% at 1.25 times that power. That leaves 0.770% on VDD and 0.848% on VSS of the supply (9.2 mV on VDD and 10.2 mV on VSS) at 1.25 times virus power for the chip's own grid between the trunk and the taps.

The block holds about 0.27 nF of decap cells, spread over its rows (9,563 ``sg13g2_decap_4`` and 2,703 ``sg13g2_decap_8``, run R35), and no other decoupling capacitor. Its dynamic supply noise is not analysed, so plan the chip's decoupling at the north taps for the block's switching current.

Power
-----

.. list-table::
   :header-rows: 1

   * - workload
     - total
     - standard cells
     - SRAMs
   * - power virus, half-sample window
     - 129.6 mW
     - 92.5 mW
     - 37.2 mW
   * - sustained workload
     - 106.0 mW
     - 81.4 mW
     - 24.6 mW

Both come from the sign-off power runs of run R12 at the typical corner, with activity from the bench on the final netlist run without cell delays, so glitches are not counted there. On release 1.4 the virus window draws 133.4 mW (run R35). The hand-off's gate-level trace of the same window, read back with the layout's parasitics, gives 133.5 mW on release 1.4, and the static drop at 1.25 times that power is 1.231% on VDD and 1.152% on VSS (``make virus-trace-ir``, run R35). The 171 mW once given for release 1.1 came from a trace that left out the nets with synthesized names, so the timer guessed the activity of most pins; it is withdrawn.

A timed simulation of the final netlist, with delays from the layout at the typical corner, counts the glitches (run R40). The virus window then draws 155.1 mW (118.3 mW of standard cells, 18.6% of it from glitches, against 96.3 mW without delays), and one sustained MB 131.7 mW (107.4 mW of standard cells, 20.2% from glitches). Most of the glitch power is in the cost arrays' adder trees, which nearly double, and in the interpolators, which rise by a third. The static drop at 1.25 times the timed virus power is 1.440% on VDD and 1.369% on VSS. Size the chip's share of the supply budget from these figures: with glitches the block takes 72% of the 2% on VDD and 68% on VSS, which leaves 0.560% (6.7 mV) and 0.631% (7.6 mV) at 1.25 times virus power for the chip's grid between the trunk and the taps.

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

``rst_n`` and ``apb_presetn`` are asserted asynchronously and released inside the block through synchronizers, so you may release them at any time. Each must be held for at least 100 ns. While ``rst_n`` is asserted every ready output is low and no transfer is taken, and APB accesses end with ``apb_pslverr``.

The streams carry no framing. After a core reset the block expects the first descriptor to be MB 0 of an MB row, the refill streams to start with a row load and the source stream to start with the first row of that MB. Reset the integer-search and fetch neighbour together with this block, so that both start at a row.

Each MB row of N MBs takes 896 + 128 (N - 1) beats on each refill stream (16,128 at 120 MBs), 16 source beats and two descriptor beats per MB. The register ``MB_PER_ROW`` must equal N, or the block takes refill beats that the fetcher does not send. The block sends one result per MB, in order.

Settings
--------

``FRACTION`` (with ``DIRECT_OFF``, bit 16, from release 1.4), ``LAMBDA``, ``ROUNDING`` and ``MB_PER_ROW`` are sampled when each MB starts. Set ``DIRECT_OFF`` where your encoder must not code the direct mode: the block then returns the best of the other three modes, and still reports the direct cost and counts unavailable direct pairs. In release 1.3 and earlier, ``apb_pwdata[16]`` is not read and ``apb_prdata[16]`` is 0. Complete the APB write before you send the descriptor of the first MB that must use the new value. The error counters ``DIRECT_ERRORS`` and ``ROW_ERRORS`` tell you that a direct pair left the window or that the descriptor stream and the block disagree about the row start.

Test
----

``test_mode`` high clocks the APB-domain registers from ``clk`` and bypasses the reset synchronizers, and ``scan_en`` high shifts eight scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]`` at up to 25 MHz. The chains hold 1,160 or 1,161 flops each (9,285 in all, 80 spare flops among them), stitched by place, and each starts and ends on a ``clk`` flop. ``scan_out`` is gated by ``test_mode`` and reads 0 in functional mode. Every clock gate is transparent while ``scan_en`` is high. Hold both low in functional mode. The SRAMs' BIST ports are tied off inside the block.

Spare cells
-----------

From release 1.3 the block carries 640 spare cells in 40 clusters (see the specification, Spare cells), so that a later functional fix needs new metal masks only. Release 1.4 used 28 of them. A metal-only revision keeps the block's outline, pins, taps and every base-layer shape, so the chip's own base layers need no change either.

Hand-off views
--------------

``make handoff`` builds the views from the signed-off layout into ``build/handoff/`` (release 1.3's layout), and ``make signoff`` builds the same views of the changed layout into ``build/handoff_direct_off/``, with the filled GDS of release 1.5. Each folder lists them with their sizes and checksums in ``MANIFEST.txt``:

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

The supply taps lie inside the abstract's TopMetal2 obstruction, on the block's own bars; a tool that refuses a pin inside an obstruction needs the bars cut out of it.
