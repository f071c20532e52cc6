Abakan-FME interface
====================

Abakan-FME is the fractional motion estimation block of the B-picture path. For every macroblock (MB) it takes two descriptor beats from integer search, the 16 source rows of the MB and the refill of two reference windows, and it returns one 96-bit result with the refined forward and backward vectors, the chosen prediction mode and four costs. This page gives what you see at the ports and registers. The arithmetic behind the result is given in the specification (section Function), and the reference model follows it bit for bit.

Ports
-----

Every port is registered at the boundary. Each valid/ready input passes through a two-entry skid buffer, so every ready output is a register output. A transfer takes place in a ``clk`` cycle in which both valid and ready are high. Valid must not depend on ready. ``res_valid`` and ``res_data`` stay unchanged from the cycle in which ``res_valid`` rises until the transfer. An input's valid may fall before its transfer, and that beat is then not taken. Bus bits are numbered LSB first.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 137.1 MHz in functional mode, 25 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``src_valid``, ``src_ready``, ``src_data``
     - in, out, in
     - 1, 1, 128
     - ``clk``
     - source rows of the next MB
   * - ``cand_valid``, ``cand_ready``, ``cand_data``
     - in, out, in
     - 1, 1, 64
     - ``clk``
     - candidate descriptor, two beats per MB
   * - ``refill_fwd_valid``, ``refill_fwd_ready``, ``refill_fwd_data``
     - in, out, in
     - 1, 1, 64
     - ``clk``
     - forward window refill
   * - ``refill_bwd_valid``, ``refill_bwd_ready``, ``refill_bwd_data``
     - in, out, in
     - 1, 1, 64
     - ``clk``
     - backward window refill
   * - ``res_valid``, ``res_ready``, ``res_data``
     - out, in, out
     - 1, 1, 96
     - ``clk``
     - result, one beat per MB
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32 each
     - ``apb_pclk``
     - write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``apb_pclk``
     - access end and error
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional mode; 1 clocks the APB registers from ``clk`` and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - ``clk``
     - scan chains 0 to 7

In functional mode ``test_mode`` and ``scan_en`` must be held at 0. The scan outputs read 0 whenever ``test_mode`` is low. In test mode each is driven by the last flip-flop of its chain, which is stitched in the layout, so in the RTL they are tied low.

Samples and windows
-------------------

Samples are 8-bit unsigned luma values. In every data word the leftmost sample sits in the least significant byte, so sample *i* of a word is bits 8i+7 to 8i.

Each reference window holds 128 columns by 64 rows and is kept as a circular buffer of 16 column groups of eight samples. For an MB the readable part of the window is the 112 columns from x = -48 to x = +63 and the 64 rows from y = -24 to y = +39, with x and y counted from the MB's top-left sample. The MB with index k in its MB row (k = 0 at the row start) sees window column x in circular column (16k + x + 48) mod 128 and window row y in stored row y + 24.

Source beats
------------

A source beat carries one 16-sample row of an MB, and an MB takes 16 beats, row 0 first. The block keeps the MB being scored and the next MB in two slots, so the beats of MB k+1 can be sent while MB k is scored. A slot is freed by the last read of its MB's source rows, so a block stopped at an MB boundary holds the next two MBs. Beats beyond that wait in the skid buffer with ``src_ready`` low.

Descriptor beats
----------------

An MB takes two descriptor beats, beat 0 first. Vectors are two's complement. Integer vectors are in whole samples; the anchor vector and the predictors are in quarter samples. All vectors are relative to the MB's own position.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
     - meaning
   * - 0
     - 9:0
     - ``fwd_int_x``
     - forward integer vector, x
   * - 0
     - 19:10
     - ``fwd_int_y``
     - forward integer vector, y
   * - 0
     - 29:20
     - ``bwd_int_x``
     - backward integer vector, x
   * - 0
     - 39:30
     - ``bwd_int_y``
     - backward integer vector, y
   * - 0
     - 51:40
     - ``anchor_x``
     - co-located anchor vector, x
   * - 0
     - 63:52
     - ``anchor_y``
     - co-located anchor vector, y
   * - 1
     - 11:0
     - ``fwd_pred_x``
     - forward vector predictor, x
   * - 1
     - 23:12
     - ``fwd_pred_y``
     - forward vector predictor, y
   * - 1
     - 35:24
     - ``bwd_pred_x``
     - backward vector predictor, x
   * - 1
     - 47:36
     - ``bwd_pred_y``
     - backward vector predictor, y
   * - 1
     - 48
     - ``anchor_intra``
     - the co-located anchor MB is intra coded; its vector is then taken as zero
   * - 1
     - 49
     - ``row_start``
     - the MB is the first of its MB row
   * - 1
     - 63:50
     -
     - ignored

