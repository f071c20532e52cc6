R05: the bench on the first complete RTL
========================================

The top-level bench, written from the interface page, ran its eleven runs on the first complete RTL. Seven failed: every run that sends a row's first descriptor before that row's load.

In ``test=rowstart`` all of row 0 had been received and no beat of row 1's load had been sent, yet STATUS read 0x00000033 (MB 0 scored, half-sample step) where 0x00000002 (waiting for the row load) was expected. MB 3, the first of row 1, then returned wrong vectors (forward x 35 where the model gives -5), and only 131 of the 896 load beats were ever accepted.

The sequencer requested the row load with a register set at the end of the row's last MB, and the windows raised their busy flag one cycle after that request. In the cycle between, both windows read ready, so the next MB could start at once; its refill request a cycle later then cut the load to 128 beats. The MB start is now also held while the load request is pending.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - bench runs passing
     - 4 of 11
     - 11 of 11 (15 items with the design checks)
   * - cycles per MB
     - 455
     - 455
   * - row cycles (120 MBs and the row load)
     - 55,515
     - 55,515
   * - half-to-quarter turnaround
     - 18
     - 18

The workload, virus and edge runs passed before the fix only because they never send a row's first descriptor early, so the fix does not move their figures.
