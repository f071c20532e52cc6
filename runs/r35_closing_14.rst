R35: the change of release 1.4 and its closing run
==================================================

The DIRECT_OFF change was made on the final database of release 1.3 (run R33) by the change stage (``make change-gds``, 4 threads, about 30 s with the finish and GDS), and the whole sign-off run of its own configuration was run with ``--record`` (``signoff run signoff/abakan_fme_eco.toml --record``), which added the change's rows to ``runs/signoff.csv``.

The stage found the load terms of the registers that the new bits copy, rebuilt one full enable net with a spare inverter, and mapped the six registers:

.. code-block:: text

   eco: u_apb.data_hold\[0\]$_DFFE_PP_ holds on net4984 and loads on net4983
   eco: u_registers.fraction_reg\[8\]$_DFFE_PP0P_ holds on _011801_ and loads on net2240
   eco: u_apb.read_reg\[15\]$_DFFE_PP0P_ holds on _004731_ and loads on net5215
   eco: net5215 is full, so spare_grid_0_inv_1 gives a copy
   eco: register u_apb.direct_off_hold is spare_apb_0_flop_1
   eco: register u_apb.read_reg[16] is spare_apb_0_flop_0
   eco: register u_registers.direct_off_reg is spare_registers_1_flop_0
   eco: register u_registers.response_data_reg[16] is spare_grid_0_flop_1
   eco: register u_candidate.mb_direct_off is spare_grid_2_flop_1
   eco: register u_candidate.finish_direct_off is spare_candidate_1_flop_1
   eco: 28 spare cells used, 78 nets rerouted

.. list-table::
   :header-rows: 1

   * - spare
     - used
     - left
   * - ``sg13g2_sdfrbpq_1``
     - 6
     - 74 (2 of them on the APB clock)
   * - ``sg13g2_nand2_1``
     - 10
     - 70
   * - ``sg13g2_nor3_1``
     - 3
     - 37
   * - ``sg13g2_or2_1``
     - 3
     - 37
   * - ``sg13g2_nor2_1``
     - 2
     - 78
   * - ``sg13g2_buf_4``
     - 2
     - 38
   * - ``sg13g2_nand3_1``, ``sg13g2_inv_1``
     - 1 each
     - 39 each
   * - ``sg13g2_inv_4``, ``sg13g2_buf_1``, ``sg13g2_and2_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - 0
     - 40 each
   * - all
     - 28
     - 612

Excerpt of the sign-off report:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       5 of 5 items passed
   PASS  crossings    7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  faults       1 of 1 items passed
   SIGNOFF PASS abakan_fme_eco: 31 passed; not applicable: rebuilt, levels, record

   frozen base_layers | 0 changes (ports, pins, pin_order, outline: 0 changes)
   frozen figures     | cells added 0, removed 1, resized 0, moved 0; nets rerouted 78
   equiv registers    | 9211 of 9211 registers' next states proved equal to the synthesised netlist
   faults eco_moved_cell | caught by frozen:base_layers: 2 changes: u_registers.fraction_reg[8]$_DFFE_PP0P_ (sg13g2_sdfrbpq_1 gone from 751.68 136.08 R0), ... (new at 752.16 136.08 R0)
   crossings qualified/u_registers.response_data_reg | 18 crossings
   setup/func/slow_1p08V_125C   0.53184 ns; hold/func/fast_1p32V_m40C 0.11921 ns; hold/shift/fast_1p32V_m40C 0.068678 ns
   fanout/func/slow_1p08V_125C  0 pins over; worst _049352_/Y 8 (at most 8)
   drop/VDD  0.98408 % (at most 1.6), 11.8 mV; drop/VSS 0.9215 %, 11.1 mV; power 133.4 mW
   mutants 28 of 30, control 17 of 20; coverage 99.247 % of lines, 97.633 % of branches

The cell counted as removed is the tie cell ``_097851__1`` that drove ``apb_prdata[16]``: it keeps its place and master, and its output is left open because the spare ``spare_grid_0_buf_4`` now drives the port. The equivalence check proved the changed layout against the synthesis of the changed RTL (``build/eco/synth``, 57,703 cells, 9,211 registers), with the six new registers on spare flops under their own names. The planted fault, a change that moves ``u_registers.fraction_reg[8]`` by one site, failed the frozen check as it must.

The project's own checks on the changed layout pass: ``make clock-check`` (skew 0.279 ns and insertion delay 1.579 ns at the slow corner, 824 port registers within 0.134 ns of the mean arrival in shift mode), ``make scan-shift`` (eight chains of 1,160 or 1,161 flops; the change leaves every spare flop in its place in its chain), ``make eco-equiv`` (35 s), ``make xcheck-netlist`` with the four-state bench, and ``make eco-mutants`` (each of the six mutants of the new logic fails the bench).

Gate-level virus trace (``make virus-trace-ir`` on this layout, with the trace now holding the nets with synthesized names):

.. list-table::
   :header-rows: 1

   * - rail
     - sign-off, 133.41 mW
     - trace's power, 133.46 mW
     - 1.25 times the trace's power
   * - VDD
     - 11.81 mV (0.984%)
     - 11.82 mV (0.985%)
     - 14.77 mV (1.231%)
   * - VSS
     - 11.06 mV (0.921%)
     - 11.06 mV (0.922%)
     - 13.83 mV (1.152%)

The script's own drop at sign-off's power equals sign-off's within 0.01%. The earlier figure of 171 mW on release 1.1 came from a trace that left out every net whose name starts with an underscore (about 40,000 of 73,000 nets), so the timer guessed the activity of 64% of the pins. With those nets traced, all 254,544 pins take the trace's activity and the power agrees with sign-off's within 0.04%, since both come from the same run without cell delays. Glitch power is therefore not in either figure.
