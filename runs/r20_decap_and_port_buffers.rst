R20: the second round with decap cells, and the port buffers
============================================================

The layout of run R18 was built again with decap cells in the fill (run R19) and a fix for the port buffer that the repair after the clock tree had folded into the logic. The first fix held every port buffer and inverter through that repair (commit ``60e6cac``). The repair then placed its cells differently, and global routing overflowed by 754 tracks, 253 of them on Metal2 and most of those in the east corridor. Commit ``2dd9a7b`` instead lets the repair run as before and gives an input port a buffer again where it has lost its own. The flow added buffers on 22 inputs (``refill_bwd_valid``, ``test_mode`` and 20 bits of ``cand_data``), and global routing came out at 259 tracks (Metal3 138, Metal5 90, Metal2 31), as in run R18.

The whole sign-off run read this layout:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS abakan_fme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup is +0.391 / +1.692 / +2.331 ns in functional mode (slow, typical, fast), hold +0.384 / +0.253 / +0.135 ns, and shift hold +0.195 / +0.096 / +0.043 ns. The clock arrives 2.17 ns after the pin at the slow corner with 0.34 ns of skew, and the port registers lie within 0.22 ns of each other. The worst drop at virus power (130.1 mW) is 10.05 mV (0.837%) on VDD and 9.63 mV (0.802%) on VSS. The densest rail crossing carries 0.180 mA on VDD and 0.144 mA on VSS, 1.52 and 1.21 mV across a ten-cut stack.

The finder marks 101 tiles (34 clock buffers, 53 dense logic, 14 regional): 74 in the channels, 18 in the rows just below the stacks (y = 800 to 850 um), 4 under the west stack's span and 5 in the spine. Those below the stacks and in the spine can take a pair, so they went into a third round (run R21, ``flow/hotspots_round3.tsv``).