The block counts the MBs of a row itself. MB k is the last of its row when k + 1 is equal to or greater than ``MB_PER_ROW``, and the MB after it is the first of the next row. When ``row_start`` disagrees with that count, ``ROW_ERRORS`` is incremented and the block keeps its own count.

Refill beats
------------

A refill beat carries one row of one column group (eight samples). Both refill streams have the same framing, and each feeds its own window.

At the start of an MB row the window is loaded with 896 beats: stored rows 0 to 63 in turn, and within each row the groups 0 to 13, so beat n holds row n div 14 and group n mod 14. This is the readable window of MB 0.

While MB k of a row is scored, 128 beats bring the two new groups of MB k+1: beat n holds row n div 2 and group (2k + 14 + n mod 2) mod 16. These are the columns x = +48 to +63 of MB k+1. The last MB of a row takes no refill. A whole row of N MBs therefore takes 896 + 128 (N - 1) beats per stream, which is 16,128 beats at 120 MBs.

The block accepts the beats of a row load only after the last MB of the previous row has read its window (or after reset), and the beats of MB k's refill only after MB k has started, because until then they would overwrite samples in use. Beats that arrive earlier wait in the skid buffer with ready low. MB k+1 starts only once all 128 beats of its refill are written, and MB 0 of a row only once the 896 beats of the row load are written.

Result beats
------------

The block sends one result per MB, in MB order.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 8:0
     - ``fwd_x``
     - forward vector x, quarter samples
   * - 16:9
     - ``fwd_y``
     - forward vector y, quarter samples
   * - 25:17
     - ``bwd_x``
     - backward vector x, quarter samples
   * - 33:26
     - ``bwd_y``
     - backward vector y, quarter samples
   * - 35:34
     - ``mode``
     - 0 forward, 1 backward, 2 interpolated, 3 direct
   * - 49:36
     - ``fwd_cost``
     - cost of the forward mode
   * - 63:50
     - ``bwd_cost``
     - cost of the backward mode
   * - 77:64
     - ``interp_cost``
     - cost of the interpolated mode
   * - 91:78
     - ``direct_cost``
     - cost of the direct mode
   * - 92
     - ``fwd_clamped``
     - the forward integer vector was clamped
   * - 93
     - ``bwd_clamped``
     - the backward integer vector was clamped
   * - 94
     - ``direct_unavailable``
     - the direct pair leaves the readable window
   * - 95
     - ``row_start``
     - the MB was the first of its row by the block's count

When ``mode`` is 3 the vector fields hold the direct pair; otherwise they hold the refined forward and backward vectors. The four costs are the full-width costs of the specification, saturated to 14 bits (16,383). An unavailable direct pair always reports 16,383 and is never chosen. An MB that starts with ``DIRECT_OFF`` set never reports mode 3 (release 1.4 and later).

Registers
---------

