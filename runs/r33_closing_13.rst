R33: closing run of release 1.3
===============================

The whole sign-off run with ``--record`` on the final layout of run R32 (flow inputs of commit ``71a568f``: the frozen netlist, the spare cells and both hot-spot lists; ``signoff run signoff/abakan_fme.toml --record``), which renewed the release's rows of ``runs/signoff.csv``. Excerpt of its report:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   PASS  electrical   19 of 19 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF PASS abakan_fme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   setup/func/slow_1p08V_125C   0.53183 ns, u_interp_fwd.intermediate_2[68] to u_interp_fwd.main_3[95]
   hold/func/fast_1p32V_m40C    0.11677 ns, u_source.wdata[33] to u_source.u_cur_left.u_macro/A_DIN[33]
   hold/shift/fast_1p32V_m40C   0.068936 ns, apb_paddr[11] to u_apb.address_hold[9]
   fanout/func/slow_1p08V_125C  0 pins over; worst _049352_/Y 8 (at most 8)
   port_skew/func/slow_1p08V_125C/clk  0.13091 ns (at most 0.5); 0 of 773 port registers over
   drop/VDD  0.98425 % (at most 1.6), 11.8 mV; drop/VSS  0.92158 %, 11.1 mV
   power total  133.4 mW on the run test=virus, mode func, corner typ_1p20V_25C
   lvs top/abakan_fme  compared 172292 instances, 74911 nets and 531 ports
   size cells  56494 cells (at most 96000), buffers and ties aside; 64000 planned

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (R28)
     - release 1.3 (R33)
   * - setup, func, slow / typical / fast (ns)
     - +0.658 / +2.083 / +2.556
     - +0.532 / +2.019 / +2.513
   * - hold, func, slow / typical / fast (ns)
     - +0.379 / +0.216 / +0.104
     - +0.348 / +0.220 / +0.117
   * - hold, shift, slow / typical / fast (ns)
     - +0.379 / +0.216 / +0.104
     - +0.325 / +0.169 / +0.069
   * - setup, shift, slow (ns)
     - +26.496
     - +26.228
   * - skew and insertion delay, slow corner (``make clock-check``)
     - 0.228 and 1.738 ns
     - 0.279 and 1.579 ns
   * - port registers from the mean arrival (``make clock-check``)
     - 0.064 ns
     - 0.134 ns
   * - virus power; clock power
     - 132.2 mW; 22.75 mW
     - 133.4 mW; 23.02 mW
   * - drop at virus power, VDD / VSS
     - 0.997 % / 0.963 %
     - 0.984 % / 0.922 %
   * - placed cells (sign-off's count)
     - 72,485
     - 74,006
   * - global-route overflow
     - 6 edges
     - 4 edges

The clock power rose by 0.27 mW, which is the specification's estimate for the 80 spare flip-flops on the ungated tree. The worst shift hold is now an input path (``apb_paddr[11]`` to the held address in test mode), 0.069 ns at the fast corner. Equivalence with the RTL, the structure check and the crossing check passed with the spares in and no entry for them. The project's own checks on this layout pass: ``make clock-check`` (both modes, every corner), ``make scan-shift`` (eight chains of 1,160 or 1,161 flops, every bit shifted through, after the bench's expected lengths were moved from 1,150 and 1,151), ``make equiv`` (13 s). The kit's extra DRC rules were left out, as sign-off allows above 10,000 cells, and metal density was not checked.
