R19: decap cells in the fill
============================

The flow settings had filled the rows with filler cells only, on the note that the kit's decap cells break its Metal1 spacing rule M1.b. This trial built the layout of run R16 with ``sg13g2_decap_8`` and ``sg13g2_decap_4`` ahead of the filler cells, in the fill after detailed routing and again after the ECO stage, and ran sign-off's DRC and LVS on it.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 613 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  lvs          11 of 11 items passed, 537 s

The back-end deck ran M1.b (``Executing rule M1.b``) and reported no marker; no deck reported any. The rows took 10,091 ``sg13g2_decap_4`` and 2,700 ``sg13g2_decap_8``. ``make decap-capacitance`` measures each cell between its rails in ngspice at 1.2 V with typical models:

.. code-block:: text

   decap_capacitance: sg13g2_decap_4 17.9 fF
   decap_capacitance: sg13g2_decap_8 35.5 fF

so this fill holds about 0.28 nF. The decap cells are kept in the fill from run R20 on. The kit's extra rules and metal density were not checked, as in every sign-off run of this block.