The registers sit in the ``clk`` domain and are reached through APB. Every register is 32 bits wide; unlisted bits read as 0 and are not written.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``FRACTION``
     - read/write
     - 128
     - 8:0 direct-mode scale factor in 1/256 (``ScaleFactor`` of SMPTE 421M); 16 ``DIRECT_OFF``, reset 0 (release 1.4 and later)
   * - 0x004
     - ``LAMBDA``
     - read/write
     - 16
     - 7:0 vector-cost weight in 1/16
   * - 0x008
     - ``ROUNDING``
     - read/write
     - 0
     - 0 rounding control of the interpolation (``RND``)
   * - 0x00C
     - ``MB_PER_ROW``
     - read/write
     - 120
     - 7:0 MBs in one MB row
   * - 0x010
     - ``STATUS``
     - read only
     - 0
     - 0 an MB is being scored; 1 the window waits for or takes a row load; 7:4 phase of the MB schedule (0 idle, 1 MB start, 2 direct pair, 3 half-sample step, 4 first turnaround, 5 quarter-sample step, 6 second turnaround, 7 interpolated pair, 8 decision and result); 15:8 index in its row of the MB in phases 1 to 7, and of the next MB in phases 8 and 0 (at filter width W = 16 already in the last cycle of phase 7)
   * - 0x014
     - ``DIRECT_ERRORS``
     - read, write clears
     - 0
     - 15:0 MBs whose direct pair was unavailable, saturating
   * - 0x018
     - ``CLAMP_COUNT``
     - read, write clears
     - 0
     - 15:0 integer vectors clamped (each direction counts once), saturating
   * - 0x01C
     - ``MB_COUNT``
     - read only
     - 0
     - 15:0 results transferred at the result port since reset, wrapping
   * - 0x020
     - ``ROW_ERRORS``
     - read, write clears
     - 0
     - 15:0 descriptors whose ``row_start`` disagreed with the MB count, saturating
   * - 0x024
     - ``TURNAROUND``
     - read only
     - 0
     - 7:0 cycles from the last reference-row read of the half-sample step to the first read of the quarter-sample step, in the last MB

A phase of ``STATUS`` starts in the cycle of its first bank read, and each turnaround and the decision start in the cycle after the last read of the step before. Phase 1 is shown from the cycle after the cycle in which the MB starts, also when the MB before it is still in phase 8, and lasts until the first read of the direct pair. Phase 8 ends when the result enters the output queue, or earlier when phase 1 of the next MB is shown. Bit 1 is high while either window waits for or takes its row load, from reset, or from the first cycle of phase 8 of a row's last MB (its second cycle at W = 8), until the 896th beat is written.

An access to any other address goes through the handshake like any other, completes with ``apb_pslverr`` high, reads 0 and changes nothing. A write to a read-only register is ignored without an error. A write to a counter that clears clears it whatever the data. An MB counts its events (``DIRECT_ERRORS``, ``CLAMP_COUNT`` and ``ROW_ERRORS``) in one cycle between its start and its result entering the output queue. The cycle within that span is free.

``FRACTION`` bit 16, ``DIRECT_OFF``, takes the direct mode out of the decision. An MB that starts with it set chooses the least of the forward, backward and interpolated costs, with ties to the lower mode code, so ``mode`` is never 3 and the vector fields hold the refined vectors. The direct pair is still formed and scored, so ``direct_cost``, ``direct_unavailable`` and ``DIRECT_ERRORS`` report exactly as with the bit clear. With the bit clear every result is the same as in release 1.2, bit for bit. The bit was added in release 1.4 by a change in metal only; in releases 1.0 to 1.3 it is not written and reads as 0.

``FRACTION`` (both fields), ``LAMBDA``, ``ROUNDING`` and ``MB_PER_ROW`` are sampled once, in the cycle in which an MB starts. A write therefore never changes an MB in progress. An MB that starts after ``apb_pready`` of the write uses the new value. An MB that starts while the write is in its access phase may use either value (the order is free), so you must complete a write before you send the descriptor of the first MB that needs it.

APB access
----------

The APB side is an APB3 slave in the ``apb_pclk`` domain. It captures ``apb_paddr``, ``apb_pwrite`` and ``apb_pwdata`` in the setup phase and passes the access to the core through a four-phase request and acknowledge handshake with two-flop synchronizers. The access phase holds ``apb_pready`` low until the acknowledge has come back. It takes 4 to 6 cycles of ``apb_pclk`` for a single access and up to 9 for an access that follows the previous one at once, because the handshake must first return to idle. A count runs from the setup phase to the cycle in which ``apb_pready`` is high, both included. The first access after an APB reset can take up to 10 cycles while the core's state crosses to the APB side. It is carried out normally when the core runs and ends with ``apb_pslverr`` when the core is in reset. ``apb_prdata`` and ``apb_pslverr`` are valid in the cycle in which ``apb_pready`` is high, and ``apb_prdata`` is 0 otherwise. The core carries out the access in the ``clk`` cycle in which it accepts the request, so a counter read and a counter event in the same cycle give the value before the event.

