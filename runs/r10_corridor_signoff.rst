R10: full sign-off of the corridor floorplan
============================================

The floorplan of R09 (stacks 70 um off the side edges, TopMetal1 straps centred 22.5 um into the core) was built from commit ``bbc1564`` to GDS, with the routed repair reading maximum-RC wires and the kit's cut resistances, the ECO stage after it, and port buffers on the scan inputs, ``test_mode`` and ``scan_en``. The global router still held Metal4 at 0.15 and left 103 overflowed tracks; detailed routing ended with no violation. The whole sign-off run then read it.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   FAIL  electrical   18 of 20 items passed
           fail pending/capacitance/*: nothing fails under the pending row abakan_fme:electrical:capacitance/*: remove the row
           fail pending/port_buffers: nothing fails under the pending row abakan_fme:electrical:port_buffers: remove the row
   FAIL  record       excepted_endpoints 270, recorded as 258; wire_length_um 3.9791e+06, recorded as 4.2228e+06
   SIGNOFF FAIL abakan_fme (not signed off): 28 passed; failed: electrical, record

Both electrical classes of R08 are closed: the worst load at the slow corner with maximum RC is now under the limit, and every port meets a buffer. What failed are the two pending rows that no longer have anything under them, and the record of R08's wire length and excepted endpoints, which the new floorplan moved. The ECO stage found no driver over a limit, because the routed repair now reads the wires as sign-off does.

.. list-table::
   :header-rows: 1

   * - figure
     - R08
     - R10
   * - setup slack, func, slow / typical / fast (ns)
     - +0.557 / +1.784 / +2.395
     - +0.595 / +1.881 / +2.492
   * - hold slack, func, slow / typical / fast (ns)
     - +0.439 / +0.258 / +0.141
     - +0.363 / +0.216 / +0.106
   * - hold slack, shift, slow / typical / fast (ns)
     - +0.191 / +0.073 / +0.019
     - +0.156 / +0.070 / +0.023
   * - clock insertion delay, skew, port skew (slow)
     - 2.08, 0.24, 0.16 ns
     - 2.05, 0.25, 0.16 ns
   * - worst load against 300 fF (slow, maximum RC)
     - 330.6 fF
     - under the limit
   * - ports without a buffer
     - 1 (``scan_in[7]``)
     - 0
   * - global-route overflow
     - about 3,700 (4,478 in a clean rebuild)
     - 103
   * - static drop on VDD / VSS at virus power
     - 1.07% / 1.02% at 130.4 mW
     - 1.087% (13.0 mV) / 1.030% at 129.6 mW
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - wire length
     - 4.22 m
     - 3.98 m

The last 103 tracks went when global routing was given all of Metal4 and half of Metal2 (commit ``f22eb60``); on the same placement the overflow was 20 with Metal4 at 0.05 and 0 with Metal4 at 0 and Metal2 at 0.5, and the detailed route stayed clean.
