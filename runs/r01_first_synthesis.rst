R01 and R02: first synthesis and the filter width
==================================================

The whole RTL was synthesized at 7.29 ns with the slow library, the kit's LEFs for the wire estimate, the instantiated clock gates and every register kept, once at each allowed filter width. The build width is the one nearer the planned 32,000 instances.

.. list-table::
   :header-rows: 1

   * - figure
     - W = 16
     - W = 8
   * - instances
     - 87,783
     - 57,577
   * - instances without buffers and ties
     - 86,360
     - 56,385
   * - registers
     - 11,287
     - 9,205
   * - clock gates
     - 68
     - 72
   * - standard-cell area
     - 1.282 mm2
     - 0.911 mm2
   * - worst slack, ideal clocks, before any repair
     - -1.56 ns
     - -0.94 ns

W = 8 was chosen. It is still 1.8 times the planned count, and the cause is the interpolators. Each takes about 15,700 cells at W = 8 (27,500 at W = 16): every cycle it runs a vertical 4-tap pass on W + 3 columns and a horizontal pass on W outputs, each with the three coefficient sets of the VC-1 bicubic filter and its rounding, which is about nine partial products a sample after the coefficients are reduced to shifts and adds. The two cost arrays take about 5,150 cells each. The planned 32,000 rested on an estimate made before any RTL, and the design review had already put W = 16 near 60,000. Nothing was cut or padded to move the count. The count stays well under the 64,000 ceiling of the limits, and the floorplan was sized from this synthesis.

The worst path before repair runs in a cost array, from the half select through the column transform into the running maximum (-0.94 ns). The synthesis estimate that allows for layout repair met the period with 0.17 ns to spare, so the path was left to placement, where R04 shows it closed.
