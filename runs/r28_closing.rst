R28: closing run of release 1.2
===============================

The whole sign-off run with ``--record`` on the final layout of run R27 (commit ``834cb69``; ``signoff run signoff/abakan_fme.toml --record -D layout=`` that layout), which renewed ``runs/signoff.csv``. Excerpt of its report:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF PASS abakan_fme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   setup/func: +0.658 slow, +2.083 typical, +2.556 fast (ns)
   hold/func:  +0.379 slow, +0.216 typical, +0.104 fast (ns)
   setup/shift: +26.496 slow; hold/shift: +0.379 / +0.216 / +0.104 (ns)
   port_skew/func/slow/clk: 0.102 ns (at most 0.5), 773 port registers
   drop/VDD: 0.997 % (at most 1.6), 12 mV; drop/VSS: 0.963 %, 11.6 mV
   power: 132.2 mW on the virus, typical corner
   capacitance: worst u_ref_fwd.u_bank_1.u_macro/A_DOUT[2] 12.73 fF (at most 64)
   size: 56494 cells, buffers and ties aside
   mutants: 28 of 30 caught, 17 of 20 in control logic
   coverage: 99.242 % of lines, 97.633 % of branches
   lvs: compared 172401 instances, 73389 nets and 531 ports

The worst setup path at the slow corner now lies inside the forward interpolator (``u_interp_fwd.fy_1[1]`` to ``intermediate_2[81]``); the reset's recovery paths from the synchronizer have 1.106 ns to spare. The kit's extra DRC rules were left out, as sign-off allows above 10,000 cells, and metal density was not checked.
