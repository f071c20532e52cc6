R26: hot-spot rounds with the reset bound, pairs anywhere outside the stacks
============================================================================

With ``rst_n`` bounded past its synchronizer as the shift mode does (run R25), synthesis gave 57,870 cells (57,986 before), and the repair after the clock tree started at +0.17 ns with no endpoint short, where it had started at -3.3 ns with 1,527. The rounds were made again from that netlist, with the pair rules of release 1.1 (a pair anywhere outside a bank stack and clear of SRAM halo edges), at eight threads.

.. list-table::
   :header-rows: 1

   * - layout
     - lists
     - overflow (edges)
     - setup, slow corner (ns)
     - hold, fast corner (ns)
     - insertion, skew (ns)
     - worst drop VDD / VSS (mV)
     - hot tiles
   * - round 0
     - none
     - 3 (Metal2 1, Metal4 2)
     - +0.655
     - +0.163
     - 1.654, 0.270
     - 13.03 / 12.84
     - 27
   * - round 1
     - 1
     - 11 (Metal2 8, Metal4 3)
     - +0.063
     - +0.153
     - 1.708, 0.355
     - 11.89 / 11.24
     - 14
   * - round 2
     - 1, 2
     - 43 (Metal2 32, Metal4 11)
     - +0.109
     - +0.153
     - 1.648, 0.317
     - 9.80 / 9.68
     - 15

Setup and hold are the ECO stage's report on maximum-RC wires, insertion delay and skew the project's clock check in the functional mode at the slow corner. Sign-off's slack, electrical and clock checks passed on the layout of round 2 (setup +0.191 ns, hold +0.103 ns).

The overflow of the rounds grew with the pairs, and it grew where a pair's via stacks stood in the rows that vertical buses pass: 16 edges in the current-MB row's centre gap (x 1,145 to 1,295 um, y 266 to 338 um) beside the pair at 1,192.66 um, 11 beside the west stack's foot on the spine side (x 878 to 914 um, y 763 to 799 um), 13 um from the pair at 892.66 um, and 6 at the west end of ``u_cur_left``, beside the pair at 292.66 um and the grid's strap at 337.66 um. The channels' buses turn along a stack's sides as they leave its mouths, and the buses between the south band and the spine and bays cross the current-MB row in its centre gap and round its ends. So a pair now keeps 20 um off a stack's sides and out of the current-MB row's rows: one for a spot above the row starts 10 um above the row's halo, one for a spot below it stops 10 um below, and a spot in the row gets none (run R27).