An access completes at once (one wait state) with ``apb_pslverr`` high, reads 0 and changes nothing when the APB side sees the core in reset or has not yet seen it leave reset.

Resets
------

Each reset is asserted asynchronously and released synchronously in its own domain through ``fme_reset_sync``. In ``test_mode`` the synchronizers are bypassed and the resets come straight from the pins.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - what the other domain sees
     - minimum assertion
   * - ``rst_n``
     - the whole core: windows' control, source slots, sequencer, candidate unit, result queue, registers and counters, skid buffers. Every ready output is low from assertion until the second ``clk`` edge after release.
     - accesses started while the core is in reset, or before the APB side has seen it leave reset, end with ``apb_pslverr``. One in progress when ``rst_n`` asserts ends, normally or with ``apb_pslverr``. The APB side sees the core leave reset within three ``clk`` cycles and then three ``apb_pclk`` cycles of the release of ``rst_n``, and later accesses are carried out normally.
     - 100 ns
   * - ``apb_presetn``
     - the APB slave and its side of the handshake, except the held address and write data. ``apb_pready`` is low while it is asserted.
     - the request is cleared by the APB reset, and that is how the reset reaches the core: the core drops its acknowledge once the request is seen low, and accepts no request until it has seen the request low since its own reset
     - 100 ns

100 ns covers four cycles of the slower ``apb_pclk`` and four of ``clk``, which is more than the three synchronizer stages of each side plus the three cycles the handshake needs to return to idle. Both clocks may run slower than rated, in any ratio. Each reset must then last at least four cycles of each clock, and the APB cycle counts hold at the rated clocks.

The content of the reference windows and source SRAMs is not cleared. After a core reset the block expects every stream to restart at an MB-row start: the first descriptor is MB 0 of a row, the refill streams send a row load, and the source stream starts with the first row of that MB. The integer-search and fetch neighbours are reset with this block.

An APB access that is in progress when ``rst_n`` asserts ends, normally or with an error. One in progress when ``apb_presetn`` asserts may end normally, with an error or not at all (``apb_pready`` stays low while ``apb_presetn`` is asserted). A write in progress at either reset may or may not take effect. No access after the reset is affected by the one before it. The core's read-data holding register takes no reset and stays stable from the acknowledge until the next request is accepted, so a read whose acknowledge was already sent completes with the value it read.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a refill write and a window read in the same cycle
     - the read has the bank; the refill beat waits in the window's holding register and ready falls when the skid buffer is full. A read touches all four banks of its window, so no refill is written in a read cycle.
   * - a source write and a source read in the same cycle
     - the read has the SRAMs; the write waits. Writes go to the slot that is not being scored, so they never change the MB in progress.
   * - a descriptor arriving while the previous MB runs
     - both beats are accepted into the descriptor holding register and used when the next MB starts; further beats wait with ``cand_ready`` low
   * - result back-pressure while inputs keep coming
     - two results can wait in the output queue. An MB starts only when a queue entry is free for its result, so the block stops at an MB boundary and the input skid buffers fill, after which every ready falls. No result is lost or reordered.
   * - an APB write to a register the core is using
     - the register changes at once and the running MB keeps the value it sampled at its start
   * - a counter event and a clearing write in the same cycle
     - the write wins and the counter reads 0
   * - integer vectors whose candidates would leave the readable window
     - the integer vector is clamped to x from -46 to +46 and y from -22 to +22, and the clamp flag is set, so that every half-sample and quarter-sample candidate lies inside the readable window
   * - a direct pair whose footprint leaves the readable window
     - ``direct_unavailable`` is set, ``direct_cost`` reads 16,383, direct mode is not chosen and ``DIRECT_ERRORS`` is incremented
