First placements and the CAM depth
==================================

Runs: ``make place`` at CAM_DEPTH 40 and then 48, core 278.1 x 198.72 um, slow corner, ideal
clocks, placement parasitics, scan flops swapped in and chains stitched.

At CAM_DEPTH 40 synthesis gave 62,476 cells and placement 69,259 standard cells plus 9,313 taps
and end caps. The cell count per unit against the architecture's estimate:

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned
     - Measured (CAM_DEPTH 40)
   * - cam
     - 26,700
     - 20,406
   * - four sub-tables with wrappers
     - 21,900
     - 27,978
   * - insert engine with count wrappers
     - 4,000
     - 3,435
   * - lookup front end
     - 4,000
     - 2,301
   * - learning front end
     - 3,500
     - 2,118
   * - APB registers
     - 3,000
     - 1,825
   * - rebalancer
     - 3,000
     - 1,243
   * - BIST controller
     - 3,000
     - 794
   * - TAP
     - 1,000
     - 742
   * - result merge
     - 1,000
     - 254

The CAM costs about 510 cells an entry, not the 670 that the requirements' figure gave. To come
nearest 80,000 placed cells with the clock tree and hold buffers still to come (about 5,000), we
set CAM_DEPTH to 48: 8 more entries add about 4,000 cells. CAM_DEPTH 56 would overshoot to
about 84,000.

.. list-table::
   :header-rows: 1

   * - Figure
     - CAM_DEPTH 40
     - CAM_DEPTH 48
   * - Worst setup at SS (ps)
     - +40.2
     - +11.2
   * - Total negative slack (ps)
     - 0
     - 0
   * - Placed cells with taps
     - 78,572
     - 79,423
   * - SLVT share
     - 3.3%
     - 2.5%

The worst paths at CAM_DEPTH 48 are the lookup hash (``l0_key`` to ``l1_bucket``), the CAM
search match and the rebalancer's CAM pointer search. The densest region is the central band
between the tiers, at about 51%.
