R31: the metal-only change on a trial base
==========================================

The DIRECT_OFF change was first made on the layout of round 0 of run R30 (spares in, no hot-spot lists), to prove the change stage before the base was final. The stage reads the base's final database, joins the spares and routes only the changed nets.

Its first run stopped at the first spare it joined:

.. code-block:: text

   [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance spare_apb_0_buf_4

The stage now releases each spare it takes (review finding R38). The next run stopped where a new load would have overfilled a net:

.. code-block:: text

   [ERROR FLW-0947] eco: no copy of net5215 with a free load for spare_grid_0_nand2_1/A

``net5215`` is the load enable of ``read_reg[15:0]`` behind a repair inverter, with eight loads already. The stage now lets every new input join the copy of its net with a free load, and rebuilds a full net from an inverter's input with a spare inverter (finding R42):

.. code-block:: text

   eco: u_apb.read_reg\[15\]$_DFFE_PP0P_ holds on _004731_ and loads on net5215
   eco: net5215 is full, so spare_grid_0_inv_1 gives a copy
   eco: spare sg13g2_nand2_1      10 used,  70 left
   eco: spare sg13g2_sdfrbpq_1     6 used,  74 left
   eco: 28 spare cells used, 80 nets rerouted

The stage took 19 s at 6 threads, and the flow's finish and GDS under a minute. Sign-off of the changed layout with its own configuration, every group but the project checks (``--only function,logic,timing,layout,decks``, with the trial's base as the frozen start):

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       5 of 5 items passed
   PASS  crossings    7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PARTIAL abakan_fme_eco (not signed off): 28 passed; not run: lock, rebuilt, levels, goals, faults, record

   frozen: cells added 0, removed 1, resized 0, moved 0; nets rerouted 80
   setup/func: +0.813 slow, +2.006 typical, +2.541 fast (ns); hold/func: +0.365 / +0.230 / +0.125 (ns)

The one cell counted as removed is the tie cell that drove ``apb_prdata[16]``. It keeps its place and master (base layers: 0 changes), and its output is left open because a spare buffer now drives the port. Equivalence proved the changed layout against the synthesis of the changed RTL, with the six new registers on spare flops under other names. The structure check passed with no entry for the spares, as the specification expected. The trial left the change stage, its fanout rule and the configuration ready for the final base.
