Integration notes
=================

Abakan-FME is hardened as one flat macro, ``abakan_fme``, with its ten SRAMs inside. You place it beside the integer-search and fetch neighbour, with its long south edge toward that neighbour, and feed its supply from the chip trunk along its north edge. This page lists what the chip has to provide and what it gets.

Build configuration
-------------------

The filter and cost width is set by ``FME_FILTER_WIDTH`` in ``rtl/fme_config.vh``. The specification allows 8 or 16, and the candidate count per MB follows the width (11 slots per MB at 8, 19 at 16). This build uses a width of 8, because it comes nearest the planned size (the first synthesis gave 57,577 instances at 8 and 87,783 at 16). At width 8 an MB takes 455 cycles in steady state.

Pins
----

Every data interface is on the south edge, in the bus order of the neighbour, west to east: source, descriptor, forward refill, backward refill, result. Within each interface the bus bits run LSB first from the west, and the valid and ready pins sit beside their bus. The APB, clock, reset and test pins are on the west edge, south of the west SRAM stack. The south pins are on Metal2 and the west pins on Metal3; nothing of the block's signals is routed above Metal5.

.. list-table::
   :header-rows: 1

   * - edge
     - order, west to east or south to north
   * - south
     - ``src_*``, ``cand_*``, ``refill_fwd_*``, ``refill_bwd_*``, ``res_*``
   * - west
     - ``apb_*``, ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   * - north
     - five ``VDD`` and five ``VSS`` taps on TopMetal2, alternating, evenly spaced

Supply
------

The only supply pins are the ten TopMetal2 taps on the north edge. Connect every tap: the static drop inside the block is signed off with the chip trunk feeding all ten. The block's share of the drop is 2% per rail at 1.25 times its power-virus power. If the chip grid adds its own drop between the trunk and the taps, that drop comes on top of the block's, so budget the two together.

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

Each port is driven from, or drives, a register inside the block, with one buffer between the pin and the register. The budgets assume a driver no stronger than ``sg13g2_buf_4`` and a load of 10 fF on each output.

Resets and stream start
-----------------------

``rst_n`` and ``apb_presetn`` are asserted asynchronously and released inside the block through synchronizers, so you may release them at any time. Each must be held for at least 100 ns. While ``rst_n`` is asserted every ready output is low and no transfer is taken, and APB accesses end with ``apb_pslverr``.

The streams carry no framing. After a core reset the block expects the first descriptor to be MB 0 of an MB row, the refill streams to start with a row load and the source stream to start with the first row of that MB. Reset the integer-search and fetch neighbour together with this block, so that both start at a row.

Each MB row of N MBs takes 896 + 128 (N - 1) beats on each refill stream (16,128 at 120 MBs), 16 source beats and two descriptor beats per MB. The register ``MB_PER_ROW`` must equal N, or the block takes refill beats that the fetcher does not send. The block sends one result per MB, in order.

Settings
--------

``FRACTION``, ``LAMBDA``, ``ROUNDING`` and ``MB_PER_ROW`` are sampled when each MB starts. Complete the APB write before you send the descriptor of the first MB that must use the new value. The error counters ``DIRECT_ERRORS`` and ``ROW_ERRORS`` tell you that a direct pair left the window or that the descriptor stream and the block disagree about the row start.

Test
----

``test_mode`` high clocks the APB-domain registers from ``clk`` and bypasses the reset synchronizers, and ``scan_en`` high shifts eight scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]`` at up to 25 MHz. Every clock gate is transparent while ``scan_en`` is high. Hold both low in functional mode. The SRAMs' BIST ports are tied off inside the block.
