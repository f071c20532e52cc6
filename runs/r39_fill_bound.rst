R39: bound of the metal fill on timing, power and drop
=======================================================

The metal fill of release 1.5 lives in the GDS alone, so sign-off's extraction, timing, power and drop don't see it. ``make fill-bound`` turned the 632,044 fill rectangles of the filled GDS (MD5 ``cd3db274...``) into wires of a grounded special net in a copy of the changed layout's DEF and extracted it with sign-off's rules and cut resistances. The extraction without fill is byte-identical to sign-off's SPEF at each corner but for its date, and every no-fill timing figure below equals sign-off's, which the report checks. Each of the 632,044 boxes reads back from the database with its coordinates.

The fill raises the total net capacitance from 625.83 pF to 676.71 pF (+8.1%). Long Metal2 nets gain 6% to 12% and long Metal3 nets 17% to 59% (``net12901``, 85.6 fF to 135.7 fF). Coupling between signal nets falls from 588,932 to 552,964 capacitors, because the fill now stands between wires.

Timing is judged in three cases: without fill, the bound (early paths without fill, late paths with grounded fill, so the capture clock is fast and the launch clock and data slow) and with grounded fill on both. Slack in ns; no case has a slew, load or fanout violation or a failing endpoint:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, no fill / bound / fill
     - hold, no fill / bound / fill
     - skew, no fill / fill
     - insertion delay, largest, no fill / fill
   * - func, slow
     - +0.532 / +0.435 / +0.449
     - +0.348 / +0.305 / +0.353
     - 0.304 / 0.333
     - 2.287 / 2.406
   * - func, fast
     - +2.513 / +2.442 / +2.475
     - +0.119 / +0.095 / +0.143
     - 0.152 / 0.174
     - 1.057 / 1.112
   * - shift, slow
     - +22.441 / +22.147 / +22.237
     - +0.324 / +0.218 / +0.337
     - 0.304 / 0.333
     - 2.287 / 2.406
   * - shift, fast
     - +26.813 / +26.714 / +26.747
     - +0.069 / +0.025 / +0.068
     - 0.152 / 0.174
     - 1.057 / 1.112

Skew and insertion delay here count the SRAM clock pins too; over the registers alone, as sign-off gives them, the no-fill case has 0.282 ns and 2.137 ns. The smallest margin of the bound is shift hold at the fast corner, +0.025 ns, on ``apb_paddr[11]`` to ``u_apb.address_hold[9]``. Its input delay counts from a clock reference inside the block, and the bound slows the whole shared clock trunk on the launch side only, so the figure is pessimistic.

The virus power of sign-off's window (the zero-delay trace's activity) rises from 133.46 mW to 134.91 mW (+1.1%), with clock and combinational power each up about 2.5%. The drop at 1.25 times that power is 14.91 mV (1.243%) on VDD and 13.97 mV (1.165%) on VSS, against 1.231% and 1.152% without fill and the limit of 2%. The drop is solved on the grid without fill, which carries no current.

Bad inputs, each of which stops the bound (``make fill-bound-cases``): the unfilled GDS (no rectangles on the filler datatype), a filled DEF with the fill net's shapes removed (632,044 of 632,044 boxes missing), and the no-fill SPEF given as the filled one (a rise of 0.000%, under the 0.1% that the check requires). Not run: the typical corner's timing, crosstalk, and floating fill, which would load each wire less than grounded fill.
