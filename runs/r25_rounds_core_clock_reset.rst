R25: hot-spot rounds with rst_n bounded at the core clock past its synchronizer
===============================================================================

The rounds were first made on the new floorplan with 16-cut stacks, from the netlist and flow of commits ``4243338`` to ``73f81fc``: round 0 without fixes, each later round with the lists before it, every list generated from the round before by the IR run of sign-off (``make ir-roundN``), at eight threads.

.. list-table::
   :header-rows: 1

   * - layout
     - lists
     - pairs
     - overflow (edges)
     - setup, slow corner (ns)
     - hold, fast corner (ns)
     - worst drop VDD / VSS (mV)
     - hot tiles
   * - round 0
     - none
     - 0
     - 4 (Metal2 3, Metal4 1)
     - +0.026
     - +0.153
     - 13.40 / 12.56
     - 47
   * - round 1
     - 1
     - 13
     - 8 (Metal2 7, Metal4 1)
     - +0.053
     - +0.159
     - 11.08 / 10.26
     - 45
   * - round 2
     - 1, 2
     - 20
     - 6 (Metal2 5, Metal4 1)
     - -0.544
     - +0.155
     - 9.62 / 9.53
     - 44
   * - round 3
     - 1 to 3
     - 21
     - 17 (Metal2 10, Metal4 7)
     - +0.246
     - +0.313 (slow corner)
     - 9.62 / 9.52
     - 55

Slacks are the ECO stage's own report on maximum-RC wires. The third round gave its tiles one more pair and padded clock buffers but left the worst drop where it was and raised the overflow, so its list was not built in.

Sign-off's slack, electrical and clock checks on the layout of round 2 (``signoff run ... --only slack,electrical,clocks``) failed one endpoint:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.022272 ns (at least 0), u_cost_1.maximum_2[79]$_DFF_PP0_/Q to u_cost_1.block_sum_3[12]$_DFF_PP0_/D; 1 of 19224 endpoints miss

The ECO stage's -0.544 ns and the routed repair's worst path were the same one: ``rst_n`` through the reset synchronizer's test-mode bypass and 30 buffers of the reset tree to ``u_ref_fwd.capture_data[89]``, bounded by the flow's constraints at one core clock period. That path exists only with ``test_mode`` high, where sign-off's shift mode times it at 40 ns; sign-off's functional mode holds ``test_mode`` low and does not see it. Every repair stage took it as its worst path (3.3 ns short after the clock tree), and the routed repair, which could not mend it, ended its rounds short of its target and left the real miss in the cost array. The flow's constraints now bound ``rst_n`` past the synchronizer as the shift mode does (30 ns: the 40 ns shift clock less the tester's 10 ns input budget), and keep one clk period into the synchronizer; the rounds were made again (run R26).
